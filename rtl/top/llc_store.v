module llc_store (
    input          clk,
    input          rst,
    input          scan_en,

    input  [3:0]   cmd_valid,
    input  [2:0]   cmd_op,
    input  [1:0]   issue_bank,
    input  [3:0]   issue_group,

    input          delta_valid,
    input  [1:0]   delta_kind,
    input  [255:0] delta_data,

    output         busy,
    output         return_valid,
    output         return_beat,
    output [1:0]   return_bank,
    output [255:0] return_data
);

    localparam KIND_CORRECT = 2'd1;
    localparam KIND_SET = 2'd2;

    // slot pipeline, stage n holds the slot issued in cycle D during D+n
    reg [7:2] slot_valid;
    reg [5:0] slot_address [2:7];

    always @(posedge clk) begin
        if (rst) begin
            slot_valid <= 6'd0;
        end else begin
            slot_valid <= {slot_valid[6:2], (|cmd_valid) & cmd_op != 3'd0};
        end
    end

    always @(posedge clk) begin
        slot_address[2] <= {issue_bank, issue_group};
        slot_address[3] <= slot_address[2];
        slot_address[4] <= slot_address[3];
        slot_address[5] <= slot_address[4];
        slot_address[6] <= slot_address[5];
        slot_address[7] <= slot_address[6];
    end

    // clearing after core reset
    reg       clear_active;
    reg [5:0] clear_address;

    always @(posedge clk) begin
        if (rst) begin
            clear_active <= 1'b1;
            clear_address <= 6'd0;
        end else if (clear_active) begin
            clear_address <= clear_address + 6'd1;
            if (clear_address == 6'd63) begin
                clear_active <= 1'b0;
            end
        end
    end

    // delta register
    reg         delta_valid_q;
    reg [1:0]   delta_kind_q;
    reg [255:0] delta_data_q;
    wire        delta_clock;

    llc_clock_gate u_delta_gate (
        .clk         (clk),
        .enable      (delta_valid),
        .test_enable (scan_en),
        .gated_clk   (delta_clock)
    );

    always @(posedge delta_clock) begin
        delta_data_q <= delta_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            delta_valid_q <= 1'b0;
        end else begin
            delta_valid_q <= delta_valid;
        end
    end

    always @(posedge clk) begin
        delta_kind_q <= delta_kind;
    end

    // read then update, low half in D+5 and D+6, high half in D+6 and D+7
    wire         update;
    wire         keep_old;
    wire         use_delta;
    wire         low_enable;
    wire         low_write;
    wire [5:0]   low_address;
    wire [255:0] low_write_data;
    wire [255:0] low_read_data;
    wire         high_enable;
    wire         high_write;
    wire [5:0]   high_address;
    wire [255:0] high_write_data;
    wire [255:0] high_read_data;

    assign update = delta_valid_q & delta_kind_q != KIND_CORRECT;
    assign keep_old = ~clear_active & delta_kind_q != KIND_SET;
    assign use_delta = ~clear_active;

    assign low_write = clear_active | (slot_valid[6] & update);
    assign low_enable = low_write | slot_valid[5];
    assign low_address = clear_active ? clear_address : slot_valid[6] ? slot_address[6] : slot_address[5];
    assign low_write_data = (low_read_data & {256{keep_old}}) ^ (delta_data_q & {256{use_delta}});

    assign high_write = clear_active | (slot_valid[7] & update);
    assign high_enable = high_write | slot_valid[6];
    assign high_address = clear_active ? clear_address : slot_valid[7] ? slot_address[7] : slot_address[6];
    assign high_write_data = (high_read_data & {256{keep_old}}) ^ (delta_data_q & {256{use_delta}});

    llc_sram_64x256 u_low (
        .clk        (clk),
        .enable     (low_enable),
        .write      (low_write),
        .address    (low_address),
        .write_data (low_write_data),
        .read_data  (low_read_data)
    );

    llc_sram_64x256 u_high (
        .clk        (clk),
        .enable     (high_enable),
        .write      (high_write),
        .address    (high_address),
        .write_data (high_write_data),
        .read_data  (high_read_data)
    );

    // corrected line for a rebuild
    wire        correct;
    wire        return_clock;
    reg         return_valid_q;
    reg         return_beat_q;
    reg [1:0]   return_bank_q;
    reg [255:0] return_data_q;

    assign correct = delta_valid_q & delta_kind_q == KIND_CORRECT & (slot_valid[6] | slot_valid[7]);

    llc_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (correct),
        .test_enable (scan_en),
        .gated_clk   (return_clock)
    );

    always @(posedge return_clock) begin
        return_data_q <= (slot_valid[7] ? high_read_data : low_read_data) ^ delta_data_q;
    end

    always @(posedge clk) begin
        if (rst) begin
            return_valid_q <= 1'b0;
        end else begin
            return_valid_q <= correct;
        end
    end

    always @(posedge clk) begin
        return_beat_q <= slot_valid[7];
        return_bank_q <= slot_valid[7] ? slot_address[7][5:4] : slot_address[6][5:4];
    end

    assign busy = clear_active;
    assign return_valid = return_valid_q;
    assign return_beat = return_beat_q;
    assign return_bank = return_bank_q;
    assign return_data = return_data_q;

endmodule
