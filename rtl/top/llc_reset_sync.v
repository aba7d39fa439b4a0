module llc_reset_sync (
    input  clk,
    input  rst_n,
    output rst
);

    wire released;

    llc_sync u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (released)
    );

    assign rst = ~released;

endmodule
