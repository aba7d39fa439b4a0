`timescale 1ns/1ps

module scan_flush_tb;

    `include "chains.vh"

    localparam integer CYCLES = LONGEST + 100;

    reg              clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
    wire [CHAINS-1:0] scan_out;

    reg  [CYCLES-1:0] sent [0:CHAINS-1];
    reg  [CYCLES-1:0] seen [0:CHAINS-1];
    reg  [CYCLES-1:0] known [0:CHAINS-1];

    integer chain;
    integer cycle;
    integer length;
    integer first;
    integer errors;
    integer failed;

    // every clock of the design runs the shift at 100 MHz
    always #5 clk = ~clk;

    `DUT dut (
        .clk      (clk),
`ifdef RING_CLOCK
        .ring_clk (clk),
`endif
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Alternating runs of 8 to 24 equal bits, in an order of lengths of
    // each chain's own, so that a shifted or swapped stream cannot match.
    // Long runs keep the logic behind the flops quiet, which sets the run time.
    function next_bit(input integer index, input integer step);
        integer position;
        integer run;
        integer length;
        begin
            position = step;
            run = 0;
            length = 8;
            while (position >= length) begin
                position = position - length;
                run = run + 1;
                length = 8 + (run * 5 + index * 3) % 17;
            end
            next_bit = (run + index) % 2;
        end
    endfunction

    initial begin
        // shift: drive on the falling edge, read back on the next one
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle > 0) begin
                    seen[chain][cycle - 1] = scan_out[chain];
                    known[chain][cycle - 1] = (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1);
                end
                sent[chain][cycle] = next_bit(chain, cycle);
                scan_in[chain] = sent[chain][cycle];
            end
        end
        @(negedge clk);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            seen[chain][CYCLES - 1] = scan_out[chain];
            known[chain][CYCLES - 1] = (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1);
        end

        // Every stage inverts (SDFH has only QN), so a chain of odd length
        // returns the stream inverted. The flops start unknown, so the first
        // known bit out also measures the length.
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length = chain_length(chain);
            first = -1;
            for (cycle = CYCLES - 1; cycle >= 0; cycle = cycle - 1) begin
                if (!known[chain][cycle] && first < 0) begin
                    first = cycle + 1;
                end
            end
            if (first < 0) begin
                first = 0;
            end
            errors = 0;
            for (cycle = length - 1; cycle < CYCLES; cycle = cycle + 1) begin
                if (!known[chain][cycle] || seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ length[0])) begin
                    errors = errors + 1;
                end
            end
            if (first != length - 1 || errors != 0) begin
                failed = failed + 1;
            end
            $display("chain %0d length %0d measured %0d compared %0d errors %0d %s", chain, length,
                     first + 1, CYCLES - length + 1, errors,
                     (first == length - 1 && errors == 0) ? "ok" : "FAILED");
        end
        $display("FLUSH %s", failed == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
