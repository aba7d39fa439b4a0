module llc_delta_merge (
    input  [3:0]    bank_valid,
    input  [7:0]    bank_kind,
    input  [1023:0] bank_data,
    output          delta_valid,
    output [1:0]    delta_kind,
    output [255:0]  delta_data
);

    // the store slot rule leaves at most one bank driving a beat
    assign delta_valid = |bank_valid;
    assign delta_kind = ({2{bank_valid[0]}} & bank_kind[1:0]) | ({2{bank_valid[1]}} & bank_kind[3:2]) | ({2{bank_valid[2]}} & bank_kind[5:4]) | ({2{bank_valid[3]}} & bank_kind[7:6]);
    assign delta_data = ({256{bank_valid[0]}} & bank_data[255:0]) | ({256{bank_valid[1]}} & bank_data[511:256]) | ({256{bank_valid[2]}} & bank_data[767:512]) | ({256{bank_valid[3]}} & bank_data[1023:768]);

endmodule
