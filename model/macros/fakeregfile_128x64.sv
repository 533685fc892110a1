// ============================================================================
// fakeregfile_128x64.sv   behavioral model of the 128 x 64 register file
// ============================================================================

module fakeregfile_128x64 (
    output logic [63:0] rdata_out,
    input  logic [6:0]  raddr_in,
    input  logic        ren_in,
    input  logic [63:0] wdata_in,
    input  logic [6:0]  waddr_in,
    input  logic        wen_in,
    input  logic [63:0] wmask_in,
    input  logic        rclk,
    input  logic        wclk
);

    logic [63:0] memory [0:127];

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end
    end

    // Read data holds while ren_in is low. A read of the address being written
    // on the same edge is undefined in the macro, so the model returns the old
    // word inverted to make any design that relies on it fail.
    always_ff @(posedge rclk) begin
        if (ren_in && wen_in && raddr_in == waddr_in) begin
            rdata_out <= ~memory[raddr_in];
        end else if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
