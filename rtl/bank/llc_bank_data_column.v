module llc_bank_data_column (
    input          clk,
    input          set0_enable,
    input          set0_write,
    input  [7:0]   set0_address,
    input          set1_enable,
    input          set1_write,
    input  [7:0]   set1_address,
    input  [127:0] write_data,
    input          select,
    input  [7:0]   parity,
    output [127:0] read_data,
    output [7:0]   flags
);

    wire [127:0] set0_data;
    wire [127:0] set1_data;

    llc_sram_256x128 u_set0 (
        .clk        (clk),
        .enable     (set0_enable),
        .write      (set0_write),
        .address    (set0_address),
        .write_data (write_data),
        .read_data  (set0_data)
    );

    llc_sram_256x128 u_set1 (
        .clk        (clk),
        .enable     (set1_enable),
        .write      (set1_write),
        .address    (set1_address),
        .write_data (write_data),
        .read_data  (set1_data)
    );

    // set mux
    assign read_data = select ? set1_data : set0_data;

    // parity check per 16-bit chunk
    genvar chunk;
    generate
        for (chunk = 0; chunk < 8; chunk = chunk + 1) begin : check
            assign flags[chunk] = (^read_data[16*chunk+15:16*chunk]) ^ parity[chunk];
        end
    endgenerate

endmodule
