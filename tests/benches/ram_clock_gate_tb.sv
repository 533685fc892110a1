// ============================================================================
// ram_clock_gate_tb.sv   gated macro clocks of the register-file wrapper
// ============================================================================

`timescale 1ns/1ps

module ram_clock_gate_tb;

    localparam int CYCLES = 4000;

    logic clk = 1'b1;

    int read_errors        [4];
    int write_clock_errors [4];
    int read_clock_errors  [4];
    int total_read         = 0;
    int total_write_clock  = 0;
    int total_read_clock   = 0;

    always #0.5 clk = ~clk;

    // ========================================================================
    // Wrappers as the design uses them
    // ========================================================================

    ram_clock_gate_case #(
        .NAME      ("tap bank 32x44, free read"),
        .INDEX     (0),
        .CYCLES    (CYCLES),
        .WORDS     (32),
        .BITS      (44),
        .GATE_READ (1'b0)
    ) u_tap_bank (
        .clk                (clk),
        .read_errors        (read_errors[0]),
        .write_clock_errors (write_clock_errors[0]),
        .read_clock_errors  (read_clock_errors[0])
    );

    ram_clock_gate_case #(
        .NAME      ("history 128x40"),
        .INDEX     (1),
        .CYCLES    (CYCLES),
        .WORDS     (128),
        .BITS      (40),
        .GATE_READ (1'b1)
    ) u_history (
        .clk                (clk),
        .read_errors        (read_errors[1]),
        .write_clock_errors (write_clock_errors[1]),
        .read_clock_errors  (read_clock_errors[1])
    );

    ram_clock_gate_case #(
        .NAME      ("error FIFO 64x56"),
        .INDEX     (2),
        .CYCLES    (CYCLES),
        .WORDS     (64),
        .BITS      (56),
        .GATE_READ (1'b1)
    ) u_error_fifo (
        .clk                (clk),
        .read_errors        (read_errors[2]),
        .write_clock_errors (write_clock_errors[2]),
        .read_clock_errors  (read_clock_errors[2])
    );

    ram_clock_gate_case #(
        .NAME      ("32x44, gated read"),
        .INDEX     (3),
        .CYCLES    (CYCLES),
        .WORDS     (32),
        .BITS      (44),
        .GATE_READ (1'b1)
    ) u_gated_bank (
        .clk                (clk),
        .read_errors        (read_errors[3]),
        .write_clock_errors (write_clock_errors[3]),
        .read_clock_errors  (read_clock_errors[3])
    );

    // ========================================================================
    // Result
    // ========================================================================

    // every case has finished its final read sweep by then
    initial begin
        repeat (CYCLES + 300) @(negedge clk);

        for (int i = 0; i < 4; i++) begin
            total_read        += read_errors[i];
            total_write_clock += write_clock_errors[i];
            total_read_clock  += read_clock_errors[i];
        end

        if (total_read == 0 && total_write_clock == 0 && total_read_clock == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL read data %0d, write clock %0d, read clock %0d", total_read, total_write_clock, total_read_clock);
        end
        $finish(0);
    end

endmodule

module ram_clock_gate_case #(
    parameter     NAME      = "",
    parameter int INDEX     = 0,
    parameter int CYCLES    = 4000,
    parameter int WORDS     = 32,
    parameter int BITS      = 44,
    parameter bit GATE_READ = 1'b1
) (
    input  logic clk,
    output int   read_errors,
    output int   write_clock_errors,
    output int   read_clock_errors
);

    localparam int ADDRESS_BITS = $clog2(WORDS);
    localparam int REPORT_LIMIT = 4;

    logic                    test_enable   = 1'b0;
    logic                    read_enable   = 1'b0;
    logic [ADDRESS_BITS-1:0] read_address  = '0;
    logic [BITS-1:0]         read_data;
    logic                    write_enable  = 1'b0;
    logic [ADDRESS_BITS-1:0] write_address = '0;
    logic [BITS-1:0]         write_data    = '0;

    tieq_ram_1r1w #(
        .WORDS     (WORDS),
        .BITS      (BITS),
        .GATE_READ (GATE_READ)
    ) dut (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // ========================================================================
    // Macro clock pins
    // ========================================================================

    logic macro_read_clk;
    logic macro_write_clk;

    generate
        if (WORDS == 32) begin : g_pins_32x46
            assign macro_read_clk  = dut.g_32x46.u_macro.rclk;
            assign macro_write_clk = dut.g_32x46.u_macro.wclk;
        end else if (WORDS == 64) begin : g_pins_64x64
            assign macro_read_clk  = dut.g_64x64.u_macro.rclk;
            assign macro_write_clk = dut.g_64x64.u_macro.wclk;
        end else begin : g_pins_128x64
            assign macro_read_clk  = dut.g_128x64.u_macro.rclk;
            assign macro_write_clk = dut.g_128x64.u_macro.wclk;
        end
    endgenerate

    int      read_edges      = 0;
    int      write_edges     = 0;
    realtime read_edge_time  = 0.0;
    realtime write_edge_time = 0.0;
    realtime clock_rise_time = 0.0;

    always @(posedge macro_read_clk) begin
        read_edges++;
        read_edge_time = $realtime;
    end

    always @(posedge macro_write_clk) begin
        write_edges++;
        write_edge_time = $realtime;
    end

    // ========================================================================
    // Reference memory and stimulus
    // ========================================================================
    // The reference behaves as the macro on free-running clocks, writing when
    // the write enable is high and loading read data when the read enable is
    // high. Inputs change on the rising edge of clk, as from flops.

    logic [BITS-1:0] reference [WORDS];
    logic [BITS-1:0] expected_read;
    logic            expected_known    = 1'b0;
    logic            expect_read_edge  = 1'b0;
    logic            expect_write_edge = 1'b0;

    int          cycle   = 0;
    int          state;
    int          density = 4;
    logic [31:0] draw;
    logic [63:0] word;

    int reads           = 0;
    int writes          = 0;
    int undefined_reads = 0;
    int test_cycles     = 0;

    initial begin
        read_errors        = 0;
        write_clock_errors = 0;
        read_clock_errors  = 0;
        if (!$value$plusargs("seed=%d", state)) begin
            state = 1;
        end
        state = state * 8 + INDEX;
    end

    always @(posedge clk) begin
        clock_rise_time = $realtime;

        // edges due at the macro pins
        expect_write_edge = write_enable | test_enable;
        expect_read_edge  = !GATE_READ | read_enable | test_enable;
        if (test_enable) begin
            test_cycles++;
        end

        if (read_enable) begin
            reads++;
            if (write_enable && read_address == write_address) begin
                // the macro leaves a read of the word being written undefined
                expected_known = 1'b0;
                undefined_reads++;
            end else begin
                expected_known = 1'b1;
                expected_read  = reference[read_address];
            end
        end
        if (write_enable) begin
            writes++;
            reference[write_address] = write_data;
        end

        cycle++;

        // enable density changes every 256 cycles
        draw = $random(state);
        if (cycle % 256 == 0) begin
            density = 1 + int'(draw[2:0]);
        end

        draw = $random(state);
        if (test_enable) begin
            test_enable <= (draw[2:0] != 0);
        end else begin
            test_enable <= (draw[8:3] == 0);
        end

        word[31:0]  = $random(state);
        word[63:32] = $random(state);
        write_data <= word[BITS-1:0];

        draw = $random(state);
        if (cycle <= WORDS) begin
            // fill every word first
            write_enable  <= 1'b1;
            write_address <= ADDRESS_BITS'(cycle - 1);
            read_enable   <= 1'b0;
        end else if (cycle <= CYCLES) begin
            write_enable  <= (int'(draw[2:0]) < density);
            write_address <= ADDRESS_BITS'(draw[15:8]);
            read_enable   <= (int'(draw[5:3]) < density);
            case (draw[19:16])
                4'd0:    read_address <= write_address;
                4'd1:    read_address <= ADDRESS_BITS'(draw[15:8]);
                default: read_address <= ADDRESS_BITS'(draw[31:24]);
            endcase
        end else if (cycle <= CYCLES + WORDS) begin
            // read every word back with writes off
            write_enable <= 1'b0;
            read_enable  <= 1'b1;
            read_address <= ADDRESS_BITS'(cycle - CYCLES - 1);
        end else begin
            write_enable <= 1'b0;
            read_enable  <= 1'b0;
            test_enable  <= 1'b0;
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================
    // Edges at the macro pins are counted from one falling edge of clk to the
    // next, so a gate that glitches in either phase shows as an extra edge. A
    // counted rise must also come at the same time as the rise of clk.

    always @(negedge clk) begin
        if (expected_known && read_data !== expected_read) begin
            if (read_errors < REPORT_LIMIT) begin
                $display("%s: cycle %0d: read data %h, expected %h", NAME, cycle, read_data, expected_read);
            end
            read_errors++;
        end

        if (write_edges != int'(expect_write_edge) || (expect_write_edge && write_edge_time != clock_rise_time)) begin
            if (write_clock_errors < REPORT_LIMIT) begin
                $display("%s: cycle %0d: %0d write clock edges, %0d expected", NAME, cycle, write_edges, expect_write_edge);
            end
            write_clock_errors++;
        end

        if (read_edges != int'(expect_read_edge) || (expect_read_edge && read_edge_time != clock_rise_time)) begin
            if (read_clock_errors < REPORT_LIMIT) begin
                $display("%s: cycle %0d: %0d read clock edges, %0d expected", NAME, cycle, read_edges, expect_read_edge);
            end
            read_clock_errors++;
        end

        read_edges  = 0;
        write_edges = 0;
        expect_read_edge  = 1'b0;
        expect_write_edge = 1'b0;

        if (cycle == CYCLES + WORDS + 8) begin
            $display("%s: %0d cycles, %0d writes, %0d reads (%0d undefined), %0d in test, errors %0d read data, %0d write clock, %0d read clock",
                     NAME, cycle, writes, reads, undefined_reads, test_cycles, read_errors, write_clock_errors, read_clock_errors);
        end
    end

endmodule
