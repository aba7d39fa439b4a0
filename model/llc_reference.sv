package llc_reference;

    localparam int BANKS = 4;
    localparam int BANK_LINES = 512;
    localparam int LINES = BANKS * BANK_LINES;
    localparam int GROUP_LINES = 32;

    localparam bit [2:0] OP_READ = 3'd0;
    localparam bit [2:0] OP_WRITE = 3'd1;
    localparam bit [2:0] OP_FILL = 3'd2;
    localparam bit [2:0] OP_EVICT = 3'd3;

    localparam bit [1:0] STATUS_OK = 2'd0;
    localparam bit [1:0] STATUS_REFETCH = 2'd1;
    localparam bit [1:0] STATUS_RETRY = 2'd2;
    localparam bit [1:0] STATUS_FATAL = 2'd3;

    localparam bit [1:0] KIND_CLEAN = 2'd0;
    localparam bit [1:0] KIND_CORRECTED = 2'd1;
    localparam bit [1:0] KIND_UNCORRECTABLE = 2'd2;
    localparam bit [1:0] KIND_FATAL = 2'd3;

    // register addresses on the ring
    localparam bit [7:0] REG_STATUS = 8'h00;
    localparam bit [7:0] REG_CONTROL = 8'h01;
    localparam bit [7:0] REG_INJECT = 8'h02;
    localparam bit [7:0] REG_CNT_CLEAN = 8'h03;
    localparam bit [7:0] REG_CNT_CORRECTED = 8'h04;
    localparam bit [7:0] REG_CNT_UNCORRECTABLE = 8'h05;
    localparam bit [7:0] REG_CNT_FATAL = 8'h06;
    localparam bit [7:0] REG_CNT_BADOP = 8'h07;
    localparam bit [7:0] REG_LOG = 8'h08;

    function automatic string op_name(bit [2:0] op);
        case (op)
            OP_READ: return "READ";
            OP_WRITE: return "WRITE";
            OP_FILL: return "FILL";
            OP_EVICT: return "EVICT";
            default: return $sformatf("OP%0d", op);
        endcase
    endfunction

    function automatic string status_name(bit [1:0] status);
        case (status)
            STATUS_OK: return "OK";
            STATUS_REFETCH: return "REFETCH";
            STATUS_RETRY: return "RETRY";
            default: return "FATAL";
        endcase
    endfunction

    // stimulus generator, independent of $urandom so that every start gives the same traffic
    class llc_random;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9e37_79b9_7f4a_7c15;
            if (state == 0)
                state = 64'h1;
            void'(next());
        endfunction

        function bit [63:0] next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state;
        endfunction

        function int unsigned below(int unsigned limit);
            bit [63:0] word;
            word = next();
            return limit == 0 ? 0 : int'(word[47:16] % limit);
        endfunction

        function bit chance(int unsigned percent);
            return below(100) < percent;
        endfunction

        function bit [255:0] beat();
            bit [255:0] word;
            for (int i = 0; i < 4; i++)
                word[i*64 +: 64] = next();
            return word;
        endfunction

        function bit [511:0] line();
            return {beat(), beat()};
        endfunction
    endclass

    // what a READ or EVICT must return
    class llc_outcome;
        bit respond;
        bit [3:0] allowed;
        bit check_data;
        bit [511:0] data;

        function new();
            respond = 0;
            allowed = 0;
            check_data = 0;
            data = 0;
        endfunction

        function bit allows(bit [1:0] status);
            return allowed[status];
        endfunction
    endclass

    // the slice as seen at its ports: requests take effect one at a time, in the order accepted
    class llc_model;
        bit [511:0] value [LINES];
        bit [511:0] data_flip [LINES];
        bit [31:0] parity_flip [LINES];
        bit known [LINES];
        bit dirty [LINES];
        bit poison [LINES];

        bit inject_armed;
        bit [1:0] inject_bank;
        bit inject_parity;
        bit [8:0] inject_bit;
        int unsigned injections_applied;

        bit count_enable;
        bit log_enable;
        int unsigned count_certain [5];
        int unsigned count_possible [5];
        bit log_valid;
        bit log_certain;
        bit [1:0] log_kind;
        bit [1:0] log_bank;
        bit [8:0] log_lines [$];
        int unsigned rebuilds;

        function new();
            count_enable = 1;
            log_enable = 1;
            core_reset();
        endfunction

        // every line clean and unknown, counters and log cleared
        function void core_reset();
            for (int i = 0; i < LINES; i++) begin
                value[i] = 0;
                data_flip[i] = 0;
                parity_flip[i] = 0;
                known[i] = 0;
                dirty[i] = 0;
                poison[i] = 0;
            end
            inject_armed = 0;
            inject_bank = 0;
            inject_parity = 0;
            inject_bit = 0;
            injections_applied = 0;
            for (int i = 0; i < 5; i++) begin
                count_certain[i] = 0;
                count_possible[i] = 0;
            end
            log_valid = 0;
            log_certain = 1;
            log_kind = 0;
            log_bank = 0;
            log_lines.delete();
            rebuilds = 0;
        endfunction

        function int index_of(int bank, int line);
            return bank * BANK_LINES + line;
        endfunction

        function bit has_error(int index);
            bit [31:0] chunks;
            for (int c = 0; c < 32; c++)
                chunks[c] = ^data_flip[index][c*16 +: 16] ^ parity_flip[index][c];
            return chunks != 0;
        endfunction

        function bit is_known(int bank, int line);
            return known[index_of(bank, line)];
        endfunction

        function bit is_dirty(int bank, int line);
            return dirty[index_of(bank, line)];
        endfunction

        function bit is_poisoned(int bank, int line);
            return poison[index_of(bank, line)];
        endfunction

        function bit is_failing(int bank, int line);
            return has_error(index_of(bank, line));
        endfunction

        function bit [511:0] line_value(int bank, int line);
            return value[index_of(bank, line)];
        endfunction

        // the core has taken an injection for this bank
        function void arm(int bank, bit parity, bit [8:0] bit_number);
            inject_armed = 1;
            inject_bank = bank[1:0];
            inject_parity = parity;
            inject_bit = bit_number;
        endfunction

        // count and log index: 0 CLEAN .. 3 FATAL, 4 BADOP
        function void note_event(int kind, int bank, int line, bit certain, int other_lines [$] = {});
            if (certain) begin
                if (count_enable)
                    count_certain[kind]++;
                if (log_enable && kind < 4) begin
                    log_valid = 1;
                    log_certain = 1;
                    log_kind = kind[1:0];
                    log_bank = bank[1:0];
                    log_lines.delete();
                    log_lines.push_back(line[8:0]);
                    foreach (other_lines[i])
                        log_lines.push_back(other_lines[i][8:0]);
                end
            end else begin
                if (count_enable)
                    count_possible[kind]++;
                if (log_enable)
                    log_certain = 0;
            end
        endfunction

        // array write at the gate, with fresh parity and any armed flip
        function void array_write(int bank, int line, bit [511:0] data);
            int index;
            index = index_of(bank, line);
            value[index] = data;
            data_flip[index] = 0;
            parity_flip[index] = 0;
            known[index] = 1;
            if (inject_armed && inject_bank == bank) begin
                if (inject_parity)
                    parity_flip[index][inject_bit[4:0]] = 1'b1;
                else
                    data_flip[index][inject_bit] = 1'b1;
                inject_armed = 0;
                injections_applied++;
            end
        endfunction

        // rebuild of a dirty line that failed parity at the gate
        function void rebuild(int bank, int line);
            int failed [$];
            int first;
            int index;
            rebuilds++;
            first = line & 9'h1e0;
            for (int other = first; other < first + GROUP_LINES; other++) begin
                index = index_of(bank, other);
                if (other != line && dirty[index] && !poison[index] && has_error(index))
                    failed.push_back(other);
            end
            if (failed.size() == 0) begin
                array_write(bank, line, value[index_of(bank, line)]);
                note_event(KIND_CORRECTED, bank, line, 1);
            end else begin
                failed.push_front(line);
                foreach (failed[i]) begin
                    index = index_of(bank, failed[i]);
                    dirty[index] = 0;
                    poison[index] = 1;
                end
                note_event(KIND_UNCORRECTABLE, bank, line, 1, failed);
            end
        endfunction

        function llc_outcome request(bit [2:0] op, int bank, int line, bit [511:0] data);
            llc_outcome result;
            int index;
            result = new();
            index = index_of(bank, line);
            if (op > OP_EVICT) begin
                note_event(4, bank, line, 1);
                return result;
            end
            result.respond = (op == OP_READ || op == OP_EVICT);

            while (dirty[index] && !poison[index] && has_error(index))
                rebuild(bank, line);

            if (poison[index]) begin
                if (result.respond) begin
                    result.allowed[STATUS_FATAL] = 1'b1;
                    note_event(KIND_FATAL, bank, line, 1);
                end else begin
                    array_write(bank, line, data);
                    poison[index] = 0;
                    dirty[index] = (op == OP_WRITE);
                end
                return result;
            end

            if (!dirty[index]) begin
                if (result.respond) begin
                    if (!known[index]) begin
                        result.allowed[STATUS_OK] = 1'b1;
                        result.allowed[STATUS_REFETCH] = 1'b1;
                        note_event(KIND_CLEAN, bank, line, 0);
                    end else if (has_error(index)) begin
                        result.allowed[STATUS_REFETCH] = 1'b1;
                        note_event(KIND_CLEAN, bank, line, 1);
                    end else begin
                        result.allowed[STATUS_OK] = 1'b1;
                        result.check_data = 1;
                        result.data = value[index];
                    end
                end else begin
                    array_write(bank, line, data);
                    dirty[index] = (op == OP_WRITE);
                end
                return result;
            end

            case (op)
                OP_READ, OP_EVICT: begin
                    result.allowed[STATUS_OK] = 1'b1;
                    result.check_data = 1;
                    result.data = value[index];
                    if (op == OP_EVICT)
                        dirty[index] = 0;
                end
                default: begin
                    array_write(bank, line, data);
                    dirty[index] = (op == OP_WRITE);
                end
            endcase
            return result;
        endfunction

        // bounds of a counter register, which saturates at 16 bits
        function void counter_bounds(int kind, output int unsigned low, output int unsigned high);
            low = count_certain[kind] > 65535 ? 65535 : count_certain[kind];
            high = count_certain[kind] + count_possible[kind];
            if (high > 65535)
                high = 65535;
        endfunction

        // whether a LOG value fits the most recent certain event
        function bit log_matches(bit [15:0] word);
            if (!log_certain)
                return 1;
            if (!log_valid)
                return word == 0;
            if (word[15] != 1'b1 || word[14:13] != log_kind || word[12:11] != log_bank || word[10:9] != 0)
                return 0;
            foreach (log_lines[i])
                if (word[8:0] == log_lines[i])
                    return 1;
            return 0;
        endfunction
    endclass

endpackage
