Release 1.3.2: both clocks' trunks from their root pins
=======================================================

Release 1.3.2 is release 1.3.1 (cb8556e) with the specification's trunk rule read in full: both the core clock and the ring clock keep to it from their ports to every partition's clock pins, and on to the first gating level inside. Its RTL, model, specification of function, locked bench and limits are release 1.3.1's, and so are the outlines, floorplan, pin places, I/O budgets, supply taps and spare-cell rule. The partition's ``ring_clk`` pin is drawn wider and the top's clock tree stage changed, so both levels were laid out and signed off again.

What changed from release 1.3.1
-------------------------------

- 1962e01, 70a7efa and caa2583: the trunk check follows both clocks from their ports at both levels, with new failure cases for each new reach, and ``make trunk-pins`` names each pin's clock. On release 1.3.1's top the extended check fails on 84.8 um below Metal3 and 13.7 um under twice the width, all in the ring clock's taps and the two root buffers' outputs (``runs/clock_trunk_roots.rst``).
- c930aa4: the layout mends each cause. The partition's ``ring_clk`` pin is 0.8 um wide like ``clk``, each ring tap drives a trunk buffer held under its partition's ``ring_clk`` pin, the taps, the spine's last buffer, the ring root and the spine's first buffer are held in their rows, and the root buffers' outputs and the root gates' clock pins get the Metal2 ring.
- 85c48a2 and 5ad43a0: a bench of the partition alone (``make part-bench-rtl``) and assertions on the divider's reset answer the partition's last three control survivors, 100, 108 and 109 (``runs/mutant_survivors_1_3_2.rst``). They change no design file.
- 92757bf: the specification's clock section states the trunk rule as read.

The release run
---------------

