// Top segment of the settings ring: shift register, holding, frozen and status bits.
// The host command and ring_in are registered once, so the segment acts one ring_clk cycle after the
// pins, in step with the partitions. Holding registers take the segment at an update, the frozen copy
// takes the holding registers one edge after the registered freeze pulse, as in every partition.
module top_ring
    import sos_pkg::*;
(
    input  logic        ring_clk,
    input  logic        rst_n,

    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_update,
    output logic        seg_out,

    input  logic        ring_freeze,
    input  logic        verdict,
    input  logic        answer_legal,
    input  logic [15:0] status_window_cycles,
    input  logic [15:0] status_fit_cycles,

    output logic        loaded,
    output logic [9:0]  frozen_start,
    output logic [7:0]  frozen_hop,
    output logic [5:0]  frozen_count,
    output logic [9:0]  frozen_pitch,
    output logic [3:0]  frozen_fit_mem,
    output logic        frozen_legal
);

    localparam logic [TOP_HOLD_BITS-1:0] HOLD_RESET = {
        DEF_FIT_MEM, DEF_PITCH_UM, DEF_LAG_LIMIT, DEF_WIN_COUNT, DEF_WIN_HOP, DEF_WIN_START
    };

    logic                     shift_q;
    logic                     update_q;
    logic                     ring_in_q;
    logic                     freeze_q;
    logic                     refused;
    logic [TOP_SEG_BITS-1:0]  segment;
    logic [TOP_HOLD_BITS-1:0] holding;
    logic [TOP_HOLD_BITS-1:0] frozen;
    logic [TOP_SEG_BITS-1:0]  captured;

    // command and data registers
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_q   <= 1'b0;
            update_q  <= 1'b0;
            ring_in_q <= 1'b0;
            freeze_q  <= 1'b0;
        end else begin
            shift_q   <= ring_shift;
            update_q  <= ring_update;
            ring_in_q <= ring_in;
            freeze_q  <= ring_freeze;
        end
    end

    // shift and capture
    // The status counters come from the core clock and are only read between frames, when they hold still.
    assign captured = {status_fit_cycles, status_window_cycles, refused, loaded, holding};

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            segment <= '0;
        end else if (shift_q && update_q) begin
            segment <= captured;
        end else if (shift_q) begin
            segment <= {ring_in_q, segment[TOP_SEG_BITS-1:1]};
        end
    end

    assign seg_out = segment[0];

    // holding registers and status bits
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            holding <= HOLD_RESET;
            loaded  <= 1'b0;
        end else if (update_q && !shift_q) begin
            holding <= segment[TOP_HOLD_BITS-1:0];
            loaded  <= 1'b1;
        end
    end

    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else if (verdict) begin
            refused <= !answer_legal;
        end
    end

    // frozen copy
    // Not reset, so that a ring reset between the freeze answer and the load pulse leaves the set intact.
    always_ff @(posedge ring_clk) begin
        if (freeze_q) begin
            frozen <= holding;
        end
    end

    assign frozen_start     = frozen[9:0];
    assign frozen_hop       = frozen[17:10];
    assign frozen_count     = frozen[23:18];
    assign frozen_pitch     = frozen[37:28];
    assign frozen_fit_mem   = frozen[41:38];

    // legal ranges of the frozen set
    logic [3:0]  lag_limit;
    logic [5:0]  last_window;
    logic [13:0] span;
    logic [14:0] last_row;

    assign lag_limit   = frozen[27:24];
    assign last_window = frozen_count - 6'd1;
    assign span        = frozen_hop * last_window;
    assign last_row    = 15'(frozen_start) + 15'(span) + 15'd31 + 15'(lag_limit);

    assign frozen_legal = (frozen_count != 6'd0)
                       && (frozen_count <= 6'(MAX_WINDOWS))
                       && (lag_limit != 4'd0)
                       && (lag_limit <= 4'(MAX_LAG))
                       && (frozen_start >= 10'(lag_limit))
                       && (last_row <= 15'(SAMPLES - 1))
                       && (frozen_pitch != 10'd0);

endmodule
