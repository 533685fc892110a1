// ============================================================================
// tieq_reset_x_tb.v   four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tieq_reset_x_tb;

    reg         clk = 1'b0;
    reg         ring_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         ring_rst_n = 1'b0;
    reg         adc_valid = 1'b0;
    reg         adc_sync = 1'b0;
    reg  [39:0] adc_data = 40'd0;
    reg         err_valid = 1'b0;
    reg  [9:0]  err_i = 10'd0;
    reg  [9:0]  err_q = 10'd0;
    reg  [15:0] err_index = 16'd0;
    reg  [9:0]  err_phase = 10'd0;
    reg         ring_in_valid = 1'b0;
    reg  [7:0]  ring_in_data = 8'd0;
    reg  [31:0] scan_in = 32'd0;

    wire        eq_valid;
    wire [13:0] eq_index;
    wire [47:0] eq_data;
    wire        err_ready;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [31:0] scan_out;

    integer cycle;
    integer failures = 0;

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
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #0.470588 clk = ~clk;
    always #5.0 ring_clk = ~ring_clk;

    // control outputs must be known from the third edge of reset on
    task check_known;
        input [255:0] label;
        begin
            if (^{eq_valid, err_ready, ring_out_valid, scan_out} === 1'bx) begin
                $display("XCHECK FAIL %0s: eq_valid=%b err_ready=%b ring_out_valid=%b scan_out=%h",
                         label, eq_valid, err_ready, ring_out_valid, scan_out);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
            @(posedge ring_clk);
        end
        #1;
        check_known("in reset");
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;
            check_known("after reset");
        end

        if (^{eq_index, eq_data, ring_out_data} === 1'bx) begin
            $display("XCHECK FAIL data outputs unknown after reset: eq_index=%h eq_data=%h ring_out_data=%h",
                     eq_index, eq_data, ring_out_data);
            failures = failures + 1;
        end

        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL %0d", failures);
        end
        $finish;
    end

endmodule
