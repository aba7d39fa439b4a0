module llc_ring_port (
    input         ring_clk,
    input         ring_rst,
    input         ring_in_valid,
    output        ring_in_ready,
    input  [31:0] ring_in_data,
    output        ring_out_valid,
    input         ring_out_ready,
    output [31:0] ring_out_data,
    output        access_write,
    output [7:0]  access_address,
    output [15:0] access_data,
    input  [15:0] read_data
);

    reg        in_ready;
    reg        held;
    reg        answer;
    reg        out_valid;
    reg [31:0] frame;

    wire [5:0] hop = frame[31:26];
    wire       response = frame[25];
    wire       local_request = ~response & (hop == 6'd0);
    wire       take = ring_in_valid & in_ready;

    // frame slot
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            in_ready <= 1'b0;
            held <= 1'b0;
            answer <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            in_ready <= ~take & ~held & ~answer & (~out_valid | ring_out_ready);
            held <= take;
            answer <= held & local_request;
            out_valid <= (held & ~local_request) | answer | (out_valid & ~ring_out_ready);
        end
    end

    // frame contents
    always @(posedge ring_clk) begin
        if (take) begin
            frame <= ring_in_data;
        end else if (held & ~response & ~local_request) begin
            frame[31:26] <= hop - 6'd1;
        end else if (answer) begin
            frame <= {6'd0, 1'b1, frame[24:16], read_data};
        end
    end

    // register access, written in the held cycle and read back one cycle later
    assign access_write = held & local_request & frame[24];
    assign access_address = frame[23:16];
    assign access_data = frame[15:0];

    // ready and valid drop in the first cycle of ring reset
    assign ring_in_ready = in_ready & ~ring_rst;
    assign ring_out_valid = out_valid & ~ring_rst;
    assign ring_out_data = frame;

endmodule
