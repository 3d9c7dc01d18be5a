// Siberut-SOS partition: capture of one stream, correlation of 16 element pairs per window, peak records
module sos_part #(
    parameter int LANES = sos_pkg::LANES
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [63:0] smp_data,
    input  logic        smp_valid,
    output logic        smp_ready,
    output logic [15:0] nbr_out,
    input  logic [15:0] nbr_in,
    input  logic        ctl_arm,
    output logic        ctl_captured,
    input  logic        ctl_load,
    input  logic        ctl_win_start,
    input  logic [5:0]  ctl_win_index,
    output logic        ctl_win_done,
    input  logic        ring_freeze,
    output logic [31:0] lag_data,
    output logic        lag_valid,
    input  logic        lag_ready,
    input  logic        ring_in,
    output logic        ring_out,
    input  logic        ring_shift,
    input  logic        ring_update,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [4:0]  scan_in,
    output logic [4:0]  scan_out
);

    localparam int PASSES = (sos_pkg::JOBS + LANES - 1) / LANES;

    // resets
    logic core_rst_n;
    logic ring_rst_sync_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_sync_n)
    );

    // The chains are stitched after placement.
    assign scan_out = '0;

    // clock gates
    // Every gate passes the clock while its domain is in reset, so each register behind it is
    // reset by clock edges too. A reset net that starts low at power-up has no falling edge,
    // and a simulation from a zero or random start would otherwise leave gated registers unreset.
    logic core_in_reset;
    logic ring_in_reset;

    assign core_in_reset = !core_rst_n;
    assign ring_in_reset = !ring_rst_sync_n;

    logic capture_clk;
    logic fetch_clk;
    logic [2:0] history_clk;
    logic lane_clk;
    logic pass_clk;
    logic bank_clk;
    logic divider_clk;
    logic record_clk;
    logic ring_gated_clk;

    logic capturing;
    logic fetch_enable;
    logic shift;
    logic [2:0] shift_groups;
    logic lane_enable;
    logic pass_done;
    logic copy;
    logic bank_busy;
    logic record_active;
    logic ring_busy;

    clock_gate u_gate_capture (
        .clk     (clk),
        .enable  (capturing || core_in_reset),
        .test_en (scan_en),
        .gclk    (capture_clk)
    );

    clock_gate u_gate_fetch (
        .clk     (clk),
        .enable  (fetch_enable || core_in_reset),
        .test_en (scan_en),
        .gclk    (fetch_clk)
    );

    // one gate for each history column group: elements 0 to 7, element 8, elements 9 to 16
    for (genvar g = 0; g < 3; g++) begin : g_gate_history
        clock_gate u_gate (
            .clk     (clk),
            .enable  ((shift && shift_groups[g]) || core_in_reset),
            .test_en (scan_en),
            .gclk    (history_clk[g])
        );
    end

    clock_gate u_gate_lanes (
        .clk     (clk),
        .enable  (lane_enable || core_in_reset),
        .test_en (scan_en),
        .gclk    (lane_clk)
    );

    clock_gate u_gate_peaks (
        .clk     (clk),
        .enable  (pass_done || core_in_reset),
        .test_en (scan_en),
        .gclk    (pass_clk)
    );

    clock_gate u_gate_bank (
        .clk     (clk),
        .enable  (copy || core_in_reset),
        .test_en (scan_en),
        .gclk    (bank_clk)
    );

    clock_gate u_gate_divider (
        .clk     (clk),
        .enable  (bank_busy || core_in_reset),
        .test_en (scan_en),
        .gclk    (divider_clk)
    );

    clock_gate u_gate_records (
        .clk     (clk),
        .enable  (record_active || core_in_reset),
        .test_en (scan_en),
        .gclk    (record_clk)
    );

    clock_gate u_gate_ring (
        .clk     (ring_clk),
        .enable  (ring_busy || ring_in_reset),
        .test_en (scan_en),
        .gclk    (ring_gated_clk)
    );

    // settings
    logic [25:0] frozen;
    logic [9:0]  win_start;
    logic [7:0]  win_hop;
    logic [3:0]  lag_limit;
    logic [8:0]  op_shift;

    part_ring u_ring (
        .clk         (ring_clk),
        .gclk        (ring_gated_clk),
        .rst_n       (ring_rst_sync_n),
        .ring_in     (ring_in),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .ring_freeze (ring_freeze),
        .ring_out    (ring_out),
        .busy        (ring_busy),
        .frozen      (frozen)
    );

    part_settings u_settings (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .ctl_load  (ctl_load),
        .frozen    (frozen),
        .win_start (win_start),
        .win_hop   (win_hop),
        .lag_limit (lag_limit),
        .op_shift  (op_shift)
    );

    // capture
    logic        write_valid;
    logic [9:0]  write_row;
    logic [1:0]  write_beat;
    logic [63:0] write_data;

    part_capture u_capture (
        .clk          (clk),
        .gclk         (capture_clk),
        .rst_n        (core_rst_n),
        .smp_data     (smp_data),
        .smp_valid    (smp_valid),
        .smp_ready    (smp_ready),
        .ctl_arm      (ctl_arm),
        .ctl_captured (ctl_captured),
        .capturing    (capturing),
        .write_valid  (write_valid),
        .write_row    (write_row),
        .write_beat   (write_beat),
        .write_data   (write_data)
    );

    // window schedule
    logic       read_valid;
    logic [3:0] read_banks;
    logic [9:0] read_row;
    logic       shift_ascending;
    logic [PASSES-1:0] tap_select;
    logic              tap_first;
    logic [PASSES-1:0] done_select;
    logic [5:0]        done_pass;

    part_window_seq #(
        .LANES  (LANES),
        .PASSES (PASSES)
    ) u_window_seq (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .ctl_win_start   (ctl_win_start),
        .ctl_win_index   (ctl_win_index),
        .ctl_win_done    (ctl_win_done),
        .win_start       (win_start),
        .win_hop         (win_hop),
        .read_valid      (read_valid),
        .read_banks      (read_banks),
        .read_row        (read_row),
        .fetch_enable    (fetch_enable),
        .shift           (shift),
        .shift_groups    (shift_groups),
        .shift_ascending (shift_ascending),
        .lane_enable     (lane_enable),
        .tap_select      (tap_select),
        .tap_first       (tap_first),
        .pass_done       (pass_done),
        .done_select     (done_select),
        .done_pass       (done_pass),
        .bank_busy       (bank_busy),
        .copy            (copy)
    );

    // sample memories and read path
    logic [3:0]       mem_en;
    logic             mem_we;
    logic [9:0]       mem_addr;
    logic [3:0][63:0] mem_rdata;
    logic [16:0][7:0] row;

    sram_1024x64 u_mem0 (
        .clk   (clk),
        .en    (mem_en[0]),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (write_data),
        .rdata (mem_rdata[0])
    );

    sram_1024x64 u_mem1 (
        .clk   (clk),
        .en    (mem_en[1]),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (write_data),
        .rdata (mem_rdata[1])
    );

    sram_1024x64 u_mem2 (
        .clk   (clk),
        .en    (mem_en[2]),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (write_data),
        .rdata (mem_rdata[2])
    );

    sram_1024x64 u_mem3 (
        .clk   (clk),
        .en    (mem_en[3]),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (write_data),
        .rdata (mem_rdata[3])
    );

    part_row_fetch u_row_fetch (
        .clk         (clk),
        .gclk        (fetch_clk),
        .rst_n       (core_rst_n),
        .write_valid (write_valid),
        .write_row   (write_row),
        .write_beat  (write_beat),
        .read_valid  (read_valid),
        .read_banks  (read_banks),
        .read_row    (read_row),
        .op_shift    (op_shift),
        .mem_en      (mem_en),
        .mem_we      (mem_we),
        .mem_addr    (mem_addr),
        .mem_rdata   (mem_rdata),
        .nbr_in      (nbr_in),
        .nbr_out     (nbr_out),
        .row         (row)
    );

    // history and lanes
    logic [16:0][16:0][7:0] history;
    logic [LANES-1:0][20:0] sums;

    part_history u_history (
        .group_clk (history_clk),
        .ascending (shift_ascending),
        .row       (row),
        .taps      (history)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        part_lane #(
            .LANE   (l),
            .LANES  (LANES),
            .PASSES (PASSES)
        ) u_lane (
            .clk     (lane_clk),
            .history (history),
            .select  (tap_select),
            .first   (tap_first),
            .sum     (sums[l])
        );
    end

    logic [15:0][12:0] weight;

    part_energy #(
        .LANES  (LANES),
        .PASSES (PASSES)
    ) u_energy (
        .clk         (lane_clk),
        .gclk_pass   (pass_clk),
        .centre      (history[8]),
        .select      (tap_select),
        .first       (tap_first),
        .done_pass   (done_pass),
        .weight      (weight)
    );

    // peaks
    logic [15:0][4:0]  peak;
    logic [15:0][20:0] c_minus;
    logic [15:0][20:0] c_zero;
    logic [15:0][20:0] c_plus;

    for (genvar p = 0; p < 16; p++) begin : g_peak
        part_peak #(
            .PAIR   (p),
            .LANES  (LANES),
            .PASSES (PASSES)
        ) u_peak (
            .clk       (pass_clk),
            .lane_clk  (lane_clk),
            .sums      (sums),
            .select    (done_select),
            .lag_limit (lag_limit),
            .peak      (peak[p]),
            .c_minus   (c_minus[p]),
            .c_zero    (c_zero[p]),
            .c_plus    (c_plus[p])
        );
    end

    // divider and records
    logic [3:0]  pair;
    logic [4:0]  pair_peak;
    logic [20:0] pair_minus;
    logic [20:0] pair_zero;
    logic [20:0] pair_plus;
    logic [12:0] pair_weight;
    logic        fifo_full;
    logic        push;
    logic [31:0] record;

    part_peak_bank u_peak_bank (
        .clk         (bank_clk),
        .peak        (peak),
        .c_minus     (c_minus),
        .c_zero      (c_zero),
        .c_plus      (c_plus),
        .weight      (weight),
        .pair        (pair),
        .pair_peak   (pair_peak),
        .pair_minus  (pair_minus),
        .pair_zero   (pair_zero),
        .pair_plus   (pair_plus),
        .pair_weight (pair_weight)
    );

    part_divider u_divider (
        .clk         (clk),
        .gclk        (divider_clk),
        .rst_n       (core_rst_n),
        .copy        (copy),
        .lag_limit   (lag_limit),
        .bank_busy   (bank_busy),
        .pair        (pair),
        .pair_peak   (pair_peak),
        .pair_minus  (pair_minus),
        .pair_zero   (pair_zero),
        .pair_plus   (pair_plus),
        .pair_weight (pair_weight),
        .fifo_full   (fifo_full),
        .push        (push),
        .record      (record)
    );

    part_record_fifo u_record_fifo (
        .clk       (clk),
        .gclk      (record_clk),
        .rst_n     (core_rst_n),
        .push      (push),
        .record    (record),
        .full      (fifo_full),
        .active    (record_active),
        .lag_data  (lag_data),
        .lag_valid (lag_valid),
        .lag_ready (lag_ready)
    );

endmodule
