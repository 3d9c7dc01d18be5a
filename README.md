# Siberut-SOS

Siberut-SOS is the speed-of-sound estimator of a point-of-care ultrasound ASIC, in IHP SG13G2 at a 103 MHz core clock. Four identical correlator partitions (`sos_part`) capture one transmit of a 64-element probe and cross-correlate adjacent elements over up to 48 depth windows. The top (`sos_top`) builds each window's arrival-time profile, fits it by weighted recursive least squares, and streams average speed, local speed, zero-offset time and quality for every window. Settings reach all five levels through a serial ring on its own 25 MHz clock.

![sos_top routed: four partitions along the north side, the top's logic and SRAMs in the band along the south side](doc/pictures/sos_top_routed.png)

## Status

Main is on its way to release 1.3, a power recovery for the next tape-out with the function, clocks, outlines and limits unchanged. Release 1.3 is not declared yet. Release 1.2's RTL patch is now part of `rtl/` (f04b885), and both levels are laid out again from it. The one power change so far (3a85a0e) runs the partition's window pair-group first at 8 lanes, so that a pass shifts only the history columns that it uses and reads only the SRAMs that hold them (`runs/power_recovery.rst`, with where release 1.2's power went in `runs/power_breakdown.rst`). One `make signoff` from a fresh clone of 9330d07 gave SIGNOFF PASS for `sos_part` (29 checks) and `sos_top` (30 checks), with a peak power of 217.7 mW at the top against release 1.2's 275.8 mW and the goal of 234.4 mW (`[[goal]]` on `power_mw` in `signoff/sos_top.toml`). Each partition fell from 59.11 to 44.23 mW, its SRAMs from 27.00 to 20.52 mW. Of that run's own checks, `em-top` and `power-integrity-top` fail on the same kind of row of the sign-off command's current file as in release 1.2 and stay `tool:` rows, `parasitics-top` misses its bound by 5 ps, and `eco-bad` failed on a stale net name, now mended. The other 33 of the run's 37 steps passed, the strict antenna deck among them (`runs/power_recovery.rst`). Still to come for the release are `signoff run --release`, the ECO rehearsal on the new layouts, the pictures and the views of a release run. The table below is release 1.2's.

Release 1.2 is signed off at both levels. It fits a window only on 16 weighted lags or more, where release 1.1 fitted it on 3, and makes that change as a metal-only ECO of the top on release 1.1's base layers: one spare NOR2 and two moved pins, with the partition unchanged. One `make signoff` run from a clean checkout of commit 8407c8e (RTL 5c2909f with `eco/min_lags_16.patch`, seed 7, 4 threads) rebuilt release 1.1's layout of both levels, made the ECO, gave SIGNOFF PASS for `sos_part` (28 checks) and for the ECO's top with `signoff/sos_top_min_lags_16.toml` (30 checks, `frozen` against release 1.1's DEF among them, with the four partitions placed as hard blocks), and passed 38 of its 40 steps in 73 minutes on 15 cores. `signoff run --release` then passed on both levels with no sign-off check open. The two steps that failed are the top's EM check and the IR and EM report that contains it, on the same row of the sign-off command's current file as in release 1.1, whose current the layout cannot carry. They stay open as `tool:` rows of `signoff/pending`, with the check's own grid figure standing in (below). The run is recorded in `runs/release_1_2.rst`, its sign-off runs are `part_signoff_10` and `top_signoff_10`, and every figure below comes from them unless its row names another source. The rebuilt base equals the build of c6883af on every layer at both levels, so the layout figures of release 1.1 hold for it. Inside `make signoff` the `lock` check had nothing to compare, since the clone's folder had no locked limits beside it; `signoff lock` in the same clone and both `--release` runs checked it and passed. The picture above is release 1.1's routed top (`make picture-top`), which release 1.2's one spare and 8 rerouted nets do not change at this scale; it was not drawn again.

| target, as the specification states it | limit | measured | source |
|---|---|---|---|
| timing at 103 MHz (`clk`) and 25 MHz (`ring_clk`), every mode, slow corner with 5% OCV, hold at the fast corner too: partition | slack at least 0 | setup +0.871 ns (func, slow), +6.889 ns (shift, slow); hold +0.097 ns (fast) | `part_signoff_10` |
| the same, top, partitions as hard blocks | slack at least 0 | setup +0.425 ns (func, slow), +0.159 ns (shift, slow, the recovery bound from `rst_n` into the ring domain); hold +0.102 ns (fast) | `top_signoff_10` |
| the same, flat across both levels, recovery and removal included | slack at least 0 | func setup +0.424 ns (slow), hold +0.064 ns (fast), removal +0.143 ns (fast); shift setup and recovery +0.402 ns (slow), hold +0.064 ns (fast), removal +0.116 ns (fast); neighbor bus hold margin at least 0.631 ns | `make flat-timing` in the same run, on both sign-off runs' parasitics |
| I/O budgets: sample streams 5.3 ns in, result stream 3.9 ns out, ring 16 ns of 40 | met in the slack above | met: every port budget is an input or output delay of the top's constraints in both modes | `top_signoff_10`, `sdc/sos_top.sdc` |
| static IR drop per rail at 1.25 x peak-workload power, both levels added | at most 2% | VDD 0.793%, VSS 0.829% (top 0.766% + partition 0.062%); 0.871% on VSS counting the top's drop at `u_part0`'s terminal instead of its worst cell | `make power-integrity` in the same run |
| the same, each level's share at peak | top 1.0%, partition 0.6% | top 0.613% (VSS, 6.62 mV), partition 0.055% (VDD, 0.60 mV) | both sign-off runs |
| supply EM at 1.25 x peak current, every grid wire and via, worst of each layer | at most 60% of the LEF's DC limit | grid: top Metal1 rails 42.2%, TopMetal2 33.4%, TopMetal1 11.4% (25.4% on `u_part2`'s pin), Metal5 15.8% (Metal4 17.0% on an SRAM's pin), TopVia1 6.0%, Via1 to Via4 3.5%, TopVia2 0.5%; partition Metal1 rails 12.9%, Metal5 1.9%, Via1 to Via4 1.5%, TopVia1 1.2%; via arrays beside the SRAMs at most 2.3% (top) and 1.5% (partition). **The check fails at the top** on one row of the sign-off command's current file, 60.5% on the pin stub of an `sg13g2_nand2_1`, which the file's own currents show to be misplaced (open, below) | `make em-top em-part` in the same run |
| clock trunks from the root to each partition's `clk` and on to its first gating level, Metal3 or above, at least twice minimum width | every segment | met: top 13,622.6 um of trunk, partition 3,640.5 um, nothing below Metal3 or under twice the minimum width | `make clock-trunks-top clock-trunks-part` |
| idle power: standard-cell power with no frame in flight and the ring clock running | at most 15% of full load | 2.1% (3.49 of 167.2 mW) | `make idle-power` in the same run |
| throughput: `LANES` x cycles per window | at most 9,600 | 8,936 (8 lanes x 1,117 cycles) | bench `+test=workload` |
| throughput: frame cycles less 48 windows | at most 5,600 | 5,287 (58,903 - 48 x 1,117) | bench `+test=workload` |
| throughput: fit cycles per window | at most 550 | 448 | bench `+test=workload` |
| outline: die area | partition at most 3,320,000 um2, top at most 16,420,000 um2 | 3,319,495 um2 (1,629.60 x 2,037.00 um), 16,416,111 um2 (6,785.76 x 2,419.20 um) | both sign-off runs |
| partition utilization, starting and final | 52% at the start | 51.9% of synthesized cells and SRAMs at the floorplan (54.3% with the tie and spare cells that the floorplan adds), 58.1% routed | flow floorplan and final stages |
| planned size: cells synthesized (placed and routed) | about 31,000 a partition and 40,000 at the top; locked settings 34,000 and 32,000, taken times 1.5 | partition 30,736 (39,449), top 39,879 (51,046), spare cells included in the placed counts | both sign-off runs |
| spare cells: an island of the fixed mix within about 150 um of every logic cell | every logic cell | partition 56 islands, 952 cells, farthest logic cell 154.7 um from an island's centre; top 129 islands, 2,193 cells, 159.7 um, one NOR2 (`spare_r01c20_nor2_0`) used by release 1.2's ECO | `make spare-cells-part spare-cells-top` |
| peak power | | 275.8 mW, of which 59.11 mW in each partition (27.0 mW of it in its SRAMs) | `top_signoff_10` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; the twelve runs under 40 s together | all pass on the patched RTL, the sparse-window case included; top 99.1% lines, 98.5% branches, mutants 27 of 30 (control 19 of 20); partition 98.9% and 97.3%, 29 of 30 (16 of 20); 26.4 s (top) and 24.4 s (partition) of processor time; the two clock gate mutants that survive the draws are caught by `make clock-gates-bad` | both sign-off runs |
| equivalence of each routed netlist with the RTL | every point proved | release 1.1's layout proved through the stitched netlist, spare flops and clock gates accounted for; the ECO's top proved equal to the patched RTL through its synthesized netlist, and different from release 1.1's RTL at `u_datapath.u_profile.win_few` alone | `make equivalence-final-part equivalence-final-top release-equivalence` |
| scan shift through every chain, zeros, ones and alternating | pass | pass; chains of 8,744, 8,756, 8,752, 8,752 and 513 flops at the top, 706 spare flops off the chains | `make scan-shift-part scan-shift-top` |
| control outputs known after reset | all | all, both levels | `make reset-state-part reset-state-top` |
| reset trees built by script, slew within the Liberty limit | every tree | pass at both levels; worst slew 0.425 ns against 2.507 ns; the core tree reaches the top's registers in 0.77 to 4.48 ns and the partition's in 1.11 to 2.33 ns | `make reset-trees-part reset-trees-top` |
| strict antenna deck on the top's GDS | no marker over 1.1 x the limit | no gate marked | `make antenna-top` |
| the flow's parasitics against sign-off's, worst 100 setup paths | at most 0.05 ns optimistic, 0.25 ns pessimistic | partition -0.019 to +0.015 ns, top -0.152 to -0.096 ns | `make parasitics-part parasitics-top` |

SRAM timing, power and supply pins come from the kit's SRAM Liberty and abstract, which are models, so every timing, power, IR and EM figure above is an estimate on them.

## Releases

| release | commit | what it holds | signed off by |
|---|---|---|---|
| 1.0 | 820b041 | both levels routed, signed off and handed over with their views | `make signoff` at 820b041, 27 of 27 steps, and `signoff run --release` on both levels (`runs/closure_signoff.rst`) |
| 1.1 | c6883af | spare cells in both levels' base layers and a metal-only ECO stage, rehearsed at both levels; the routed netlists proved equal to the RTL; the mutants that survived 1.0 answered; a shorter bench; views stamped by design files alone and built on sign-off's own extraction; larger hold margins on the port reset synchronizers in shift and on the top's result outputs; the sample-valid registers kept in the band; the partition's trunk buffers kept off the SRAM column | `make signoff` at c6883af, 33 of 35 steps, and `signoff run --release` on both levels (`runs/release_1_1.rst`) |
| 1.2 | 8407c8e | a window fitted only on 16 weighted lags or more (`runs/min_lags_16.rst`), as the RTL patch `eco/min_lags_16.patch` and the metal-only ECO `eco/min_lags_16.eco` of the top on release 1.1's base layers, which the flow rebuilds unchanged; the top's own sign-off configuration with `[frozen]`; the ECO proved equal to the patched RTL; a sparse-window bench case; clock gate assertions for the two surviving gate mutants | `make signoff` at 8407c8e, 38 of 40 steps, and `signoff run --release` on both levels (`runs/release_1_2.rst`) |

A checkout of 820b041 still builds release 1.0 and one of c6883af release 1.1. Neither was built again for release 1.2, and no commit was rewritten. A first release run of 1.1, at commit 0e418ef, passed sign-off at both levels but missed the partition's trunk rule and flat hold on `res_data`; `runs/release_1_1_fixes.rst` gives their causes and the two layout fixes. Main has moved on from 8407c8e toward release 1.3, with new RTL, constraints and flow scripts, and a checkout of 8407c8e still builds release 1.2 with its ECO.

Changed from release 1.1 to 1.2:

- the rule: the model, the specification and the interface document give 16 weighted lags, and the bench's `case_settings` run adds the generated case `sparse`, which fails on release 1.1's RTL and passes on the patched one (`runs/min_lags_16.rst`);
- the patch: `win_few <= weighted < 6'd16` in `top_profile.sv`, applied by make to a copy, while `rtl/` stays release 1.1's;
- the metal: `spare_r01c20_nor2_0` at (5,069.76, 302.40) um takes `NOR(weighted[4], weighted[5])`, and the B pins of the AOI22 `_68785_` in front of `win_few`'s register move to the load enable and to that gate; 8 nets are routed again, the longest 175.9 um;
- the base: no instance, fill cell or base layer changed, and the partition's layout and views are release 1.1's.

Open in release 1.2, as `tool:` rows of `signoff/pending` with the evidence in `runs/release_1_1.rst` and `runs/release_1_2.rst`:

- the top's EM check (`make em-top`) and the IR and EM report that contains it (`make power-integrity-top`) fail at 60.5% against 60%, on the row of the sign-off command's current file that runs from the pin stub of `_52979_` (an `sg13g2_nand2_1` of 5.9 nW) to its rail with 125.9 uA. Only the cell's own current can flow in that stub, and the file's rows do not add up at their nodes (along the same rail, rows of 128.7, 1.3 and 128.7 uA follow each other with nothing else at the nodes between them), so a row's current cannot be pinned to its shape. Standing in is the check's own grid figure: the largest current of any Metal1 row held to the 0.44 um rail is 42.2% of the limit. The worst via array is at 6.0%, read from the same file. The check and its verdict are unchanged. The item was tried again with the same sign-off command (1.6d) on release 1.1's layout (`top_ir_retry_1`), where the current files were byte for byte the same, and read again on release 1.2's ECO layout, where the same rows carry the same currents and the check reads 60.5% and 42.2% again.

The hand-off is the views that `make views` builds at 8407c8e inside `make signoff`, the top's from the ECO's database, the peak-workload IR and EM reports of `make power-integrity`, and the specification in `doc/`. Left to the chip are metal fill and density, which were not run, and the kit's extra DRC rules at the top, which outgrow the machine's memory on the 16.4 mm2 die (see `doc/integration.rst`).

## RTL freeze

The RTL under `rtl/` carries release 1.2's 16-lag rule natively since f04b885, and it changes for release 1.3's power recovery, each change with its reason from `runs/power_breakdown.rst` and its saving in `runs/power_recovery.rst`. The model, the specification and the bench are unchanged, so every change must pass the bench bit-exact.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `part/` (`sos_part`), `top/` (`sos_top`) |
| `model/` | bit-exact Python reference model |
| `tests/` | case generators, generated cases and model tests |
| `tb/` | self-checking top-level testbench |
| `sdc/` | constraints of each level, both modes |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing, metal-only ECO and check scripts (OpenROAD commands) |
| `eco/` | change files of the metal-only ECO rehearsal at each level |
| `scripts/` | the project's own checks (scan shift, reset state, idle power, EM and IR reports, clock trunks, reset trees, flat timing, parasitics against sign-off's, floorplan rules, strict antennas, boundary constraints, base layers and spare cells for metal-only ECOs) and the step runner of `make ci` and `make signoff` |
| `tools/` | synthesis script and the recipes that name the tools, with their versions and the step each runs |
| `signoff/`, `designs/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, unit notes (`doc/index.rst`) |
| `runs/` | table and records of the runs that decided something |

## Building and testing

The project needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with NumPy and pytest, the IHP SG13G2 PDK under `$PDK_ROOT` with the flow's platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command is

    make ci

It takes the partition through global placement and scan stitching with the flow checks and the floorplan rules, proves the stitched netlist equal to the RTL, runs the model tests, runs the testbench with coverage and mutants through `signoff`, runs `signoff --early` on both levels and the own checks that need no routed layout, and ends with a line of steps passed and failed. `make route-part` and `make route-top` build each level to GDS. Build products go to `build/`, which is best made a link to a cache folder.

The full sign-off, outside CI, is

    make signoff

It builds both levels from the checkout to GDS with 4 threads, runs `signoff run --record` on `signoff/sos_part.toml` and then on `signoff/sos_top.toml`, and then runs the project's own checks four at a time: scan shift, reset state, flat timing in both modes at both corners, EM, clock trunks and reset trees at both levels, idle power, the floorplan rules, the strict antenna deck, the peak-workload IR and EM reports, the comparison of the flow's parasitics with sign-off's, the hand-off views, the equivalence of each level's routed netlist with its RTL, the spare cells of both levels, the clock gate assertions, and the failure cases that need a routed layout (reset trees, parasitics, flat timing, equivalence, spare cells, base layers and the ECO stage's change files). A level passes only on SIGNOFF PASS. The run ends with one line naming the steps passed and failed, exits non-zero on any failure, and keeps each step's log in `build/signoff_run/`. At 8407c8e, with release 1.2's ECO in it, it took 73 minutes on 15 cores, most of it in the two sign-off runs (19 and 18 minutes) and the strict antenna deck (22 minutes).

A metal-only ECO goes onto a level's final database with

    make eco-part ECO_CHANGE=eco/NAME.eco
    make eco-top ECO_CHANGE=eco/NAME.eco

which map each new gate of the change file onto the nearest free spare cell of its function, reroute only the changed nets, and write the ECO's database, DEF, netlists, GDS and the spares used to `build/eco/LEVEL`. `make eco-equivalence-part`, `eco-checks-part` (base layers against the released GDS, and the spare cells) and `eco-signoff-part` check it, with the `-top` targets for the top, and `make eco-rehearsal` runs the release's rehearsal at both levels. `doc/integration.rst` describes the change file, release 1.2's ECO and the hand-back.

The peak-workload IR and EM reports of both levels, with a drop map of each, are written to `build/power_integrity/` by

    make power-integrity

The hand-off views of both levels are built from their final databases (the top's in `TOP_FINAL`, which an ECO's may replace) with

    make THREADS=4 views

which takes about four minutes and fails if a level's final database is missing. Each level's views go to `build/views/sos_part` or `build/views/sos_top` (`NAME` below), and every text view names the commit it was made from. `doc/integration.rst` says how they are made.

| view | files |
|---|---|
| layout | `NAME.gds` |
| abstract | `NAME.lef` |
| timing models | `NAME_slow.lib`, `NAME_typ.lib`, `NAME_fast.lib` |
| netlists | `NAME.v`, and `NAME_supply.v` with supply pins |
| parasitics from sign-off's extraction | `NAME_slow.spef`, `NAME_typ.spef`, `NAME_fast.spef` |
| boundary constraints | `NAME_func.sdc`, `NAME_shift.sdc` |
