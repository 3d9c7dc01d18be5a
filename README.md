# Siberut-SOS

Siberut-SOS is the speed-of-sound estimator of a point-of-care ultrasound ASIC, in IHP SG13G2 at a 103 MHz core clock. Four identical correlator partitions (`sos_part`) capture one transmit of a 64-element probe and cross-correlate adjacent elements over up to 48 depth windows. The top (`sos_top`) builds each window's arrival-time profile, fits it by weighted recursive least squares, and streams average speed, local speed, zero-offset time and quality for every window. Settings reach all five levels through a serial ring on its own 25 MHz clock.

![sos_top routed: four partitions along the north side, the top's logic and SRAMs in the band along the south side](doc/pictures/sos_top_routed.png)

## Status

Release 1.3.2 is signed off at both levels, at commit caa2583. It is release 1.3.1 with the specification's clock trunk rule read in full, on release 1.3's RTL, model, bench and limits and with its outlines, floorplan, pin places, I/O budgets, supply taps and spare-cell rule. The trunk check now follows both clocks from their ports: the core clock from `clk` through the root buffer and root gates to every partition's `clk` pin, the ring clock from `ring_clk` to every partition's `ring_clk` pin, and each on inside the partition to its first clock gates. On release 1.3.1's top it fails on the ring clock's taps and the root buffers' outputs, and the layout now mends each cause: the partition's `ring_clk` pin is drawn as wide as `clk`, each ring tap drives a buffer held under its partition's pin, the ring clock's buffers are held in their rows, and the root buffers' outputs and the root gates' clock pins get the ring of blocked Metal2 (`runs/clock_trunk_roots.rst`). One `make signoff` from a fresh clone of caa2583, with the locked limits beside it, passed all 37 of its steps in 84 minutes on 15 cores, with SIGNOFF PASS for `sos_part` (29 checks) and `sos_top` (30 checks, `lock` and the power goal among them). `signoff run --release` then passed on both levels (30 and 31 checks), and `make eco-rehearsal` took the release's function-keeping change of two spare inverters through the metal-only ECO stage and every ECO check at both levels, with SIGNOFF PASS for `sos_part_eco` and `sos_top_eco` (`frozen` among their checks). Peak power at the top is 217.9 mW, 16.5 mW under the goal of 234.4 mW that `signoff/sos_top.toml` holds as a `[[goal]]` on `power_mw`. The run is recorded in `runs/release_1_3_2.rst`, its sign-off runs are `part_signoff_14` and `top_signoff_14`, and every figure below comes from them unless its row names another source. The commits after caa2583 add the run's records, pictures and this README, let the bench runs share one pass-or-fail step (5259fde), and correct the documents' statements on the sample streams' wake, the freeze, the status counters, the result latency, the all-zero transmit and the neighbor bus budget, with the runs behind them in `runs/interface_figures.rst`. They change no RTL, constraint or flow script, and the make files and check script they touch give the same commands and results. The picture above is release 1.3.2's routed top, drawn from the release run's layout (`make picture-top`), as are `doc/pictures/sos_part_routed.png` and `doc/pictures/sos_top_placed.png`.

Power at peak by level and kind (mW, slow corner, the workload between the bench's `peak_start_ns` and `peak_end_ns`), from `scripts/power_breakdown.py` on the sign-off runs' per-instance tables, whose sums equal `power_mw`:

| | release 1.2 (`top_signoff_10`) | release 1.3 (`top_signoff_12`) | release 1.3.1 (`top_signoff_13`) | release 1.3.2 (`top_signoff_14`) |
|---|---|---|---|---|
| one partition: SRAMs | 26.98 | 20.50 | 20.50 | 20.50 |
| one partition: registers (of which the history) | 22.23 (14.37) | 15.54 (8.18) | 15.55 (8.18) | 15.56 (8.19) |
| one partition: clock network | 5.85 | 4.71 | 4.71 | 4.77 |
| one partition: logic and leakage | 4.05 | 3.32 | 3.33 | 3.37 |
| one partition | 59.11 | 44.08 | 44.09 | 44.21 |
| top's own cells: SRAMs, clock, registers, logic and leakage | 0.87, 8.23, 19.66, 10.64 | 0.87, 8.34, 19.80, 10.89 | 0.87, 9.10, 19.75, 13.26 | 0.87, 8.91, 19.90, 11.37 |
| top's own cells | 39.40 | 39.90 | 42.99 | 41.05 |
| whole block | 275.83 | 216.21 | 219.36 | 217.88 |

The saving from release 1.2 comes from release 1.3's power change (3a85a0e, `runs/power_recovery.rst`): at 8 lanes the partition's window runs pair-group first, so a pass shifts only the history columns that it uses, under three clock gates, and reads only the SRAMs that hold them. Release 1.3.1's top was placed with 11% more wire than release 1.3's, and its timing repair upsized more gates (`runs/release_1_3_1.rst`). Release 1.3.2's top, synthesized again on the partition's new views, took 1.4% less placement wire and 4.4% less routed wire than 1.3.1's and draws 1.94 mW less, still 1.15 mW above release 1.3's (`runs/release_1_3_2.rst`).

| target, as the specification states it | limit | measured | source |
|---|---|---|---|
| timing at 103 MHz (`clk`) and 25 MHz (`ring_clk`), every mode, slow corner with 5% OCV, hold at the fast corner too: partition | slack at least 0 | setup +0.932 ns (func, slow), +7.204 ns (shift, slow); hold +0.097 ns (fast) | `part_signoff_14` |
| the same, top, partitions as hard blocks | slack at least 0 | setup +0.624 ns (func, slow), +4.149 ns (shift, slow); hold +0.107 ns (fast) | `top_signoff_14` |
| the same, flat across both levels, recovery and removal included | slack at least 0 | func setup +0.621 ns (slow), hold +0.079 ns (fast, the sample input `smp0_data[62]` into `u_part0`'s capture register), recovery +3.612 ns, removal +0.272 ns (fast); shift setup and recovery +2.832 ns (slow), hold +0.079 ns (fast), removal +0.238 ns (fast); neighbor bus hold margin at least 0.724 ns | `make flat-timing` in the same run, on both sign-off runs' parasitics |
| I/O budgets: sample streams 5.3 ns in, result stream 3.9 ns out, ring 16 ns of 40 | met in the slack above | met: every port budget is an input or output delay of the top's constraints in both modes | `top_signoff_14`, `sdc/sos_top.sdc` |
| static IR drop per rail at 1.25 x peak-workload power, both levels added | at most 2% | VDD 0.644%, VSS 0.658% | `make power-integrity` in the same run |
| the same, each level's share at peak | top 1.0%, partition 0.6% | top 0.477% (VDD, 5.16 mV), partition 0.053% (VSS, 0.57 mV) | both sign-off runs |
| supply EM at 1.25 x peak current, every grid wire and via, worst of each layer | at most 60% of the LEF's DC limit | top 44.2% on the Metal1 VSS pin of an `sg13g2_sdfrbpq_1`, 34.2% on the Metal1 rails, via arrays at most 5.0% (2.0% beside an SRAM); partition 12.5%, via arrays at most 1.4%. The worst row again carries far more than its cell's own current (below) | `make em-top em-part` in the same run |
| clock trunks of both clocks from their root pins: `clk` from its port through the root buffer and root gates to each partition's `clk`, `ring_clk` from its port to each partition's `ring_clk`, and inside the partition from each to its first clock gates; Metal3 or above, at least twice minimum width | every segment | partition met, 8 nets, 3,937.2 um of trunk; top met, 115 nets, 20,066.1 um of trunk. The branches to ungated registers and the top's free and band trunks are tree and are not checked. Smallest margin to the check's 2 um allowance of pin access: top `clk` +0.350 um (release 1.3.1: -0.920 um), top `ring_clk` +1.250 um (-21.330 um), partition +0.710 and +1.260 um | `make clock-trunks-top clock-trunks-part` in the same run, and `make trunk-pins` on its layouts |
| idle power: standard-cell power with no frame in flight and the ring clock running | at most 15% of full load | 2.4% (3.19 of 135.13 mW) | `make idle-power` in the same run |
| throughput: `LANES` x cycles per window | at most 9,600 | 8,936 (8 lanes x 1,117 cycles) | bench `+test=workload` |
| throughput: frame cycles less 48 windows | at most 5,600 | 5,287 (58,903 - 48 x 1,117) | bench `+test=workload` |
| throughput: fit cycles per window | at most 550 | 448 | bench `+test=workload` |
| outline: die area | partition at most 3,320,000 um2, top at most 16,420,000 um2 | 3,319,495 um2 (1,629.60 x 2,037.00 um), 16,416,111 um2 (6,785.76 x 2,419.20 um), as release 1.2 | both sign-off runs |
| partition utilization, starting and final | 52% at the start | 52.0% of synthesized cells and SRAMs at the floorplan, 58.2% routed | flow floorplan and final stages, `make floorplan-rules-part` |
| planned size: cells synthesized (placed and routed) | about 31,000 a partition and 40,000 at the top; locked settings 34,000 and 32,000, taken times 1.5 | partition 31,029 (39,916), top 39,858 (51,295), spare cells included in the placed counts | both sign-off runs |
| spare cells: an island of the fixed mix within about 150 um of every logic cell | every logic cell | partition 56 islands, 952 cells, farthest logic cell 152.2 um from an island's centre; top 129 islands, 2,193 cells, 159.7 um | `make spare-cells-part spare-cells-top` |
| peak power | at most 234.4 mW (release 1.3's goal) | 217.9 mW, of which 44.21 mW in each partition (20.50 mW of it in its SRAMs) | `top_signoff_14` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; the twelve runs under 40 s together | all pass on release 1.3's RTL; top 99.1% lines, 98.5% branches, mutants 90% (control 95%); partition 98.9% and 97.4%, 96.7% (control 70%); 32.4 s (top) and 32.5 s (partition) of processor time in the `--release` runs, and 31.6 s (top) and 30.2 s (partition) of processor time under the load of `make signoff`; the partition's control survivors 96, 100, 105, 108 and 109 are answered by own checks (below) | both sign-off runs and `part_release_7`, `top_release_7` |
| equivalence of each routed netlist with the RTL | every point proved | both levels proved through their stitched netlists, spare flops and clock gates accounted for | `make equivalence-final-part equivalence-final-top` |
| scan shift through every chain, zeros, ones and alternating | pass | pass; chains of 8,760, 8,764, 8,764, 8,764 and 513 flops at the top, 706 spare flops off the chains | `make scan-shift-part scan-shift-top` |
| control outputs known after reset | all | all, both levels | `make reset-state-part reset-state-top` |
| reset trees built by script, slew within the Liberty limit | every tree | pass at both levels; worst slew 0.458 ns against 2.507 ns | `make reset-trees-part reset-trees-top` |
| strict antenna deck on the top's GDS | no marker over 1.1 x the limit | no gate marked | `make antenna-top` |
| the flow's parasitics against sign-off's, worst 100 setup paths | at most 0.05 ns optimistic, 0.25 ns pessimistic | partition -0.034 to +0.012 ns, top -0.208 to -0.061 ns | `make parasitics-part parasitics-top` |

SRAM timing, power and supply pins come from the kit's SRAM Liberty and abstract, which are models, so every timing, power, IR and EM figure above is an estimate on them.

## Releases

| release | commit | what it holds | signed off by |
|---|---|---|---|
| 1.0 | 820b041 | both levels routed, signed off and handed over with their views | `make signoff` at 820b041, 27 of 27 steps, and `signoff run --release` on both levels (`runs/closure_signoff.rst`) |
| 1.1 | c6883af | spare cells in both levels' base layers and a metal-only ECO stage, rehearsed at both levels; the routed netlists proved equal to the RTL; the mutants that survived 1.0 answered; a shorter bench; views stamped by design files alone and built on sign-off's own extraction; larger hold margins on the port reset synchronizers in shift and on the top's result outputs; the sample-valid registers kept in the band; the partition's trunk buffers kept off the SRAM column | `make signoff` at c6883af, 33 of 35 steps, and `signoff run --release` on both levels (`runs/release_1_1.rst`) |
| 1.2 | 8407c8e | a window fitted only on 16 weighted lags or more (`runs/min_lags_16.rst`), as the RTL patch `eco/min_lags_16.patch` and the metal-only ECO `eco/min_lags_16.eco` of the top on release 1.1's base layers, which the flow rebuilds unchanged; the top's own sign-off configuration with `[frozen]`; the ECO proved equal to the patched RTL; a sparse-window bench case; clock gate assertions for the two surviving gate mutants | `make signoff` at 8407c8e, 38 of 40 steps, and `signoff run --release` on both levels (`runs/release_1_2.rst`) |
| 1.3 | efe29b0 | peak power 21.6% below release 1.2 (216.2 mW): the partition's window pair-group first at 8 lanes, so a pass shifts only the history columns it uses under three clock gates and reads only the SRAMs that hold them; release 1.2's patch folded into `rtl/`; both levels laid out anew with release 1.2's outlines, floorplan and pins; the top's ECO mends the shift mode's reset removal at the synchronizers' own pins; the ECO rehearsal's change files name register nets | `make signoff` at efe29b0, 36 of 37 steps, `signoff run --release` on both levels and the ECO rehearsal on its layouts (`runs/release_1_3.rst`) |
| 1.3.1 | cb8556e | release 1.3's RTL with the trunk rule met at its cause: every trunk buffer held with a ring of blocked Metal2 round its input pin at both levels, the top's ring clock balance buffers held in their row, both levels laid out and signed off again; own checks answer the partition's mutant survivors 96 and 105 (added after the release commit); the trunk check then followed the core clock from the root gates only | `make signoff` at cb8556e, 37 of 37 steps, `signoff run --release` on both levels and the ECO rehearsal on its layouts (`runs/release_1_3_1.rst`) |
| 1.3.2 | caa2583 | release 1.3's RTL with the trunk rule read in full: the trunk check follows both clocks from their ports at both levels, the partition's `ring_clk` pin drawn wide, the ring taps' drops held under the partitions' pins, the ring clock's buffers held in their rows and the root pins ringed, both levels laid out and signed off again; own checks answer the partition's control survivors 100, 108 and 109 | `make signoff` at caa2583, 37 of 37 steps, `signoff run --release` on both levels and the ECO rehearsal on its layouts (`runs/release_1_3_2.rst`) |

A checkout of 820b041 builds release 1.0, one of c6883af release 1.1, one of 8407c8e release 1.2 with its ECO, one of efe29b0 release 1.3, and one of cb8556e release 1.3.1. None was built again for release 1.3.2, and no commit was rewritten. A first release run of 1.1, at commit 0e418ef, passed sign-off at both levels but missed the partition's trunk rule and flat hold on `res_data`; `runs/release_1_1_fixes.rst` gives their causes and the two layout fixes. A first `make signoff` toward 1.3, at 9330d07, is recorded in `runs/power_recovery.rst`.

Changed from release 1.3.1 to 1.3.2 (`runs/release_1_3_2.rst`):

- the trunk check: it now follows both clocks from their ports, through buffers and, at the top, the root gates, to every partition's `clk` and `ring_clk` pins, and inside the partition from each port to its first clock gates. New failure cases cover a root stub on Metal2, a ring drop to `ring_clk` on Metal2, a narrow partition ring trunk and a missing `ring_clk` port, and the check of release 1.3.1 passed the first three. `make trunk-pins` names the clock of each pin. On release 1.3.1's top the extended check fails on 84.8 um below Metal3 and 13.7 um under twice the width, in the ring clock's tap drops (23 um of Metal2 to an antenna diode beside each pin), its narrow `ring_clk` pins, its taps a row off their balance buffers and its root, and at the core root buffer's output (`runs/clock_trunk_roots.rst`).
- the layout: the partition's `ring_clk` pin is 0.8 um wide like `clk`, each ring tap drives a trunk buffer held under its partition's pin with a clear column up to it, the taps, the spine's ends and the ring root are held in their rows, and the root buffers' outputs and the root gates' clock pins get the ring of blocked Metal2. Both levels were laid out and signed off again, and the top's wire fell 1.4% at placement and 4.4% routed.
- the checks: a bench of the partition alone (`tb/sos_part_tb.sv`, `make part-bench-rtl`) and assertions on the divider's reset (`tb/sos_divider_checks.sv`) make `make mutant-survivors-bad` fail on copies carrying the partition's control survivor 100, 108 or 109, and pass on the RTL (`runs/mutant_survivors_1_3_2.rst`). No proof of the three was tried.

Open or noticed in release 1.3.2. `signoff/pending` lists the two own proofs of the mutated partition copies of survivors 105 and 96, which fail (`equivalence-mutant-peak-15`, NOT-EQUIVALENT at `lag_data[0]`) or stay undecided (`equivalence-mutant-history-group-2`); both survivors are answered by `make mutant-survivors-bad` instead.

- the free and band trunks to the top's own units are tree under the rule as read, and three of their pins still leave Metal3, the free trunk buffer's output at x = 1501 um through 5.3 um of Metal2 among them (`runs/clock_trunk_roots.rst`).
- the partition's control mutant score stays 70%, since the sign-off command's own draw is unchanged. All six of its control survivors are answered by own checks that the command's bench cannot hold: 96, 100, 105, 108 and 109 by `make mutant-survivors-bad`, and 99 by the clock gate assertions.
- the top's own cells draw 1.15 mW more than in release 1.3, with 9.9% more placement wire. We did not find why release 1.3.1's placement took another course.
- `doc/integration.rst` describes the views' build time and release 1.2's ECO as they were at release 1.2.
- the interface's bound of 2,600 cycles from a window's correlation to its result, and its 12-cycle wake bound, rest on the bench's eleven runs at 8, 12, 15 and 16 lanes and on reading the RTL, not on a proof (`runs/interface_figures.rst`). In those runs the fit cost counter read 449.5 to 450.5 cycles a window, not 448, for the 14-window frames at 16 lanes, which `doc/fit.rst` does not allow for.

The top's EM check passes at 44.2%. Read again, the sign-off command's current file still puts a rail's current on a pin stub: the worst row, on the VSS pin of `u_datapath.u_fit.v0[2][25]` (an `sg13g2_sdfrbpq_1` of 2.9 uW, about 2.4 uA), carries about 81 uA. The check's grid figure for the Metal1 rails is 34.2%.

The hand-off is the views that `make views` builds at caa2583 inside `make signoff`, whose text views name that commit, the peak-workload IR and EM reports of `make power-integrity`, and the specification in `doc/`. Left to the chip are metal fill and density, which were not run, and the kit's extra DRC rules at the top, which outgrow the machine's memory on the 16.4 mm2 die (see `doc/integration.rst`).

## RTL freeze

The RTL under `rtl/` is release 1.3's. It carries release 1.2's 16-lag rule natively since f04b885 and the power change of 3a85a0e. The model, the specification and the bench are unchanged, so any later change must pass the bench bit-exact, and one that keeps the registers can be proved against the release's RTL with `make equivalence-rtl-part EQUIVALENCE_RTL_BASE=efe29b0`.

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
| `scripts/` | the project's own checks (scan shift, reset state, idle power, EM and IR reports, clock trunks and their pin access, reset trees, flat timing, parasitics against sign-off's, floorplan rules, strict antennas, boundary constraints, base layers and spare cells for metal-only ECOs) and the step runner of `make ci` and `make signoff` |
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

It builds both levels from the checkout to GDS with 4 threads, runs `signoff run --record` on `signoff/sos_part.toml` and then on `signoff/sos_top.toml`, and then runs the project's own checks four at a time: scan shift, reset state, flat timing in both modes at both corners, EM, clock trunks and reset trees at both levels, idle power, the floorplan rules, the strict antenna deck, the peak-workload IR and EM reports, the comparison of the flow's parasitics with sign-off's, the hand-off views, the equivalence of each level's routed netlist with its RTL, the spare cells of both levels, the clock gate assertions, and the failure cases that need a routed layout (reset trees, parasitics, flat timing, equivalence, spare cells, base layers and the ECO stage's change files). A level passes only on SIGNOFF PASS. The run ends with one line naming the steps passed and failed, exits non-zero on any failure, and keeps each step's log in `build/signoff_run/`. At caa2583 it took 84 minutes on 15 cores, most of it in the two sign-off runs (21 and 22 minutes) and the strict antenna deck (29 minutes).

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
