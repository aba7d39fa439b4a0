module ICGx2_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enabled;

    // latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule
