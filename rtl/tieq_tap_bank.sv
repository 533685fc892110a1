// ============================================================================
// tieq_tap_bank.sv   lane tap bank with double-buffered tap sets
// ============================================================================

module tieq_tap_bank #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  lane_phase,
    output logic [87:0] taps,
    input  logic        bus_valid,
    input  logic        bus_init,
    input  logic [1:0]  bus_lane,
    input  logic [3:0]  bus_lane_phase,
    input  logic [87:0] bus_taps
);

    logic [15:0] set_pointer;
    logic [4:0]  read_address;

    logic        bus_take;
    logic        write_clk;
    logic        write_valid;
    logic        write_init;
    logic [3:0]  write_phase;
    logic [87:0] write_taps;
    logic        write_set;
    logic [4:0]  write_address;

    // ========================================================================
    // Lane-side write-bus register (S+6)
    // ========================================================================

    assign bus_take = bus_valid & (bus_init | (bus_lane == 2'(LANE)));

    tieq_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (bus_take),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_init  <= bus_init;
        write_phase <= bus_lane_phase;
        write_taps  <= bus_taps;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= bus_take;
        end
    end

    // ========================================================================
    // Set pointers and macro addresses
    // ========================================================================

    // initialization writes set 0 and leaves the pointer alone
    assign write_set     = ~write_init & ~set_pointer[write_phase];
    assign write_address = {write_set, write_phase};
    assign read_address  = {set_pointer[lane_phase], lane_phase};

    // the pointer flips on the write edge, so the read taken on that edge
    // still sees the old set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            set_pointer <= '0;
        end else if (write_valid && !write_init) begin
            set_pointer[write_phase] <= write_set;
        end
    end

    // ========================================================================
    // Bank macros
    // ========================================================================
    // The lane reads a tap set on every cycle, so the read clocks stay free;
    // the write clocks are gated by write_valid.

    tieq_ram_1r1w #(
        .WORDS (32),
        .BITS      (44),
        .GATE_READ (1'b0)
    ) u_bank0 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (taps[43:0]),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    (write_taps[43:0])
    );

    tieq_ram_1r1w #(
        .WORDS (32),
        .BITS      (44),
        .GATE_READ (1'b0)
    ) u_bank1 (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (1'b1),
        .read_address  (read_address),
        .read_data     (taps[87:44]),
        .write_enable  (write_valid),
        .write_address (write_address),
        .write_data    (write_taps[87:44])
    );

endmodule
