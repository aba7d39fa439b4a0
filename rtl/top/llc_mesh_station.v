module llc_mesh_station #(
    parameter WIDTH = 96
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] data;

    always @(posedge clk) begin
        data <= d;
    end

    assign q = data;

endmodule
