`include "llc_config.vh"

module llc_bank_write_buffer #(
    parameter WB_BEATS = `LLC_WB_BEATS
) (
    input          clk,
    input          reset,
    input          scan_en,
    input          wb_valid,
    input          wb_beat,
    input          wb_rebuild,
    input  [255:0] wb_data,
    input          advance,
    output [511:0] head_line
);

    localparam LINES = WB_BEATS / 2;
    localparam [31:0] LAST = LINES - 1;

    reg  [1:0]           write_pointer;
    reg  [1:0]           head_pointer;
    wire                 beat_in;
    wire [512*LINES-1:0] lines;

    assign beat_in = wb_valid & ~wb_rebuild;

    // ring pointers
    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
        end else if (beat_in & wb_beat) begin
            if (write_pointer == LAST[1:0])
                write_pointer <= 2'd0;
            else
                write_pointer <= write_pointer + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head_pointer <= 2'd0;
        end else if (advance) begin
            if (head_pointer == LAST[1:0])
                head_pointer <= 2'd0;
            else
                head_pointer <= head_pointer + 2'd1;
        end
    end

    // line slots
    genvar slot;
    generate
        for (slot = 0; slot < LINES; slot = slot + 1) begin : line_slot
            wire        slot_clk;
            reg [255:0] low;
            reg [255:0] high;

            llc_clock_gate u_gate (
                .clk         (clk),
                .enable      (beat_in & (write_pointer == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (!wb_beat)
                    low <= wb_data;
            end

            always @(posedge slot_clk) begin
                if (wb_beat)
                    high <= wb_data;
            end

            assign lines[512*slot+511:512*slot] = {high, low};
        end
    endgenerate

    // head of the ring
    assign head_line = lines[512*head_pointer +: 512];

endmodule
