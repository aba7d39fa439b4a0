module llc_write_fanout (
    input          clk,
    input          rst,
    input          scan_en,
    input          pull_valid,
    input          pull_beat,
    input  [1:0]   pull_bank,
    input  [255:0] fifo_data,
    input          return_valid,
    input          return_beat,
    input  [1:0]   return_bank,
    input  [255:0] return_data,
    output [3:0]   wb_valid,
    output         wb_beat,
    output         wb_rebuild,
    output [255:0] wb_data
);

    reg [3:0]   valid_q;
    reg         beat_q;
    reg         rebuild_q;
    reg [255:0] data_q;
    wire        data_clock;

    // dispatch keeps rebuild beats and fifo beats on different edges
    always @(posedge clk) begin
        if (rst) begin
            valid_q <= 4'd0;
        end else if (return_valid) begin
            valid_q <= 4'd1 << return_bank;
        end else if (pull_valid) begin
            valid_q <= 4'd1 << pull_bank;
        end else begin
            valid_q <= 4'd0;
        end
    end

    always @(posedge clk) begin
        beat_q <= return_valid ? return_beat : pull_beat;
        rebuild_q <= return_valid;
    end

    llc_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (return_valid | pull_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clock)
    );

    always @(posedge data_clock) begin
        data_q <= return_valid ? return_data : fifo_data;
    end

    assign wb_valid = valid_q;
    assign wb_beat = beat_q;
    assign wb_rebuild = rebuild_q;
    assign wb_data = data_q;

endmodule
