    // power-up: both resets low together, then each released on its own clock

    task automatic startup();
        fork
            begin
                wait_cycles(5);
                core_checks = 1;
                wait_cycles(20);
                core_reset_release();
                wait_core_ready();
            end
            begin
                wait_ring_cycles(5);
                ring_checks = 1;
                wait_ring_cycles(4);
                ring_reset_release();
                wait_ring_ready();
            end
        join
    endtask

    task automatic finish_test();
        longint start;
        wait_core_idle();
        start = ring_cycle;
        while (ring_queue.size() || ring_presented != null || ring_inflight.size()) begin
            @(posedge ring_clk);
            if (ring_cycle - start > 2000) begin
                fail("ring frames still held at the end");
                break;
            end
        end
        wait_cycles(40);
        $display("checked %0d responses, %0d latencies, %0d ring frames, %0d register accesses, mesh lane in %0d cycles, read port held in %0d cycles",
                 checked_responses, checked_latencies, checked_frames, checked_registers, checked_mesh, checked_idle);
        if (errors > 0) begin
            $display("BENCH FAIL: %0d errors", errors);
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    endtask

    task automatic run_test();
        startup();
        case (test_name)
            "workload": test_workload();
            "one_bank": test_one_bank();
            "random": test_random();
            "collide": test_collide();
            "errors": test_errors();
            "rebuild": test_rebuild();
            "core_reset": test_core_reset();
            "ring_reset": test_ring_reset();
            "ring": test_ring();
            "mesh": test_mesh();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_test();
    endtask

    function automatic real steady_cycles_per_line(longint times [$], int skip);
        int first;
        int last;
        first = skip;
        last = times.size() - 1 - skip;
        if (last <= first)
            return 0.0;
        return real'(times[last] - times[first]) / real'(last - first);
    endfunction

    // one WRITE and one READ every two cycles, write data ahead, every READ at six cycles
    task automatic test_workload();
        int total;
        int bank;
        int line;
        int written [4][$];
        request_item item;
        real line_in;
        real line_out;
        total = 4000;
        for (int i = 0; i < total; i++) begin
            bank = (i + i / 4) % 4;
            if (i % 2 == 0) begin
                line = rng.below(512);
                item = send(OP_WRITE, bank, line);
                if (i == 0)
                    item.not_before = cycle + 16;
                written[bank].push_back(line);
            end else begin
                line = written[bank].size() ? written[bank][rng.below(written[bank].size())] : rng.below(512);
                void'(send(OP_READ, bank, line, 0, 6));
            end
        end
        wait_core_idle();
        line_in = steady_cycles_per_line(write_accept_cycles, 100);
        line_out = steady_cycles_per_line(read_done_cycles, 100);
        $display("workload: %0d WRITE and %0d READ alternating over the banks, %0d READ latencies of 6 cycles checked",
                 write_accept_cycles.size(), read_done_cycles.size(), checked_latencies);
        $display("FIGURE cycles_per_line_in %0.3f", line_in);
        $display("FIGURE cycles_per_line_out %0.3f", line_out);

        // the steady window, for the power analysis
        $display("FIGURE steady_from_ns %0.3f", write_accept_times[100]);
        $display("FIGURE steady_to_ns %0.3f", write_accept_times[write_accept_times.size() - 101]);
        if (line_in > 2.0 || line_in == 0.0 || line_out > 2.0 || line_out == 0.0)
            fail($sformatf("throughput %0.3f cycles per line in and %0.3f out, expected 2", line_in, line_out));
    endtask

    // cycles per line in and out and READs later than six cycles, over the pairs of one part
    function automatic void report_pairs(string part, request_item writes [$], request_item reads [$], int done_from);
        int count;
        int late;
        int early;
        int ahead;
        longint latency;
        longint span_in;
        longint span_out;
        count = read_done_cycles.size() - done_from;
        late = 0;
        early = 0;
        ahead = 0;
        foreach (writes[i])
            if (writes[i].beat1_cycle < writes[i].accept_cycle)
                ahead++;
        foreach (reads[i]) begin
            latency = reads[i].answer_cycle - reads[i].accept_cycle;
            if (!reads[i].answered || latency > 6)
                late++;
            else if (latency < 6)
                early++;
        end
        span_in = writes[writes.size() - 1].accept_cycle - writes[0].accept_cycle;
        span_out = count > 1 ? read_done_cycles[done_from + count - 1] - read_done_cycles[done_from] : 0;
        $display("%s: %0d WRITE and READ pairs, %0.3f cycles per line in, %0.3f cycles per line out, %0d READs later than 6 cycles",
                 part, writes.size(), real'(span_in) / real'(writes.size() - 1), count > 1 ? real'(span_out) / real'(count - 1) : 0.0, late);
        $display("FIGURE %s_cycles_per_line_in %0.3f", part, real'(span_in) / real'(writes.size() - 1));
        $display("FIGURE %s_cycles_per_line_out %0.3f", part, count > 1 ? real'(span_out) / real'(count - 1) : 0.0);
        $display("FIGURE %s_late_reads %0d", part, late);

        // the section's conditions, which the traffic must meet for the figures to count
        if (ahead != writes.size())
            fail($sformatf("%s: only %0d of %0d WRITEs had both beats accepted before their request", part, ahead, writes.size()));
        if (count != reads.size())
            fail($sformatf("%s: only %0d of %0d READs answered", part, count, reads.size()));
        if (early > 0)
            fail($sformatf("%s: %0d READs answered sooner than 6 cycles", part, early));
        if (span_in != 2 * (writes.size() - 1) || span_out != 2 * (reads.size() - 1) || late > 0)
            fail($sformatf("%s: expected 2 cycles per line in and out with every READ at 6 cycles", part));
    endfunction

    // One bank takes a READ in even and a WRITE in odd cycles, every line its own, the WRITEs in alternate sets
    // and their data ahead. No hold of the Interface chapter applies, so every request must issue in the cycle
    // after its acceptance. A READ issues five cycles before its beat 0. A WRITE shows nothing at the ports, but
    // dispatch issues in order and one command a cycle, so it issued after its acceptance and before the READ behind it.
    task automatic read_write_turns(int bank, int write_lines [$], int read_lines [$]);
        request_item turns [$];
        request_item item;
        request_item behind;
        longint start;
        longint accepted;
        longint issue;
        longint issue_behind;
        string part;
        string name;
        string problems [4][$];
        int missed;
        int shown;
        int pinned;
        for (int i = 0; i < read_lines.size(); i++) begin
            item = send(OP_READ, bank, read_lines[i]);
            if (i == 0)
                item.not_before = cycle + 16;
            turns.push_back(item);
            if (i < write_lines.size())
                turns.push_back(send(OP_WRITE, bank, write_lines[i]));
        end
        wait_core_idle();

        // cycles count from the first READ's acceptance
        start = turns[0].accept_cycle;
        part = $sformatf("read_write_turns, bank %0d from cycle %0d", bank, start);
        missed = 0;
        pinned = 0;
        foreach (turns[i]) begin
            item = turns[i];
            accepted = item.accept_cycle - start;
            name = $sformatf("%s line 0x%03h tag 0x%02h accepted in cycle %0d", op_name(item.op), item.line, item.tag, accepted);
            if (accepted != i) begin
                problems[0].push_back($sformatf("%s: %s, expected cycle %0d (req_ready low from cycle %0d)",
                                                part, name, i, turns[i - 1].accept_cycle - start + 1));
                missed++;
            end

            if (item.op == OP_READ) begin
                issue = item.answer_cycle - 5 - start;
                if (item.answered)
                    checked_latencies++;
                if (!item.answered) begin
                    problems[1].push_back($sformatf("%s: %s got no answer", part, name));
                    missed++;
                end else if (issue != accepted + 1) begin
                    problems[1].push_back($sformatf("%s: %s, beat 0 in cycle %0d, so issued in cycle %0d, expected issue in cycle %0d and beat 0 in cycle %0d",
                                                    part, name, issue + 5, issue, accepted + 1, accepted + 6));
                    missed++;
                end
            end else begin
                behind = turns[i + 1];
                issue_behind = behind.answer_cycle - 5 - start;
                if (item.beat1_cycle >= item.accept_cycle) begin
                    problems[3].push_back($sformatf("%s: %s, its beat 1 came in cycle %0d, not before the request",
                                                    part, name, item.beat1_cycle - start));
                    missed++;
                end
                if (!behind.answered) begin
                    problems[2].push_back($sformatf("%s: %s, the READ behind it got no answer, so its issue is not shown", part, name));
                    missed++;
                end else if (issue_behind != accepted + 2) begin
                    problems[2].push_back($sformatf("%s: %s, expected issue in cycle %0d, the READ behind it issued in cycle %0d, so the WRITE issued in cycles %0d to %0d",
                                                    part, name, accepted + 1, issue_behind, accepted + 1, issue_behind - 1));
                    missed++;
                end else begin
                    pinned++;
                end
            end
        end

        // the first failure of each kind only, which keeps the bench under its error limit
        shown = 0;
        foreach (problems[kind]) begin
            if (problems[kind].size()) begin
                fail(problems[kind][0]);
                shown++;
            end
        end
        if (missed > shown)
            fail($sformatf("%s: %0d checks failed in all, the first of each kind above", part, missed));
        $display("%s: %0d READs and %0d WRITEs in consecutive cycles, %0d checks failed, %0d WRITEs shown issued in the cycle after their acceptance",
                 part, read_lines.size(), write_lines.size(), missed, pinned);

        // the written lines come back from the model
        foreach (write_lines[i])
            void'(send(OP_READ, bank, write_lines[i]));
        wait_core_idle();
    endtask

    // WRITE and READ pairs under the conditions of the Interface chapter, section Throughput, with every WRITE
    // to bank 0 in alternate sets and the READs to banks 1 to 3 in turn, then with each WRITE to a random bank,
    // and last a READ and a WRITE to one bank in turn every cycle
    task automatic test_one_bank();
        int banks [$];
        int pool [2][$];
        int lines [$];
        int write_lines [$];
        int read_lines [$];
        request_item writes [$];
        request_item reads [$];
        request_item item;
        int done_from;
        int write_bank;
        int read_bank;
        int last_write_bank;
        int set;
        int pairs [2];
        string parts [2];
        banks = '{0, 1, 2, 3};
        for (int i = 0; i < 16; i++) begin
            pool[0].push_back(i * 16 + rng.below(16));
            pool[1].push_back(256 + i * 16 + rng.below(16));
        end
        lines = pool[0];
        for (int i = 0; i < 16; i++)
            lines.push_back(pool[1][i]);
        initialize_lines(banks, lines);

        pairs = '{2000, 3000};
        parts = '{"one_bank", "random_bank"};
        for (int part = 0; part < 2; part++) begin
            writes.delete();
            reads.delete();
            done_from = read_done_cycles.size();
            last_write_bank = -1;
            read_bank = -1;
            set = 0;
            for (int i = 0; i < pairs[part]; i++) begin
                if (part == 0) begin
                    write_bank = 0;
                    set = i % 2;
                    read_bank = 1 + i % 3;
                end else begin
                    do
                        write_bank = rng.below(4);
                    while (write_bank == read_bank);
                    set = write_bank == last_write_bank ? 1 - set : rng.below(2);
                    do
                        read_bank = rng.below(4);
                    while (read_bank == write_bank);
                end
                last_write_bank = write_bank;
                item = send(OP_WRITE, write_bank, pool[set][rng.below(16)]);
                if (i == 0)
                    item.not_before = cycle + 16;
                writes.push_back(item);
                reads.push_back(send(OP_READ, read_bank, lines[rng.below(32)]));
            end
            wait_core_idle();
            report_pairs(parts[part], writes, reads, done_from);
        end

        // lines of their own for the WRITEs, in the slots of the pool lines, and seventeen READs of the pool
        for (int i = 0; i < 16; i++)
            write_lines.push_back(pool[i % 2][i] ^ 8);
        for (int i = 0; i < 17; i++)
            read_lines.push_back(lines[i * 7 % 32]);
        foreach (banks[b])
            read_write_turns(banks[b], write_lines, read_lines);

        foreach (banks[b])
            foreach (lines[l])
                void'(send(OP_READ, banks[b], lines[l]));
        wait_core_idle();
        check_counters("after the pairs");
    endtask

    // mixed traffic on few lines, so that requests meet, then with flips that start rebuilds under traffic
    task automatic test_random();
        int banks [$];
        int lines [$];
        int others [$];
        int base;
        int reserved;
        int busy [3];
        int ready [3];
        int gaps [3];
        int count;
        int flips;
        int bank;
        longint start;
        request_item sentinel;
        banks = '{0, 1, 2, 3};
        base = rng.below(6) * 32 + rng.below(31);
        lines = '{base, base + 1, base + 33, base + 256};
        busy = '{85, 60, 30};
        ready = '{100, 60, 25};
        gaps = '{0, 20, 50};
        reserved = 6;
        count = 0;
        flips = 0;
        for (int phase = 0; phase < 9; phase++) begin
            rd_ready_percent = ready[(phase + seed) % 3];
            wr_gap_percent = gaps[(phase * 2 + seed) % 3];

            // the flip goes to the next array write of its bank, so that bank is quiet while it is armed
            if (phase >= 3) begin
                strict_order = 0;
                bank = rng.below(4);
                others = banks;
                others.delete(bank);
                sentinel = send(OP_READ, bank, lines[rng.below(lines.size())]);
                for (int i = 0; i < 40; i++) begin
                    void'(send_random(others, lines, busy[(phase + 2 * seed) % 3], 35, reserved));
                    count++;
                end
                start = cycle;
                while (!sentinel.answered && cycle - start < 20000)
                    @(posedge clk);
                if (!model.inject_armed) begin
                    inject(bank, rng.chance(50), rng.below(512));
                    flips++;
                end
            end

            for (int i = 0; i < 220; i++) begin
                void'(send_random(banks, lines, busy[(phase + 2 * seed) % 3], 35, reserved));
                count++;
                wait_queue_below(8);
            end
        end
        wait_core_idle();
        rd_ready_percent = 100;
        wr_gap_percent = 0;

        // every failing dirty line is rebuilt before the store checks
        foreach (banks[b])
            foreach (lines[l])
                void'(send(OP_READ, banks[b], lines[l]));
        wait_core_idle();
        check_counters("after random traffic");
        foreach (banks[b]) begin
            check_group(banks[b], lines[0] >> 5);
            check_group(banks[b], lines[2] >> 5);
            check_group(banks[b], lines[3] >> 5);
        end
        check_counters("after the store checks");
        $display("random: %0d requests over %0d lines in %0d banks, rd_ready high %0d/%0d/%0d%%, %0d flips, %0d rebuilds, store words of 12 groups checked",
                 count, lines.size(), banks.size(), ready[0], ready[1], ready[2], flips, model.rebuilds);
    endtask

    // issue cycle of the younger of two requests from an idle dispatch, by the dispatch rules
    function automatic int pair_latency(bit [2:0] op1, int bank1, int line1, bit [2:0] op2, int bank2, int line2, int gap);
        int accept2;
        int issue1;
        int issue2;
        bit store1;
        bit store2;
        bit read1;
        bit read2;
        bit allowed;
        int edges1 [$];
        int edges2 [$];
        accept2 = 1 + gap;
        issue1 = 1;
        store1 = op1 != OP_READ;
        store2 = op2 != OP_READ;
        read1 = op1 == OP_READ || op1 == OP_EVICT;
        read2 = op2 == OP_READ || op2 == OP_EVICT;
        edges1 = read1 ? '{issue1 + 2} : '{issue1 + 2, issue1 + 4};
        issue2 = accept2 + 1;
        forever begin
            allowed = 1;
            if (bank1 == bank2 && line1 == line2 && store1 && issue2 - issue1 < 3)
                allowed = 0;
            if (store1 && store2 && issue2 - issue1 < 2)
                allowed = 0;
            if (read1 && read2 && issue2 - issue1 < 2)
                allowed = 0;
            if (bank1 == bank2 && line1[8] == line2[8]) begin
                edges2 = read2 ? '{issue2 + 2} : '{issue2 + 2, issue2 + 4};
                foreach (edges1[i])
                    foreach (edges2[j])
                        if (edges1[i] == edges2[j])
                            allowed = 0;
            end
            if (allowed)
                break;
            issue2++;
        end
        return issue2 + 5 - accept2;
    endfunction

    // the two requests of a model case were accepted the stated cycles apart, with the write data ahead
    function automatic void check_sequence(string name, request_item first, request_item second, int distance);
        if (second.accept_cycle != first.accept_cycle + distance)
            fail($sformatf("%s: requests accepted in cycles %0d and %0d, expected %0d apart", name,
                           first.accept_cycle, second.accept_cycle, distance));
        if ((first.op == OP_WRITE || first.op == OP_FILL) && first.beat1_cycle >= first.accept_cycle)
            fail($sformatf("%s: the write data came in cycle %0d, not ahead of the request in cycle %0d", name,
                           first.beat1_cycle, first.accept_cycle));
        if ((second.op == OP_WRITE || second.op == OP_FILL) && second.beat1_cycle >= second.accept_cycle)
            fail($sformatf("%s: the write data came in cycle %0d, not ahead of the request in cycle %0d", name,
                           second.beat1_cycle, second.accept_cycle));
        if ((second.op == OP_READ || second.op == OP_EVICT) && !second.answered)
            fail($sformatf("%s: %s got no answer", name, request_text(second)));
    endfunction

    // three lines in one bank's write buffer, then the first WRITE's line taken again
    task automatic write_buffer_lines(int base);
        request_item writes [4];
        request_item reads [2];
        int lines [4];
        int offsets [5];
        int expected [5];
        longint decision;
        int third;
        int fourth;
        lines = '{base, base + 256, base + 32, base + 257};

        // from idle each WRITE passes every dispatch rule in the cycle after it is accepted (D1, D1+2, D1+4), the third taking the last
        // of three write-buffer lines, and the fourth in D1+6 takes the first WRITE's line, which is free for that decision
        expected = '{2, 4, 5, 6, 7};
        for (int bank = 0; bank < 4; bank++) begin
            writes[0] = send(OP_WRITE, bank, lines[0]);
            writes[0].not_before = cycle + 20;
            writes[1] = send(OP_WRITE, bank, lines[1], 1);
            writes[2] = send(OP_WRITE, bank, lines[2], 1);
            reads[0] = send(OP_READ, (bank + 1) % 4, base + 1);
            writes[3] = send(OP_WRITE, bank, lines[3]);
            reads[1] = send(OP_READ, (bank + 2) % 4, base + 1);
            wait_core_idle();

            // a WRITE issues before the READ behind it, and a READ issues five cycles before its beat 0
            decision = writes[0].accept_cycle + 1;
            third = int'(reads[0].answer_cycle - 6 - decision);
            fourth = int'(reads[1].answer_cycle - 6 - decision);
            offsets = '{int'(writes[1].accept_cycle - writes[0].accept_cycle), int'(writes[2].accept_cycle - writes[0].accept_cycle),
                        int'(reads[0].accept_cycle - writes[0].accept_cycle), int'(writes[3].accept_cycle - writes[0].accept_cycle),
                        int'(reads[1].accept_cycle - writes[0].accept_cycle)};
            $display("write-buffer lines, bank %0d: WRITE, WRITE, WRITE, READ, WRITE, READ accepted in cycles 0, %0d, %0d, %0d, %0d, %0d; third WRITE issued in D1+%0d, fourth in D1+%0d",
                     bank, offsets[0], offsets[1], offsets[2], offsets[3], offsets[4], third, fourth);
            if (writes[3].beat1_cycle >= writes[0].accept_cycle)
                fail($sformatf("write-buffer lines, bank %0d: the last beat came in cycle %0d, not ahead of the first WRITE in cycle %0d",
                               bank, writes[3].beat1_cycle, writes[0].accept_cycle));
            if (offsets != expected)
                fail($sformatf("write-buffer lines, bank %0d: requests accepted in cycles 0, %0d, %0d, %0d, %0d, %0d, expected 0, 2, 4, 5, 6, 7",
                               bank, offsets[0], offsets[1], offsets[2], offsets[3], offsets[4]));
            if (third != 4)
                fail($sformatf("write-buffer lines, bank %0d: third WRITE issued in D1+%0d (READ behind it after %0d cycles), the rules give D1+4",
                               bank, third, reads[0].answer_cycle - reads[0].accept_cycle));
            if (fourth != 6)
                fail($sformatf("write-buffer lines, bank %0d: fourth WRITE issued in D1+%0d (READ behind it after %0d cycles), the rules give D1+6",
                               bank, fourth, reads[1].answer_cycle - reads[1].accept_cycle));
            foreach (lines[i])
                void'(send(OP_READ, bank, lines[i]));
            wait_core_idle();
        end
    endtask

    task automatic test_collide();
        int banks [$];
        int lines [$];
        int base;
        int bank1;
        int bank2;
        int line1;
        int line2;
        int pairs;
        request_item first;
        request_item second;
        string relations [5];
        relations = '{"same line", "same group", "same bank and set", "same bank, other set", "other bank"};
        banks = '{0, 1, 2, 3};
        base = rng.below(7) * 32 + rng.below(31);
        lines = '{base, base + 1, base + 32, base + 256, base + 257};
        initialize_lines(banks, lines);

        // latency from an idle dispatch, every bank
        foreach (banks[b]) begin
            void'(send(OP_READ, banks[b], lines[rng.below(lines.size())], 0, 6));
            wait_core_idle();
            void'(send(OP_EVICT, banks[b], lines[rng.below(lines.size())], 0, 6));
            wait_core_idle();
        end

        // a WRITE with its beats already in the FIFO does not delay a READ to another bank in the next cycle
        foreach (banks[b]) begin
            first = send(OP_WRITE, banks[b], lines[rng.below(lines.size())]);
            first.not_before = cycle + 12;
            void'(send(OP_READ, (banks[b] + 1 + rng.below(3)) % 4, lines[rng.below(lines.size())], 0, 6));
            wait_core_idle();
        end

        // every pair of operations, in every relation, at every spacing up to three cycles
        pairs = 0;
        for (int relation = 0; relation < 5; relation++) begin
            for (int op1 = 0; op1 < 4; op1++) begin
                for (int op2 = 0; op2 < 4; op2++) begin
                    for (int gap = 0; gap < 4; gap++) begin
                        bank1 = rng.below(4);
                        line1 = lines[rng.below(lines.size())];
                        bank2 = bank1;
                        line2 = line1;
                        case (relation)
                            1: line2 = line1 ^ 1;
                            2: line2 = line1 ^ 32;
                            3: line2 = line1 ^ 256;
                            4: bank2 = (bank1 + 1 + rng.below(3)) % 4;
                            default: ;
                        endcase
                        first = send(3'(op1), bank1, line1, 0, (op1 == OP_READ || op1 == OP_EVICT) ? 6 : 0);
                        first.not_before = cycle + 12;
                        second = send(3'(op2), bank2, line2, gap, 0);
                        if (op2 == OP_READ || op2 == OP_EVICT)
                            second.expect_latency = pair_latency(3'(op1), bank1, line1, 3'(op2), bank2, line2, gap);
                        wait_core_idle(12);
                        pairs++;
                    end
                end
            end
        end

        // three requests back to back on one line and its neighbours
        for (int i = 0; i < 60; i++) begin
            bank1 = rng.below(4);
            line1 = lines[rng.below(lines.size())];
            for (int k = 0; k < 3; k++)
                void'(send(random_op(35, 30, 15, 20), bank1, rng.chance(60) ? line1 : lines[rng.below(lines.size())], rng.below(2)));
            wait_core_idle(4);
        end

        // MC-1, a READ in the cycle after a WRITE of its line returns the new data
        bank1 = rng.below(4);
        line1 = lines[rng.below(lines.size())];
        first = send(OP_WRITE, bank1, line1);
        first.not_before = cycle + 12;
        second = send(OP_READ, bank1, line1);
        second.expect_latency = pair_latency(OP_WRITE, bank1, line1, OP_READ, bank1, line1, 0);
        wait_core_idle();
        check_sequence("MC-1", first, second, 1);
        $display("MC-1: WRITE of bank %0d line 0x%03h in cycle 0, READ in cycle 1, new data returned after %0d cycles",
                 bank1, line1, second.answer_cycle - second.accept_cycle);

        // MC-2, a READ in cycle 2 meets the WRITE's array write on the SRAM of its set and waits a cycle
        bank1 = rng.below(4);
        line1 = base;
        line2 = base + 1;
        void'(send(OP_FILL, bank1, line2));
        wait_core_idle();
        first = send(OP_WRITE, bank1, line1);
        first.not_before = cycle + 12;
        second = send(OP_READ, bank1, line2, 1);
        second.expect_latency = pair_latency(OP_WRITE, bank1, line1, OP_READ, bank1, line2, 1);
        if (second.expect_latency != 7)
            fail($sformatf("MC-2: the dispatch rules give a latency of %0d, expected 7", second.expect_latency));
        wait_core_idle();
        check_sequence("MC-2", first, second, 2);
        void'(send(OP_READ, bank1, line1, 0, 6));
        wait_core_idle();
        $display("MC-2: FILL of bank %0d line 0x%03h, WRITE of line 0x%03h, READ of the filled line held a cycle, both lines read back",
                 bank1, line2, line1);

        write_buffer_lines(base);

        check_counters("after the collisions");
        foreach (banks[b]) begin
            check_group(banks[b], lines[0] >> 5);
            check_group(banks[b], lines[2] >> 5);
            check_group(banks[b], lines[3] >> 5);
        end
        check_counters("after the store checks");
        $display("collide: %0d pairs over %0d relations (%s ... %s), gaps 0 to 3, store words of 12 groups rebuilt",
                 pairs, 5, relations[0], relations[4]);
    endtask

    // flips on clean and dirty lines under each operation
    task automatic test_errors();
        int bank;
        int line;
        int group;
        int flip_bit;
        bit parity;
        bit dirty;
        int data_bits [8];
        int parity_bits [4];
        int cases;
        int rebuilds;
        data_bits = '{0, 15, 16, 255, 256, 300, 496, 511};
        parity_bits = '{0, 15, 16, 31};
        strict_order = 0;
        cases = 0;
        for (int state = 0; state < 2; state++) begin
            for (int kind = 0; kind < 2; kind++) begin
                for (int op = 0; op < 4; op++) begin
                    dirty = state[0];
                    parity = kind[0];
                    bank = (cases + state) % 4;
                    group = cases % 16;
                    line = group * 32 + rng.below(32);
                    flip_bit = parity ? parity_bits[rng.below(4)] : data_bits[rng.below(8)];
                    void'(send(OP_FILL, bank, line));
                    void'(send(OP_WRITE, bank, group * 32 + (line + 7) % 32));
                    wait_core_idle();
                    inject(bank, parity, flip_bit);
                    void'(send(dirty ? OP_WRITE : OP_FILL, bank, line));
                    wait_core_idle();
                    wait_injection_applied($sformatf("%s flip of bit %0d into a %s line", parity ? "parity" : "data", flip_bit,
                                                     dirty ? "dirty" : "clean"));
                    if (!model.is_failing(bank, line))
                        fail("the injected line does not fail in the model");
                    rebuilds = model.rebuilds;
                    void'(send(3'(op), bank, line));
                    void'(send(OP_READ, bank, line));
                    wait_core_idle();
                    if (dirty && model.rebuilds == rebuilds)
                        fail("a failing dirty line started no rebuild in the model");
                    check_counters($sformatf("%s %s flip, then %s", dirty ? "dirty" : "clean", parity ? "parity" : "data",
                                             op_name(3'(op))));
                    if (dirty)
                        check_group(bank, group);
                    cases++;
                end
            end
        end

        // the corrected line of a rebuild takes the next flip, so the replay fails once more
        bank = 2;
        line = 14 * 32 + 3;
        void'(send(OP_WRITE, bank, line));
        wait_core_idle();
        inject(bank, 1'b0, 77);
        void'(send(OP_WRITE, bank, line));
        wait_core_idle();
        wait_injection_applied("data flip before a double rebuild");
        inject(bank, 1'b1, 9);
        rebuilds = model.rebuilds;
        void'(send(OP_READ, bank, line));
        wait_core_idle();
        wait_injection_applied("parity flip into a corrected line");
        if (model.rebuilds != rebuilds + 2)
            fail("the double rebuild sequence did not rebuild twice in the model");
        check_counters("after the double rebuild");
        check_group(bank, 14);

        // one INJECT write arms one flip, even with FILLs of its bank right behind it for as long as
        // the request and acknowledge handshake with the ring takes
        begin
            ring_item frame;
            request_item reads [32];
            int hits;
            int hit_line;
            int fills [32];
            for (int k = 0; k < 32; k++)
                fills[k] = (13 * 32 + k / 2) ^ ((k % 2) * 256);
            foreach (fills[k])
                void'(send(OP_FILL, 1, fills[k]));
            wait_core_idle();
            frame = queue_frame(register_frame(1'b1, REG_INJECT, {1'b1, 1'b1, 2'd1, 3'b000, 9'd7}));
            while (!frame.taken)
                @(posedge clk);
            foreach (fills[k])
                void'(send(OP_FILL, 1, fills[k]));
            wait_core_idle();
            while (!frame.done)
                @(posedge ring_clk);
            if (frame.response[15] != 1'b1)
                fail($sformatf("INJECT write answered 0x%04h, without the arm bit", frame.response[15:0]));
            wait_injection_applied("flip right behind its INJECT write");
            foreach (fills[k]) begin
                reads[k] = make_request(OP_READ, 1, fills[k]);
                reads[k].status_free = 1;
                queue_request(reads[k]);
            end
            wait_core_idle();
            hits = 0;
            hit_line = 0;
            foreach (reads[k]) begin
                if (reads[k].status == STATUS_REFETCH) begin
                    hits++;
                    hit_line = reads[k].line;
                end
            end
            if (hits != 1)
                fail($sformatf("one INJECT write flipped %0d of the 32 lines written behind it, expected 1", hits));
            else
                model.note_event(KIND_CLEAN, 1, hit_line, 1);
            foreach (fills[k])
                void'(send(OP_FILL, 1, fills[k]));
            wait_core_idle();
            check_counters("after FILLs right behind an INJECT write");
        end

        // every data chunk and parity bit of every bank, each flip written by a FILL and read back as REFETCH
        for (int sweep_bank = 0; sweep_bank < 4; sweep_bank++) begin
            line = 15 * 32 + 24 + sweep_bank;
            for (int chunk = 0; chunk < 32; chunk++) begin
                for (int target = 0; target < 2; target++) begin
                    inject(sweep_bank, target[0], target ? chunk : chunk * 16 + rng.below(16));
                    void'(send(OP_FILL, sweep_bank, line));
                    void'(send(OP_READ, sweep_bank, line));
                    wait_core_idle(4);
                    cases++;
                end
            end
        end
        check_counters("after the flip sweep");

        // data flips on dirty lines left no trace in the store
        for (int g = 0; g < 16; g += 5)
            for (int b = 0; b < 4; b++)
                check_group(b, g);
        check_counters("at the end");
        $display("errors: %0d injection cases (clean and dirty, data and parity, under READ, WRITE, FILL and EVICT), %0d rebuilds",
                 cases, model.rebuilds);
    endtask

    // dirty line of a group with a flip taken by its last WRITE
    task automatic write_failing(int bank, int line, bit parity, int flip_bit, string what);
        inject(bank, parity, flip_bit);
        void'(send(OP_WRITE, bank, line));
        wait_core_idle();
        wait_injection_applied(what);
        if (!model.is_failing(bank, line) || !model.is_dirty(bank, line))
            fail($sformatf("%s: line 0x%03h of bank %0d is not dirty and failing in the model", what, line, bank));
    endtask

    // MC-3, a WRITE to the group in the cycle after the failing READ takes effect after the rebuild
    task automatic model_case_3(int bank, int group);
        int line_0;
        int line_1;
        int corrected;
        int count;
        request_item read;
        request_item write;
        line_0 = group * 32 + 6;
        line_1 = group * 32 + 21;
        void'(send(OP_WRITE, bank, line_1));
        wait_core_idle();
        read_counter(REG_CNT_CORRECTED, corrected);
        write_failing(bank, line_0, 1'b1, 17, "MC-3");
        read = send(OP_READ, bank, line_0);
        read.not_before = cycle + 12;
        write = send(OP_WRITE, bank, line_1);
        wait_core_idle();
        check_sequence("MC-3", read, write, 1);
        if (read.status != STATUS_OK)
            fail($sformatf("MC-3: READ of the failing line answered %s", status_name(read.status)));
        void'(send(OP_READ, bank, line_1));
        wait_core_idle();
        read_counter(REG_CNT_CORRECTED, count);
        if (count != corrected + 1)
            fail($sformatf("MC-3: CNT_CORRECTED went from %0d to %0d, expected one rebuild", corrected, count));
        check_group(bank, group);
        $display("MC-3: READ of a failing dirty line with a WRITE to its group in the next cycle, corrected once, the WRITE after it");
    endtask

    // MC-4, a READ right behind the failing one is answered after it
    task automatic model_case_4(int bank, int group);
        int line_0;
        int line_1;
        request_item read_1;
        request_item read_0;
        line_0 = group * 32 + 3;
        line_1 = group * 32 + 30;
        void'(send(OP_WRITE, bank, line_0));
        wait_core_idle();
        write_failing(bank, line_1, 1'b0, 200, "MC-4");
        read_1 = send(OP_READ, bank, line_1);
        read_0 = send(OP_READ, bank, line_0);
        wait_core_idle();
        check_sequence("MC-4", read_1, read_0, 1);
        if (read_1.status != STATUS_OK || read_0.status != STATUS_OK)
            fail($sformatf("MC-4: READs answered %s and %s, expected OK", status_name(read_1.status), status_name(read_0.status)));
        if (read_1.answer_cycle >= read_0.answer_cycle)
            fail($sformatf("MC-4: the failing line was answered in cycle %0d, the READ behind it in cycle %0d",
                           read_1.answer_cycle, read_0.answer_cycle));
        $display("MC-4: READ of a failing dirty line and a READ of its group right behind, answered in order after the rebuild");
    endtask

    // MC-5, two lost lines are poisoned and dropped from the store word, so a later rebuild of the group is right
    task automatic model_case_5(int bank, int group);
        int line_0;
        int line_1;
        int lost;
        int corrected;
        int count;
        request_item read_1;
        request_item read_0;
        line_0 = group * 32 + 9;
        line_1 = group * 32 + 10;
        read_counter(REG_CNT_UNCORRECTABLE, lost);
        write_failing(bank, line_1, 1'b1, 4, "MC-5, first line");
        write_failing(bank, line_0, 1'b0, 333, "MC-5, second line");
        read_1 = send(OP_READ, bank, line_1);
        read_0 = send(OP_READ, bank, line_0);
        wait_core_idle();
        if (read_1.status != STATUS_FATAL || read_0.status != STATUS_FATAL)
            fail($sformatf("MC-5: READs of the lost lines answered %s and %s, expected FATAL",
                           status_name(read_1.status), status_name(read_0.status)));
        read_counter(REG_CNT_UNCORRECTABLE, count);
        if (count != lost + 1)
            fail($sformatf("MC-5: CNT_UNCORRECTABLE went from %0d to %0d, expected one", lost, count));
        void'(send(OP_WRITE, bank, line_1));
        wait_core_idle();
        read_counter(REG_CNT_CORRECTED, corrected);
        write_failing(bank, line_0, 1'b0, 45, "MC-5, line written again");
        read_0 = send(OP_READ, bank, line_0);
        wait_core_idle();
        if (read_0.status != STATUS_OK)
            fail($sformatf("MC-5: READ after the group was written again answered %s", status_name(read_0.status)));
        read_counter(REG_CNT_CORRECTED, count);
        if (count != corrected + 1)
            fail($sformatf("MC-5: CNT_CORRECTED went from %0d to %0d, expected one rebuild", corrected, count));
        $display("MC-5: two lost lines answered FATAL, then the group written again and rebuilt from its store word");
    endtask

    // a WRITE replayed just before an EVICT lets a READ of another bank issue between them, and the
    // replayed EVICT must then wait a cycle, or its beats meet the READ's in the return mux
    task automatic replayed_evicts();
        int banks [$];
        int lines [$];
        int line_a;
        int line_b;
        int line_c;
        int line_d;
        int rebuilds;
        request_item first;
        request_item evicts [2];
        banks = '{0, 1, 2, 3};
        lines = '{60, 61, 316};
        initialize_lines(banks, lines);
        line_a = 4 * 32 + 10;
        line_b = 12 * 32 + 11;
        line_c = 5 * 32 + 12;
        line_d = 13 * 32 + 13;
        foreach (banks[b]) begin
            void'(send(OP_WRITE, b, line_a));
            void'(send(OP_WRITE, b, line_b));
            void'(send(OP_WRITE, b, line_c));
            void'(send(OP_WRITE, b, line_d));
        end
        wait_core_idle();
        foreach (banks[b]) begin
            write_failing(b, line_a, b[0], 40 + b, "replayed EVICTs");
            rebuilds = model.rebuilds;
            first = send(OP_WRITE, b, line_a);
            first.not_before = cycle + 12;
            evicts[0] = send(OP_EVICT, b, line_b);
            void'(send(OP_WRITE, b, line_c));
            evicts[1] = send(OP_EVICT, b, line_d);
            for (int i = 0; i < 70; i++)
                void'(send(OP_READ, (b + 1 + i % 3) % 4, lines[rng.below(lines.size())]));
            wait_core_idle();
            if (model.rebuilds != rebuilds + 1)
                fail("replayed EVICTs: the failing WRITE did not rebuild once in the model");
            if (evicts[0].status != STATUS_OK || evicts[1].status != STATUS_OK)
                fail($sformatf("replayed EVICTs: answered %s and %s, expected OK",
                               status_name(evicts[0].status), status_name(evicts[1].status)));
            void'(send(OP_WRITE, b, line_b));
            void'(send(OP_WRITE, b, line_d));
        end
        wait_core_idle();
        $display("replayed EVICTs: in every bank a replay list of WRITE, EVICT, WRITE, EVICT with READs of the other banks queued behind");
    endtask

    // a squashed WRITE keeps its line in the write buffer while the beats of a younger WRITE arrive
    task automatic squashed_write_data();
        int line_b;
        int line_c;
        request_item first;
        request_item second;
        for (int bank = 0; bank < 4; bank++) begin
            line_b = 14 * 32 + 5 + bank;
            line_c = line_b ^ 256;
            void'(send(OP_WRITE, bank, line_b));
            void'(send(OP_WRITE, bank, line_c));
            wait_core_idle();

            // three lines a round, so the squashed line sits once in each line of the buffer
            for (int round = 0; round < 2; round++) begin
                write_failing(bank, line_b, round[0], 100 + 7 * bank, "squashed WRITE");
                first = send(OP_WRITE, bank, line_b);
                first.not_before = cycle + 12;
                second = send(OP_WRITE, bank, line_c);
                void'(send(OP_READ, bank, line_b));
                void'(send(OP_READ, bank, line_c));
                wait_core_idle();
                check_sequence("squashed WRITE", first, second, 1);
            end
        end
        $display("squashed WRITE: in every bank twice, a younger WRITE's beats arriving while the squashed line waits for its replay");
    endtask

    // every line of a bank poisoned and answered FATAL, then written again and read back
    task automatic poison_sweep(int bank);
        int base;
        for (int group = 0; group < 16; group++) begin
            base = group * 32;
            for (int i = 0; i < 32; i++)
                void'(send(OP_WRITE, bank, base + i));
            wait_core_idle();
            for (int i = 0; i < 32; i++) begin
                inject(bank, i[0], i[0] ? rng.below(32) : rng.below(512));
                void'(send(OP_WRITE, bank, base + i));
                wait_core_idle(4);
            end
            wait_injection_applied("poison sweep");
            for (int i = 0; i < 32; i++)
                void'(send(i % 3 ? OP_READ : OP_EVICT, bank, base + i));
            wait_core_idle();
            for (int i = 0; i < 32; i++)
                if (!model.is_poisoned(bank, base + i))
                    fail($sformatf("poison sweep: line 0x%03h of bank %0d is not poisoned in the model", base + i, bank));
            for (int i = 0; i < 32; i++)
                void'(send(i % 3 ? OP_WRITE : OP_FILL, bank, base + i));
            for (int i = 0; i < 32; i++)
                void'(send(OP_READ, bank, base + i));
            wait_core_idle();
        end
        $display("poison sweep: all 512 lines of bank %0d dirty and failing, poisoned by 16 rebuilds, answered FATAL, written and read back",
                 bank);
    endtask

    task automatic test_rebuild();
        int banks [$];
        int lines [$];
        int line_a;
        int line_b;
        int line_c;
        int line_d;
        int line_p;
        int line_q;
        int line_r;
        int rebuilds;
        int group;
        request_item item;
        strict_order = 0;

        // younger requests to the rebuilding bank replay in order
        line_a = 3 * 32 + 4;
        line_b = 5 * 32 + 9;
        line_c = 9 * 32 + 1;
        line_d = 3 * 32 + 20;
        void'(send(OP_WRITE, 1, line_a));
        void'(send(OP_WRITE, 1, line_b));
        void'(send(OP_WRITE, 1, line_c));
        void'(send(OP_FILL, 1, line_d));
        void'(send(OP_WRITE, 1, 3 * 32 + 7));
        void'(send(OP_WRITE, 2, 40));
        void'(send(OP_WRITE, 0, 41));
        wait_core_idle();
        inject(1, 1'b0, 130);
        void'(send(OP_WRITE, 1, line_a));
        wait_core_idle();
        wait_injection_applied("flip for the replay case");
        rebuilds = model.rebuilds;
        void'(send(OP_READ, 1, line_a));
        void'(send(OP_READ, 1, line_b));
        void'(send(OP_WRITE, 1, line_c));
        void'(send(OP_READ, 1, line_c));
        void'(send(OP_READ, 2, 40));
        void'(send(OP_EVICT, 1, line_b));
        void'(send(OP_WRITE, 1, line_a));
        void'(send(OP_READ, 1, line_a));
        void'(send(OP_WRITE, 0, 41));
        void'(send(OP_FILL, 1, line_d));
        void'(send(OP_READ, 1, line_d));
        void'(send(OP_READ, 0, 41));
        void'(send(OP_EVICT, 1, line_a));
        wait_core_idle();
        if (model.rebuilds != rebuilds + 1)
            fail("the replay case did not rebuild once in the model");
        check_counters("after a rebuild with younger requests");
        check_group(1, 3);

        // a failing EVICT returns the corrected old line, then the FILL behind it takes effect
        line_a = 6 * 32 + 30;
        void'(send(OP_WRITE, 2, line_a));
        void'(send(OP_WRITE, 2, line_a ^ 2));
        wait_core_idle();
        inject(2, 1'b1, 22);
        void'(send(OP_WRITE, 2, line_a));
        wait_core_idle();
        wait_injection_applied("flip for EVICT then FILL");
        void'(send(OP_EVICT, 2, line_a));
        void'(send(OP_FILL, 2, line_a));
        void'(send(OP_READ, 2, line_a));
        void'(send(OP_EVICT, 2, line_a));
        wait_core_idle();
        check_counters("after EVICT then FILL");
        check_group(2, 6);

        // a rebuild in one bank while the others carry READ and WRITE traffic
        banks = '{0, 1, 2};
        lines = '{17, 18, 17 + 256, 50, 300};
        initialize_lines(banks, lines);
        line_a = 11 * 32 + 12;
        void'(send(OP_WRITE, 3, line_a));
        void'(send(OP_WRITE, 3, line_a + 1));
        wait_core_idle();
        inject(3, 1'b0, 400);
        void'(send(OP_WRITE, 3, line_a));
        wait_core_idle();
        wait_injection_applied("flip for the rebuild under traffic");
        rebuilds = model.rebuilds;
        for (int i = 0; i < 240; i++) begin
            if (i == 60) begin
                void'(send(OP_READ, 3, line_a));
                void'(send(OP_WRITE, 3, line_a + 1));
                void'(send(OP_READ, 3, line_a + 1));
            end
            item = send(i % 2 ? OP_READ : OP_WRITE, banks[(i + i / 3) % 3], lines[rng.below(lines.size())]);
        end
        wait_core_idle();
        if (model.rebuilds != rebuilds + 1)
            fail("the rebuild under traffic did not rebuild once in the model");
        check_counters("after a rebuild under traffic");

        // replay lists that mix every operation behind a failing one
        for (int pattern = 0; pattern < 8; pattern++) begin
            bit [2:0] order [4];
            int bank;
            int young [3];
            case (pattern)
                0: order = '{OP_READ, OP_EVICT, OP_READ, OP_WRITE};
                1: order = '{OP_EVICT, OP_READ, OP_WRITE, OP_EVICT};
                2: order = '{OP_WRITE, OP_EVICT, OP_FILL, OP_READ};
                3: order = '{OP_FILL, OP_READ, OP_EVICT, OP_READ};
                4: order = '{OP_READ, OP_READ, OP_EVICT, OP_FILL};
                5: order = '{OP_EVICT, OP_EVICT, OP_READ, OP_READ};
                6: order = '{OP_WRITE, OP_READ, OP_EVICT, OP_WRITE};
                default: order = '{OP_READ, OP_WRITE, OP_EVICT, OP_EVICT};
            endcase
            bank = pattern % 4;
            line_a = 7 * 32 + pattern;
            young = '{line_a ^ 256, 2 * 32 + pattern, 2 * 32 + pattern + 256};
            void'(send(OP_WRITE, bank, line_a));
            foreach (young[k])
                void'(send(rng.chance(50) ? OP_WRITE : OP_FILL, bank, young[k]));
            wait_core_idle();
            inject(bank, pattern[0], pattern[0] ? rng.below(32) : rng.below(512));
            void'(send(OP_WRITE, bank, line_a));
            wait_core_idle();
            wait_injection_applied("flip for a replay list");
            rebuilds = model.rebuilds;
            void'(send(order[0], bank, line_a));
            for (int k = 0; k < 3; k++) begin
                void'(send(order[k + 1], bank, young[k]));
                if (pattern >= 4)
                    void'(send(OP_READ, (bank + 1) % 4, 41));
            end
            wait_core_idle();
            if (model.rebuilds != rebuilds + 1)
                fail($sformatf("replay list %0d did not rebuild once in the model", pattern));
        end
        check_counters("after the replay lists");

        // two failing lines in one group: both poisoned, READ and EVICT give FATAL, WRITE and FILL clear it
        group = 12;
        line_p = group * 32 + 2;
        line_q = group * 32 + 17;
        line_r = group * 32 + 25;
        void'(send(OP_WRITE, 0, line_r));
        void'(send(OP_WRITE, 0, line_p));
        wait_core_idle();
        inject(0, 1'b0, 5);
        void'(send(OP_WRITE, 0, line_p));
        wait_core_idle();
        wait_injection_applied("first flip of the group");
        inject(0, 1'b1, 30);
        void'(send(OP_WRITE, 0, line_q));
        wait_core_idle();
        wait_injection_applied("second flip of the group");
        void'(send(OP_READ, 0, line_p));
        wait_core_idle();
        if (!model.is_poisoned(0, line_p) || !model.is_poisoned(0, line_q))
            fail("the model did not poison both lines");
        check_counters("after the uncorrectable rebuild");
        void'(send(OP_READ, 0, line_q));
        void'(send(OP_EVICT, 0, line_p));
        void'(send(OP_READ, 0, line_r));
        wait_core_idle();
        check_counters("after FATAL answers");
        void'(send(OP_WRITE, 0, line_p));
        void'(send(OP_READ, 0, line_p));
        void'(send(OP_FILL, 0, line_q));
        void'(send(OP_READ, 0, line_q));
        void'(send(OP_EVICT, 0, line_q));
        wait_core_idle();
        check_counters("after the poison was cleared");
        check_group(0, group);

        // the failing request is a WRITE, replayed onto a poisoned line
        group = 13;
        line_p = group * 32 + 8;
        line_q = group * 32 + 9;
        void'(send(OP_WRITE, 2, line_p));
        void'(send(OP_WRITE, 2, line_q));
        wait_core_idle();
        inject(2, 1'b1, 3);
        void'(send(OP_WRITE, 2, line_p));
        wait_core_idle();
        wait_injection_applied("flip of the first line");
        inject(2, 1'b0, 260);
        void'(send(OP_WRITE, 2, line_q));
        wait_core_idle();
        wait_injection_applied("flip of the second line");
        void'(send(OP_WRITE, 2, line_p));
        void'(send(OP_READ, 2, line_p));
        void'(send(OP_READ, 2, line_q));
        void'(send(OP_FILL, 2, line_q));
        void'(send(OP_READ, 2, line_q));
        wait_core_idle();
        check_counters("after a replayed WRITE onto a poisoned line");
        check_group(2, group);
        model_case_3(1, 10);
        model_case_4(2, 10);
        model_case_5(3, 10);
        replayed_evicts();
        squashed_write_data();
        check_counters("after the model cases");
        for (int bank = 0; bank < 4; bank++)
            poison_sweep(bank);
        check_counters("after the poison sweeps");
        check_group(0, 5);
        $display("rebuild: %0d rebuilds, replays with younger requests, EVICT then FILL, traffic in other banks, uncorrectable groups, every line poisoned",
                 model.rebuilds);
    endtask

    function automatic void check_first_access(request_item first);
        if (first.accept_cycle != core_req_ready_cycle)
            fail($sformatf("the first request after core reset was taken in cycle %0d, req_ready rose in cycle %0d",
                           first.accept_cycle, core_req_ready_cycle));
        if (first.beat0_cycle != core_wr_ready_cycle)
            fail($sformatf("the first beat after core reset was taken in cycle %0d, wr_ready rose in cycle %0d",
                           first.beat0_cycle, core_wr_ready_cycle));
    endfunction

    task automatic test_core_reset();
        int banks [$];
        int lines [$];
        bit [15:0] status;
        bit seen_reset;
        request_item split;
        request_item first;
        request_item item;
        banks = '{0, 1, 2, 3};
        lines = '{70, 71, 70 + 256, 200};

        // traffic, then rst_n between the two beats of a WRITE
        for (int i = 0; i < 60; i++)
            void'(send_random(banks, lines, 70, 20, 8));
        split = send(OP_WRITE, 1, 71);
        split.beat1_gap = 60;
        for (int i = 0; i < 60; i++)
            void'(send_random(banks, lines, 70, 20, 8));
        while (split.beats_sent == 0)
            @(posedge clk);
        if (split.beats_sent != 1)
            fail("the split WRITE sent both beats");
        core_reset_assert();
        seen_reset = 0;
        fork
            begin
                wait_cycles(120);
                core_reset_release();
                first = send(OP_WRITE, 1, 71);
                void'(send(OP_READ, 1, 71));
                void'(send(OP_READ, 2, 200));
                void'(send(OP_EVICT, 3, 70));
            end
            begin
                for (int poll = 0; poll < 6; poll++) begin
                    bit [31:0] response;
                    ring_transfer({6'd2, 1'b0, 1'b0, 8'h07, 16'h1234}, response);
                    reg_read(REG_STATUS, status);
                    seen_reset |= status[0];
                end
            end
        join

        // the accesses above were offered in the first cycle that the ports were ready
        while (core_waiting_ready) begin
            reg_read(REG_STATUS, status);
            seen_reset |= status[0];
        end
        if (!seen_reset)
            fail("STATUS bit 0 never showed the core in reset");
        wait_core_idle();
        check_first_access(first);
        check_counters("after core reset");
        expect_register(REG_STATUS, 16'h0000, 16'h0007, "STATUS after core reset");

        // a beat held by rd_ready low is on rd_valid up to the cycle before the reset acts, and gone in that cycle
        void'(send(OP_WRITE, 2, 200));
        wait_core_idle();
        rd_ready_percent = 0;
        rd_ready_run = 0;
        void'(send(OP_READ, 2, 200));
        while (!seen_rd_valid)
            @(posedge clk);
        wait_cycles(3);
        core_reset_assert();
        wait_cycles(4);
        if (!core_held_rd_valid)
            fail("the beat held by rd_ready low left rd_valid before the core reset took effect");
        rd_ready_percent = 100;
        wait_cycles(10);
        core_reset_release();
        wait_core_ready();
        $display("core_reset: beat held on rd_valid in cycle %0d, rd_valid low from cycle %0d, in which the synchronized reset asserts",
                 core_fall_cycle + 1, core_fall_cycle + 2);

        // rst_n with responses held back by rd_ready, and transfers in the two cycles before it acts
        initialize_lines(banks, lines);
        rd_ready_percent = 0;
        for (int i = 0; i < 30; i++)
            void'(send_random(banks, lines, 80, 0, 0));
        wait_cycles(60);
        core_reset_assert(2);
        wait_cycles(10);
        rd_ready_percent = 100;
        wait_cycles(20);
        core_reset_release();
        first = send(OP_FILL, 0, 200);
        void'(send(OP_READ, 0, 200));
        void'(send(OP_WRITE, 3, 70));
        void'(send(OP_READ, 3, 70));
        wait_core_ready();
        wait_core_idle();
        check_first_access(first);
        check_counters("after the second core reset");

        // normal traffic afterwards
        initialize_lines(banks, lines);
        rd_ready_percent = 70;
        for (int i = 0; i < 200; i++) begin
            void'(send_random(banks, lines, 70, 30, 5));
            wait_queue_below(8);
        end
        wait_core_idle();
        rd_ready_percent = 100;
        check_counters("after traffic following the resets");
        $display("core_reset: two core resets in traffic, one between the beats of a WRITE, first-cycle accesses, STATUS bit 0");
    endtask

    task automatic test_ring_reset();
        int banks [$];
        int lines [$];
        bit [15:0] data;
        ring_item held;
        ring_item first;
        longint ready_cycle;
        banks = '{0, 1, 2};
        lines = '{90, 91, 90 + 256, 123};
        initialize_lines(banks, lines);

        // count and log disabled, one injection armed in the core for a bank without traffic
        set_control(16'h0000);
        for (int i = 0; i < 3; i++)
            void'(send(3'(5 + i), 0, 0));
        wait_core_idle();
        inject(3, 1'b1, 12);

        // core traffic goes on while the ring is reset twice
        rd_ready_percent = 80;
        for (int i = 0; i < 500; i++)
            void'(send_random(banks, lines, 70, 30, 0));

        ring_ready_percent = 60;
        for (int i = 0; i < 20; i++)
            void'(queue_frame({6'(1 + rng.below(4)), 1'b0, 1'(rng.below(2)), 8'(rng.below(256)), 16'(rng.below(65536))}, rng.below(2)));
        while (ring_queue.size() || ring_presented != null || ring_inflight.size())
            @(posedge ring_clk);

        // a frame held at ring_out and another offered at ring_in
        ring_ready_percent = 0;
        ring_ready_run = 0;
        held = queue_frame({6'd3, 1'b1, 1'b1, 8'h01, 16'hbeef});
        first = queue_frame({6'd4, 1'b0, 1'b0, 8'h02, 16'h5a5a});
        wait_ring_cycles(8);
        ring_reset_assert();
        wait_ring_cycles(6);
        ring_reset_release();
        wait_ring_ready();
        ready_cycle = ring_cycle;
        ring_ready_percent = 100;
        wait_ring_cycles(10);
        if (!first.done || first.take_cycle != ready_cycle)
            fail($sformatf("the frame offered through the ring reset was taken in ring cycle %0d, ring_in_ready rose in %0d",
                           first.take_cycle, ready_cycle));

        expect_register(REG_CONTROL, 16'h0003, 16'h0003, "CONTROL after ring reset");
        wait_ring_cycles(30);
        expect_register(REG_STATUS, 16'h0004, 16'h0007, "STATUS after ring reset, injection still armed");
        wait_cycles(12);
        model.count_enable = 1;
        model.log_enable = 1;

        // frames in the two cycles before the reset acts are dropped, the ring then goes on
        ring_ready_percent = 70;
        for (int i = 0; i < 10; i++)
            void'(queue_frame({6'(1 + rng.below(8)), 1'(rng.below(2)), 1'(rng.below(2)), 8'(rng.below(256)), 16'(rng.below(65536))}));
        wait_ring_cycles(9);
        ring_reset_assert();
        wait_ring_cycles(5);
        ring_reset_release();
        wait_ring_ready();
        ring_ready_percent = 100;
        wait_core_idle();
        wait_ring_cycles(60);

        // the armed flip survived both ring resets
        rd_ready_percent = 100;
        void'(send(OP_FILL, 3, 33));
        wait_core_idle();
        wait_injection_applied("armed flip after ring reset");
        void'(send(OP_READ, 3, 33));
        for (int i = 0; i < 4; i++)
            void'(send(3'(4 + i), 1, 5));
        wait_core_idle();
        check_counters("after ring resets");
        $display("ring_reset: two ring resets with frames held and offered, 500 core requests across them, CONTROL and armed flip");
    endtask

    task automatic test_ring();
        bit [15:0] data;
        bit [15:0] readback;
        bit [31:0] frame;
        bit [31:0] response;
        bit [7:0] unmapped [6];
        int count;
        unmapped = '{8'h09, 8'h0a, 8'h10, 8'h3f, 8'h80, 8'hff};

        // the ring side copies of the core's state may be 24 ring cycles old
        wait_ring_cycles(30);

        // reset values
        expect_register(REG_STATUS, 16'h0000, 16'hffff, "STATUS at reset");
        expect_register(REG_CONTROL, 16'h0003, 16'hffff, "CONTROL at reset");
        expect_register(REG_INJECT, 16'h0000, 16'hffff, "INJECT at reset");
        for (int address = REG_CNT_CLEAN; address <= REG_LOG; address++)
            expect_register(8'(address), 16'h0000, 16'hffff, "counter or LOG at reset");
        foreach (unmapped[i])
            expect_register(unmapped[i], 16'h0000, 16'hffff, "unmapped address");

        // CONTROL is read and written, the rest ignore writes
        for (int value = 0; value < 4; value++) begin
            reg_write(REG_CONTROL, 16'(value), readback);
            if (readback[1:0] != value[1:0])
                fail($sformatf("CONTROL write of %0d answered 0x%04h", value, readback));
            expect_register(REG_CONTROL, 16'(value), 16'h0003, "CONTROL read back");
        end
        for (int address = REG_CNT_CLEAN; address <= REG_LOG; address++) begin
            reg_write(8'(address), 16'hffff, readback);
            if (readback != 0)
                fail($sformatf("write to read-only register 0x%02h answered 0x%04h", address, readback));
            expect_register(8'(address), 16'h0000, 16'hffff, "read-only register after a write");
        end
        reg_write(REG_STATUS, 16'hffff, readback);
        if (readback[2:0] != 0)
            fail($sformatf("write to STATUS answered 0x%04h", readback));
        foreach (unmapped[i]) begin
            reg_write(unmapped[i], 16'hffff, readback);
            if (readback != 0)
                fail($sformatf("write to unmapped address 0x%02h answered 0x%04h", unmapped[i], readback));
            expect_register(unmapped[i], 16'h0000, 16'hffff, "unmapped address after a write");
        end

        // frames for other slices and responses pass through, under backpressure
        ring_ready_percent = 50;
        count = 0;
        for (int i = 0; i < 300; i++) begin
            frame = {6'(1 + rng.below(63)), 1'b0, 1'(rng.below(2)), 8'(rng.below(256)), 16'(rng.below(65536))};
            if (rng.chance(35))
                frame = {6'(rng.below(64)), 1'b1, 1'(rng.below(2)), 8'(rng.below(256)), 16'(rng.below(65536))};
            else if (rng.chance(15))
                frame = {6'd0, 1'b0, 1'b0, 8'(rng.below(16)), 16'(rng.below(65536))};
            void'(queue_frame(frame, rng.chance(70) ? 0 : rng.below(4)));
            count++;
        end
        while (ring_queue.size() || ring_presented != null || ring_inflight.size())
            @(posedge ring_clk);
        ring_ready_percent = 100;

        // a write to CONTROL meant for another slice, or already answered, is not executed here
        ring_transfer({6'd1, 1'b0, 1'b1, REG_CONTROL, 16'h0000}, response);
        ring_transfer({6'd0, 1'b1, 1'b1, REG_CONTROL, 16'h0000}, response);
        expect_register(REG_CONTROL, 16'h0003, 16'h0003, "CONTROL after frames for other slices");

        // BADOP counts while CONTROL bit 0 is set
        set_control(16'h0002);
        for (int i = 0; i < 5; i++)
            void'(send(3'(4 + i % 4), i % 4, i));
        wait_core_idle();
        check_counters("reserved operations with counting off");
        set_control(16'h0003);
        for (int i = 0; i < 7; i++)
            void'(send(3'(4 + i % 4), i % 4, i, i % 2));
        wait_core_idle();
        check_counters("reserved operations counted");

        // LOG holds the most recent event while CONTROL bit 1 is set
        void'(send(OP_FILL, 2, 77));
        wait_core_idle();
        inject(2, 1'b1, 31);
        void'(send(OP_FILL, 2, 77));
        wait_core_idle();
        wait_injection_applied("parity flip for the log");
        reg_read(REG_INJECT, data);
        if (data[15] != 1'b0 || data[14:12] != 3'b110 || data[8:0] != 9'd31)
            fail($sformatf("INJECT reads 0x%04h after its flip was applied, expected 0x%04h", data, 16'h601f));
        set_control(16'h0001);
        void'(send(OP_READ, 2, 77));
        wait_core_idle();
        check_counters("CLEAN event with the log off");
        set_control(16'h0003);
        void'(send(OP_EVICT, 2, 77));
        wait_core_idle();
        check_counters("CLEAN event with the log on");
        expect_register(REG_STATUS, 16'h0000, 16'h0007, "STATUS when idle");

        // BADOP saturates at 16 bits
        for (int i = 0; i < 65540; i++) begin
            void'(send(3'(4 + i % 4), i % 4, i % 512));
            if (i % 64 == 63)
                wait_queue_below(32);
        end
        wait_core_idle();
        check_counters("BADOP past 65535");
        $display("ring: every register, %0d frames passed on under backpressure, BADOP counting and saturation, LOG enable", count);
    endtask

    task automatic test_mesh();
        int banks [$];
        int lines [$];
        banks = '{0, 1, 2, 3};
        lines = '{9, 10, 300};
        for (int round = 0; round < 2; round++) begin
            for (int i = 0; i < 300; i++)
                void'(send_random(banks, lines, 60, 20, 5));
            wait_cycles(400);
            core_reset_assert();
            wait_cycles(30 + 7 * round);
            if (round == 1)
                ring_reset_assert();
            wait_cycles(20);
            core_reset_release();
            if (round == 0)
                ring_reset_assert();
            wait_ring_cycles(5);
            ring_reset_release();
            wait_core_ready();
            wait_ring_ready();
        end
        for (int i = 0; i < 100; i++)
            void'(send_random(banks, lines, 60, 20, 5));
        wait_core_idle();
        $display("mesh: mesh_out against mesh_in of two cycles before in %0d cycles, across two core and two ring resets", checked_mesh);
    endtask
