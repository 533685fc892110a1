// ============================================================================
// tieq_fir_lane.sv   one phase-indexed 8-tap FIR lane
// ============================================================================

module tieq_fir_lane #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  lane_phase,
    input  logic [79:0] lane_samples,
    input  logic        lane_valid,
    input  logic        bus_valid,
    input  logic        bus_init,
    input  logic [1:0]  bus_lane,
    input  logic [3:0]  bus_lane_phase,
    input  logic [87:0] bus_taps,
    output logic [11:0] eq_data_lane
);

    logic [87:0] bank_taps;
    logic [79:0] operand_samples;
    logic [87:0] operand_taps;
    logic [2:0]  valid_pipe;

    // bits 6:0 only reach the output through the rounding carry out of bit 7
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] accumulator;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [15:0] rounded;
    logic        overflow;
    logic [11:0] corrected;

    // ========================================================================
    // Tap bank, read address taken at edge 2
    // ========================================================================

    tieq_tap_bank #(
        .LANE (LANE)
    ) u_bank (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .lane_phase     (lane_phase),
        .taps           (bank_taps),
        .bus_valid      (bus_valid),
        .bus_init       (bus_init),
        .bus_lane       (bus_lane),
        .bus_lane_phase (bus_lane_phase),
        .bus_taps       (bus_taps)
    );

    // ========================================================================
    // Operand registers (edge 3)
    // ========================================================================

    always_ff @(posedge clk) begin
        operand_samples <= lane_samples;
        operand_taps    <= bank_taps;
    end

    // valid for edges 3 to 5
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], lane_valid};
        end
    end

    // ========================================================================
    // Product tree (edges 4 and 5)
    // ========================================================================

    tieq_product_tree u_tree (
        .clk     (clk),
        .samples (operand_samples),
        .taps    (operand_taps),
        .sum     (accumulator)
    );

    // ========================================================================
    // Round, saturate and output register (edge 6)
    // ========================================================================

    // (acc + 128) >>> 8 is the upper 16 bits plus the carry from bit 7
    assign rounded   = accumulator[23:8] + 16'(accumulator[7]);
    assign overflow  = (rounded[15:11] != {5{rounded[15]}});
    assign corrected = overflow ? {rounded[15], {11{~rounded[15]}}} : rounded[11:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eq_data_lane <= '0;
        end else if (valid_pipe[2]) begin
            eq_data_lane <= corrected;
        end
    end

endmodule
