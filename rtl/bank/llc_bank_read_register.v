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
    reg [3:0]   column_error;

    always @(posedge clk) begin
        if (data_load)
            line <= array_data;
    end

    // one error bit per data column, zero after any cycle without an array
    // read; the or of each column's eight flags is done before the register
    // so that the gate sees only four bits
    always @(posedge clk) begin
        column_error[0] <= flags_load & (|array_flags[7:0]);
        column_error[1] <= flags_load & (|array_flags[15:8]);
        column_error[2] <= flags_load & (|array_flags[23:16]);
        column_error[3] <= flags_load & (|array_flags[31:24]);
    end

    assign error = |column_error;
    assign read_line = line;

    // beat mux
    assign rd_data = beat_select ? line[511:256] : line[255:0];

endmodule
