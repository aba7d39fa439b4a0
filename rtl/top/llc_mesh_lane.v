module llc_mesh_lane (
    input          clk,
    input  [287:0] mesh_in,
    output [287:0] mesh_out
);

    wire [95:0] north;
    wire [95:0] centre;
    wire [95:0] south;

    // north edge channel
    llc_mesh_station #(.WIDTH(96)) u_north_west (
        .clk (clk),
        .d   (mesh_in[95:0]),
        .q   (north)
    );

    llc_mesh_station #(.WIDTH(96)) u_north_east (
        .clk (clk),
        .d   (north),
        .q   (mesh_out[95:0])
    );

    // centre channel
    llc_mesh_station #(.WIDTH(96)) u_centre_west (
        .clk (clk),
        .d   (mesh_in[191:96]),
        .q   (centre)
    );

    llc_mesh_station #(.WIDTH(96)) u_centre_east (
        .clk (clk),
        .d   (centre),
        .q   (mesh_out[191:96])
    );

    // south edge channel
    llc_mesh_station #(.WIDTH(96)) u_south_west (
        .clk (clk),
        .d   (mesh_in[287:192]),
        .q   (south)
    );

    llc_mesh_station #(.WIDTH(96)) u_south_east (
        .clk (clk),
        .d   (south),
        .q   (mesh_out[287:192])
    );

endmodule
