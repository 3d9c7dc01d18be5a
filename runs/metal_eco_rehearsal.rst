Metal-only ECO rehearsal at both levels
=======================================

Before a real change has to be made in metal alone, we took one change through the metal-only ECO stage and every check of an ECO at each level, to see that the procedure works from end to end on the layouts with spare cells. The change keeps the function: two spare inverters in series on a data net with slack to spare. The procedure is in *Siberut-SOS integration notes*, section Metal-only ECOs.

The final databases are those of the spare-cell layouts, built at 4 threads with seed 7: the partition of commit 3c43bdf (56 islands) and the top of commit e8e244a (129 islands, the sample streams' valid registers kept in the band). They are the layouts of release 1.1, whose recorded sign-off figures (``part_signoff_8``, ``top_signoff_8``) equal those of the released partition's run below and, but for 30 um of wire and 0.001 mW, the top's ECO run. Each rehearsal ran with ``make eco-rehearsal-part THREADS=4`` and ``make eco-rehearsal-top THREADS=4`` at commit 16cc1a6. Nothing under ``build/flow`` changed, and the outputs in ``build/eco`` are not part of any release.

The change
----------

We looked for the net in a timing report of each final database on the flow's extraction, at both corners. Candidates were the D pins of flops whose net has one driver and this one load, no port and no dont_touch, with at least 1.5 ns of setup slack and 0.15 ns of hold slack, and we took the one whose driver and flop lie nearest to an island's inverters. A flop's D pin is a data input, so the net is no clock, scan or reset net. Both flops keep their D pin in shift too, where it is timed against the 40 ns tester clock.

.. list-table::
   :header-rows: 1

   * -
     - sos_part
     - sos_top
   * - net, driver, load
     - ``_08944_``, ``_32200_/Y``, ``u_history.taps[1368]$_DFF_P_/D``
     - ``_29127_``, ``_63400_/Y``, ``u_datapath.u_fit.u_rc.quotient[3]$_DFFE_PP_/D``
   * - slack at the D pin before, func
     - setup +6.389 ns (slow), hold +0.280 ns (fast)
     - setup +3.918 ns (slow), hold +0.281 ns (fast)
   * - change file
     - ``eco/rehearsal_part.eco``
     - ``eco/rehearsal_top.eco``
   * - first inverter
     - ``spare_r05c03_inv_0`` (``sg13g2_inv_1``) at (930.72, 1,217.16) um, 1.2 um from the driver
     - ``spare_r01c08_inv_0`` (``sg13g2_inv_1``) at (2,215.68, 313.74) um, 7.2 um from the driver
   * - second inverter
     - ``spare_r05c03_inv_1`` (``sg13g2_inv_4``) at (920.64, 1,224.72) um, 19.6 um from its pins' centroid
     - ``spare_r01c08_inv_1`` (``sg13g2_inv_4``) at (2,206.08, 317.52) um, 14.2 um from its pins' centroid
   * - nets routed again
     - ``_08944_``, ``eco_taps1368_inverted``, ``eco_taps1368``, ``spare_r05c03_lo_3``
     - ``_29127_``, ``eco_quotient3_inverted``, ``eco_quotient3``, ``spare_r01c08_lo_3``

The fourth net of each level is the tie net from which both inverters' inputs were taken. The stage's own line for the top reads::

    ECO eco/rehearsal_top.eco:4: inv eco_quotient3 on spare_r01c08_inv_1 (sg13g2_inv_4) at 2206.08 317.52 um, 14.2 um from its 2 pins
    ECO 4 nets to route again: _29127_ eco_quotient3 eco_quotient3_inverted spare_r01c08_lo_3
    ECO 198479 instances kept in place, 2 spares used, 4 nets routed again, no violation

The router left no violation and the antenna check found none at either level.

Timing
------

``flow/eco_timing.tcl`` times the released and the ECO database in the same way, on the flow's extraction. The level's worst slacks did not move by 1 ps in any mode at either corner. At the moved pin the pair of inverters costs 0.145 ns (partition) and 0.160 ns (top) of setup at the slow corner and adds about 0.05 ns of hold slack at the fast corner.

.. list-table:: Slack before and after, ns (flow's extraction)
   :header-rows: 1

   * - level
     - what
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - sos_part
     - level, before and after
     - +0.854
     - +0.100
     - +6.976
     - +0.100
   * - sos_part
     - ``u_history.taps[1368]`` D, before
     - +6.389
     - +0.280
     - +36.681
     - +0.280
   * - sos_part
     - ``u_history.taps[1368]`` D, after
     - +6.244
     - +0.331
     - +36.536
     - +0.331
   * - sos_top
     - level, before and after
     - +0.682
     - +0.080
     - +2.356
     - +0.080
   * - sos_top
     - ``quotient[3]`` D, before
     - +3.918
     - +0.281
     - +34.210
     - +0.281
   * - sos_top
     - ``quotient[3]`` D, after
     - +3.758
     - +0.337
     - +34.050
     - +0.337

Sign-off's own extraction gives the partition's ECO the same worst slacks as its released layout: setup +0.861 ns (func, slow), +6.946 ns (shift, slow), hold +0.100 ns (fast). The top's ECO gives setup +0.789 ns (func, slow), +2.503 ns (shift, slow) and hold +0.097 ns (fast) on sign-off's extraction, with the partitions timed by their released views.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - sos_part
     - sos_top
   * - equivalence with the RTL, through the stitched netlist
     - pass: 1,224 compare points of the RTL, 39,287 of the layout step, 7,587 registers paired
     - pass: 1,073 compare points of the RTL, 31,020 of the layout step, 5,916 registers paired
   * - base layers against the released GDS
     - pass: 13 base layers equal, and only Metal2, Via1, Via2 and Metal3 differ (6.200, 0.196, 0.686 and 14.453 um2)
     - pass: 13 base layers equal, and only Metal2, Via1, Via2 and Metal3 differ (5.211, 0.104, 0.614 and 11.990 um2)
   * - spare cells against the map
     - pass: 56 islands, 952 spare cells, 2 used
     - pass: 129 islands, 2,193 spare cells, 2 used
   * - sign-off of ``signoff/LEVEL_eco.toml``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, ``levels`` on the released partition's run
   * - ``[frozen]`` in that run
     - 8 of 8 kept, 0 cells added, removed, resized or moved, 4 nets rerouted
     - 8 of 8 kept, 0 cells added, removed, resized or moved, 4 nets rerouted

The equivalence report lines of the partition::

    sos_part rtl: 1224 compare points of the RTL proved (39282 in the netlist), 7475 registers in the RTL, 7643 in the stitched netlist of which 112 spare flops and 56 spare clock gates, 5.9 s
    sos_part layout: 39287 compare points proved, 7587 registers paired, without partner 56 in the stitched netlist and 56 in the final one, spare flops added after stitching 0, spare clock gates 56 and 56, 1.3 s
    PASS sos_part: final netlist equal to the RTL

and of the spare-cell check::

    used spare_r05c03_inv_0: Y drives eco_taps1368_inverted, A on _08944_
    used spare_r05c03_inv_1: A on eco_taps1368_inverted, Y drives eco_taps1368
    PASS spare_cells: 56 islands, 952 spare cells, 2 used by an ECO, every input of an unused spare tied in its own island and no unused output connected

The two sign-off runs ended::

    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sos_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sos_top_eco: 31 passed; not applicable: rebuilt, faults, record

Against the released partition, sign-off counts 21.5 um more wire and one more via, and 0.001 mW more power. The top was not signed off before its ECO in this rehearsal, so its figures are compared with the flow's alone (Timing above).

Run times
---------

.. list-table:: Wall time at 4 threads
   :header-rows: 1

   * - step
     - sos_part
     - sos_top
   * - ECO stage (read, change, route, write)
     - 5 s
     - 4 s
   * - GDS
     - 5 s
     - 93 s
   * - timing before and after
     - 6 s and 5 s
     - 6 s and 6 s
   * - equivalence, both steps
     - 10 s
     - 11 s
   * - base layers and spare cells
     - 7 s and 5 s
     - 14 s and 7 s
   * - sign-off
     - 35 min
     - 33 min

What failed and what was not run
--------------------------------

The first sign-off of the partition's ECO passed 30 checks and failed ``record``, because ``runs/signoff.csv`` had no rows for ``sos_part_eco``. The rehearsal targets now run the ECO's sign-off with ``--record``, and the rows of ``sos_part_eco`` and ``sos_top_eco`` are committed with this record, so a later ECO of these layouts is held within 2% of them.

Both proofs of the partition's equivalence passed at once, but the report script failed the run on its count of registers: 56 more in the stitched netlist than the RTL's and the spare flops, and 56 without partner in each netlist. The checker counts the latch of each island's spare clock gate as a register, and a spare gate has no partner because its output is open. The released netlists of both levels failed the same way in ``equivalence-final-part`` and ``equivalence-final-top``. The script now counts the spare clock gates (commit 1c8cded, which replaced the same change of 16cc1a6 at the merge), and both released netlists, both ECO netlists and ``equivalence-final-bad`` pass with it.

The top's ``levels`` check needs a passing sign-off run of the released partition on the same GDS. We ran ``signoff run signoff/sos_part.toml -j 4 --record`` on the partition of commit 3c43bdf for it. It gave SIGNOFF PASS in 34 min. Its figures differ from the rows of release 1.0 (cell area 766,628 against 749,554 um2, 2.3% more, with the spare cells), so its ``sos_part`` rows were not committed here. The release's own sign-off has since recorded the same 21 figures.

A first try of the stage ran on the earlier spare layout of 53 islands, where the spare-cell check failed its reach rule on 29 repeaters (``runs/spare_cells.rst``). Its results are not used here.

Not run on the ECO layouts: the project's own checks (scan shift, reset state, flat timing, EM, IR drop of both levels, the strict antenna deck), the hand-off views, and ``make signoff``. A change of function, which needs a patched RTL and a configuration of its own, was not rehearsed.

On the layouts of release 1.1
-----------------------------

The layouts above are those of the first release run (0e418ef). The release at c6883af moved the partition's trunk buffers and gave the top's result outputs more hold, so the rehearsal ran again on its final databases, in the build folder of its ``make signoff`` (``runs/release_1_1.rst``), with ``make eco-rehearsal THREADS=4`` and the stage and checks of that commit. The partition's change file is the same. The top's netlist is a new synthesis, on the partition's new views, and the net ahead of ``quotient[3]`` is now ``_29080_``, so ``eco/rehearsal_top.eco`` names it. Its nearest free inverters are in island ``r00c09``, 62 and 109 um from their pins, farther than before because the flop now lies in the band's bottom rows.

.. list-table::
   :header-rows: 1

   * -
     - sos_part
     - sos_top
   * - spares used
     - ``spare_r05c03_inv_0`` and ``_inv_1``, 1.2 and 19.6 um from their pins
     - ``spare_r00c09_inv_1`` and ``_inv_0``, 109.4 and 61.9 um from their pins
   * - instances kept in place, nets routed again
     - 147,389, 4
     - 199,297, 4
   * - slack at the moved pin, func, before and after (flow's extraction)
     - setup +6.276 to +6.125 ns (slow), hold +0.282 to +0.334 ns (fast)
     - setup +3.904 to +3.368 ns (slow), hold +0.273 to +0.382 ns (fast)
   * - the level's worst slack, before and after
     - unchanged, setup +0.876 ns (slow), hold +0.101 ns (fast)
     - unchanged, setup +0.324 ns (slow), hold +0.023 ns (fast, with the flow's margins on the outputs)
   * - ECO netlist against the RTL
     - proved, 7,587 registers paired, the 56 spare clock gates without partner
     - proved, 5,916 registers paired, the 129 spare clock gates without partner
   * - base layers against the released GDS
     - 13 base layers equal; Metal2, Via1, Via2 and Metal3 differ
     - 13 base layers equal; Metal2 to Metal5 and Via1 to Via4 differ
   * - spare cell check with the two used spares
     - pass
     - pass
   * - sign-off of the ECO layout, with ``[frozen]`` against the released DEF
     - SIGNOFF PASS ``sos_part_eco``, 30 checks, frozen 8 of 8 (``part_eco_rehearsal_3``)
     - SIGNOFF PASS ``sos_top_eco``, 31 checks, frozen 8 of 8, ``levels`` on the release run of the partition (``top_eco_rehearsal_2``)

The two sign-off runs recorded the ECO configurations' figures in ``runs/signoff.csv`` with ``--record``. The outputs in ``build/eco`` are not part of the release.
