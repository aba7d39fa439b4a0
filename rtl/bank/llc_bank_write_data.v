module llc_bank_write_data (
    input  [511:0] head_line,
    input  [511:0] delta_line,
    input          from_delta,
    input          flip_data,
    input          flip_parity,
    input  [8:0]   flip_bit,
    output [511:0] write_data,
    output [31:0]  write_parity
);

    wire [511:0] line;
    wire [31:0]  head_parity;
    wire [31:0]  delta_parity;
    wire [31:0]  parity;
    wire [31:0]  word_hit;
    wire [15:0]  bit_hit;
    wire [511:0] data_flip;
    wire [31:0]  parity_flip;

    assign line = from_delta ? delta_line : head_line;

    // parity of each source, selected afterwards to keep the source select
    // out of the xor trees
    genvar chunk;
    generate
        for (chunk = 0; chunk < 32; chunk = chunk + 1) begin : generate_parity
            assign head_parity[chunk] = ^head_line[16*chunk+15:16*chunk];
            assign delta_parity[chunk] = ^delta_line[16*chunk+15:16*chunk];
        end
    endgenerate

    assign parity = from_delta ? delta_parity : head_parity;

    // injection decode
    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : decode_word
            assign word_hit[index] = flip_data & (flip_bit[8:4] == index);
            assign parity_flip[index] = flip_parity & (flip_bit[4:0] == index);
        end
        for (index = 0; index < 16; index = index + 1) begin : decode_bit
            assign bit_hit[index] = flip_bit[3:0] == index;
        end
        for (index = 0; index < 512; index = index + 1) begin : decode_data
            assign data_flip[index] = word_hit[index/16] & bit_hit[index%16];
        end
    endgenerate

    // flip after parity generation
    assign write_data = line ^ data_flip;
    assign write_parity = parity ^ parity_flip;

endmodule
