# Siberut-SOS

Siberut-SOS is the speed-of-sound estimator of a point-of-care ultrasound ASIC, in IHP SG13G2 at a 103 MHz core clock. Four identical correlator partitions (`sos_part`) capture one transmit of a 64-element probe and cross-correlate adjacent elements over up to 48 depth windows. The top (`sos_top`) builds each window's arrival-time profile, fits it by weighted recursive least squares, and streams average speed, local speed, zero-offset time and quality for every window. Settings reach all five levels through a serial ring on its own 25 MHz clock.

![sos_top routed: four partitions along the north side, the top's logic and SRAMs in the band along the south side](doc/pictures/sos_top_routed.png)

## Status

The block is not signed off. The partition `sos_part` gives SIGNOFF PASS on its own. The top `sos_top` is routed to GDS; its first full sign-off run and a later run of the layout and timing checks leave the items in `signoff/pending` open. The RTL is not frozen yet.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 8 to 16 | 8 | `runs/part_lane_count.rst` |
| lanes x cycles per window | at most 9,600 | 8,936 (8 x 1,117) | bench `+test=workload`, commit 5c2909f |
| frame overhead (frame less 48 windows) | at most 5,600 cycles | 5,286 (58,902 - 48 x 1,117) | bench `+test=workload`, commit 5c2909f |
| fit cost per window | at most 550 cycles | 448 | bench `+test=workload`, commit 5c2909f |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30, 14 of 20 | 12 of 12 runs; 99.1% lines, 98.4% branches; 26 of 30, 19 of 20 | `doc/verification.rst` |
| partition sign-off | SIGNOFF PASS | PASS | `runs/part_first_signoff.rst` |
| partition setup / hold slack, every mode and corner | at least 0 | +0.554 ns (func, slow) / +0.082 ns (fast) | partition sign-off |
| partition IR drop at peak | at most 0.6% | 0.039% | partition sign-off |
| partition supply EM at 1.25 x peak | at most 60% of the DC limit | 14.8% (Metal1 rails) | `make em-part` on the partition sign-off run |
| partition clock trunks on Metal3+ at twice minimum width | every trunk segment | met (4,375 um to 8 gates) | `make clock-trunks-part` |
| partition cells | 34,000 (planned 17,000) | 30,736 synthesized, 37,783 placed | partition sign-off |
| top's own cells | 32,000 (planned 16,000) | 40,154 synthesized | `runs/top_first_synthesis.rst` |
| top setup / hold slack, functional mode | at least 0 | +0.334 ns (slow) / +0.029 ns (fast) | run top_route_3, RTL 5c2909f, `runs/top_first_route.rst` |
| top slack, shift mode | at least 0 | -1.479 ns (rst_n through the reset bypass): open | run top_route_3 |
| top IR drop at peak | at most 1.0% | 0.383% | run top_route_3 |
| top supply EM at 1.25 x peak | at most 60% of the DC limit | 48% | `make em-top` on run top_route_3 |
| top clock trunks on Metal3+ at twice minimum width | every trunk segment | fails on 11.3 um of taper at a partition `clk` pin: open | `make clock-trunks-top` |
| top DRC, levels, equivalence | clean, passed | open: no DRC verdict, see `signoff/pending` | first top sign-off |
| idle power | at most 15% of full load | 1.7% (estimate: placed top, no parasitics) | `make idle-power` |

Figures marked as estimates rest on a layout without parasitics. SRAM timing and power come from the kit's SRAM Liberty views, which are models.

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
