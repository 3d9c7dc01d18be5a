Siberut-SOS own checks
======================

The sign-off command judges most of the design, but a few targets of the specification fall outside it: the scan chains, unknown outputs after reset, the cycles in which the partition's clock gates pass the clock, idle power, electromigration, the drop of both levels together, the clock trunks, the reset trees and timing across the hierarchy. We check these with short scripts of our own in ``scripts/``, run by make targets in ``scripts/checks.mk``. A metal-only ECO has two checks of its own as well, one on the base layers of the GDS before and after it and one on the spare cells that it draws on. Every script prints one ``PASS`` or ``FAIL`` line per check with its figure, and exits non-zero on a failure. A missing file, tool, report section or an unparsed line also fails. Each script has a failure case of its own under ``tests/cases/`` (files named ``checks_*``), and a make target that shows the failure is caught.

Until a level has its final netlist, the checks read the placed one and say which netlist they read. Figures taken without extracted parasitics are estimates, and the scripts say so in their output.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - checks
     - limit
     - failure case (target)
   * - ``scan-shift-part``, ``scan-shift-top``
     - ``scan_chains.py``, ``scan_shift_tb.sv``
     - every chain shifts zeros, ones and alternating bits intact
     - exactly the traced length, all scan flops on the five chains
     - one flop's scan enable tied low (``scan-shift-bad``)
   * - ``reset-state-rtl``, ``reset-state-part``, ``reset-state-top``
     - ``reset_state_tb.sv``
     - control outputs of the top and of each partition after reset
     - never unknown from the first edge after reset
     - ``res_valid`` left out of its reset (``reset-state-bad``)
   * - ``clock-gates-rtl``
     - ``tb/sos_clock_checks.sv``
     - the gated clocks of every partition's lanes and peak bank in the bench's ``workload`` and ``core_reset`` runs
     - each runs in exactly the cycles of its enable and in reset
     - the lanes' gate always open, and the bank's gate closed in reset (``clock-gates-bad``)
   * - ``idle-power``
     - ``saif_pins.py``, ``idle_power.tcl``
     - standard-cell power of the idle and workload windows
     - idle at most 15% of full load
     - a stand-in whose idle activity is as busy as its load (``idle-power-bad``)
   * - ``em-part``, ``em-top``
     - ``em_check.tcl``
     - supply current density of every grid wire and via
     - 1.25 times the current within 60% of the LEF's DC limit
     - a via array at 62.5%, and an SRAM search that finds none (``em-bad``)
   * - ``power-integrity``
     - ``ir_report.py``, ``em_check.tcl``, ``drop_map.py``
     - static drop of each rail at both levels, added across the hierarchy
     - the two levels' worst drops at 1.25 times peak at most 2% together
     - a top and a partition that add up to 2.06% (``power-integrity-bad``)
   * - ``clock-trunks-part``, ``clock-trunks-top``
     - ``clock_trunks.tcl``
     - layer and width of every clock trunk wire
     - Metal3 or above, at least twice the minimum width
     - Metal2 runs and minimum-width runs on both clocks, a missing ``ring_clk`` port and a missing DEF (``clock-trunks-bad``)
   * - ``reset-trees-part``, ``reset-trees-top``
     - ``reset_trees.tcl``
     - insertion delay and slew of every reset tree on the routed layout, slow corner
     - slew within the Liberty limit, every tree found and extracted
     - the ring synchronizer's net renamed in a copy of the layout (``reset-trees-bad``)
   * - ``flat-timing``
     - ``flat_timing.tcl``
     - setup, hold, recovery and removal of the top with four partition netlists, both modes, slow and fast corners
     - no negative slack, neighbor bus hold reported
     - ``u_part0``'s clock 1 ns late (``flat-timing-bad``)
   * - ``antenna-top``
     - ``antenna_strict.py``
     - antenna ratios of the top's GDS, with a diode counted only from the layer that joins it to the gate
     - at most 1.1 times each ratio limit (220 against 200 on metal)
     - gates whose driver joins on Metal2 or not at all (``antenna-bad``)
   * - ``base-layers``
     - ``base_layers.py``
     - two GDS files of a level, before and after a metal-only ECO, layer by layer on the flattened geometry
     - no difference on any layer but the metals, the vias and their pin and text layers
     - a cell moved a site and a filler removed, against a Metal2 box that passes (``base-layers-bad``)
   * - ``spare-cells-part``, ``spare-cells-top``
     - ``check_spare_cells.tcl``
     - every spare cell of a level's final DEF against the floorplan's map, and the spares that an ECO used
     - inputs tied in their own island, outputs open, places as in the map
     - a spare moved, an input open, an output on a design net, a tie net on a design pin (``spare-cells-bad``)
   * - ``equivalence-final-part``, ``equivalence-final-top``
     - ``tools/tools.mk``, ``tools/equivalence_report.py``
     - each level's routed netlist against its RTL, through the stitched netlist
     - every compare point proved, every register paired except spare flops
     - spare cells added, a spare flop without its prefix, two inputs of one gate swapped, a spare NAND driving a gate (``equivalence-final-bad``)

