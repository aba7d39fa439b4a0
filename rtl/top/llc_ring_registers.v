module llc_ring_registers (
    input         ring_clk,
    input         ring_rst,
    input         access_write,
    input  [7:0]  access_address,
    // bits 11:9 of a write have no register behind them
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0] write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0] read_data,
    output [1:0]  control,
    output        inject_request,
    output [11:0] inject_fields,
    input         inject_acknowledge,
    input         snapshot_request,
    output        snapshot_acknowledge,
    input  [93:0] snapshot,
    input         core_busy,
    input         inject_armed
);

    localparam [7:0] ADDRESS_STATUS = 8'h00;
    localparam [7:0] ADDRESS_CONTROL = 8'h01;
    localparam [7:0] ADDRESS_INJECT = 8'h02;
    localparam [7:0] ADDRESS_CLEAN = 8'h03;
    localparam [7:0] ADDRESS_CORRECTED = 8'h04;
    localparam [7:0] ADDRESS_UNCORRECTABLE = 8'h05;
    localparam [7:0] ADDRESS_FATAL = 8'h06;
    localparam [7:0] ADDRESS_BADOP = 8'h07;
    localparam [7:0] ADDRESS_LOG = 8'h08;

    reg  [1:0]  control_enable;
    reg         inject_parity;
    reg  [1:0]  inject_bank;
    reg  [8:0]  inject_bit;
    reg         pending;
    reg         request;
    reg  [11:0] request_fields;
    reg         acknowledge;
    reg  [93:0] shadow;
    reg  [15:0] read_value;

    wire acknowledge_seen;
    wire request_seen;
    wire busy_seen;
    wire armed_seen;

    // crossings from clk
    llc_sync u_acknowledge_sync (
        .clk (ring_clk),
        .d   (inject_acknowledge),
        .q   (acknowledge_seen)
    );

    llc_sync u_request_sync (
        .clk (ring_clk),
        .d   (snapshot_request),
        .q   (request_seen)
    );

    llc_sync u_busy_sync (
        .clk (ring_clk),
        .d   (core_busy),
        .q   (busy_seen)
    );

    llc_sync u_armed_sync (
        .clk (ring_clk),
        .d   (inject_armed),
        .q   (armed_seen)
    );

    wire write_control = access_write & (access_address == ADDRESS_CONTROL);
    wire write_inject = access_write & (access_address == ADDRESS_INJECT) & ~pending;

    // control
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            control_enable <= 2'b11;
        end else if (write_control) begin
            control_enable <= write_data[1:0];
        end
    end

    // inject register, frozen while a request is pending
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            inject_parity <= 1'b0;
            inject_bank <= 2'd0;
            inject_bit <= 9'd0;
        end else if (write_inject) begin
            inject_parity <= write_data[14];
            inject_bank <= write_data[13:12];
            inject_bit <= write_data[8:0];
        end
    end

    // inject request to the core
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else if (write_inject & write_data[15]) begin
            pending <= 1'b1;
        end else if (request & acknowledge_seen) begin
            pending <= 1'b0;
            request <= 1'b0;
        end else if (pending & ~acknowledge_seen) begin
            request <= 1'b1;
        end
    end

    // held copy for the core, without reset: after a ring reset drops the
    // request, the core can still see it high through its synchronizer
    always @(posedge ring_clk) begin
        if (write_inject & write_data[15]) begin
            request_fields <= {write_data[14], write_data[13:12], write_data[8:0]};
        end
    end

    // shadow copy of counters and log
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            acknowledge <= 1'b0;
        end else if (request_seen & ~acknowledge) begin
            acknowledge <= 1'b1;
        end else if (~request_seen & acknowledge) begin
            acknowledge <= 1'b0;
        end
    end

    // shadows keep their value through a ring reset because the counters
    // behind them were not reset, and read zero while the core is busy
    always @(posedge ring_clk) begin
        if (busy_seen) begin
            shadow <= 94'd0;
        end else if (request_seen & ~acknowledge & ~ring_rst) begin
            shadow <= snapshot;
        end
    end

    // read mux
    always @(*) begin
        case (access_address)
            ADDRESS_STATUS: read_value = {13'd0, armed_seen, pending, busy_seen};
            ADDRESS_CONTROL: read_value = {14'd0, control_enable};
            ADDRESS_INJECT: read_value = {pending, inject_parity, inject_bank, 3'd0, inject_bit};
            ADDRESS_CLEAN: read_value = shadow[15:0];
            ADDRESS_CORRECTED: read_value = shadow[31:16];
            ADDRESS_UNCORRECTABLE: read_value = shadow[47:32];
            ADDRESS_FATAL: read_value = shadow[63:48];
            ADDRESS_BADOP: read_value = shadow[79:64];
            ADDRESS_LOG: read_value = {shadow[93:89], 2'd0, shadow[88:80]};
            default: read_value = 16'd0;
        endcase
    end

    assign read_data = read_value;
    assign control = control_enable;
    assign inject_request = request;
    assign inject_fields = request_fields;
    assign snapshot_acknowledge = acknowledge;

endmodule
