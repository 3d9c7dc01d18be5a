// Core copy of the top's settings, loaded from the frozen set by the load pulse
module top_core_settings
    import sos_pkg::*;
(
    input  logic       clk,
    input  logic       rst_n,

    input  logic       load,
    input  logic [9:0] frozen_start,
    input  logic [7:0] frozen_hop,
    input  logic [5:0] frozen_count,
    input  logic [9:0] frozen_pitch,
    input  logic [3:0] frozen_fit_mem,

    output logic [9:0] set_start,
    output logic [7:0] set_hop,
    output logic [5:0] set_count,
    output logic [9:0] set_pitch,
    output logic [3:0] set_fit_mem,
    output logic       cold_all
);

    logic load_q;
    logic geometry_changed;

    // The load pulse is registered once here as in every partition, so all five levels copy at one edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_q <= 1'b0;
        end else begin
            load_q <= load;
        end
    end

    assign geometry_changed = (frozen_start != set_start)
                           || (frozen_hop != set_hop)
                           || (frozen_count != set_count)
                           || (frozen_pitch != set_pitch);

    // The frozen words come from the ring clock. They hold still from the freeze until after this copy,
    // so they are taken without a synchronizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_start   <= DEF_WIN_START;
            set_hop     <= DEF_WIN_HOP;
            set_count   <= DEF_WIN_COUNT;
            set_pitch   <= DEF_PITCH_UM;
            set_fit_mem <= DEF_FIT_MEM;
            cold_all    <= 1'b0;
        end else if (load_q) begin
            set_start   <= frozen_start;
            set_hop     <= frozen_hop;
            set_count   <= frozen_count;
            set_pitch   <= frozen_pitch;
            set_fit_mem <= frozen_fit_mem;
            cold_all    <= geometry_changed;
        end else begin
            cold_all    <= 1'b0;
        end
    end

endmodule
