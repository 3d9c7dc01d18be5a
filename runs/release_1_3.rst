Release 1.3: peak-workload power recovery
=========================================

Release 1.3 lays out both levels again from RTL that does release 1.2's work for less power: the same function, clocks, outlines, floorplan, pin places, I/O budgets, trunk rule and supply taps, and every limit of the specification. Its target was a peak power at most 15% below release 1.2's 275.8 mW, 234.4 mW, which ``signoff/sos_top.toml`` holds as a ``[[goal]]`` on ``power_mw``. The breakdown behind the changes is ``runs/power_breakdown.rst``, the change and its first figures ``runs/power_recovery.rst``.

What changed from release 1.2
-----------------------------

- f04b885: release 1.2's 16-lag patch folded into ``rtl/top/top_profile.sv``, nothing else.
- 3a85a0e: the power change (``runs/power_recovery.rst``). At 8 lanes the partition's window runs pair-group first, so a pass shifts only the history columns that it uses, under three clock gates, and reads only the SRAMs that hold them; the energy squarer is rescheduled to match. It restructures state, so the evidence is the locked bench.
- 7781a68: the column groups and the banks that hold each element are defined once in ``sos_pkg``, and ``part_peak``'s two tables share one predicate. Release 1.3's RTL before this commit proves equal to the netlist synthesized from it at both levels (``runs/rtl_groups.rst``).
- 1201ed2 and efe29b0: the top's ECO mends hold ends that the repair leaves with delay cells ahead of their own pins, and takes the hold buffers off the reset ports' chains ahead of their trees (``runs/top_reset_hold.rst``). On the new layout the shift mode's removal at ``u_sync_rst_core`` read -0.027 ns on sign-off's extraction with the flow's synchronizer margin, and the recovery of ``rst_n`` into the freeze handshake -0.064 ns on the flow's extraction.
- 751d39c: the ECO rehearsal's change files name register nets, whose names outlive a new synthesis.
- Repetitions mended on the way: release 1.2's ECO machinery left main with its twin job file, ``proved()``, the stamp list and the spare check run twice (c6c172b, d6023ae), the clock gate runs loop over one list (c6c172b), ``halo_y`` is gone and the output hold margin uses the constraints' own port groups (a4fa3cf).

The release run
---------------

``make signoff`` ran once from a fresh clone of efe29b0 in ``/work/rel15``, a folder with the locked limits beside it, with an empty build folder, at 4 threads on 15 cores, in 84 minutes (layouts 10 minutes, the partition's sign-off 21, the top's 24, the strict antenna deck 28). Its sign-off runs are ``part_signoff_12`` and ``top_signoff_12``, and ``--record`` renewed ``runs/signoff.csv``::

    PASS layouts (598 s)
    PASS signoff-part (1279 s)
    PASS signoff-top (1419 s)
    FAIL clock-trunks-top (5 s)
    PASS antenna-top (1708 s)
    36 passed, 1 failed
    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sos_top: 30 passed; not applicable: frozen, rebuilt, faults, record

A first release run, from a fresh clone of 751d39c, was stopped on purpose after its partition sign-off (SIGNOFF PASS, 29 checks, ``power_mw`` 44.076, run ``part_signoff_rel_751d39c``), once the ECO rehearsal's timing report had shown the shift recovery miss of ``runs/top_reset_hold.rst`` on the same top layout. Its top sign-off was never finished, and its build folder is gone.

``lock`` ran inside both sign-off runs and passed (3 of 3 items each), so the locked bench and limits are those of the specification. The top's seven goals passed, the power goal among them.

``signoff run --release`` then ran on both levels from the same build folder (``-j 5`` each, side by side with the ECO rehearsal), in runs ``part_release_5`` and ``top_release_5``::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults

Both checked ``lock``, and both ``record`` checks passed on the figures that ``make signoff`` had just written. The bench's runs took 30.4 s (partition) and 30.3 s (top) of processor time there, against 37.1 s and 41.2 s under the load of ``make signoff``, where the top's sign-off noted that over 40 s makes gate-level simulation and the mutant check slow.

Power
-----

Peak power at the top is 216.21 mW, 21.6% below release 1.2's 275.83 mW and 18.2 mW under the goal. By level and kind, from ``scripts/power_breakdown.py`` on the per-instance tables of ``top_signoff_10`` (release 1.2) and ``top_signoff_12``/``part_signoff_12`` (release 1.3), whose sums equal each run's ``power_mw``:

