Top: the north ports and the band
=================================

These runs placed ``sos_top`` with the partition's placed abstract and slow-corner view (partition RTL of commit 3092daa, then 7e61a9a). Runs 1 to 5 used the top RTL as it stood just before commit 03eaa33, run 6 the RTL of commit 7e61a9a. All are at the slow corner with ideal clocks, 5% OCV and 0.3 ns setup uncertainty, seed 7 and 6 threads.

First placement
---------------

The first floorplan (run 1) was 3:1 with a band of 178 um under the partitions and the partition row blocked from edge to edge. It missed the clock by 4.35 ns, on the sample valid of every partition:

::

    smp1_valid (in)                          5.862   0.629 pF
    load_slew16248/X (sg13g2_buf_1)          8.749
    load_slew16238/X (sg13g2_buf_16)         9.089
    u_part1/smp_valid (sos_part)            11.589
    library setup time                      -2.173
    slack (VIOLATED)                        -4.354

``smp<i>_valid`` and ``smp<i>_ready`` serve both the partition and the top's sequencer in the band. Repair could place buffers only in the band, 2 mm south, so the partition's pin ended up behind a chain of them, while the partition's constraints give the top 0.4 ns from port to pin. The next misses (2.2 ns) were in the fit engine, whose logic had been spread along the thin band.

Fix
---

Run 2 split each of these eight ports at the pin: the partition's pin keeps the port's wire, which is held from repair, and a buffer takes the top's own load. The band was also made taller, down to 2.82:1, so the fit engine packs closer. With the buffer at the top of the band, the port's wire still ran 2 mm and the buffer's input slew cost 3.3 ns on the way to the sequencer (-0.76 ns in run 3).

Run 5 moved these buffers next to the pins. A gap's width of rows was added at both ends of the partition row, the rows in the gaps were kept, the partitions' strap pattern was shifted so that the top's straps put one strap of each net in the middle of every gap, and the partition's valid and ready pins went to the east end of its north edge, right by the gap. The die became 6,785.76 by 2,347.38 um (2.89 to 1).

Two other changes were tried and judged by the same placement. Synthesis at high effort (run 3) gave 40,504 cells in place of 42,160 at about the same slack and was kept. The layout tool's high repair effort (run 4) made the worst slack 1.72 ns short and was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst slack
     - TNS
   * - 1
     - first floorplan, 178 um band
     - -4.354 ns
     - -429.86 ns
   * - 2
     - ports split, buffers at the top of the band, 307 um band
     - -0.739 ns
     - -55.56 ns
   * - 3
     - synthesis at high effort
     - -0.756 ns
     - -47.46 ns
   * - 4
     - high repair effort
     - -1.723 ns
     - -52.97 ns
   * - 5
     - buffers in the gaps beside the pins
     - +0.291 ns
     - 0
   * - 6
     - RTL of commit 7e61a9a
     - -0.204 ns
     - -1.16 ns

Long paths in the RTL
---------------------

In run 6 the ten failing endpoints are all in the fit engine's third adder. The worst runs from ``u_datapath.u_fit.sel_ab[0]`` to ``u_datapath.u_fit.u_ad3.sum_q[25]`` through 47 gates and 5 repair buffers, 9.25 ns against 9.04 ns required. It is within the 0.49 ns allowed at placement, but the clock tree and routing will take more from it.

Left open
---------

Hold (-0.69 ns) is before the clock tree and was not judged. The top's own logic synthesizes to 40,196 cells against the specification's ceiling of 32,000. The gap rows also take some of the top's other logic, which the placer is free to put there.
