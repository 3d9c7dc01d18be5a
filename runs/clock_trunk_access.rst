Clock trunks: pin access on Metal3 and above
============================================

These runs rebuilt both levels from synthesis to GDS on the RTL of commit 5c2909f (seed 7, 4 threads) to close the trunk rule at the pins. The trunk check (``make clock-trunks-part clock-trunks-top``) had failed on the routed layouts of commit c8a2fc2, which the same check gives again on that build:

.. code-block:: text

   part  clk_trunk_015570: 11.22 um on Metal2 at (748.60, 284.14) to (749.00, 295.76), below Metal3
   part  FAIL clock_trunks: 5 nets, 1796.9 um of trunk and 25.6 um of pin access, 23.5 um below Metal3, ...
   top   clk_part0_trunk12671: 3.24 um on Metal2 at (554.20, 366.58) to (554.60, 370.22), below Metal3
   top   part0_delay12729: 2.82 um on Metal2 at (53.08, 365.74) to (53.48, 368.96), below Metal3
   top   FAIL clock_trunks: 58 nets, 13562.9 um of trunk and 81.8 um of pin access, 6.1 um below Metal3, ...

Cause
-----

Every failing run joined two pins a few microns apart in height. In the partition the first-level trunk buffers stood at the centre of their clusters, with the clock gates one to five rows above or below them. The global router gave two such gates a Metal2 guide across neighbouring gcells, and the detailed router left a Metal4 guide for an 11 um Metal2 run to ``u_gate_peaks``. At the top the legalizer had put two of ``part0``'s balancing buffers one row above the others, and ``u_part0``'s last trunk buffer 3.4 um east of the partition's ``clk`` pin. The router joined both through Metal2.

Rebuilding with the held cells alone showed a second cause (part_route_5, top_route_9 and top_route_10). With the partition's root buffer right above the ``clk`` pin, the router ran the whole 20.8 um drop on Metal2 instead of Metal4, because both cost the same three vias. The top showed the same thing at three partition pins, where the trunk buffer's output pin was 3.75 um wide and the router climbed on Metal2 beside a 2 um blocked column (4.5 to 6.2 um runs). At ``u_part0`` it then put its via stack 0.15 um off the 0.4 um pin and tapered the trunk to default width for 0.83 um, 0.5 um beyond the check's pin allowance.

Fix
---

The trunk scripts now hold the cells at the trunk's ends in place (``hold_at`` and ``hold_pin`` in ``flow/clock_procs.tcl``), on free sites away from fixed cells, hard blockages and fences, and set them FIRM so the legalizer moves the other cells instead:

- Partition: the root buffer stands with its input under the ``clk`` pin, and every cluster buffer that drives clock gates stands in one row with its gates, each gate near its own x.
- Top: each partition's last trunk buffer stands with the middle finger of its output pin under the partition's ``clk`` pin, the first buffer after each root gate stands in the gate's row, and the core clock's balancing buffers stand in their branch's row.
- Both levels: Metal2 is blocked for routing in a 6 um column over each straight drop between a pin and the cell held under or over it.
- The partition's ``clk`` pin is 0.8 um wide, so the twice-wide trunk enters it straight even when the drop lands a track off its centre.

The first top run with held cells (top_route_8) stopped in the clock tree stage, where the placement check found two cells against their fence's rule: two balancing buffers straddled the core reset synchronizer's fence. Held cells now keep off fences as well.

Figures
-------

Trunk check on each final layout:

.. list-table::
   :header-rows: 1

   * - level
     - before (c8a2fc2)
     - after (part_route_6, top_route_11)
   * - partition
     - FAIL, 23.5 um below Metal3 of 1,796.9 um, runs up to 11.2 um
     - PASS, 0.0 um below Metal3 of 1,735.4 um, 34.2 um of pin access
   * - top
     - FAIL, 6.1 um below Metal3 of 13,562.9 um
     - PASS, 0.0 um below Metal3 of 13,565.0 um, 62.1 um of pin access

The failure cases (``make clock-trunks-bad``) still fail as they should. Both levels were then built once more from the committed scripts, which gave the same DEFs (apart from the header) and the same check results.

Flow and sign-off figures of the new layouts (``signoff run ... --only slack,electrical,routing``, in build/so_part_trunk and build/so_top_trunk):

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - flow, final stage: setup slow / hold fast
     - +0.703 / +0.102 ns
     - +0.921 / +0.113 ns
   * - sign-off slack: setup / hold
     - +0.538 / +0.085 ns (PASS, 39 items)
     - +0.657 / +0.106 ns (PASS, 45 items)
   * - sign-off electrical
     - PASS, 19 items
     - PASS, 19 items
   * - sign-off routing, router markers
     - PASS, 6 items, 0
     - PASS, 6 items, 0
   * - cell area, utilization
     - 745,163 um2, 57.3%
     - 747,816 um2, 30.9%

The top's sign-off setup slack rose from +0.212 ns in the last full run to +0.657 ns, on a new synthesis and placement. The partition's worst setup path is the functional path from ``scan_in[3]`` to ``u_history.taps[766]`` through a hold buffer and a ``sg13g2_dlygate4sd3_1`` that drives 196 fF, 0.538 ns against 0.862 ns in the last full run. Most of its delay is that cell's 1.45 ns on the data side.

What was run and what was not
-----------------------------

