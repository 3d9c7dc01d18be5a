Both levels: resets timed as tester inputs in shift, built as trees
===================================================================

These runs took both levels again from synthesis to GDS on the RTL of commit 5c2909f with the flow of commit 60fe08f (seed 7, 4 threads), which holds the reset constraints and reset trees described below. Later commits only move one procedure within ``flow/reset_tree.tcl`` and change documents. They then ran sign-off's timing checks (``--only slack,electrical,clocks,sdc,constrained,exceptions``) in ``build/so_part_reset`` and ``build/so_top_reset``, the flat timing and the new reset tree check on those runs' parasitics.

Failing path
------------

The last full pass (``runs/top_second_route.rst``) left flat timing failing in scan shift at the slow corner by 3.05 ns (TNS -239 ns), on ``rst_n`` into ``u_part3/u_row_fetch.nbr_out[0]``. Both levels bounded ``rst_n`` and ``ring_rst_n`` by 9.708 ns in shift, as in func. The top took 6.6 ns to the partition's pin and the partition's core reset tree up to 5.8 ns more, each within its own share.

Cause
-----

Two things added up. The 9.708 ns bound was the project's own. In shift ``test_mode`` passes each reset through every synchronizer's bypass straight to the registers, so the reset is a tester input like ``scan_in`` and belongs against the 40 ns tester clock. And the reset nets were left to repair, which built them as chains of small slew buffers (about 50 across the band on ``ring_rst_n`` at the top, up to 5.8 ns inside a partition). Setup repair does not rebuild such a chain, so shift repair at the clock tree stage could not take it within a smaller share.

Fix
---

In shift the tester drives ``rst_n`` and ``ring_rst_n`` between 0 and 16 ns after a rising edge of their own clock, as it drives ``scan_in``, and the partitions take them 22 ns after the edge. Recovery and removal are checked at every register, and the hold false path is gone in shift. At the top, each reset's branch into the other clock (the freeze handshake for both, the status copies for ``ring_rst_n``) keeps a bound of one core period after the tester's window, with no hold. The functional bound of 9.708 ns with its hold false path is unchanged. Because the flow reads the two modes one after the other in one session, and a second ``read_sdc`` adds to the first, each mode first takes off the reset constraints of the other one. Without that the first partition build timed func with shift's 22 ns input delay (-14.6 ns at the clock tree stage).

``flow/reset_tree.tcl`` runs in the global placement stage right after ``global_placement``. For each reset synchronizer's bypass mux, and at the top for each reset port and for the gate that combines both resets for the freeze handshake, it removes the buffers already on the net and clusters the register reset pins by location into groups of at most 8 (the Liberty fanout limit). It places an ``sg13g2_buf_4`` for each group, level by level, at the group's centre or, for a group wider than 600 um, at its corner nearest the source, and puts a repeater every 600 um on longer branches. Each partition pin gets a buffer of its own 4 um outside the partition, and the pins hang off the root on a spine, nearest first. Logic that reads a reset (clock gate enables, the bypass muxes at the ports) also hangs off the root. Every new cell and net is marked dont_touch.

Earlier builds were dropped on the way:

- With every sink in the tree, the released core reset reached the top's root clock gates through the full depth of the tree and missed setup in func by 0.706 ns at the clock tree stage. Logic sinks now hang off the root.
- Sign-off's extraction left 158 tree nets without parasitics, every one named like its driving buffer. Each net is now named after its buffer with ``_out``.
- An extra head buffer at the centre of all 602 top registers sent even the registers beside the synchronizer out to the band's centre and back (3.56 ns at the nearest, 16 buffers deep). That buffer now stands at the source unless the registers lie close together far from it, and wide groups take their buffer on the source's side.
- Global placement once left a buffer between ``u_sync_rst_freeze_ring``'s second flop and its mux, and the builder stopped there. It now follows such buffers to the mux.
- With the partitions' pins among the registers' clusters, the core reset reached ``u_part3``'s pin 5.81 ns after the top's pin, close to the top's 6 ns share. The spine takes it there in 5.51 ns.
- The gate that combines both resets drove the two freeze synchronizers through a chain of 12 slew buffers (1.83 ns), and the top met the crossing bound into the ring domain by 0.046 ns. It now drives a tree of its own (9 buffers, 1.03 ns), and the bound is met by 0.459 ns.

Results
-------

Sign-off on the final layouts, the partition (``build/so_part_reset``)::

    PASS  slack        42 of 42 items passed, 48 s
    PASS  sdc          21 of 21 items passed, 97 s
    figures: period_ns=9.708 setup_slack_ns=0.98002 hold_slack_ns=0.07556 timed_endpoints=31368 exceptions=6 excepted_endpoints=136 max_delays_ns=9.708

and the top (``build/so_top_reset``)::

    PASS  slack        48 of 48 items passed, 75 s
    PASS  clocks       16 of 16 items passed, 159 s
    figures: period_ns=9.708 setup_slack_ns=0.093295 hold_slack_ns=0.10093 timed_endpoints=25394 exceptions=12 excepted_endpoints=544 max_delays_ns=35.416

Electrical, sdc, constrained and exceptions pass at both levels too. Flat timing ends ``FLAT TIMING PASS: mode func`` and ``FLAT TIMING PASS: mode shift``.

