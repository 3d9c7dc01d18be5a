Both levels: resets timed as tester inputs in shift, built as trees
===================================================================

These runs took both levels again from synthesis to GDS on the RTL of commit 5c2909f with the flow of commit 3f87925 (seed 7, 4 threads), which holds the reset constraints and reset trees described below. Later commits change only comments and documents. They then ran sign-off's timing checks (``--only slack,electrical,clocks,sdc,constrained,exceptions``) in ``build/so_part_reset`` and ``build/so_top_reset``, the flat timing and the new reset tree check on those runs' parasitics.

Failing path
------------

The last full pass (``runs/top_second_route.rst``) left flat timing failing in scan shift at the slow corner by 3.05 ns (TNS -239 ns), on ``rst_n`` into ``u_part3/u_row_fetch.nbr_out[0]``. Both levels bounded ``rst_n`` and ``ring_rst_n`` by 9.708 ns in shift, as in func. The top took 6.6 ns to the partition's pin and the partition's core reset tree up to 5.8 ns more, each within its own share.

Cause
-----

Two things added up. The 9.708 ns bound was the project's own. In shift ``test_mode`` passes each reset through every synchronizer's bypass straight to the registers, so the reset is a tester input like ``scan_in`` and belongs against the 40 ns tester clock. And the reset nets were left to repair, which built them as chains of small slew buffers (about 50 across the band on ``ring_rst_n`` at the top, up to 5.8 ns inside a partition). Setup repair does not rebuild such a chain, so shift repair at the clock tree stage could not take it within a smaller share.

Fix
---

In shift the tester drives ``rst_n`` and ``ring_rst_n`` between 0 and 16 ns after a rising edge of their own clock, as it drives ``scan_in``, and the partitions take them 22 ns after the edge. Recovery and removal are checked at every register, and the hold false path is gone in shift. At the top, each reset's branch into the other clock (the freeze handshake for both, the status copies for ``ring_rst_n``) keeps a bound of one core period after the tester's window, with no hold. The functional bound of 9.708 ns with its hold false path is unchanged. Because the flow reads the two modes one after the other in one session, and a second ``read_sdc`` adds to the first, each mode first takes off the reset constraints of the other one. Without that the first partition build timed func with shift's 22 ns input delay (-14.6 ns at the clock tree stage).

``flow/reset_tree.tcl`` runs in the global placement stage right after ``global_placement``. For each reset synchronizer's bypass mux, and at the top for each reset port, it removes the buffers already on the net, clusters the register reset pins and partition pins by location into groups of at most 8 (the Liberty fanout limit), places an ``sg13g2_buf_4`` at each group's centre, level by level, with a repeater every 600 um, gives each partition pin a buffer of its own 4 um outside the partition, and marks every new cell and net dont_touch. Logic that reads a reset (clock gate enables, the bypass muxes at the ports) hangs off the root.

Four earlier builds were dropped:

- With every sink in the tree, the released core reset reached the top's root clock gates through the full depth of the tree and missed setup in func by 0.706 ns at the clock tree stage. Logic sinks now hang off the root.
- Sign-off's extraction left 158 tree nets without parasitics, every one named like its driving buffer. Each net is now named after its buffer with ``_out``.
- An extra head buffer at the centre of all 602 top registers sent even the registers beside the synchronizer out to the band's centre and back (3.56 ns at the nearest, 16 buffers deep). That buffer now stands at the source unless the registers lie close together far from it.
- Global placement once left a buffer between ``u_sync_rst_freeze_ring``'s second flop and its mux, and the builder stopped there. It now follows such buffers to the mux.

Results
-------

Sign-off on the final layouts, the partition (``build/so_part_reset``)::

    PASS  slack        42 of 42 items passed, 71 s
    PASS  sdc          21 of 21 items passed, 123 s
    figures: period_ns=9.708 setup_slack_ns=0.98002 hold_slack_ns=0.07556 timed_endpoints=31368 exceptions=6 excepted_endpoints=136 max_delays_ns=9.708

