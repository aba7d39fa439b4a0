module llc_request_queue (
    input         clk,
    input         rst,
    input         busy,
    input         req_valid,
    output        req_ready,
    input  [31:0] req_data,
    input         take,
    output        head_valid,
    output [2:0]  head_op,
    output [1:0]  head_bank,
    output [8:0]  head_line,
    output [7:0]  head_tag,
    output        badop
);

    reg        ready;
    reg        head_full;
    reg [21:0] head;
    reg        second_full;
    reg [21:0] second;
    reg        badop_pulse;

    wire accept;
    wire reserved;
    wire pop;
    wire load_head;
    wire second_full_next;

    // the synchronized reset masks ready in the first cycle of reset
    assign req_ready = ready & ~rst;
    assign accept = req_valid & req_ready;

    // reserved operations leave the head without a dispatch check
    assign reserved = head_full & head[2];
    assign pop = head_full & (take | head[2]);
    assign load_head = ~head_full | pop;
    assign second_full_next = second_full ? ~load_head : accept & ~load_head;

    always @(posedge clk) begin
        if (rst) begin
            head_full <= 1'b0;
        end else if (load_head) begin
            head_full <= second_full | accept;
        end
    end

    always @(posedge clk) begin
        if (load_head & second_full) begin
            head <= second;
        end else if (load_head & accept) begin
            head <= req_data[21:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            second_full <= 1'b0;
        end else begin
            second_full <= second_full_next;
        end
    end

    always @(posedge clk) begin
        if (~load_head & accept) begin
            second <= req_data[21:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            badop_pulse <= 1'b0;
        end else begin
            ready <= ~second_full_next & ~busy;
            badop_pulse <= reserved;
        end
    end

    assign head_valid = head_full & ~head[2];
    assign head_op = head[2:0];
    assign head_bank = head[4:3];
    assign head_line = head[13:5];
    assign head_tag = head[21:14];
    assign badop = badop_pulse;

endmodule
