// ============================================================================
// tieq_front_end.sv   ADC port, word alignment, sample distribution, history
// ============================================================================

module tieq_front_end (
    input  logic             clk,
    input  logic             rst_n,
    // the sample path has no clock gate
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic             scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             adc_valid,
    input  logic             adc_sync,
    input  logic [39:0]      adc_data,
    input  logic             init_done,
    output logic [3:0]       lane_phase,
    output logic [3:0][79:0] lane_samples,
    output logic             lane_valid,
    output logic             eq_valid,
    output logic [13:0]      eq_index,
    input  logic [1:0]       hist_read_enable,
    input  logic [6:0]       hist_read_address0,
    input  logic [6:0]       hist_read_address1,
    output logic [39:0]      hist_read_data0,
    output logic [39:0]      hist_read_data1,
    output logic [13:0]      hist_newest,
    output logic             hist_filled,
    output logic             aligned
);

    logic             port_valid;
    logic             port_sync;
    logic [39:0]      port_data;
    logic             accept;
    logic [13:0]      word_index;

    logic [39:0]      previous_word;
    logic [29:0]      older_samples;
    logic [109:0]     window;
    logic [3:0][79:0] distribution;

    logic [2:0]       valid_pipe;
    logic             output_started;

    localparam int HOLD_STAGES = 12;

    logic [HOLD_STAGES-1:0]       hold_valid;
    logic [HOLD_STAGES-1:0][39:0] hold_data;
    logic [13:0]      written_index;

    // ========================================================================
    // Port register (edge 1)
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_sync  <= 1'b0;
        end else begin
            port_valid <= adc_valid;
            port_sync  <= adc_sync;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= adc_data;
    end

    // ========================================================================
    // Alignment and word index
    // ========================================================================

    // the first sync word after initialization becomes word 0; later sync
    // flags are ignored until the next reset
    assign accept = port_valid & init_done & (aligned | port_sync);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned    <= 1'b0;
            word_index <= '0;
        end else if (accept) begin
            aligned    <= 1'b1;
            word_index <= word_index + 14'd1;
        end
    end

    assign lane_phase = word_index[3:0];

    // ========================================================================
    // Delay line of accepted words
    // ========================================================================

    // Word w-1, and samples 1 to 3 of word w-2, which are the oldest that any
    // lane needs. Cleared by reset because samples before word 0 read as zero.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            previous_word <= '0;
            older_samples <= '0;
        end else if (accept) begin
            previous_word <= port_data;
            older_samples <= previous_word[39:10];
        end
    end

    // x[4w-7] to x[4w+3], 10 bits each
    assign window = {port_data, previous_word, older_samples};

    // ========================================================================
    // Distribution registers (edge 2)
    // ========================================================================

    // lane j, tap t takes x[4w+j-t]
    for (genvar j = 0; j < 4; j++) begin : g_lane
        for (genvar t = 0; t < 8; t++) begin : g_tap
            assign distribution[j][10*t +: 10] = window[10*(7+j-t) +: 10];
        end
    end

    always_ff @(posedge clk) begin
        lane_samples <= distribution;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= accept;
        end
    end

    // ========================================================================
    // Output valid and index (edge 6)
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            eq_valid   <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], lane_valid};
            eq_valid   <= valid_pipe[2];
        end
    end

    // words leave in index order, so the index counts the valid outputs;
    // word 0 leaves with the reset value
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            output_started <= 1'b0;
            eq_index       <= '0;
        end else if (valid_pipe[2]) begin
            output_started <= 1'b1;
            eq_index       <= eq_index + 14'(output_started);
        end
    end

    // ========================================================================
    // History hold pipeline and write (edge 14)
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= '0;
        end else begin
            hold_valid <= {hold_valid[HOLD_STAGES-2:0], accept};
        end
    end

    always_ff @(posedge clk) begin
        hold_data <= {hold_data[HOLD_STAGES-2:0], port_data};
    end

    // hist_newest resets to all ones, so the first write (word 0) brings it to 0
    assign written_index = hist_newest + 14'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hist_newest <= '1;
            hist_filled <= 1'b0;
        end else if (hold_valid[HOLD_STAGES-1]) begin
            hist_newest <= written_index;
            hist_filled <= hist_filled | (written_index[7:0] == 8'hFF);
        end
    end

    tieq_history u_history (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (hold_valid[HOLD_STAGES-1]),
        .write_index   (written_index[7:0]),
        .write_data    (hold_data[HOLD_STAGES-1]),
        .read_enable   (hist_read_enable),
        .read_address0 (hist_read_address0),
        .read_address1 (hist_read_address1),
        .read_data0    (hist_read_data0),
        .read_data1    (hist_read_data1)
    );

endmodule
