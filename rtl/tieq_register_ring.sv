// ============================================================================
// tieq_register_ring.sv   byte-ring node and control registers
// ============================================================================

module tieq_register_ring
    import tieq_pkg::*;
#(
    parameter logic [3:0] RING_NODE = 4'd1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        early_rst_n,
    input  logic        scan_en,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    output logic        control_freeze,
    output logic [3:0]  control_step,

    input  logic        core_ready,
    input  logic        status_frozen,
    input  logic        status_aligned,
    input  logic        status_filled,
    input  logic [15:0] accepted_count,
    input  logic [15:0] applied_count,
    input  logic [15:0] dropped_count,
    input  logic [15:0] discarded_count,

    output logic        tap_start,
    output logic        tap_write,
    output logic [5:0]  tap_phase,
    output logic [2:0]  tap_index,
    output logic [15:0] tap_write_data,
    input  logic        tap_done,
    input  logic        tap_error,
    input  logic [15:0] tap_read_data
);

    // ========================================================================
    // Input register and frame assembly
    // ========================================================================

    logic       in_valid;
    logic [7:0] in_data;
    logic [1:0] byte_count;
    logic       skipping;
    logic [7:0] frame_header;
    logic [7:0] frame_address;
    logic [7:0] frame_data_high;
    logic       frame_complete;

    // The input register also samples during reset, so that a gap in the
    // last reset cycle lets a frame start in the first cycle after it.
    always_ff @(posedge clk) begin
        in_valid <= ring_in_valid;
        in_data  <= ring_in_data;
    end

    // skip until a gap after reset and after a fourth byte
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            byte_count <= 2'd0;
            skipping   <= 1'b1;
        end else if (!in_valid) begin
            byte_count <= 2'd0;
            skipping   <= 1'b0;
        end else if (!skipping) begin
            byte_count <= byte_count + 2'd1;
            if (byte_count == 2'd3) begin
                skipping <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid && !skipping) begin
            case (byte_count)
                2'd0:    frame_header    <= in_data;
                2'd1:    frame_address   <= in_data;
                2'd2:    frame_data_high <= in_data;
                default: ;
            endcase
        end
    end

    assign frame_complete = in_valid && !skipping && (byte_count == 2'd3);

    // ========================================================================
    // Frame decode
    // ========================================================================

    logic [3:0]  frame_node;
    logic        frame_answered;
    logic [2:0]  frame_operation;
    logic [15:0] frame_data;
    logic        frame_for_node;
    logic        frame_read;
    logic        frame_write;

    assign frame_node      = frame_header[7:4];
    assign frame_answered  = frame_header[3];
    assign frame_operation = frame_header[2:0];
    assign frame_data      = {frame_data_high, in_data};

    assign frame_for_node = (frame_node == RING_NODE)
                         && !frame_answered
                         && (frame_operation == RING_OP_READ || frame_operation == RING_OP_WRITE);
    assign frame_read     = frame_for_node && (frame_operation == RING_OP_READ);
    assign frame_write    = frame_for_node && (frame_operation == RING_OP_WRITE);

    // ========================================================================
    // Register read and access check
    // ========================================================================

    logic [8:0]  tap_address;
    logic [15:0] tap_data;
    logic        tap_busy;
    logic        tap_finished;
    logic        tap_failed;
    logic [15:0] refused_count;

    logic [15:0] read_value;
    logic        register_present;
    logic        register_writable;
    logic        access_valid;

    always_comb begin
        read_value        = 16'h0000;
        register_present  = 1'b1;
        register_writable = 1'b0;
        case (frame_address)
            REG_CONTROL: begin
                read_value        = {8'h00, control_step, 3'b000, control_freeze};
                register_writable = 1'b1;
            end
            REG_TAP_ADDR: begin
                read_value        = {7'b0000000, tap_address};
                register_writable = 1'b1;
            end
            REG_TAP_DATA: begin
                read_value        = tap_data;
                register_writable = 1'b1;
            end
            REG_TAP_CMD: begin
                read_value        = {13'h0000, tap_failed, tap_finished, tap_busy};
                register_writable = 1'b1;
            end
            REG_STATUS:    read_value = {12'h000, status_filled, status_aligned, status_frozen, core_ready};
            REG_ACCEPTED:  read_value = accepted_count;
            REG_APPLIED:   read_value = applied_count;
            REG_DROPPED:   read_value = dropped_count;
            REG_DISCARDED: read_value = discarded_count;
            REG_REFUSED:   read_value = refused_count;
            default:       register_present = 1'b0;
        endcase
    end

    assign access_valid = frame_write ? register_writable : register_present;

    // ========================================================================
    // Register writes
    // ========================================================================

    logic register_write;
    logic control_write;
    logic tap_address_write;
    logic tap_data_write;
    logic command_write;

    assign register_write    = frame_complete && frame_write && register_writable;
    assign control_write     = register_write && (frame_address == REG_CONTROL);
    assign tap_address_write = register_write && (frame_address == REG_TAP_ADDR);
    assign tap_data_write    = register_write && (frame_address == REG_TAP_DATA);
    assign command_write     = register_write && (frame_address == REG_TAP_CMD);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            control_freeze <= FREEZE_RESET;
            control_step   <= STEP_RESET;
        end else if (control_write) begin
            control_freeze <= frame_data[0];
            control_step   <= frame_data[7:4];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_address <= 9'h000;
        end else if (tap_address_write) begin
            tap_address <= frame_data[8:0];
        end
    end

    // ========================================================================
    // Tap command
    // ========================================================================

    logic command_given;
    logic command_ignored;
    logic command_unready;
    logic access_write;
    logic read_returned;
    logic tap_data_enable;
    logic tap_data_clk;

    assign command_given   = command_write && (frame_data == TAP_CMD_READ || frame_data == TAP_CMD_WRITE);
    assign command_ignored = command_given && tap_busy;
    assign command_unready = command_given && !tap_busy && !core_ready;

    assign tap_start      = command_given && !tap_busy && core_ready;
    assign tap_write      = (frame_data == TAP_CMD_WRITE);
    assign tap_phase      = tap_address[8:3];
    assign tap_index      = tap_address[2:0];
    assign tap_write_data = tap_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_busy     <= 1'b0;
            tap_finished <= 1'b0;
            tap_failed   <= 1'b0;
            access_write <= 1'b0;
        end else if (tap_start) begin
            tap_busy     <= 1'b1;
            tap_finished <= 1'b0;
            tap_failed   <= 1'b0;
            access_write <= tap_write;
        end else if (command_unready) begin
            tap_finished <= 1'b1;
            tap_failed   <= 1'b1;
        end else if (tap_done) begin
            tap_busy     <= 1'b0;
            tap_finished <= 1'b1;
            tap_failed   <= tap_error;
        end
    end

    // a frame write to TAP_DATA on the edge where a tap read returns takes priority
    assign read_returned   = tap_done && !tap_error && !access_write;
    assign tap_data_enable = !rst_n || tap_data_write || read_returned;

    tieq_clock_gate u_tap_data_gate (
        .clk         (clk),
        .enable      (tap_data_enable),
        .test_enable (scan_en),
        .gated_clk   (tap_data_clk)
    );

    always_ff @(posedge tap_data_clk) begin
        if (!rst_n) begin
            tap_data <= 16'h0000;
        end else if (tap_data_write) begin
            tap_data <= frame_data;
        end else begin
            tap_data <= tap_read_data;
        end
    end

    // ========================================================================
    // Refusal counter
    // ========================================================================

    logic [1:0] refusals;

    // a refused command and an access ending in error can fall on one edge
    assign refusals = {1'b0, command_ignored || command_unready} + {1'b0, tap_done && tap_error};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            refused_count <= 16'h0000;
        end else begin
            refused_count <= refused_count + {14'h0000, refusals};
        end
    end

    // ========================================================================
    // Response frame
    // ========================================================================

    logic [31:0] response;
    logic [31:0] out_frame;
    logic [2:0]  out_count;
    logic        out_frame_enable;
    logic        out_frame_clk;

    always_comb begin
        if (!frame_for_node) begin
            response = {frame_header, frame_address, frame_data};
        end else if (!access_valid) begin
            response = {frame_node, 1'b1, RING_OP_ERROR, frame_address, 16'h0000};
        end else if (frame_read) begin
            response = {frame_node, 1'b1, frame_operation, frame_address, read_value};
        end else begin
            response = {frame_node, 1'b1, frame_operation, frame_address, frame_data};
        end
    end

    assign out_frame_enable = frame_complete || (out_count != 3'd0);

    tieq_clock_gate u_out_frame_gate (
        .clk         (clk),
        .enable      (out_frame_enable),
        .test_enable (scan_en),
        .gated_clk   (out_frame_clk)
    );

    always_ff @(posedge out_frame_clk) begin
        if (frame_complete) begin
            out_frame <= response;
        end else begin
            out_frame <= {out_frame[23:0], 8'h00};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_count <= 3'd0;
        end else if (frame_complete) begin
            out_count <= 3'd4;
        end else if (out_count != 3'd0) begin
            out_count <= out_count - 3'd1;
        end
    end

    // ========================================================================
    // Output register
    // ========================================================================

    // cleared from the second reset stage, one edge ahead of the node logic
    always_ff @(posedge clk) begin
        if (!early_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'h00;
        end else if (out_count != 3'd0) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= out_frame[31:24];
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'h00;
        end
    end

endmodule
