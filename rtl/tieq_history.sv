// ============================================================================
// tieq_history.sv   sample history of the newest 256 words
// ============================================================================

module tieq_history (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [7:0]  write_index,
    input  logic [39:0] write_data,
    input  logic [1:0]  read_enable,
    input  logic [6:0]  read_address0,
    input  logic [6:0]  read_address1,
    output logic [39:0] read_data0,
    output logic [39:0] read_data1
);

    // word w goes to macro w[0] at address w[7:1]
    tieq_ram_1r1w #(
        .WORDS (128),
        .BITS  (40)
    ) u_even (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (read_enable[0]),
        .read_address  (read_address0),
        .read_data     (read_data0),
        .write_enable  (write_enable & ~write_index[0]),
        .write_address (write_index[7:1]),
        .write_data    (write_data)
    );

    tieq_ram_1r1w #(
        .WORDS (128),
        .BITS  (40)
    ) u_odd (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (read_enable[1]),
        .read_address  (read_address1),
        .read_data     (read_data1),
        .write_enable  (write_enable & write_index[0]),
        .write_address (write_index[7:1]),
        .write_data    (write_data)
    );

endmodule
