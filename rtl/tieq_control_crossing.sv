// ============================================================================
// tieq_control_crossing.sv   settings, status and tap handshakes between clocks
// ============================================================================

module tieq_control_crossing
    import tieq_pkg::FREEZE_RESET;
    import tieq_pkg::STEP_RESET;
(
    // core clock domain
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic        frozen,
    output logic [3:0]  step,

    input  logic [15:0] accepted_count,
    input  logic [15:0] applied_count,
    input  logic [15:0] dropped_count,
    input  logic [15:0] discarded_count,
    input  logic        aligned,
    input  logic        hist_filled,
    input  logic        init_done,

    output logic        tap_start,
    output logic        tap_write,
    output logic [5:0]  tap_phase,
    output logic [2:0]  tap_index,
    output logic [15:0] tap_write_data,
    input  logic        tap_done,
    input  logic        tap_error,
    input  logic [15:0] tap_read_data,

    // ring clock domain
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        ring_control_freeze,
    input  logic [3:0]  ring_control_step,

    output logic        ring_core_ready,
    output logic        ring_frozen,
    output logic        ring_aligned,
    output logic        ring_filled,
    output logic [15:0] ring_accepted_count,
    output logic [15:0] ring_applied_count,
    output logic [15:0] ring_dropped_count,
    output logic [15:0] ring_discarded_count,

    input  logic        ring_tap_start,
    input  logic        ring_tap_write,
    input  logic [5:0]  ring_tap_phase,
    input  logic [2:0]  ring_tap_index,
    input  logic [15:0] ring_tap_write_data,
    output logic        ring_tap_done,
    output logic        ring_tap_error,
    output logic [15:0] ring_tap_read_data
);

    localparam int STATUS_BITS = 67;

    // ------------------------------------------------------------------------
    // Signals that cross
    // ------------------------------------------------------------------------

    // ring to core
    logic                   settings_request;
    logic [4:0]             settings_hold;
    logic                   tap_request;
    logic [25:0]            request_hold;

    // core to ring
    logic                   settings_acknowledge;
    logic [STATUS_BITS-1:0] status_hold;
    logic                   tap_acknowledge;
    logic [16:0]            result_hold;
    logic                   core_ready;

    // ========================================================================
    // Core side: settings and status exchange
    // ========================================================================

    logic settings_request_sync;
    logic exchange_take;
    logic status_clk;

    tieq_synchronizer #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_settings_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (settings_request),
        .sync_out (settings_request_sync)
    );

    assign exchange_take = (settings_request_sync != settings_acknowledge);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settings_acknowledge <= 1'b0;
            frozen               <= FREEZE_RESET;
            step                 <= STEP_RESET;
        end else if (exchange_take) begin
            settings_acknowledge <= settings_request_sync;
            frozen               <= settings_hold[4];
            step                 <= settings_hold[3:0];
        end
    end

    tieq_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (exchange_take),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        status_hold <= {frozen, aligned, hist_filled,
                        accepted_count, applied_count, dropped_count, discarded_count};
    end

    // ========================================================================
    // Core side: core ready
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= init_done;
        end
    end

    // ========================================================================
    // Core side: tap access
    // ========================================================================

    logic tap_request_sync;
    logic tap_take;
    logic tap_active;
    logic tap_abandoned;
    logic tap_answer;
    logic command_clk;
    logic result_clk;

    tieq_synchronizer #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_tap_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (tap_request),
        .sync_out (tap_request_sync)
    );

    assign tap_take   = tap_request_sync && !tap_acknowledge && !tap_active && core_ready;
    assign tap_answer = tap_done && !tap_abandoned && tap_request_sync;

    tieq_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (tap_take),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        {tap_write, tap_phase, tap_index, tap_write_data} <= request_hold;
    end

    // An access whose request fell before it finished (ring reset) still runs
    // to its end in the engine, but is not acknowledged.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_start       <= 1'b0;
            tap_active      <= 1'b0;
            tap_abandoned   <= 1'b0;
            tap_acknowledge <= 1'b0;
        end else begin
            tap_start <= tap_take;

            if (tap_take) begin
                tap_active <= 1'b1;
            end else if (tap_done) begin
                tap_active <= 1'b0;
            end

            if (tap_done) begin
                tap_abandoned <= 1'b0;
            end else if (tap_active && !tap_request_sync) begin
                tap_abandoned <= 1'b1;
            end

            if (tap_answer) begin
                tap_acknowledge <= 1'b1;
            end else if (!tap_request_sync) begin
                tap_acknowledge <= 1'b0;
            end
        end
    end

    tieq_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (tap_answer),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result_hold <= {tap_error, tap_read_data};
    end

    // ========================================================================
    // Ring side: settings and status exchange
    // ========================================================================

    logic                   settings_acknowledge_sync;
    logic                   exchange_done;
    logic                   exchange_open;
    logic                   status_valid;
    logic                   copy_enable;
    logic                   copy_clk;
    logic [STATUS_BITS-1:0] status_copy;
    logic [STATUS_BITS-1:0] status_shown;

    tieq_synchronizer #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_settings_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (settings_acknowledge),
        .sync_out (settings_acknowledge_sync)
    );

    assign exchange_done = (settings_acknowledge_sync == settings_request);
    assign copy_enable   = exchange_done && exchange_open;

    // The first turn after a ring reset only opens the exchange, because the
    // synchronizer's reset value is not an answer from the core.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            settings_request <= 1'b0;
            exchange_open    <= 1'b0;
            status_valid     <= 1'b0;
        end else if (exchange_done) begin
            settings_request <= !settings_request;
            exchange_open    <= 1'b1;
            status_valid     <= exchange_open;
        end
    end

    // held through reset, because a reset drops the request and the core may take the hold then
    always_ff @(posedge ring_clk) begin
        if (ring_rst_n && exchange_done) begin
            settings_hold <= {ring_control_freeze, ring_control_step};
        end
    end

    tieq_clock_gate u_copy_gate (
        .clk         (ring_clk),
        .enable      (copy_enable),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        status_copy <= status_hold;
    end

    // copies read as zero from a ring reset until the next exchange
    assign status_shown = status_valid ? status_copy : '0;

    assign {ring_frozen, ring_aligned, ring_filled,
            ring_accepted_count, ring_applied_count,
            ring_dropped_count, ring_discarded_count} = status_shown;

    // ========================================================================
    // Ring side: core ready
    // ========================================================================

    tieq_synchronizer #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_core_ready_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (core_ready),
        .sync_out (ring_core_ready)
    );

    // ========================================================================
    // Ring side: tap access
    // ========================================================================

    logic        tap_acknowledge_sync;
    logic        tap_pending;
    logic        tap_failed;
    logic        result_error;
    logic        result_enable;
    logic        request_clk;
    logic        return_clk;

    // The acknowledge resets high, so after a ring reset no access starts
    // before the core has been seen to lower it.
    tieq_synchronizer #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_tap_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (tap_acknowledge),
        .sync_out (tap_acknowledge_sync)
    );

    tieq_clock_gate u_request_gate (
        .clk         (ring_clk),
        .enable      (ring_tap_start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_hold <= {ring_tap_write, ring_tap_phase, ring_tap_index, ring_tap_write_data};
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            tap_pending   <= 1'b0;
            tap_request   <= 1'b0;
            ring_tap_done <= 1'b0;
            tap_failed    <= 1'b0;
        end else begin
            ring_tap_done <= 1'b0;
            if (ring_tap_start) begin
                tap_pending <= 1'b1;
                tap_failed  <= 1'b0;
            end else if (tap_pending && !ring_core_ready) begin
                tap_pending   <= 1'b0;
                tap_request   <= 1'b0;
                ring_tap_done <= 1'b1;
                tap_failed    <= 1'b1;
            end else if (tap_pending && !tap_request && !tap_acknowledge_sync) begin
                tap_request <= 1'b1;
            end else if (tap_request && tap_acknowledge_sync) begin
                tap_pending   <= 1'b0;
                tap_request   <= 1'b0;
                ring_tap_done <= 1'b1;
            end
        end
    end

    assign result_enable = tap_request && tap_acknowledge_sync;

    tieq_clock_gate u_return_gate (
        .clk         (ring_clk),
        .enable      (result_enable),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
        {result_error, ring_tap_read_data} <= result_hold;
    end

    assign ring_tap_error = tap_failed || result_error;

endmodule
