Release 1.1: spare cells, metal-only ECO, and the fixes of the 1.0 review
==========================================================================

Release 1.1 is commit 0e418ef. Against release 1.0 (820b041) it adds spare cells to both levels' base layers (``runs/spare_cells.rst``), a scripted metal-only ECO stage with its checks and a rehearsal at both levels (``runs/metal_eco_rehearsal.rst`` and below), the equivalence of each level's routed netlist with its RTL (``runs/final_equivalence.rst``), a test for a surviving mutant and the reasons for the others (``runs/mutant_survivors.rst``), a shorter bench (``runs/bench_time.rst``), views stamped by design files alone and built on sign-off's own extraction (``runs/view_stamps.rst``), three merged procedures of the flow (``runs/flow_cleanup.rst``), and a larger hold uncertainty on the port reset synchronizers in the top's shift repairs (``runs/shift_hold_margin.rst``). The RTL is unchanged since 5c2909f.

The full sign-off
-----------------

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

- ``flat-timing`` and ``idle-power`` stopped before they timed anything. Both count the drivers that the extraction leaves without parasitics, to catch a partition copy that its SPEF did not reach, and both failed at 1% of the nets. The 4,589 drivers that they found are exactly the outputs of the unused spare cells (13 outputs in each of 56 islands in four partitions and 129 islands at the top), which drive no net. The count now leaves out outputs that drive no net and fails when it cannot read a listed name (``scripts/annotation.tcl``, commits b275c1b to 9ffb172, after the release). Run again from 9ffb172 on the release's own build folder, ``make flat-timing idle-power`` gave the results below. The layouts, netlists and parasitics are those of the release.
- ``clock-trunks-part`` found 0.48 um of the partition's trunk at minimum width. It is open (see Open items).

Figures
-------

.. list-table:: Sign-off figures, release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - 1.0 (``part_signoff_6``, ``top_signoff_6``)
     - 1.1 (``part_signoff_8``, ``top_signoff_8``)
   * - partition setup, func / shift (slow)
     - +0.910 / +7.328 ns
     - +0.861 / +6.946 ns
   * - partition hold (fast)
     - +0.097 ns
     - +0.100 ns
   * - top setup, func / shift (slow)
     - +0.606 / +0.315 ns
     - +0.789 / +2.503 ns
   * - top hold (fast)
     - +0.101 ns
     - +0.097 ns
   * - top IR drop at peak, worst rail
     - 0.619% (VSS)
     - 0.624% (VSS, 6.73 mV)
   * - partition IR drop at peak, worst rail
     - 0.040%
     - 0.056% (VDD, 0.60 mV)
   * - both levels added at 1.25 times peak
     - VDD 0.78%, VSS 0.82%
     - VDD 0.785%, VSS 0.828%
   * - supply EM at 1.25 times peak, worst
     - top 46.4%, partition 12.6%
     - top 56.5% (Metal1, a cell's pin; worst rail 34.7%), partition 14.2% (Metal1, a cell's pin)
   * - peak power (slow)
     - 275.5 mW
     - 276.5 mW, 59.04 mW in each partition
   * - placed cells, partition / top
     - 38,176 / 48,821
     - 39,068 / 50,770
   * - final utilization of the partition
     - 57.4%
     - 57.9%
   * - top mutants, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - partition mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - bench runs, sum of their wall times in the sign-off run
     - 70 to 72 s
     - 33.6 s (partition's run), 40.3 s (top's run)

The worst top EM figure rose from 46.4% to 56.5%, on the Metal1 supply pin of one ``sg13g2_a22oi_1`` in the band at (4593.7, 41.0) um, under its 60% limit. The worst grid rail is at 34.7%.

The bench's runs took 33.6 s together in the partition's sign-off run and 40.3 s in the top's, against 70 to 72 s in release 1.0. The top's figure is 0.3 s over the 40 s that the sign-off command asks for. The runs are the same in both; the top's run went on while the partition's DRC and the top's other checks loaded the machine, and on an idle machine the twelve runs take 23.4 s (``runs/bench_time.rst``).

