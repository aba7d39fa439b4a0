module llc_bank_control (
    input             clk,
    input             reset,

    input             cmd_valid,
    input      [2:0]  cmd_op,
    input      [8:0]  cmd_line,

    input             wb_valid,
    input             wb_beat,
    input             wb_rebuild,

    input             inj_arm,
    input             inj_parity,
    input      [8:0]  inj_bit,

    output            set0_enable,
    output            set0_write,
    output     [7:0]  set0_address,
    output            set1_enable,
    output            set1_write,
    output     [7:0]  set1_address,
    output            access_set,
    output     [8:0]  access_line,

    input             error,
    input             dirty_bit,
    input             poison_bit,
    output            read_load,
    output            flags_load,
    output            beat_shift,

    output     [8:0]  update_line,
    output            set_dirty,
    output            clear_dirty,
    output            clear_poison,
    output     [3:0]  group,
    output            poison_set,
    output     [31:0] poison_mask,

    output            old_load,
    output            gate_load,
    output            keep_old,
    output            add_new,
    output            delta_clear,
    output            accumulate,
    output            beat_low_load,
    output            beat_high_load,
    output            delta_start,
    output     [1:0]  delta_kind,

    output            write_advance,
    output            write_from_delta,
    output            flip_data,
    output            flip_parity,
    output     [8:0]  flip_bit,
    output reg        inj_used,

    output            rd_valid,
    output     [1:0]  rd_status,
    output reg        gate_done,
    output reg        squash,
    output reg        rb_request,
    output reg        rb_done,
    output reg        err_valid,
    output reg [1:0]  err_kind,
    output reg [8:0]  err_line
);

    localparam OP_READ = 3'd0;
    localparam OP_WRITE = 3'd1;
    localparam OP_FILL = 3'd2;
    localparam OP_EVICT = 3'd3;
    localparam OP_SEND = 3'd4;

    localparam STATUS_OK = 2'd0;
    localparam STATUS_REFETCH = 2'd1;
    localparam STATUS_FATAL = 2'd3;

    localparam KIND_DELTA = 2'd0;
    localparam KIND_CORRECT = 2'd1;
    localparam KIND_SET = 2'd2;

    localparam EVENT_CLEAN = 2'd0;
    localparam EVENT_CORRECTED = 2'd1;
    localparam EVENT_UNCORRECTABLE = 2'd2;
    localparam EVENT_FATAL = 2'd3;

    localparam STATE_IDLE = 3'd0;
    localparam STATE_CAPTURE = 3'd1;
    localparam STATE_SCAN = 3'd2;
    localparam STATE_DRAIN = 3'd3;
    localparam STATE_REQUEST = 3'd4;
    localparam STATE_SEND = 3'd5;
    localparam STATE_CORRECT = 3'd6;
    localparam STATE_WRITE = 3'd7;

    reg        c_valid;
    reg [2:0]  c_op;
    reg [8:0]  c_line;
    reg        c_scan;
    reg        a_valid;
    reg [2:0]  a_op;
    reg [8:0]  a_line;
    reg        a_scan;
    reg        g_valid;
    reg [2:0]  g_op;
    reg [8:0]  g_line;
    reg        g_scan;
    reg        g_dirty;
    reg        g_poison;
    reg        beat1_pending;
    reg [1:0]  beat1_status;

    reg [2:0]  state;
    reg [8:0]  fail_line;
    reg [4:0]  probe_index;
    reg        probe_phase;
    reg        h_accumulate;
    reg        scan_issue;
    reg [8:0]  scan_line;
    reg [1:0]  drain_count;
    reg [31:0] failed_mask;
    reg        uncorrectable;

    reg        inj_armed;
    reg        inj_target_parity;
    reg [8:0]  inj_target_bit;
    reg        inj_spent;

    wire       held;
    wire       squash_now;
    wire       take_request;
    wire       take_send;
    wire       c_send;
    wire       probing;
    wire [8:0] probe_line;
    wire       c_access;
    wire       a_access;
    wire       a_request;
    wire       g_request;
    wire       g_send;
    wire       g_check;
    wire       g_read;
    wire       g_write;
    wire       g_fill;
    wire       g_evict;
    wire       pass;
    wire       beat0;
    wire [1:0] status_now;
    wire       write_candidate;
    wire       write_pass;
    wire       correct_write;
    wire       write_select;
    wire       write_done;
    wire [8:0] write_line;
    wire       set_now;
    wire       clean_event;
    wire       fatal_event;
    wire       inj_ready;
    wire       inj_apply;
    wire [31:0] fail_bit;

    assign held = state != STATE_IDLE;

    // command register (C)
    assign take_request = cmd_valid & ~cmd_op[2] & ~held & ~squash_now;
    assign take_send = cmd_valid & (cmd_op == OP_SEND) & (state == STATE_REQUEST);

    always @(posedge clk) begin
        if (reset)
            c_valid <= 1'b0;
        else
            c_valid <= take_request | take_send | scan_issue;
    end

    always @(posedge clk) begin
        c_op <= scan_issue ? OP_READ : cmd_op;
        c_line <= scan_issue ? scan_line : cmd_line;
        c_scan <= scan_issue;
    end

    assign c_access = c_valid & (c_scan | ~c_op[2]);

    // the state machine sees REBUILD_SEND from the command register, to keep
    // the port off its next-state logic
    assign c_send = c_valid & ~c_scan & (c_op == OP_SEND);

    // array access stage (A)
    always @(posedge clk) begin
        if (reset)
            a_valid <= 1'b0;
        else
            a_valid <= c_valid & ~squash_now;
    end

    always @(posedge clk) begin
        a_op <= c_op;
        a_line <= c_line;
        a_scan <= c_scan;
    end

    assign a_access = a_valid & (a_scan | ~a_op[2]);
    assign a_request = a_valid & ~a_scan & ~a_op[2];
    assign access_set = a_line[8];
    assign access_line = probing ? probe_line : a_line;
    assign flags_load = a_access;
    assign read_load = (a_valid & a_scan) | (a_request & ((a_op == OP_READ) | (a_op == OP_EVICT)));
    assign old_load = a_request & (a_op != OP_READ);

    // gate stage (G)
    always @(posedge clk) begin
        if (reset)
            g_valid <= 1'b0;
        else
            g_valid <= a_valid & ~squash_now;
    end

    always @(posedge clk) begin
        g_op <= a_op;
        g_line <= a_line;
        g_scan <= a_scan;
        g_dirty <= dirty_bit & a_request;
        g_poison <= poison_bit & a_request;
    end

    assign g_request = g_valid & ~g_scan & ~g_op[2];
    assign g_send = g_valid & ~g_scan & (g_op == OP_SEND);
    assign g_check = g_valid & g_scan;
    assign g_read = g_op == OP_READ;
    assign g_write = g_op == OP_WRITE;
    assign g_fill = g_op == OP_FILL;
    assign g_evict = g_op == OP_EVICT;

    assign squash_now = g_request & g_dirty & error;
    assign pass = g_request & ~(g_dirty & error);
    assign beat0 = pass & (g_read | g_evict);
    assign status_now = g_poison ? STATUS_FATAL : (error ? STATUS_REFETCH : STATUS_OK);
    assign write_candidate = g_request & (g_write | g_fill);
    assign write_pass = pass & (g_write | g_fill);

    // read beats
    always @(posedge clk) begin
        if (reset)
            beat1_pending <= 1'b0;
        else
            beat1_pending <= beat0;
    end

    always @(posedge clk) begin
        if (beat0)
            beat1_status <= status_now;
    end

    assign rd_valid = beat0 | beat1_pending;
    assign rd_status = beat1_pending ? beat1_status : status_now;
    assign beat_shift = g_valid & ~g_scan & (g_read | g_evict);

    // dirty and poison update at the gate
    assign update_line = g_line;
    assign set_dirty = pass & g_write;
    assign clear_dirty = pass & (g_fill | g_evict);
    assign clear_poison = write_pass;

    // delta control
    assign gate_load = (g_request & ~g_read) | g_send;
    assign keep_old = g_send | g_dirty;
    assign add_new = g_request & g_write;
    assign set_now = g_send & uncorrectable;
    assign delta_start = (pass & (g_write | (g_dirty & (g_fill | g_evict)))) | g_send;
    assign delta_kind = g_send ? (uncorrectable ? KIND_SET : KIND_CORRECT) : KIND_DELTA;
    assign delta_clear = state == STATE_CAPTURE;
    assign accumulate = h_accumulate;
    assign beat_low_load = (state == STATE_CORRECT) & wb_valid & wb_rebuild & ~wb_beat;
    assign beat_high_load = (state == STATE_CORRECT) & wb_valid & wb_rebuild & wb_beat;

    // array write, at the gate or for the corrected line
    assign correct_write = state == STATE_WRITE;
    assign write_select = write_candidate | correct_write;
    assign write_done = write_pass | correct_write;
    assign write_line = correct_write ? fail_line : g_line;
    assign write_advance = write_pass;
    assign write_from_delta = correct_write;

    // sram control per set
    assign set0_enable = (write_select & ~write_line[8]) | (c_access & ~c_line[8]);
    assign set1_enable = (write_select & write_line[8]) | (c_access & c_line[8]);
    assign set0_write = write_done & ~write_line[8];
    assign set1_write = write_done & write_line[8];
    assign set0_address = (write_select & ~write_line[8]) ? write_line[7:0] : c_line[7:0];
    assign set1_address = (write_select & write_line[8]) ? write_line[7:0] : c_line[7:0];

    // rebuild sequencer
    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : decode_fail
            assign fail_bit[index] = fail_line[4:0] == index;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (squash_now)
                        state <= STATE_CAPTURE;
                end
                STATE_CAPTURE: begin
                    state <= STATE_SCAN;
                end
                STATE_SCAN: begin
                    if ((probe_index == 5'd31) & probe_phase)
                        state <= STATE_DRAIN;
                end
                STATE_DRAIN: begin
                    if (drain_count == 2'd3)
                        state <= STATE_REQUEST;
                end
                STATE_REQUEST: begin
                    if (c_send)
                        state <= STATE_SEND;
                end
                STATE_SEND: begin
                    if (g_send)
                        state <= uncorrectable ? STATE_IDLE : STATE_CORRECT;
                end
                STATE_CORRECT: begin
                    if (beat_high_load)
                        state <= STATE_WRITE;
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (squash_now)
            fail_line <= g_line;
    end

    // probe the group through the vector read port, one line per cycle
    assign probing = state == STATE_SCAN;
    assign probe_line = {fail_line[8:5], probe_index};

    // a line every second cycle, so that the read register still holds it
    // when its registered parity result decides the accumulation
    always @(posedge clk) begin
        if (state == STATE_CAPTURE)
            probe_phase <= 1'b0;
        else
            probe_phase <= ~probe_phase;
    end

    always @(posedge clk) begin
        if (state == STATE_CAPTURE)
            probe_index <= 5'd0;
        else if (probe_phase)
            probe_index <= probe_index + 5'd1;
    end

    always @(posedge clk) begin
        if (reset)
            h_accumulate <= 1'b0;
        else
            h_accumulate <= g_check & ~error;
    end

    always @(posedge clk) begin
        if (reset)
            scan_issue <= 1'b0;
        else
            scan_issue <= probing & ~probe_phase & dirty_bit & ~poison_bit & (probe_index != fail_line[4:0]);
    end

    always @(posedge clk) begin
        scan_line <= probe_line;
    end

    always @(posedge clk) begin
        if (state == STATE_DRAIN)
            drain_count <= drain_count + 2'd1;
        else
            drain_count <= 2'd0;
    end

    // failed lines of the group
    always @(posedge clk) begin
        if (state == STATE_CAPTURE) begin
            failed_mask <= 32'd0;
            uncorrectable <= 1'b0;
        end else if (g_check & error) begin
            failed_mask <= failed_mask | (32'd1 << g_line[4:0]);
            uncorrectable <= 1'b1;
        end
    end

    assign group = fail_line[8:5];
    assign poison_set = set_now;
    assign poison_mask = failed_mask | fail_bit;

    always @(posedge clk) begin
        if (reset)
            rb_request <= 1'b0;
        else
            rb_request <= ((state == STATE_DRAIN) & (drain_count == 2'd3)) | (rb_request & ~c_send);
    end

    always @(posedge clk) begin
        if (reset)
            rb_done <= 1'b0;
        else
            rb_done <= set_now | correct_write;
    end

    // gate results
    always @(posedge clk) begin
        if (reset) begin
            gate_done <= 1'b0;
            squash <= 1'b0;
        end else begin
            gate_done <= pass;
            squash <= squash_now;
        end
    end

    // error events
    assign clean_event = beat0 & ~g_dirty & ~g_poison & error;
    assign fatal_event = beat0 & g_poison;

    always @(posedge clk) begin
        if (reset)
            err_valid <= 1'b0;
        else
            err_valid <= clean_event | fatal_event | set_now | correct_write;
    end

    always @(posedge clk) begin
        if (correct_write)
            err_kind <= EVENT_CORRECTED;
        else if (set_now)
            err_kind <= EVENT_UNCORRECTABLE;
        else if (fatal_event)
            err_kind <= EVENT_FATAL;
        else
            err_kind <= EVENT_CLEAN;
    end

    always @(posedge clk) begin
        if (correct_write | set_now)
            err_line <= fail_line;
        else
            err_line <= g_line;
    end

    // injection
    always @(posedge clk) begin
        if (reset)
            inj_armed <= 1'b0;
        else
            inj_armed <= inj_arm;
    end

    always @(posedge clk) begin
        inj_target_parity <= inj_parity;
        inj_target_bit <= inj_bit;
    end

    // hold the flip off after use until the top drops inj_arm, because the next array write can come two cycles later
    assign inj_ready = inj_armed & ~inj_spent;
    assign inj_apply = inj_ready & write_done;

    always @(posedge clk) begin
        if (reset)
            inj_spent <= 1'b0;
        else
            inj_spent <= inj_armed & (inj_spent | inj_apply);
    end

    always @(posedge clk) begin
        if (reset)
            inj_used <= 1'b0;
        else
            inj_used <= inj_apply;
    end

    assign flip_data = inj_ready & ~inj_target_parity;
    assign flip_parity = inj_ready & inj_target_parity;
    assign flip_bit = inj_target_bit;

endmodule
