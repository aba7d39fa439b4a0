module llc_bank_read_register (
    input          clk,
    input          data_load,
    input          flags_load,
    input  [511:0] array_data,
    input  [31:0]  array_flags,
    input          beat_select,
    output         error,
    output [511:0] read_line,
    output [255:0] rd_data
);

    reg [511:0] line;
    reg [31:0]  flags;

    always @(posedge clk) begin
        if (data_load)
            line <= array_data;
    end

    // flags are zero after any cycle without an array read
    always @(posedge clk) begin
        flags <= array_flags & {32{flags_load}};
    end

    assign error = |flags;
    assign read_line = line;

    // beat mux
    assign rd_data = beat_select ? line[511:256] : line[255:0];

endmodule
