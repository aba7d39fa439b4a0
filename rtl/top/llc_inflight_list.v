`include "llc_config.vh"

module llc_inflight_list (
    input        clk,
    input        rst,
    input        push,
    input  [1:0] push_op,
    input  [8:0] push_line,
    input  [7:0] push_tag,
    input        pop,
    input        replay_start,
    input        replay_advance,
    output       full,
    output       write_full,
    output [8:0] head_line,
    output       replay_pending,
    output [1:0] replay_op,
    output [8:0] replay_line,
    output [7:0] replay_tag
);

    localparam ENTRIES = 6;

    // lines of the bank write buffer, WB_BEATS / 2 in llc_bank
    localparam [2:0] WRITE_LINES = `LLC_WB_BEATS / 2;

    reg [1:0] entry_op [0:ENTRIES-1];
    reg [8:0] entry_line [0:ENTRIES-1];
    reg [7:0] entry_tag [0:ENTRIES-1];

    reg [2:0] head;
    reg [2:0] tail;
    reg [2:0] count;
    reg [1:0] write_count;
    reg [2:0] replay_pointer;
    reg [2:0] replay_left;

    wire push_write;
    wire pop_write;
    wire [2:0] head_next;
    wire [2:0] tail_next;
    wire [2:0] replay_next;

    assign head_next = (head == ENTRIES - 1) ? 3'd0 : head + 3'd1;
    assign tail_next = (tail == ENTRIES - 1) ? 3'd0 : tail + 3'd1;
    assign replay_next = (replay_pointer == ENTRIES - 1) ? 3'd0 : replay_pointer + 3'd1;

    // entries
    always @(posedge clk) begin
        if (push) begin
            entry_op[tail] <= push_op;
            entry_line[tail] <= push_line;
            entry_tag[tail] <= push_tag;
        end
    end

    // pointers and occupancy
    always @(posedge clk) begin
        if (rst) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 3'd0;
        end else begin
            if (pop) begin
                head <= head_next;
            end
            if (push) begin
                tail <= tail_next;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    // lines held in the bank write buffer
    assign push_write = push & (push_op == 2'd1 | push_op == 2'd2);
    assign pop_write = pop & (entry_op[head] == 2'd1 | entry_op[head] == 2'd2);

    always @(posedge clk) begin
        if (rst) begin
            write_count <= 2'd0;
        end else begin
            write_count <= write_count + {1'b0, push_write} - {1'b0, pop_write};
        end
    end

    // replay walk from the head
    always @(posedge clk) begin
        if (rst) begin
            replay_pointer <= 3'd0;
            replay_left <= 3'd0;
        end else if (replay_start) begin
            replay_pointer <= head;
            replay_left <= count;
        end else if (replay_advance) begin
            replay_pointer <= replay_next;
            replay_left <= replay_left - 3'd1;
        end
    end

    // A push in this cycle counts already, because it was issued a cycle
    // ago. An entry or line whose gate_done is registered in this cycle is
    // free for this cycle's decision, that is from D+6 of the request that
    // held it.
    assign full = {1'b0, count} + {3'd0, push} >= ENTRIES + {3'd0, pop};
    assign write_full = {1'b0, write_count} + {2'd0, push_write} >= WRITE_LINES + {2'd0, pop_write};
    assign head_line = entry_line[head];
    assign replay_pending = replay_left != 3'd0;
    assign replay_op = entry_op[replay_pointer];
    assign replay_line = entry_line[replay_pointer];
    assign replay_tag = entry_tag[replay_pointer];

endmodule
