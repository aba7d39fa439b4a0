module llc_bank_vectors (
    input         clk,
    input         reset,
    input  [8:0]  access_line,
    output        dirty_bit,
    output        poison_bit,
    input  [8:0]  update_line,
    input         set_dirty,
    input         clear_dirty,
    input         clear_poison,
    input  [3:0]  group,
    input         poison_set,
    input  [31:0] poison_mask
);

    reg  [511:0] dirty;
    reg  [511:0] poison;
    wire [15:0]  dirty_group_hit;
    wire [15:0]  poison_group_hit;
    wire [15:0]  set_group_hit;
    wire [31:0]  index_hit;
    wire [511:0] dirty_write;
    wire [511:0] poison_clear;
    wire [511:0] poison_write;

    // predecode, strobes folded into the group term
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : decode_group
            assign dirty_group_hit[index] = (set_dirty | clear_dirty) & (update_line[8:5] == index);
            assign poison_group_hit[index] = clear_poison & (update_line[8:5] == index);
            assign set_group_hit[index] = poison_set & (group == index);
        end
        for (index = 0; index < 32; index = index + 1) begin : decode_index
            assign index_hit[index] = update_line[4:0] == index;
        end
        for (index = 0; index < 512; index = index + 1) begin : decode_line
            assign dirty_write[index] = dirty_group_hit[index/32] & index_hit[index%32];
            assign poison_clear[index] = poison_group_hit[index/32] & index_hit[index%32];
            assign poison_write[index] = set_group_hit[index/32] & poison_mask[index%32];
        end
    endgenerate

    // dirty vector
    always @(posedge clk) begin
        if (reset)
            dirty <= {512{1'b0}};
        else
            dirty <= ((dirty & ~dirty_write) | (dirty_write & {512{set_dirty}})) & ~poison_write;
    end

    // poison vector
    always @(posedge clk) begin
        if (reset)
            poison <= {512{1'b0}};
        else
            poison <= (poison & ~poison_clear) | poison_write;
    end

    // read port, shared by the A stage and the rebuild probe
    assign dirty_bit = dirty[access_line];
    assign poison_bit = poison[access_line];

endmodule