``make checks`` runs every check and ``make checks-bad`` every failure case (add ``-k`` to see all of them in one run). CI runs ``checks-ci``: the scan shift of the stitched partition, the reset and clock gate checks of the RTL, and every failure case that needs no layout of the top, in about 20 seconds. The checks use three threads (``CHECK_THREADS``). The netlists and layouts can be named on the command line, for example ``make scan-shift-top CHECK_TOP_NETLIST=build/flow/sos_top/5_scan_stitch.v``.

Scan shift
----------

``scan_chains.py`` traces each chain in the netlist from ``scan_in[k]`` through the scan input (``SCD``) and output of every flop, passing through buffers, inverters and hold delay cells, and at the top through each partition's own chain from its ``scan_in[k]`` to its ``scan_out[k]``. The five lengths must add up to the count of scan flops in the netlist, so no flop is left off a chain.

The testbench then holds the level in shift mode: ``scan_en`` and ``test_mode`` at 1, both resets released, and both clocks at 40 ns, with ``ring_clk`` a quarter period behind ``clk``. Each chain takes, one bit per edge of its own clock, its length L in zeros, then L ones, L alternating bits and L zeros again. From edge L-1 on, ``scan_out[k]`` must equal the bit that entered L edges earlier, which checks 3L+1 bits of each chain and shows both a broken bit and a wrong length. The simulator runs four-state with the kit's cell models and the SRAMs' functional models, so an unknown bit fails too.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains 0 to 4 (flops)
     - scan flops
     - result
   * - ``sos_part``, routed
     - 1,844, 1,847, 1,846, 1,846, 83
     - 7,466
     - pass
   * - ``sos_top`` routed, with the routed ``sos_part`` four times
     - 8,744, 8,756, 8,752, 8,752, 513
     - 35,517
     - pass

The failure case applies ``checks_scan_enable_cut.sed`` to a copy of the partition's netlist, which ties the scan enable of its first flop to 0. The trace still finds the chain, and the shift fails on that flop's chain, for example::

    FAIL scan_chain_1: 1846 flops, 4 of 5539 bits wrong from shift 3689, first one out after 1844 shifts

Four-state reset
----------------

The testbench holds one ``sos_top`` and watches 51 outputs: ``smp<i>_ready``, ``res_valid``, ``ring_out`` and ``scan_out[4:0]`` of the top, and ``smp_ready``, ``ctl_captured``, ``ctl_win_done``, ``lag_valid``, ``scan_out[4:0]`` and ``ring_out`` of each partition at its ports inside the top. Both resets fall 0.05 ns after time 0. ``rst_n`` rises after 40 ns and ``ring_rst_n`` after 160 ns, their minimum lengths. After 200 idle cycles all four streams offer beats and ``res_ready`` is 1 for 400 more. Each output is read 1 ns after every edge of its own clock (``ring_clk`` for the ring outputs and chain 4, ``clk`` for the rest), from the first edge after the resets are asserted, and any unknown value fails. Every ``smp<i>_ready`` must also rise, which shows that the run got past reset with the partitions clocked. The scan inputs are 0 and ``scan_en`` and ``test_mode`` are 0.

The check runs on the RTL, on the partition's netlist inside the top's RTL, and on the top's netlist with the partition's.

.. list-table::
   :header-rows: 1

   * - design
     - result
   * - RTL
     - pass, all 51 outputs known
   * - routed ``sos_part`` in the top's RTL
     - pass, all 51 outputs known
   * - routed ``sos_top`` with the routed ``sos_part``
     - pass, all 51 outputs known

*Siberut-SOS interface* (Top ports) requires every output to be defined from the first edge after its reset. Scan stitching once ended four of the partition's chains on registers without a reset, and those 20 scan outputs of the partitions and the top stayed unknown. It now ends every chain on a register that the level's reset clears (``runs/scan_chain_ends.rst``). The RTL ties ``scan_out`` to 0, so it always passed.

The failure case applies ``checks_reset_removed.sed`` to a copy of the RTL, which drops ``res_valid`` from the reset of ``top_results.sv``::

    FAIL res_valid: unknown at 5.9 ns

A second one (``reset-state-chain-end-bad``) ends every chain of a copy of the stitched partition one flop early, where the old cut left them, and finds the 20 unknown outputs again.

Clock gates
-----------

*Siberut-SOS partition*, section Clock gates, gives the enable of each of the partition's gates, and every gate also passes its clock while the partition is in reset. ``tb/sos_clock_checks.sv`` holds two of them to this in every ``sos_part`` of the bench. The lanes' gated clock (``lane_clk``) must run exactly when a multiply step stands in stage 4, 5 or 6, and the peak bank's (``bank_clk``) exactly at ``copy``. Both must also run in reset and with ``scan_en`` at 1. The checker is bound into ``sos_part``, and the sign-off command refuses a bench that reaches inside the design, so the checker is in neither design file and runs here instead.

