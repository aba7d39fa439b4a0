diff -ruN a/model/llc_reference.sv b/model/llc_reference.sv
--- a/model/llc_reference.sv
+++ b/model/llc_reference.sv
@@ -128,16 +128,14 @@
         bit log_enable;
         int unsigned count_certain [5];
         int unsigned count_possible [5];
-        bit log_valid;
-        bit log_certain;
-        bit [1:0] log_kind;
-        bit [1:0] log_bank;
-        bit [8:0] log_lines [$];
+        bit log_ordered;
+        bit [15:0] log_words [$];
         int unsigned rebuilds;
 
         function new();
             count_enable = 1;
             log_enable = 1;
+            log_ordered = 1;
             core_reset();
         endfunction
 
@@ -160,11 +158,7 @@
                 count_certain[i] = 0;
                 count_possible[i] = 0;
             end
-            log_valid = 0;
-            log_certain = 1;
-            log_kind = 0;
-            log_bank = 0;
-            log_lines.delete();
+            log_words = '{16'h0000};
             rebuilds = 0;
         endfunction
 
@@ -207,26 +201,132 @@
             inject_bit = bit_number;
         endfunction
 
+        // LOG after one event: the first event fills an empty log, a later one replaces the held event only
+        // with a higher kind, and every later one sets overflow
+        function bit [15:0] log_event(bit [15:0] word, int kind, int bank, int line);
+            bit [15:0] next;
+            if (!word[15])
+                return {1'b1, kind[1:0], bank[1:0], 2'b00, line[8:0]};
+            next = word;
+            next[9] = 1'b1;
+            if (kind[1:0] > word[14:13]) begin
+                next[14:13] = kind[1:0];
+                next[12:11] = bank[1:0];
+                next[8:0] = line[8:0];
+            end
+            return next;
+        endfunction
+
+        // LOG after one clk cycle with events of several banks (kinds and lines packed per bank)
+        function bit [15:0] log_cycle(bit [15:0] word, bit [3:0] valid, bit [7:0] kinds, bit [35:0] lines);
+            int taken;
+            bit [15:0] next;
+            taken = -1;
+            for (int bank = 0; bank < 4; bank++)
+                if (valid[bank] && (taken < 0 || kinds[2*bank +: 2] > kinds[2*taken +: 2]))
+                    taken = bank;
+            if (taken < 0)
+                return word;
+            next = log_event(word, kinds[2*taken +: 2], taken, lines[9*taken +: 9]);
+            if (valid != (4'b0001 << taken))
+                next[9] = 1'b1;
+            return next;
+        endfunction
+
+        // a clear compares all 16 bits with the log
+        function bit [15:0] log_cleared(bit [15:0] word, bit [15:0] written);
+            return written == word ? 16'h0000 : word;
+        endfunction
+
+        // Every value the log may hold is kept. An uncertain event may or may not have happened. Events of one
+        // bank come in request order, but without a known order between banks a later event of the held kind
+        // from another bank may have come first.
+        function void log_note(int kind, int bank, int lines [$], bit certain);
+            bit [15:0] next [$];
+            bit seen [bit [15:0]];
+            bit [15:0] word;
+            bit [15:0] candidates [$];
+            if (!log_enable)
+                return;
+            if (certain && lines.size() == 1 && log_words.size() == 1) begin
+                word = log_words[0];
+                if (log_ordered || !word[15] || word[14:13] != kind[1:0] || word[12:11] == bank[1:0]) begin
+                    log_words[0] = log_event(word, kind, bank, lines[0]);
+                    return;
+                end
+            end
+            foreach (log_words[i]) begin
+                word = log_words[i];
+                candidates.delete();
+                if (!certain)
+                    candidates.push_back(word);
+                foreach (lines[l]) begin
+                    candidates.push_back(log_event(word, kind, bank, lines[l]));
+                    if (!log_ordered && word[15] && word[14:13] == kind[1:0] && word[12:11] != bank[1:0])
+                        candidates.push_back({word[15:13], bank[1:0], 2'b01, lines[l][8:0]});
+                end
+                foreach (candidates[c]) begin
+                    if (!seen.exists(candidates[c])) begin
+                        seen[candidates[c]] = 1'b1;
+                        next.push_back(candidates[c]);
+                    end
+                end
+            end
+            log_words = next;
+        endfunction
+
+        function void log_clear(bit [15:0] written);
+            bit [15:0] next [$];
+            bit seen [bit [15:0]];
+            bit [15:0] word;
+            foreach (log_words[i]) begin
+                word = log_cleared(log_words[i], written);
+                if (!seen.exists(word)) begin
+                    seen[word] = 1'b1;
+                    next.push_back(word);
+                end
+            end
+            log_words = next;
+        endfunction
+
+        // the bench has settled the log to a value that it checked itself
+        function void log_take(bit [15:0] word);
+            log_words = '{word};
+        endfunction
+
+        function bit [15:0] log_value();
+            return log_words[0];
+        endfunction
+
+        function string log_text();
+            string text;
+            text = "";
+            foreach (log_words[i]) begin
+                if (i == 6) begin
+                    text = {text, $sformatf(" and %0d more", log_words.size() - 6)};
+                    break;
+                end
+                text = {text, i ? " or " : "", $sformatf("0x%04h", log_words[i])};
+            end
+            return text;
+        endfunction
+
         // count and log index: 0 CLEAN .. 3 FATAL, 4 BADOP
         function void note_event(int kind, int bank, int line, bit certain, int other_lines [$] = {});
+            int lines [$];
             if (certain) begin
                 if (count_enable)
                     count_certain[kind]++;
-                if (log_enable && kind < 4) begin
-                    log_valid = 1;
-                    log_certain = 1;
-                    log_kind = kind[1:0];
-                    log_bank = bank[1:0];
-                    log_lines.delete();
-                    log_lines.push_back(line[8:0]);
-                    foreach (other_lines[i])
-                        log_lines.push_back(other_lines[i][8:0]);
-                end
             end else begin
                 if (count_enable)
                     count_possible[kind]++;
-                if (log_enable)
-                    log_certain = 0;
+            end
+            if (kind < 4) begin
+                lines.push_back(line);
+                foreach (other_lines[i])
+                    if (other_lines[i] != line)
+                        lines.push_back(other_lines[i]);
+                log_note(kind, bank, lines, certain);
             end
         endfunction
 
@@ -345,16 +445,9 @@
                 high = 65535;
         endfunction
 
-        // whether a LOG value fits the most recent certain event
         function bit log_matches(bit [15:0] word);
-            if (!log_certain)
-                return 1;
-            if (!log_valid)
-                return word == 0;
-            if (word[15] != 1'b1 || word[14:13] != log_kind || word[12:11] != log_bank || word[10:9] != 0)
-                return 0;
-            foreach (log_lines[i])
-                if (word[8:0] == log_lines[i])
+            foreach (log_words[i])
+                if (log_words[i] == word)
                     return 1;
             return 0;
         endfunction
diff -ruN a/tb/llc_data_tasks.svh b/tb/llc_data_tasks.svh
--- a/tb/llc_data_tasks.svh
+++ b/tb/llc_data_tasks.svh
@@ -259,9 +259,27 @@
         end
         reg_read_now(REG_LOG, data);
         if (!model.log_matches(data))
-            fail($sformatf("%s: LOG reads 0x%04h (valid %0b kind %0d bank %0d line 0x%03h), expected kind %0d bank %0d line 0x%03h",
-                           where, data, data[15], data[14:13], data[12:11], data[8:0], model.log_kind, model.log_bank,
-                           model.log_lines.size() ? model.log_lines[0] : 9'd0));
+            fail($sformatf("%s: LOG reads 0x%04h (valid %0b kind %0d bank %0d overflow %0b line 0x%03h), expected %s",
+                           where, data, data[15], data[14:13], data[12:11], data[9], data[8:0], model.log_text()));
+        else
+            model.log_take(data);
+    endtask
+
+    function automatic string log_fields(bit [15:0] word);
+        if (word == 0)
+            return "0x0000 (empty)";
+        return $sformatf("0x%04h (valid %0b kind %0d bank %0d overflow %0b line 0x%03h)",
+                         word, word[15], word[14:13], word[12:11], word[9], word[8:0]);
+    endfunction
+
+    // LOG against the model once every event has reached the ring side; the value read settles the model
+    task automatic check_log_now(string where, output bit [15:0] data);
+        wait_ring_cycles(30);
+        reg_read_now(REG_LOG, data);
+        if (!model.log_matches(data))
+            fail($sformatf("%s: LOG reads %s, expected %s", where, log_fields(data), model.log_text()));
+        else
+            model.log_take(data);
     endtask
 
     // a counter once the core's events have reached the ring side
@@ -398,6 +416,7 @@
     localparam int COMMAND_INJECT = 6;
     localparam int COMMAND_APPLIED = 7;
     localparam int COMMAND_GROUP = 8;
+    localparam int COMMAND_LOG = 9;
 
     command_item command_queue [$];
 
@@ -435,6 +454,7 @@
                 COMMAND_COUNTERS: check_counters_now(item.text);
                 COMMAND_INJECT: inject_now(item.first, item.second[0], item.third);
                 COMMAND_APPLIED: wait_injection_applied_now(item.text);
+                COMMAND_LOG: check_log_now(item.text, result);
                 default: check_group_now(item.first, item.second);
             endcase
             item.result = result;
@@ -484,3 +504,7 @@
         bit [15:0] result;
         execute(COMMAND_GROUP, bank, group, 0, "", result);
     endtask
+
+    task automatic check_log(string where, output bit [15:0] data);
+        execute(COMMAND_LOG, 0, 0, 0, where, data);
+    endtask
diff -ruN a/tb/llc_data_tests.svh b/tb/llc_data_tests.svh
--- a/tb/llc_data_tests.svh
+++ b/tb/llc_data_tests.svh
@@ -53,6 +53,8 @@
             "ring_reset": test_ring_reset();
             "ring": test_ring();
             "mesh": test_mesh();
+            "log": test_log();
+            "log_reset": test_log_reset();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_test();
@@ -137,6 +139,7 @@
             // the flip goes to the next array write of its bank, so that bank is quiet while it is armed
             if (phase >= 3) begin
                 strict_order = 0;
+                model.log_ordered = 0;
                 bank = rng.below(4);
                 others = banks;
                 others.delete(bank);
@@ -366,6 +369,7 @@
         data_bits = '{0, 15, 16, 255, 256, 300, 496, 511};
         parity_bits = '{0, 15, 16, 31};
         strict_order = 0;
+        model.log_ordered = 0;
         cases = 0;
         for (int state = 0; state < 2; state++) begin
             for (int kind = 0; kind < 2; kind++) begin
@@ -713,6 +717,7 @@
         int group;
         request_item item;
         strict_order = 0;
+        model.log_ordered = 0;
 
         // younger requests to the rebuilding bank replay in order
         line_a = 3 * 32 + 4;
@@ -1122,7 +1127,7 @@
         foreach (unmapped[i])
             expect_register(unmapped[i], 16'h0000, 16'hffff, "unmapped address");
 
-        // CONTROL is read and written, the rest ignore writes
+        // CONTROL is read and written, the rest keep their value (0xffff to LOG has bit 10 set and never clears)
         for (int value = 0; value < 4; value++) begin
             reg_write(REG_CONTROL, 16'(value), readback);
             if (readback[1:0] != value[1:0])
@@ -1178,7 +1183,7 @@
         wait_core_idle();
         check_counters("reserved operations counted");
 
-        // LOG holds the most recent event while CONTROL bit 1 is set
+        // LOG takes events only while CONTROL bit 1 is set
         void'(send(OP_FILL, 2, 77));
         wait_core_idle();
         inject(2, 1'b1, 31);
@@ -1236,3 +1241,646 @@
         wait_core_idle();
         $display("mesh: mesh_out against mesh_in of two cycles before in %0d cycles, across two core and two ring resets", checked_mesh);
     endtask
+
+    // error log
+
+    int log_clean [4];
+    int log_poison [4];
+    int log_repair [4];
+
+    function automatic bit [15:0] log_word(int kind, int bank, int line, bit overflow);
+        return {1'b1, 2'(kind), 2'(bank), 1'b0, overflow, 9'(line)};
+    endfunction
+
+    // a LOG write, answered with the ring side value before the clear
+    task automatic log_write(bit [15:0] value, bit [15:0] previous, string where);
+        bit [15:0] readback;
+        reg_write(REG_LOG, value, readback);
+        if (readback != previous)
+            fail($sformatf("%s: LOG write of 0x%04h answered %s, expected %s", where, value, log_fields(readback),
+                           log_fields(previous)));
+        model.log_clear(value);
+    endtask
+
+    // reads the log, writes back what it read and expects it empty
+    task automatic log_empty(string where);
+        bit [15:0] word;
+        check_log(where, word);
+        if (word != 0) begin
+            log_write(word, word, {where, ", clear"});
+            check_log({where, ", after the clear"}, word);
+        end
+    endtask
+
+    task automatic log_expect(bit [15:0] expected, string where);
+        bit [15:0] word;
+        check_log(where, word);
+        if (word != expected)
+            fail($sformatf("%s: LOG reads %s, expected %s", where, log_fields(word), log_fields(expected)));
+    endtask
+
+    task automatic log_refetch(int bank);
+        void'(send(OP_READ, bank, log_clean[bank]));
+        wait_core_idle(4);
+    endtask
+
+    task automatic log_fatal(int bank);
+        void'(send(OP_READ, bank, log_poison[bank]));
+        wait_core_idle(4);
+    endtask
+
+    task automatic log_correct(int bank);
+        write_failing(bank, log_repair[bank], 1'b0, rng.below(512), "line to be corrected");
+        void'(send(OP_READ, bank, log_repair[bank]));
+        wait_core_idle();
+    endtask
+
+    // a WRITE that finds two failing lines poisons both, then writes over the first
+    task automatic log_lose_group(int bank, int first, int second);
+        write_failing(bank, first, 1'b1, rng.below(32), "first line of a lost group");
+        write_failing(bank, second, 1'b0, rng.below(512), "second line of a lost group");
+        void'(send(OP_WRITE, bank, first));
+        wait_core_idle();
+    endtask
+
+    // lines of each bank for the events, in groups 1 to 3, and the clean line that fails parity
+    task automatic log_lines();
+        for (int bank = 0; bank < 4; bank++) begin
+            log_clean[bank] = 32 + 5 + bank;
+            log_poison[bank] = 64 + 9 + bank;
+            log_repair[bank] = 96 + 7 + bank;
+            inject(bank, 1'b1, rng.below(32));
+            void'(send(OP_FILL, bank, log_clean[bank]));
+            wait_core_idle(4);
+            wait_injection_applied("clean line for the log");
+        end
+    endtask
+
+    // puts a frame on ring_in from the edge ahead of the ring cycle numbered target
+    task automatic frame_at(longint target, bit [31:0] frame, output ring_item item);
+        @(posedge ring_clk);
+        while (ring_cycle + 1 < target)
+            @(posedge ring_clk);
+        item = queue_frame(frame);
+    endtask
+
+    // Index of the first clk edge after a time. Zero when the time lies within 5 ps of an edge, where the order
+    // of the two edges is the simulator's.
+    function automatic longint clk_edge_after(real time_ns);
+        longint ps;
+        longint low;
+        longint period;
+        longint phase;
+        ps = longint'(time_ns * 1000.0);
+        low = longint'(clk_low_ns * 1000.0);
+        period = longint'(period_ns * 1000.0);
+        phase = (ps - low) % period;
+        if (phase < 5 || phase > period - 5)
+            return 0;
+        return (ps - low) / period + 1;
+    endfunction
+
+    // A LOG write, and a READ taken offset clk edges after the first edge that can see the write's clear
+    // request, which rises one ring cycle after the frame is taken.
+    task automatic log_race(bit [15:0] written, int bank, int line, int offset, output bit [15:0] result);
+        longint target;
+        longint clear_edge;
+        real now;
+        ring_item frame;
+        request_item read;
+        @(posedge ring_clk);
+        now = $realtime;
+        target = ring_cycle + 6;
+        clear_edge = clk_edge_after(now + real'(target - ring_cycle + 1) * ring_period_ns);
+        if (clear_edge == 0) begin
+            target++;
+            clear_edge = clk_edge_after(now + real'(target - ring_cycle + 1) * ring_period_ns);
+        end
+        read = make_request(OP_READ, bank, line);
+        read.not_before = clear_edge + offset;
+        if (read.not_before <= cycle + 1)
+            fail($sformatf("clear race: the READ for offset %0d cannot be planned in time", offset));
+        queue_request(read);
+        frame_at(target, register_frame(1'b1, REG_LOG, written), frame);
+        while (!frame.done)
+            @(posedge ring_clk);
+        wait_core_idle(4);
+        if (frame.take_cycle != target || read.accept_cycle != clear_edge + offset)
+            fail($sformatf("clear race: LOG write taken in ring cycle %0d (planned %0d), READ in cycle %0d (planned %0d)",
+                           frame.take_cycle, target, read.accept_cycle, clear_edge + offset));
+        wait_ring_cycles(30);
+        reg_read(REG_LOG, result);
+    endtask
+
+    // An event near the cycle in which a clear takes effect. Four cases: the log holds an event that the READ's
+    // event only overflows, one that already has overflow set, one that the READ's event replaces, and an empty
+    // log written with 0. Before the clear cycle the event takes part in the compare, from it on it is logged
+    // into the cleared log.
+    task automatic log_races(int low, int high);
+        bit [15:0] held;
+        bit [15:0] result;
+        bit [15:0] event_first;
+        bit [15:0] clear_first;
+        int first_after [4];
+        int line;
+        int kind;
+        string names [4];
+        names = '{"overflowed", "already overflowed", "replaced", "empty"};
+        for (int experiment = 0; experiment < 4; experiment++) begin
+            first_after[experiment] = high + 1;
+            for (int offset = low; offset <= high; offset++) begin
+                if (experiment < 3)
+                    log_refetch(1);
+                if (experiment == 1)
+                    log_refetch(2);
+                held = model.log_value();
+                kind = experiment == 2 ? KIND_FATAL : KIND_CLEAN;
+                line = experiment == 2 ? log_poison[0] : log_clean[0];
+                event_first = model.log_cleared(model.log_event(held, kind, 0, line), held);
+                clear_first = model.log_event(model.log_cleared(held, held), kind, 0, line);
+                log_race(held, 0, line, offset, result);
+                if (result == clear_first && result != event_first) begin
+                    if (first_after[experiment] > offset)
+                        first_after[experiment] = offset;
+                end else if (result == event_first) begin
+                    if (first_after[experiment] <= offset)
+                        fail($sformatf("clear race, %s log, offset %0d: LOG reads %s as if the event came before the clear, which offset %0d saw after it",
+                                       names[experiment], offset, log_fields(result), first_after[experiment]));
+                end else begin
+                    fail($sformatf("clear race, %s log 0x%04h, offset %0d: LOG reads %s, expected %s (event before the clear) or %s (event in or after its cycle)",
+                                   names[experiment], held, offset, log_fields(result), log_fields(event_first), log_fields(clear_first)));
+                end
+                model.log_take(result);
+                log_empty($sformatf("clear race, %s log, offset %0d", names[experiment], offset));
+            end
+            if (experiment < 3)
+                $display("log: clear race, %s log: the event is logged after the clear from offset %0d",
+                         names[experiment], first_after[experiment]);
+            if (experiment < 3 && (first_after[experiment] == low || first_after[experiment] > high))
+                fail($sformatf("clear race, %s log: offsets %0d to %0d did not span the clear cycle", names[experiment], low, high));
+        end
+        if (first_after[0] != first_after[1] || first_after[0] != first_after[2])
+            fail($sformatf("clear race: the event was first logged after the clear at offsets %0d, %0d and %0d, expected one clear cycle",
+                           first_after[0], first_after[1], first_after[2]));
+    endtask
+
+    // A CORRECTED event of bank 3 and an event of bank 0 from a READ taken spread cycles after the failing one.
+    // Over the sweep one of them shares the clk cycle of the rebuild's event.
+    task automatic log_same_cycle(bit fatal, int low, int high);
+        request_item failing;
+        request_item other;
+        bit [15:0] word;
+        bit [15:0] expected;
+        longint nearest;
+        longint farthest;
+        nearest = 1000;
+        farthest = -1000;
+        for (int spread = low; spread <= high; spread++) begin
+            write_failing(3, log_repair[3], 1'b0, rng.below(512), "rebuild beside an event of bank 0");
+            failing = make_request(OP_READ, 3, log_repair[3]);
+            failing.not_before = cycle + 12;
+            queue_request(failing);
+            other = make_request(OP_READ, 0, fatal ? log_poison[0] : log_clean[0]);
+            other.not_before = failing.not_before + spread;
+            queue_request(other);
+            wait_core_idle();
+            if (failing.accept_cycle != failing.not_before || other.accept_cycle != other.not_before)
+                fail($sformatf("same cycle: READs taken in cycles %0d and %0d, planned %0d and %0d", failing.accept_cycle,
+                               other.accept_cycle, failing.not_before, other.not_before));
+            if (other.answer_cycle - failing.answer_cycle < nearest)
+                nearest = other.answer_cycle - failing.answer_cycle;
+            if (other.answer_cycle - failing.answer_cycle > farthest)
+                farthest = other.answer_cycle - failing.answer_cycle;
+            expected = model.log_cycle(16'h0000, 4'b1001, {2'(KIND_CORRECTED), 4'b0000, fatal ? 2'(KIND_FATAL) : 2'(KIND_CLEAN)},
+                                       {9'(log_repair[3]), 18'd0, fatal ? 9'(log_poison[0]) : 9'(log_clean[0])});
+            check_log($sformatf("same cycle, %s of bank 0 taken %0d cycles after the failing READ of bank 3",
+                                fatal ? "FATAL" : "CLEAN", spread), word);
+            if (word != expected)
+                fail($sformatf("same cycle, spread %0d: LOG reads %s, expected %s", spread, log_fields(word), log_fields(expected)));
+            log_empty("same cycle");
+        end
+        $display("log: %s of bank 0 beside a CORRECTED event of bank 3, answered %0d to %0d cycles after the replayed READ",
+                 fatal ? "FATAL" : "CLEAN", nearest, farthest);
+    endtask
+
+    task automatic test_log();
+        bit [15:0] word;
+        bit [15:0] held;
+        ring_item write;
+        ring_item read;
+        ring_item second;
+        longint target;
+        int shown;
+
+        // reset value, and 0 written to an empty log
+        log_expect(16'h0000, "LOG at reset");
+        log_write(16'h0000, 16'h0000, "0 to an empty log");
+        log_expect(16'h0000, "after 0 written to an empty log");
+
+        log_lines();
+
+        // UNCORRECTABLE events in banks 3, 1, 0 and 2: the first is kept, the rest overflow
+        log_lose_group(3, 64 + 1 + 3, log_poison[3]);
+        check_log("one UNCORRECTABLE event", word);
+        if (word[15:9] != {1'b1, 2'(KIND_UNCORRECTABLE), 2'd3, 2'b00})
+            fail($sformatf("one UNCORRECTABLE event of bank 3: LOG reads %s", log_fields(word)));
+        log_lose_group(1, 64 + 1 + 1, log_poison[1]);
+        log_lose_group(0, 64 + 1, log_poison[0]);
+        log_lose_group(2, 64 + 1 + 2, log_poison[2]);
+        check_log("four UNCORRECTABLE events", held);
+        if (held[15:0] != {word[15:10], 1'b1, word[8:0]})
+            fail($sformatf("four UNCORRECTABLE events: LOG reads %s, expected the first, %s, with overflow",
+                           log_fields(held), log_fields(word)));
+        check_counters("after the lost groups");
+        log_empty("after the lost groups");
+
+        // severity: each higher kind replaces, lower and equal ones only overflow
+        log_refetch(3);
+        log_expect(log_word(KIND_CLEAN, 3, log_clean[3], 0), "CLEAN into an empty log");
+        log_correct(2);
+        log_expect(log_word(KIND_CORRECTED, 2, log_repair[2], 1), "CORRECTED over CLEAN");
+        log_refetch(0);
+        log_expect(log_word(KIND_CORRECTED, 2, log_repair[2], 1), "CLEAN under CORRECTED");
+        log_correct(1);
+        log_expect(log_word(KIND_CORRECTED, 2, log_repair[2], 1), "a second CORRECTED, of a lower bank");
+        log_lose_group(1, 128 + 2, 128 + 20);
+        check_log("UNCORRECTABLE over CORRECTED", word);
+        if (word[15:9] != {1'b1, 2'(KIND_UNCORRECTABLE), 2'd1, 2'b01})
+            fail($sformatf("UNCORRECTABLE of bank 1 over CORRECTED: LOG reads %s", log_fields(word)));
+        log_correct(0);
+        log_refetch(2);
+        log_expect(word, "CORRECTED and CLEAN under UNCORRECTABLE");
+        log_fatal(3);
+        log_expect(log_word(KIND_FATAL, 3, log_poison[3], 1), "FATAL over UNCORRECTABLE");
+        log_lose_group(0, 128 + 3, 128 + 21);
+        log_fatal(0);
+        log_refetch(1);
+        log_expect(log_word(KIND_FATAL, 3, log_poison[3], 1), "UNCORRECTABLE, FATAL and CLEAN under FATAL");
+        check_counters("after the severity steps");
+        log_empty("after the severity steps");
+
+        // overflow from a replacing event alone, then from a dropped one alone
+        log_refetch(1);
+        log_expect(log_word(KIND_CLEAN, 1, log_clean[1], 0), "CLEAN of bank 1");
+        log_fatal(2);
+        log_expect(log_word(KIND_FATAL, 2, log_poison[2], 1), "FATAL replacing CLEAN");
+        log_empty("after a replacing event");
+        log_fatal(2);
+        log_refetch(0);
+        log_expect(log_word(KIND_FATAL, 2, log_poison[2], 1), "CLEAN dropped under FATAL");
+        log_empty("after a dropped event");
+        log_refetch(3);
+        log_refetch(0);
+        log_expect(log_word(KIND_CLEAN, 3, log_clean[3], 1), "CLEAN of bank 0 after CLEAN of bank 3");
+        log_empty("after two events of one kind");
+
+        // clears with stale values are refused; the response carries the value before the access
+        log_refetch(1);
+        check_log("CLEAN of bank 1, read for a clear", held);
+        log_refetch(2);
+        word = log_word(KIND_CLEAN, 1, log_clean[1], 1);
+        log_expect(word, "CLEAN of bank 2 sets overflow");
+        log_write(held, word, "clear with the value read before overflow was set");
+        log_expect(word, "after a clear without overflow");
+        log_write(word | 16'h0400, word, "clear with bit 10 set");
+        log_expect(word, "after a clear with bit 10 set");
+        log_write(word ^ 16'h0001, word, "clear with another line");
+        log_expect(word, "after a clear with another line");
+        log_write(word ^ 16'h0800, word, "clear with another bank");
+        log_expect(word, "after a clear with another bank");
+        log_write(word ^ 16'h2000, word, "clear with another kind");
+        log_expect(word, "after a clear with another kind");
+        log_write(word & 16'h7fff, word, "clear without the valid bit");
+        log_expect(word, "after a clear without the valid bit");
+        log_write(16'h0000, word, "clear with 0");
+        log_expect(word, "after a clear with 0");
+        log_write(word, word, "clear with the value read");
+        log_expect(16'h0000, "after a matching clear");
+        log_write(word, 16'h0000, "the same clear again");
+        log_expect(16'h0000, "after the same clear again");
+        log_refetch(1);
+        check_log("CLEAN of bank 1, read again", held);
+        log_fatal(0);
+        log_expect(log_word(KIND_FATAL, 0, log_poison[0], 1), "FATAL replacing the CLEAN read");
+        log_write(held, log_word(KIND_FATAL, 0, log_poison[0], 1), "clear with the value read before a FATAL event");
+        log_expect(log_word(KIND_FATAL, 0, log_poison[0], 1), "after a clear that an event made stale");
+        log_empty("after the stale clears");
+
+        // CONTROL bit 1 low: no event logged, overflow not set, the log keeps its event
+        set_control(16'h0001);
+        log_refetch(2);
+        log_expect(16'h0000, "CLEAN with the log disabled");
+        check_counters("CLEAN counted with the log disabled");
+        set_control(16'h0003);
+        log_refetch(1);
+        set_control(16'h0001);
+        log_fatal(2);
+        log_refetch(0);
+        log_expect(log_word(KIND_CLEAN, 1, log_clean[1], 0), "FATAL and CLEAN with the log disabled");
+        set_control(16'h0003);
+        log_refetch(3);
+        log_expect(log_word(KIND_CLEAN, 1, log_clean[1], 1), "CLEAN with the log enabled again");
+        log_empty("after the enable steps");
+
+        // events of several banks in one clk cycle: the most severe is taken and the others set overflow
+        strict_order = 0;
+        log_same_cycle(1'b0, 77, 86);
+        log_same_cycle(1'b1, 77, 86);
+        strict_order = 1;
+
+        // an event in the clk cycle in which a clear takes effect
+        log_races(-12, 4);
+
+        // a read taken 14 ring cycles after the write shows the clear, over the phases of the two clocks
+        for (int trial = 0; trial < 24; trial++) begin
+            log_refetch(2);
+            held = model.log_value();
+            wait_ring_cycles(30 + trial % 3);
+            @(posedge ring_clk);
+            target = ring_cycle + 2;
+            frame_at(target, register_frame(1'b1, REG_LOG, held), write);
+            frame_at(target + 14, register_frame(1'b0, REG_LOG, 16'h0000), read);
+            while (!read.done)
+                @(posedge ring_clk);
+            if (write.take_cycle != target || read.take_cycle != target + 14)
+                fail($sformatf("read bound: write taken in ring cycle %0d, read in %0d, planned %0d and %0d",
+                               write.take_cycle, read.take_cycle, target, target + 14));
+            if (write.response[15:0] != held)
+                fail($sformatf("read bound: LOG write answered %s, expected %s", log_fields(write.response[15:0]), log_fields(held)));
+            if (read.response[15:0] != 16'h0000)
+                fail($sformatf("read bound, trial %0d: LOG read 14 ring cycles after the clear returned %s, expected empty",
+                               trial, log_fields(read.response[15:0])));
+            model.log_clear(held);
+        end
+
+        // reads right behind a clear, to show when it reaches the ring side
+        log_refetch(2);
+        held = model.log_value();
+        wait_ring_cycles(30);
+        @(posedge ring_clk);
+        target = ring_cycle + 2;
+        frame_at(target, register_frame(1'b1, REG_LOG, held), write);
+        shown = 0;
+        for (int i = 0; i < 4; i++) begin
+            read = queue_frame(register_frame(1'b0, REG_LOG, 16'h0000));
+            while (!read.done)
+                @(posedge ring_clk);
+            if (read.response[15:0] == 16'h0000 && shown == 0)
+                shown = int'(read.take_cycle - write.take_cycle);
+            if (read.response[15:0] != 16'h0000 && read.response[15:0] != held)
+                fail($sformatf("read behind a clear returned %s", log_fields(read.response[15:0])));
+        end
+        model.log_clear(held);
+        $display("log: a read taken %0d ring cycles after the write was the first to show the clear", shown);
+        log_expect(16'h0000, "after the reads behind a clear");
+
+        // A LOG write while the last one's request or acknowledge is seen starts no clear. Each crossing takes
+        // three to four edges of the receiving clock, so the handshake is seen on the ring side through at least
+        // the sixth and at most the tenth ring cycle after the first write is taken.
+        shown = 0;
+        for (int distance = 4; distance <= 12; distance++) begin
+            int apart;
+            log_refetch(2);
+            held = model.log_value();
+            wait_ring_cycles(30);
+            @(posedge ring_clk);
+            target = ring_cycle + 2;
+            frame_at(target, register_frame(1'b1, REG_LOG, held ^ 16'h0001), write);
+            frame_at(target + distance, register_frame(1'b1, REG_LOG, held), second);
+            while (!second.done)
+                @(posedge ring_clk);
+            if (write.response[15:0] != held || second.response[15:0] != held)
+                fail($sformatf("busy clear: the writes answered 0x%04h and 0x%04h, expected %s",
+                               write.response[15:0], second.response[15:0], log_fields(held)));
+            wait_ring_cycles(30);
+            reg_read(REG_LOG, word);
+            apart = int'(second.take_cycle - write.take_cycle);
+            if (word != held && word != 16'h0000)
+                fail($sformatf("busy clear, second write %0d ring cycles after the first: LOG reads %s", apart, log_fields(word)));
+            else if (word == 16'h0000 && apart <= 5)
+                fail($sformatf("a matching LOG write %0d ring cycles after a stale one cleared the log while the first request was still seen",
+                               apart));
+            else if (word == held && apart >= 10)
+                fail($sformatf("a matching LOG write %0d ring cycles after a stale one was ignored, after the longest handshake",
+                               apart));
+            if (word == held)
+                shown = apart;
+            model.log_take(word);
+            log_empty("busy clear");
+        end
+        $display("log: a LOG write %0d ring cycles behind another was the last one ignored", shown);
+
+        // the second of two writes does not replace the value of the first
+        log_refetch(2);
+        held = model.log_value();
+        wait_ring_cycles(30);
+        write = queue_frame(register_frame(1'b1, REG_LOG, held));
+        second = queue_frame(register_frame(1'b1, REG_LOG, held ^ 16'h0001));
+        while (!second.done)
+            @(posedge ring_clk);
+        if (second.response[15:0] != held && second.response[15:0] != 16'h0000)
+            fail($sformatf("a stale write right behind a clear answered %s", log_fields(second.response[15:0])));
+        model.log_clear(held);
+        log_expect(16'h0000, "a clear with a stale write right behind it");
+
+        // a write with bit 10 set also holds off the next one
+        log_refetch(2);
+        held = model.log_value();
+        wait_ring_cycles(30);
+        write = queue_frame(register_frame(1'b1, REG_LOG, held | 16'h0400));
+        second = queue_frame(register_frame(1'b1, REG_LOG, held));
+        while (!second.done)
+            @(posedge ring_clk);
+        log_expect(held, "a matching write right behind one with bit 10 set");
+        log_empty("after a write with bit 10 set");
+
+        check_counters("at the end of the log test");
+        $display("log: severity order, ties, overflow, stale and matching clears, same-cycle events of two banks, clear races, read bound, busy writes");
+    endtask
+
+    task automatic log_first_frame(ring_item first, longint ready_cycle, string where);
+        while (!first.done && !first.dropped)
+            @(posedge ring_clk);
+        if (!first.done || first.take_cycle != ready_cycle)
+            fail($sformatf("%s: the frame offered through the ring reset was taken in ring cycle %0d, ring_in_ready rose in %0d",
+                           where, first.take_cycle, ready_cycle));
+    endtask
+
+    task automatic test_log_reset();
+        bit [15:0] word;
+        bit [15:0] held;
+        bit [15:0] allowed;
+        ring_item write;
+        ring_item first;
+        request_item item;
+        longint target;
+        longint ready_cycle;
+        int apart;
+        string outcome;
+
+        log_lines();
+        log_lose_group(1, 64 + 1 + 1, log_poison[1]);
+        log_empty("after the setup");
+
+        // ring reset under core traffic: events go on into the log, a read in the first ring cycle returns it
+        log_fatal(1);
+        ring_reset_assert();
+        for (int i = 0; i < 16; i++)
+            void'(send(OP_READ, i % 4, log_clean[i % 4], i % 3));
+        wait_core_idle(4);
+        wait_ring_cycles(30);
+        first = queue_frame(register_frame(1'b0, REG_LOG, 16'h0000));
+        ring_reset_release();
+        wait_ring_ready();
+        ready_cycle = ring_cycle;
+        log_first_frame(first, ready_cycle, "LOG read after a ring reset in traffic");
+        if (first.response[15:0] != model.log_value())
+            fail($sformatf("LOG read in the first ring cycle after a ring reset returned %s, expected %s",
+                           log_fields(first.response[15:0]), log_fields(model.log_value())));
+        log_expect(log_word(KIND_FATAL, 1, log_poison[1], 1), "after a ring reset in traffic");
+        check_counters("after a ring reset in traffic");
+
+        // a ring reset starts no clear, although the value last written matches the log again
+        held = log_word(KIND_FATAL, 1, log_poison[1], 1);
+        log_write(held, held, "clear after a ring reset in traffic");
+        log_expect(16'h0000, "before the ring reset without traffic");
+        log_fatal(1);
+        held = log_word(KIND_FATAL, 1, log_poison[1], 0);
+        log_expect(held, "FATAL again");
+        log_refetch(0);
+        held = log_word(KIND_FATAL, 1, log_poison[1], 1);
+        log_expect(held, "the value last written");
+        ring_reset_assert();
+        wait_ring_cycles(6);
+        first = queue_frame(register_frame(1'b0, REG_LOG, 16'h0000));
+        ring_reset_release();
+        wait_ring_ready();
+        ready_cycle = ring_cycle;
+        log_first_frame(first, ready_cycle, "LOG read after a ring reset");
+        if (first.response[15:0] != held)
+            fail($sformatf("LOG read in the first ring cycle after a ring reset returned %s, expected %s",
+                           log_fields(first.response[15:0]), log_fields(held)));
+        log_expect(held, "after a ring reset, which starts no clear");
+
+        // a clear in the first ring cycle after a ring reset
+        ring_reset_assert();
+        wait_ring_cycles(6);
+        first = queue_frame(register_frame(1'b1, REG_LOG, held));
+        ring_reset_release();
+        wait_ring_ready();
+        ready_cycle = ring_cycle;
+        log_first_frame(first, ready_cycle, "LOG write after a ring reset");
+        if (first.response[15:0] != held)
+            fail($sformatf("LOG write in the first ring cycle after a ring reset answered %s, expected %s",
+                           log_fields(first.response[15:0]), log_fields(held)));
+        model.log_clear(held);
+        log_expect(16'h0000, "after a clear in the first cycle after a ring reset");
+
+        // A ring reset around a clear. The write is taken in ring cycle n and ring_rst_n falls after the edge
+        // that starts cycle f. With n = f + 1 the frame is dropped before its access, with n = f the request
+        // lasts one ring cycle, with n < f it lasts at least two and the core acts on it. A frame that the
+        // reset kept waiting is taken after it.
+        for (int fall = -3; fall <= 3; fall++) begin
+            log_fatal(1);
+            held = model.log_value();
+            @(posedge ring_clk);
+            target = ring_cycle + 8;
+            fork
+                frame_at(target, register_frame(1'b1, REG_LOG, held), write);
+                begin
+                    @(posedge ring_clk);
+                    while (ring_cycle + 2 < target + fall)
+                        @(posedge ring_clk);
+                    ring_reset_assert();
+                end
+            join
+            wait_ring_cycles(6);
+            first = queue_frame(register_frame(1'b0, REG_LOG, 16'h0000));
+            ring_reset_release();
+            wait_ring_ready();
+            while ((!write.done && !write.dropped) || !first.done)
+                @(posedge ring_clk);
+            if (first.response[15:0] != held && first.response[15:0] != 16'h0000)
+                fail($sformatf("LOG read after a ring reset around a clear returned %s", log_fields(first.response[15:0])));
+            wait_ring_cycles(30);
+            reg_read(REG_LOG, word);
+            apart = int'(write.take_cycle - ring_fall_cycle);
+            if (write.take_cycle > ring_rise_cycle || apart < 0)
+                allowed = 16'h0000;
+            else if (apart == 1)
+                allowed = held;
+            else
+                allowed = word == 16'h0000 ? 16'h0000 : held;
+            if (word != allowed)
+                fail($sformatf("ring reset around a clear, write taken in ring cycle %0d, ring_rst_n fell in %0d (rose in %0d): LOG reads %s, expected %s",
+                               write.take_cycle, ring_fall_cycle, ring_rise_cycle, log_fields(word), log_fields(allowed)));
+            outcome = word == 0 ? "cleared" : "kept";
+            if (write.take_cycle > ring_rise_cycle)
+                $display("log: ring reset around a clear, write taken after the reset: %s", outcome);
+            else
+                $display("log: ring reset around a clear, write taken %0d ring cycles after ring_rst_n fell: %s", apart, outcome);
+            model.log_take(word);
+            log_empty("after a ring reset around a clear");
+        end
+
+        // core reset in traffic: the log reads zero after it, the first request and beat are taken
+        log_fatal(1);
+        for (int i = 0; i < 30; i++)
+            void'(send(OP_READ, i % 4, log_clean[i % 4], i % 2));
+        wait_cycles(40);
+        core_reset_assert();
+        wait_cycles(20);
+        core_reset_release();
+        item = send(OP_FILL, 2, 300);
+        void'(send(OP_READ, 2, 300));
+        wait_core_ready();
+        wait_core_idle();
+        check_first_access(item);
+        log_expect(16'h0000, "after a core reset in traffic");
+        check_counters("after a core reset in traffic");
+
+        // Core reset around a clear. The log is empty after it; a request that the ring still holds is
+        // compared with the empty log afterwards, and the next clear must work.
+        inject(0, 1'b0, rng.below(512));
+        void'(send(OP_FILL, 0, log_clean[0]));
+        wait_core_idle(4);
+        wait_injection_applied("clean line before a core reset");
+        for (int fall = -3; fall <= 6; fall++) begin
+            log_refetch(0);
+            held = log_word(KIND_CLEAN, 0, log_clean[0], 0);
+            log_expect(held, "CLEAN before a core reset around a clear");
+            @(posedge ring_clk);
+            target = ring_cycle + 8;
+            fork
+                frame_at(target, register_frame(1'b1, REG_LOG, held), write);
+                begin
+                    @(posedge ring_clk);
+                    while (ring_cycle < target + fall)
+                        @(posedge ring_clk);
+                    core_reset_assert();
+                end
+            join
+            wait_cycles(30);
+            core_reset_release();
+            item = send(OP_FILL, 2, 300);
+            wait_core_ready();
+            wait_core_idle();
+            check_first_access(item);
+            while (!write.done)
+                @(posedge ring_clk);
+            if (write.response[15:0] != held && write.response[15:0] != 16'h0000)
+                fail($sformatf("LOG write around a core reset answered %s", log_fields(write.response[15:0])));
+            log_expect(16'h0000, $sformatf("core reset %0d ring cycles after a clear", fall));
+
+            // a core reset leaves every line clean and unknown, so the flip is written again
+            inject(0, 1'b0, rng.below(512));
+            void'(send(OP_FILL, 0, log_clean[0]));
+            wait_core_idle(4);
+            wait_injection_applied("clean line after a core reset");
+            log_refetch(0);
+            log_expect(held, "CLEAN after a core reset around a clear");
+            log_empty("a clear after a core reset around a clear");
+        end
+        check_counters("at the end of the log reset test");
+        $display("log_reset: ring reset in traffic and around clears, core reset in traffic and around clears, first-cycle accesses");
+    endtask
