module llc_error_counters (
    input         clk,
    input         core_rst,
    input         core_busy,
    input  [1:0]  control,
    input  [3:0]  err_valid,
    input  [7:0]  err_kind,
    input  [35:0] err_line,
    input         badop,
    output        snapshot_request,
    input         snapshot_acknowledge,
    output [93:0] snapshot,
    output        busy
);

    reg  [3:0]  event_valid;
    reg  [7:0]  event_kind;
    reg  [35:0] event_line;
    reg         event_badop;
    reg  [63:0] error_count;
    reg  [15:0] badop_count;
    reg  [13:0] log;
    reg         request;
    reg  [93:0] snapshot_data;
    reg         busy_flag;

    wire [1:0] enable;
    wire       acknowledge_seen;

    // crossings from ring_clk
    llc_sync #(.WIDTH(2)) u_control_sync (
        .clk (clk),
        .d   (control),
        .q   (enable)
    );

    llc_sync u_acknowledge_sync (
        .clk (clk),
        .d   (snapshot_acknowledge),
        .q   (acknowledge_seen)
    );

    wire count_enable = enable[0];
    wire log_enable = enable[1];

    // event registers, the bank outputs cross the spine
    always @(posedge clk) begin
        if (core_rst) begin
            event_valid <= 4'd0;
            event_badop <= 1'b0;
        end else begin
            event_valid <= err_valid;
            event_badop <= badop;
        end
    end

    always @(posedge clk) begin
        event_kind <= err_kind;
        event_line <= err_line;
    end

    // saturating counters, one per kind
    genvar kind;
    generate
        for (kind = 0; kind < 4; kind = kind + 1) begin : g_kind
            wire [3:0] hit;
            wire [2:0] hits;
            wire [16:0] sum;

            assign hit[0] = event_valid[0] & (event_kind[1:0] == kind);
            assign hit[1] = event_valid[1] & (event_kind[3:2] == kind);
            assign hit[2] = event_valid[2] & (event_kind[5:4] == kind);
            assign hit[3] = event_valid[3] & (event_kind[7:6] == kind);
            assign hits = {2'd0, hit[0]} + {2'd0, hit[1]} + {2'd0, hit[2]} + {2'd0, hit[3]};
            assign sum = {1'b0, error_count[16*kind+15:16*kind]} + {14'd0, hits};

            always @(posedge clk) begin
                if (core_rst) begin
                    error_count[16*kind+15:16*kind] <= 16'd0;
                end else if (count_enable) begin
                    error_count[16*kind+15:16*kind] <= sum[16] ? 16'hffff : sum[15:0];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_rst) begin
            badop_count <= 16'd0;
        end else if (count_enable & event_badop & (badop_count != 16'hffff)) begin
            badop_count <= badop_count + 16'd1;
        end
    end

    // log, lowest bank wins
    wire [1:0] log_bank = event_valid[0] ? 2'd0 : event_valid[1] ? 2'd1 : event_valid[2] ? 2'd2 : 2'd3;
    wire [1:0] log_kind = event_kind[2*log_bank +: 2];
    wire [8:0] log_line = event_line[9*log_bank +: 9];

    always @(posedge clk) begin
        if (core_rst) begin
            log <= 14'd0;
        end else if (log_enable & (event_valid != 4'd0)) begin
            log <= {1'b1, log_kind, log_bank, log_line};
        end
    end

    // snapshot handshake to the ring shadows
    always @(posedge clk) begin
        if (core_rst) begin
            request <= 1'b0;
        end else if (~request & ~acknowledge_seen) begin
            request <= 1'b1;
        end else if (request & acknowledge_seen) begin
            request <= 1'b0;
        end
    end

    // snapshot without reset: after a core reset drops the request, the ring
    // can still see it high through its synchronizer and capture this copy
    always @(posedge clk) begin
        if (~core_rst & ~request & ~acknowledge_seen) begin
            snapshot_data <= {log, badop_count, error_count};
        end
    end

    // core busy flag for the ring
    always @(posedge clk) begin
        busy_flag <= core_rst | core_busy;
    end

    assign snapshot_request = request;
    assign snapshot = snapshot_data;
    assign busy = busy_flag;

endmodule
