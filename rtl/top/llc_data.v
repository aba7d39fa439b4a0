module llc_data (
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,
    input          scan_en,
    input  [11:0]  scan_in,
    output [11:0]  scan_out,

    input          req_valid,
    output         req_ready,
    input  [31:0]  req_data,

    input          wr_valid,
    output         wr_ready,
    input  [255:0] wr_data,

    output         rd_valid,
    input          rd_ready,
    output [255:0] rd_data,
    output [1:0]   rd_status,
    output [7:0]   rd_tag,

    input          ring_in_valid,
    output         ring_in_ready,
    input  [31:0]  ring_in_data,
    output         ring_out_valid,
    input          ring_out_ready,
    output [31:0]  ring_out_data,

    input  [287:0] mesh_in,
    output [287:0] mesh_out
);

    // resets
    wire core_rst;
    wire ring_rst;
    reg  bank_rst;

    llc_reset_sync u_core_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (core_rst)
    );

    llc_reset_sync u_ring_reset (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .rst   (ring_rst)
    );

    always @(posedge clk) begin
        bank_rst <= core_rst;
    end

    // request queue
    wire       store_busy;
    wire       head_valid;
    wire [2:0] head_op;
    wire [1:0] head_bank;
    wire [8:0] head_line;
    wire [7:0] head_tag;
    wire       head_take;
    wire       badop;

    llc_request_queue u_request_queue (
        .clk        (clk),
        .rst        (core_rst),
        .busy       (store_busy),
        .req_valid  (req_valid),
        .req_ready  (req_ready),
        .req_data   (req_data),
        .take       (head_take),
        .head_valid (head_valid),
        .head_op    (head_op),
        .head_bank  (head_bank),
        .head_line  (head_line),
        .head_tag   (head_tag),
        .badop      (badop)
    );

    // dispatch
    wire [3:0] gate_done;
    wire [3:0] squash;
    wire [3:0] rb_request;
    wire [3:0] rb_done;
    wire       write_accept;
    wire       read_credit;
    wire [3:0] cmd_valid;
    wire [2:0] cmd_op;
    wire [8:0] cmd_line;
    wire [1:0] issue_bank;
    wire [7:0] issue_tag;
    wire       pull_valid;
    wire       pull_beat;
    wire [1:0] pull_bank;

    llc_dispatch u_dispatch (
        .clk          (clk),
        .rst          (core_rst),
        .head_valid   (head_valid),
        .head_op      (head_op),
        .head_bank    (head_bank),
        .head_line    (head_line),
        .head_tag     (head_tag),
        .head_take    (head_take),
        .gate_done    (gate_done),
        .squash       (squash),
        .rb_request   (rb_request),
        .rb_done      (rb_done),
        .write_accept (write_accept),
        .read_credit  (read_credit),
        .cmd_valid    (cmd_valid),
        .cmd_op       (cmd_op),
        .cmd_line     (cmd_line),
        .issue_bank   (issue_bank),
        .issue_tag    (issue_tag),
        .pull_valid   (pull_valid),
        .pull_beat    (pull_beat),
        .pull_bank    (pull_bank)
    );

    // xor store
    wire         delta_valid;
    wire [1:0]   delta_kind;
    wire [255:0] delta_data;
    wire         return_valid;
    wire         return_beat;
    wire [1:0]   return_bank;
    wire [255:0] return_data;

    llc_store u_store (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .cmd_valid    (cmd_valid),
        .cmd_op       (cmd_op),
        .issue_bank   (issue_bank),
        .issue_group  (cmd_line[8:5]),
        .delta_valid  (delta_valid),
        .delta_kind   (delta_kind),
        .delta_data   (delta_data),
        .busy         (store_busy),
        .return_valid (return_valid),
        .return_beat  (return_beat),
        .return_bank  (return_bank),
        .return_data  (return_data)
    );

    // centre: delta merge, write fan-out, return mux
    wire [3:0]    dl_valid;
    wire [7:0]    dl_kind;
    wire [1023:0] dl_data;
    wire [255:0]  fifo_data;
    wire [3:0]    wb_valid;
    wire          wb_beat;
    wire          wb_rebuild;
    wire [255:0]  wb_data;
    wire [3:0]    bank_rd_valid;
    wire [7:0]    bank_rd_status;
    wire [1023:0] bank_rd_data;
    wire          beat_expected;
    wire          beat_valid;
    wire [1:0]    beat_status;
    wire [7:0]    beat_tag;
    wire [255:0]  beat_data;

    llc_delta_merge u_delta_merge (
        .bank_valid  (dl_valid),
        .bank_kind   (dl_kind),
        .bank_data   (dl_data),
        .delta_valid (delta_valid),
        .delta_kind  (delta_kind),
        .delta_data  (delta_data)
    );

    llc_write_fanout u_write_fanout (
        .clk          (clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .pull_valid   (pull_valid),
        .pull_beat    (pull_beat),
        .pull_bank    (pull_bank),
        .fifo_data    (fifo_data),
        .return_valid (return_valid),
        .return_beat  (return_beat),
        .return_bank  (return_bank),
        .return_data  (return_data),
        .wb_valid     (wb_valid),
        .wb_beat      (wb_beat),
        .wb_rebuild   (wb_rebuild),
        .wb_data      (wb_data)
    );

    llc_return_mux u_return_mux (
        .clk           (clk),
        .rst           (core_rst),
        .cmd_valid     (cmd_valid),
        .cmd_op        (cmd_op),
        .issue_bank    (issue_bank),
        .issue_tag     (issue_tag),
        .bank_valid    (bank_rd_valid),
        .bank_status   (bank_rd_status),
        .bank_data     (bank_rd_data),
        .beat_expected (beat_expected),
        .beat_valid    (beat_valid),
        .beat_status   (beat_status),
        .beat_tag      (beat_tag),
        .beat_data     (beat_data)
    );

    // south: write fifo and read output
    llc_write_fifo u_write_fifo (
        .clk       (clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .busy      (store_busy),
        .wr_valid  (wr_valid),
        .wr_ready  (wr_ready),
        .wr_data   (wr_data),
        .pull      (pull_valid),
        .head_data (fifo_data),
        .accept    (write_accept)
    );

    llc_read_output u_read_output (
        .clk           (clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .beat_expected (beat_expected),
        .beat_valid    (beat_valid),
        .beat_status   (beat_status),
        .beat_tag      (beat_tag),
        .beat_data     (beat_data),
        .rd_valid      (rd_valid),
        .rd_ready      (rd_ready),
        .rd_data       (rd_data),
        .rd_status     (rd_status),
        .rd_tag        (rd_tag),
        .credit        (read_credit)
    );

    // banks
    wire [3:0]  inj_arm;
    wire        inj_parity;
    wire [8:0]  inj_bit;
    wire [3:0]  inj_used;
    wire [3:0]  err_valid;
    wire [7:0]  err_kind;
    wire [35:0] err_line;
    wire [23:0] scan_chain;

    llc_bank u_bank0 (
        .clk        (clk),
        .rst        (bank_rst),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:0]),
        .scan_out   (scan_chain[7:0]),
        .cmd_valid  (cmd_valid[0]),
        .cmd_op     (cmd_op),
        .cmd_line   (cmd_line),
        .wb_valid   (wb_valid[0]),
        .wb_beat    (wb_beat),
        .wb_rebuild (wb_rebuild),
        .wb_data    (wb_data),
        .inj_arm    (inj_arm[0]),
        .inj_parity (inj_parity),
        .inj_bit    (inj_bit),
        .inj_used   (inj_used[0]),
        .rd_valid   (bank_rd_valid[0]),
        .rd_status  (bank_rd_status[1:0]),
        .rd_data    (bank_rd_data[255:0]),
        .dl_valid   (dl_valid[0]),
        .dl_kind    (dl_kind[1:0]),
        .dl_data    (dl_data[255:0]),
        .gate_done  (gate_done[0]),
        .squash     (squash[0]),
        .rb_request (rb_request[0]),
        .rb_done    (rb_done[0]),
        .err_valid  (err_valid[0]),
        .err_kind   (err_kind[1:0]),
        .err_line   (err_line[8:0])
    );

    llc_bank u_bank1 (
        .clk        (clk),
        .rst        (bank_rst),
        .scan_en    (scan_en),
        .scan_in    (scan_chain[7:0]),
        .scan_out   (scan_chain[15:8]),
        .cmd_valid  (cmd_valid[1]),
        .cmd_op     (cmd_op),
        .cmd_line   (cmd_line),
        .wb_valid   (wb_valid[1]),
        .wb_beat    (wb_beat),
        .wb_rebuild (wb_rebuild),
        .wb_data    (wb_data),
        .inj_arm    (inj_arm[1]),
        .inj_parity (inj_parity),
        .inj_bit    (inj_bit),
        .inj_used   (inj_used[1]),
        .rd_valid   (bank_rd_valid[1]),
        .rd_status  (bank_rd_status[3:2]),
        .rd_data    (bank_rd_data[511:256]),
        .dl_valid   (dl_valid[1]),
        .dl_kind    (dl_kind[3:2]),
        .dl_data    (dl_data[511:256]),
        .gate_done  (gate_done[1]),
        .squash     (squash[1]),
        .rb_request (rb_request[1]),
        .rb_done    (rb_done[1]),
        .err_valid  (err_valid[1]),
        .err_kind   (err_kind[3:2]),
        .err_line   (err_line[17:9])
    );

    llc_bank u_bank2 (
        .clk        (clk),
        .rst        (bank_rst),
        .scan_en    (scan_en),
        .scan_in    (scan_chain[15:8]),
        .scan_out   (scan_chain[23:16]),
        .cmd_valid  (cmd_valid[2]),
        .cmd_op     (cmd_op),
        .cmd_line   (cmd_line),
        .wb_valid   (wb_valid[2]),
        .wb_beat    (wb_beat),
        .wb_rebuild (wb_rebuild),
        .wb_data    (wb_data),
        .inj_arm    (inj_arm[2]),
        .inj_parity (inj_parity),
        .inj_bit    (inj_bit),
        .inj_used   (inj_used[2]),
        .rd_valid   (bank_rd_valid[2]),
        .rd_status  (bank_rd_status[5:4]),
        .rd_data    (bank_rd_data[767:512]),
        .dl_valid   (dl_valid[2]),
        .dl_kind    (dl_kind[5:4]),
        .dl_data    (dl_data[767:512]),
        .gate_done  (gate_done[2]),
        .squash     (squash[2]),
        .rb_request (rb_request[2]),
        .rb_done    (rb_done[2]),
        .err_valid  (err_valid[2]),
        .err_kind   (err_kind[5:4]),
        .err_line   (err_line[26:18])
    );

    llc_bank u_bank3 (
        .clk        (clk),
        .rst        (bank_rst),
        .scan_en    (scan_en),
        .scan_in    (scan_chain[23:16]),
        .scan_out   (scan_out[7:0]),
        .cmd_valid  (cmd_valid[3]),
        .cmd_op     (cmd_op),
        .cmd_line   (cmd_line),
        .wb_valid   (wb_valid[3]),
        .wb_beat    (wb_beat),
        .wb_rebuild (wb_rebuild),
        .wb_data    (wb_data),
        .inj_arm    (inj_arm[3]),
        .inj_parity (inj_parity),
        .inj_bit    (inj_bit),
        .inj_used   (inj_used[3]),
        .rd_valid   (bank_rd_valid[3]),
        .rd_status  (bank_rd_status[7:6]),
        .rd_data    (bank_rd_data[1023:768]),
        .dl_valid   (dl_valid[3]),
        .dl_kind    (dl_kind[7:6]),
        .dl_data    (dl_data[1023:768]),
        .gate_done  (gate_done[3]),
        .squash     (squash[3]),
        .rb_request (rb_request[3]),
        .rb_done    (rb_done[3]),
        .err_valid  (err_valid[3]),
        .err_kind   (err_kind[7:6]),
        .err_line   (err_line[35:27])
    );
    assign scan_out[11:8] = 4'd0;

    // register ring
    llc_regs u_regs (
        .clk            (clk),
        .core_rst       (core_rst),
        .core_busy      (store_busy),
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_data  (ring_out_data),
        .err_valid      (err_valid),
        .err_kind       (err_kind),
        .err_line       (err_line),
        .badop          (badop),
        .inj_arm        (inj_arm),
        .inj_parity     (inj_parity),
        .inj_bit        (inj_bit),
        .inj_used       (inj_used)
    );

    // mesh lane
    llc_mesh_lane u_mesh (
        .clk      (clk),
        .mesh_in  (mesh_in),
        .mesh_out (mesh_out)
    );

endmodule
