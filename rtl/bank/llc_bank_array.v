module llc_bank_array (
    input          clk,
    input          set0_enable,
    input          set0_write,
    input  [7:0]   set0_address,
    input          set1_enable,
    input          set1_write,
    input  [7:0]   set1_address,
    input  [511:0] write_data,
    input  [31:0]  write_parity,
    input          select,
    output [511:0] read_data,
    output [31:0]  flags
);

    wire [31:0] parity;

    llc_bank_parity_column u_colp (
        .clk          (clk),
        .set0_enable  (set0_enable),
        .set0_write   (set0_write),
        .set0_address (set0_address),
        .set1_enable  (set1_enable),
        .set1_write   (set1_write),
        .set1_address (set1_address),
        .write_parity (write_parity),
        .select       (select),
        .read_parity  (parity)
    );

    llc_bank_data_column u_col0 (
        .clk          (clk),
        .set0_enable  (set0_enable),
        .set0_write   (set0_write),
        .set0_address (set0_address),
        .set1_enable  (set1_enable),
        .set1_write   (set1_write),
        .set1_address (set1_address),
        .write_data   (write_data[127:0]),
        .select       (select),
        .parity       (parity[7:0]),
        .read_data    (read_data[127:0]),
        .flags        (flags[7:0])
    );

    llc_bank_data_column u_col1 (
        .clk          (clk),
        .set0_enable  (set0_enable),
        .set0_write   (set0_write),
        .set0_address (set0_address),
        .set1_enable  (set1_enable),
        .set1_write   (set1_write),
        .set1_address (set1_address),
        .write_data   (write_data[255:128]),
        .select       (select),
        .parity       (parity[15:8]),
        .read_data    (read_data[255:128]),
        .flags        (flags[15:8])
    );

    llc_bank_data_column u_col2 (
        .clk          (clk),
        .set0_enable  (set0_enable),
        .set0_write   (set0_write),
        .set0_address (set0_address),
        .set1_enable  (set1_enable),
        .set1_write   (set1_write),
        .set1_address (set1_address),
        .write_data   (write_data[383:256]),
        .select       (select),
        .parity       (parity[23:16]),
        .read_data    (read_data[383:256]),
        .flags        (flags[23:16])
    );

    llc_bank_data_column u_col3 (
        .clk          (clk),
        .set0_enable  (set0_enable),
        .set0_write   (set0_write),
        .set0_address (set0_address),
        .set1_enable  (set1_enable),
        .set1_write   (set1_write),
        .set1_address (set1_address),
        .write_data   (write_data[511:384]),
        .select       (select),
        .parity       (parity[31:24]),
        .read_data    (read_data[511:384]),
        .flags        (flags[31:24])
    );

endmodule