=====================  ===========  ===========  ==========
mW                     release 1.2  release 1.3  change
=====================  ===========  ===========  ==========
partition SRAMs        26.98        20.50        -6.48
partition registers    22.23        15.54        -6.69
of which history       14.37        8.18         -6.19
partition clock        5.85         4.71         -1.14
partition logic        3.99         3.26         -0.73
partition leakage      0.06         0.06         0.00
one partition          59.11        44.08        -15.03
four partitions        236.43       176.31       -60.12
top's SRAMs            0.87         0.87         0.00
top's clock network    8.23         8.34         +0.11
top's registers        19.66        19.80        +0.14
top's logic            10.59        10.84        +0.25
top's leakage          0.05         0.05         0.00
top's own cells        39.40        39.90        +0.50
whole block            275.83       216.21       -59.62
=====================  ===========  ===========  ==========

The SRAMs now take 82.87 mW (38.3%) and the standard cells 133.34 mW (61.7%), against 108.79 and 167.04 mW. Every saving comes from the one power change (3a85a0e); 7781a68 keeps the function and the registers, and the partition's figure moved from 44.23 mW (9330d07) to 44.08 mW with its new synthesis. The savings were measured on the routed layouts, with the same workload, window, corner and ``[power]`` settings as release 1.2, since the sign-off command's power step needs a routed layout; both levels to GDS take 10 minutes.

The top's own cells rose by 0.50 mW (1.39 mW at 9330d07). Its RTL differs from release 1.2's layout only by the folded rule, so the top was synthesized and laid out afresh. By instance name, the timing repair's remapped gates (``remap*``, 798 cells and 0.27 mW in release 1.2, 3,089 cells and 1.02 mW now) rose by 0.75 mW while synthesis's own gates fell by 0.45 mW; ``u_fit``'s registers rose by 0.16 mW. We did not look for why the repair remapped more gates.

Clock network: the band's delay chain is now 12 ``sg13g2_buf_2`` (0.032 mW), which balance the band to ``u_part3``'s clock pin, as recorded in ``runs/power_recovery.rst``, and were kept. The free clock's branch to the reset synchronizers is deeper than in 9330d07's layout (12 inverter levels to ``u_sync_rst_core`` against 9), which moved that synchronizer's clock 0.24 ns after the core's mean arrival and caused the shift removal miss above; its buffers draw 0.5 mW in all. It was left as the tree builder made it.

Timing and the other limits
---------------------------