``clock-gates-rtl`` builds the bench with the checker on the RTL of release 1.2, which is the partition's RTL with the top's patched copy from ``build/eco/min_lags_16/sources``, and runs two of the bench's runs in the four-state simulator. ``workload`` sends three frames of windows back to back, and ``core_reset`` resets the core in mid-capture, in mid-windows and in test mode. A run passes when it ends with ``BENCH PASS``, the simulator exits with 0 and no assertion error is reported. The bench's verdict alone is not enough, because a failed assertion leaves it at ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``workload``
     - pass, no assertion error
     - 2.8 s
   * - ``core_reset``
     - pass, no assertion error
     - 1.3 s

The whole target takes about 5 s on three threads.

``clock-gates-bad`` makes two copies of ``sos_part.sv`` with sed, one with the lanes' gate enable tied to 1 and one with ``core_in_reset`` replaced by 0 in the bank gate's enable. These are the two mutants that survive the sign-off command's draws (``runs/mutant_survivors.rst``), here in all four instances. Each copy must fail both runs on its own assertion, and a run stops at its tenth error:

.. list-table::
   :header-rows: 1

   * - copy
     - first failure in both runs
   * - ``lanes_open``
     - "lanes' gated clock ran with no multiply step in stages 4 to 6 and no reset" at 7.8 us, the first edge after the partition leaves the power-up reset
   * - ``bank_reset_lost``
     - "bank's gated clock stopped at a copy or in reset" at 9.8 ns, in the power-up reset

The four runs take under a second together.

Idle power
----------

Power is taken from the bench's own runs on the netlists, the top's netlist with the partition's for its four instances. For each window the bench runs twice in the simulator. The first run goes to its end and must print ``BENCH PASS`` with the window's ``FIGURE`` lines: ``idle_start_ns`` and ``idle_end_ns`` from ``+test=idle`` (ring shifting with no frame in flight), and ``peak_start_ns`` and ``peak_end_ns`` from ``+test=workload`` (the correlation phase with the fit running). The second run stops at the window's end while the simulator counts each net's toggles and time high inside the window, and writes them as SAIF.

The runs read copies of the two netlists, taken when the check starts, so a layout run that writes them meanwhile cannot mix two versions. The timer reads activity by pin, not by net, so ``saif_pins.py`` moves each net's figures onto the output pin that drives it, using the directions of the Liberty files. Time at an unknown value is split evenly between 0 and 1. Such a net belongs to a register without a reset in a partition whose clock is stopped, and a timer skips a pin that was never known in the window and gives it a default activity instead. ``idle_power.tcl`` then runs in OpenROAD's static timer (``sta``), which links the partition's netlist under all four instance names and reads its parasitics under each. It reads the kit's Liberty at the slow corner (the corner that sign-off takes for power), reads the top's constraints in ``func`` and each window's activity, and reports power by group. Standard-cell power is the sequential, combinational and clock groups together. The SRAMs' power is printed apart and is not part of the limit. At least 95% of the driver pins written must take activity. With the final netlists, the top's and the partition's extracted parasitics are given as ``POWER_PARASITICS="POWER_TOP_PARASITICS=DIR POWER_PART_PARASITICS=DIR"``, where each folder holds ``slow_1p08V_125C.spef``, and each partition copy reads the partition's under its instance name. The check fails if more than 1% of the nets are left without parasitics, since a reader that cannot follow an instance path leaves them bare without an error.

.. list-table::
   :header-rows: 1

   * - window
     - standard cells (mW)
     - SRAMs (mW)
   * - idle
     - 3.372
     - 0.086
   * - workload
     - 166.382
     - 108.735

These figures come from the routed netlists of both levels with the sign-off runs' extracted parasitics (layouts of commit c8a2fc2). Idle is 2.0% of full load against the limit of 15%. The whole check takes about eight minutes, most of it in the workload's activity run. Reading the partition's parasitics under each instance name was tried with an extraction of the routed partition made for the purpose, and every partition net took its parasitics.

The failure case is a two-register stand-in (``checks_power_top.v``, ``checks_power_part.v``) with typed-in activity, in which the idle window toggles at 80% of the load's rate. It fails at 89.9%.

Electromigration
----------------

``em_check.tcl`` reads the current files that the sign-off command's IR-drop check leaves in its run folder (``ir/NET.current.csv``, one row per resistor of the grid, in amperes), the technology LEF and the level's final DEF. The LEF gives each layer's ``DCCURRENTDENSITY AVERAGE``, in mA per um of width for a metal and in mA per cut for a cut layer. A row within one layer is a wire, whose width is the cross dimension of the supply wire or supply pin shape that holds it. A row between two layers is one via array, whose current its cuts share equally. Every current is scaled by 1.25 before it is compared with 60% of the limit, and the worst wire or via of each layer is listed with its width or number of cuts and the nearest instance. Every metal and via layer from Metal1 up gets a line, so a layer with no supply wire shows as such. Where a layer's worst segment lies on a cell's or block's own pin, the layer's worst grid wire follows on a second line. Both count for the verdict. A row that falls on no supply shape of the layout fails the check.

Cells beside the SRAMs draw their current down via stacks from Metal5, since the SRAMs block Metal1 to Metal4. With ``EM_SRAMS`` set to the SRAMs' masters (``RM_IHPSG13_1P_*``, as the make targets do) the check also lists the worst via array within 25 um of each side of every SRAM, with its distance along that side from the side's nearer end, and compares the worst of them with the worst via array elsewhere. A pattern that matches no instance fails the check.

