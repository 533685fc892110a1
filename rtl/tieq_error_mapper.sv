// ============================================================================
// tieq_error_mapper.sv   error link, error FIFO, history check, rotation
// ============================================================================

module tieq_error_mapper (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             early_rst_n,
    input  logic             scan_en,
    input  logic             err_valid,
    input  logic [9:0]       err_i,
    input  logic [9:0]       err_q,
    input  logic [15:0]      err_index,
    input  logic [9:0]       err_phase,
    output logic             err_ready,
    input  logic [13:0]      hist_newest,
    input  logic             hist_filled,
    input  logic             frozen,
    input  logic             init_done,
    input  logic             engine_ready,
    output logic             start,
    output logic [15:0]      start_index,
    output logic [3:0][11:0] rotated_error,
    output logic [15:0]      accepted_count,
    output logic [15:0]      dropped_count,
    output logic [15:0]      discarded_count
);

    localparam int          ENTRY_BITS    = 56;
    localparam logic [6:0]  READY_LIMIT   = 7'd61;
    localparam logic [13:0] HISTORY_REACH = 14'd252;

    // ========================================================================
    // Port register
    // ========================================================================

    logic        port_valid;
    logic [9:0]  port_i;
    logic [9:0]  port_q;
    logic [15:0] port_index;
    logic [9:0]  port_phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= err_valid && err_ready;
        end
    end

    // fields are taken on every edge and qualified by port_valid
    always_ff @(posedge clk) begin
        port_i     <= err_i;
        port_q     <= err_q;
        port_index <= err_index;
        port_phase <= err_phase;
    end

    // ========================================================================
    // Carrier table ahead of the FIFO
    // ========================================================================

    // The table is read between the port register and the FIFO write, so the
    // rotation after the start has two whole cycles for its products.
    logic [9:0]            carrier_cosine;
    logic [9:0]            carrier_sine;
    logic [ENTRY_BITS-1:0] port_entry;

    tieq_carrier_table u_carrier (
        .phase  (port_phase),
        .cosine (carrier_cosine),
        .sine   (carrier_sine)
    );

    assign port_entry = {port_index, carrier_cosine, carrier_sine, port_q, port_i};

    // ========================================================================
    // Error FIFO
    // ========================================================================

    logic [6:0]            write_pointer;
    logic [6:0]            read_pointer;
    logic [6:0]            next_read_pointer;
    logic [6:0]            next_entry;
    logic [6:0]            fifo_count;
    logic [6:0]            in_flight;
    logic                  fifo_write;
    logic                  discard_write;
    logic                  fifo_read;
    logic                  head_valid;
    logic [ENTRY_BITS-1:0] head;
    logic                  pop;

    assign fifo_write    = port_valid && !frozen;
    assign discard_write = port_valid && frozen;
    assign next_entry    = read_pointer + 7'd1;
    assign fifo_count    = write_pointer - read_pointer;
    assign in_flight     = fifo_count + {6'd0, port_valid};

    // While frozen the read pointer follows the write pointer, which flushes
    // whatever the FIFO held when the freeze took effect.
    always_comb begin
        if (frozen) begin
            next_read_pointer = write_pointer;
        end else if (pop) begin
            next_read_pointer = next_entry;
        end else begin
            next_read_pointer = read_pointer;
        end
    end

    // The read address runs one entry ahead of a pop, so a new head is on the
    // macro output in the cycle after every pop. An entry written on the same
    // edge as its read returns stale data, so head_valid compares against the
    // write pointer from before that edge, and both compares are made ahead
    // of the late pop.
    assign fifo_read = pop || (!head_valid && write_pointer != read_pointer);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            head_valid    <= 1'b0;
        end else begin
            if (fifo_write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            read_pointer <= next_read_pointer;
            if (frozen) begin
                head_valid <= 1'b0;
            end else if (pop) begin
                head_valid <= write_pointer != next_entry;
            end else begin
                head_valid <= head_valid || write_pointer != read_pointer;
            end
        end
    end

    tieq_ram_1r1w #(
        .WORDS (64),
        .BITS  (ENTRY_BITS)
    ) u_fifo (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (fifo_read),
        .read_address  (next_read_pointer[5:0]),
        .read_data     (head),
        .write_enable  (fifo_write),
        .write_address (write_pointer[5:0]),
        .write_data    (port_entry)
    );

    // ========================================================================
    // Ready
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!early_rst_n) begin
            err_ready <= 1'b0;
        end else begin
            err_ready <= init_done && (frozen || in_flight < READY_LIMIT);
        end
    end

    // ========================================================================
    // History check and start
    // ========================================================================

    // The head comes straight from the FIFO macro and feeds the check and
    // the engine's read addresses in the same cycle.
    logic [9:0]  head_i;
    logic [9:0]  head_q;
    logic [9:0]  head_cosine;
    logic [9:0]  head_sine;
    logic [15:0] head_index;
    logic [13:0] history_distance;
    logic        history_ok;
    logic        examine;
    logic        drop;

    assign {head_index, head_cosine, head_sine, head_q, head_i} = head;

    // history_distance = hist_newest - w with Kogge-Stone carries, because the
    // head arrives late from the macro. The generate terms are kept so that
    // synthesis does not rebuild a ripple chain from them.
    localparam int DISTANCE_LEVELS = 4;

    logic [13:0]                                distance_left;
    logic [13:0]                                distance_right;
    logic [13:0]                                distance_half;
    (* keep *) logic [DISTANCE_LEVELS:0][13:0] distance_generate;
    logic [DISTANCE_LEVELS-1:0][13:0]           distance_propagate;

    assign distance_left  = hist_newest;
    assign distance_right = ~head_index[15:2];
    assign distance_half  = distance_left ^ distance_right;

    // the carry-in of the subtraction folds into bit 0
    assign distance_generate[0]  = (distance_left & distance_right) | {13'd0, distance_half[0]};
    assign distance_propagate[0] = distance_half;

    for (genvar level = 0; level < DISTANCE_LEVELS; level++) begin : g_distance
        assign distance_generate[level+1]  = distance_generate[level]
                                           | (distance_propagate[level] & (distance_generate[level] << (2**level)));
        if (level < DISTANCE_LEVELS - 1) begin : g_propagate
            assign distance_propagate[level+1] = distance_propagate[level] & (distance_propagate[level] << (2**level));
        end
    end

    assign history_distance = distance_half ^ {distance_generate[DISTANCE_LEVELS][12:0], 1'b1};
    assign history_ok       = hist_filled && history_distance <= HISTORY_REACH;

    assign examine = head_valid && !frozen;
    assign start   = examine && history_ok && engine_ready;
    assign drop    = examine && !history_ok;
    assign pop     = start || drop;

    assign start_index = head_index;

    // ========================================================================
    // Counters
    // ========================================================================

    logic [6:0] flushed;
    logic       dropped;

    assign flushed = frozen ? fifo_count : 7'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted_count  <= '0;
            dropped         <= 1'b0;
            dropped_count   <= '0;
            discarded_count <= '0;
        end else begin
            accepted_count  <= accepted_count + {15'd0, fifo_write};
            // a drop is counted one edge late to keep the increment off
            // the FIFO head path
            dropped         <= drop;
            dropped_count   <= dropped_count + {15'd0, dropped};
            discarded_count <= discarded_count + {9'd0, flushed} + {15'd0, discard_write};
        end
    end

    // ========================================================================
    // Rotation
    // ========================================================================

    logic       started;
    logic       rotating;
    logic [9:0] rotation_i;
    logic [9:0] rotation_q;
    logic [9:0] rotation_cosine;
    logic [9:0] rotation_sine;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            started  <= 1'b0;
            rotating <= 1'b0;
        end else begin
            started  <= start;
            rotating <= started;
        end
    end

    // the copy taken on a start edge belongs to the starting error
    always_ff @(posedge clk) begin
        rotation_i      <= head_i;
        rotation_q      <= head_q;
        rotation_cosine <= head_cosine;
        rotation_sine   <= head_sine;
    end

    // products at S+1
    logic               product_clk;
    logic signed [19:0] product_cosine;
    logic signed [19:0] product_sine;

    tieq_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (started),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_cosine <= $signed(rotation_i) * $signed(rotation_cosine);
        product_sine   <= $signed(rotation_q) * $signed(rotation_sine);
    end

    // rotated error at S+2
    logic signed [20:0] rotation_sum;

    assign rotation_sum = 21'(product_cosine) - 21'(product_sine) + 21'sd128;

    // With 10-bit parts and a table peak of 511 the sum stays within
    // +-523392, so the shifted result always fits 12 bits and the
    // saturation of the formula never acts.
    logic [11:0] rotation_result;

    assign rotation_result = 12'(rotation_sum >>> 8);

    // The engine takes one copy for each pair of taps, so that each copy can
    // be placed beside its two multipliers instead of one register driving
    // all eight along the column. The copies are kept because synthesis would
    // otherwise merge the identical flops back into one.
    for (genvar c = 0; c < 4; c++) begin : g_rotated_error
        (* keep *)
        always_ff @(posedge clk) begin
            if (rotating) begin
                rotated_error[c] <= rotation_result;
            end
        end
    end

endmodule
