// ============================================================================
// tieq_pkg.sv   shared constants of the equalizer
// ============================================================================

package tieq_pkg;

    // ========================================================================
    // Ring frame operations
    // ========================================================================

    localparam logic [2:0] RING_OP_READ  = 3'd1;
    localparam logic [2:0] RING_OP_WRITE = 3'd2;
    localparam logic [2:0] RING_OP_ERROR = 3'd7;

    // ========================================================================
    // Ring register map
    // ========================================================================

    localparam logic [7:0] REG_CONTROL   = 8'h00;
    localparam logic [7:0] REG_TAP_ADDR  = 8'h01;
    localparam logic [7:0] REG_TAP_DATA  = 8'h02;
    localparam logic [7:0] REG_TAP_CMD   = 8'h03;
    localparam logic [7:0] REG_STATUS    = 8'h04;
    localparam logic [7:0] REG_ACCEPTED  = 8'h08;
    localparam logic [7:0] REG_APPLIED   = 8'h09;
    localparam logic [7:0] REG_DROPPED   = 8'h0A;
    localparam logic [7:0] REG_DISCARDED = 8'h0B;
    localparam logic [7:0] REG_REFUSED   = 8'h0C;

    // ========================================================================
    // Tap commands and setting reset values
    // ========================================================================

    localparam logic [15:0] TAP_CMD_READ  = 16'd1;
    localparam logic [15:0] TAP_CMD_WRITE = 16'd2;

    localparam logic       FREEZE_RESET = 1'b1;
    localparam logic [3:0] STEP_RESET   = 4'd8;

endpackage
