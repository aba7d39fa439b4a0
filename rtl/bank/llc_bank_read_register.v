module llc_bank_read_register (
    input          clk,
    input          data_load,
    input          flags_load,
    input  [511:0] array_data,
    input  [31:0]  array_flags,
    input          beat_shift,
    output         error,
    output [511:0] read_line,
    output [255:0] rd_data
);

    reg [255:0] line_low;
    reg [255:0] line_high;
    reg [3:0]   column_error;

    // beat 1 moves into the low half at the gate, so the read port is driven
    // straight from a register with no beat mux behind it
    always @(posedge clk) begin
        if (data_load)
            line_high <= array_data[511:256];
    end

    always @(posedge clk) begin
        if (data_load)
            line_low <= array_data[255:0];
        else if (beat_shift)
            line_low <= line_high;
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
    assign read_line = {line_high, line_low};

    assign rd_data = line_low;

endmodule
