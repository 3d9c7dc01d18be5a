# Siberut-SOS

Siberut-SOS is the speed-of-sound estimator of a point-of-care ultrasound ASIC, in IHP SG13G2 at a 103 MHz core clock. Four identical correlator partitions (`sos_part`) capture one transmit of a 64-element probe and cross-correlate adjacent elements over up to 48 depth windows. The top (`sos_top`) builds each window's arrival-time profile, fits it by weighted recursive least squares, and streams average speed, local speed, zero-offset time and quality for every window. Settings reach all five levels through a serial ring on its own 25 MHz clock.

![sos_top routed: four partitions along the north side, the top's logic and SRAMs in the band along the south side](doc/pictures/sos_top_routed.png)

## Status

Both levels are signed off. One `make signoff` run from a clean checkout of commit 820b041 (RTL 5c2909f, seed 7, 4 threads) rebuilt both levels to GDS, the top's two ECO rounds included, gave SIGNOFF PASS for `sos_part` (29 checks) and for `sos_top` (30 checks, with the four partitions placed as hard blocks), and passed every one of the project's own checks. `signoff/pending` is empty. The run took 81 minutes on 15 cores and is recorded in `runs/closure_signoff.rst`. Every figure below comes from that run unless its row names another.

| target, as the specification states it | limit | measured | source |
|---|---|---|---|
| timing at 103 MHz (`clk`) and 25 MHz (`ring_clk`), every mode, slow corner with 5% OCV, hold at the fast corner too: partition | slack at least 0 | setup +0.910 ns (func, slow), +7.328 ns (shift, slow); hold +0.097 ns (fast) | partition sign-off |
| the same, top, partitions as hard blocks | slack at least 0 | setup +0.606 ns (func, slow), +0.315 ns (shift, slow); hold +0.101 ns (fast) | top sign-off |
| the same, flat across both levels, recovery and removal included | slack at least 0 | func: setup +0.607 ns, hold +0.066 ns, removal +0.267 ns; shift: setup and recovery +0.567 ns, hold and removal +0.013 ns; neighbor bus hold margin at least 0.641 ns | `make flat-timing` |
| I/O budgets: sample streams 5.3 ns in, result stream 3.9 ns out, ring 16 ns of 40 | met in the slack above | met: every port budget is an input or output delay of the top's constraints in both modes | top sign-off, `sdc/sos_top.sdc` |
| static IR drop per rail at 1.25 x peak-workload power, both levels added | at most 2% | VDD 0.78%, VSS 0.82% (top 0.77% + partition 0.05%); 0.84% on VSS counting the top's drop at `u_part0`'s terminal instead of its worst cell | `make power-integrity-top` |
| the same, each level's share at peak | top 1.0%, partition 0.6% | top 0.619% (VSS, 6.69 mV), partition 0.040% (VDD, 0.43 mV) | both sign-off runs |
| supply EM at 1.25 x peak current, every grid wire and via, worst of each layer | at most 60% of the LEF's DC limit | top: Metal1 46.4% (a cell's pin; worst rail 35.6%), TopMetal2 33.2%, TopMetal1 25.3%, Metal4 17.1%, Metal5 15.9%, TopVia1 5.9%, Via1 to Via4 3.1%, TopVia2 0.5%; partition: Metal1 12.6%, Metal4 2.1%, Metal5 1.9%, Via1 to Via4 1.4%, TopVia1 1.2%; via arrays at the SRAM strip ends at most 2.2% | `make em-top em-part` |
| clock trunks from the root to each partition's `clk` and on to its first gating level, Metal3 or above, at least twice minimum width | every segment | met at both levels: nothing below Metal3 or under twice the width (top 13,591 um of trunk, partition 4,094 um) | `make clock-trunks-top clock-trunks-part` |
| idle power: standard-cell power with no frame in flight and the ring clock running | at most 15% of full load | 2.1% (3.57 of 166.9 mW) | `make idle-power` |
| throughput: `LANES` x cycles per window | at most 9,600 | 8,936 (8 lanes x 1,117 cycles) | bench `+test=workload` |
| throughput: frame cycles less 48 windows | at most 5,600 | 5,286 (58,902 - 48 x 1,117) | bench `+test=workload` |
| throughput: fit cycles per window | at most 550 | 448 | bench `+test=workload` |
| outline: die area | partition at most 3,320,000 um2, top at most 16,420,000 um2 | 3,319,495 um2 (1,629.60 x 2,037.00 um), 16,416,111 um2 (6,785.76 x 2,419.20 um) | both sign-off runs |
| partition utilization, starting and final | 52% at the start | 51.9% at the floorplan, 57.4% routed (cells and SRAMs over the core) | flow floorplan and final stages |
| planned size: cells synthesized (placed and routed) | about 31,000 a partition and 40,000 at the top; locked settings 34,000 and 32,000, taken times 1.5 | partition 30,736 (38,176), top 39,759 (48,821) | both sign-off runs |
| peak power | | 275.5 mW, of which 59.0 mW in each partition (27.0 mW of it in its SRAMs) | top sign-off |
| bench, coverage, mutants | all runs pass; 90% lines and branches | all pass; top 99.1% lines, 98.4% branches, mutants 86.7% (control 95.0%) | top sign-off |
| scan shift through every chain, zeros, ones and alternating | pass | pass; chains of 8,744, 8,756, 8,752, 8,752 and 513 flops at the top | `make scan-shift-part scan-shift-top` |
| control outputs known after reset | all | all, both levels | `make reset-state-part reset-state-top` |
| reset trees built by script, slew within the Liberty limit | every tree | pass at both levels; worst slew 0.424 ns against 2.507 ns; the core tree reaches the top's registers in 2.40 to 4.35 ns and the partition's in 0.79 to 2.10 ns | `make reset-trees-part reset-trees-top` |
| strict antenna deck on the top's GDS | no marker over 1.1 x the limit | no gate marked | `make antenna-top` |
| the flow's parasitics against sign-off's, worst 100 setup paths | at most 0.05 ns optimistic, 0.25 ns pessimistic | partition -0.021 to +0.024 ns, top -0.182 to -0.099 ns (the flow reads the top slightly pessimistic) | `make parasitics-part parasitics-top` |

