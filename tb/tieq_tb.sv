// ============================================================================
// tieq_tb.sv   self-checking top-level testbench of tieq
// ============================================================================

`timescale 1ns/1ps

module tieq_tb;

    import tieq_model_pkg::*;

    // ========================================================================
    // Clocks, resets and ports
    // ========================================================================
    real         period_ns;
    string       test;
    logic        clk;
    logic        ring_clk;
    logic        rst_n;
    logic        ring_rst_n;

    logic        ring_in_valid;
    logic [7:0]  ring_in_data;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic        adc_valid;
    logic        adc_sync;
    logic [39:0] adc_data;
    logic        eq_valid;
    logic [13:0] eq_index;
    logic [47:0] eq_data;
    logic        err_valid;
    logic [9:0]  err_i;
    logic [9:0]  err_q;
    logic [15:0] err_index;
    logic [9:0]  err_phase;
    logic        err_ready;
    logic        scan_en;
    logic        test_mode;
    logic [31:0] scan_in;
    logic [31:0] scan_out;

    tieq dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .adc_valid      (adc_valid),
        .adc_sync       (adc_sync),
        .adc_data       (adc_data),
        .eq_valid       (eq_valid),
        .eq_index       (eq_index),
        .eq_data        (eq_data),
        .err_valid      (err_valid),
        .err_i          (err_i),
        .err_q          (err_q),
        .err_index      (err_index),
        .err_phase      (err_phase),
        .err_ready      (err_ready),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ring clock, offset so that its edges drift across the core clock
    initial begin
        ring_clk = 1'b0;
        #3.37;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Models and bench state
    // ========================================================================
    tieq_core_model core;
    tieq_ring_model ring;

    int  bench_errors;
    int  core_edge;
    int  ring_edge;
    bit  core_stage1;
    bit  core_stage2;
    bit  core_stage3;
    bit  ring_stage1;
    bit  ring_stage2;
    bit  ring_stage3;

    // core ready as the ring side should see it
    bit  core_ready_level;
    real core_ready_changed;
    real ring_released;

    // stale status copies after a core reset alone
    bit  status_stale;

    initial begin
        core               = new("core");
        ring               = new("ring");
        bench_errors       = 0;
        core_edge          = 0;
        ring_edge          = 0;
        core_stage1        = 1;
        core_stage2        = 1;
        core_stage3        = 1;
        ring_stage1        = 1;
        ring_stage2        = 1;
        ring_stage3        = 1;
        core_ready_level   = 0;
        core_ready_changed = 0.0;
        ring_released      = 0.0;
        status_stale       = 0;
    end

    function automatic void bench_fail(string text);
        bench_errors++;
        if (bench_errors < 40) $display("MISMATCH bench at %0t: %s", $time, text);
    endfunction

    // ========================================================================
    // ADC driver
    // ========================================================================
    bit adc_enable;
    int adc_gap_percent;
    int adc_spurious_percent;
    int adc_since_sync;
    bit adc_sync_on_init;

    initial begin
        adc_enable           = 1;
        adc_gap_percent      = 0;
        adc_spurious_percent = 0;
        adc_since_sync       = 11;
        adc_sync_on_init     = 0;
        adc_valid            = 1'b0;
        adc_sync             = 1'b0;
        adc_data             = '0;
    end

    function automatic void drive_adc();
        bit        valid;
        bit        sync;
        bit [39:0] data;
        valid = adc_enable && ($urandom_range(99) >= adc_gap_percent);
        for (int j = 0; j < 4; j++) data[10*j +: 10] = 10'($urandom);
        if (valid) begin
            adc_since_sync++;
            if (adc_since_sync >= 16) begin
                sync           = 1;
                adc_since_sync = 0;
            end else begin
                sync = core.aligned && ($urandom_range(99) < adc_spurious_percent);
            end
        end else begin
            sync = 1'($urandom);
        end
        adc_valid <= valid;
        adc_sync  <= sync;
        adc_data  <= data;
    endfunction

    // Drives a sync word into the first cycle after initialization, as soon as err_ready shows its end.
    always @(negedge clk) begin
        if (adc_sync_on_init && core.checking && core.initializing && core_stage3 && err_ready === 1'b1) begin
            adc_valid       <= 1'b1;
            adc_sync        <= 1'b1;
            adc_since_sync   = 0;
            adc_sync_on_init = 0;
        end
    end

    // ========================================================================
    // Error driver
    // ========================================================================
    typedef struct {
        int        target;
        bit [15:0] index;
        int        err_i;
        int        err_q;
        int        phase;
        bit        late_index;
        int        late_lane_phase;
        int        late_age;
    } planned_error_t;

    planned_error_t plan[$];
    planned_error_t current_error;
    bit             presenting;
    bit             force_zero;
    bit             demod_enable;
    int             demod_every;
    int             demod_delay;
    int             demod_amplitude;
    int             demod_skip;
    int             demod_count;
    int             carrier_phase;
    int             taken_errors;

    initial begin
        presenting      = 0;
        force_zero      = 0;
        demod_enable    = 0;
        demod_every     = 4;
        demod_delay     = 250;
        demod_amplitude = 200;
        demod_skip      = 0;
        demod_count     = 0;
        carrier_phase   = 0;
        taken_errors    = 0;
        err_valid       = 1'b0;
        err_i           = '0;
        err_q           = '0;
        err_index       = '0;
        err_phase       = '0;
    end

    function automatic int random_signed(int amplitude);
        return int'($urandom_range(2 * amplitude)) - amplitude;
    endfunction

    function automatic void plan_error(int target, bit [15:0] index, int amplitude, bit late_index = 0);
        planned_error_t item;
        int             position;
        carrier_phase = (carrier_phase + 397) % 1024;
        item = '{target: target, index: index, err_i: random_signed(amplitude), err_q: random_signed(amplitude),
                 phase: carrier_phase, late_index: late_index, late_lane_phase: -1, late_age: 0};
        position = plan.size();
        while (position > 0 && plan[position - 1].target > target) position--;
        plan.insert(position, item);
    endfunction

    // Plans an error for a phase whose word is chosen when it is presented, so that its age is known.
    function automatic void plan_phase_error(int target, int phase, int age, int amplitude);
        plan_error(target, {14'd0, 2'(phase % 4)}, amplitude);
        foreach (plan[k]) begin
            if (plan[k].target == target && plan[k].late_lane_phase < 0 && plan[k].index == {14'd0, 2'(phase % 4)}) begin
                plan[k].late_lane_phase = phase / 4;
                plan[k].late_age        = age;
            end
        end
    endfunction

    function automatic void drive_error(bit transferred);
        if (transferred) begin
            presenting = 0;
            taken_errors++;
        end
        if (!presenting && plan.size() > 0 && plan[0].target <= core_edge + 1) begin
            current_error = plan.pop_front();
            if (current_error.late_index) begin
                current_error.index = {14'(core.newest_word() - 6), current_error.index[1:0]};
            end
            if (current_error.late_lane_phase >= 0) begin
                current_error.index = {14'(word_of_lane_phase(current_error.late_lane_phase, current_error.late_age)),
                                       current_error.index[1:0]};
            end
            if (force_zero || (core.frozen == UNKNOWN && core.history_count + 40 >= HISTORY_WORDS)) begin
                current_error.err_i = 0;
                current_error.err_q = 0;
            end
            presenting = 1;
        end
        if (presenting) begin
            err_valid <= 1'b1;
            err_i     <= 10'(current_error.err_i);
            err_q     <= 10'(current_error.err_q);
            err_index <= current_error.index;
            err_phase <= 10'(current_error.phase);
        end else begin
            err_valid <= 1'b0;
            err_i     <= 10'($urandom);
            err_q     <= 10'($urandom);
            err_index <= 16'($urandom);
            err_phase <= 10'($urandom);
        end
    endfunction

    function automatic bit errors_idle();
        return !presenting && plan.size() == 0;
    endfunction

    // ========================================================================
    // Error groups of the history-reach test
    // ========================================================================
    bit reach_enable;
    int reach_base;
    localparam int REACH_GROUPS = 17;
    int reach_delay   [REACH_GROUPS] = '{250, 250, 250, 250, 250, 250, 250, 250, 250, 256, 255, 258, 259, 5, 6, 250, 0};
    int reach_members [REACH_GROUPS] = '{1, 2, 2, 2, 3, 3, 3, 4, 4, 2, 2, 1, 1, 1, 1, 8, 1};
    int reach_offsets [REACH_GROUPS][8] = '{
        '{0, 0, 0, 0, 0, 0, 0, 0},
        '{0, 3, 0, 0, 0, 0, 0, 0},
        '{0, 2, 0, 0, 0, 0, 0, 0},
        '{0, 1, 0, 0, 0, 0, 0, 0},
        '{0, 2, 4, 0, 0, 0, 0, 0},
        '{0, 1, 3, 0, 0, 0, 0, 0},
        '{0, 1, 2, 0, 0, 0, 0, 0},
        '{0, 1, 2, 4, 0, 0, 0, 0},
        '{0, 1, 2, 3, 0, 0, 0, 0},
        '{0, 1, 0, 0, 0, 0, 0, 0},
        '{0, 1, 0, 0, 0, 0, 0, 0},
        '{0, 0, 0, 0, 0, 0, 0, 0},
        '{0, 0, 0, 0, 0, 0, 0, 0},
        '{0, 0, 0, 0, 0, 0, 0, 0},
        '{0, 0, 0, 0, 0, 0, 0, 0},
        '{0, 1, 2, 3, 4, 5, 6, 7},
        '{0, 0, 0, 0, 0, 0, 0, 0}
    };

    initial reach_enable = 0;

    // ========================================================================
    // Core clock monitor
    // ========================================================================
    adc_word_t recorded_adc;
    bit        recorded_taken;
    error_t    recorded_error;
    bit        recorded_early;
    bit        recorded_reset;

    function automatic void after_core_step(int n);
        bit level;

        // core ready level for the ring side
        level = core.checking && !core.initializing && core.last_reset_edge != n;
        if (level != core_ready_level) begin
            core_ready_level   = level;
            core_ready_changed = $realtime;
        end

        if (eq_valid !== 1'b1 || !core.checking) return;

        // ADC port to corrected output
        if (core.newest_word() >= 0 && 14'(core.newest_word()) == eq_index) begin
            assert (n - core.word_edges[core.newest_word()] <= 7)
                else $error("word %0d left %0d cycles after its port edge", eq_index, n - core.word_edges[core.newest_word()]);
        end

        // demodulator errors for corrected words
        if (demod_enable && (int'(eq_index) % demod_every) == 0) begin
            demod_count++;
            if (demod_skip == 0 || (demod_count % demod_skip) != 0) begin
                plan_error(n + demod_delay, {eq_index, 2'($urandom)}, demod_amplitude);
            end
        end

        // History-reach groups. Each error is planned two words ahead so that latencies of 0 and 1 can be met.
        if (reach_enable && int'(eq_index) + 2 >= reach_base) begin
            int group;
            int position;
            group    = (int'(eq_index) + 2 - reach_base) / 64;
            position = (int'(eq_index) + 2 - reach_base) % 64 - 8;
            if (group < REACH_GROUPS) begin
                for (int k = 0; k < reach_members[group]; k++) begin
                    if (reach_offsets[group][k] == position) begin
                        plan_error(n + 2 + reach_delay[group], {eq_index + 14'd2, 2'($urandom)}, 250);
                    end
                end
            end
        end
    endfunction

    always @(posedge clk) begin
        if (core_edge > 0) begin
            core.step(core_edge - 1, recorded_early, recorded_reset, recorded_adc, recorded_taken, recorded_error,
                      err_ready, eq_valid, eq_index, eq_data);
            after_core_step(core_edge - 1);
        end

        recorded_early = !core_stage2;
        recorded_reset = !core_stage3;
        recorded_adc   = '{valid: adc_valid, sync: adc_sync, data: adc_data};
        recorded_taken = (err_valid === 1'b1) && (err_ready === 1'b1);
        recorded_error = '{take_edge: core_edge, index: err_index, err_i: int'($signed(err_i)),
                           err_q: int'($signed(err_q)), phase: int'(err_phase)};

        // no transfer while the core logic is in reset
        if (core.checking || recorded_reset) begin
            assert (!(recorded_reset && err_ready === 1'b1))
                else $error("err_ready high while the core logic is in reset (edge %0d)", core_edge);
        end

        core_stage3 = core_stage2;
        core_stage2 = core_stage1;
        core_stage1 = rst_n;

        drive_adc();
        drive_error(recorded_taken);
        core_edge++;
    end

    // ========================================================================
    // Ring driver and monitor
    // ========================================================================
    typedef struct {
        bit       valid;
        bit [7:0] data;
        int       tag;
    } ring_byte_t;

    ring_byte_t ring_queue[$];
    int         driven_tag;
    int         next_tag;
    bit         recorded_ring_early;
    bit         recorded_ring_reset;
    bit         recorded_in_valid;
    bit [7:0]   recorded_in_data;
    int         recorded_in_tag;
    bit [7:0]   collected[int][4];
    bit [15:0]  ring_result[int];
    bit [7:0]   ring_header[int];

    initial begin
        driven_tag    = -1;
        next_tag      = 1;
        ring_in_valid = 1'b0;
        ring_in_data  = 8'h00;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        scan_in       = '0;
        rst_n         = 1'b0;
        ring_rst_n    = 1'b0;
    end

    function automatic int ring_ready_view();
        if ($realtime - core_ready_changed < 80.0) return UNKNOWN;
        if ($realtime - ring_released < 80.0) return UNKNOWN;
        return core_ready_level ? 1 : 0;
    endfunction

    function automatic void ring_events();
        if (ring.event_control) begin
            bit       freeze;
            bit [3:0] step;
            ring.event_control = 0;
            freeze = ring.control[0];
            step   = ring.control[7:4];
            core.ring_freeze = freeze;
            core.ring_step   = step;
            if (core.frozen == 0 && freeze == 0 && core.step_size != step) begin
                core.design_fail(core_edge, "STEP changed while adaptation runs");
            end
            if (core.frozen != UNKNOWN && core.frozen != int'(freeze)) core.freeze_unknown(core_edge);
        end
        if (ring.event_command) begin
            int phase;
            int tap;
            ring.event_command = 0;
            phase = int'(ring.access_address[8:3]);
            tap   = int'(ring.access_address[2:0]);
            if (!ring.access_write) begin
                core.tap_read_begin(phase, tap, core_edge);
            end else if (core.frozen == 1) begin
                core.tap_write_begin(phase, tap, int'(ring.access_data), core_edge);
            end else if (core.frozen == 0) begin
                ring.access_expect_error = 1;
            end else begin
                core.design_fail(core_edge, "tap write while the freeze state is unknown");
            end
        end
        if (ring.event_reset) begin
            ring.event_reset = 0;
            ring_released    = $realtime;
            core.ring_freeze = 1;
            core.ring_step   = 8;
            if (core.frozen == 0) core.freeze_unknown(core_edge);
        end
    endfunction

    always @(posedge ring_clk) begin
        if (ring_edge > 0) begin
            ring.core_ready_view = ring_ready_view();
            ring.step(ring_edge - 1, recorded_ring_early, recorded_ring_reset, recorded_in_valid, recorded_in_data,
                      recorded_in_tag, ring_out_valid, ring_out_data);
            ring_events();
            if (ring.slot_valid) begin
                collected[ring.slot_tag][ring.slot_position] = ring_out_data;
                if (ring.slot_position == 3 && ring.response_of.exists(ring.slot_tag)) begin
                    ring_response_t record;
                    bit [15:0]      value;
                    record = ring.response_of[ring.slot_tag];
                    value  = {collected[ring.slot_tag][2], collected[ring.slot_tag][3]};
                    if (record.has_alternative && value != {record.bytes[2], record.bytes[3]} &&
                        value != record.alternative) begin
                        bench_fail($sformatf("write response data %04h, expected %02h%02h or %04h", value,
                                             record.bytes[2], record.bytes[3], record.alternative));
                    end
                    ring_result[ring.slot_tag] = value;
                    ring_header[ring.slot_tag] = collected[ring.slot_tag][0];
                    collected.delete(ring.slot_tag);
                    ring.response_of.delete(ring.slot_tag);
                end
            end
        end

        recorded_ring_early = !ring_stage2;
        recorded_ring_reset = !ring_stage3;
        recorded_in_valid   = (ring_in_valid === 1'b1);
        recorded_in_data    = ring_in_data;
        recorded_in_tag     = driven_tag;

        // no frame leaves while the ring logic is in reset
        if (ring.checking || recorded_ring_reset) begin
            assert (!(recorded_ring_reset && ring_out_valid === 1'b1))
                else $error("ring_out_valid high while the ring logic is in reset (ring edge %0d)", ring_edge);
        end

        ring_stage3 = ring_stage2;
        ring_stage2 = ring_stage1;
        ring_stage1 = ring_rst_n;

        if (ring_queue.size() > 0) begin
            ring_byte_t item;
            item = ring_queue.pop_front();
            ring_in_valid <= item.valid;
            ring_in_data  <= item.valid ? item.data : 8'($urandom);
            driven_tag     = item.tag;
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data  <= 8'($urandom);
            driven_tag     = -1;
        end
        ring_edge++;
    end

    // ========================================================================
    // Ring transactions
    // ========================================================================
    task automatic ring_idle(int cycles);
        for (int k = 0; k < cycles; k++) ring_queue.push_back('{valid: 0, data: 8'h00, tag: -1});
    endtask

    task automatic ring_bytes(bit [7:0] bytes[$], output int tag);
        tag = next_tag++;
        foreach (bytes[k]) ring_queue.push_back('{valid: 1, data: bytes[k], tag: (k == 3) ? tag : -1});
        ring_queue.push_back('{valid: 0, data: 8'h00, tag: -1});
    endtask

    task automatic ring_wait(int tag, output bit [15:0] data, output bit [7:0] header);
        int waited;
        waited = 0;
        while (!ring_result.exists(tag)) begin
            @(posedge ring_clk);
            waited++;
            if (waited > 400) begin
                bench_fail($sformatf("no ring response for frame %0d", tag));
                data   = 16'h0000;
                header = 8'h00;
                return;
            end
        end
        data   = ring_result[tag];
        header = ring_header[tag];
        ring_result.delete(tag);
        ring_header.delete(tag);
    endtask

    task automatic ring_frame(bit [7:0] b0, bit [7:0] b1, bit [7:0] b2, bit [7:0] b3,
                              output bit [15:0] data, output bit [7:0] header);
        bit [7:0] bytes[$];
        int       tag;
        bytes = '{b0, b1, b2, b3};
        ring_bytes(bytes, tag);
        ring_wait(tag, data, header);
    endtask

    task automatic ring_read(bit [7:0] address, output bit [15:0] data);
        bit [7:0] header;
        ring_frame({RING_NODE, 1'b0, 3'd1}, address, 8'h00, 8'h00, data, header);
    endtask

    task automatic ring_write(bit [7:0] address, bit [15:0] data);
        bit [15:0] echo;
        bit [7:0]  header;
        ring_frame({RING_NODE, 1'b0, 3'd2}, address, data[15:8], data[7:0], echo, header);
    endtask

    // ========================================================================
    // Status, settings and counters
    // ========================================================================
    task automatic read_status(output bit [15:0] status);
        int view;
        ring_read(REG_STATUS, status);
        view = ring_ready_view();
        if (status[15:4] != 0) bench_fail($sformatf("STATUS 0x%04h has unlisted bits set", status));
        if (view != UNKNOWN && status[0] != view[0]) begin
            bench_fail($sformatf("STATUS.CORE_READY %0b, expected %0d", status[0], view));
        end
        if (status_stale && status[0] && !status[3]) status_stale = 0;
        if (status_stale && core_ready_level && $realtime - core_ready_changed > 1000.0) status_stale = 0;
    endtask

    // FREEZE has reached the core once a fresh status copy shows it.
    task automatic confirm_frozen(bit value);
        bit [15:0] status;
        for (int k = 0; k < 200; k++) begin
            read_status(status);
            if (status[0] && status[2] && !status_stale && status[1] == value) begin
                core.freeze_known(value, core.ring_step, core_edge);
                return;
            end
        end
        bench_fail($sformatf("STATUS.FROZEN never showed %0b", value));
    endtask

    // Errors that cross the change carry no step, because the setting reaches the core at an unknown edge.
    task automatic set_control(bit freeze, bit [3:0] step);
        bit zero_before;
        zero_before = force_zero;
        force_zero  = 1;
        wait_core(8);
        ring_write(REG_CONTROL, {8'h00, step, 3'b000, freeze});
        if (core.frozen == UNKNOWN) confirm_frozen(freeze);
        force_zero = zero_before;
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_errors_done();
        while (!errors_idle()) @(posedge clk);
        wait_core(40);
    endtask

    task automatic check_quiet();
        bit [15:0] accepted;
        bit [15:0] applied;
        bit [15:0] dropped;
        bit [15:0] discarded;
        bit [15:0] refused;
        bit [15:0] status;
        bit [15:0] expected;
        string     text;
        while (core_edge - core.last_counter_change < 300 || core_edge - core.last_status_change < 300) begin
            @(posedge clk);
        end
        ring_read(REG_ACCEPTED, accepted);
        ring_read(REG_APPLIED, applied);
        ring_read(REG_DROPPED, dropped);
        ring_read(REG_DISCARDED, discarded);
        ring_read(REG_REFUSED, refused);
        read_status(status);
        if (!core.counters_match(accepted, applied, dropped, discarded, core_edge, text)) begin
            bench_fail({"counters: ", text});
        end else begin
            $display("counters at edge %0d: %s", core_edge, text);
        end
        expected = {12'd0, core.filled(), core.aligned, core.frozen == 1, 1'b1};
        if (core.frozen != UNKNOWN && status != expected) begin
            bench_fail($sformatf("STATUS 0x%04h, expected 0x%04h", status, expected));
        end
    endtask

    // ========================================================================
    // Tap access
    // ========================================================================
    task automatic tap_command(bit [15:0] command, int phase, int tap);
        ring_write(REG_TAP_ADDR, {7'd0, 6'(phase), 3'(tap)});
        ring_write(REG_TAP_CMD, command);
    endtask

    // Writes TAP_CMD and returns as soon as the node has executed it, before its response leaves.
    task automatic tap_command_now(bit [15:0] command, int phase, int tap);
        bit [7:0] bytes[$];
        int       tag;
        int       executed;
        ring_write(REG_TAP_ADDR, {7'd0, 6'(phase), 3'(tap)});
        executed = ring.executed_frames;
        bytes = '{{RING_NODE, 1'b0, 3'd2}, REG_TAP_CMD, command[15:8], command[7:0]};
        ring_bytes(bytes, tag);
        while (ring.executed_frames == executed) @(posedge ring_clk);
    endtask

    // polls TAP_CMD until the access ends and returns the status
    task automatic tap_poll(output bit [15:0] status, input int limit = 400);
        for (int k = 0; k < limit; k++) begin
            ring_read(REG_TAP_CMD, status);
            if (status == 16'h0001) continue;
            if (status != 16'h0002 && status != 16'h0006) begin
                bench_fail($sformatf("TAP_CMD reads 0x%04h during an access", status));
            end
            ring.complete(status[2], ring_edge);
            return;
        end
        bench_fail("tap access never completed");
        status = 16'h0001;
    endtask

    task automatic tap_read(int phase, int tap, output bit [15:0] value);
        bit [15:0] status;
        tap_command(16'd1, phase, tap);
        tap_poll(status);
        value = 16'h0000;
        if (status == 16'h0002) begin
            ring_read(REG_TAP_DATA, value);
            void'(core.tap_read_end(int'($signed(value)), core_edge));
            ring.set_tap_data(value);
        end else begin
            bench_fail($sformatf("tap read of phase %0d tap %0d ended with ERROR", phase, tap));
            core.tap_read_abandon();
        end
    endtask

    task automatic tap_write(int phase, int tap, bit [15:0] value, bit expect_error = 0);
        bit [15:0] status;
        ring_write(REG_TAP_DATA, value);
        tap_command(16'd2, phase, tap);
        tap_poll(status);
        if (status[2] != expect_error) begin
            bench_fail($sformatf("tap write of phase %0d tap %0d ended with 0x%04h", phase, tap, status));
        end
        if (status == 16'h0002) core.tap_write_end(core_edge);
    endtask

    // reads every tap of a phase while frozen and compares it with the model
    task automatic check_phase(int phase);
        bit [15:0] value;
        for (int t = 0; t < TAPS; t++) tap_read(phase, t, value);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    task automatic pulse_core_reset(int hold);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        core_ready_changed = $realtime;
        status_stale = 1;
        repeat (hold) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
    endtask

    task automatic assert_core_reset();
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        core_ready_changed = $realtime;
        status_stale = 1;
    endtask

    task automatic release_core_reset();
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
    endtask

    task automatic assert_ring_reset();
        @(posedge ring_clk);
        #3.0;
        ring_rst_n = 1'b0;
    endtask

    // Releases 3 ns after a ring edge, so the bytes queued next are taken from the second edge on.
    task automatic release_ring_reset();
        @(posedge ring_clk);
        #3.0;
        ring_rst_n = 1'b1;
    endtask

    task automatic wait_ready();
        int waited;
        waited = 0;
        while (core.initializing || !core.aligned || core.output_words == 0) begin
            @(posedge clk);
            waited++;
            if (waited > 2000) begin
                bench_fail("core never became ready after reset");
                return;
            end
        end
    endtask

    task automatic start_up();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        #3.0;
        ring_rst_n = 1'b1;
        repeat (20) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        wait_ready();
    endtask

    task automatic wait_filled(int extra);
        while (!core.filled()) @(posedge clk);
        wait_core(extra);
    endtask

    // ========================================================================
    // Planned errors for a lane phase
    // ========================================================================
    // an already corrected word of lane phase q, at least age words old
    function automatic int word_of_lane_phase(int lane_phase, int age);
        int newest;
        int word;
        newest = core.newest_word() - age;
        word   = newest - (((newest - lane_phase) % 16) + 16) % 16;
        return word;
    endfunction

    function automatic bit [15:0] index_of(int word, int lane);
        return {14'(word), 2'(lane)};
    endfunction

    // ========================================================================
    // Tests
    // ========================================================================
    task automatic test_workload();
        int        start_edge;
        int        start_words;
        int        start_applied;
        int        words;
        int        updates;
        bit [15:0] value;
        start_up();
        set_control(0, 4);
        demod_delay     = 250;
        demod_every     = 4;
        demod_amplitude = 300;
        demod_enable    = 1;
        wait_filled(600);

        // measured window, with no ring tap traffic
        start_edge    = core_edge;
        start_words   = core.output_words;
        start_applied = core.applied;
        wait_core(16000);
        words   = core.output_words - start_words;
        updates = core.applied - start_applied;
        $display("FIGURE samples_per_cycle %0.3f", 4.0 * real'(words) / real'(core_edge - start_edge));
        $display("FIGURE phase_updates_per_kcycle %0.1f", 1000.0 * real'(updates) / real'(core_edge - start_edge));
        $display("FIGURE phase_updates_per_second %0.4g", real'(updates) / (real'(core_edge - start_edge) * period_ns * 1.0e-9));

        demod_enable = 0;
        wait_errors_done();
        check_quiet();
        set_control(1, 4);
        check_phase(5);
        tap_read(44, 3, value);
        tap_read(63, 0, value);
    endtask

    task automatic test_core_reset();
        bit [15:0] status;
        bit [15:0] value;
        bit [15:0] refused;
        int        pre_reset_taken;
        start_up();
        set_control(0, 3);
        demod_delay     = 100;
        demod_every     = 4;
        demod_amplitude = 200;
        demod_enable    = 1;
        wait_filled(400);

        // A tap read under full-rate errors. The errors carry no step, because the read may delay an update.
        force_zero = 1;
        wait_core(8);
        tap_command_now(16'd1, 17, 3);

        // core reset in mid-traffic, old errors still arriving
        ring.access_expect_error = 1;
        adc_sync_on_init = 1;
        adc_since_sync   = 7;
        assert_core_reset();
        demod_enable = 0;
        pre_reset_taken = taken_errors;
        tap_poll(status);
        core.tap_read_abandon();
        force_zero = 0;
        if (status != 16'h0006) bench_fail($sformatf("tap read across a core reset ended with 0x%04h", status));

        // command while core ready is low
        wait_core(100);
        ring_write(REG_TAP_CMD, 16'd1);
        ring_read(REG_TAP_CMD, status);
        if (status != 16'h0006) bench_fail($sformatf("tap command in core reset gave 0x%04h", status));
        read_status(status);
        release_core_reset();
        wait_ready();
        $display("FIGURE init_cycles %0d", core.init_cycles);
        if (core.word_zero_edge != core.init_end_edge + 1) begin
            bench_fail($sformatf("word 0 at port edge %0d, the sync word of the first cycle after initialization was at %0d",
                                 core.word_zero_edge, core.init_end_edge + 1));
        end

        // ring access as soon as core ready shows
        do read_status(status); while (!status[0]);
        while (ring_ready_view() != 1) @(posedge clk);
        tap_read(17, 3, value);
        if (value != 16'h4000) bench_fail($sformatf("tap after initialization 0x%04h", value));
        tap_read(17, 2, value);
        confirm_frozen(0);
        $display("pre-reset errors taken after the reset: %0d", taken_errors - pre_reset_taken);

        demod_enable = 1;
        wait_filled(1200);
        demod_enable = 0;
        wait_errors_done();
        check_quiet();
        ring_read(REG_REFUSED, refused);
        if (refused != 16'd2) bench_fail($sformatf("REFUSED %0d, expected 2", refused));
        if (core.ghosts_may_apply != 0) bench_fail("errors from before the reset could have been applied");
    endtask

    task automatic test_ring_reset();
        bit [15:0] status;
        bit [15:0] value;
        bit [7:0]  bytes[$];
        int        tag;
        start_up();
        set_control(0, 3);
        demod_delay     = 60;
        demod_every     = 4;
        demod_amplitude = 200;
        demod_enable    = 1;
        wait_filled(300);

        // Errors carry no step from here, because the freeze that follows reaches the core at an unknown edge.
        force_zero = 1;
        wait_core(8);
        ring_write(REG_TAP_ADDR, {7'd0, 6'd33, 3'd3});

        // The ring reset pin falls as the command's last byte goes out, so the request drops two ring edges
        // after the node executes it, while the engine still waits for a macro edge. The bytes run on past
        // the release and must be ignored.
        bytes = '{{RING_NODE, 1'b0, 3'd2}, REG_TAP_CMD, 8'h00, 8'h01, 8'h11, 8'h01, 8'h00, 8'h55, 8'h11, 8'h03,
                  8'h00, 8'h01, 8'h12, 8'h00, 8'h00, 8'h00, 8'h12, 8'h00, 8'h00, 8'h00};
        tag = next_tag++;
        foreach (bytes[k]) ring_queue.push_back('{valid: 1, data: bytes[k], tag: (k == 3) ? tag : -1});
        ring_idle(2);
        do begin
            @(posedge ring_clk);
            #1.0;
        end while (driven_tag != tag);
        #2.0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        release_ring_reset();
        while (ring_queue.size() > 0) @(posedge ring_clk);
        ring_idle(2);
        ring_read(REG_CONTROL, value);
        if (value != 16'h0081) bench_fail($sformatf("CONTROL after ring reset 0x%04h", value));
        ring_read(REG_REFUSED, value);
        confirm_frozen(1);
        force_zero = 0;

        // access held behind the abandoned one
        tap_read(0, 0, value);
        tap_read(33, 3, value);

        // ring reset with the input idle, and a frame right after the release
        wait_core(200);
        assert_ring_reset();
        repeat (3) @(posedge ring_clk);
        release_ring_reset();
        ring_idle(3);
        ring_read(REG_TAP_ADDR, value);
        ring_read(REG_CONTROL, value);

        // ring reset while a response leaves
        bytes = '{{RING_NODE, 1'b0, 3'd1}, REG_CONTROL, 8'h00, 8'h00};
        ring_bytes(bytes, tag);
        repeat (6) @(posedge ring_clk);
        assert_ring_reset();
        repeat (3) @(posedge ring_clk);
        release_ring_reset();
        ring_idle(3);
        ring_read(REG_CONTROL, value);
        confirm_frozen(1);

        // adaptation again after the ring reset
        set_control(0, 5);
        wait_core(1000);
        demod_enable = 0;
        wait_errors_done();
        check_quiet();

        // Core reset while the ring is held in reset. The core keeps the reset value of FREEZE and discards.
        assert_ring_reset();
        wait_core(40);
        pulse_core_reset(30);
        wait_ready();
        wait_filled(20);
        for (int k = 0; k < 60; k++) plan_phase_error(core_edge + 10 + 6 * k, $urandom_range(63), 30, 400);
        wait_errors_done();
        release_ring_reset();
        ring_idle(3);
        confirm_frozen(1);
        check_quiet();
        if (core.discarded != 60) bench_fail($sformatf("%0d errors discarded with the ring in reset, expected 60", core.discarded));
    endtask

    // D = 250 with 0 to 9 cycles of queueing, and latencies at and past both bounds
    task automatic test_history_reach();
        int applied_before;
        int dropped_before;
        start_up();
        set_control(0, 3);
        wait_filled(40);
        applied_before = core.applied;
        dropped_before = core.dropped;
        reach_base   = core.newest_word() + 4;
        reach_enable = 1;
        while (core.newest_word() < reach_base + REACH_GROUPS * 64) @(posedge clk);
        reach_enable = 0;
        wait_errors_done();
        check_quiet();
        $display("FIGURE reach_applied %0d", core.applied - applied_before);
        $display("FIGURE reach_dropped %0d", core.dropped - dropped_before);
        if (core.applied - applied_before != 31 || core.dropped - dropped_before != 10) begin
            bench_fail("history-reach groups did not give 31 applied and 10 dropped errors");
        end
        set_control(1, 3);
        check_phase(int'(core.newest_word() % 64));
    endtask

    // Sends an isolated error whose bank write lands at the port edge of a word of its lane phase, or one after.
    task automatic latency_probe(bit on_boundary, output int outcome);
        int         target;
        int         lane_phase;
        int         lane;
        int         word;
        int         phase;
        int         probe_edge;
        bank_taps_t old_taps;
        bank_taps_t new_taps;
        bit         matched_old;
        bit         matched_new;

        target     = core_edge + 30;
        probe_edge = on_boundary ? target + 10 : target + 9;
        lane_phase = core.word_number_at(probe_edge) % 16;
        lane       = $urandom_range(3);
        word       = word_of_lane_phase(lane_phase, 20);
        phase      = 4 * lane_phase + lane;
        plan_error(target, index_of(word, lane), 480);
        wait_core(60);
        old_taps = core.bank_at(phase, target + 9);
        new_taps = core.bank_at(phase, target + 10);
        void'(core.probe(probe_edge, lane, old_taps, matched_old));
        void'(core.probe(probe_edge, lane, new_taps, matched_new));
        if (matched_old == matched_new) outcome = 0;
        else if (matched_new) outcome = 1;
        else outcome = 2;
    endtask

    task automatic test_same_phase();
        int        outcome;
        int        on_time;
        int        early_old;
        int        phases[$];
        int        phase_a;
        int        phase_b;
        int        target;
        bit [15:0] value;
        start_up();
        set_control(0, 1);
        wait_filled(40);

        // error-port-to-tap latency at the boundary word and one edge before it
        on_time   = 0;
        early_old = 0;
        for (int k = 0; k < 8; k++) begin
            latency_probe(1, outcome);
            if (outcome == 2) bench_fail("word at S+7 did not use the new taps");
            if (outcome == 1) on_time++;
            latency_probe(0, outcome);
            if (outcome == 1) bench_fail("word before S+7 already used the new taps");
            if (outcome == 2) early_old++;
        end
        $display("latency probes: %0d at the boundary, %0d one edge before", on_time, early_old);
        if (on_time == 0 || early_old == 0) bench_fail("latency probes could not tell old and new taps apart");
        else $display("FIGURE error_to_tap_cycles %0d", core.loop_latency_max);

        // two and three errors of one phase at spacings 4 to 12
        for (int spacing = 4; spacing <= 12; spacing++) begin
            int lane_phase;
            int lane;
            int word;
            lane_phase = $urandom_range(15);
            lane       = $urandom_range(3);
            word       = word_of_lane_phase(lane_phase, 24);
            target     = core_edge + 10;
            plan_error(target, index_of(word, lane), 300);
            plan_error(target + spacing, index_of(word - 16, lane), 300);
            if (spacing <= 6) plan_error(target + 2 * spacing, index_of(word, lane), 300);
            phases.push_back(4 * lane_phase + lane);
            wait_core(3 * spacing + 30);
        end

        // irregular arrivals on two phases, with gaps in the ADC words
        phase_a = $urandom_range(63);
        phase_b = (phase_a + 16 * (1 + $urandom_range(2))) % 64;
        adc_gap_percent = 10;
        target = core_edge + 10;
        for (int k = 0; k < 150; k++) begin
            int phase;
            int word;
            phase  = ($urandom_range(1) == 0) ? phase_a : phase_b;
            word   = word_of_lane_phase(phase / 4, 40 + $urandom_range(40));
            plan_error(target, index_of(word, phase % 4), 300);
            target += 1 + $urandom_range(11);
            if (k % 12 == 11) while (core_edge < target - 20) @(posedge clk);
        end
        wait_errors_done();
        adc_gap_percent = 0;
        check_quiet();

        // taps against the model, read while frozen
        set_control(1, 1);
        check_phase(phase_a);
        check_phase(phase_b);
        check_phase(phases[0]);
        check_phase(phases[4]);
    endtask

    task automatic test_unfreeze();
        int first_take;
        int first_start;
        bit [15:0] status;
        start_up();
        demod_delay     = 60;
        demod_every     = 4;
        demod_amplitude = 250;
        demod_enable    = 1;
        wait_filled(300);

        // unfreeze under full-rate errors
        force_zero = 1;
        wait_core(8);
        ring_write(REG_CONTROL, 16'h0020);
        confirm_frozen(0);
        force_zero = 0;
        first_take = -1;
        while (first_take < 0) begin
            @(posedge clk);
            if (core.applied > 0 && core.last_start_take > core.last_status_change) begin
                first_take  = core.last_start_take;
                first_start = core.last_start_edge;
            end
        end
        $display("FIGURE unfreeze_resume_cycles %0d", first_start - first_take);
        if (first_start - first_take > 4) bench_fail("updates did not resume within 4 cycles of an error taken");
        wait_core(1500);

        // freeze under traffic and unfreeze again
        force_zero = 1;
        wait_core(8);
        ring_write(REG_CONTROL, 16'h0021);
        confirm_frozen(1);
        force_zero = 0;
        wait_core(400);
        force_zero = 1;
        wait_core(8);
        ring_write(REG_CONTROL, 16'h0030);
        confirm_frozen(0);
        force_zero = 0;
        wait_core(1000);
        demod_enable = 0;
        wait_errors_done();
        check_quiet();
        set_control(1, 3);
        check_phase(12);
    endtask

    task automatic test_fifo_flush();
        bit [15:0] accepted;
        bit [15:0] applied;
        bit [15:0] dropped;
        bit [15:0] discarded;
        int        low_cycles;
        int        ghosts_before;
        start_up();
        set_control(0, 5);
        wait_filled(40);

        // a burst that fills the FIFO to the ready threshold
        low_cycles = 0;
        for (int k = 0; k < 100; k++) plan_error(core_edge + 2, 16'($urandom), 200, 1);
        while (!errors_idle()) begin
            @(posedge clk);
            if (err_ready === 1'b0) low_cycles++;
        end
        $display("FIGURE fifo_ready_low_cycles %0d", low_cycles);
        $display("err_ready at the threshold: %0d edges follow the count after the same edge, %0d the count one edge earlier",
                 core.ready_same_edge, core.ready_lagging);
        if (low_cycles == 0) bench_fail("err_ready never fell during the burst");
        wait_errors_done();
        check_quiet();

        // a second burst, frozen while the FIFO holds a backlog
        force_zero = 1;
        ghosts_before = core.ghosts;
        for (int k = 0; k < 100; k++) plan_error(core_edge + 2, 16'($urandom), 200, 1);
        wait_core(30);
        ring_write(REG_CONTROL, 16'h0051);
        confirm_frozen(1);
        force_zero = 0;
        wait_errors_done();
        for (int k = 0; k < 40; k++) plan_error(core_edge + 2 + k, 16'($urandom), 200, 1);
        wait_errors_done();
        check_quiet();
        ring_read(REG_ACCEPTED, accepted);
        ring_read(REG_APPLIED, applied);
        ring_read(REG_DROPPED, dropped);
        if (int'(accepted) - int'(applied) - int'(dropped) <= 0) bench_fail("no error was flushed by the freeze");
        else $display("FIGURE flushed_errors %0d", int'(accepted) - int'(applied) - int'(dropped));

        // normal traffic afterwards
        set_control(0, 5);
        for (int k = 0; k < 30; k++) plan_error(core_edge + 2 + 5 * k, 16'($urandom), 200, 1);
        wait_errors_done();
        check_quiet();
    endtask

    task automatic test_tap_reads();
        bit [15:0] status;
        bit [15:0] value;
        bit [15:0] refused;
        bit [15:0] applied_start;
        bit [15:0] applied_end;
        real       time_start;
        real       time_end;
        int        polls;
        int        most_polls;
        start_up();
        set_control(0, 4);
        demod_delay     = 100;
        demod_every     = 4;
        demod_amplitude = 250;
        demod_enable    = 1;
        wait_filled(300);

        // Tap reads under errors at the full rate. The errors carry no step, because a read may delay an update.
        force_zero = 1;
        wait_core(8);
        ring_read(REG_APPLIED, applied_start);
        time_start = $realtime;
        tap_command_now(16'd1, 21, 5);
        ring_write(REG_TAP_CMD, 16'd1);
        most_polls = 0;
        for (int k = 0; k < 16; k++) begin
            if (k > 0) tap_command(16'd1, $urandom_range(63), $urandom_range(7));
            polls = 0;
            do begin
                ring_read(REG_TAP_CMD, status);
                polls++;
            end while (status == 16'h0001 && polls < 50);
            if (status != 16'h0002) bench_fail($sformatf("tap read under full-rate errors ended with 0x%04h", status));
            ring.complete(status[2], ring_edge);
            ring_read(REG_TAP_DATA, value);
            void'(core.tap_read_end(int'($signed(value)), core_edge));
            ring.set_tap_data(value);
            if (polls > most_polls) most_polls = polls;
        end
        ring_read(REG_APPLIED, applied_end);
        time_end = $realtime;
        $display("FIGURE tap_read_updates_per_kcycle %0.1f",
                 1000.0 * real'(16'(applied_end - applied_start)) * period_ns / (time_end - time_start));
        $display("FIGURE tap_read_polls_max %0d", most_polls);
        if (most_polls > 3) bench_fail("a tap read under full-rate errors took more than three polls");

        // A gap in the errors lets the engine idle, after which the model's start times are exact again.
        demod_enable = 0;
        wait_errors_done();
        force_zero   = 0;
        demod_enable = 1;
        wait_core(1500);
        demod_enable = 0;
        wait_errors_done();
        check_quiet();
        ring_read(REG_REFUSED, refused);
        if (refused != 16'd1) bench_fail($sformatf("REFUSED %0d, expected 1", refused));
    endtask

    task automatic test_preload();
        bit [15:0] value;
        bit [15:0] status;
        start_up();
        wait_filled(20);

        // saturated taps while frozen
        for (int t = 0; t < TAPS; t++) begin
            tap_write(9, t, 16'h7FFF);
            tap_write(40, t, 16'h8000);
        end
        tap_write(41, 0, 16'h7FF0);
        tap_read(9, 2, value);
        tap_read(40, 3, value);
        wait_core(200);

        // TAP_ADDR and TAP_DATA rewritten during the access
        ring_write(REG_TAP_DATA, 16'h1357);
        tap_command(16'd2, 50, 1);
        ring_write(REG_TAP_ADDR, 16'h0000);
        ring_write(REG_TAP_DATA, 16'hFFFF);
        tap_poll(status);
        if (status == 16'h0002) core.tap_write_end(core_edge);
        tap_read(50, 1, value);
        tap_read(0, 0, value);

        // a command value other than 1 or 2 starts nothing
        ring_write(REG_TAP_CMD, 16'd3);
        ring_read(REG_TAP_CMD, status);
        ring_read(REG_TAP_ADDR, value);

        // adaptation into saturation, tap write refused
        set_control(0, 0);
        tap_write(9, 2, 16'h0100, 1);
        for (int k = 0; k < 40; k++) begin
            plan_phase_error(core_edge + 10 + 6 * k, 9, 20 + $urandom_range(30), 500);
            plan_phase_error(core_edge + 13 + 6 * k, 40, 20 + $urandom_range(30), 500);
        end
        wait_errors_done();
        check_quiet();
        set_control(1, 0);
        check_phase(9);
        check_phase(40);
        tap_read(41, 0, value);
        ring_read(REG_REFUSED, value);
        if (value != 16'd1) bench_fail($sformatf("REFUSED %0d, expected 1", value));
    endtask

    task automatic test_phase_reference();
        bit [15:0] value;
        start_up();
        adc_gap_percent      = 5;
        adc_spurious_percent = 5;
        wait_core(300);

        // core reset with the ADC running on and its sync at another offset
        assert_core_reset();
        wait_core(30);
        adc_since_sync = 5;
        release_core_reset();
        wait_ready();
        $display("word 0 at port edge %0d, initialization ended at edge %0d", core.word_zero_edge, core.init_end_edge);
        wait_core(100);
        while (ring_ready_view() != 1) @(posedge clk);

        // distinct taps for a few phases
        tap_write(0, 0, 16'h2000);
        tap_write(5, 7, 16'hE000);
        tap_write(63, 2, 16'h1234);
        tap_write(37, 3, 16'h0000);
        tap_write(18, 1, 16'h4000);
        wait_core(200);

        // again, after a second reset at another offset
        assert_core_reset();
        wait_core(20);
        adc_since_sync = 13;
        release_core_reset();
        wait_ready();
        wait_core(100);
        while (ring_ready_view() != 1) @(posedge clk);
        tap_write(6, 4, 16'hC000);
        tap_write(7, 1, 16'h3000);
        wait_filled(40);

        // updates land on the phase of their index
        set_control(0, 2);
        for (int k = 0; k < 12; k++) plan_phase_error(core_edge + 10 + 8 * k, 4 * (k % 16) + k % 4, 30, 400);
        wait_errors_done();
        adc_gap_percent = 0;
        check_quiet();
        set_control(1, 2);
        check_phase(4 * 5 + 1);
        tap_read(6, 4, value);
    endtask

    task automatic test_ring_framing();
        bit [15:0] value;
        bit [7:0]  header;
        bit [7:0]  bytes[$];
        int        tag;
        int        tags[$];
        start_up();
        adc_gap_percent = 20;

        // registers after reset
        ring_read(REG_CONTROL, value);
        ring_read(REG_TAP_ADDR, value);
        ring_read(REG_TAP_DATA, value);
        ring_read(REG_TAP_CMD, value);
        ring_read(REG_REFUSED, value);

        // unlisted bits, read-only registers and holes in the map
        ring_write(REG_CONTROL, 16'hFF31);
        ring_read(REG_CONTROL, value);
        ring_write(REG_TAP_ADDR, 16'hFFFF);
        ring_read(REG_TAP_ADDR, value);
        ring_write(REG_TAP_DATA, 16'hBEEF);
        ring_read(REG_TAP_DATA, value);
        ring_write(REG_STATUS, 16'h000F);
        ring_write(REG_ACCEPTED, 16'h1234);
        ring_write(REG_REFUSED, 16'h0001);
        ring_write(8'h05, 16'h5555);
        ring_read(8'h05, value);
        ring_read(8'h07, value);
        ring_read(8'h0D, value);
        ring_read(8'hFF, value);
        ring_write(8'h80, 16'h0001);

        // frames that are sent on unchanged
        ring_frame(8'h21, REG_CONTROL, 8'h00, 8'h00, value, header);
        ring_frame(8'hF2, REG_TAP_DATA, 8'hA5, 8'h5A, value, header);
        ring_frame(8'h19, REG_CONTROL, 8'h12, 8'h34, value, header);
        ring_frame(8'h1A, REG_TAP_DATA, 8'h00, 8'h00, value, header);
        for (int operation = 0; operation < 8; operation++) begin
            if (operation == 1 || operation == 2) continue;
            ring_frame({RING_NODE, 1'b0, 3'(operation)}, REG_TAP_DATA, 8'h77, 8'h00, value, header);
        end
        ring_read(REG_TAP_DATA, value);

        // partial frames, then an over-long one
        for (int length = 1; length <= 3; length++) begin
            for (int k = 0; k < length; k++) ring_queue.push_back('{valid: 1, data: 8'h12, tag: -1});
            ring_idle(1);
        end
        bytes = '{8'h12, REG_TAP_DATA, 8'h0F, 8'hF0, 8'h12, 8'h02};
        foreach (bytes[k]) ring_queue.push_back('{valid: 1, data: bytes[k], tag: (k == 3) ? 999 : -1});
        ring_idle(1);
        ring_wait(999, value, header);
        ring_read(REG_TAP_DATA, value);

        // frames with the minimum gap
        for (int k = 0; k < 5; k++) begin
            bytes = '{{RING_NODE, 1'b0, 3'd2}, REG_TAP_DATA, 8'(k), 8'(3 * k)};
            ring_bytes(bytes, tag);
            tags.push_back(tag);
        end
        foreach (tags[k]) ring_wait(tags[k], value, header);

        // a command value other than 1 or 2 starts nothing
        ring_write(REG_TAP_CMD, 16'd0);
        ring_write(REG_TAP_CMD, 16'd3);
        ring_read(REG_TAP_CMD, value);
        ring_read(REG_REFUSED, value);

        // ring reset in mid-frame with bytes running on past the release
        bytes = '{8'h11, REG_CONTROL, 8'h00, 8'h00, 8'h12, REG_TAP_DATA, 8'h11, 8'h22,
                  8'h11, REG_CONTROL, 8'h00, 8'h00, 8'h12, REG_TAP_ADDR, 8'h00, 8'h07};
        foreach (bytes[k]) ring_queue.push_back('{valid: 1, data: bytes[k], tag: -1});
        ring_idle(1);
        @(posedge ring_clk);
        assert_ring_reset();
        repeat (4) @(posedge ring_clk);
        release_ring_reset();
        while (ring_queue.size() > 0) @(posedge ring_clk);
        ring_idle(2);
        ring_read(REG_TAP_DATA, value);
        ring_read(REG_TAP_ADDR, value);
        ring_read(REG_CONTROL, value);

        // ring reset with idle input and a frame right after the release
        assert_ring_reset();
        repeat (3) @(posedge ring_clk);
        release_ring_reset();
        ring_idle(3);
        ring_read(REG_CONTROL, value);
        confirm_frozen(1);
        wait_core(300);
        check_quiet();
    endtask

    // ========================================================================
    // Run
    // ========================================================================
    localparam int CYCLE_LIMIT = 40000;

    initial begin
        #0.1;
        case (test)
            "workload":         test_workload();
            "core_reset":       test_core_reset();
            "ring_reset":       test_ring_reset();
            "history_reach":    test_history_reach();
            "same_phase":       test_same_phase();
            "unfreeze":         test_unfreeze();
            "fifo_flush":       test_fifo_flush();
            "tap_reads":        test_tap_reads();
            "preload":          test_preload();
            "phase_reference":  test_phase_reference();
            "ring_framing":     test_ring_framing();
            default:            bench_fail({"unknown test ", test});
        endcase
        finish_run();
    end

    // watchdog
    initial begin
        #0.2;
        #(real'(CYCLE_LIMIT) * period_ns);
        bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test, CYCLE_LIMIT));
        finish_run();
    end

    task automatic finish_run();
        int errors;
        errors = core.error_count + ring.error_count + bench_errors;
        if (core.output_words > 0 && core.error_count == 0) $display("FIGURE adc_to_output_cycles %0d", OUTPUT_DELAY);
        $display("FIGURE cycles %0d", core_edge);
        $display("test %s: %0d core cycles, %0d words, %0d updates, %0d drops, %0d errors taken",
                 test, core_edge, core.output_words, core.applied, core.dropped, taken_errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d mismatches)", errors);
        $finish;
    endtask

endmodule
