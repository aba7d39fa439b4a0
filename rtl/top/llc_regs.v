module llc_regs (
    input         clk,
    input         core_rst,
    input         core_busy,
    input         ring_clk,
    input         ring_rst,
    input         ring_in_valid,
    output        ring_in_ready,
    input  [31:0] ring_in_data,
    output        ring_out_valid,
    input         ring_out_ready,
    output [31:0] ring_out_data,
    input  [3:0]  err_valid,
    input  [7:0]  err_kind,
    input  [35:0] err_line,
    input         badop,
    output [3:0]  inj_arm,
    output        inj_parity,
    output [8:0]  inj_bit,
    input  [3:0]  inj_used
);

    wire        access_write;
    wire [7:0]  access_address;
    wire [15:0] access_data;
    wire [15:0] read_data;
    wire [1:0]  control;
    wire        inject_request;
    wire [11:0] inject_fields;
    wire        inject_acknowledge;
    wire        inject_armed;
    wire        snapshot_request;
    wire        snapshot_acknowledge;
    wire [93:0] snapshot;
    wire        busy;

    // ring_clk side
    llc_ring_port u_port (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_data  (ring_out_data),
        .access_write   (access_write),
        .access_address (access_address),
        .access_data    (access_data),
        .read_data      (read_data)
    );

    llc_ring_registers u_registers (
        .ring_clk             (ring_clk),
        .ring_rst             (ring_rst),
        .access_write         (access_write),
        .access_address       (access_address),
        .write_data           (access_data),
        .read_data            (read_data),
        .control              (control),
        .inject_request       (inject_request),
        .inject_fields        (inject_fields),
        .inject_acknowledge   (inject_acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot             (snapshot),
        .core_busy            (busy),
        .inject_armed         (inject_armed)
    );

    // clk side
    llc_error_counters u_counters (
        .clk                  (clk),
        .core_rst             (core_rst),
        .core_busy            (core_busy),
        .control              (control),
        .err_valid            (err_valid),
        .err_kind             (err_kind),
        .err_line             (err_line),
        .badop                (badop),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot             (snapshot),
        .busy                 (busy)
    );

    llc_injector u_injector (
        .clk                (clk),
        .core_rst           (core_rst),
        .inject_request     (inject_request),
        .inject_fields      (inject_fields),
        .inject_acknowledge (inject_acknowledge),
        .armed              (inject_armed),
        .inj_arm            (inj_arm),
        .inj_parity         (inj_parity),
        .inj_bit            (inj_bit),
        .inj_used           (inj_used)
    );

endmodule