.. list-table:: Worst slack in ns, before (last full pass) and after
   :header-rows: 1

   * - check
     - before
     - after
   * - partition setup, func slow / fast
     - 0.862 / 2.421
     - 0.980 / 2.457
   * - partition setup, shift slow / fast
     - 3.759 / 7.340
     - 7.333 / 8.819
   * - partition hold, func / shift fast
     - 0.077 / 0.061
     - 0.076 / 0.076
   * - partition removal, shift slow / fast
     - not checked
     - 0.349 / 0.120
   * - top setup, func slow / fast
     - 0.212 / 3.190
     - 0.093 / 3.070
   * - top setup, shift slow / fast
     - 0.750 / 4.258
     - 0.459 / 5.892
   * - top hold, fast (both modes)
     - 0.107
     - 0.101
   * - top removal, shift slow / fast
     - not checked
     - 0.523 / 0.144
   * - flat setup, func slow / fast
     - 0.213 / 3.289
     - 0.095 / 3.130
   * - flat setup, shift slow / fast
     - -3.050 / 4.511
     - 0.565 / 5.949
   * - flat hold, slow / fast (both modes)
     - 0.197 / 0.045
     - 0.219 / 0.017
   * - flat recovery, func slow / fast
     - not reported
     - 3.102 / 6.872
   * - flat removal, func slow / fast
     - not reported
     - 0.616 / 0.234
   * - flat removal, shift slow / fast
     - not checked
     - 0.540 / 0.136
   * - neighbor bus hold, fast
     - 0.623
     - 0.647

The worst shift slack at the top, in its own sign-off and flat, is now the recovery of ``u_freeze_ring.verdict`` from ``rst_n``, the crossing branch with its bound of one core period. The worst functional setup (0.093 ns at the top, 0.095 ns flat) is a path of the fit engine, ``u_fit_seq.slot[0]`` to ``u_fit.rd_p22[2]``, which the resets do not touch and which moves with each placement (0.212 ns in the last full pass, 0.440 ns on an earlier build of this series). ``rst_n`` reaches ``u_part3``'s registers with 14.50 ns to spare flat at the slow corner: the top takes 5.51 ns from its pin to the buffer at the partition's pin (within its 6 ns), and the partition 3.10 ns, 0.6 ns of it a hold delay cell that removal repair put on the pin's net. For ``ring_rst_n`` the two shares are 5.17 ns and 0.91 ns.

Reset trees on the routed layouts, slow corner, sign-off's parasitics, delays from the bypass mux's output (from the port for the port trees), from ``make reset-trees-part reset-trees-top``:

.. list-table::
   :header-rows: 1

   * - tree
     - buffers, depth
     - reset pins
     - partition pins
     - worst slew
   * - ``u_core_reset`` (partition)
     - 56, 7
     - 320 at 1.111 to 2.172 ns
     - 
     - 0.240 ns
   * - ``u_ring_reset`` (partition)
     - 8, 2
     - 55 at 0.505 to 0.526 ns
     - 
     - 0.150 ns
   * - ``u_sync_rst_core``
     - 155, 12
     - 602 at 2.528 to 3.976 ns
     - 4 at 1.084 to 4.410 ns
     - 0.349 ns
   * - ``u_sync_rst_ring``
     - 23, 11
     - 2 at 3.461 ns
     - 4 at 0.900 to 4.298 ns
     - 0.401 ns
   * - ``u_sync_rst_segment``
     - 19, 3
     - 124 at 0.605 to 0.631 ns
     - 
     - 0.113 ns
   * - ``u_sync_rst_status``
     - 5, 2
     - 32 at 0.398 to 0.408 ns
     - 
     - 0.107 ns
   * - ``u_sync_rst_freeze_core``
     - 1, 1
     - 7 at 0.199 to 0.200 ns
     - 
     - 0.090 ns
   * - ``u_sync_rst_freeze_ring``
     - 3, 2
     - 9 at 0.363 to 0.373 ns
     - 
     - 0.087 ns
   * - both resets into the freeze handshake
     - 9, 4
     - 4 at 0.528 to 1.032 ns
     - 
     - 0.213 ns
   * - ``rst_n`` port
     - 9, 9
     - 2 at 0.933 ns
     - 
     - 0.246 ns
   * - ``ring_rst_n`` port
     - 35, 12
     - 4 at 0.890 to 3.858 ns
     - 
     - 0.342 ns

The slew limit is 2.507 ns. The depth counts repeaters. Every buffer count equals what the tree stage built (the port trees also count the port buffer and hold repair's delay cells on the port's own net), and no cell of another name stands on a tree net of the final layouts, so no later repair touched the trees. At the top the deepest branches are repeater runs of up to 5.8 mm to the far partitions and to the freeze units.

The final partition has 745,602 um2 of cells (57.3%), against 746,297 um2 before, and the top 753,865 um2 (31.1%), against 756,955 um2. Detailed routing ends with no violation at either level.

What was not run
----------------

The full sign-off runs were not repeated on these layouts, so DRC, LVS, IR drop, sign-off's equivalence, the bench on the netlists and the crossings check rest on the last full pass. The crossings check keeps its ``shift`` entry for both resets, whose reason still holds. Of the own checks, flat timing and the reset trees ran, besides ``make ci-flow`` (flow checks and floorplan rules, pass) and ``make equivalence-part`` (the stitched partition against the RTL, equivalent) on the final partition, and the scan shift and four-state reset runs on the final netlists of both levels (``make scan-shift-part scan-shift-top reset-state-part reset-state-top``, all pass). The flat hold at the fast corner, on the north sample ports into ``u_part3``'s capture registers, is now 0.017 ns against 0.045 ns before. The top's clocks check failed once, on the layout built before the head buffer moved to the source, with ``u_seq.valid_q[1]`` 0.586 ns before the port registers' mean (the limit is 0.5 ns), and passes on the final layout.
