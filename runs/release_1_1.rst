Release 1.1: spare cells, metal-only ECO, and the fixes of the 1.0 review
==========================================================================

Release 1.1 is commit c6883af. Against release 1.0 (820b041) it adds spare cells to both levels' base layers (``runs/spare_cells.rst``), a scripted metal-only ECO stage with its checks and a rehearsal at both levels (``runs/metal_eco_rehearsal.rst`` and below), the equivalence of each level's routed netlist with its RTL (``runs/final_equivalence.rst``), a test for a surviving mutant and the reasons for the others (``runs/mutant_survivors.rst``), a shorter bench (``runs/bench_time.rst``), views stamped by design files alone and built on sign-off's own extraction (``runs/view_stamps.rst``), three merged procedures of the flow (``runs/flow_cleanup.rst``), and a larger hold uncertainty on the port reset synchronizers in the top's shift repairs (``runs/shift_hold_margin.rst``). The RTL is unchanged since 5c2909f.

A first release run at commit 0e418ef (``part_signoff_8``, ``top_signoff_8``, section First release run below) passed sign-off at both levels but missed three of the project's own items. Commits 55906fe and 786d759 mend the partition's clock trunk and the flat hold of the top's result outputs, and c6883af empties ``signoff/pending`` (``runs/release_1_1_fixes.rst``). Only layout scripts and settings changed: ``flow/clock_tree.tcl``, ``flow/part_settings.tcl``, ``flow/load.tcl`` and ``flow/top_settings.tcl``.

The release run
---------------

``make signoff`` ran once from a fresh clone of c6883af with an empty build folder, at 4 threads, in 73 minutes on 15 cores. Its two sign-off runs are ``part_signoff_9`` and ``top_signoff_9`` in ``runs.csv``, and ``--record`` renewed ``runs/signoff.csv`` with their figures::

    PASS layouts (481 s)
    PASS signoff-part (1154 s)
    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS signoff-top (1188 s)
    SIGNOFF PASS sos_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It ended::

    33 passed, 2 failed; passed: layouts signoff-part signoff-top reset-state-rtl reset-state-part reset-state-top
    scan-shift-part scan-shift-top clock-trunks-part flat-timing clock-trunks-top floorplan-rules-part em-part
    floorplan-rules-top power-integrity-part reset-trees-part parasitics-part parasitics-top reset-trees-top
    equivalence-final-part equivalence-final-top spare-cells-part spare-cells-top reset-trees-bad parasitics-bad
    flat-timing-bad equivalence-final-bad views spare-cells-bad eco-bad base-layers-bad idle-power antenna-top;
    failed: em-top power-integrity-top

The three items of the first run pass: the partition's trunk, flat timing in both modes, and the bench's time. ``em-top`` and ``power-integrity-top`` fail on one row of the sign-off command's current file, which stays open (Open item, below).

``signoff run --release`` then ran on both levels from the same build folder, in runs ``part_release_3`` and ``top_release_3``::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults

Both took the figures that ``make signoff`` had just recorded, and both record checks passed (23 and 25 items).

Figures
-------

