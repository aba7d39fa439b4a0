`include "llc_config.vh"

module llc_bank #(
    parameter WB_BEATS = `LLC_WB_BEATS
) (
    input          clk,
    input          rst,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]   scan_out,

    input          cmd_valid,
    input  [2:0]   cmd_op,
    input  [8:0]   cmd_line,

    input          wb_valid,
    input          wb_beat,
    input          wb_rebuild,
    input  [255:0] wb_data,

    input          inj_arm,
    input          inj_parity,
    input  [8:0]   inj_bit,
    output         inj_used,

    output         rd_valid,
    output [1:0]   rd_status,
    output [255:0] rd_data,

    output         dl_valid,
    output [1:0]   dl_kind,
    output [255:0] dl_data,

    output         gate_done,
    output         squash,
    output         rb_request,
    output         rb_done,

    output         err_valid,
    output [1:0]   err_kind,
    output [8:0]   err_line
);

    reg            reset;

    wire           set0_enable;
    wire           set0_write;
    wire [7:0]     set0_address;
    wire           set1_enable;
    wire           set1_write;
    wire [7:0]     set1_address;
    wire           access_set;
    wire [8:0]     access_line;
    wire [511:0]   array_data;
    wire [31:0]    array_flags;
    wire [511:0]   write_data;
    wire [31:0]    write_parity;

    wire           error;
    wire           dirty_bit;
    wire           poison_bit;
    wire           read_load;
    wire           flags_load;
    wire           beat_shift;
    wire [511:0]   read_line;

    wire [8:0]     update_line;
    wire           set_dirty;
    wire           clear_dirty;
    wire           clear_poison;
    wire [3:0]     group;
    wire           poison_set;
    wire [31:0]    poison_mask;

    wire           old_load;
    wire           gate_load;
    wire           keep_old;
    wire           add_new;
    wire           delta_clear;
    wire           accumulate;
    wire           beat_low_load;
    wire           beat_high_load;
    wire           delta_start;
    wire [1:0]     delta_kind;
    wire [511:0]   delta_line;

    wire           write_advance;
    wire           write_from_delta;
    wire [511:0]   head_line;
    wire           flip_data;
    wire           flip_parity;
    wire [8:0]     flip_bit;

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // reset, registered once
    always @(posedge clk) begin
        reset <= rst;
    end

    llc_bank_control u_control (
        .clk              (clk),
        .reset            (reset),
        .cmd_valid        (cmd_valid),
        .cmd_op           (cmd_op),
        .cmd_line         (cmd_line),
        .wb_valid         (wb_valid),
        .wb_beat          (wb_beat),
        .wb_rebuild       (wb_rebuild),
        .inj_arm          (inj_arm),
        .inj_parity       (inj_parity),
        .inj_bit          (inj_bit),
        .set0_enable      (set0_enable),
        .set0_write       (set0_write),
        .set0_address     (set0_address),
        .set1_enable      (set1_enable),
        .set1_write       (set1_write),
        .set1_address     (set1_address),
        .access_set       (access_set),
        .access_line      (access_line),
        .error            (error),
        .dirty_bit        (dirty_bit),
        .poison_bit       (poison_bit),
        .read_load        (read_load),
        .flags_load       (flags_load),
        .beat_shift      (beat_shift),
        .update_line      (update_line),
        .set_dirty        (set_dirty),
        .clear_dirty      (clear_dirty),
        .clear_poison     (clear_poison),
        .group            (group),
        .poison_set       (poison_set),
        .poison_mask      (poison_mask),
        .old_load         (old_load),
        .gate_load        (gate_load),
        .keep_old         (keep_old),
        .add_new          (add_new),
        .delta_clear      (delta_clear),
        .accumulate       (accumulate),
        .beat_low_load    (beat_low_load),
        .beat_high_load   (beat_high_load),
        .delta_start      (delta_start),
        .delta_kind       (delta_kind),
        .write_advance    (write_advance),
        .write_from_delta (write_from_delta),
        .flip_data        (flip_data),
        .flip_parity      (flip_parity),
        .flip_bit         (flip_bit),
        .inj_used         (inj_used),
        .rd_valid         (rd_valid),
        .rd_status        (rd_status),
        .gate_done        (gate_done),
        .squash           (squash),
        .rb_request       (rb_request),
        .rb_done          (rb_done),
        .err_valid        (err_valid),
        .err_kind         (err_kind),
        .err_line         (err_line)
    );

    llc_bank_array u_array (
        .clk          (clk),
        .set0_enable  (set0_enable),
        .set0_write   (set0_write),
        .set0_address (set0_address),
        .set1_enable  (set1_enable),
        .set1_write   (set1_write),
        .set1_address (set1_address),
        .write_data   (write_data),
        .write_parity (write_parity),
        .select       (access_set),
        .read_data    (array_data),
        .flags        (array_flags)
    );

    llc_bank_read_register u_read_register (
        .clk         (clk),
        .data_load   (read_load),
        .flags_load  (flags_load),
        .array_data  (array_data),
        .array_flags (array_flags),
        .beat_shift (beat_shift),
        .error       (error),
        .read_line   (read_line),
        .rd_data     (rd_data)
    );

    llc_bank_vectors u_vectors (
        .clk          (clk),
        .reset        (reset),
        .access_line  (access_line),
        .dirty_bit    (dirty_bit),
        .poison_bit   (poison_bit),
        .update_line  (update_line),
        .set_dirty    (set_dirty),
        .clear_dirty  (clear_dirty),
        .clear_poison (clear_poison),
        .group        (group),
        .poison_set   (poison_set),
        .poison_mask  (poison_mask)
    );

    llc_bank_write_buffer #(
        .WB_BEATS (WB_BEATS)
    ) u_write_buffer (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .wb_valid   (wb_valid),
        .wb_beat    (wb_beat),
        .wb_rebuild (wb_rebuild),
        .wb_data    (wb_data),
        .advance    (write_advance),
        .head_line  (head_line)
    );

    llc_bank_write_data u_write_data (
        .head_line    (head_line),
        .delta_line   (delta_line),
        .from_delta   (write_from_delta),
        .flip_data    (flip_data),
        .flip_parity  (flip_parity),
        .flip_bit     (flip_bit),
        .write_data   (write_data),
        .write_parity (write_parity)
    );

    llc_bank_delta u_delta (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .old_load       (old_load),
        .old_line       (array_data),
        .gate_load      (gate_load),
        .keep_old       (keep_old),
        .add_new        (add_new),
        .head_line      (head_line),
        .clear          (delta_clear),
        .accumulate     (accumulate),
        .read_line      (read_line),
        .beat_low_load  (beat_low_load),
        .beat_high_load (beat_high_load),
        .beat_data      (wb_data),
        .delta_start    (delta_start),
        .delta_kind     (delta_kind),
        .delta_line     (delta_line),
        .dl_valid       (dl_valid),
        .dl_kind        (dl_kind),
        .dl_data        (dl_data)
    );

endmodule