All from this run. Slack at the slow corner: partition setup +0.878 ns (func), +7.296 ns (shift); top +0.631 ns (func), +0.437 ns (shift, release 1.2: +0.159). Hold at the fast corner: partition +0.100 ns, top +0.101 ns. Flat timing (``make flat-timing`` on both sign-off runs' parasitics): func setup +0.665 ns, hold +0.027 ns (fast), recovery +3.277 ns, removal +0.309 ns; shift setup and recovery +0.645 ns, hold +0.027 ns, removal +0.267 ns; neighbor bus hold margin at least 0.711 ns.

- Partition starting utilization 52.0% of synthesized cells and SRAMs at the floorplan (``start_utilization``: 0.52, target 0.52), final 58.1%. Synthesized cells: partition 31,029, top 39,755; placed 39,389 and 51,994.
- Static IR drop of both levels added at 1.25 times peak: VDD 0.635%, VSS 0.671% (limit 2%); each level alone at peak: top 0.496%, partition 0.041%.
- EM at 1.25 times peak: ``em-top`` passes at 50.7% of the DC limit, ``em-part`` at 18.5%. The check's worst row is again a Metal1 pin stub: that of ``clkbuf_leaf_67_clk_band13976``, an ``sg13g2_inv_4`` whose own peak power is 3.84 uW (about 3.2 uA), carries 105.5 uA in the sign-off command's current file. This is the same reading as on release 1.2's and 9330d07's layouts, a row carrying a rail's current on a stub, now below the limit. The check's grid figure, the largest current of any Metal1 row held to the 0.44 um rail, is 39.0%; the worst via array is 4.8% (1.8% beside an SRAM). The ``tool:`` rows of ``em-top`` and ``power-integrity-top`` are closed, since the check passes; the misplaced rows are still in the file.
- Clock trunks: partition 4,345.3 um, nothing below Metal3; top 13,473.0 um, of which 1.14 um of Metal2 lies in the via stack into the input pin of the repeater ``clk_part2_trunk14293`` and its lower end 0.115 um beyond the check's 2.0 um allowance of pin access. ``clock-trunks-top`` fails on it and is listed in ``signoff/pending``. The jog was made by the detailed route, before the ECO rounds.
- Idle power 2.7% of full load (3.543 of 133.554 mW, limit 15%).
- Parasitics: the flow's extraction against sign-off's on the worst 100 setup paths, partition -0.043 to +0.044 ns, top -0.152 to +0.022 ns (bounds -0.25 and +0.05). The +0.055 ns of 9330d07's top came from two nets of ``smp0_valid``'s path routed on TopMetal1 in the channel between ``u_part0`` and ``u_part1`` (747 and 444 um), where the flow's extraction gave 0.876 and 0.965 of sign-off's capacitance, while the 3,327 other nets over 300 um read 0.96 to 1.22. On this layout no such path is among the worst 100.
- Scan shift through all chains at both levels, reset state, reset trees (worst slew 0.417 ns against 2.507 ns), floorplan rules, the clock gate assertions and their failure cases, the spare cells (partition 56 islands, every logic cell within 154.7 um of an island's centre; top 129 islands, 159.7 um), the equivalence of both routed netlists with the RTL, the strict antenna deck (no gate marked), the views and the failure cases of the layout checks passed.
- Throughput from the locked bench: 8 lanes x 1,117 cycles = 8,936 of 9,600; frame overhead 5,287 of 5,600; fit 448 of 550.

Mutants
-------

Both mutant checks passed (partition 96.7%). The partition's draw left seven survivors. Five are those of ``runs/mutant_survivors.rst`` (``mac_pipe`` and ``pair`` never reset, the lanes' gate stuck open, ``fifo_full`` stuck at 0, ``read_pipe[2]`` in ``fetch_enable``). Two lie in logic that the power change touched:

- survivor 96, ``shift_groups[2]`` stuck at 1 in the enable of ``g_gate_history[2]``: the history gates' assertions in ``tb/sos_clock_checks.sv`` fail on a copy whose history gates are always open (``make clock-gates-bad``, case ``history_open``), which is this mutant for all three groups;
- survivor 105, ``|(select & PASSES_OF_LANE)`` stuck at 1 in ``g_peak[15].u_peak.from_lane``: not answered. At 8 lanes every pair is now served by one lane alone, so this may be a mutant that changes nothing, but that was not shown. It is listed in ``signoff/pending``.

ECO rehearsal
-------------

``make eco-rehearsal THREADS=4`` ran in the same clone on the release layouts, side by side with the ``--release`` runs. Its change files (``eco/rehearsal_part.eco``, ``eco/rehearsal_top.eco``) put two spare inverters in series ahead of one flop at each level, on a net that the RTL names, so that the files outlive a new synthesis: ``u_energy.weight[100]`` into ``u_peak_bank.held_weight[100]`` in the partition, and ``u_datapath.u_fit.take_1`` into ``u_datapath.u_fit.take_2`` at the top. Runs ``part_eco_rehearsal_4`` and ``top_eco_rehearsal_3``::

    ECO eco/rehearsal_part.eco:4: inv eco_weight100_inverted on spare_r00c02_inv_0 (sg13g2_inv_1) at 550.08 102.06 um, 4.8 um from its 3 pins
    ECO eco/rehearsal_part.eco:5: inv eco_weight100 on spare_r00c02_inv_1 (sg13g2_inv_4) at 540.48 105.84 um, 23.1 um from its 2 pins
    ECO 147234 instances kept in place, 2 spares used, 4 nets routed again, no violation
    ECO eco/rehearsal_top.eco:4: inv eco_take2_inverted on spare_r01c17_inv_0 (sg13g2_inv_1) at 4278.24 313.74 um, 156.3 um from its 2 pins
    ECO eco/rehearsal_top.eco:5: inv eco_take2 on spare_r01c17_inv_1 (sg13g2_inv_4) at 4286.40 317.52 um, 97.3 um from its 2 pins
    ECO 198646 instances kept in place, 2 spares used, 4 nets routed again, no violation
    SIGNOFF PASS sos_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sos_top_eco: 31 passed; not applicable: rebuilt, faults, record

Both ECO netlists proved equal to the RTL through the stitched netlists, the base layers equal the released GDS's at both levels, the spare cell check passes with the two spares in use, and ``frozen`` passed all 8 items at both levels. On the flow's extraction the partition's slack after the change is setup +0.864 ns (func, slow) and hold +0.100 ns (fast), and the top's +0.544 ns, +0.322 ns (shift, slow) and +0.109 ns; the moved pin keeps at least 8.30 ns of setup and 0.22 ns of hold in the partition. The top's nearest free inverters lie 156 um from the first gate's pins, so ``u_datapath.u_fit.take_1`` grew from 28.2 to 175.3 um and the new output net is 183.4 um long, mostly on Metal4. ``--record`` wrote the two ECO configurations' rows into ``runs/signoff.csv``.

Not run
-------

- Metal fill and density, the kit's extra DRC rules at the top and dynamic drop, as in releases 1.1 and 1.2.
- A checkout of 820b041, c6883af or 8407c8e was not built again; no commit was rewritten.
- Lane counts other than 8 were not built or run with the new job order; any other count keeps the lag-major order.
- The top's ``u_fit`` registers (12.5 mW, clocked every cycle behind the band gate while the fit is busy 448 of 1,117 cycles) were not gated further.