.. list-table:: Own checks on the release layouts
   :header-rows: 1

   * - check
     - 1.1
   * - flat timing, func (after the count was mended)
     - setup +0.789 ns (slow), hold +0.127 ns (slow) and **-0.022 ns (fast)**, removal +0.298 ns (fast), neighbor bus hold margin at least 0.634 ns
   * - flat timing, shift (after the count was mended)
     - setup and recovery +2.621 ns (slow), hold **-0.022 ns (fast)**, removal +0.288 ns (fast), against +0.013 ns in 1.0
   * - idle power (after the count was mended)
     - pass; 3.264 mW idle, 1.9% of the standard cells' 167.8 mW at full load (limit 15%)
   * - scan shift
     - pass; partition chains of 1,844, 1,847, 1,846, 1,846 and 83 flops, 112 spare flops off the chains; top chains of 8,744, 8,756, 8,752, 8,752 and 513 flops, 706 spare flops off the chains
   * - equivalence of the routed netlists with the RTL
     - pass; partition 1,224 RTL points through 39,282 stitched and 39,287 routed points, top 1,073 through 31,015 and 31,020
   * - spare cells
     - pass; partition 56 islands, 952 cells, farthest logic cell 154.7 um from an island; top 129 islands, 2,193 cells, 159.7 um
   * - clock trunks
     - top pass (13,619 um of trunk); partition **fail**, 0.48 um under twice the minimum width
   * - reset trees
     - pass; worst slew 0.456 ns against 2.507 ns
   * - the flow's parasitics against sign-off's, worst 100 setup paths
     - partition -0.087 to +0.022 ns, top -0.159 to -0.025 ns
   * - IR and EM reports, floorplan rules, reset state, views and their boundary constraints
     - pass
   * - strict antenna deck on the top's GDS
     - pass, no gate over 1.1 times the limit (1,615 s)
   * - failure cases (reset trees, parasitics, flat timing, equivalence, spare cells, base layers, ECO change files)
     - each caught its bad input

The views name commit 0e418ef and none says dirty, although ``--record`` had rewritten ``runs/signoff.csv`` before they were made. They took sign-off's SPEF from the two sign-off runs instead of extracting again, and the views step took 123 s.

``signoff run --release`` then ran on both levels from the same build folder, in runs ``part_release_2`` and ``top_release_2``::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults

Both took the figures that ``make signoff`` had just recorded, and both record checks passed.

Rehearsal of a metal-only ECO on the release layouts
-----------------------------------------------------

The release's final databases are byte for byte those that ``make THREADS=4 layouts`` had built from commit 8209182 in another folder (``cmp`` on both final DEFs), and the rehearsal ran there with the stage and checks of 0e418ef. At each level two spare inverters were put in series ahead of one register's D pin, on a net with slack to spare.

.. list-table::
   :header-rows: 1

   * - 
     - partition
     - top
   * - change
     - ``eco/rehearsal_part.eco``: two inverters ahead of ``u_history.taps[1368]``, net ``_08944_``
     - ``eco/rehearsal_top.eco``: two inverters ahead of ``u_datapath.u_fit.u_rc.quotient[3]``, net ``_29127_``
   * - spares used
     - ``spare_r05c03_inv_0`` and ``_inv_1``, in the strip between ``u_mem1`` and ``u_mem2``, 1.2 and 19.6 um from their pins
     - ``spare_r01c08_inv_0`` and ``_inv_1`` in the band, 7.2 and 14.2 um from their pins
   * - nets routed again
     - 4 (the net, the two new nets, the island's tie net)
     - 4
   * - instances added, removed or moved
     - none of 146,762
     - none of 198,479
   * - slack at the register (func, slow / fast), before and after
     - setup +6.389 to +6.244 ns, hold +0.280 to +0.331 ns (fast)
     - setup +3.918 to +3.758 ns, hold +0.281 to +0.337 ns (fast)
   * - the level's worst slack (flow's extraction)
     - unchanged, setup +0.854 ns, hold +0.100 ns
     - unchanged, setup +0.682 ns, hold +0.125 ns (slow)
   * - ECO netlist against the RTL
     - proved, every register paired but the 56 spare clock gates
     - proved, every register paired but the 129 spare clock gates
   * - base layers against the released GDS
     - 13 base layers equal; Metal2, Metal3, Via1 and Via2 differ
     - 13 base layers equal; metal and via layers differ
   * - spare cell check with the two used spares
     - pass
     - pass
   * - sign-off of the ECO layout, with [frozen] against the released DEF (logic, placement, base layers, clock tree, ports, pins, outline)
     - SIGNOFF PASS ``sos_part_eco``, 30 checks, frozen 8 of 8
     - SIGNOFF PASS ``sos_top_eco``, 31 checks, frozen 8 of 8 (run ``top_eco_rehearsal_1``)

