`timescale 1ns/1ps

module reset_x_tb;

    localparam integer RESPONSE_CYCLES = 200;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          ring_rst_n = 1'b0;

    reg          req_valid = 1'b0;
    reg  [31:0]  req_data = {32{1'bx}};
    reg          wr_valid = 1'b0;
    reg  [255:0] wr_data = {256{1'bx}};
    reg          rd_ready = 1'b0;
    reg          ring_in_valid = 1'b0;
    reg  [31:0]  ring_in_data = {32{1'bx}};
    reg          ring_out_ready = 1'b0;
    reg  [287:0] mesh_in = {288{1'bx}};
    reg  [11:0]  scan_in = {12{1'bx}};

    wire         req_ready;
    wire         wr_ready;
    wire         rd_valid;
    wire [255:0] rd_data;
    wire [1:0]   rd_status;
    wire [7:0]   rd_tag;
    wire         ring_in_ready;
    wire         ring_out_valid;
    wire [31:0]  ring_out_data;
    wire [287:0] mesh_out;
    wire [11:0]  scan_out;

    integer seed = 1;
    integer errors = 0;
    integer core_edges = 0;
    integer ring_edges = 0;
    integer core_acted = -1;
    integer ring_acted = -1;
    integer beats = 0;
    integer frames = 0;
    integer wait_cycles;

    always #0.444 clk = ~clk;
    always #2 ring_clk = ~ring_clk;

    llc_data dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .wr_valid       (wr_valid),
        .wr_ready       (wr_ready),
        .wr_data        (wr_data),
        .rd_valid       (rd_valid),
        .rd_ready       (rd_ready),
        .rd_data        (rd_data),
        .rd_status      (rd_status),
        .rd_tag         (rd_tag),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_data  (ring_out_data),
        .mesh_in        (mesh_in),
        .mesh_out       (mesh_out)
    );

    // A reset has acted three cycles of its own clock after its port falls,
    // the latest that the synchronizer allows. Checks never stop after that.
    always @(posedge clk) begin
        core_edges <= core_edges + 1;
        if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
            beats <= beats + 1;
        end
    end

    always @(posedge ring_clk) begin
        ring_edges <= ring_edges + 1;
        if (ring_out_valid === 1'b1 && ring_out_ready === 1'b1) begin
            frames <= frames + 1;
        end
    end

    always @(negedge clk) begin
        rd_ready = $random(seed);
        if (core_acted >= 0 && core_edges >= core_acted) begin
            if (^{req_ready, wr_ready, rd_valid} === 1'bx) begin
                report("core", $sformatf("req_ready %b wr_ready %b rd_valid %b", req_ready, wr_ready, rd_valid));
            end
            if (rd_valid === 1'b1 && ^{rd_status, rd_tag} === 1'bx) begin
                report("core", $sformatf("rd_valid with rd_status %b rd_tag %b", rd_status, rd_tag));
            end
        end
    end

    always @(negedge ring_clk) begin
        ring_out_ready = $random(seed);
        if (ring_acted >= 0 && ring_edges >= ring_acted) begin
            if (^{ring_in_ready, ring_out_valid} === 1'bx) begin
                report("ring", $sformatf("ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
            end
        end
    end

    task report(input string domain, input string text);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("UNKNOWN %0s at %0t ps: %0s", domain, $realtime, text);
            end
        end
    endtask

    // resets
    task core_reset(input integer cycles);
        begin
            @(negedge clk);
            #0.1 rst_n = 1'b0;
            if (core_acted < 0) begin
                core_acted = core_edges + 3;
            end
            repeat (cycles) @(posedge clk);
            #0.1 rst_n = 1'b1;
        end
    endtask

    task ring_reset(input integer cycles);
        begin
            @(negedge ring_clk);
            #0.3 ring_rst_n = 1'b0;
            if (ring_acted < 0) begin
                ring_acted = ring_edges + 3;
            end
            repeat (cycles) @(posedge ring_clk);
            #0.3 ring_rst_n = 1'b1;
        end
    endtask

    // transfers: valid is raised after a falling edge and the transfer
    // happens at the first rising edge with ready high
    task request(input [2:0] op, input [1:0] bank, input [8:0] line, input [7:0] tag);
        begin
            @(negedge clk);
            req_valid = 1'b1;
            req_data = {$random(seed)} & 32'hffc0_0000 | {10'd0, tag, line, bank, op};
            while (req_ready !== 1'b1) @(negedge clk);
            @(negedge clk);
            req_valid = 1'b0;
            req_data = {32{1'bx}};
        end
    endtask

    task beat;
        begin
            @(negedge clk);
            wr_valid = 1'b1;
            wr_data = {8{$random(seed)}};
            while (wr_ready !== 1'b1) @(negedge clk);
            @(negedge clk);
            wr_valid = 1'b0;
            wr_data = {256{1'bx}};
        end
    endtask

    task frame(input [31:0] data);
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = data;
            while (ring_in_ready !== 1'b1) @(negedge ring_clk);
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = {32{1'bx}};
        end
    endtask

    task write_then_read(input [1:0] bank, input [8:0] line, input [7:0] tag);
        begin
            beats <= 0;
            beat;
            beat;
            request(3'd1, bank, line, tag);
            request(3'd0, bank, line, tag + 8'd1);
            wait_cycles = 0;
            while (beats < 2 && wait_cycles < RESPONSE_CYCLES) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (beats < 2) begin
                $display("NO RESPONSE to the READ of bank %0d line %0d within %0d cycles", bank, line, RESPONSE_CYCLES);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // Both resets from power-up. The core stays in reset until the ring
        // reset has acted, because the injector would otherwise take the
        // ring's unknown request and arm a flip that no core reset clears.
        fork
            core_reset(32);
            ring_reset(6);
        join
        repeat (100) @(negedge clk);

        // traffic, with a status read over the ring beside it
        fork
            write_then_read(2'd1, 9'h15a, 8'h21);
            frame({6'd0, 1'b0, 1'b0, 8'h00, 16'hxxxx});
        join

        // core reset alone, in the middle of a READ
        request(3'd0, 2'd2, 9'h0c3, 8'h40);
        repeat (2) @(negedge clk);
        core_reset(5);
        write_then_read(2'd3, 9'h1ff, 8'h50);

        // ring reset alone, with traffic on clk
        fork
            ring_reset(5);
            write_then_read(2'd0, 9'h000, 8'h60);
        join
        frame({6'd0, 1'b0, 1'b0, 8'h00, 16'hxxxx});
        repeat (20) @(negedge ring_clk);

        if (frames < 2) begin
            $display("NO RESPONSE on the ring: %0d frames out", frames);
            errors = errors + 1;
        end
        $display("checked %0d clk and %0d ring_clk cycles", core_edges - core_acted, ring_edges - ring_acted);
        $display("RESET X %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
    end

endmodule
