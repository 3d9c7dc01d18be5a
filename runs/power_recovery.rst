Peak power recovery for release 1.3
===================================

Release 1.2 takes 275.8 mW at the peak of the workload, and ``runs/power_breakdown.rst`` shows where: four partitions take 85.7% of it, their SRAMs 107.9 mW and their history registers 57.5 mW. Release 1.3 lays both levels out again from RTL that does the same work for less, and its target is 234.4 mW, 15% below release 1.2.

The base
--------

Release 1.2's patch (``win_few <= weighted < 6'd16`` in ``top_profile.sv``) is now part of ``rtl/`` (commit f04b885), and the file equals the patched copy that release 1.2's make built. The release 1.2 ECO, its sign-off configuration and the paired ECO equivalence went with it, since a checkout of 8407c8e still builds them. Both levels are laid out from ``rtl/`` and signed off with ``signoff/sos_part.toml`` and ``signoff/sos_top.toml``.

Change 1: only the columns that a pass uses
-------------------------------------------

A window has 34 passes of 32 cycles at 8 lanes, and each pass works on 8 pairs at one lag. In release 1.2 the jobs ran lag-major, so even passes used elements 0 to 8 and odd passes elements 8 to 16, yet every pass read all four SRAMs and shifted all 17 columns of the history. At 8 lanes the jobs now run pair-group first: passes 0 to 16 take pairs 0 to 7 at lags -8 to +8, and passes 17 to 33 pairs 8 to 15. Each pair still meets its lags in rising order, one a pass, so the peak trackers see the same sequence as before.

The history keeps its rows from one pass to the next, so a column must have shifted through the pass before any pass that uses it. A pass of 31 reads renews all 17 rows of a column, so shifting in the pass before is enough. The history's columns are clocked in three groups by their own gates (elements 0 to 7, element 8, elements 9 to 16). The first group shifts in the fill and passes 0 to 16, the last in passes 16 to 33, and element 8 throughout. An SRAM is read only when a group that it holds shifts, so ``u_mem1`` is idle in passes 17 to 33 and ``u_mem3`` in the fill and passes 0 to 15. ``u_mem0`` is read in every pass, since its element 0 is the western neighbor's element 16. The energy squarer took element ``p`` in pass ``p``, and now takes elements 0 to 8 in passes 0 to 8 and elements 9 to 16 in passes 17 to 24, where their columns are current. Every mask comes from the job order in ``sos_pkg`` at elaboration, and any lane count other than 8 keeps the lag-major order with every group shifting.