The failure case is a hand-made grid (``checks_em_grid.def`` with ``checks_em_tech.lef``): Metal4 and Metal5 straps 2 um wide, joined by a via array of four cuts, 5 um west of a 20 um block. With 0.6 mA in the via array it passes at 46.9% (0.1875 mA a cut against 0.4), and the array is listed on the block's west side, 10 um from its nearer end. The same grid searched for ``RM_*`` fails, since no instance matches. With 0.8 mA it passes unscaled (50%) and fails at 1.25 times::

    FAIL em: worst 62.5% of the DC limit on Via4 at 1.25 times the measured current, limit 60%

On the sign-off runs of the final layouts (commit c8a2fc2) the partition's worst is 15.5% of the DC limit and the top's 48.1%, against 60%. Both lie on a cell's own Metal1 pin. The worst rails are at 12.5% and 44.0%. The top's currents include the four partitions' 236 mW, which its feed carries.

Power integrity reports
-----------------------

``make power-integrity`` writes the hand-off's IR and EM reports of both levels into ``build/power_integrity/sos_part`` and ``build/power_integrity/sos_top``. For each level ``ir_report.py`` reads the sign-off run's ``report.json`` and its static solution (``ir/NET.voltage.csv`` and ``ir/NET.current.csv``) and writes ``ir.txt``. It gives the workload window from the bench's ``FIGURE peak_start_ns`` and ``peak_end_ns``, the power, and for each rail the worst drop at peak and at 1.25 times peak with its place, instance, the nearest grid cut to the rail and the nearest block. The figures at 1.25 times peak are sign-off's solution multiplied by 1.25, which is exact for a resistive grid with fixed load currents. The EM check then writes ``em.txt``, and KLayout draws ``drop_map.png`` from the binned drops of ``drop_map.json``.

The report refuses a run that names another DEF than the one in the build, or whose worst drop differs from its voltage file, so it always describes the layout at hand. At the top it also reads the partition's run, which must be the one that the top's run read, and adds the two levels' worst drops at 1.25 times peak against the specification's 2% (``PASS ir_report`` or ``FAIL ir_report``). It lists each partition's terminal drop in the top's solution beside that. Both levels take about a minute with ``make -j2`` (two minutes in series), mostly in the EM check reading the DEFs.

The failure case is a hand-made pair of runs (``checks_ir_part`` and ``checks_ir_top`` with their DEFs and ``checks_ir_block.lef``). The partition drops 0.55% and the top 1.1% at peak, which add up to 2.06% at 1.25 times peak::

    FAIL ir_report: both levels' worst drops added at 1.25 times peak, limit 2.0% per rail

Clock trunks
------------

``clock_trunks.tcl`` reads a routed DEF and follows both clocks' trunks forward from their ports through buffers and inverters, keeping the nets that lead to an end. At the top it passes through the root gates and ends at every partition's ``clk`` pin for the ``clk`` port and at every ``ring_clk`` pin for the ``ring_clk`` port, and it fails if a port is missing or a partition pin is not reached. In the partition it ends at the first clock gates' ``CLK`` pins, from ``clk`` and from ``ring_clk``, and fails if either port reaches none. Branches to ungated registers and the top's free and band trunks lead to no end and are not checked. Every wire segment of those nets must lie on Metal3 or above and be at least twice the layer's minimum width from the LEF. A wire within 2 um of a pin on its net is counted as that pin's access and is exempt, since the router reaches a cell's Metal1 pin, or a port drawn at minimum width, through short default-width pieces. The length exempted this way is printed beside the trunk's.

The routed layouts of commit c8a2fc2 failed on pin access, with Metal2 runs of up to 11.2 um into the partition's clock gates (23.5 um in all) and of 2.8 and 3.2 um at two of the top's trunk buffers. The trunk scripts now hold the cells at each end of a trunk in line with the pin they serve and keep Metal2 out of the straight drops between them, and both levels pass: the partition with 1,735.4 um of trunk and 34.2 um of pin access, the top with 13,565.0 um and 62.1 um, nothing below Metal3 and nothing under twice the width (part_route_6 and top_route_11 in ``runs/clock_trunk_access.rst``). After the flow's parasitics changed, a gate placed beside a first-level trunk buffer's input pushed the partition's drop 0.115 um past the allowance. Those buffers now have Metal2 blocked round their input pins, and the partition passes with 4,022.4 um of trunk, more than before because ``u_gate_history`` now shares a cluster with the SRAM branch (part_route_12 in the same record). In the first release run of 1.1 the check failed on 0.48 um of the partition's trunk at minimum width, at two drops beside ``u_mem2``'s edge, where that cluster's buffer had landed between two SRAMs. Such a buffer now stands east of the SRAM column, and the release layout passes with 3,640.5 um of trunk and 40.1 um of pin access (``runs/release_1_1_fixes.rst``).

