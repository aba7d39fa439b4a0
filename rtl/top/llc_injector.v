module llc_injector (
    input         clk,
    input         core_rst,
    input         inject_request,
    input  [11:0] inject_fields,
    output        inject_acknowledge,
    output        armed,
    output [3:0]  inj_arm,
    output        inj_parity,
    output [8:0]  inj_bit,
    input  [3:0]  inj_used
);

    reg       acknowledge;
    reg [3:0] arm;
    reg       armed_flag;
    reg       parity;
    reg [8:0] flip_bit;

    wire request_seen;

    // crossing from ring_clk
    llc_sync u_request_sync (
        .clk (clk),
        .d   (inject_request),
        .q   (request_seen)
    );

    // one flip at a time, a new request waits until the bank has used it
    wire take = request_seen & ~acknowledge & ~armed_flag;

    always @(posedge clk) begin
        if (core_rst) begin
            acknowledge <= 1'b0;
        end else if (take) begin
            acknowledge <= 1'b1;
        end else if (~request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // armed flip, also flagged in its own flop for the ring synchronizer
    wire [3:0] arm_next = take ? (4'd1 << inject_fields[10:9]) : (arm & ~inj_used);

    always @(posedge clk) begin
        if (core_rst) begin
            arm <= 4'd0;
            armed_flag <= 1'b0;
            parity <= 1'b0;
            flip_bit <= 9'd0;
        end else begin
            arm <= arm_next;
            armed_flag <= arm_next != 4'd0;
            if (take) begin
                parity <= inject_fields[11];
                flip_bit <= inject_fields[8:0];
            end
        end
    end

    assign inject_acknowledge = acknowledge;
    assign armed = armed_flag;
    assign inj_arm = arm;
    assign inj_parity = parity;
    assign inj_bit = flip_bit;

endmodule
