module llc_bank_parity_column (
    input         clk,
    input         set0_enable,
    input         set0_write,
    input  [7:0]  set0_address,
    input         set1_enable,
    input         set1_write,
    input  [7:0]  set1_address,
    input  [31:0] write_parity,
    input         select,
    output [31:0] read_parity
);

    wire [31:0] set0_parity;
    wire [31:0] set1_parity;

    llc_sram_256x32 u_set0 (
        .clk        (clk),
        .enable     (set0_enable),
        .write      (set0_write),
        .address    (set0_address),
        .write_data (write_parity),
        .read_data  (set0_parity)
    );

    llc_sram_256x32 u_set1 (
        .clk        (clk),
        .enable     (set1_enable),
        .write      (set1_write),
        .address    (set1_address),
        .write_data (write_parity),
        .read_data  (set1_parity)
    );

    // set mux
    assign read_parity = select ? set1_parity : set0_parity;

endmodule