Run: both levels to GDS, both trunk checks and their failure cases, and the partition's and the top's slack, electrical, routing, placement, antenna and clocks checks, all of which pass (the last three in build/so_part_drc and build/so_top_place). The partition's DRC passes too (``--only drc``, 3 of 3 items, 1,009 s, in build/so_part_drc), with the SRAMs as black boxes and density not checked. Not run: DRC and LVS at the top, the full sign-off at either level, and the other own checks (EM, idle power, scan shift, reset state, strict antennas), which the moved cells and the wider pin can shift a little. Flat timing ran on sign-off's parasitics of these layouts. It passes in the functional mode (setup +0.656 ns, hold +0.034 ns, neighbor bus hold margin at least 0.681 ns) and fails in scan shift on the open ``rst_n`` item, now 1.896 ns late at ``u_part2``'s ``nbr_out`` registers (TNS -71.7 ns), against 3.05 ns on the layouts of commit c8a2fc2. runs/signoff.csv still holds the last full runs' figures. The top was timed on the new partition's Liberty views, while build/signoff/sos_part/report.json still comes from the partition's previous full run.

First-level trunk buffers after the parasitics change
-----------------------------------------------------

Once the per-corner parasitics and the repair margins of *Both levels: the flow's parasitics against sign-off's* came in, the partition failed the trunk check again, by 0.115 um. We rebuilt it from those scripts (part_route_9) and got the same lines:

.. code-block:: text

   clk_root15463: 1.14 um on Metal2 at (691.00, 426.94) to (691.40, 428.48), below Metal3
   FAIL clock_trunks: 6 nets, 4021.6 um of trunk and 30.6 um of pin access, 1.1 um below Metal3, ...

The root net feeds the four first-level trunk buffers (``clk_trunk_015500`` to ``clk_trunk_015503``). They are held in their gates' rows, but nothing made the router drop onto their ``A`` pins. In the new placement ``u_gate_fetch`` abuts ``clk_trunk_015502`` on its input side, so the buffer's own output ran west on the Metal3 track below the pin, and a signal net (``_12988_``) held the pin's own track. The trunk's wide via needs that track and the free track on either side, so the router landed the drop on the row's bottom track at y = 427.14 and ran 2.1 um of Metal2 up to the pin at 429.24. ``clk_trunk_015501`` showed the same fault inside the 2 um allowance, with its output on the pin's track toward ``u_gate_divider``.

``clear_pin`` in ``flow/clock_procs.tcl`` now blocks Metal2 inside each of these buffers in a ring round the input pin, one trunk spacing (0.42 um) off it. The root net then reaches all four pins by a via stack at the pin's centre. Blocking only above and below the pin was tried first (part_route_10). The router then dropped in ``u_gate_fetch``'s column at x = 689.28 and came in from the side on 2.1 um of Metal2. A full ring passed (part_route_11). Both tries reached the Metal2 of a grid via stack at ``clk_trunk_015503``, where the router reported two faults against the blockage (a spacing fault, then a short) that it leaves uncounted. The ring now keeps one trunk spacing off the supply rails at the cell's top and bottom edges, and the router reports none (part_route_12).

The trunk now reads 4,022 um, where part_route_6 read 1,735 um, because the check counts only the nets that lead to a clock gate. With the new parasitics ``u_gate_history`` is placed at (845, 790) beside the SRAM strips, not next to ``u_gate_capture`` and ``u_gate_fetch`` as on the layouts of commit c8a2fc2. The halving therefore puts it in one cluster with the two SRAM channel buffers. That cluster's buffer stands in the channel at y = 1217 and drives a 1,926 um net, and the root net runs 1,917 um instead of 1,462 um. On the c8a2fc2 layouts the SRAM branch was a 2,523 um net with no gate on it. It was routed under the same rule but not counted. Summed over every trunk net the partition has less trunk wire than before (about 4,050 um against 4,350 um), and every counted metre passes the rule, so the change does not matter for the trunk target. It only moves ``u_gate_history``'s tree behind the SRAM branch, which the balancing after the tree takes up.

.. list-table::
   :header-rows: 1

   * - item
     - per-corner parasitics (part_route_9)
     - input pins ringed (part_route_12, top_route_18)
   * - partition trunk check
     - FAIL, 1.1 um below Metal3 of 4,021.6 um, 30.6 um of pin access
     - PASS, 0.0 um below Metal3 of 4,022.4 um, 26.5 um of pin access
   * - partition flow, final stage: setup slow / hold
     - +0.650 / +0.101 ns
     - +0.643 / +0.101 ns
   * - partition sign-off slack: setup / hold
     - not run
     - +0.767 / +0.098 ns (PASS, 39 items)
   * - partition sign-off electrical, routing, router markers
     - not run
     - PASS 19 items, PASS 6 items, 0
   * - partition cell area, utilization
     - 758,978 um2, 57.7%
     - 758,994 um2, 57.7%
   * - top trunk check
     - not run
     - PASS, 0.0 um below Metal3 of 13,620.2 um, 66.8 um of pin access
   * - top flow, final stage: setup slow / hold
     - not run
     - +0.367 / +0.102 ns

The partition's sign-off run is in build/so_part_trunk2. The top was rebuilt from synthesis on the new partition views and was not signed off. Its flow setup slack of +0.367 ns, against +0.921 ns in top_route_11, comes with the per-corner parasitics and was not looked into here. Not run: the top's sign-off, the partition's placement, antenna, clocks and DRC checks, and the other own checks.