The same rehearsal was also run from the release layouts in a second build folder (``runs/metal_eco_rehearsal.rst``, runs ``part_eco_rehearsal_2`` and ``top_eco_rehearsal_1``), with the same spares, nets and results. In the folder above, the top's ECO sign-off first failed only its levels check, because the partition run that it read there had failed its own record check against an older ``runs/signoff.csv``, and then its LVS, because the partition's GDS in that folder was not the file that the copied partition run had signed off (the two differ in their date fields). The top's figure in the table is therefore that of ``top_eco_rehearsal_1``. The rehearsal's layouts stay in ``build/eco`` and are not part of the release.

Repeated code
-------------

The three procedures that the 1.0 review named are merged (``runs/flow_cleanup.rst``). ``duplicates --change --base 195f624``, run over the whole change of this release after it, lists 14 pairs. Twelve are one block: reading the technology, cell and SRAM LEFs and a level's DEF, which ``scripts/check_spare_cells.tcl`` and the two scripts that make its test inputs (``tests/cases/checks_spare_copies.tcl``, ``checks_spare_islands.tcl``) repeat from ``scripts/check_floorplan.tcl``, ``flow/picture.tcl`` and ``flow/load.tcl``. One is a same-shape file check in ``flow/metal_eco.mk`` and ``flow/views.mk``, and one is a six-line stimulus block in ``tb/sos_tb.sv``. None was merged before the release run. A shared procedure for reading a level's layout would serve all the checks that open a DEF, and is left for the next change of those scripts.

Open items
----------

- **Partition clock trunk at minimum width.** The trunk that feeds ``u_gate_history`` and the two SRAM clock buffers (``clk_trunk_014761``) runs on Metal5 along the south edge of the strip between ``u_mem1`` and ``u_mem2``, over ``u_mem2``'s top row, and drops to Metal4 at x = 554.4 and 803.5 um. The router tapered both drops to minimum width for 0.24 um each, next to the SRAM's Metal4 obstruction (``TAPER`` in the DEF). In 1.0 the same trunk reached the strip's trunk buffer from the channel above. The spare islands in the strip moved the global route. A Metal4 keep-out along the non-pin edges of the SRAMs would keep the drops off them; it was not tried, because it means a new layout and a new full sign-off.
- **Flat hold at the fast corner, -0.022 ns.** ``res_data`` outputs of the top (the report's worst five are bits 17, 23, 54, 58 and 61) miss hold by up to 0.022 ns, TNS -0.142 ns, in both modes when both levels are timed flat. The top's own sign-off passes the same outputs with +0.133 ns. The output's minimum delay of 0 is counted from the register nearest the mean clock arrival. Flat, that register is ``u_part0/u_peak_bank.held_peak[23]``, whose clock arrives at 1.924 ns against 1.727 ns at the top's ``res_data`` registers, because most of the registers are the partitions'. It is the same shift that ``runs/shift_hold_margin.rst`` found for the reset synchronizers. In 1.0 these outputs passed flat, with the top's clock closer to the partitions'. The top's repairs would need a hold margin on its output ports, as they now have on the port synchronizers, to cover it.
- **Bench time at the top, 40.3 s** in the top's sign-off run, 0.3 s over the 40 s asked for.

Not run: metal fill and density, the kit's extra DRC rules at the top, dynamic drop.
