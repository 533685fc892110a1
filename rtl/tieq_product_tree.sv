// ============================================================================
// tieq_product_tree.sv   eight Booth products in one carry-save tree
// ============================================================================

module tieq_product_tree (
    input  logic        clk,
    input  logic [79:0] samples,
    input  logic [87:0] taps,
    output logic [23:0] sum
);

    localparam int PRODUCTS = 8;
    localparam int DIGITS   = 5;
    localparam int WIDTH    = 24;
    localparam int ROWS     = 48;

    typedef logic [WIDTH-1:0]      row_t;
    typedef logic [1:0][WIDTH-1:0] row_pair_t;

    // Every digit row carries its sign bit inverted, which adds 2^11 at the
    // row's weight. The constant takes it back for all 40 rows:
    // -(2^11) * 8 * (1 + 4 + 16 + 64 + 256) = 683 * 2^14 modulo 2^24.
    localparam row_t SIGN_CONSTANT = row_t'(683) << 14;

    // ========================================================================
    // Compressors
    // ========================================================================

    // 3:2, one full adder per column; element 0 is the sum row, 1 the carry row
    function automatic row_pair_t full_add(row_t a, row_t b, row_t c);
        row_pair_t result;
        result[0] = a ^ b ^ c;
        result[1] = ((a & b) | (a & c) | (b & c)) << 1;
        return result;
    endfunction

    // 4:2 as two chained 3:2; the first sum enters last to keep three XOR levels
    function automatic row_pair_t compress(row_t a, row_t b, row_t c, row_t d);
        row_pair_t first;
        first = full_add(a, b, c);
        return full_add(d, first[1], first[0]);
    endfunction

    // ========================================================================
    // Booth partial products
    // ========================================================================

    // Row 8k+p holds digit k of product p. Rows 40 to 47 hold the negate bits
    // of the top digits, which have no free column in the digit rows, and the
    // sign constant.
    logic [ROWS-1:0][WIDTH-1:0] level0;

    for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
        logic [10:0] multiplier;
        logic [11:0] multiplicand;

        assign multiplier   = {samples[10*p +: 10], 1'b0};
        assign multiplicand = {taps[11*p+10], taps[11*p +: 11]};

        for (genvar k = 0; k < DIGITS; k++) begin : g_digit
            logic        one;
            logic        two;
            logic        negate;
            logic [11:0] selected;
            logic [11:0] partial;
            row_t        digit_row;

            // digit from sample bits 2k+1, 2k, 2k-1
            assign one    = multiplier[2*k+1] ^ multiplier[2*k];
            assign two    = (multiplier[2*k+2] ^ multiplier[2*k+1]) & ~one;
            assign negate = multiplier[2*k+2];

            assign selected = ({12{one}} & multiplicand) | ({12{two}} & {multiplicand[10:0], 1'b0});
            assign partial  = selected ^ {12{negate}};

            assign digit_row = row_t'({~partial[11], partial[10:0]}) << (2*k);

            // the previous digit's negate bit fills the gap below this row
            if (k == 0) begin : g_first
                assign level0[PRODUCTS*k+p] = digit_row;
            end else begin : g_next
                assign level0[PRODUCTS*k+p] = digit_row | (row_t'(multiplier[2*k]) << (2*k-2));
            end
        end

        if (p == 0) begin : g_constant
            assign level0[PRODUCTS*DIGITS+p] = SIGN_CONSTANT | (row_t'(multiplier[2*DIGITS]) << (2*DIGITS-2));
        end else begin : g_negate
            assign level0[PRODUCTS*DIGITS+p] = row_t'(multiplier[2*DIGITS]) << (2*DIGITS-2);
        end
    end

    // ========================================================================
    // Carry-save tree to edge 4
    // ========================================================================

    logic [ROWS/2-1:0][WIDTH-1:0] level1;
    logic [ROWS/4-1:0][WIDTH-1:0] level2;
    logic [ROWS/8-1:0][WIDTH-1:0] level3;
    logic [ROWS/8-1:0][WIDTH-1:0] carry_save;

    for (genvar i = 0; i < ROWS/4; i++) begin : g_level1
        assign level1[2*i +: 2] = compress(level0[4*i], level0[4*i+1], level0[4*i+2], level0[4*i+3]);
    end

    for (genvar i = 0; i < ROWS/8; i++) begin : g_level2
        assign level2[2*i +: 2] = compress(level1[4*i], level1[4*i+1], level1[4*i+2], level1[4*i+3]);
    end

    for (genvar i = 0; i < ROWS/16; i++) begin : g_level3
        assign level3[2*i +: 2] = compress(level2[4*i], level2[4*i+1], level2[4*i+2], level2[4*i+3]);
    end

    always_ff @(posedge clk) begin
        carry_save <= level3;
    end

    // ========================================================================
    // Final compression and carry-propagate add to edge 5
    // ========================================================================

    localparam int PREFIX_LEVELS = $clog2(WIDTH);

    logic [3:0][WIDTH-1:0] level4;
    logic [1:0][WIDTH-1:0] final_rows;

    for (genvar i = 0; i < 2; i++) begin : g_level4
        assign level4[2*i +: 2] = full_add(carry_save[3*i], carry_save[3*i+1], carry_save[3*i+2]);
    end

    assign final_rows = compress(level4[0], level4[1], level4[2], level4[3]);

    // Kogge-Stone carries. The generate terms are kept because full-adder
    // extraction in synthesis otherwise turns the low carries back into a
    // ripple chain.
    (* keep *) logic [PREFIX_LEVELS:0][WIDTH-2:0] group_generate;
    logic [PREFIX_LEVELS-1:0][WIDTH-2:0]          group_propagate;
    logic [WIDTH-1:0]                             half_sum;

    assign half_sum           = final_rows[0] ^ final_rows[1];
    assign group_generate[0]  = final_rows[0][WIDTH-2:0] & final_rows[1][WIDTH-2:0];
    assign group_propagate[0] = half_sum[WIDTH-2:0];

    for (genvar l = 0; l < PREFIX_LEVELS; l++) begin : g_prefix
        assign group_generate[l+1] = group_generate[l] | (group_propagate[l] & (group_generate[l] << (2**l)));

        if (l < PREFIX_LEVELS - 1) begin : g_propagate
            assign group_propagate[l+1] = group_propagate[l] & (group_propagate[l] << (2**l));
        end
    end

    always_ff @(posedge clk) begin
        sum <= half_sum ^ {group_generate[PREFIX_LEVELS], 1'b0};
    end

endmodule
