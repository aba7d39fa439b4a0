module llc_bank_delta (
    input          clk,
    input          reset,
    input          scan_en,
    input          old_load,
    input  [511:0] old_line,
    input          gate_load,
    input          keep_old,
    input          add_new,
    input  [511:0] head_line,
    input          clear,
    input          accumulate,
    input  [511:0] read_line,
    input          beat_low_load,
    input          beat_high_load,
    input  [255:0] beat_data,
    input          delta_start,
    input  [1:0]   delta_kind,
    output [511:0] delta_line,
    output reg     dl_valid,
    output reg [1:0] dl_kind,
    output [255:0] dl_data
);

    reg  [255:0] delta_low;
    reg  [255:0] delta_high;
    reg  [255:0] out_data;
    reg          second_pending;
    wire [511:0] delta;
    wire         keep;
    wire [511:0] addend;
    wire [511:0] next_delta;
    wire [255:0] gate_low;
    wire         low_enable;
    wire         high_enable;
    wire         out_enable;
    wire         low_clk;
    wire         high_clk;
    wire         out_clk;

    assign delta = {delta_high, delta_low};
    assign delta_line = delta;

    // next value: kept delta xor one addend
    assign keep = (gate_load & keep_old) | accumulate;

    assign addend = old_load              ? old_line :
                    (gate_load & add_new) ? head_line :
                    accumulate            ? read_line :
                    beat_low_load | beat_high_load ? {beat_data, beat_data} :
                                            {512{1'b0}};

    assign next_delta = (delta & {512{keep}}) ^ addend;

    assign low_enable = old_load | gate_load | accumulate | clear | beat_low_load;
    assign high_enable = old_load | gate_load | accumulate | clear | beat_high_load;

    // delta register
    llc_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_enable),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    llc_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (high_enable),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    always @(posedge low_clk) begin
        delta_low <= next_delta[255:0];
    end

    always @(posedge high_clk) begin
        delta_high <= next_delta[511:256];
    end

    // delta output register
    assign out_enable = delta_start | second_pending;

    llc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_enable),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    // beat 0 is formed from registers and the gate's early selects only, so
    // that rebuild beats and parity results stay off this path
    assign gate_low = (delta_low & {256{keep_old}}) ^ (head_line[255:0] & {256{add_new}});

    always @(posedge out_clk) begin
        out_data <= second_pending ? delta_high : gate_low;
    end

    assign dl_data = out_data;

    // beat control
    always @(posedge clk) begin
        if (reset) begin
            second_pending <= 1'b0;
            dl_valid <= 1'b0;
        end else begin
            second_pending <= delta_start;
            dl_valid <= delta_start | second_pending;
        end
    end

    always @(posedge clk) begin
        if (delta_start)
            dl_kind <= delta_kind;
    end

endmodule