``make signoff`` ran once from a fresh clone of caa2583 in ``/work/rel17``, with the locked limits beside it, an empty build folder and 4 threads on 15 cores, in 84 minutes (layouts 11 minutes, the partition's sign-off 21, the top's 22, the strict antenna deck 29). Its sign-off runs are ``part_signoff_14`` and ``top_signoff_14``, and ``--record`` renewed ``runs/signoff.csv``::

    PASS layouts (634 s)
    PASS signoff-part (1272 s)
    PASS signoff-top (1342 s)
    PASS clock-trunks-part (2 s)
    PASS clock-trunks-top (7 s)
    PASS idle-power (655 s)
    PASS antenna-top (1753 s)
    37 passed, 0 failed
    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sos_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` ran inside both sign-off runs and passed (3 of 3 items each), and the top's goals passed, the power goal among them.

The top's verdict table in ``top_signoff_14``, without its notes (the partition's has the same checks but ``levels``, which is not applicable there)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 154 s
    PASS  electrical   19 of 19 items passed, 157 s
    PASS  slack        48 of 48 items passed, 162 s
    PASS  corners      12 of 12 items passed, 163 s
    PASS  crossings    9 of 9 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  macros       11 of 11 items passed, 224 s
    PASS  exceptions   3 of 3 items passed, 284 s
    PASS  constrained  19 of 19 items passed, 284 s
    PASS  clocks       16 of 16 items passed, 284 s
    PASS  sdc          21 of 21 items passed, 286 s
    PASS  coverage     3 of 3 items passed, 288 s
    PASS  gatesim      24 of 24 items passed, 530 s
    PASS  power        4 of 4 items passed, 671 s
    PASS  routing      6 of 6 items passed, 822 s
    PASS  ir           2 of 2 items passed, 904 s
    PASS  rtl          7 of 7 items passed, 1055 s
    PASS  mutants      2 of 2 items passed, 1092 s
    PASS  drc          3 of 3 items passed, 1218 s
    PASS  lvs          11 of 11 items passed, 1334 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
 ``signoff run --release`` then ran on both levels from the same build folder (``-j 5`` each, beside the end of ``make signoff`` and the ECO rehearsal), in runs ``part_release_7`` and ``top_release_7``::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults

Both checked ``lock``, and both ``record`` checks passed on the figures that ``make signoff`` had just written. The bench's runs took 32.5 s (partition) and 32.4 s (top) of processor time there, against 30.2 s and 31.6 s under the load of ``make signoff``.

Clock trunks
------------

``make clock-trunks-part`` and ``make clock-trunks-top`` in the run follow both clocks from their ports::

    trunk from the clk port to 10 clock gates over 6 nets
    trunk from the ring_clk port to 1 clock gates over 2 nets
    PASS clock_trunks: 8 nets, 3937.2 um of trunk and 27.7 um of pin access, 0.0 um below Metal3, 0.0 um under 2 times the minimum width, ...
    trunk from the clk port to 4 partition pins over 62 nets
    trunk from the ring_clk port to 4 partition pins over 53 nets
    PASS clock_trunks: 115 nets, 20066.1 um of trunk and 137.5 um of pin access, 0.0 um below Metal3, 0.0 um under 2 times the minimum width, ...

.. list-table:: Smallest pin margin to the 2.0 um allowance, ``make trunk-pins`` on the release layouts
   :header-rows: 1

   * - clock and level
     - release 1.3.1 (cb8556e)
     - release 1.3.2 (caa2583)
   * - top, core clock, root gates to partitions (the old check's nets)
     - +0.905 um at the four chain heads
     - +0.905 um at the same pins
   * - top, core clock, port to root gates
     - -0.920 um at the root buffer's output
     - +0.350 um at the root buffer's output (0.96 um of Metal2 under the cell's rail)
   * - top, ring clock
     - -21.330 um at the diode on ``u_part0``'s tap
     - +1.250 um at the ring root's output and the spine's last buffer
   * - partition, core clock
     - +0.710 um at ``u_gate_peaks``
     - +0.710 um at ``u_gate_capture``
   * - partition, ring clock
     - +1.240 um at the ``ring_clk`` port
     - +1.260 um at the ``ring_clk`` port
   * - top, pins over the allowance on any trunk net
     - 16
     - 3, all on the free and band trunks outside the rule

Power
-----

Peak power at the top is 217.88 mW, 1.48 mW under release 1.3.1's 219.36 mW and 16.5 mW under the goal of 234.4 mW. By level and kind, from ``scripts/power_breakdown.py`` on the per-instance tables of ``top_signoff_13``/``part_signoff_13`` and ``top_signoff_14``/``part_signoff_14``:

=====================  =============  =============  ======
mW                     release 1.3.1  release 1.3.2  change
=====================  =============  =============  ======
partition SRAMs        20.50          20.50          0.00
partition registers    15.55          15.56          +0.01
partition clock        4.71           4.77           +0.06
partition logic        3.27           3.31           +0.04
partition leakage      0.06           0.06           0.00
one partition          44.09          44.21          +0.12
top's SRAMs            0.87           0.87           0.00
top's clock network    9.10           8.91           -0.19
top's registers        19.75          19.90          +0.15
top's logic            13.21          11.32          -1.89
top's leakage          0.05           0.05           0.00
top's own cells        42.99          41.05          -1.94
whole block            219.36         217.88         -1.48
=====================  =============  =============  ======

The partition's clock network draws 0.06 mW more for the extra trunk length (3,937.2 against 3,828.8 um). The top was synthesized again on the partition's new views, into 39,858 cells (39,755), and placed and routed with less wire than release 1.3.1:

.. list-table:: The top's wire
   :header-rows: 1

   * - release
     - global placement half-perimeter
     - routed wire
   * - 1.3 (efe29b0)
     - 3.395 m
     - 3.992 m
   * - 1.3.1 (cb8556e)
     - 3.782 m (+11.4%)
     - 4.404 m (+10.3%)
   * - 1.3.2 (caa2583)
     - 3.730 m (-1.4% from 1.3.1)
     - 4.212 m (-4.4% from 1.3.1)

The wire moved by less than 5% from release 1.3.1, so we did not compare the placements. It stays 9.9% and 5.5% above release 1.3's, and so does most of the top's own power (41.05 against 39.90 mW).

Timing and the other limits
---------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3.1
     - release 1.3.2
   * - partition setup, func and shift (slow)
     - +0.927, +7.257 ns
     - +0.932, +7.204 ns
   * - partition hold (fast)
     - +0.099 ns
     - +0.097 ns
   * - top setup, func and shift (slow)
     - +0.816, +2.977 ns
     - +0.624, +4.149 ns
   * - top hold (fast)
     - +0.103 ns
     - +0.107 ns
   * - flat func: setup, hold (fast), recovery, removal (fast)
     - +0.816, +0.065, +3.525, +0.295 ns
     - +0.621, +0.079, +3.612, +0.272 ns
   * - flat shift: setup and recovery, hold (fast), removal (fast)
     - +3.154, +0.065, +0.183 ns
     - +2.832, +0.079, +0.238 ns
   * - neighbor bus hold margin (fast)
     - 0.705 ns
     - 0.724 ns
   * - IR drop at 1.25 x peak, both levels added, VDD and VSS
     - 0.643%, 0.690%
     - 0.644%, 0.658%
   * - IR drop at peak, top and partition alone (worst rail)
     - 0.511%, 0.041%
     - 0.477%, 0.053%
   * - EM at 1.25 x peak, top (grid rows) and partition
     - 48.2% (36.1%), 15.5%
     - 44.2% (34.2%), 12.5%
   * - clock trunks, partition and top
     - core clock only: 3,828.8 um, met; 13,696.2 um, met
     - both clocks: 3,937.2 um, met; 20,066.1 um, met
   * - idle power
     - 2.4% (3.267 of 136.671 mW)
     - 2.4% (3.189 of 135.132 mW)
   * - power_mw (goal at most 234.4)
     - 219.36 mW
     - 217.88 mW
   * - parasitics, flow against sign-off, partition and top
     - -0.022 to +0.021, -0.175 to -0.016 ns
     - -0.034 to +0.012, -0.208 to -0.061 ns
   * - placed cells, partition and top
     - 39,121, 52,011
     - 39,916, 51,295
   * - partition utilization, start and final
     - 52.0%, 58.0%
     - 52.0%, 58.2%
   * - spare cells: farthest logic cell from an island, partition and top
     - 154.7, 159.7 um
     - 152.2, 159.7 um
   * - reset trees, worst slew (limit 2.507 ns)
     - 0.428 ns
     - 0.458 ns
   * - throughput: cycles per window, frame overhead, fit
     - 8,936, 5,287, 448
     - 8,936, 5,287, 448
   * - bench, coverage and mutants, top and partition
     - 99.1%/98.5%, 90% (control 95%); 98.9%/97.4%, 96.7% (control 70%)
     - the same
   * - bench processor time under make signoff, top and partition
     - 43.2, 33.6 s
     - 31.6, 30.2 s
   * - strict antenna deck, scan shift, reset state, equivalence of the routed netlists, floorplan rules, views
     - pass
     - pass; the strict deck marks no gate

The I/O budgets are the constraints' input and output delays, unchanged, and are met in the slack above. The top's worst setup path is again in the fit's adder (``u_datapath.u_fit.rd_a[30]`` to ``u_ad2.sum_q[24]``, +0.624 ns), 0.19 ns less than release 1.3.1's.

Flat hold
---------

Flat func hold is +0.079 ns at the fast corner, on the sample input ``smp0_data[62]`` into ``u_part0/u_capture.data[62]``, the same kind of path as release 1.3.1's (``smp3_data[47]`` into ``u_part3``'s capture register, +0.065 ns). The input launches at the top's mean clock arrival and the partition's capture register is clocked later, with the partition's own hold delay in the path. The next worst path is ``smp3_data[62]`` into ``u_part3`` at +0.086 ns.

EM current file
---------------

Read as before, the worst row of ``em-top``, 44.2% of the limit, is again a pin stub: the 0.23 um VSS pin of ``u_datapath.u_fit.v0[2][25]``, an ``sg13g2_sdfrbpq_1`` at (1816.86, 302.89) um, carries 0.44 mA/um at 1.25 times the measured current, about 81 uA measured, where the cell's own power in the same run is 2.87 uW, about 2.4 uA. The check's grid figure for the Metal1 rails is 34.2%, and the worst via array 5.0% (2.0% beside an SRAM).

ECO rehearsal
-------------

``make eco-rehearsal THREADS=4`` ran in the same clone on the release layouts, with release 1.3's change files, runs ``part_eco_rehearsal_6`` and ``top_eco_rehearsal_5``::

    ECO eco/rehearsal_part.eco:4: inv eco_weight100_inverted on spare_r00c02_inv_0 (sg13g2_inv_1) at 550.08 102.06 um, 29.5 um from its 4 pins
    ECO eco/rehearsal_part.eco:5: inv eco_weight100 on spare_r00c02_inv_1 (sg13g2_inv_4) at 540.48 105.84 um, 31.3 um from its 2 pins
    ECO note: net net16305 is left with 1 pin
    ECO 147424 instances kept in place, 2 spares used, 5 nets routed again, no violation
    ECO eco/rehearsal_top.eco:4: inv eco_take2_inverted on spare_r00c18_inv_1 (sg13g2_inv_4) at 4676.64 105.84 um, 128.6 um from its 2 pins
    ECO eco/rehearsal_top.eco:5: inv eco_take2 on spare_r00c18_inv_0 (sg13g2_inv_1) at 4686.72 98.28 um, 80.0 um from its 2 pins
    ECO 199311 instances kept in place, 2 spares used, 4 nets routed again, no violation
    SIGNOFF PASS sos_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sos_top_eco: 31 passed; not applicable: rebuilt, faults, record

Both ECO netlists proved equal to the RTL through the stitched netlists, the base layers equal the released GDS's at both levels (13 base layers equal), the spare cell check passes with the two spares in use, and ``frozen`` passed all 8 items at both levels. In the partition the register's D pin had been fed through a buffer that the flow's hold repair had put on ``u_energy.weight[100]``. Once the pin moved to the spares, that buffer's output net ``net16305`` kept its driver alone, and the equivalence check counts the buffer as a cell that only loads a net. Release 1.3.1's rehearsal left no such net. On the flow's extraction the moved pins keep at least 8.38 ns of setup and 0.16 ns of hold in the partition and 8.31 ns and 0.30 ns at the top, and the levels' worst slack is unchanged by the change. The top's nearest free inverters now lie 80 and 129 um from the gate's pins (85 um on release 1.3.1), and ``u_datapath.u_fit.take_1`` grew from 25.3 to 144.6 um.

Not run
-------

- Metal fill and density, the kit's extra DRC rules at the top and dynamic drop, as in the earlier releases.
- Checkouts of releases 1.0 to 1.3.1 were not built again.
- The free and band trunks to the top's own units, outside the rule, still leave Metal3 at 3 pins, the worst at the free trunk's buffer at x = 1501 um (5.3 um of Metal2 at its output, margin -4.28 um, -1.34 um on release 1.3.1).
- Lane counts other than 8 were not built.