SRAM timing, power and supply pins come from the kit's SRAM Liberty and abstract, which are models, so every timing, power, IR and EM figure above is an estimate on them.

## Release 1.0

Release 1.0 is commit 820b041. From a clean checkout of that commit, `make signoff` passed all 27 steps, and `signoff run --release` then gave SIGNOFF PASS on `sos_part` (30 checks) and on `sos_top` (31 checks) with nothing open (`runs/closure_signoff.rst`). The commits after it change this README, the integration notes, the pictures, the run records and the step runner `scripts/run_ci.sh`, which now starts a waiting check as soon as any running one ends instead of after the oldest. They also merge repeated code in `flow/clock_procs.tcl` and `flow/load.tcl`, which leaves both levels' DEFs and netlists byte-identical to the release's at 4 threads (`runs/flow_cleanup.rst`), and change how `make views` stamps the views and where it takes their parasitics inside `make signoff` (`runs/view_stamps.rst`). The RTL and constraints of the release are as at 820b041. The hand-off is the views that `make views` builds at that commit, the peak-workload IR and EM reports of `make power-integrity`, and the specification in `doc/`. Left to the chip are metal fill and density, which were not run, and the kit's extra DRC rules at the top, which outgrow the machine's memory on the 16.4 mm2 die (see `doc/integration.rst`).

## RTL freeze

The RTL under `rtl/` is frozen at commit 5c2909f, its last change. No layout run since then has called for an RTL change: the fixes are in the floorplan, scan stitching, reset and clock trees, parasitics, constraints and sign-off configuration. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit and in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `part/` (`sos_part`), `top/` (`sos_top`) |
| `model/` | bit-exact Python reference model |
| `tests/` | case generators, generated cases and model tests |
| `tb/` | self-checking top-level testbench |
| `sdc/` | constraints of each level, both modes |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing and check scripts (OpenROAD commands) |
| `scripts/` | the project's own checks (scan shift, reset state, idle power, EM and IR reports, clock trunks, reset trees, flat timing, parasitics against sign-off's, floorplan rules, strict antennas, boundary constraints) and the step runner of `make ci` and `make signoff` |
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

It builds both levels from the checkout to GDS with 4 threads, runs `signoff run --record` on `signoff/sos_part.toml` and then on `signoff/sos_top.toml`, and then runs the project's own checks four at a time: scan shift, reset state, flat timing in both modes at both corners, EM, clock trunks and reset trees at both levels, idle power, the floorplan rules, the strict antenna deck, the peak-workload IR and EM reports, the comparison of the flow's parasitics with sign-off's, the hand-off views, and the failure cases that need a routed layout. A level passes only on SIGNOFF PASS. The run ends with one line naming the steps passed and failed, exits non-zero on any failure, and keeps each step's log in `build/signoff_run/`. It took 81 minutes on 15 cores at commit 820b041, most of it in the two sign-off runs (18 and 22 minutes) and the strict antenna deck (27 minutes).

The peak-workload IR and EM reports of both levels, with a drop map of each, are written to `build/power_integrity/` by

    make power-integrity

The hand-off views of both levels are built from their final databases with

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
