// ============================================================================
// tieq_model_pkg.sv   bit-exact reference model of the TIEQ equalizer
// ============================================================================

package tieq_model_pkg;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int  TAPS              = 8;
    localparam int  PHASES            = 64;
    localparam int  WORD_MODULUS      = 16384;
    localparam int  HISTORY_WORDS     = 256;
    localparam int  HISTORY_REACH     = 252;
    localparam int  READY_THRESHOLD   = 61;
    localparam int  FIFO_WORDS        = 64;
    localparam int  START_SPACING     = 4;
    localparam int  OUTPUT_DELAY      = 5;
    localparam int  HISTORY_DELAY     = 13;
    localparam int  BANK_WRITE_DELAY  = 7;
    localparam int  LOOP_BOUND        = 14;
    localparam int  INIT_LIMIT        = 140;
    localparam int  UNIT_MASTER       = 16384;
    localparam int  UNIT_BANK         = 512;
    localparam int  UNIT_TAP          = 3;
    localparam int  UNKNOWN           = 2;

    // register addresses
    localparam bit [7:0] REG_CONTROL   = 8'h00;
    localparam bit [7:0] REG_TAP_ADDR  = 8'h01;
    localparam bit [7:0] REG_TAP_DATA  = 8'h02;
    localparam bit [7:0] REG_TAP_CMD   = 8'h03;
    localparam bit [7:0] REG_STATUS    = 8'h04;
    localparam bit [7:0] REG_ACCEPTED  = 8'h08;
    localparam bit [7:0] REG_APPLIED   = 8'h09;
    localparam bit [7:0] REG_DROPPED   = 8'h0A;
    localparam bit [7:0] REG_DISCARDED = 8'h0B;
    localparam bit [7:0] REG_REFUSED   = 8'h0C;

    localparam bit [3:0] RING_NODE     = 4'd1;

    typedef bit [7:0][10:0] bank_taps_t;

    typedef struct packed {
        bit        valid;
        bit        sync;
        bit [39:0] data;
    } adc_word_t;

    typedef struct {
        int        take_edge;
        bit [15:0] index;
        int        err_i;
        int        err_q;
        int        phase;
    } error_t;

    typedef struct {
        int         start;
        int         take_edge;
        int         phase;
        bank_taps_t taps;
        int         writes;
    } update_t;

    typedef struct {
        int         edge_at;
        bank_taps_t taps;
    } bank_entry_t;

    typedef struct {
        int        port_edge;
        int        number;
        bit [47:0] observed;
    } output_record_t;

    // ========================================================================
    // Arithmetic
    // ========================================================================
    function automatic int saturate(longint value, int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low  = -(longint'(1) <<< (bits - 1));
        if (value > high) return int'(high);
        if (value < low) return int'(low);
        return int'(value);
    endfunction

    function automatic int carrier_cos(int phase);
        real angle;
        angle = 2.0 * 3.14159265358979323846 * real'(phase % 1024) / 1024.0;
        return int'(511.0 * $cos(angle));
    endfunction

    function automatic int carrier_sin(int phase);
        real angle;
        angle = 2.0 * 3.14159265358979323846 * real'(phase % 1024) / 1024.0;
        return int'(511.0 * $sin(angle));
    endfunction

    function automatic int rotate_error(int err_i, int err_q, int phase);
        longint sum;
        sum = longint'(err_i) * carrier_cos(phase) - longint'(err_q) * carrier_sin(phase) + 128;
        return saturate(sum >>> 8, 12);
    endfunction

    function automatic int tap_increment(int error, int sample, int step);
        longint product;
        product = longint'(error) * longint'(sample);
        return int'((product + (longint'(1) <<< (step + 7))) >>> (step + 8));
    endfunction

    function automatic int master_add(int master, int increment);
        return saturate(longint'(master) + longint'(increment), 16);
    endfunction

    function automatic int bank_round(int master);
        return saturate((longint'(master) + 16) >>> 5, 11);
    endfunction

    function automatic int bank_tap(bank_taps_t taps, int t);
        return int'($signed(taps[t]));
    endfunction

    function automatic bank_taps_t unit_bank();
        bank_taps_t taps;
        taps = '0;
        taps[UNIT_TAP] = 11'(UNIT_BANK);
        return taps;
    endfunction

    function automatic int sample_of(bit [39:0] word, int lane);
        return int'($signed(word[lane*10 +: 10]));
    endfunction

    // ========================================================================
    // Core domain
    // ========================================================================
    class tieq_core_model;

        // reporting
        string name;
        int    error_count;
        int    reports;
        int    design_errors;

        // reset and initialization
        bit    checking;
        bit    initializing;
        int    release_edge;
        int    init_end_edge;
        int    init_cycles;
        int    last_reset_edge;
        bit    init_overrun_reported;

        // sample path
        adc_word_t port_words[$];
        int        port_edges[$];
        bit        port_resets[$];
        bit        aligned;
        int        word_zero_edge;
        bit [39:0] words[$];
        int        word_edges[$];
        int        history_count;
        bit        expected_valid;
        bit [13:0] expected_index;
        bit [47:0] expected_data;
        output_record_t outputs[$];
        int        output_words;
        int        last_output_edge;

        // taps
        int          master[PHASES][TAPS];
        bank_entry_t bank_log[PHASES][$];

        // error path
        error_t  fifo[$];
        bit      port_error_valid;
        error_t  port_error;
        update_t updates[$];
        int      last_start;
        int      next_action;
        int      next_word;
        int      frozen;
        int      step_size;
        int      ring_freeze;
        int      ring_step;
        int      count_before;
        int      ready_same_edge;
        int      ready_lagging;
        int      loop_latency_max;
        int      last_start_wait;
        int      last_start_take;
        int      last_start_edge;

        // counters, with errors whose fate the bench cannot know
        int      accepted;
        int      applied;
        int      dropped;
        int      discarded;
        int      ghosts;
        int      ghosts_may_apply;
        int      ghost_fifo_bound;
        int      last_ghost_take;
        int      ghost_quiet_after;
        bit      ghost_backlog;
        int      last_counter_change;
        int      last_status_change;

        // master macro slots; a ring tap read that waits 32 cycles delays one start by a cycle at an edge
        // the bench cannot know, so the start times of the model may lag the engine's until it idles
        int      free_edges;
        int      edges_now;
        bit      lag_possible;
        int      lag_reads;

        // ring tap write window
        int         write_state;
        int         write_phase;
        int         write_start;
        int         write_end;
        bank_taps_t write_old;
        bank_taps_t write_new;
        bit         write_switched;

        // ring tap read window
        int      read_state;
        int      read_phase;
        int      read_tap;
        int      read_values[$];
        int      read_free_start;

        function new(string model_name = "core");
            name                = model_name;
            error_count         = 0;
            reports             = 0;
            design_errors       = 0;
            checking            = 0;
            initializing        = 1;
            release_edge        = -1;
            init_end_edge       = -1;
            init_cycles         = 0;
            last_reset_edge     = 0;
            ring_freeze         = 1;
            ring_step           = 8;
            loop_latency_max    = 0;
            free_edges          = 0;
            write_state         = 0;
            read_state          = 0;
            reset_state(0);
        endfunction

        // --------------------------------------------------------------------
        // Reporting
        // --------------------------------------------------------------------
        function void fail(int at_edge, string text);
            error_count++;
            if (reports < 40) begin
                reports++;
                $display("MISMATCH %s edge %0d: %s", name, at_edge, text);
            end
        endfunction

        function void design_fail(int at_edge, string text);
            design_errors++;
            error_count++;
            $display("BENCH DESIGN %s edge %0d: %s", name, at_edge, text);
        endfunction

        // --------------------------------------------------------------------
        // Reset
        // --------------------------------------------------------------------
        function void reset_state(int at_edge);
            fifo.delete();
            port_error_valid    = 0;
            updates.delete();
            last_start          = -1000;
            next_action         = 0;
            next_word           = 0;
            accepted            = 0;
            applied             = 0;
            dropped             = 0;
            discarded           = 0;
            ghosts              = 0;
            ghosts_may_apply    = 0;
            ghost_fifo_bound    = 0;
            last_ghost_take     = -1000;
            ghost_quiet_after   = -1000;
            ghost_backlog       = 0;
            lag_possible        = 0;
            lag_reads           = 0;
            count_before        = 0;
            aligned             = 0;
            word_zero_edge      = -1;
            words.delete();
            word_edges.delete();
            history_count       = 0;
            outputs.delete();
            expected_valid      = 0;
            expected_index      = '0;
            expected_data       = '0;
            initializing        = 1;
            release_edge        = -1;
            last_counter_change = at_edge;
            last_status_change  = at_edge;
            frozen              = ring_freeze ? 1 : UNKNOWN;
            step_size           = 8;
            for (int p = 0; p < PHASES; p++) begin
                for (int t = 0; t < TAPS; t++) master[p][t] = (t == UNIT_TAP) ? UNIT_MASTER : 0;
                bank_log[p].delete();
                bank_log[p].push_back('{edge_at: at_edge, taps: unit_bank()});
            end
            if (write_state != 0) write_state = 0;
            if (read_state == 1) read_state = 3;
        endfunction

        // --------------------------------------------------------------------
        // Samples and taps
        // --------------------------------------------------------------------
        function int sample_at(longint sample_number);
            if (sample_number < 0) return 0;
            if (sample_number / 4 >= words.size()) begin
                design_fail(edges_now, $sformatf("sample %0d not yet accepted", sample_number));
                return 0;
            end
            begin
                int        position;
                int        lane;
                bit [39:0] word;
                position = int'(sample_number / 4);
                lane     = int'(sample_number % 4);
                word     = words[position];
                return sample_of(word, lane);
            end
        endfunction

        function bank_taps_t bank_at(int phase, int at_edge);
            for (int k = bank_log[phase].size() - 1; k >= 0; k--) begin
                if (bank_log[phase][k].edge_at <= at_edge) return bank_log[phase][k].taps;
            end
            return bank_log[phase][0].taps;
        endfunction

        function int fir_lane(int number, int lane, bank_taps_t taps);
            longint acc;
            acc = 0;
            for (int t = 0; t < TAPS; t++) begin
                acc += longint'(bank_tap(taps, t)) * longint'(sample_at(longint'(number) * 4 + lane - t));
            end
            return saturate((acc + 128) >>> 8, 12);
        endfunction

        function bank_taps_t bank_of_master(int phase);
            bank_taps_t taps;
            for (int t = 0; t < TAPS; t++) taps[t] = 11'(bank_round(master[phase][t]));
            return taps;
        endfunction

        // output of an already processed word with the given taps, against what the port showed
        function int probe(int port_edge, int lane, bank_taps_t taps, output bit matched);
            matched = 0;
            foreach (outputs[k]) begin
                if (outputs[k].port_edge == port_edge) begin
                    int value;
                    value = fir_lane(outputs[k].number, lane, taps);
                    matched = (outputs[k].observed[lane*12 +: 12] == 12'(value));
                    return outputs[k].number;
                end
            end
            return -1;
        endfunction

        // word number that the word at a later port edge will get, with continuous ADC words
        function int word_number_at(int port_edge);
            if (word_edges.size() == 0) return -1;
            return word_edges.size() - 1 + (port_edge - word_edges[word_edges.size() - 1]);
        endfunction

        function int newest_word();
            return words.size() - 1;
        endfunction

        function bit filled();
            return history_count >= HISTORY_WORDS;
        endfunction

        // --------------------------------------------------------------------
        // Settings
        // --------------------------------------------------------------------
        function void ghost(error_t item, int at_edge);
            bit zero;
            bit surely_dropped;
            zero           = (item.err_i == 0) && (item.err_q == 0);
            surely_dropped = history_count + 3 < HISTORY_WORDS;
            if (!zero && !surely_dropped) begin
                design_fail(at_edge, "an error with a nonzero step was sent while the freeze state was unknown");
            end
            ghosts++;
            ghost_fifo_bound++;
            if (zero && !surely_dropped) begin
                if (item.take_edge - last_ghost_take < START_SPACING) ghost_backlog = 1;
                ghosts_may_apply++;
                last_ghost_take = item.take_edge;
                // such an error may still start behind the others in the FIFO
                if (at_edge + START_SPACING * ghost_fifo_bound + 12 > ghost_quiet_after) begin
                    ghost_quiet_after = at_edge + START_SPACING * ghost_fifo_bound + 12;
                end
            end
        endfunction

        function void freeze_unknown(int at_edge);
            if (frozen == UNKNOWN) return;
            // errors already written are counted as accepted by the ghost sums instead
            foreach (fifo[k]) begin
                ghost(fifo[k], at_edge);
                accepted--;
            end
            fifo.delete();
            if (port_error_valid) begin
                ghost(port_error, at_edge);
                port_error_valid = 0;
            end
            if (next_action != 0) next_action = 0;
            frozen = UNKNOWN;
            last_status_change = at_edge;
        endfunction

        function void freeze_known(int value, int step, int at_edge);
            if (value == 0 && ghost_backlog) begin
                design_fail(at_edge, "errors with unknown fate may still delay updates after the unfreeze");
            end
            if (value == 1) begin
                // the FIFO has been flushed and every update in progress is done
                ghost_backlog = 0;
                if (ghost_quiet_after > at_edge) ghost_quiet_after = at_edge;
            end
            frozen           = value;
            step_size        = step;
            ghost_fifo_bound = 0;
            last_status_change = at_edge;
        endfunction

        // --------------------------------------------------------------------
        // Ring tap accesses
        // --------------------------------------------------------------------
        function void tap_write_begin(int phase, int tap, int value, int at_edge);
            write_old      = bank_at(phase, at_edge + 1000000);
            master[phase][tap] = int'($signed(16'(value)));
            write_new      = bank_of_master(phase);
            write_phase    = phase;
            write_start    = at_edge;
            write_end      = -1;
            write_switched = 0;
            write_state    = 1;
            read_note(phase);
        endfunction

        function void tap_write_end(int at_edge);
            if (write_state != 1) return;
            write_end   = at_edge;
            write_state = 2;
            bank_log[write_phase].push_back('{edge_at: at_edge, taps: write_new});
        endfunction

        function void tap_read_begin(int phase, int tap, int at_edge);
            if (fifo.size() > 0 || port_error_valid || at_edge - last_start < 8 || lag_possible) begin
                lag_possible = 1;
                lag_reads++;
            end
            read_phase = phase;
            read_tap   = tap;
            read_values.delete();
            read_values.push_back(master[phase][tap]);
            read_free_start = free_edges;
            read_state = 1;
        endfunction

        function void read_note(int phase);
            if (read_state == 1 && phase == read_phase) read_values.push_back(master[phase][read_tap]);
        endfunction

        // returns 1 when the value is one the read may return
        function bit tap_read_end(int value, int at_edge);
            bit found;
            found = 0;
            if (read_state != 1) return 1;
            foreach (read_values[k]) if (16'(read_values[k]) == 16'(value)) found = 1;
            if (!found) begin
                fail(at_edge, $sformatf("tap read of phase %0d tap %0d returned 0x%04h, expected 0x%04h",
                                        read_phase, read_tap, 16'(value), 16'(read_values[read_values.size() - 1])));
            end
            if (free_edges == read_free_start && !lag_possible) begin
                fail(at_edge, "tap read completed although the master macro had no free edge");
            end
            read_state = 0;
            return found;
        endfunction

        function void tap_read_abandon();
            read_state = 0;
        endfunction

        // --------------------------------------------------------------------
        // Counters, against the ring's copies
        // --------------------------------------------------------------------
        function bit counters_match(int ring_accepted, int ring_applied, int ring_dropped, int ring_discarded,
                                    int at_edge, output string text);
            int da;
            int dp;
            int dd;
            int dx;
            da = int'(16'(ring_accepted - accepted));
            dp = int'(16'(ring_applied - applied));
            dd = int'(16'(ring_dropped - dropped));
            dx = int'(16'(ring_discarded - discarded));
            text = $sformatf("ACCEPTED %0d APPLIED %0d DROPPED %0d DISCARDED %0d, model %0d %0d %0d %0d with %0d of unknown fate",
                             ring_accepted, ring_applied, ring_dropped, ring_discarded,
                             accepted & 16'hFFFF, applied & 16'hFFFF, dropped & 16'hFFFF, discarded & 16'hFFFF, ghosts);
            if (ghosts == 0) return (da == 0) && (dp == 0) && (dd == 0) && (dx == 0);
            if (da > ghosts || dp > ghosts || dd > ghosts || dx > ghosts) return 0;
            if (dp + dd + dx != ghosts) return 0;
            if (dp > ghosts_may_apply) return 0;
            if (da < dp + dd) return 0;
            return 1;
        endfunction

        // --------------------------------------------------------------------
        // One core edge
        // --------------------------------------------------------------------
        function void step(int n, bit early_reset, bit core_reset, adc_word_t adc, bit taken, error_t error_in,
                           bit observed_ready, bit observed_valid, bit [13:0] observed_index,
                           bit [47:0] observed_data);
            int  reads;
            bit  wrote;
            bit  pending_writes;
            bit  ready_now;
            bit  ready_lagged;
            int  count_now;
            int  position;

            edges_now = n;

            port_words.push_back(adc);
            port_edges.push_back(n);
            port_resets.push_back(core_reset);
            while (port_words.size() > 16) begin
                void'(port_words.pop_front());
                void'(port_edges.pop_front());
                void'(port_resets.pop_front());
            end

            // core logic in reset at this edge
            if (core_reset) begin
                reset_state(n);
                last_reset_edge = n;
                checking = 1;
                if (observed_valid !== 1'b0 || observed_index !== 14'd0 || observed_data !== 48'd0) begin
                    fail(n, $sformatf("eq_* not cleared in core reset (valid %0b index %0d data %012h)",
                                      observed_valid, observed_index, observed_data));
                end
                if (observed_ready !== 1'b0) fail(n, "err_ready high in core reset");
                return;
            end
            if (!checking) return;

            // initialization end, learned from err_ready
            if (initializing) begin
                if (release_edge < 0) release_edge = n;
                if (taken) fail(n, "error transferred during tap initialization");
                if (observed_ready && !early_reset) begin
                    initializing  = 0;
                    init_end_edge = n;
                    init_cycles   = n - release_edge + 1;
                    last_status_change = n;
                end else if (n - release_edge > INIT_LIMIT + 1 && !init_overrun_reported) begin
                    init_overrun_reported = 1;
                    fail(n, "tap initialization longer than 140 cycles");
                end
            end

            // decided start or drop
            if (next_action == 1) begin
                void'(fifo.pop_front());
                dropped++;
                last_counter_change = n;
            end else if (next_action == 2) begin
                start_update(n);
            end
            next_action = 0;

            // bank writes
            foreach (updates[k]) begin
                if (updates[k].start + BANK_WRITE_DELAY == n) begin
                    bank_log[updates[k].phase].push_back('{edge_at: n, taps: updates[k].taps});
                    applied++;
                    last_counter_change = n;
                end
            end

            // master macro: update reads first, then writes, then ring reads on free edges
            reads = 0;
            foreach (updates[k]) if (updates[k].start == n || updates[k].start + 1 == n) reads++;
            wrote = 0;
            if (reads == 0) begin
                foreach (updates[k]) begin
                    if (!wrote && updates[k].writes < 2 && updates[k].start + 5 <= n) begin
                        updates[k].writes++;
                        wrote = 1;
                    end
                end
            end
            pending_writes = 0;
            foreach (updates[k]) begin
                if (updates[k].writes < 2) pending_writes = 1;
                if (updates[k].writes < 2 && updates[k].start + 8 <= n) begin
                    design_fail(n, "model schedule left a master write past S+8");
                end
            end
            if (reads == 0 && !wrote && n > ghost_quiet_after) begin
                free_edges++;
            end

            // start times are exact again once the engine has been idle for longer than any lag
            if (lag_possible && fifo.size() == 0 && !port_error_valid && n >= last_start + 8 + lag_reads) begin
                lag_possible = 0;
                lag_reads    = 0;
            end
            while (updates.size() > 0 && updates[0].writes == 2 && updates[0].start + BANK_WRITE_DELAY <= n) begin
                void'(updates.pop_front());
            end

            // error port register into the FIFO
            if (port_error_valid) begin
                if (frozen == 1) begin
                    discarded++;
                end else if (frozen == 0) begin
                    fifo.push_back(port_error);
                    accepted++;
                end else begin
                    ghost(port_error, n);
                end
                last_counter_change = n;
                port_error_valid = 0;
            end

            // error taken at this edge
            if (taken) begin
                if (initializing) begin
                    // already reported
                end else begin
                    port_error = error_in;
                    port_error.take_edge = n;
                    port_error_valid = 1;
                    if (frozen == 0 && n - last_ghost_take < START_SPACING) begin
                        design_fail(n, "error follows one of unknown fate too closely");
                    end
                    if (frozen == 0 && (lag_possible || read_state == 1) && (error_in.err_i != 0 || error_in.err_q != 0)) begin
                        design_fail(n, "an error with a nonzero step was sent while a tap read may delay the updates");
                    end
                end
            end

            // sample path, word at port edge n-5
            sample_path(n, observed_valid, observed_index, observed_data);

            // history writes
            while (history_count < word_edges.size() && word_edges[history_count] + HISTORY_DELAY <= n) begin
                history_count++;
                if (history_count == HISTORY_WORDS) last_status_change = n;
            end

            // examination of the FIFO head for the next edge
            if (!initializing && fifo.size() > 0 && fifo[0].take_edge <= n - 2) begin
                int  newest;
                int  word;
                int  distance;
                bit  pass;
                newest   = history_count - 1;
                word     = int'(fifo[0].index[15:2]);
                distance = ((newest % WORD_MODULUS) - word + WORD_MODULUS) % WORD_MODULUS;
                pass     = filled() && distance <= HISTORY_REACH;
                if (!pass) begin
                    next_action = 1;
                end else if (frozen == 0 && n + 1 - last_start >= START_SPACING) begin
                    next_action = 2;
                    next_word   = newest - distance;
                end
            end

            // err_ready after this edge
            count_now    = fifo.size() + (port_error_valid ? 1 : 0);
            if (count_now > FIFO_WORDS + 1) fail(n, $sformatf("%0d errors held, more than the FIFO and port register", count_now));
            ready_now    = count_now < READY_THRESHOLD;
            ready_lagged = count_before < READY_THRESHOLD;
            count_before = count_now;
            if (early_reset || initializing) begin
                if (observed_ready !== 1'b0) fail(n, "err_ready high in reset or initialization");
            end else if (frozen == UNKNOWN && count_now + ghost_fifo_bound >= READY_THRESHOLD - 2) begin
                // FIFO content unknown while a freeze or unfreeze is on its way
            end else if (ready_now == ready_lagged) begin
                if (observed_ready !== ready_now) begin
                    fail(n, $sformatf("err_ready %0b, expected %0b (FIFO count %0d)", observed_ready, ready_now, count_now));
                end
            end else if (observed_ready === ready_now) begin
                ready_same_edge++;
            end else begin
                ready_lagging++;
            end
        endfunction

        // --------------------------------------------------------------------
        // Update start
        // --------------------------------------------------------------------
        function void start_update(int n);
            error_t     item;
            int         lane;
            int         phase;
            int         rotated;
            bank_taps_t taps;
            int         latency;

            item    = fifo.pop_front();
            lane    = int'(item.index[1:0]);
            phase   = int'(item.index[5:0]);
            rotated = rotate_error(item.err_i, item.err_q, item.phase);
            for (int t = 0; t < TAPS; t++) begin
                int x;
                int increment;
                x         = sample_at(longint'(next_word) * 4 + lane - t);
                increment = tap_increment(rotated, x, step_size);
                master[phase][t] = master_add(master[phase][t], increment);
                taps[t]   = 11'(bank_round(master[phase][t]));
            end
            updates.push_back('{start: n, take_edge: item.take_edge, phase: phase, taps: taps, writes: 0});
            last_start      = n;
            last_start_wait = n - item.take_edge - 3;
            last_start_take = item.take_edge;
            last_start_edge = n;
            read_note(phase);

            // first port edge that uses the new taps, plus the two edges to the operand register
            latency = n + BANK_WRITE_DELAY + 2 - item.take_edge;
            if (last_start_wait == 0) begin
                if (latency > loop_latency_max) loop_latency_max = latency;
                assert (latency <= LOOP_BOUND)
                    else $error("error-port-to-tap latency %0d exceeds %0d cycles", latency, LOOP_BOUND);
            end
        endfunction

        // --------------------------------------------------------------------
        // Sample path
        // --------------------------------------------------------------------
        function void sample_path(int n, bit observed_valid, bit [13:0] observed_index, bit [47:0] observed_data);
            int        position;
            adc_word_t word;
            bit        accept;
            int        port_edge;

            position = -1;
            foreach (port_edges[k]) if (port_edges[k] == n - OUTPUT_DELAY) position = k;

            accept    = 0;
            port_edge = n - OUTPUT_DELAY;
            if (position >= 0) begin
                bit reset_between;
                word = port_words[position];
                reset_between = 0;
                for (int k = position; k < port_edges.size(); k++) if (port_resets[k]) reset_between = 1;
                if (word.valid && !reset_between) begin
                    if (aligned) begin
                        accept = 1;
                    end else if (word.sync && !initializing) begin
                        if (port_edge >= init_end_edge + 1) accept = 1;
                        else if (port_edge <= init_end_edge - 4) accept = 0;
                        else accept = observed_valid;
                        if (accept) begin
                            aligned        = 1;
                            word_zero_edge = port_edge;
                            last_status_change = n;
                        end
                    end
                end
            end

            if (accept) begin
                int number;
                number = words.size();
                words.push_back(word.data);
                word_edges.push_back(port_edge);
                expected_valid = 1;
                expected_index = 14'(number);
                output_words++;
                last_output_edge = n;
                for (int lane = 0; lane < 4; lane++) begin
                    int         phase;
                    bank_taps_t taps;
                    int         value;
                    phase = (number * 4 + lane) % PHASES;
                    taps  = bank_at(phase, port_edge);
                    value = fir_lane(number, lane, taps);
                    if (write_state != 0 && phase == write_phase && port_edge >= write_start &&
                        (write_state == 1 || port_edge < write_end)) begin
                        int old_value;
                        int new_value;
                        int seen;
                        old_value = fir_lane(number, lane, write_old);
                        new_value = fir_lane(number, lane, write_new);
                        seen      = int'($signed(observed_data[lane*12 +: 12]));
                        value     = write_switched ? new_value : old_value;
                        if (observed_valid && seen == new_value) begin
                            if (seen != old_value) write_switched = 1;
                            value = new_value;
                        end
                    end
                    expected_data[lane*12 +: 12] = 12'(value);
                end
                outputs.push_back('{port_edge: port_edge, number: number, observed: observed_data});
                if (outputs.size() > 64) void'(outputs.pop_front());
            end else begin
                expected_valid = 0;
            end

            if (observed_valid !== expected_valid) begin
                fail(n, $sformatf("eq_valid %0b, expected %0b", observed_valid, expected_valid));
            end
            if (observed_index !== expected_index) begin
                fail(n, $sformatf("eq_index %0d, expected %0d", observed_index, expected_index));
            end
            if (observed_data !== expected_data) begin
                fail(n, $sformatf("eq_data %012h, expected %012h (word %0d, valid %0b)",
                                  observed_data, expected_data, expected_index, expected_valid));
            end
        endfunction

    endclass

    // ========================================================================
    // Ring domain
    // ========================================================================
    typedef struct {
        bit [7:0] data;
        bit       known;
        int       tag;
        int       position;
    } ring_slot_t;

    typedef struct {
        int        tag;
        bit [7:0]  bytes[4];
        bit        data_known;
        bit        has_alternative;
        bit [15:0] alternative;
    } ring_response_t;

    class tieq_ring_model;

        string name;
        int    error_count;
        int    reports;
        bit    checking;

        // frame input
        bit       need_gap;
        int       count;
        bit [7:0] frame[4];
        int       frame_tag;
        int       execute_edge;

        // output schedule
        ring_slot_t     schedule[int];

        // registers
        bit [15:0] control;
        bit [15:0] tap_addr;
        bit [15:0] tap_data;
        bit        busy;
        bit        done;
        bit        error;
        int        refused;
        bit        tap_data_unknown;
        bit        refused_unknown;

        // tap access
        bit        access_pending;
        bit        access_write;
        bit [8:0]  access_address;
        bit [15:0] access_data;
        int        access_expect_error;
        int        core_ready_view;

        // what the last edge expected, for the bench's response collector
        bit        slot_valid;
        int        slot_tag;
        int        slot_position;
        ring_response_t response_of[int];

        // events for the bench
        bit        event_control;
        bit        event_command;
        bit        event_reset;
        int        executed_frames;

        function new(string model_name = "ring");
            name        = model_name;
            error_count = 0;
            reports     = 0;
            checking    = 0;
            core_ready_view = UNKNOWN;
            reset_state();
        endfunction

        function void fail(int at_edge, string text);
            error_count++;
            if (reports < 40) begin
                reports++;
                $display("MISMATCH %s edge %0d: %s", name, at_edge, text);
            end
        endfunction

        function void reset_state();
            need_gap         = 1;
            count            = 0;
            execute_edge     = -1;
            schedule.delete();
            slot_valid       = 0;
            control          = 16'h0081;
            tap_addr         = 16'h0000;
            tap_data         = 16'h0000;
            busy             = 0;
            done             = 0;
            error            = 0;
            refused          = 0;
            tap_data_unknown = 0;
            refused_unknown  = 0;
            access_pending   = 0;
        endfunction

        // --------------------------------------------------------------------
        // Tap access completion, as the bench observed it through TAP_CMD
        // --------------------------------------------------------------------
        function void complete(bit with_error, int at_edge);
            if (!access_pending) return;
            if (access_expect_error != UNKNOWN && access_expect_error != int'(with_error)) begin
                fail(at_edge, $sformatf("tap %s ended with ERROR %0b, expected %0b",
                                        access_write ? "write" : "read", with_error, access_expect_error));
            end
            access_pending  = 0;
            busy            = 0;
            done            = 1;
            error           = with_error;
            refused_unknown = 0;
            if (with_error) refused++;
            if (!access_write && !with_error) tap_data_unknown = 1;
        endfunction

        function void set_tap_data(bit [15:0] value);
            tap_data         = value;
            tap_data_unknown = 0;
        endfunction

        // --------------------------------------------------------------------
        // Frame execution
        // --------------------------------------------------------------------
        function void execute(int at_edge);
            bit [3:0]  node;
            bit        response;
            bit [2:0]  operation;
            bit [7:0]  address;
            bit [15:0] data;
            bit [15:0] result;
            bit        known;
            bit        bad;
            bit        has_alternative;
            bit [15:0] alternative;
            ring_response_t record;

            node      = frame[0][7:4];
            response  = frame[0][3];
            operation = frame[0][2:0];
            address   = frame[1];
            data      = {frame[2], frame[3]};
            result    = 16'h0000;
            known     = 1;
            bad       = 0;
            has_alternative = 0;
            alternative = 16'h0000;
            executed_frames++;

            record.tag = frame_tag;
            if (node == RING_NODE && !response && (operation == 3'd1 || operation == 3'd2)) begin
                if (operation == 3'd1) begin
                    case (address)
                        REG_CONTROL:   result = control;
                        REG_TAP_ADDR:  result = tap_addr;
                        REG_TAP_DATA:  begin result = tap_data; known = !tap_data_unknown; end
                        REG_TAP_CMD:   begin result = {13'd0, error, done, busy}; known = !access_pending; end
                        REG_STATUS,
                        REG_ACCEPTED,
                        REG_APPLIED,
                        REG_DROPPED,
                        REG_DISCARDED: known = 0;
                        REG_REFUSED:   begin result = 16'(refused); known = !refused_unknown; end
                        default:       bad = 1;
                    endcase
                end else begin
                    bit [15:0] mask;
                    mask = 16'hFFFF;
                    case (address)
                        REG_CONTROL: begin
                            mask          = 16'h00F1;
                            control       = data & mask;
                            event_control = 1;
                        end
                        REG_TAP_ADDR: begin
                            mask     = 16'h01FF;
                            tap_addr = data & mask;
                        end
                        REG_TAP_DATA: begin
                            tap_data         = data;
                            tap_data_unknown = 0;
                        end
                        REG_TAP_CMD: begin
                            mask = 16'h0003;
                            command(data, at_edge);
                        end
                        default: bad = 1;
                    endcase
                    result = data;
                    if (!bad && (data & mask) != data) begin
                        known           = 0;
                        has_alternative = 1;
                        alternative     = data & mask;
                    end
                end
                if (bad) begin
                    operation = 3'd7;
                    result    = 16'h0000;
                    known     = 1;
                    has_alternative = 0;
                end
                record.bytes[0] = {RING_NODE, 1'b1, operation};
                record.bytes[1] = address;
                record.bytes[2] = result[15:8];
                record.bytes[3] = result[7:0];
            end else begin
                record.bytes[0] = frame[0];
                record.bytes[1] = frame[1];
                record.bytes[2] = frame[2];
                record.bytes[3] = frame[3];
            end
            record.data_known      = known;
            record.has_alternative = has_alternative;
            record.alternative     = alternative;
            response_of[frame_tag] = record;
            for (int k = 0; k < 4; k++) begin
                schedule[at_edge + 1 + k] = '{data: record.bytes[k], known: (k < 2) || known,
                                              tag: frame_tag, position: k};
            end
        endfunction

        function void command(bit [15:0] data, int at_edge);
            if (busy) begin
                refused++;
                return;
            end
            if (data != 16'd1 && data != 16'd2) return;
            access_write   = (data == 16'd2);
            access_address = tap_addr[8:0];
            access_data    = tap_data;
            if (core_ready_view == 0) begin
                busy  = 0;
                done  = 1;
                error = 1;
                refused++;
                return;
            end
            if (core_ready_view == UNKNOWN) begin
                $display("BENCH DESIGN %s edge %0d: tap command while core ready is changing", name, at_edge);
                error_count++;
            end
            busy                = 1;
            done                = 0;
            error               = 0;
            access_pending      = 1;
            access_expect_error = 0;
            event_command       = 1;
        endfunction

        // --------------------------------------------------------------------
        // One ring edge
        // --------------------------------------------------------------------
        function void step(int r, bit early_reset, bit ring_reset, bit in_valid, bit [7:0] in_data, int in_tag,
                           bit observed_valid, bit [7:0] observed_data);
            bit       expected_valid;
            bit [7:0] expected_data;
            bit       data_known;

            if (ring_reset) begin
                bit was_pending;
                was_pending = access_pending;
                reset_state();
                // the core still completes an access it had taken, and its acknowledge holds back the next one
                access_pending      = was_pending;
                access_expect_error = UNKNOWN;
                checking    = 1;
                event_reset = 1;
                if (observed_valid !== 1'b0 || observed_data !== 8'h00) begin
                    fail(r, $sformatf("ring_out not idle in ring reset (valid %0b data %02h)", observed_valid, observed_data));
                end
                return;
            end
            if (!checking) return;

            if (execute_edge == r) begin
                execute(r);
                execute_edge = -1;
            end

            if (in_valid) begin
                if (!need_gap && count < 4) begin
                    frame[count] = in_data;
                    count++;
                    if (count == 4) begin
                        execute_edge = r + 1;
                        frame_tag    = in_tag;
                    end
                end
            end else begin
                count    = 0;
                need_gap = 0;
            end

            slot_valid = 0;
            if (schedule.exists(r)) begin
                slot_valid     = 1;
                slot_tag       = schedule[r].tag;
                slot_position  = schedule[r].position;
                expected_valid = 1;
                expected_data  = schedule[r].data;
                data_known     = schedule[r].known;
                schedule.delete(r);
            end else begin
                expected_valid = 0;
                expected_data  = 8'h00;
                data_known     = 1;
            end
            if (early_reset) begin
                expected_valid = 0;
                data_known     = 0;
            end

            if (observed_valid !== expected_valid) begin
                fail(r, $sformatf("ring_out_valid %0b, expected %0b", observed_valid, expected_valid));
            end
            if (data_known && observed_data !== expected_data) begin
                fail(r, $sformatf("ring_out_data %02h, expected %02h", observed_data, expected_data));
            end
        endfunction

    endclass

endpackage