The failure cases are hand-made DEF fragments of each level using the kit's cells and a stand-in block (``checks_trunk_block.lef``) with both clock pins. Each good case passes as drawn (``*_good.def``). The bad cases move one trunk run to Metal2 or draw it at minimum width: the partition's core trunk (``part_bad``) and ring trunk (``part_ring_bad``), the top's trunk to a partition (``top_bad``), the stub from the ``clk`` port to the root gate (``top_root_bad``) and the ring clock's drop to ``ring_clk`` (``top_ring_bad``). A top without a ``ring_clk`` port and a missing DEF fail as well. The check before the ring clock and the root stub were added passed ``top_root_bad``, ``top_ring_bad`` and ``part_ring_bad``.

``make trunk-pins`` (``trunk_pin_access.tcl``) lists the access of every pin of every net with the ``clock_trunk`` rule against the 2 um allowance, with the clock whose trunk the check follows through the net, and prints the smallest margin per clock. It is a list to read, not a check.

Reset trees
-----------

Every reset net is a buffered tree built by ``flow/reset_tree.tcl`` (see *Siberut-SOS specification*, section Clocks, resets and modes). ``reset_trees.tcl`` reads a level's routed DEF with the slow corner's Liberty and sign-off's extraction at that corner (``RESET_PART_SPEF`` and ``RESET_TOP_SPEF`` name others), and the level's constraints in shift mode. For each reset synchronizer it finds the bypass mux that reads the synchronizer's second flop, and at the top it takes the ports ``rst_n`` and ``ring_rst_n`` as well. From there it follows the net through buffers and hold repair's delay cells to the reset pins and the partitions' pins, and prints the count of buffers, the depth, the least and greatest delay from the root to the reset pins and the partition pins, and the worst slew on any pin of the tree. A slew over the library's limit (2.507 ns), a synchronizer without its net or mux, a tree without a timed reset pin and a tree net without its parasitics each fail.

On the final layouts of both levels every tree passes. The figures are in ``runs/reset_trees.rst``, for example::

    PASS reset_tree_u_core_reset: 56 buffers, 7 deep, 320 reset pins at 1.111 to 2.172 ns, worst slew 0.240 ns at reset_core_reset_repeater_50/A (limit 2.507)

The failure case applies ``checks_reset_tree_lost.sed`` to a copy of the routed partition's DEF, which renames ``u_ring_reset.held``::

    FAIL reset_tree_u_ring_reset: no net u_ring_reset.held read by a bypass mux

Flat timing
-----------