and the top (``build/so_top_reset``)::

    PASS  slack        48 of 48 items passed, 97 s
    PASS  clocks       16 of 16 items passed, 188 s
    figures: period_ns=9.708 setup_slack_ns=0.44028 hold_slack_ns=0.10388 timed_endpoints=25394 exceptions=12 excepted_endpoints=544 max_delays_ns=35.416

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
   * - partition removal, shift fast
     - not checked
     - 0.120
   * - top setup, func slow / fast
     - 0.212 / 3.190
     - 0.440 / 3.191
   * - top setup, shift slow / fast
     - 0.750 / 4.258
     - 0.656 / 5.906
   * - top hold, fast (both modes)
     - 0.107
     - 0.104
   * - top removal, shift slow / fast
     - not checked
     - 0.478 / 0.180
   * - flat setup, func slow / fast
     - 0.213 / 3.289
     - 0.440 / 3.216
   * - flat setup, shift slow / fast
     - -3.050 / 4.511
     - 0.727 / 5.928
   * - flat hold, slow / fast (both modes)
     - 0.197 / 0.045
     - 0.238 / 0.017
   * - flat removal, func slow / fast
     - not reported
     - 0.750 / 0.276
   * - flat removal, shift slow / fast
     - not checked
     - 0.284 / 0.059
   * - neighbor bus hold, fast
     - 0.623
     - 0.650

The worst shift slack at the top, in its own sign-off and flat, is now the recovery of ``u_freeze_ring.verdict`` from ``rst_n``, the crossing branch with its bound of one core period. ``rst_n`` reaches ``u_part3``'s registers with 14.19 ns to spare flat at the slow corner: the top takes 5.81 ns from its pin to the buffer at the partition's pin (within its 6 ns), and the partition 3.10 ns, 0.6 ns of it a hold delay cell that removal repair put on the pin's net. For ``ring_rst_n`` the two shares are 4.28 ns and 0.90 ns.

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
     - 153, 14
     - 602 at 1.373 to 4.260 ns
     - 4 at 1.488 to 4.502 ns
     - 0.479 ns
   * - ``u_sync_rst_ring``
     - 21, 12
     - 2 at 3.545 ns
     - 4 at 1.403 to 3.727 ns
     - 0.254 ns
   * - ``u_sync_rst_segment``
     - 19, 3
     - 124 at 0.600 to 0.614 ns
     - 
     - 0.112 ns
   * - ``u_sync_rst_status``
     - 5, 2
     - 32 at 0.399 to 0.405 ns
     - 
     - 0.104 ns
   * - ``u_sync_rst_freeze_core``
     - 1, 1
     - 7 at 0.198 to 0.200 ns
     - 
     - 0.091 ns
   * - ``u_sync_rst_freeze_ring``
     - 3, 2
     - 9 at 0.342 to 0.350 ns
     - 
     - 0.072 ns
   * - ``rst_n`` port
     - 11, 11
     - 2 at 1.141 ns
     - 
     - 0.339 ns
   * - ``ring_rst_n`` port
     - 34, 11
     - 4 at 0.574 to 3.651 ns
     - 
     - 0.613 ns

The slew limit is 2.507 ns. The depth counts repeaters. Every buffer count equals what the tree stage built (the port trees also count the port buffer and hold repair's delay cells on the port's own net), and no cell of another name stands on a tree net of the final layouts, so no later repair touched the trees. At the top the deepest branches are repeater runs of up to 5.8 mm to the far partitions and to the freeze units, each driven straight from a buffer near its source.

The final partition has 745,602 um2 of cells (57.3%), against 746,297 um2 before, and the top 755,950 um2 (31.2%), against 756,955 um2. Detailed routing ends with no violation at either level.

What was not run
----------------

The full sign-off runs were not repeated on these layouts, so DRC, LVS, IR drop, equivalence, the bench on the netlists and the crossings check rest on the last full pass. The crossings check keeps its ``shift`` entry for both resets, whose reason still holds. Of the own checks, only flat timing and the reset trees ran. The flat hold at the fast corner, on the north sample port into ``u_part3`` (``smp3_data[51]`` to ``u_capture.data[51]``), is now 0.017 ns against 0.045 ns before. The top's clocks check failed once, on the layout built before the head buffer moved to the source, with ``u_seq.valid_q[1]`` 0.586 ns before the port registers' mean (the limit is 0.5 ns), and passes on the final layout.
