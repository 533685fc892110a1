// ============================================================================
// scan_shift_tb.v   shift check through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS  = 32;
    localparam integer MARGIN  = 16;
    localparam integer HISTORY = 1024;

    reg         clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg  [31:0] scan_in = 32'd0;

    wire        eq_valid;
    wire [13:0] eq_index;
    wire [47:0] eq_data;
    wire        err_ready;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [31:0] scan_out;

    // shift mode: resets released, scan enabled, reset bypass on
    tieq dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (1'b1),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .adc_valid      (1'b0),
        .adc_sync       (1'b0),
        .adc_data       (40'd0),
        .eq_valid       (eq_valid),
        .eq_index       (eq_index),
        .eq_data        (eq_data),
        .err_valid      (1'b0),
        .err_i          (10'd0),
        .err_q          (10'd0),
        .err_index      (16'd0),
        .err_phase      (10'd0),
        .err_ready      (err_ready),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // both clocks at 200 MHz, in phase
    always #2.5 begin
        clk      = ~clk;
        ring_clk = ~ring_clk;
    end

    reg [31:0] lengths [0:CHAINS-1];
    reg [31:0] sent    [0:HISTORY-1];
    reg [31:0] pattern;
    reg        expected;

    integer    compared   [0:CHAINS-1];
    integer    mismatches [0:CHAINS-1];
    integer    ones       [0:CHAINS-1];
    integer    first_bad  [0:CHAINS-1];
    reg [1023:0] length_file;
    integer    cycles;
    integer    cycle;
    integer    k;
    integer    flops;
    integer    total_compared;
    integer    failed_chains;
    integer    unchecked;

    initial begin
        if (!$value$plusargs("lengths=%s", length_file)) begin
            $display("SCAN SHIFT FAIL: no +lengths file given");
            $finish;
        end
        for (k = 0; k < CHAINS; k = k + 1) begin
            lengths[k]    = 32'd0;
            compared[k]   = 0;
            mismatches[k] = 0;
            ones[k]       = 0;
            first_bad[k]  = -1;
        end
        $readmemh(length_file, lengths);

        cycles = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (lengths[k] > cycles) begin
                cycles = lengths[k];
            end
        end
        cycles  = 2 * cycles + MARGIN;
        pattern = 32'hace1_2b47;

        // Drive on the falling edge. A bit sent in cycle c reaches scan_out
        // after the rising edge of cycle c + length - 1, inverted once per flop.
        for (cycle = 0; cycle < cycles && cycle < HISTORY; cycle = cycle + 1) begin
            @(negedge clk);
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (lengths[k] > 0 && cycle >= lengths[k]) begin
                    expected = sent[cycle - lengths[k]][k] ^ lengths[k][0];
                    compared[k] = compared[k] + 1;
                    ones[k] = ones[k] + expected;
                    if (scan_out[k] !== expected) begin
                        if (mismatches[k] == 0) begin
                            first_bad[k] = cycle;
                            $display("chain %0d: cycle %0d scan_out %b, expected %b", k, cycle, scan_out[k], expected);
                        end
                        mismatches[k] = mismatches[k] + 1;
                    end
                end
            end
            sent[cycle] = pattern;
            scan_in     = pattern;
            pattern     = {pattern[30:0], 1'b0} ^ (pattern[31] ? 32'h0440_0007 : 32'd0);
        end

        flops          = 0;
        total_compared = 0;
        failed_chains  = 0;
        unchecked      = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            flops          = flops + lengths[k];
            total_compared = total_compared + compared[k];
            if (lengths[k] == 0 || compared[k] < lengths[k] || ones[k] == 0 || ones[k] == compared[k]) begin
                $display("chain %0d: not checked (length %0d, %0d bits compared)", k, lengths[k], compared[k]);
                unchecked = unchecked + 1;
            end else if (mismatches[k] > 0) begin
                $display("chain %0d: %0d of %0d bits wrong from cycle %0d", k, mismatches[k], compared[k], first_bad[k]);
                failed_chains = failed_chains + 1;
            end
        end

        if (failed_chains == 0 && unchecked == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits compared over %0d cycles",
                     CHAINS, flops, total_compared, cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d chains broken, %0d not checked, of %0d (%0d flops, %0d bits compared)",
                     failed_chains, unchecked, CHAINS, flops, total_compared);
        end
        $finish;
    end

endmodule
