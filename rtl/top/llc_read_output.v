module llc_read_output (
    input          clk,
    input          rst,
    input          scan_en,
    input          beat_expected,
    input          beat_valid,
    input  [1:0]   beat_status,
    input  [7:0]   beat_tag,
    input  [255:0] beat_data,
    output         rd_valid,
    input          rd_ready,
    output [255:0] rd_data,
    output [1:0]   rd_status,
    output [7:0]   rd_tag,
    output         credit
);

    localparam WIDTH = 266;

    reg             out_valid;
    reg [WIDTH-1:0] out_beat;
    reg [2:0]       write_pointer;
    reg [2:0]       read_pointer;
    reg [3:0]       count;
    reg             credit_q;

    wire             leave;
    wire             out_free;
    wire             buffer_empty;
    wire             push;
    wire             refill;
    wire [WIDTH-1:0] incoming;
    wire [WIDTH-1:0] buffer_head;
    wire [WIDTH*8-1:0] entries;
    wire             out_load;

    assign incoming = {beat_tag, beat_status, beat_data};
    assign leave = out_valid & rd_ready;
    assign out_free = ~out_valid | rd_ready;
    assign buffer_empty = count == 4'd0;
    assign push = beat_valid & ~(out_free & buffer_empty);
    assign refill = out_free & ~buffer_empty;

    // return buffer, written whenever a beat may arrive and kept only on push
    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            wire             entry_clock;
            reg [WIDTH-1:0]  data;

            llc_clock_gate u_gate (
                .clk         (clk),
                .enable      (beat_expected & write_pointer == e),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= incoming;
            end

            assign entries[e*WIDTH +: WIDTH] = data;
        end
    endgenerate

    assign buffer_head = entries[read_pointer*WIDTH +: WIDTH];

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (refill) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, push} - {3'd0, refill};
        end
    end

    // Output register, loaded through a mux rather than a clock gate, because
    // rd_ready arrives too late in the cycle for a gate's enable.
    assign out_load = out_free & (beat_expected | ~buffer_empty);

    always @(posedge clk) begin
        if (out_load) begin
            out_beat <= buffer_empty ? incoming : buffer_head;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            credit_q <= 1'b0;
        end else begin
            out_valid <= ~out_free | ~buffer_empty | beat_valid;
            credit_q <= leave;
        end
    end

    // the synchronized reset masks valid in the first cycle of reset
    assign rd_valid = out_valid & ~rst;
    assign rd_data = out_beat[255:0];
    assign rd_status = out_beat[257:256];
    assign rd_tag = out_beat[265:258];
    assign credit = credit_q;

endmodule
