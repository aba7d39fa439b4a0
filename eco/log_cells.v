// Release 1.1 error log, as cells added to the routed v1.0 top. Every input
// is the QN of an existing register, the reset or scan enable net, or a clock
// leaf; every output is the D pin of an existing register. flow/eco_log.tcl
// reads this netlist, finds the existing pins by register name and merges it.
module llc_log_eco (
    input         core_clock,
    input         core_scan_enable,
    input         core_scan_in,
    output        core_scan_out,
    input         core_rst,
    input  [3:0]  event_valid_n,
    input  [7:0]  event_kind_n,
    input  [35:0] event_line_n,
    input  [13:0] log_n,
    input         log_enable_n,
    input         snapshot_request_n,
    input         acknowledge_seen_n,
    output [13:0] log_d,
    input         ring_clock,
    input         ring_scan_enable,
    input         ring_scan_in,
    output        ring_scan_out,
    input         ring_rst,
    input  [5:0]  hop_n,
    input  [25:16] frame_n,
    input  [15:0] write_data_n,
    input         held_n,
    input         answer_n,
    input         busy_seen_n,
    input         request_seen_n,
    input         acknowledge_n,
    input         ring_in_valid,
    input         in_ready_n,
    input         read_bit9_d,
    output        frame_bit9_d
);

    wire [3:0]  event_valid;
    wire [7:0]  event_kind;
    wire [8:0]  line_low_n;
    wire [8:0]  line_n;
    wire [15:0] equal;
    wire [15:0] clear_value_n;
    wire [15:0] clear_value_d;

    // event flags and kinds in true polarity
    INVx2_ASAP7_75t_SL eco_valid_0 (.A(event_valid_n[0]), .Y(event_valid[0]));
    INVx2_ASAP7_75t_SL eco_valid_1 (.A(event_valid_n[1]), .Y(event_valid[1]));
    INVx2_ASAP7_75t_SL eco_valid_2 (.A(event_valid_n[2]), .Y(event_valid[2]));
    INVx2_ASAP7_75t_SL eco_valid_3 (.A(event_valid_n[3]), .Y(event_valid[3]));
    INVx2_ASAP7_75t_SL eco_kind_0 (.A(event_kind_n[0]), .Y(event_kind[0]));
    INVx2_ASAP7_75t_SL eco_kind_1 (.A(event_kind_n[1]), .Y(event_kind[1]));
    INVx2_ASAP7_75t_SL eco_kind_2 (.A(event_kind_n[2]), .Y(event_kind[2]));
    INVx2_ASAP7_75t_SL eco_kind_3 (.A(event_kind_n[3]), .Y(event_kind[3]));
    INVx2_ASAP7_75t_SL eco_kind_4 (.A(event_kind_n[4]), .Y(event_kind[4]));
    INVx2_ASAP7_75t_SL eco_kind_5 (.A(event_kind_n[5]), .Y(event_kind[5]));
    INVx2_ASAP7_75t_SL eco_kind_6 (.A(event_kind_n[6]), .Y(event_kind[6]));
    INVx2_ASAP7_75t_SL eco_kind_7 (.A(event_kind_n[7]), .Y(event_kind[7]));

    // Bank b is taken when it is valid and beats every other valid bank:
    // a lower bank only when strictly more severe, a higher bank when at
    // least as severe. above_bc is kind b > kind c for c < b, a 2-bit a > b
    // being MAJ(a1, ~b1, a0 & ~b0); above_n_bc is its complement,
    // MAJ(~a1, b1, ~(a0 & ~b0)). The pairs are side by side, so that the
    // selects come five gates after the registers.
    AND2x2_ASAP7_75t_SL eco_low_10 (.A(event_kind[2]), .B(event_kind_n[0]), .Y(low_10));
    NAND2x1_ASAP7_75t_SL eco_low_n_10 (.A(event_kind[2]), .B(event_kind_n[0]), .Y(low_n_10));
    MAJx2_ASAP7_75t_SL eco_above_10 (.A(event_kind[3]), .B(event_kind_n[1]), .C(low_10), .Y(above_10));
    MAJx2_ASAP7_75t_SL eco_above_n_10 (.A(event_kind_n[3]), .B(event_kind[1]), .C(low_n_10), .Y(above_n_10));
    AND2x2_ASAP7_75t_SL eco_low_20 (.A(event_kind[4]), .B(event_kind_n[0]), .Y(low_20));
    NAND2x1_ASAP7_75t_SL eco_low_n_20 (.A(event_kind[4]), .B(event_kind_n[0]), .Y(low_n_20));
    MAJx2_ASAP7_75t_SL eco_above_20 (.A(event_kind[5]), .B(event_kind_n[1]), .C(low_20), .Y(above_20));
    MAJx2_ASAP7_75t_SL eco_above_n_20 (.A(event_kind_n[5]), .B(event_kind[1]), .C(low_n_20), .Y(above_n_20));
    AND2x2_ASAP7_75t_SL eco_low_30 (.A(event_kind[6]), .B(event_kind_n[0]), .Y(low_30));
    NAND2x1_ASAP7_75t_SL eco_low_n_30 (.A(event_kind[6]), .B(event_kind_n[0]), .Y(low_n_30));
    MAJx2_ASAP7_75t_SL eco_above_30 (.A(event_kind[7]), .B(event_kind_n[1]), .C(low_30), .Y(above_30));
    MAJx2_ASAP7_75t_SL eco_above_n_30 (.A(event_kind_n[7]), .B(event_kind[1]), .C(low_n_30), .Y(above_n_30));
    AND2x2_ASAP7_75t_SL eco_low_21 (.A(event_kind[4]), .B(event_kind_n[2]), .Y(low_21));
    NAND2x1_ASAP7_75t_SL eco_low_n_21 (.A(event_kind[4]), .B(event_kind_n[2]), .Y(low_n_21));
    MAJx2_ASAP7_75t_SL eco_above_21 (.A(event_kind[5]), .B(event_kind_n[3]), .C(low_21), .Y(above_21));
    MAJx2_ASAP7_75t_SL eco_above_n_21 (.A(event_kind_n[5]), .B(event_kind[3]), .C(low_n_21), .Y(above_n_21));
    AND2x2_ASAP7_75t_SL eco_low_31 (.A(event_kind[6]), .B(event_kind_n[2]), .Y(low_31));
    NAND2x1_ASAP7_75t_SL eco_low_n_31 (.A(event_kind[6]), .B(event_kind_n[2]), .Y(low_n_31));
    MAJx2_ASAP7_75t_SL eco_above_31 (.A(event_kind[7]), .B(event_kind_n[3]), .C(low_31), .Y(above_31));
    MAJx2_ASAP7_75t_SL eco_above_n_31 (.A(event_kind_n[7]), .B(event_kind[3]), .C(low_n_31), .Y(above_n_31));
    AND2x2_ASAP7_75t_SL eco_low_32 (.A(event_kind[6]), .B(event_kind_n[4]), .Y(low_32));
    NAND2x1_ASAP7_75t_SL eco_low_n_32 (.A(event_kind[6]), .B(event_kind_n[4]), .Y(low_n_32));
    MAJx2_ASAP7_75t_SL eco_above_32 (.A(event_kind[7]), .B(event_kind_n[5]), .C(low_32), .Y(above_32));
    MAJx2_ASAP7_75t_SL eco_above_n_32 (.A(event_kind_n[7]), .B(event_kind[5]), .C(low_n_32), .Y(above_n_32));
    OA22x2_ASAP7_75t_SL eco_beats_0 (.A1(event_valid_n[1]), .A2(above_n_10), .B1(event_valid_n[2]), .B2(above_n_20), .Y(beats_0));
    OA211x2_ASAP7_75t_SL eco_select0 (.A1(event_valid_n[3]), .A2(above_n_30), .B(event_valid[0]), .C(beats_0), .Y(select0));
    OA22x2_ASAP7_75t_SL eco_beats_1 (.A1(event_valid_n[0]), .A2(above_10), .B1(event_valid_n[2]), .B2(above_n_21), .Y(beats_1));
    OA211x2_ASAP7_75t_SL eco_select1 (.A1(event_valid_n[3]), .A2(above_n_31), .B(event_valid[1]), .C(beats_1), .Y(select1));
    OA22x2_ASAP7_75t_SL eco_beats_2 (.A1(event_valid_n[0]), .A2(above_20), .B1(event_valid_n[1]), .B2(above_21), .Y(beats_2));
    OA211x2_ASAP7_75t_SL eco_select2 (.A1(event_valid_n[3]), .A2(above_n_32), .B(event_valid[2]), .C(beats_2), .Y(select2));
    OA22x2_ASAP7_75t_SL eco_beats_3 (.A1(event_valid_n[0]), .A2(above_30), .B1(event_valid_n[1]), .B2(above_31), .Y(beats_3));
    OA211x2_ASAP7_75t_SL eco_select3 (.A1(event_valid_n[2]), .A2(above_32), .B(event_valid[3]), .C(beats_3), .Y(select3));

    // taken event: kind and bank, inverted. The kind's upper bit is that of
    // the most severe event, so any valid event's upper bit gives it.
    AOI22x1_ASAP7_75t_SL eco_kind_high_01 (.A1(event_valid[0]), .A2(event_kind[1]), .B1(event_valid[1]), .B2(event_kind[3]), .Y(kind_high_01_n));
    AOI22x1_ASAP7_75t_SL eco_kind_high_23 (.A1(event_valid[2]), .A2(event_kind[5]), .B1(event_valid[3]), .B2(event_kind[7]), .Y(kind_high_23_n));
    AND2x2_ASAP7_75t_SL eco_kind_taken_n_1 (.A(kind_high_01_n), .B(kind_high_23_n), .Y(kind_taken_n_1));
    AOI22x1_ASAP7_75t_SL eco_kind_low_01 (.A1(select0), .A2(event_kind[0]), .B1(select1), .B2(event_kind[2]), .Y(kind_low_01_n));
    AOI22x1_ASAP7_75t_SL eco_kind_low_23 (.A1(select2), .A2(event_kind[4]), .B1(select3), .B2(event_kind[6]), .Y(kind_low_23_n));
    AND2x2_ASAP7_75t_SL eco_kind_taken_n_0 (.A(kind_low_01_n), .B(kind_low_23_n), .Y(kind_taken_n_0));
    NOR2x1_ASAP7_75t_SL eco_bank_taken_n_1 (.A(select2), .B(select3), .Y(bank_taken_n_1));
    NOR2x1_ASAP7_75t_SL eco_bank_taken_n_0 (.A(select1), .B(select3), .Y(bank_taken_n_0));

    // taken event's line, inverted
    AO222x2_ASAP7_75t_SL eco_line_pick_0 (.A1(select0), .A2(event_line_n[0]), .B1(select1), .B2(event_line_n[9]), .C1(select2), .C2(event_line_n[18]), .Y(line_low_n[0]));
    AO21x2_ASAP7_75t_SL eco_line_0 (.A1(select3), .A2(event_line_n[27]), .B(line_low_n[0]), .Y(line_n[0]));
    AO222x2_ASAP7_75t_SL eco_line_pick_1 (.A1(select0), .A2(event_line_n[1]), .B1(select1), .B2(event_line_n[10]), .C1(select2), .C2(event_line_n[19]), .Y(line_low_n[1]));
    AO21x2_ASAP7_75t_SL eco_line_1 (.A1(select3), .A2(event_line_n[28]), .B(line_low_n[1]), .Y(line_n[1]));
    AO222x2_ASAP7_75t_SL eco_line_pick_2 (.A1(select0), .A2(event_line_n[2]), .B1(select1), .B2(event_line_n[11]), .C1(select2), .C2(event_line_n[20]), .Y(line_low_n[2]));
    AO21x2_ASAP7_75t_SL eco_line_2 (.A1(select3), .A2(event_line_n[29]), .B(line_low_n[2]), .Y(line_n[2]));
    AO222x2_ASAP7_75t_SL eco_line_pick_3 (.A1(select0), .A2(event_line_n[3]), .B1(select1), .B2(event_line_n[12]), .C1(select2), .C2(event_line_n[21]), .Y(line_low_n[3]));
    AO21x2_ASAP7_75t_SL eco_line_3 (.A1(select3), .A2(event_line_n[30]), .B(line_low_n[3]), .Y(line_n[3]));
    AO222x2_ASAP7_75t_SL eco_line_pick_4 (.A1(select0), .A2(event_line_n[4]), .B1(select1), .B2(event_line_n[13]), .C1(select2), .C2(event_line_n[22]), .Y(line_low_n[4]));
    AO21x2_ASAP7_75t_SL eco_line_4 (.A1(select3), .A2(event_line_n[31]), .B(line_low_n[4]), .Y(line_n[4]));
    AO222x2_ASAP7_75t_SL eco_line_pick_5 (.A1(select0), .A2(event_line_n[5]), .B1(select1), .B2(event_line_n[14]), .C1(select2), .C2(event_line_n[23]), .Y(line_low_n[5]));
    AO21x2_ASAP7_75t_SL eco_line_5 (.A1(select3), .A2(event_line_n[32]), .B(line_low_n[5]), .Y(line_n[5]));
    AO222x2_ASAP7_75t_SL eco_line_pick_6 (.A1(select0), .A2(event_line_n[6]), .B1(select1), .B2(event_line_n[15]), .C1(select2), .C2(event_line_n[24]), .Y(line_low_n[6]));
    AO21x2_ASAP7_75t_SL eco_line_6 (.A1(select3), .A2(event_line_n[33]), .B(line_low_n[6]), .Y(line_n[6]));
    AO222x2_ASAP7_75t_SL eco_line_pick_7 (.A1(select0), .A2(event_line_n[7]), .B1(select1), .B2(event_line_n[16]), .C1(select2), .C2(event_line_n[25]), .Y(line_low_n[7]));
    AO21x2_ASAP7_75t_SL eco_line_7 (.A1(select3), .A2(event_line_n[34]), .B(line_low_n[7]), .Y(line_n[7]));
    AO222x2_ASAP7_75t_SL eco_line_pick_8 (.A1(select0), .A2(event_line_n[8]), .B1(select1), .B2(event_line_n[17]), .C1(select2), .C2(event_line_n[26]), .Y(line_low_n[8]));
    AO21x2_ASAP7_75t_SL eco_line_8 (.A1(select3), .A2(event_line_n[35]), .B(line_low_n[8]), .Y(line_n[8]));

    // events in the cycle: any, and two or more
    OR2x2_ASAP7_75t_SL eco_valid01 (.A(event_valid[0]), .B(event_valid[1]), .Y(valid01));
    OR2x2_ASAP7_75t_SL eco_valid23 (.A(event_valid[2]), .B(event_valid[3]), .Y(valid23));
    OR2x2_ASAP7_75t_SL eco_any (.A(valid01), .B(valid23), .Y(any_event));
    AO22x1_ASAP7_75t_R eco_pairs (.A1(event_valid[0]), .A2(event_valid[1]), .B1(event_valid[2]), .B2(event_valid[3]), .Y(pairs));
    AO21x1_ASAP7_75t_R eco_several (.A1(valid01), .A2(valid23), .B(pairs), .Y(several));

    // some event above the held kind, which is the taken event above it,
    // since the taken event is the most severe
    AND2x2_ASAP7_75t_SL eco_low_held_0 (.A(event_kind[0]), .B(log_n[11]), .Y(low_held_0));
    MAJx2_ASAP7_75t_SL eco_above_held_0 (.A(event_kind[1]), .B(log_n[12]), .C(low_held_0), .Y(above_held_0));
    AND2x2_ASAP7_75t_SL eco_low_held_1 (.A(event_kind[2]), .B(log_n[11]), .Y(low_held_1));
    MAJx2_ASAP7_75t_SL eco_above_held_1 (.A(event_kind[3]), .B(log_n[12]), .C(low_held_1), .Y(above_held_1));
    AND2x2_ASAP7_75t_SL eco_low_held_2 (.A(event_kind[4]), .B(log_n[11]), .Y(low_held_2));
    MAJx2_ASAP7_75t_SL eco_above_held_2 (.A(event_kind[5]), .B(log_n[12]), .C(low_held_2), .Y(above_held_2));
    AND2x2_ASAP7_75t_SL eco_low_held_3 (.A(event_kind[6]), .B(log_n[11]), .Y(low_held_3));
    MAJx2_ASAP7_75t_SL eco_above_held_3 (.A(event_kind[7]), .B(log_n[12]), .C(low_held_3), .Y(above_held_3));
    AO22x2_ASAP7_75t_SL eco_above_held_01 (.A1(event_valid[0]), .A2(above_held_0), .B1(event_valid[1]), .B2(above_held_1), .Y(above_held_01));
    AO22x2_ASAP7_75t_SL eco_above_held_23 (.A1(event_valid[2]), .A2(above_held_2), .B1(event_valid[3]), .B2(above_held_3), .Y(above_held_23));

    // clear: request seen and not yet acknowledged, and the log still
    // reading as the written value (bit 10 reads 0)
    INVx1_ASAP7_75t_R eco_pending_seen (.A(pending_seen_n), .Y(pending_seen));
    AND2x2_ASAP7_75t_SL eco_clear_take (.A(pending_seen), .B(done_n), .Y(clear_take));
    XNOR2x2_ASAP7_75t_SL eco_equal_0 (.A(log_n[0]), .B(clear_value_n[0]), .Y(equal[0]));
    XNOR2x2_ASAP7_75t_SL eco_equal_1 (.A(log_n[1]), .B(clear_value_n[1]), .Y(equal[1]));
    XNOR2x2_ASAP7_75t_SL eco_equal_2 (.A(log_n[2]), .B(clear_value_n[2]), .Y(equal[2]));
    XNOR2x2_ASAP7_75t_SL eco_equal_3 (.A(log_n[3]), .B(clear_value_n[3]), .Y(equal[3]));
    XNOR2x2_ASAP7_75t_SL eco_equal_4 (.A(log_n[4]), .B(clear_value_n[4]), .Y(equal[4]));
    XNOR2x2_ASAP7_75t_SL eco_equal_5 (.A(log_n[5]), .B(clear_value_n[5]), .Y(equal[5]));
    XNOR2x2_ASAP7_75t_SL eco_equal_6 (.A(log_n[6]), .B(clear_value_n[6]), .Y(equal[6]));
    XNOR2x2_ASAP7_75t_SL eco_equal_7 (.A(log_n[7]), .B(clear_value_n[7]), .Y(equal[7]));
    XNOR2x2_ASAP7_75t_SL eco_equal_8 (.A(log_n[8]), .B(clear_value_n[8]), .Y(equal[8]));
    XNOR2x2_ASAP7_75t_SL eco_equal_9 (.A(overflow_n), .B(clear_value_n[9]), .Y(equal[9]));
    XNOR2x2_ASAP7_75t_SL eco_equal_11 (.A(log_n[9]), .B(clear_value_n[11]), .Y(equal[11]));
    XNOR2x2_ASAP7_75t_SL eco_equal_12 (.A(log_n[10]), .B(clear_value_n[12]), .Y(equal[12]));
    XNOR2x2_ASAP7_75t_SL eco_equal_13 (.A(log_n[11]), .B(clear_value_n[13]), .Y(equal[13]));
    XNOR2x2_ASAP7_75t_SL eco_equal_14 (.A(log_n[12]), .B(clear_value_n[14]), .Y(equal[14]));
    XNOR2x2_ASAP7_75t_SL eco_equal_15 (.A(log_n[13]), .B(clear_value_n[15]), .Y(equal[15]));
    AND4x1_ASAP7_75t_SL eco_equal_low (.A(equal[0]), .B(equal[1]), .C(equal[2]), .D(equal[3]), .Y(equal_low));
    AND4x1_ASAP7_75t_SL eco_equal_mid (.A(equal[4]), .B(equal[5]), .C(equal[6]), .D(equal[7]), .Y(equal_mid));
    AND4x1_ASAP7_75t_SL eco_equal_high (.A(equal[8]), .B(equal[9]), .C(clear_value_n[10]), .D(equal[11]), .Y(equal_high));
    AND4x1_ASAP7_75t_SL eco_equal_top (.A(equal[12]), .B(equal[13]), .C(equal[14]), .D(equal[15]), .Y(equal_top));
    AND5x2_ASAP7_75t_SL eco_clear_match (.A(equal_low), .B(equal_mid), .C(equal_high), .D(equal_top), .E(clear_take), .Y(clear_match));


    // replace: an event while the log is empty or cleared in this cycle, or
    // one above the held kind; overflow: an event while a valid log is held,
    // or two or more in the cycle
    NOR2x1_ASAP7_75t_R eco_held_valid (.A(log_n[13]), .B(clear_match), .Y(held_valid));
    OA21x2_ASAP7_75t_SL eco_empty_event (.A1(log_n[13]), .A2(clear_match), .B(any_event), .Y(empty_event));
    INVx1_ASAP7_75t_R eco_log_enable (.A(log_enable_n), .Y(log_enable));
    AND2x2_ASAP7_75t_R eco_enabled_event (.A(log_enable), .B(any_event), .Y(enabled_event));
    OA31x2_ASAP7_75t_SL eco_replace (.A1(above_held_01), .A2(above_held_23), .A3(empty_event), .B1(log_enable), .Y(replace));
    OA21x2_ASAP7_75t_R eco_overflow_set (.A1(held_valid), .A2(several), .B(enabled_event), .Y(overflow_set));

    // next log, overflow and acknowledge, all cleared by the core reset
    INVx1_ASAP7_75t_R eco_released (.A(core_rst), .Y(released));
    NAND2x2_ASAP7_75t_SL eco_replace_n (.A(replace), .B(released), .Y(replace_n));
    OR3x2_ASAP7_75t_SL eco_keep_n (.A(replace), .B(clear_match), .C(core_rst), .Y(keep_n));
    OAI21x1_ASAP7_75t_SL eco_log_next_13 (.A1(log_n[13]), .A2(keep_n), .B(replace_n), .Y(log_d[13]));
    OAI22x1_ASAP7_75t_SL eco_log_next_12 (.A1(kind_taken_n_1), .A2(replace_n), .B1(log_n[12]), .B2(keep_n), .Y(log_d[12]));
    OAI22x1_ASAP7_75t_SL eco_log_next_11 (.A1(kind_taken_n_0), .A2(replace_n), .B1(log_n[11]), .B2(keep_n), .Y(log_d[11]));
    OAI22x1_ASAP7_75t_SL eco_log_next_10 (.A1(bank_taken_n_1), .A2(replace_n), .B1(log_n[10]), .B2(keep_n), .Y(log_d[10]));
    OAI22x1_ASAP7_75t_SL eco_log_next_9 (.A1(bank_taken_n_0), .A2(replace_n), .B1(log_n[9]), .B2(keep_n), .Y(log_d[9]));
    OAI22x1_ASAP7_75t_SL eco_log_next_0 (.A1(line_n[0]), .A2(replace_n), .B1(log_n[0]), .B2(keep_n), .Y(log_d[0]));
    OAI22x1_ASAP7_75t_SL eco_log_next_1 (.A1(line_n[1]), .A2(replace_n), .B1(log_n[1]), .B2(keep_n), .Y(log_d[1]));
    OAI22x1_ASAP7_75t_SL eco_log_next_2 (.A1(line_n[2]), .A2(replace_n), .B1(log_n[2]), .B2(keep_n), .Y(log_d[2]));
    OAI22x1_ASAP7_75t_SL eco_log_next_3 (.A1(line_n[3]), .A2(replace_n), .B1(log_n[3]), .B2(keep_n), .Y(log_d[3]));
    OAI22x1_ASAP7_75t_SL eco_log_next_4 (.A1(line_n[4]), .A2(replace_n), .B1(log_n[4]), .B2(keep_n), .Y(log_d[4]));
    OAI22x1_ASAP7_75t_SL eco_log_next_5 (.A1(line_n[5]), .A2(replace_n), .B1(log_n[5]), .B2(keep_n), .Y(log_d[5]));
    OAI22x1_ASAP7_75t_SL eco_log_next_6 (.A1(line_n[6]), .A2(replace_n), .B1(log_n[6]), .B2(keep_n), .Y(log_d[6]));
    OAI22x1_ASAP7_75t_SL eco_log_next_7 (.A1(line_n[7]), .A2(replace_n), .B1(log_n[7]), .B2(keep_n), .Y(log_d[7]));
    OAI22x1_ASAP7_75t_SL eco_log_next_8 (.A1(line_n[8]), .A2(replace_n), .B1(log_n[8]), .B2(keep_n), .Y(log_d[8]));
    NOR2x1_ASAP7_75t_R eco_overflow_kept (.A(overflow_n), .B(clear_match), .Y(overflow_kept));
    OA21x2_ASAP7_75t_R eco_overflow_next (.A1(overflow_set), .A2(overflow_kept), .B(released), .Y(overflow_d));
    NOR2x1_ASAP7_75t_R eco_done_next (.A(core_rst), .B(pending_seen_n), .Y(done_d));

    // snapshot bit 94, loaded with the others
    AND3x1_ASAP7_75t_R eco_snapshot_load (.A(released), .B(snapshot_request_n), .C(acknowledge_seen_n), .Y(snapshot_load));
    NAND3x1_ASAP7_75t_R eco_snapshot_load_n (.A(released), .B(snapshot_request_n), .C(acknowledge_seen_n), .Y(snapshot_load_n));
    OAI22x1_ASAP7_75t_R eco_snapshot_next (.A1(overflow_n), .A2(snapshot_load_n), .B1(snapshot_n), .B2(snapshot_load), .Y(snapshot_d));

    // request synchronizer
    INVx1_ASAP7_75t_R eco_pending_stage1_next (.A(clear_pending_n), .Y(pending_stage1_d));
    INVx1_ASAP7_75t_R eco_pending_seen_next (.A(pending_stage1_n), .Y(pending_seen_d));

    // core registers, chained for scan; the scan enable through a buffer of
    // its own, so that the enable net gains one load
    BUFx4f_ASAP7_75t_R eco_core_scan_enable (.A(core_scan_enable), .Y(core_se));
    SDFHx1_ASAP7_75t_L \u_regs.u_counters.overflow$_SDFFE_PN0P_  (.CLK(core_clock), .D(overflow_d), .SE(core_se), .SI(core_scan_in), .QN(overflow_n));
    SDFHx1_ASAP7_75t_L \u_regs.snapshot[94]$_DFFE_PP_  (.CLK(core_clock), .D(snapshot_d), .SE(core_se), .SI(overflow_n), .QN(snapshot_n));
    SDFHx1_ASAP7_75t_L \u_regs.u_registers.u_clear_sync.d$_SDFFE_PN0P_  (.CLK(core_clock), .D(done_d), .SE(core_se), .SI(snapshot_n), .QN(done_n));
    SDFHx1_ASAP7_75t_L \u_regs.u_counters.u_clear_sync.stage1$_DFF_P_  (.CLK(core_clock), .D(pending_stage1_d), .SE(core_se), .SI(done_n), .QN(pending_stage1_n));
    SDFHx1_ASAP7_75t_L \u_regs.u_counters.u_clear_sync.q$_DFF_P_  (.CLK(core_clock), .D(pending_seen_d), .SE(core_se), .SI(pending_stage1_n), .QN(pending_seen_n));
    // the chain's next register may lie far off: a buffer drives the way
    BUFx4f_ASAP7_75t_R eco_core_scan_out (.A(pending_seen_n), .Y(core_chain_out));
    assign core_scan_out = core_chain_out;

    // ring write to LOG while no request or acknowledge is seen
    AND4x1_ASAP7_75t_R eco_address_high (.A(frame_n[23]), .B(frame_n[22]), .C(frame_n[21]), .D(frame_n[20]), .Y(address_high));
    INVx1_ASAP7_75t_R eco_address_bit3 (.A(frame_n[19]), .Y(address_bit3));
    AND5x1_ASAP7_75t_R eco_log_address (.A(address_high), .B(frame_n[18]), .C(frame_n[17]), .D(frame_n[16]), .E(address_bit3), .Y(log_address));
    AND5x1_ASAP7_75t_R eco_hop_low (.A(hop_n[0]), .B(hop_n[1]), .C(hop_n[2]), .D(hop_n[3]), .E(hop_n[4]), .Y(hop_low));
    AND5x1_ASAP7_75t_R eco_log_request (.A(hop_n[5]), .B(frame_n[25]), .C(clear_pending_n), .D(done_seen_n), .E(log_address), .Y(log_request));
    NOR2x1_ASAP7_75t_R eco_held_write (.A(held_n), .B(frame_n[24]), .Y(held_write));
    AND3x1_ASAP7_75t_R eco_write_log (.A(hop_low), .B(log_request), .C(held_write), .Y(write_log));
    INVx1_ASAP7_75t_R eco_write_log_n (.A(write_log), .Y(write_log_n));

    // clear value and request
    AOI22x1_ASAP7_75t_R eco_clear_value_next_0 (.A1(write_log), .A2(write_data_n[0]), .B1(write_log_n), .B2(clear_value_n[0]), .Y(clear_value_d[0]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_1 (.A1(write_log), .A2(write_data_n[1]), .B1(write_log_n), .B2(clear_value_n[1]), .Y(clear_value_d[1]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_2 (.A1(write_log), .A2(write_data_n[2]), .B1(write_log_n), .B2(clear_value_n[2]), .Y(clear_value_d[2]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_3 (.A1(write_log), .A2(write_data_n[3]), .B1(write_log_n), .B2(clear_value_n[3]), .Y(clear_value_d[3]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_4 (.A1(write_log), .A2(write_data_n[4]), .B1(write_log_n), .B2(clear_value_n[4]), .Y(clear_value_d[4]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_5 (.A1(write_log), .A2(write_data_n[5]), .B1(write_log_n), .B2(clear_value_n[5]), .Y(clear_value_d[5]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_6 (.A1(write_log), .A2(write_data_n[6]), .B1(write_log_n), .B2(clear_value_n[6]), .Y(clear_value_d[6]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_7 (.A1(write_log), .A2(write_data_n[7]), .B1(write_log_n), .B2(clear_value_n[7]), .Y(clear_value_d[7]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_8 (.A1(write_log), .A2(write_data_n[8]), .B1(write_log_n), .B2(clear_value_n[8]), .Y(clear_value_d[8]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_9 (.A1(write_log), .A2(write_data_n[9]), .B1(write_log_n), .B2(clear_value_n[9]), .Y(clear_value_d[9]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_10 (.A1(write_log), .A2(write_data_n[10]), .B1(write_log_n), .B2(clear_value_n[10]), .Y(clear_value_d[10]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_11 (.A1(write_log), .A2(write_data_n[11]), .B1(write_log_n), .B2(clear_value_n[11]), .Y(clear_value_d[11]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_12 (.A1(write_log), .A2(write_data_n[12]), .B1(write_log_n), .B2(clear_value_n[12]), .Y(clear_value_d[12]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_13 (.A1(write_log), .A2(write_data_n[13]), .B1(write_log_n), .B2(clear_value_n[13]), .Y(clear_value_d[13]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_14 (.A1(write_log), .A2(write_data_n[14]), .B1(write_log_n), .B2(clear_value_n[14]), .Y(clear_value_d[14]));
    AOI22x1_ASAP7_75t_R eco_clear_value_next_15 (.A1(write_log), .A2(write_data_n[15]), .B1(write_log_n), .B2(clear_value_n[15]), .Y(clear_value_d[15]));
    INVx1_ASAP7_75t_R eco_done_seen (.A(done_seen_n), .Y(done_seen));
    NOR2x1_ASAP7_75t_R eco_pending_kept (.A(clear_pending_n), .B(done_seen), .Y(pending_kept));
    INVx1_ASAP7_75t_R eco_ring_released (.A(ring_rst), .Y(ring_released));
    OA21x2_ASAP7_75t_R eco_pending_next (.A1(write_log), .A2(pending_kept), .B(ring_released), .Y(clear_pending_d));

    // acknowledge synchronizer
    INVx1_ASAP7_75t_R eco_done_stage1_next (.A(done_n), .Y(done_stage1_d));
    INVx1_ASAP7_75t_R eco_done_seen_next (.A(done_stage1_n), .Y(done_seen_d));

    // shadow bit 94, captured with the others and zero while the core is busy
    INVx1_ASAP7_75t_R eco_acknowledge (.A(acknowledge_n), .Y(acknowledge));
    NOR3x1_ASAP7_75t_R eco_capture (.A(request_seen_n), .B(acknowledge), .C(ring_rst), .Y(capture));
    INVx1_ASAP7_75t_R eco_capture_n (.A(capture), .Y(capture_n));
    OAI22x1_ASAP7_75t_R eco_shadow_pick (.A1(snapshot_n), .A2(capture_n), .B1(shadow_n), .B2(capture), .Y(shadow_pick));
    AND2x2_ASAP7_75t_R eco_shadow_next (.A(busy_seen_n), .B(shadow_pick), .Y(shadow_d));

    // LOG bit 9 into the response frame, where the frame takes the read
    // value: no frame is taken and no hop count is decremented. The old read
    // value of that bit is 0 for LOG, so it is ORed in.
    INVx1_ASAP7_75t_R eco_in_ready (.A(in_ready_n), .Y(in_ready));
    NAND2x1_ASAP7_75t_R eco_no_take (.A(ring_in_valid), .B(in_ready), .Y(no_take));
    INVx1_ASAP7_75t_R eco_held (.A(held_n), .Y(held));
    NAND2x1_ASAP7_75t_R eco_hop_nonzero (.A(hop_low), .B(hop_n[5]), .Y(hop_nonzero));
    NAND3x1_ASAP7_75t_R eco_no_forward (.A(held), .B(frame_n[25]), .C(hop_nonzero), .Y(no_forward));
    NOR2x1_ASAP7_75t_R eco_overflow_answer (.A(answer_n), .B(shadow_n), .Y(overflow_answer));
    AND4x1_ASAP7_75t_R eco_overflow_read (.A(overflow_answer), .B(log_address), .C(no_take), .D(no_forward), .Y(overflow_read));
    OR2x2_ASAP7_75t_R eco_frame_bit9 (.A(read_bit9_d), .B(overflow_read), .Y(frame_bit9_d));

    // ring registers, chained for scan; the scan enable through a buffer of
    // its own
    BUFx4f_ASAP7_75t_R eco_ring_scan_enable (.A(ring_scan_enable), .Y(ring_se));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[0]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[0]), .SE(ring_se), .SI(ring_scan_in), .QN(clear_value_n[0]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[1]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[1]), .SE(ring_se), .SI(clear_value_n[0]), .QN(clear_value_n[1]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[2]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[2]), .SE(ring_se), .SI(clear_value_n[1]), .QN(clear_value_n[2]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[3]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[3]), .SE(ring_se), .SI(clear_value_n[2]), .QN(clear_value_n[3]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[4]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[4]), .SE(ring_se), .SI(clear_value_n[3]), .QN(clear_value_n[4]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[5]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[5]), .SE(ring_se), .SI(clear_value_n[4]), .QN(clear_value_n[5]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[6]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[6]), .SE(ring_se), .SI(clear_value_n[5]), .QN(clear_value_n[6]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[7]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[7]), .SE(ring_se), .SI(clear_value_n[6]), .QN(clear_value_n[7]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[8]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[8]), .SE(ring_se), .SI(clear_value_n[7]), .QN(clear_value_n[8]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[9]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[9]), .SE(ring_se), .SI(clear_value_n[8]), .QN(clear_value_n[9]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[10]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[10]), .SE(ring_se), .SI(clear_value_n[9]), .QN(clear_value_n[10]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[11]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[11]), .SE(ring_se), .SI(clear_value_n[10]), .QN(clear_value_n[11]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[12]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[12]), .SE(ring_se), .SI(clear_value_n[11]), .QN(clear_value_n[12]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[13]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[13]), .SE(ring_se), .SI(clear_value_n[12]), .QN(clear_value_n[13]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[14]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[14]), .SE(ring_se), .SI(clear_value_n[13]), .QN(clear_value_n[14]));
    SDFHx1_ASAP7_75t_L \u_regs.clear_value[15]$_DFFE_PP_  (.CLK(ring_clock), .D(clear_value_d[15]), .SE(ring_se), .SI(clear_value_n[14]), .QN(clear_value_n[15]));
    SDFHx1_ASAP7_75t_L \u_regs.u_counters.u_clear_sync.d$_SDFFE_PN0P_  (.CLK(ring_clock), .D(clear_pending_d), .SE(ring_se), .SI(clear_value_n[15]), .QN(clear_pending_n));
    SDFHx1_ASAP7_75t_L \u_regs.u_registers.u_clear_sync.stage1$_DFF_P_  (.CLK(ring_clock), .D(done_stage1_d), .SE(ring_se), .SI(clear_pending_n), .QN(done_stage1_n));
    SDFHx1_ASAP7_75t_L \u_regs.u_registers.u_clear_sync.q$_DFF_P_  (.CLK(ring_clock), .D(done_seen_d), .SE(ring_se), .SI(done_stage1_n), .QN(done_seen_n));
    SDFHx1_ASAP7_75t_L \u_regs.u_registers.shadow[94]$_SDFFE_PP0P_  (.CLK(ring_clock), .D(shadow_d), .SE(ring_se), .SI(done_seen_n), .QN(shadow_n));
    BUFx4f_ASAP7_75t_R eco_ring_scan_out (.A(shadow_n), .Y(ring_chain_out));
    assign ring_scan_out = ring_chain_out;

endmodule