.. list-table:: Sign-off figures, release 1.0 against both runs of release 1.1
   :header-rows: 1

   * - figure
     - 1.0 (``part_signoff_6``, ``top_signoff_6``)
     - first 1.1 run (``part_signoff_8``, ``top_signoff_8``)
     - release (``part_signoff_9``, ``top_signoff_9``)
   * - partition setup, func / shift (slow)
     - +0.910 / +7.328 ns
     - +0.861 / +6.946 ns
     - +0.871 / +6.889 ns
   * - partition hold (fast)
     - +0.097 ns
     - +0.100 ns
     - +0.097 ns
   * - top setup, func / shift (slow)
     - +0.606 / +0.315 ns
     - +0.789 / +2.503 ns
     - +0.425 / +0.159 ns (shift: recovery of ``rst_n`` at ``u_freeze_ring.u_sync_request.meta``, against the 25.7 ns bound into the ring domain)
   * - top hold (fast)
     - +0.101 ns
     - +0.097 ns
     - +0.102 ns
   * - top IR drop at peak, worst rail
     - 0.619% (VSS)
     - 0.624% (VSS, 6.73 mV)
     - 0.613% (VSS, 6.62 mV)
   * - partition IR drop at peak, worst rail
     - 0.040%
     - 0.056% (VDD, 0.60 mV)
     - 0.055% (VDD, 0.60 mV)
   * - both levels added at 1.25 times peak
     - VDD 0.78%, VSS 0.82%
     - VDD 0.785%, VSS 0.828%
     - VDD 0.793%, VSS 0.829%; 0.871% on VSS with the top's drop at ``u_part0``'s terminal
   * - supply EM at 1.25 times peak, worst
     - top 46.4%, partition 12.6%
     - top 56.5% (Metal1, a cell's pin; worst rail 34.7%), partition 14.2%
     - top **60.5%** (Metal1, a cell's pin; worst rail 42.2%), partition 14.5% (Metal1, a cell's pin; worst rail 12.9%)
   * - peak power (slow)
     - 275.5 mW
     - 276.5 mW, 59.04 mW in each partition
     - 275.8 mW, 59.11 mW in each partition
   * - placed cells, partition / top
     - 38,176 / 48,821
     - 39,068 / 50,770
     - 39,449 / 51,046
   * - final utilization of the partition
     - 57.4%
     - 57.9%
     - 58.1%
   * - top mutants, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - partition mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - bench, processor time of the twelve runs (``rtl_simulation_s``), partition / top
     - 70 to 72 s
     - 26.2 / 22.4 s
     - 22.3 / 30.8 s

The top's func setup fell from +0.789 to +0.425 ns, on an adder path of the fit (``u_datapath.u_fit.hot[1]`` to ``u_ad3.sum_q[19]``), and its shift slack is now set by the recovery bound from ``rst_n`` into the ring domain. Both are the placement of a new top netlist: the partition's new views changed the top's synthesis (39,879 cells against 39,931).

.. list-table:: Own checks on the release layouts
   :header-rows: 1

   * - check
     - release
   * - flat timing, func
     - pass; setup +0.424 ns (slow), hold +0.195 ns (slow) and +0.064 ns (fast), removal +0.143 ns (fast), neighbor bus hold margin at least 0.631 ns
   * - flat timing, shift
     - pass; setup and recovery +0.403 ns (slow), hold +0.064 ns (fast), removal +0.116 ns (fast) at ``u_sync_rst_core.meta``
   * - clock trunks
     - pass; partition 3,640.5 um of trunk and 40.1 um of pin access, top 13,622.6 um and 69.6 um, nothing below Metal3 or under twice the minimum width
   * - idle power
     - pass; 3.491 mW idle, 2.1% of the standard cells' 167.2 mW at full load (limit 15%)
   * - scan shift
     - pass; partition chains of 1,844, 1,847, 1,846, 1,846 and 83 flops; top chains of 8,744, 8,756, 8,752, 8,752 and 513 flops
   * - equivalence of the routed netlists with the RTL
     - pass; partition 1,224 RTL points through 39,282 stitched and 39,287 routed points, top 1,073 through 31,015 and 31,020
   * - spare cells
     - pass; partition 56 islands, 952 cells, farthest logic cell 154.7 um from an island; top 129 islands, 2,193 cells, 159.7 um
   * - reset trees
     - pass; worst slew 0.425 ns against 2.507 ns
   * - the flow's parasitics against sign-off's, worst 100 setup paths
     - partition -0.019 to +0.015 ns, top -0.152 to -0.096 ns
   * - EM, top
     - **fail**, 60.5% on the pin stub of ``_52979_`` (see Open item); grid 42.2%
   * - IR and EM reports, top
     - **fail** on the same EM line; IR passes
   * - EM and IR reports, partition; floorplan rules; reset state; views and their boundary constraints
     - pass
   * - strict antenna deck on the top's GDS
     - pass, no gate over 1.1 times the limit (1,503 s)
   * - failure cases (reset trees, parasitics, flat timing, equivalence, spare cells, base layers, ECO change files)
     - each caught its bad input

The views name commit c6883af and none says dirty, although ``--record`` had rewritten ``runs/signoff.csv`` before they were made. They took sign-off's SPEF from the two sign-off runs, and the views step took 115 s.

Open item
---------

**Top EM at a cell's pin, 60.5% against 60%.** ``scripts/em_check.tcl`` reads the current of each row of the sign-off command's current files (``ir/VDD.current.csv``, ``ir/VSS.current.csv``) and holds it to the width of the supply shape that holds the row. Its worst Metal1 row is the one from a node inside the VDD pin stub of ``_52979_`` (``sg13g2_nand2_1`` at (4,588.80, 34.02) um, 5.9 nW in the power run) to the rail, with 125.9 uA, held to the stub's 0.26 um::

    Metal1  559930  pin   VDD   0.6053 mA/um   60.5%  (4590.23, 34.76)  0.26 um wide, pin of _52979_, nearest _52979_ (sg13g2_nand2_1)
      grid  559930  wire  VSS   0.4224 mA/um   42.2%  (1795.59, 52.92)  0.44 um wide, nearest u_datapath.u_fit.rd_v2\[12\]$_DFF_P_ (sg13g2_sdfrbpq_2)

The stub hangs off the rail and ends in the cell, so only the cell's own current can flow in it. The file's rows do not add up at their nodes. The stub node's only other row carries 6.2 uA. Along the same rail, three rows in a row read::

    Metal1,4606.4900,34.0200,Metal1,4606.7500,34.0200,1.287e-04
    Metal1,4606.7500,34.0200,Metal1,4607.4100,34.0200,1.259e-06
    Metal1,4607.4100,34.0200,Metal1,4607.6700,34.0200,1.287e-04

and no other row or via meets the two nodes between them. Of the 280,059 Metal1 nodes of the top's VDD file that meet exactly two rows, 63,172 sit between rows whose currents differ by more than 1 uA and more than 5%. At the nodes quoted above the difference is 127 uA, three times the current of the block's largest cell (a clock buffer of 45 uW). The file therefore gives currents of the solver's resistors on rows that are not theirs, and a row's current cannot be pinned to a shape. The first release run showed the same: its 56.5% was a row into an ``sg13g2_a22oi_1``'s stub with 122 uA, next to a row with 0.03 uA.

The item stays open as a ``tool:`` row of ``signoff/pending`` for ``em-top`` and ``power-integrity-top``. Standing in for it is the check's own grid line: every Metal1 grid wire is a 0.44 um rail, and the largest current of any Metal1 row of either net (148.7 uA, VSS) held to that width is 42.2% of the limit, so every rail is within 60% whichever row the current belongs to. The specification's limit covers grid wires and vias. The check's worst via array is at 6.0% (TopVia1), read from the same file, so that figure carries the same doubt, with a tenfold margin. The check and its verdict are unchanged. The partition's VDD file shows the same pattern (29,228 of 228,542 such nodes), but its worst row (14.5%) is far from the limit.

The item was tried again on 2026-12-24 (``top_ir_retry_1``). In the release clone of c6883af, ``signoff run signoff/sos_top.toml --only ir -j 4`` with an ``--out`` of its own ran the sign-off command's ir step again on the same layout (signoff 1.6d, 314 s, PASS with two items). Both current files it wrote are byte for byte the same as those of ``top_signoff_9`` (``cmp``), and ``scripts/em_check.tcl`` on them printed the same lines as above and failed at 60.5%.

Further reading of the same file, done for the retry:

- At ``_52979_`` (4,588.80 to 4,590.72 um, stubs at 4,589.12 to 4,589.38 and 4,590.14 to 4,590.40 um) the rail's rows read 48.1, 1.2, 71.6, 6.2, 125.9 and 125.9 uA in turn, and between 4,589.97 and 4,590.40 um the rail is joined only through two rows via nodes at (4,590.14, 33.63) and (4,590.23, 34.76) um. Four nodes there are out of balance: 4,589.12, 4,589.38 and 4,589.97 um on the rail by 47, 70 and 65 uA, and (4,590.23, 34.76) um in the second stub by 120 uA. All four lie inside the cell.
- In the fit engine most rows of one VSS rail (y = 52.92 um, x = 1,740 to 1,860 um) read under 2 uA, and six pairs of adjacent rows read 104 to 149 uA. The Metal1 to Metal2 rows of the same rail at 1,757.88 and 1,817.88 um read 12.5 and 43.3 uA.

So single Metal1 rows of this file do not give the current of the metal under them. The stand-in rests on the reading that each Metal1 current of the file belongs to some Metal1 resistor of the solver's rails, of which the largest is 148.7 uA, 42.2% of the limit held to the 0.44 um rail. That reading was not checked against the solver itself. The rows above Metal1 add up where they were read (at the TopMetal1 strap at x = 4,607.88 um, 1,576 uA in, 1,327 + 240 + 10 uA out).

Rehearsal of a metal-only ECO on the release layouts
-----------------------------------------------------

The rehearsal of the first release run's layouts (``runs/metal_eco_rehearsal.rst``) was run again on the layouts of c6883af, in the same build folder, with ``make eco-rehearsal THREADS=4``. At each level two spare inverters went in series ahead of one register's D pin, the ECO netlist was proved equal to the RTL, the base layers were equal to the released GDS, the spare-cell check passed with the two used spares, and the ECO layout was signed off with ``[frozen]`` against the released DEF: SIGNOFF PASS ``sos_part_eco`` (30 checks, ``part_eco_rehearsal_3``) and SIGNOFF PASS ``sos_top_eco`` (31 checks, ``top_eco_rehearsal_2``). The top's change file names the net's new name (``_29080_``), since the top's netlist is a new synthesis.

First release run, at 0e418ef
-----------------------------

``make signoff`` ran once from a fresh clone of 0e418ef with an empty build folder, at 4 threads, in 82 minutes. Its two sign-off runs are ``part_signoff_8`` and ``top_signoff_8`` in ``runs.csv``, and ``--record`` renewed ``runs/signoff.csv`` with their figures::

    PASS layouts (548 s)
    PASS signoff-part (1400 s)
    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS signoff-top (1352 s)
    SIGNOFF PASS sos_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It ended::

    32 passed, 3 failed; passed: layouts signoff-part signoff-top reset-state-rtl reset-state-part reset-state-top
    scan-shift-part scan-shift-top clock-trunks-top floorplan-rules-part em-part em-top floorplan-rules-top
    power-integrity-part reset-trees-part power-integrity-top parasitics-part parasitics-top reset-trees-top
    equivalence-final-part equivalence-final-top spare-cells-part spare-cells-top reset-trees-bad parasitics-bad
    flat-timing-bad equivalence-final-bad spare-cells-bad views eco-bad base-layers-bad antenna-top;
    failed: flat-timing clock-trunks-part idle-power

A first ``make signoff`` at commit 5268e5a was stopped during its layouts, because the same layouts in another folder showed the equivalence report failing on every spare layout: the equivalence tool counts the latch of each spare clock gate as a register, which the report did not expect. Commit 1c8cded mended the report, and the run above was started afresh at 0e418ef.

Three own checks failed:

- ``flat-timing`` and ``idle-power`` stopped before they timed anything. Both count the drivers that the extraction leaves without parasitics, to catch a partition copy that its SPEF did not reach, and both failed at 1% of the nets. The 4,589 drivers that they found are exactly the outputs of the unused spare cells (13 outputs in each of 56 islands in four partitions and 129 islands at the top), which drive no net. The count now leaves out outputs that drive no net and fails when it cannot read a listed name (``scripts/annotation.tcl``, commits b275c1b to 9ffb172). Run again from 9ffb172 on that run's build folder, idle power passed at 1.9% (3.26 of 167.8 mW), and flat timing showed hold -0.022 ns at the fast corner in both modes on ``res_data`` outputs (TNS -0.142 ns), which the top alone met with +0.133 ns; everything else in it passed, shift removal at +0.288 ns.
- ``clock-trunks-part`` found 0.48 um of the partition's trunk at minimum width, at two drops beside ``u_mem2``.

The views name commit 0e418ef and none says dirty, although ``--record`` had rewritten ``runs/signoff.csv`` before they were made. They took sign-off's SPEF from the two sign-off runs instead of extracting again, and the views step took 123 s.

``signoff run --release`` then ran on both levels from the same build folder, in runs ``part_release_2`` and ``top_release_2``::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults

Both took the figures that ``make signoff`` had just recorded, and both record checks passed.

The bench's twelve runs took 26.2 s (partition) and 22.4 s (top) of processor time by the reports' own figure. The record of that run gave the sum of their wall times instead, 33.6 s and 40.3 s, and listed the top's as over the 40 s asked for. The three misses, flat hold, the trunk and the bench's time, were rows of ``signoff/pending`` until c6883af, and ``runs/release_1_1_fixes.rst`` gives their causes and fixes. The rehearsal of the metal-only ECO on that run's layouts is in ``runs/metal_eco_rehearsal.rst``.

Repeated code
-------------

The three procedures that the 1.0 review named are merged (``runs/flow_cleanup.rst``). ``duplicates --change --base 195f624``, run over the whole change of this release after it, lists 14 pairs. Twelve are one block: reading the technology, cell and SRAM LEFs and a level's DEF, which ``scripts/check_spare_cells.tcl`` and the two scripts that make its test inputs (``tests/cases/checks_spare_copies.tcl``, ``checks_spare_islands.tcl``) repeat from ``scripts/check_floorplan.tcl``, ``flow/picture.tcl`` and ``flow/load.tcl``. One is a same-shape file check in ``flow/metal_eco.mk`` and ``flow/views.mk``, and one is a six-line stimulus block in ``tb/sos_tb.sv``. None was merged before the first release run. After it the block went into one procedure for the checks (``scripts/read_layout.tcl``, commit e988a12); ``flow/picture.tcl`` and ``flow/load.tcl`` keep their own, since they are layout scripts of the release.

Over the change from 0556515 to the release record (the trunk and output hold fixes, the pending rows and these records), ``duplicates --change --base 0556515`` finds no repeated code.

Not run: metal fill and density, the kit's extra DRC rules at the top, dynamic drop.
