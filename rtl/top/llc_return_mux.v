module llc_return_mux (
    input           clk,
    input           rst,
    input  [3:0]    cmd_valid,
    input  [2:0]    cmd_op,
    input  [1:0]    issue_bank,
    input  [7:0]    issue_tag,
    input  [3:0]    bank_valid,
    input  [7:0]    bank_status,
    input  [1023:0] bank_data,
    output          beat_expected,
    output          beat_valid,
    output [1:0]    beat_status,
    output [7:0]    beat_tag,
    output [255:0]  beat_data
);

    // tag delay line, stage n holds the read issued in cycle D during D+n
    reg       read_valid_2;
    reg [1:0] read_bank_2;
    reg [7:0] read_tag_2;
    reg       read_valid_3;
    reg [1:0] read_bank_3;
    reg [7:0] read_tag_3;

    always @(posedge clk) begin
        if (rst) begin
            read_valid_2 <= 1'b0;
            read_valid_3 <= 1'b0;
        end else begin
            read_valid_2 <= (|cmd_valid) & (cmd_op == 3'd0 | cmd_op == 3'd3);
            read_valid_3 <= read_valid_2;
        end
    end

    always @(posedge clk) begin
        read_bank_2 <= issue_bank;
        read_tag_2 <= issue_tag;
        read_bank_3 <= read_bank_2;
        read_tag_3 <= read_tag_2;
    end

    // select register, beat 0 in D+4 and beat 1 in D+5
    reg       active;
    reg       second;
    reg [1:0] bank;
    reg [7:0] tag;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            second <= 1'b0;
        end else if (read_valid_3) begin
            active <= 1'b1;
            second <= 1'b0;
        end else if (active & ~second) begin
            second <= 1'b1;
        end else begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_valid_3) begin
            bank <= read_bank_3;
            tag <= read_tag_3;
        end
    end

    // merge
    assign beat_expected = active;
    assign beat_valid = active & bank_valid[bank];
    assign beat_status = bank_status[bank*2 +: 2];
    assign beat_tag = tag;
    assign beat_data = bank_data[bank*256 +: 256];

endmodule
