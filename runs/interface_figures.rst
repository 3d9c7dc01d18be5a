Interface figures of the sample streams, the freeze, the status counters and the result latency
================================================================================================

Commit 30d0f65 corrected statements of *Siberut-SOS interface*, *Siberut-SOS top control*, *Siberut-SOS reference model*, *Siberut-SOS integration notes* and *Siberut-SOS specification*. The figures behind them come from the runs below, on release 1.3's RTL, the locked bench and its case files as they stand at 6713f54 and 30d0f65 (neither changes them).

Runs
----

All eleven runs of the locked bench (``workload``, ``idle``, ``settings``, ``ring_reset``, ``core_reset``, ``both_resets``, ``backpressure``, ``illegal``, ``case_faults``, ``case_speeds``, ``case_settings``) at 8, 12, 15 and 16 lanes: 44 runs, all BENCH PASS with no error. Each run is the simulation that ``make clock-gates-rtl`` makes of the bench (``bound_bench_files`` and ``simulate_bench`` in the make files), with two changes:

- a copy of ``rtl/common/sos_pkg.sv`` in which ``LANES`` is 12, 15 or 16 stands in for the package (8 lanes uses the package as it is);
- the probe below stands in for ``tb/sos_clock_checks.sv``. It only reads signals and prints ``PROBE`` lines, so the bench's own checks are those of the locked bench.

