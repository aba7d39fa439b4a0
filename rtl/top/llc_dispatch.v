module llc_dispatch (
    input        clk,
    input        rst,

    input        head_valid,
    input  [2:0] head_op,
    input  [1:0] head_bank,
    input  [8:0] head_line,
    input  [7:0] head_tag,
    output       head_take,

    input  [3:0] gate_done,
    input  [3:0] squash,
    input  [3:0] rb_request,
    input  [3:0] rb_done,

    input        write_accept,
    input        read_credit,

    output [3:0] cmd_valid,
    output [2:0] cmd_op,
    output [8:0] cmd_line,
    output [1:0] issue_bank,
    output [7:0] issue_tag,

    output       pull_valid,
    output       pull_beat,
    output [1:0] pull_bank
);

    localparam OP_READ = 3'd0;
    localparam OP_WRITE = 3'd1;
    localparam OP_FILL = 3'd2;
    localparam OP_EVICT = 3'd3;
    localparam OP_REBUILD_SEND = 3'd4;

    localparam MODE_IDLE = 2'd0;
    localparam MODE_HELD = 2'd1;
    localparam MODE_SENT = 2'd2;
    localparam MODE_REPLAY = 2'd3;

    localparam RETURN_BEATS = 4'd9;

    // bank feedback registers
    reg [3:0] gate_done_q;
    reg [3:0] squash_q;
    reg [3:0] rb_request_q;
    reg [3:0] rb_done_q;

    always @(posedge clk) begin
        if (rst) begin
            gate_done_q <= 4'd0;
            squash_q <= 4'd0;
            rb_request_q <= 4'd0;
            rb_done_q <= 4'd0;
        end else begin
            gate_done_q <= gate_done;
            squash_q <= squash;
            rb_request_q <= rb_request;
            rb_done_q <= rb_done;
        end
    end

    // issue register and history
    reg [3:0] issue_valid;
    reg [2:0] issue_op;
    reg [8:0] issue_line;
    reg [1:0] issue_bank_q;
    reg [7:0] issue_tag_q;
    reg       last_valid;
    reg       push_valid_q;
    reg [2:0] last_op;
    reg [8:0] last_line;
    reg [1:0] last_bank;
    reg [7:1] send_history;

    // credits
    reg [3:0] beats_free;
    reg [3:0] return_credits;
    reg       pull_valid_q;
    reg       pull_beat_q;
    reg [1:0] pull_bank_q;

    // per bank state
    wire [3:0] bank_idle;
    wire [3:0] bank_held;
    wire [3:0] bank_replaying;
    wire [3:0] list_full;
    wire [3:0] list_write_full;
    wire [3:0] list_replay_pending;
    wire [8:0] list_head_line [0:3];
    wire [1:0] list_replay_op [0:3];
    wire [8:0] list_replay_line [0:3];
    wire [7:0] list_replay_tag [0:3];
    wire [3:0] list_push;
    wire [3:0] list_replay_start;
    wire [3:0] list_replay_advance;

    // candidate
    wire [3:0] send_wanted;
    wire [3:0] replay_wanted;
    wire [1:0] send_pick;
    wire [1:0] replay_pick;
    wire       issue_send;
    wire       issue_replay;
    reg        send_valid;
    reg  [1:0] send_bank;
    reg  [8:0] send_line;
    reg        replay_valid;
    reg  [1:0] replay_bank;
    reg  [1:0] replay_op;
    reg  [8:0] replay_line;
    reg  [7:0] replay_tag;
    wire       from_queue;
    reg  [2:0] candidate_op;
    reg  [1:0] candidate_bank;
    reg  [8:0] candidate_line;
    reg  [7:0] candidate_tag;

    wire issue_read;
    wire issue_store;
    wire issue_update;
    wire last_update;
    wire last_write;

    wire issue;
    wire first_write;
    wire first_read;

    genvar b;

    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_state
            reg [1:0] mode;

            assign bank_idle[b] = mode == MODE_IDLE;
            assign bank_held[b] = mode == MODE_HELD;
            assign bank_replaying[b] = mode == MODE_REPLAY;
            assign list_push[b] = push_valid_q & issue_bank_q == b;
            assign list_replay_start[b] = (mode == MODE_SENT) & rb_done_q[b];
            assign list_replay_advance[b] = issue_replay & replay_bank == b;

            llc_inflight_list u_list (
                .clk            (clk),
                .rst            (rst),
                .push           (list_push[b]),
                .push_op        (issue_op[1:0]),
                .push_line      (issue_line),
                .push_tag       (issue_tag_q),
                .pop            (gate_done_q[b]),
                .replay_start   (list_replay_start[b]),
                .replay_advance (list_replay_advance[b]),
                .full           (list_full[b]),
                .write_full     (list_write_full[b]),
                .head_line      (list_head_line[b]),
                .replay_pending (list_replay_pending[b]),
                .replay_op      (list_replay_op[b]),
                .replay_line    (list_replay_line[b]),
                .replay_tag     (list_replay_tag[b])
            );

            always @(posedge clk) begin
                if (rst) begin
                    mode <= MODE_IDLE;
                end else if (squash_q[b]) begin
                    mode <= MODE_HELD;
                end else if (issue_send & send_bank == b) begin
                    mode <= MODE_SENT;
                end else if (list_replay_start[b]) begin
                    mode <= MODE_REPLAY;
                end else if (bank_replaying[b] & ~list_replay_pending[b]) begin
                    mode <= MODE_IDLE;
                end
            end
        end
    endgenerate

    // rebuild store slot and replay candidates, registered a cycle ahead to keep the decision shallow
    assign send_wanted = bank_held & rb_request_q;
    assign replay_wanted = bank_replaying & list_replay_pending & ~squash_q;
    assign send_pick = send_wanted[0] ? 2'd0 : send_wanted[1] ? 2'd1 : send_wanted[2] ? 2'd2 : 2'd3;
    assign replay_pick = replay_wanted[0] ? 2'd0 : replay_wanted[1] ? 2'd1 : replay_wanted[2] ? 2'd2 : 2'd3;
    assign issue_send = issue & send_valid;
    assign issue_replay = issue & ~send_valid & replay_valid;

    always @(posedge clk) begin
        if (rst) begin
            send_valid <= 1'b0;
            replay_valid <= 1'b0;
        end else begin
            send_valid <= (|send_wanted) & ~issue_send;
            replay_valid <= (|replay_wanted) & ~issue_replay;
        end
    end

    always @(posedge clk) begin
        send_bank <= send_pick;
        send_line <= list_head_line[send_pick];
        replay_bank <= replay_pick;
        replay_op <= list_replay_op[replay_pick];
        replay_line <= list_replay_line[replay_pick];
        replay_tag <= list_replay_tag[replay_pick];
    end

    // candidate: rebuild store slot, then replay, then the queue head
    assign from_queue = ~send_valid & ~replay_valid;

    always @(*) begin
        if (send_valid) begin
            candidate_op = OP_REBUILD_SEND;
            candidate_bank = send_bank;
            candidate_line = send_line;
            candidate_tag = 8'd0;
        end else if (replay_valid) begin
            candidate_op = {1'b0, replay_op};
            candidate_bank = replay_bank;
            candidate_line = replay_line;
            candidate_tag = replay_tag;
        end else begin
            candidate_op = head_op;
            candidate_bank = head_bank;
            candidate_line = head_line;
            candidate_tag = head_tag;
        end
    end

    // history classes
    assign issue_read = (|issue_valid) & (issue_op == OP_READ | issue_op == OP_EVICT);
    assign issue_store = (|issue_valid) & issue_op != OP_READ;
    assign issue_update = (|issue_valid) & ~issue_op[2] & issue_op != OP_READ;
    assign last_update = last_valid & ~last_op[2] & last_op != OP_READ;
    assign last_write = last_valid & (last_op == OP_WRITE | last_op == OP_FILL);

    // issue rules, checked per source so that no candidate mux sits in front of them
    wire replay_read;
    wire replay_line_hold;
    wire replay_ok;
    wire head_read;
    wire head_write;
    wire head_line_hold;
    wire head_ok;

    assign replay_read = {1'b0, replay_op} == OP_READ | {1'b0, replay_op} == OP_EVICT;
    assign replay_line_hold = (issue_update & issue_bank_q == replay_bank & issue_line == replay_line) | (last_update & last_bank == replay_bank & last_line == replay_line);
    assign replay_ok = ~replay_line_hold & ~(last_write & last_bank == replay_bank & last_line[8] == replay_line[8]) & ~({1'b0, replay_op} != OP_READ & issue_store) & ~(replay_read & issue_read);

    assign head_read = head_op == OP_READ | head_op == OP_EVICT;
    assign head_write = head_op == OP_WRITE | head_op == OP_FILL;
    assign head_line_hold = (issue_update & issue_bank_q == head_bank & issue_line == head_line) | (last_update & last_bank == head_bank & last_line == head_line);
    assign head_ok = ~head_line_hold & ~(last_write & last_bank == head_bank & last_line[8] == head_line[8]) & ~(head_op != OP_READ & issue_store) & ~(head_read & issue_read) & ~(head_write & (beats_free < 4'd2 | list_write_full[head_bank] | send_history[5] | send_history[6] | send_history[7])) & ~(head_read & return_credits < 4'd2) & bank_idle[head_bank] & ~list_full[head_bank];

    assign issue = send_valid ? ~issue_store : replay_valid ? replay_ok : head_valid & head_ok;
    assign first_write = issue & from_queue & head_write;
    assign first_read = issue & from_queue & head_read;
    assign head_take = issue & from_queue;

    // issue register; a new request enters its bank's in-flight list from
    // here, a cycle after the decision, to keep the list's write enables off
    // the decision path
    always @(posedge clk) begin
        if (rst)
            push_valid_q <= 1'b0;
        else
            push_valid_q <= head_take;
    end

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 4'd0;
            last_valid <= 1'b0;
            send_history <= 7'd0;
        end else begin
            issue_valid <= {4{issue}} & (4'd1 << candidate_bank);
            last_valid <= |issue_valid;
            send_history <= {send_history[6:1], issue_send};
        end
    end

    always @(posedge clk) begin
        issue_op <= candidate_op;
        issue_line <= candidate_line;
        issue_bank_q <= candidate_bank;
        issue_tag_q <= candidate_tag;
        last_op <= issue_op;
        last_line <= issue_line;
        last_bank <= issue_bank_q;
    end

    // write beats and return credits
    wire [3:0] beats_returned;
    wire [3:0] credits_returned;

    assign beats_returned = beats_free + {3'd0, write_accept};
    assign credits_returned = return_credits + {3'd0, read_credit};

    always @(posedge clk) begin
        if (rst) begin
            beats_free <= 4'd0;
            return_credits <= RETURN_BEATS;
        end else begin
            beats_free <= first_write ? beats_returned - 4'd2 : beats_returned;
            return_credits <= first_read ? credits_returned - 4'd2 : credits_returned;
        end
    end

    // write fan-out pull, beat 0 then beat 1
    always @(posedge clk) begin
        if (rst) begin
            pull_valid_q <= 1'b0;
            pull_beat_q <= 1'b0;
        end else if (first_write) begin
            pull_valid_q <= 1'b1;
            pull_beat_q <= 1'b0;
        end else if (pull_valid_q & ~pull_beat_q) begin
            pull_beat_q <= 1'b1;
        end else begin
            pull_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (first_write) begin
            pull_bank_q <= head_bank;
        end
    end

    assign cmd_valid = issue_valid;
    assign cmd_op = issue_op;
    assign cmd_line = issue_line;
    assign issue_bank = issue_bank_q;
    assign issue_tag = issue_tag_q;
    assign pull_valid = pull_valid_q;
    assign pull_beat = pull_beat_q;
    assign pull_bank = pull_bank_q;

endmodule
