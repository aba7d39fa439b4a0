module llc_write_fifo (
    input          clk,
    input          rst,
    input          scan_en,
    input          busy,
    input          wr_valid,
    output         wr_ready,
    input  [255:0] wr_data,
    input          pull,
    output [255:0] head_data,
    output         accept
);

    reg         ready;
    reg [2:0]   write_pointer;
    reg [2:0]   read_pointer;
    reg [3:0]   count;
    reg         accept_q;

    wire        push;
    wire [3:0]  count_next;
    wire [2047:0] entries;

    // the synchronized reset masks ready in the first cycle of reset
    assign wr_ready = ready & ~rst;
    assign push = wr_valid & wr_ready;
    assign count_next = count + {3'd0, push} - {3'd0, pull};

    // Entries, each behind its own clock gate. The entry at the write pointer
    // takes every beat while the FIFO has room and is kept only on push, so
    // that the gate's enable comes from registers and not from wr_valid.
    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : entry
            wire        entry_clock;
            reg [255:0] data;

            llc_clock_gate u_gate (
                .clk         (clk),
                .enable      (ready & write_pointer == e),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= wr_data;
            end

            assign entries[e*256 +: 256] = data;
        end
    endgenerate

    // pointers and occupancy
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            ready <= 1'b0;
            accept_q <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pull) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count_next;
            ready <= count_next != 4'd8 & ~busy;
            accept_q <= push;
        end
    end

    assign head_data = entries[read_pointer*256 +: 256];
    assign accept = accept_q;

endmodule