The change restructures state (which job each lane's accumulator holds in a pass, and when each energy is taken), so registers do not correspond with release 1.2 and no equivalence proof was tried. The evidence is the locked bench, which passes all 16 of its items on the new RTL in 30 s of processor time (``signoff run signoff/sos_top.toml --only design,bench``) with the same window, frame and fit cycle counts as release 1.2 (1,117, 58,903 and 448).

A first version computed the job order inside ``always_comb`` loops, and the simulator evaluated those functions at run time: the bench took 3,495 s. The orders are now constant tables built by functions into local parameters, and the bench is back to 30 s.

Sign-off's power step on the partition's first routed layout of the change (run ``part_power_1``, ``signoff run signoff/sos_part.toml --only power``, same workload, window and slow corner as ``part_signoff_10``), split as in ``runs/power_breakdown.rst``:

==================  ===========  ===========
partition (mW)      release 1.2  change 1
==================  ===========  ===========
SRAMs               27.00        20.52
registers           22.25        15.58
of which history    14.38        8.20
clock network       5.85         4.77
combinational       4.01         3.37
total               59.11        44.23
==================  ===========  ===========

``u_mem1`` and ``u_mem3`` fall from 6.75 to 3.46 and 3.56 mW each, and ``u_mem0`` and ``u_mem2`` stay at 6.75 mW. The partition's synthesis grew by 51 cells (30,791 against 30,740), and its starting utilization stays at 51.9%. That layout was made from the commit before the job order became constant tables, whose logic is the same. Across four partitions the change takes 59.5 mW off the top's figure, which puts the estimate at 216.3 mW against the goal of 234.4 mW. The figure was measured on the routed layout and not at placement, because the sign-off command's power step needs a routed layout, and the flow stages to GDS took 11 minutes for both levels.

Both levels at commit 9330d07
-----------------------------

``make signoff`` ran from a fresh clone of 9330d07 (change 1 with its constant tables, and the top's ``[[goal]]`` of 234.4 mW on ``power_mw``) with an empty build folder at 4 threads. The layouts of both levels took 11 minutes. Sign-off gave SIGNOFF PASS for ``sos_part`` (29 checks, 23 minutes) and for ``sos_top`` (30 checks, 20 minutes, the power goal among its 7 goals). The top's ``power_mw`` is 217.7 mW, 21.1% below release 1.2. The verdicts, as the run printed them::

    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sos_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    FAIL em: worst 62.6% of the DC limit on Metal1 at 1.25 times the measured current, limit 60%
    FAIL parasitics: 100 paths, extraction against sign-off's, from -0.197 to +0.055 ns, mean -0.131 ns, mean size 0.132 ns, bounds -0.250 and +0.050 ns
    33 passed, 4 failed

By level and kind, from ``scripts/power_breakdown.py`` on the two runs' per-instance tables, whose sums equal ``power_mw`` at both levels:

===================  ===========  ===========  ==========
mW                   release 1.2  9330d07      change
===================  ===========  ===========  ==========
partition SRAMs      26.98        20.50        -6.48
partition registers  22.23        15.55        -6.68
partition clock      5.85         4.77         -1.08
partition logic      3.99         3.35         -0.64
one partition        59.11        44.23        -14.88
four partitions      236.43       176.92       -59.51
top's own cells      39.40        40.79        +1.39
top's SRAMs          0.87         0.87         0.00
whole block          275.83       217.71       -58.12
===================  ===========  ===========  ==========

The top's own cells rose by 1.39 mW. Its RTL differs from release 1.2's layout only by the folded 16-lag rule, and release 1.2's figure was measured on release 1.1's layout with the ECO, so the top was synthesized and laid out afresh (39,934 synthesized cells against 39,879, 51,876 placed against 51,046). We did not look for the cells behind the difference. Slack at the slow corner is +0.942 ns in the partition and +0.154 ns at the top, hold +0.095 and +0.103 ns at the fast corner, the partition's final utilization 58.1%, and static IR drop 0.056% and 0.499% of each level alone.

The project's own checks in the same run passed, apart from four. Flat timing, scan shift, reset state and reset trees, clock trunks at both levels, the floorplan rules, the clock gate assertions, the equivalence of both routed netlists with the RTL, the spare cells, the views and the failure cases passed. Idle power is 2.7% of full load (3.60 of 135.15 mW). Static IR drop of both levels added at 1.25 times peak is 0.642% on VDD and 0.694% on VSS. The four that failed:

- ``em-top`` and ``power-integrity-top`` read 62.6% on the Metal1 pin stub of ``_67416_``, an ``sg13g2_a21o_1`` of 55.8 nW, whose row in the sign-off command's current file carries 80.08 uA. Along the VSS rail at y = 158.76 um the row that ends at x = 1815.685 um carries 0.30 uA and the next one 80.08 uA, with nothing else at the node between them. That is the same reading as on release 1.2's layout, so both stay ``tool:`` rows. The largest current on any Metal1 row held to the rail is 38.4% of the limit.
- ``parasitics-top``: the most optimistic of the worst 100 setup paths, ``smp0_valid`` to ``u_seq.valid_q[0]``, reads +0.055 ns against the bound of +0.050 ns. We have not looked into it.
- ``eco-bad``: its change files named the synthesis net ``_05332_`` of release 1.2's partition, which the new netlist does not have. They now name ``lag_valid`` (commit 2f458ee), and ``make eco-bad`` then passed in the same build folder.

The strict antenna deck passed with no gate marked (31 minutes). The run ended with 33 of its 37 steps passed. ``signoff run --release`` was not run, and neither were the ECO rehearsal on the new layouts (its change files also name release 1.2's synthesis nets) or new pictures.

The band clock's delay chain
----------------------------

The top's clock tree delays every branch of ``clk`` at its head until it reaches the latest branch. Before that balance, release 1.2's tree reached the band at 2.615 ns and ``u_part3``'s clock pin, at the far end of the trunk, at 4.196 ns (slow corner, ``7_clock_tree.log``). The band's 14 ``sg13g2_buf_2`` delay buffers make up that 1.6 ns, because the band's registers exchange data with every partition. Without them each band-to-partition path would need up to 1.6 ns of hold delay in its data, on buses of 64 sample bits and the control lines of four partitions. The chain takes 0.036 mW at peak, and all the branches' delay buffers together 0.16 mW, out of 8.2 mW in the top's clock network. Most of that network's power is in the leaf trees' ``sg13g2_inv_4``, ``sg13g2_inv_8`` and ``sg13g2_inv_16`` cells. We kept the chain.

Not done
--------

The top's ``u_datapath.u_fit`` registers (12.3 mW) are clocked in every cycle behind the band's gate, and the fit works 448 cycles of each 1,117. They were not changed. At 9330d07 the project's clock gate assertions (``tb/sos_clock_checks.sv``) did not yet cover the three history gates; f7e12b1 added them.

Release 1.3 was signed off later, at efe29b0, and its figures are in ``runs/release_1_3.rst``.