``flat_timing.tcl`` reads the top's netlist and the partition's, links ``sos_top`` with its hierarchy, and loads the slow and fast corners (with the SRAMs' slow and fast views). It reads the top's constraints once for each mode, in a session of its own, and reports the worst setup and hold slack with the five worst paths at each corner, then the worst recovery and removal slack. A mode in which no recovery or removal check is found fails, since the resets reach registers in both. For the neighbor bus it reports the hold margin through ``nbr_in`` of ``u_part0`` to ``u_part2``, whose data is launched by ``nbr_out`` of the next partition on that partition's own clock tree. With the final netlists, ``FLAT_PARASITICS="FLAT_TOP_PARASITICS=DIR FLAT_PART_PARASITICS=DIR"`` names the folders of the extracted parasitics (``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``), each partition copy takes the partition's under its instance name, and the clocks are propagated. As in the power check, more than 1% of the nets without parasitics fails. Without parasitics the clocks are ideal. A run takes a few seconds a mode.

In shift the resets are timed from the tester's window at the top's pins through both levels' trees to every register, which neither level's own sign-off can see, since the partition's timing views come from func.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / fast (ns)
     - hold slow / fast (ns)
     - recovery slow / fast (ns)
     - removal slow / fast (ns)
     - neighbor bus hold slow / fast (ns)
   * - ``func``
     - 0.095 / 3.130
     - 0.219 / 0.017
     - 3.102 / 6.872
     - 0.616 / 0.234
     - 1.717 / 0.647
   * - ``shift``
     - 0.565 / 5.949
     - 0.219 / 0.017
     - 0.565 / 5.949
     - 0.540 / 0.136
     - 1.717 / 0.647

These come from the routed netlists of both levels with the parasitics of the sign-off runs in ``build/so_top_reset`` and ``build/so_part_reset`` and propagated clocks (``runs/reset_trees.rst``). The setup figure includes recovery, and in ``shift`` the worst of both is ``rst_n`` into ``u_freeze_ring.verdict``, a branch into the ring domain held to one core period after the tester's window. ``rst_n`` reaches ``u_part3``'s registers with 14.50 ns to spare at the slow corner.

The failure case reads the top's constraints with ``set_clock_latency 1.0`` on ``u_part0/clk`` (``checks_flat_late_clock.sdc``), and the neighbor bus into ``u_part0`` fails at the fast corner::

    FAIL neighbor_hold_u_part0_fast: hold margin -0.323 ns from u_part1/nbr_out to u_part0/nbr_in

Strict antennas
---------------

The top joins each partition through its abstract, which carries no antenna values, so the router and the sign-off command's antenna check cannot see the partition's gates on the top's nets. The flow therefore puts an ``sg13g2_antennanp`` beside each partition input and beside each of the top's gates that a partition drives. The kit's antenna deck would pass most such nets even without these diodes, because it takes any contacted diffusion on a net as the gate's diode, including a driver that the net reaches only on a higher metal.

``antenna_strict.py`` makes a stricter copy of the kit's deck (``antenna.drc`` under ``$PDK_ROOT``) in the report's folder at each run and runs it with KLayout in batch mode. The copy holds every net to the limits without a diode (Ant.b, 200 for the cumulative metal ratio, and Ant.d, 20 for vias), and counts a layer's area only while no diode belongs to the net at that layer. A driver joined on Metal1, for example, protects the gate from Metal1 up, and one joined through a Metal2 jumper leaves the gate's Metal1 counted. The script fails when one of its edits does not find exactly one place in the kit's deck, so a changed deck is noticed.

The script reads the ``.lyrdb`` report, prints each category with its marker count and worst ratio, and lists each marked gate once with its worst ratio and place. A ratio up to 1.1 times its limit is accepted at the top, as the sign-off command's notes on this kit allow (220 against 200), and the check applies the same tenth to the via rules (22 against 20). Such a gate is listed as a note, and one above it fails. A marker of a rule without a ratio in the report (Ant.a, Ant.c and Ant.g to Ant.i) also fails. So does a missing GDS or deck, a KLayout exit other than 0, a run longer than ``ANTENNA_TIMEOUT`` (three hours by default), and a report that cannot be read, names another top cell or lacks one of the deck's categories. A GDS in which the deck finds no Activ, GatPoly, Cont or Metal1 shapes fails too, since no gate would have been checked.

The GDS, its top cell and the report are make variables (``ANTENNA_GDS``, ``ANTENNA_TOP_CELL``, ``ANTENNA_REPORT``). A later layout run rewrites the top's GDS, so a long check is best run on a copy, for example::

    cp build/flow/sos_top/sos_top.gds build/antenna/
    make antenna-top CHECK_THREADS=4 ANTENNA_GDS=build/antenna/sos_top.gds ANTENNA_REPORT=build/antenna/sos_top.lyrdb

The derived deck (``antenna_strict.drc``) and KLayout's log (``*_klayout.log``) stay beside the report. We ran the check on a copy of the routed top's GDS from the build of commit 6e7ca0b, and again on a copy of it with the three gates of the failure case added at x = -200 um, outside the die. On the final top's GDS (commit c8a2fc2) it passes again, with no gate at or above a limit, in 1,300 s on 3 threads.

.. list-table::
   :header-rows: 1

   * - GDS
     - markers
     - worst ratio
     - result
     - run
   * - ``sos_top``, routed
     - none in any category
     - none at or above a limit
     - pass, no notes
     - 1,502 s, 4.4 GB on 4 threads
   * - ``sos_top`` with the three gates added
     - 2 in each Ant.b category, none elsewhere
     - 400.0
     - fail, on the gates at (-179.0, 0.5) and (-159.0, 0.5) um
     - 1,675 s, 4.5 GB on 4 threads

The routed top has no gate at or above the limit, so the diodes leave nothing for the flow to fix. In the second run the deck found the two added gates that it must find, in a layout of 175 million shapes, and passed the one whose driver joins on Metal1. The deck reports only ratios at or above a limit, so the margin of the top's worst net is not known.

The failure case is written by ``checks_antenna_gds.py``, which draws each gate as a transistor of 0.5 um2 in a cell of its own, with a 0.5 um wide Metal1 wire on its gate in the top cell. The ``antenna_note`` layout holds one gate at a ratio of 210 and no driver, and passes with a note. The ``antenna_bad`` layout holds three gates at 400: one with its driver on the Metal1 wire, which is clean, one with its driver reached only through a Metal2 jumper, and one with no driver. The last two fail on Ant.b_Metal1::

    FAIL antenna_strict: 2 of 2 gates marked are over 1.1 times the limit, worst 400.0 on Ant.b_Metal1 (first Ant.b_Metal1) at (21.000, 0.500) um in antenna_bad

``checks_antenna_gds.py FOLDER --into GDS --top-cell sos_top`` also writes a copy of a real layout with the three bad gates added (``antenna_planted.gds``), which gave the second run above. The derived deck never reports the limits with a diode (Ant.e and Ant.f), since it holds every net to the limits without one, so this check does not cover them. ``antenna-top`` needs the routed top's GDS and takes about half an hour, so it stays out of CI, and ``antenna-bad`` runs in CI with the other failure cases.

Base layers
-----------

A metal-only ECO rewires spare cells that are already placed, so only the metal masks may change. ``base_layers.py`` compares a level's GDS before the ECO with the one after it and fails if any layer other than Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1 and TopVia2 differs. Of those, the drawing, pin and text datatypes may differ. Every other layer is a base layer, including Activ, GatPoly, Cont, NWell, the implants, TEXT, prBoundary and the metals' other datatypes (fill, slits, resistors). The script takes the numbers from the kit's layer table (``sg13g2.lyp`` under ``$PDK_ROOT``) at each run and prints the list it allows, for example ``Metal1.drawing 8/0, Metal1.pin 8/2, Metal1.text 8/25``.

The top's GDS holds about 250 million shapes when flattened, and a tiled XOR of the whole die took 500 s on 4 threads for just the nine layers that one cell covers. We compare the two hierarchies cell by cell first, by cell name, which finds every shape and every instance that differs. Each difference becomes a window, either the shape's box or the box of the instance on each layer, and the window is carried into the top through every placement of its cell. The flat XOR is then taken inside the windows only. Outside them both files hold the same cells in the same places, so the result is the same as a flat XOR of the whole die. A layer that has shapes in one file only, and a cell placed more than 200,000 times whose own layout changed (a library cell, for example), are XORed over the whole die instead, in tiles of 500 um on ``CHECK_THREADS`` threads. Texts are compared by string and position.

The check prints one line per layer with its flat shape count in each file, the XOR's area and the count of texts that differ, whether the layer is a base layer or allowed to differ, and how it was compared. It then lists the allowed layers that differ and ends with ``PASS base_layers`` or ``FAIL base_layers``. An unreadable file, a file with more than one top cell, different top cells or database units, and a kit table without one of the conductors also fail, as does any error in the script.

``make base-layers BASE_GDS_BEFORE=A.gds BASE_GDS_AFTER=B.gds`` compares two files. The top's final GDS of release 1.0 (16.4 mm2, 247 cells) compared with itself passes in 15 s with 0.6 GB. To check the windows, we moved one ``sg13g2_nand2_1`` inside ``sos_part`` in a copy of that GDS. The windowed comparison (15 s, four windows per layer) and the whole-die one (500 s on 4 threads) gave the same XOR on all nine layers that the cell covers.

The failure case (``base-layers-bad``) makes three copies of the top's final GDS with ``checks_base_layers_copies.py``, each with one change in the top cell. On release 1.0's GDS they give:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - ``moved.gds``
     - ``sg13g2_buf_4`` at (188.160, 7.560) moved one site (0.48 um) east
     - fail, Activ 1.923, GatPoly 2.167, Cont 0.906 and pSD 0.748 um2
   * - ``filler.gds``
     - ``sg13g2_fill_8`` at (7.680, 7.560) removed
     - fail, Activ 4.179, GatPoly 5.229, Cont 0.205, pSD 8.448 and NWell 6.298 um2
   * - ``metal.gds``
     - a Metal2 box of 2 by 0.2 um at (1, 1) um
     - pass, Metal2.drawing 0.400 um2

Each comparison takes about 18 s. The moved cell fails with::

    FAIL base_layers: 4 of 13 base layers differ: Activ.drawing 1/0 (1.923 um2, 0 texts), GatPoly.drawing 5/0 (2.167 um2, 0 texts), Cont.drawing 6/0 (0.906 um2, 0 texts), pSD.drawing 14/0 (0.748 um2, 0 texts)

The moved cell's Metal1 and the filler's Metal1 pins differ too, and are listed as allowed. The case needs the routed top, so it runs in ``checks-bad`` and not in CI.

Spare cells
-----------

Each level gets islands of spare cells for metal-only ECOs. A spare's name begins with ``spare_``, then its island ``rNNcNN`` (row and column), then its kind and an index, for example ``spare_r02c05_nand2_0``, ``spare_r02c05_sdff_0`` or ``spare_r02c05_tielo_0``. The tie cells are ``sg13g2_tielo`` and ``sg13g2_tiehi``, and the net of ``spare_r02c05_tiehi_1`` is ``spare_r02c05_hi_1``. Every input of a spare, clock, reset, scan enable and scan input included, is tied to a tie cell of its own island, every output is left open, and the supply pins are on the supply nets. A tie cell drives at most 8 spare inputs of its own island and nothing else. A spare flop's scan input and scan enable are tied and its output is open, so it is on no scan chain. The floorplan stage writes the map ``build/flow/LEVEL/spare_cells.csv``, with the header line ``island,instance,master,x_um,y_um,orient`` and one line per spare. The position is the cell's placed origin in um with three decimals, and the orientation is given as in DEF.

``check_spare_cells.tcl`` reads a level's DEF in OpenROAD, with the map and, after an ECO, a list of the spares that the ECO used (one name a line). It prints a table of the islands with each island's origin (the lowest x and y of its cells), its count of cells and tie cells, and its cells by master, then the load count of every tie cell and the connections of every used spare. Each fault gets a line of its own:

.. list-table::
   :header-rows: 1

   * - rule
     - fails when
   * - ``spare_output``
     - an output of a spare that is not a tie cell is connected to a net
   * - ``spare_input``
     - an input of a spare is open, or on a net that is not driven by exactly one tie cell of its own island
   * - ``spare_tie``
     - a tie cell's net also reaches a design pin, a port, a spare of another island or an output, drives more than 8 spare inputs, or is not named after its tie cell
   * - ``spare_place``
     - a spare's position or orientation differs from the map
   * - ``spare_status``
     - a spare is not FIRM, LOCKED or FIXED
   * - ``spare_map``
     - a spare of the map is missing from the DEF, a ``spare_`` instance is missing from the map, or its master differs
   * - ``spare_supply``
     - a supply pin of a spare is not on a net of its own type
   * - ``spare_name``
     - a ``spare_`` instance does not read as ``spare_rNNcNN_KIND_INDEX``, or a tie cell's kind does not match its master
   * - ``spare_used``
     - a name of the used list is no spare of the DEF

A spare on the used list may drive nets and take design nets on its inputs. It is still held to its place, and its other inputs must still be tied. A DEF without any ``spare_`` instance fails, as do a missing file and a map line that does not parse. The check ends with ``PASS spare_cells`` or ``FAIL spare_cells`` and the count of faults.

``make spare-cells-part`` and ``make spare-cells-top`` run it on the final DEFs. ``SPARE_PART_DEF``, ``SPARE_PART_MAP`` and ``SPARE_PART_USED`` (``SPARE_TOP_*`` at the top) name other files. The layouts of release 1.0 have no spare cells and no map, so both targets fail on them until the floorplan places the islands.

The failure case (``spare-cells-bad``) starts from the partition's final DEF and map. While the floorplan writes no map, ``checks_spare_islands.tcl`` first adds two islands (``r02c05`` and ``r07c03``) to a copy of the DEF and writes their map. Each holds an ``sg13g2_nand2_1``, an ``sg13g2_sdfrbpq_1``, an ``sg13g2_inv_1``, an ``sg13g2_tielo`` with 7 loads and an ``sg13g2_tiehi`` on the flop's reset, placed FIRM on one row over the level's own cells, since the check reads connectivity and places but not legality. The copy must pass. ``checks_spare_copies.tcl`` then writes four copies with one fault each, and each must fail on its own rule and on no other. On release 1.0's partition they print:

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - result
   * - ``moved.def``
     - ``spare_r02c05_inv_0`` moved one site east
     - ``FAIL spare_place: spare_r02c05_inv_0 at (79.200, 98.280) N, the map says (78.720, 98.280) N``
   * - ``input_open.def``
     - ``spare_r02c05_inv_0/A`` taken off its tie net
     - ``FAIL spare_input: spare_r02c05_inv_0/A is unconnected``
   * - ``output_design.def``
     - ``spare_r02c05_inv_0/Y`` put on the design net ``_00276_``
     - ``FAIL spare_output: spare_r02c05_inv_0/Y drives _00276_``
   * - ``tie_design.def``
     - the design pin ``_23523_/A`` moved onto ``spare_r02c05_hi_1``
     - ``FAIL spare_tie: spare_r02c05_tiehi_1 on spare_r02c05_hi_1 also drives the design pin _23523_/A``

With ``spare_r02c05_inv_0`` on the used list, ``output_design.def`` passes and the check prints ``used spare_r02c05_inv_0: Y drives _00276_, A tied by spare_r02c05_tielo_0``. The whole case takes about 30 s. The check itself takes 3 s on the partition and 6 s on the top, with the same two islands added to a copy of the top's final DEF. The case needs a routed partition, so it runs in ``checks-bad`` and not in CI.

Final equivalence
-----------------

CI proves the stitched partition equal to its RTL, and the sign-off command's own RTL check leaves some compare points of both levels to random simulation. ``make signoff`` therefore also proves each level's routed netlist (``sos_part.v`` and ``sos_top.v``, written by the final stage) equal to the RTL with the equivalence checker. The top is proved with the partition as a black box, so each of the four instances is compared at its pins, as are the SRAMs.

The proof takes two steps, both of which must pass:

1. The RTL against the stitched netlist (``5_scan_stitch.v``), guided by the synthesis stages. ``scan_en`` is held at 0 and ``scan_out`` is taken off both sides, since the RTL has no chains. Glitches on clocks and resets are not looked for, because the design has two clocks, and where the RTL leaves an x (a constant x or a read past the end of an array) the netlist may hold any value.
2. The stitched netlist against the routed one, register by register under the same names, with nothing held. This step compares every port, scan ports included, so it also shows that no later stage has changed a chain.

The routed netlist is not proved straight against the RTL because repair after stitching resizes, rebuffers and swaps the pins of the fit's arithmetic, and the checker then no longer finds the synthesis stages' nets in it. That proof of the top stayed undecided on 279 points. Through the stitched netlist both steps take seconds. The figures are in ``runs/final_equivalence.rst``.

Fill cells have no pins and drop out, and antenna diodes only load a net. A spare flop has no partner and drives nothing, which the checker accepts without naming the flop, so ``equivalence_report.py`` compares the count of registers without partner with the flops named ``spare_*`` in the two netlists. It fails if a register of the stitched netlist has no partner in the routed one, or if any other register is left over. For example, a final netlist with one spare flop added after stitching must show exactly one register without partner on its side.

``equivalence-final-bad`` works on copies of the routed partition. With a tie-high and a tie-low cell, a NAND and a scan flop whose clock, reset and scan enable are tied, all named ``spare_*`` with their outputs open, the proof still passes. The same run is refused by the report script once the flop is renamed ``extra_flop_0``. Swapping the two inputs of one ``sg13g2_nand2b_1``, or moving one gate's input onto the spare NAND's output, must end in a proved difference, and a refused job or an undecided one does not count.

What is not checked yet
-----------------------

* Glitch power, since the activity comes from a run without delays.
* Metal fill after an ECO. The metals' fill datatypes count as base layers, so a GDS with new fill fails the base layer comparison.
