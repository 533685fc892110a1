// ============================================================================
// tieq_reset_synchronizer.sv   three-stage reset synchronizer with test bypass
// ============================================================================

module tieq_reset_synchronizer (
    input  logic clk,
    input  logic async_rst_n,
    input  logic test_mode,
    output logic early_rst_n,
    output logic rst_n
);

    logic stage1;
    logic stage2;
    logic stage3;

    // assertion is synchronized too, because the scan flops have no asynchronous reset
    always_ff @(posedge clk) begin
        stage1 <= async_rst_n;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    // port handshakes close from stage 2, one edge ahead of the logic
    assign early_rst_n = test_mode ? async_rst_n : stage2;
    assign rst_n       = test_mode ? async_rst_n : stage3;

endmodule
