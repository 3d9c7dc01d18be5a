// Siberut-SOS top: reset synchronizers, root clock gates, sequencer, ring segment, partitions and datapath
module sos_top (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [63:0] smp0_data,
    input  logic        smp0_valid,
    output logic        smp0_ready,
    input  logic [63:0] smp1_data,
    input  logic        smp1_valid,
    output logic        smp1_ready,
    input  logic [63:0] smp2_data,
    input  logic        smp2_valid,
    output logic        smp2_ready,
    input  logic [63:0] smp3_data,
    input  logic        smp3_valid,
    output logic        smp3_ready,

    output logic [63:0] res_data,
    output logic        res_valid,
    input  logic        res_ready,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in,
    output logic        ring_out,
    input  logic        ring_shift,
    input  logic        ring_update,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out
);

    // resets
    logic rst_core_n;
    logic rst_ring_n;
    logic rst_segment_n;
    logic rst_either_n;
    logic rst_freeze_core_n;
    logic rst_freeze_ring_n;
    logic rst_status_n;

    reset_sync u_sync_rst_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_n)
    );

    reset_sync u_sync_rst_ring (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ring_n)
    );

    // Each partition retimes the ring reset once more, so the top's own segment does the same to leave
    // reset at the same ring_clk edge as the other four.
    reset_sync u_sync_rst_segment (
        .clk       (ring_clk),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (rst_segment_n)
    );

    // Both ends of the freeze handshake are reset by either reset, released in their own domain.
    assign rst_either_n = rst_n & ring_rst_n;

    reset_sync u_sync_rst_freeze_core (
        .clk       (clk),
        .rst_in_n  (rst_either_n),
        .test_mode (test_mode),
        .rst_out_n (rst_freeze_core_n)
    );

    reset_sync u_sync_rst_freeze_ring (
        .clk       (ring_clk),
        .rst_in_n  (rst_either_n),
        .test_mode (test_mode),
        .rst_out_n (rst_freeze_ring_n)
    );

    // The status copies are ring status bits kept in the core clock, so the ring reset clears them.
    reset_sync u_sync_rst_status (
        .clk       (clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_status_n)
    );

    // root clock gates
    logic [3:0] part_clock_en;
    logic       band_clock_en;
    logic       clk_part0;
    logic       clk_part1;
    logic       clk_part2;
    logic       clk_part3;
    logic       clk_band;

    // The root gates pass the clock while the core is in reset, so the partitions and the band
    // are reset by clock edges as well as by the reset level.
    clock_gate u_gate_part0 (
        .clk     (clk),
        .enable  (part_clock_en[0] || !rst_core_n),
        .test_en (scan_en),
        .gclk    (clk_part0)
    );

    clock_gate u_gate_part1 (
        .clk     (clk),
        .enable  (part_clock_en[1] || !rst_core_n),
        .test_en (scan_en),
        .gclk    (clk_part1)
    );

    clock_gate u_gate_part2 (
        .clk     (clk),
        .enable  (part_clock_en[2] || !rst_core_n),
        .test_en (scan_en),
        .gclk    (clk_part2)
    );

    clock_gate u_gate_part3 (
        .clk     (clk),
        .enable  (part_clock_en[3] || !rst_core_n),
        .test_en (scan_en),
        .gclk    (clk_part3)
    );

    clock_gate u_gate_band (
        .clk     (clk),
        .enable  (band_clock_en || !rst_core_n),
        .test_en (scan_en),
        .gclk    (clk_band)
    );

    // sequencer
    logic [3:0]  smp_valid;
    logic [3:0]  smp_ready;
    logic [3:0]  ctl_arm;
    logic [3:0]  ctl_captured;
    logic        ctl_load;
    logic        ctl_win_start;
    logic [5:0]  ctl_win_index;
    logic [3:0]  ctl_win_done;
    logic        freeze_request;
    logic        freeze_pending;
    logic        freeze_answer;
    logic        freeze_legal;
    logic        frame_start;
    logic        window_busy;
    logic        prof_room;
    logic        res_frame_room;
    logic        records_drained;
    logic        frame_done;
    logic [2:0]  fit_windows;
    logic        active;

    logic [9:0]  set_start;
    logic [7:0]  set_hop;
    logic [5:0]  set_count;
    logic [9:0]  set_pitch;
    logic [3:0]  set_fit_mem;
    logic        cold_all;

    assign smp_valid = {smp3_valid, smp2_valid, smp1_valid, smp0_valid};
    assign smp_ready = {smp3_ready, smp2_ready, smp1_ready, smp0_ready};

    top_seq u_seq (
        .clk             (clk),
        .rst_n           (rst_core_n),
        .smp_valid       (smp_valid),
        .smp_ready       (smp_ready),
        .part_clock_en   (part_clock_en),
        .band_clock_en   (band_clock_en),
        .ctl_arm         (ctl_arm),
        .ctl_captured    (ctl_captured),
        .ctl_load        (ctl_load),
        .ctl_win_start   (ctl_win_start),
        .ctl_win_index   (ctl_win_index),
        .ctl_win_done    (ctl_win_done),
        .set_count       (set_count),
        .freeze_request  (freeze_request),
        .freeze_pending  (freeze_pending),
        .freeze_answer   (freeze_answer),
        .freeze_legal    (freeze_legal),
        .frame_start     (frame_start),
        .window_busy     (window_busy),
        .prof_room       (prof_room),
        .res_frame_room  (res_frame_room),
        .records_drained (records_drained),
        .frame_done      (frame_done),
        .active          (active)
    );

    // freeze handshake
    logic freeze_request_toggle;
    logic freeze_answer_toggle;
    logic freeze_answer_legal;
    logic ring_freeze;
    logic freeze_verdict;
    logic ring_loaded;
    logic frozen_legal;

    top_freeze_core u_freeze_core (
        .clk               (clk),
        .rst_n             (rst_freeze_core_n),
        .request           (freeze_request),
        .request_toggle    (freeze_request_toggle),
        .pending           (freeze_pending),
        .answer_toggle     (freeze_answer_toggle),
        .answer_legal_ring (freeze_answer_legal),
        .answer            (freeze_answer),
        .answer_legal      (freeze_legal)
    );

    top_freeze_ring u_freeze_ring (
        .ring_clk       (ring_clk),
        .rst_n          (rst_freeze_ring_n),
        .request_toggle (freeze_request_toggle),
        .loaded         (ring_loaded),
        .frozen_legal   (frozen_legal),
        .ring_freeze    (ring_freeze),
        .verdict        (freeze_verdict),
        .answer_toggle  (freeze_answer_toggle),
        .answer_legal   (freeze_answer_legal)
    );

    // ring segment
    logic        ring_top_out;
    logic [15:0] status_window_cycles;
    logic [15:0] status_fit_cycles;
    logic [9:0]  frozen_start;
    logic [7:0]  frozen_hop;
    logic [5:0]  frozen_count;
    logic [9:0]  frozen_pitch;
    logic [3:0]  frozen_fit_mem;

    top_ring u_ring (
        .ring_clk             (ring_clk),
        .rst_n                (rst_segment_n),
        .ring_in              (ring_in),
        .ring_shift           (ring_shift),
        .ring_update          (ring_update),
        .seg_out              (ring_top_out),
        .ring_freeze          (ring_freeze),
        .verdict              (freeze_verdict),
        .answer_legal         (freeze_answer_legal),
        .status_window_cycles (status_window_cycles),
        .status_fit_cycles    (status_fit_cycles),
        .loaded               (ring_loaded),
        .frozen_start         (frozen_start),
        .frozen_hop           (frozen_hop),
        .frozen_count         (frozen_count),
        .frozen_pitch         (frozen_pitch),
        .frozen_fit_mem       (frozen_fit_mem),
        .frozen_legal         (frozen_legal)
    );

    // core settings and status, on the band clock
    top_core_settings u_core_settings (
        .clk            (clk_band),
        .rst_n          (rst_core_n),
        .load           (ctl_load),
        .frozen_start   (frozen_start),
        .frozen_hop     (frozen_hop),
        .frozen_count   (frozen_count),
        .frozen_pitch   (frozen_pitch),
        .frozen_fit_mem (frozen_fit_mem),
        .set_start      (set_start),
        .set_hop        (set_hop),
        .set_count      (set_count),
        .set_pitch      (set_pitch),
        .set_fit_mem    (set_fit_mem),
        .cold_all       (cold_all)
    );

    top_status u_status (
        .clk                  (clk_band),
        .rst_n                (rst_core_n),
        .status_rst_n         (rst_status_n),
        .window_start         (ctl_win_start),
        .window_busy          (window_busy),
        .frame_start          (frame_start),
        .fit_windows          (fit_windows),
        .frame_done           (frame_done),
        .status_window_cycles (status_window_cycles),
        .status_fit_cycles    (status_fit_cycles)
    );

    // partitions, west to east
    logic [15:0] nbr_west_unused;
    logic [15:0] nbr1_to_west;
    logic [15:0] nbr2_to_west;
    logic [15:0] nbr3_to_west;
    logic        ring_part0_out;
    logic        ring_part1_out;
    logic        ring_part2_out;
    logic [4:0]  scan_part0_out;
    logic [4:0]  scan_part1_out;
    logic [4:0]  scan_part2_out;
    logic [3:0][31:0] lag_data;
    logic [3:0]  lag_valid;
    logic [3:0]  lag_ready;

    sos_part u_part0 (
        .clk           (clk_part0),
        .rst_n         (rst_core_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (rst_ring_n),
        .smp_data      (smp0_data),
        .smp_valid     (smp0_valid),
        .smp_ready     (smp0_ready),
        .nbr_out       (nbr_west_unused),
        .nbr_in        (nbr1_to_west),
        .ctl_arm       (ctl_arm[0]),
        .ctl_captured  (ctl_captured[0]),
        .ctl_load      (ctl_load),
        .ctl_win_start (ctl_win_start),
        .ctl_win_index (ctl_win_index),
        .ctl_win_done  (ctl_win_done[0]),
        .ring_freeze   (ring_freeze),
        .lag_data      (lag_data[0]),
        .lag_valid     (lag_valid[0]),
        .lag_ready     (lag_ready[0]),
        .ring_in       (ring_top_out),
        .ring_out      (ring_part0_out),
        .ring_shift    (ring_shift),
        .ring_update   (ring_update),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_part0_out)
    );

    sos_part u_part1 (
        .clk           (clk_part1),
        .rst_n         (rst_core_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (rst_ring_n),
        .smp_data      (smp1_data),
        .smp_valid     (smp1_valid),
        .smp_ready     (smp1_ready),
        .nbr_out       (nbr1_to_west),
        .nbr_in        (nbr2_to_west),
        .ctl_arm       (ctl_arm[1]),
        .ctl_captured  (ctl_captured[1]),
        .ctl_load      (ctl_load),
        .ctl_win_start (ctl_win_start),
        .ctl_win_index (ctl_win_index),
        .ctl_win_done  (ctl_win_done[1]),
        .ring_freeze   (ring_freeze),
        .lag_data      (lag_data[1]),
        .lag_valid     (lag_valid[1]),
        .lag_ready     (lag_ready[1]),
        .ring_in       (ring_part0_out),
        .ring_out      (ring_part1_out),
        .ring_shift    (ring_shift),
        .ring_update   (ring_update),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_part0_out),
        .scan_out      (scan_part1_out)
    );

    sos_part u_part2 (
        .clk           (clk_part2),
        .rst_n         (rst_core_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (rst_ring_n),
        .smp_data      (smp2_data),
        .smp_valid     (smp2_valid),
        .smp_ready     (smp2_ready),
        .nbr_out       (nbr2_to_west),
        .nbr_in        (nbr3_to_west),
        .ctl_arm       (ctl_arm[2]),
        .ctl_captured  (ctl_captured[2]),
        .ctl_load      (ctl_load),
        .ctl_win_start (ctl_win_start),
        .ctl_win_index (ctl_win_index),
        .ctl_win_done  (ctl_win_done[2]),
        .ring_freeze   (ring_freeze),
        .lag_data      (lag_data[2]),
        .lag_valid     (lag_valid[2]),
        .lag_ready     (lag_ready[2]),
        .ring_in       (ring_part1_out),
        .ring_out      (ring_part2_out),
        .ring_shift    (ring_shift),
        .ring_update   (ring_update),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_part1_out),
        .scan_out      (scan_part2_out)
    );

    sos_part u_part3 (
        .clk           (clk_part3),
        .rst_n         (rst_core_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (rst_ring_n),
        .smp_data      (smp3_data),
        .smp_valid     (smp3_valid),
        .smp_ready     (smp3_ready),
        .nbr_out       (nbr3_to_west),
        .nbr_in        (16'd0),
        .ctl_arm       (ctl_arm[3]),
        .ctl_captured  (ctl_captured[3]),
        .ctl_load      (ctl_load),
        .ctl_win_start (ctl_win_start),
        .ctl_win_index (ctl_win_index),
        .ctl_win_done  (ctl_win_done[3]),
        .ring_freeze   (ring_freeze),
        .lag_data      (lag_data[3]),
        .lag_valid     (lag_valid[3]),
        .lag_ready     (lag_ready[3]),
        .ring_in       (ring_part2_out),
        .ring_out      (ring_out),
        .ring_shift    (ring_shift),
        .ring_update   (ring_update),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_part2_out),
        .scan_out      (scan_out)
    );

    // datapath and its SRAMs
    logic        fm_en;
    logic        fm_we;
    logic [7:0]  fm_addr;
    logic [63:0] fm_wdata;
    logic [63:0] fm_rdata;
    logic        rm_en;
    logic        rm_we;
    logic [7:0]  rm_addr;
    logic [63:0] rm_wdata;
    logic [63:0] rm_rdata;

    top_datapath u_datapath (
        .clk             (clk_band),
        .rst_n           (rst_core_n),
        .set_start       (set_start),
        .set_hop         (set_hop),
        .set_count       (set_count),
        .set_pitch       (set_pitch),
        .set_fit_mem     (set_fit_mem),
        .cold_all        (cold_all),
        .frame_start     (frame_start),
        .win_issued      (ctl_win_start),
        .lag_data        (lag_data),
        .lag_valid       (lag_valid),
        .lag_ready       (lag_ready),
        .prof_room       (prof_room),
        .res_frame_room  (res_frame_room),
        .records_drained (records_drained),
        .frame_done      (frame_done),
        .fit_busy        (),
        .fit_windows     (fit_windows),
        .active          (active),
        .fm_en           (fm_en),
        .fm_we           (fm_we),
        .fm_addr         (fm_addr),
        .fm_wdata        (fm_wdata),
        .fm_rdata        (fm_rdata),
        .rm_en           (rm_en),
        .rm_we           (rm_we),
        .rm_addr         (rm_addr),
        .rm_wdata        (rm_wdata),
        .rm_rdata        (rm_rdata),
        .res_data        (res_data),
        .res_valid       (res_valid),
        .res_ready       (res_ready)
    );

    sram_256x64 u_mem_fit (
        .clk   (clk_band),
        .en    (fm_en),
        .we    (fm_we),
        .addr  (fm_addr),
        .wdata (fm_wdata),
        .rdata (fm_rdata)
    );

    sram_256x64 u_mem_res (
        .clk   (clk_band),
        .en    (rm_en),
        .we    (rm_we),
        .addr  (rm_addr),
        .wdata (rm_wdata),
        .rdata (rm_rdata)
    );

    // The band clock may stop only while no result is offered.
    assert property (@(posedge clk) disable iff (!rst_core_n) !active |-> !res_valid);

endmodule
