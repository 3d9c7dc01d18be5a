# Siberut-SOS

Siberut-SOS is the speed-of-sound estimator of a point-of-care ultrasound ASIC, in IHP SG13G2 at a 103 MHz core clock. Four identical correlator partitions (`sos_part`) capture one transmit of a 64-element probe and cross-correlate adjacent elements over up to 48 depth windows. The top (`sos_top`) builds each window's arrival-time profile, fits it by weighted recursive least squares, and streams average speed, local speed, zero-offset time and quality for every window. Settings reach all five levels through a serial ring on its own 25 MHz clock.

![sos_top routed: four partitions along the north side, the top's logic and SRAMs in the band along the south side](doc/pictures/sos_top_routed.png)

## Status

The block is not signed off. The partition `sos_part` gives SIGNOFF PASS. The top `sos_top` passes every check of its full sign-off run but equivalence and the RTL comparison, which stay open on a limit of the sign-off command itself: its list of scan insertions takes only ports, not the five partition pins that scan stitching rewires. In their place stand the scan shift runs through those pins and a run of both checks on a copy of the layout with the pins joined back to the ports, which passes (`runs/top_second_route.rst`). The project's own checks leave two items open: flat timing in scan shift, where `rst_n` misses its bound across the two levels, and the clock trunk rule at a few pin-access pieces. Every open item stands in `signoff/pending`. The figures below come from the layouts of commit c8a2fc2 (RTL 5c2909f, seed 7, 5 threads), recorded in `runs/top_second_route.rst`.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 8 to 16 | 8 | `runs/part_lane_count.rst` |
| lanes x cycles per window | at most 9,600 | 8,936 (8 x 1,117) | bench `+test=workload` |
| frame overhead (frame less 48 windows) | at most 5,600 cycles | 5,286 (58,902 - 48 x 1,117) | bench `+test=workload` |
| fit cost per window | at most 550 cycles | 448 | bench `+test=workload` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30, 14 of 20 | 12 of 12 runs; 99.1% lines, 98.4% branches; 26 of 30, 19 of 20 | `doc/verification.rst` |
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | partition sign-off of this pass |
| partition setup / hold slack, every mode and corner | at least 0 | +0.862 ns / +0.061 ns | partition sign-off |
| partition IR drop at peak | at most 0.6% | 0.040% | partition sign-off |
| partition supply EM at 1.25 x peak | at most 60% of the DC limit | 15.5% (Metal1 rails) | `make em-part` |
| partition cells | 34,000 (planned 17,000) | 30,736 synthesized, 37,602 placed and routed | partition sign-off |
| top sign-off | SIGNOFF PASS | OPEN: equiv and rtl, tool rows | top sign-off of this pass |
| top setup / hold slack, both modes, every corner | at least 0 | +0.212 ns setup (func, slow), +0.750 ns setup (shift, slow), +0.107 ns hold (fast) | top sign-off |
| top IR drop at peak, partitions' current included | at most 1.0% | 0.616% (VSS, 6.65 mV) | top sign-off |
| top power at peak | | 274.9 mW, of which 236.4 mW in the partitions and SRAMs | top sign-off |
| top supply EM at 1.25 x peak | at most 60% of the DC limit | 48.1% (Metal1 rails) | `make em-top` |
| top DRC (main rules), LVS, levels | clean, passed | clean (590 rules), pass, pass | top sign-off |
| top's own cells | 32,000 (planned 16,000) | 39,897 synthesized, 47,834 placed and routed | top sign-off |
| flat timing, functional mode | at least 0 | +0.213 ns setup, +0.045 ns hold, neighbor bus hold margin 0.623 ns | `make flat-timing` |
| flat timing, shift mode | at least 0 | -3.05 ns from `rst_n` into the partitions: open | `make flat-timing` |
| clock trunks on Metal3+ at twice minimum width | every segment | open: 6.1 um (top) and 23.5 um (partition) of Metal2 at pin access | `make clock-trunks-top clock-trunks-part` |
| scan shift, all chains, zeros, ones, alternating | pass | pass at both levels | `make scan-shift-part scan-shift-top` |
| control outputs known after reset | all | all 51, both levels | `make reset-state-part reset-state-top` |
| strict antenna deck on the top's GDS | no marker over 1.1 x limit | none over the limit | `make antenna-top` |
| idle power | at most 15% of full load | 2.0% (3.37 of 166.4 mW, extracted parasitics) | `make idle-power` |

SRAM timing and power come from the kit's SRAM Liberty views, which are models, so every timing and power figure above is an estimate on them.

## RTL freeze

The RTL under `rtl/` is frozen at commit 5c2909f, its last change. The layout runs of this pass called for no RTL change: their fixes are in the floorplan, scan stitching and sign-off configuration. From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit and in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `part/` (`sos_part`), `top/` (`sos_top`) |
| `model/` | bit-exact Python reference model |
| `tests/` | case generators, generated cases and model tests |
| `tb/` | self-checking top-level testbench |
| `sdc/` | constraints of each level, both modes |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing and check scripts (OpenROAD commands) |
| `scripts/` | the project's own checks (scan shift, reset state, idle power, EM, clock trunks, flat timing, floorplan rules) |
| `tools/` | synthesis script and the recipes that name the tools, with their versions and the step each runs |
| `signoff/`, `designs/` | sign-off configurations, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review, unit notes (`doc/index.rst`) |
| `runs/` | table and records of the runs that decided something |

## Building and testing

The project needs the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with NumPy and pytest, the IHP SG13G2 PDK under `$PDK_ROOT` with the flow's platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command is

    make ci

It takes the partition through global placement and scan stitching with the flow checks and the floorplan rules, proves the stitched netlist equal to the RTL, runs the model tests, runs the testbench with coverage and mutants through `signoff`, runs `signoff --early` on both levels and the own checks that need no routed layout, and ends with a line of steps passed and failed. `make route-part` and the top's back-end targets (see the Makefile) build each level to GDS. Build products go to `build/`, which is best made a link to a cache folder.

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
