// ============================================================================
// tieq_ram_1r1w.sv   one-read one-write register file wrapper
// ============================================================================
// Each clock pin of the macro costs its Liberty energy on every edge it sees,
// whether the port is enabled or not, so each port's clock is gated by the
// port's own enable (specification 4.6). A read port whose enable is tied
// high (GATE_READ = 0) keeps the free clock: a gate held open saves nothing.
// The gates pass every edge while test_enable (scan_en) is high, as the
// other clock gates do.

module tieq_ram_1r1w #(
    parameter int WORDS     = 32,
    parameter int BITS      = 46,
    parameter bit GATE_READ = 1'b1
) (
    input  logic                     clk,
    input  logic                     test_enable,
    input  logic                     read_enable,
    input  logic [$clog2(WORDS)-1:0] read_address,
    output logic [BITS-1:0]          read_data,
    input  logic                     write_enable,
    input  logic [$clog2(WORDS)-1:0] write_address,
    input  logic [BITS-1:0]          write_data
);

    localparam int MACRO_BITS = (WORDS == 32) ? 46 : 64;

    // words narrower than the macro leave its top read bits unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [MACRO_BITS-1:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [MACRO_BITS-1:0] macro_write_data;
    logic [MACRO_BITS-1:0] macro_write_mask;

    assign macro_write_data = MACRO_BITS'(write_data);
    assign macro_write_mask = {MACRO_BITS{1'b1}};
    assign read_data = macro_read_data[BITS-1:0];

    // ========================================================================
    // Port clocks
    // ========================================================================

    logic read_clk;
    logic write_clk;

    generate
        if (GATE_READ) begin : g_read_gate
            tieq_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (read_enable),
                .test_enable (test_enable),
                .gated_clk   (read_clk)
            );
        end else begin : g_read_free
            assign read_clk = clk;
        end
    endgenerate

    tieq_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    // ========================================================================
    // Macro
    // ========================================================================

    generate
        if (WORDS == 32 && BITS <= 46) begin : g_32x46
            fakeregfile_32x46 u_macro (
                .rdata_out (macro_read_data),
                .raddr_in  (read_address),
                .ren_in    (read_enable),
                .wdata_in  (macro_write_data),
                .waddr_in  (write_address),
                .wen_in    (write_enable),
                .wmask_in  (macro_write_mask),
                .rclk      (read_clk),
                .wclk      (write_clk)
            );
        end else if (WORDS == 64 && BITS <= 64) begin : g_64x64
            fakeregfile_64x64 u_macro (
                .rdata_out (macro_read_data),
                .raddr_in  (read_address),
                .ren_in    (read_enable),
                .wdata_in  (macro_write_data),
                .waddr_in  (write_address),
                .wen_in    (write_enable),
                .wmask_in  (macro_write_mask),
                .rclk      (read_clk),
                .wclk      (write_clk)
            );
        end else if (WORDS == 128 && BITS <= 64) begin : g_128x64
            fakeregfile_128x64 u_macro (
                .rdata_out (macro_read_data),
                .raddr_in  (read_address),
                .ren_in    (read_enable),
                .wdata_in  (macro_write_data),
                .waddr_in  (write_address),
                .wen_in    (write_enable),
                .wmask_in  (macro_write_mask),
                .rclk      (read_clk),
                .wclk      (write_clk)
            );
        end
    endgenerate

endmodule