The probe is not a check and no make target runs it. It samples the bench's inputs at the rising edge of ``clk`` and the design's outputs and decisions at the falling edge, as the bench drives at the falling edge. Edge numbers count rising ``clk`` edges from the start. A transmit ends at its 4,096th beat taken at the pins, or at a core reset. The line ``wake_in_ring_reset`` was added after the 44 runs, and only ``ring_reset``, ``both_resets`` and ``core_reset`` at 8 lanes were run again with it (all BENCH PASS)::

    `timescale 1ns/1ps
    // Probe for the interface figures; bound into sos_top beside the locked bench
    module sos_probe (
        input logic clk, input logic ring_clk, input logic rst_n, input logic ring_rst_n,
        input logic [3:0] valid, input logic [3:0] ready,
        input logic disarm, input logic window_end, input logic [5:0] win_index,
        input logic wr_grant, input logic [5:0] wr_index,
        input logic first_wake, input logic copying, input logic ring_freeze_q,
        input logic frame_done, input logic [15:0] st_win, input logic [15:0] st_fit,
        input logic [15:0] win_cnt, input logic [17:0] fit_cnt, input logic [5:0] set_count,
        input logic freeze_waiting, input logic freeze_granted, input logic ctl_load
    );
        longint cyc = 0;
        longint tv[4], tw, tr, last_fall[4];
        bit waiting[4];
        longint wend[64]; bit wset[64];
        real wake_t; bit wake_pending;
        int beats[4] = '{0,0,0,0};
        int max_wake = -1, max_lat = -1, min_lat = 1<<30;
        logic rst_q = 0, fd_q = 0;
        logic [3:0] ready_q = 0;
        initial begin for (int i=0;i<4;i++) begin waiting[i]=1; tv[i]=-1; end tw=-1; tr=-1; end
        logic [3:0] valid_p;
        always @(posedge clk) begin
            cyc++;
            if (rst_n && !rst_q) tr = cyc;
            rst_q <= rst_n;
            valid_p = valid;
            for (int i=0;i<4;i++) begin
                if (!rst_n) begin beats[i] = 0; waiting[i] = 1; tv[i] = -1; end
                else if (valid[i] && ready_q[i]) begin
                    beats[i]++;
                    if (beats[i] == 4096) begin beats[i] = 0; waiting[i] = 1; tv[i] = -1; end
                end else if (waiting[i] && valid[i] && tv[i] < 0) tv[i] = cyc;
            end
        end
        // DUT outputs and combinational decisions are read at the falling edge: an event seen here
        // takes effect at the next rising edge (cyc+1); ready seen here changed at edge cyc.
        always @(negedge clk) begin
            if (!rst_n) for (int w=0;w<64;w++) wset[w]=0;
            if (disarm) tw = cyc+1;
            if (window_end) begin wend[win_index] = cyc+1; wset[win_index] = 1; end
            if (wr_grant) begin
                if (wset[wr_index]) begin
                    automatic int l = cyc+1 - wend[wr_index];
                    $display("PROBE result w=%0d latency=%0d", wr_index, l);
                    if (l > max_lat) max_lat = l; if (l < min_lat) min_lat = l;
                    wset[wr_index] = 0;
                end else $display("PROBE result w=%0d no_end", wr_index);
            end
            for (int i=0;i<4;i++) begin
                if (ready[i] && !ready_q[i] && waiting[i]) begin
                    automatic longint m = tv[i]; automatic string which = "valid";
                    if (tw > m) begin m = tw; which = "window_end"; end
                    if (tr > m) begin m = tr; which = "rst_n"; end
                    $display("PROBE wake s=%0d at=%0d valid=%0d win=%0d rst=%0d latest=%s delay=%0d", i, cyc, tv[i], tw, tr, which, cyc-m);
                    if (cyc-m > max_wake) max_wake = cyc-m;
                    waiting[i]=0;
                end
            end
            ready_q = ready;
            if (first_wake) begin wake_t = $realtime + 0.5*9.708; wake_pending = 1; if (!ring_rst_n) $display("PROBE wake_in_ring_reset t=%0t", $realtime); end
            if (frame_done && !fd_q) $display("PROBE frame_done count=%0d window_cycles=%0d fit=%0d fit_per_window=%0d", set_count, win_cnt, fit_cnt[17:2], fit_cnt[17:2]/set_count);
            fd_q = frame_done;
            if (ctl_load) $display("PROBE load cyc=%0d", cyc);
        end
        always @(posedge ring_clk) begin
            if (copying && wake_pending) begin
                $display("PROBE copy after_wake_ns=%0.1f ring_cycles=%0.2f", $realtime - wake_t, ($realtime - wake_t)/40.0);
                wake_pending = 0;
            end
        end
        always @(negedge freeze_waiting) if (rst_n) $display("PROBE freeze_done granted=%0d t=%0t ring_rst_n=%0d pending_since_wake_ns=%0.1f", freeze_granted, $realtime, ring_rst_n, $realtime - wake_t);
        final $display("PROBE summary max_wake=%0d max_latency=%0d min_latency=%0d", max_wake, max_lat, min_lat);
    endmodule
    bind sos_top sos_probe u_probe (
        .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
        .valid({smp3_valid, smp2_valid, smp1_valid, smp0_valid}), .ready({smp3_ready, smp2_ready, smp1_ready, smp0_ready}),
        .disarm(u_seq.disarm), .window_end(u_seq.window_end), .win_index(u_seq.ctl_win_index),
        .wr_grant(u_datapath.u_results.wr_grant), .wr_index(u_datapath.u_results.wr_index),
        .first_wake(u_seq.first_wake), .copying(u_freeze_ring.copying), .ring_freeze_q(u_freeze_ring.ring_freeze),
        .frame_done(u_status.frame_done), .st_win(u_status.status_window_cycles), .st_fit(u_status.status_fit_cycles),
        .win_cnt(u_status.window_cycles), .fit_cnt(u_status.fit_window_cycles), .set_count(u_seq.set_count),
        .freeze_waiting(u_seq.freeze_waiting), .freeze_granted(u_seq.freeze_granted), .ctl_load(u_seq.ctl_load)
    );

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 8 lanes
     - 12 lanes
     - 15 lanes
     - 16 lanes
   * - window cycle counter at ``frame_done``, every frame of every run
     - 1,117
     - 765
     - 637
     - 573
   * - fit cost counter at ``frame_done``, per window, frames of 48 windows
     - 448
     - 448
     - 448
     - 448
   * - the same, frames of 1, 2, 3, 12 and 14 windows
     - 448
     - 448
     - 448
     - 448, except the 14-window frames of ``case_settings``: 6,293, 6,300, 6,300 and 6,307 (449.5 to 450.5 a window)
   * - result written after its window's correlation ended (``window_end`` to ``wr_grant``), clk cycles, all runs
     - 2,332 to 2,495
     - 2,332 to 2,491
     - 2,332 to 2,504
     - 2,332 to 2,512
   * - the same, ``workload`` only
     - 2,378 to 2,458
     - 2,378 to 2,462
     - 2,378 to 2,457
     - 2,377 to 2,459

Wake. Over 1,904 transmit starts, ``smp<i>_ready`` rose at most 6 edges after the edge that registered the first ``smp<i>_valid`` of the transmit when that was the latest point, 4 edges after the edge that registered the end of the frame's last window, and 8 edges after the first edge with ``rst_n`` at 1 (``core_reset``, a valid held through the reset). In no transmit did ``smp<i>_ready`` rise before ``smp<i>_valid``.

Freeze copy. The copy edge (the ``ring_clk`` edge at which the ring end's ``copying`` is 1) came 4.25 to 5.23 ``ring_clk`` periods (40 ns) after the first wake in every run but ``core_reset``. In ``core_reset`` it came up to 6.03 periods after the wake, when the wake followed the core reset by three edges. That copy came 6.76 periods after the first edge with ``rst_n`` at 1. The ring end's handshake is reset by either reset and released two ``ring_clk`` edges after the rise, and the request then takes the same five edges as after any wake, so the copy comes at most seven periods after the rise of ``rst_n``.

Ring reset. At 8 lanes seven freezes ended without an answer while ``ring_rst_n`` was low (the same seven at each lane count). One request was made during the ring reset and was cancelled 2 cycles after it. The other six were pending when the reset came.

All-zero transmit. ``python3 tests/gen_cases.py --out DIR all_zero`` writes the committed ``tests/cases/all_zero`` again byte for byte. Its frame 0, an all-zero transmit right after reset on the reset settings, reads average speed 24,640 in all 48 windows, local speed 24,640 in 18 windows and 24,639 in 30, and quality 0. ``case_faults`` compares the RTL with it and passed at all four lane counts.

Read, not run
-------------

- A stopped ``ring_clk`` holds the frame: the core end's pending flag clears only on an answer or a reset, and the sequencer leaves capture only once the freeze is answered or cancelled (``rtl/top/top_seq.sv``, ``top_freeze_core.sv``, ``top_freeze_ring.sv``). No run stopped ``ring_clk``.
- A request made before the second ``clk`` edge after ``ring_rst_n`` rises is lost with the core end's reset, since its ``reset_sync`` releases at that edge (``rtl/common/reset_sync.sv``). No run placed a request there.
- The neighbor bus figures (0.25 ns of skew, 0.29 ns spare) are those of ``sdc/sos_part.sdc``, not a timing run.

Open
----

- *Siberut-SOS fit engine*, section Cycles per window, says that the fit cost counter divided by the window count is the engine's cycles per window whatever the windows' arrival rate. The 14-window frames at 16 lanes read about 450 rather than 448, and the cause was not looked for.
- The bound of 2,600 cycles from a window's correlation to its result and the wake bound of 12 cycles rest on these runs and on reading the RTL. Neither is proved.
