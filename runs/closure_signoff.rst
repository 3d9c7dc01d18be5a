Both levels: closure, one full sign-off run
===========================================

``make signoff`` builds both levels from a clean checkout to GDS, runs the sign-off command with ``--record`` on the partition and then on the top, and runs every own check of the project, four at a time. This record covers its first two runs. Each ran in a fresh clone with an empty build folder, at 4 threads.

Before: commit b12ac4c
----------------------

The first run was made on the layouts of the second routed pass (``runs/top_second_route.rst``), rebuilt at 4 threads, to try the target itself. It reproduced that pass's open items::

    SIGNOFF PASS sos_part: 29 passed
    SIGNOFF OPEN sos_top (not signed off): 28 passed; open: equiv, rtl
    12 passed, 5 failed; ... failed: signoff-top flat-timing clock-trunks-part clock-trunks-top floorplan-rules-top

The floorplan rules of the top failed for a reason of the target's own. Both floorplan steps started together, and each went through the stamp of the partition's synthesis, so one removed the other's stamp file::

    rm: cannot remove 'build/flow/sos_part/synth.key.new': No such file or directory

The checks that run side by side now name no stamped prerequisite. The run took 78 minutes with other layout runs on the machine.

The open classes were then closed one at a time, each at its cause. Each class has its own record:

===============================================  ====================================================  =========================================
class                                            cause                                                 record
===============================================  ====================================================  =========================================
top equiv and rtl                                the top's scan segment rewired ``u_part0``'s pins     ``runs/top_scan_order.rst``
flat timing in shift (-3.05 ns on ``rst_n``)     the project's own 9.708 ns bound, and reset nets      ``runs/reset_trees.rst``
                                                 left as buffer chains by slew repair
clock trunks (23.5 and 6.1 um below Metal3)      trunk-end cells off the trunk's line, and the         ``runs/clock_trunk_access.rst``
                                                 router's equal cost for Metal2 and Metal4 drops
flow's parasitics up to 0.9 ns optimistic        2 ohm vias from the platform, no 1.12 capacitance     ``runs/flow_parasitics.rst``
                                                 at the slow corner, low estimates on heavy nets
===============================================  ====================================================  =========================================

The full runs showed two more things. Once the flow's parasitics agreed with sign-off's, the top's trunk balancing still put back the platform's wire and via values for the rest of its stage, and it now sets the flow's own. The partition's outline was still derived from the synthesized area, so a small change of area could have moved the die by a whole strap pitch. Both levels now take their die from the frozen outline, and the floorplan stops when the cells no longer fit it.

After: commit 820b041
---------------------

The second run was made on the merged fixes::

    PASS layouts (439 s)
    PASS signoff-part (1088 s)
    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS signoff-top (1296 s)
    SIGNOFF PASS sos_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and every own check passed. It took 81 minutes and ended::

    27 passed, 0 failed; passed: layouts signoff-part signoff-top scan-shift-part scan-shift-top reset-state-rtl
    reset-state-part reset-state-top flat-timing em-part em-top clock-trunks-part clock-trunks-top idle-power
    floorplan-rules-part floorplan-rules-top antenna-top power-integrity-part power-integrity-top reset-trees-part
    reset-trees-top parasitics-part parasitics-top views reset-trees-bad parasitics-bad flat-timing-bad; failed: none

=======================================  ==========================================  ==========================================
figure                                   b12ac4c                                     820b041
=======================================  ==========================================  ==========================================
top sign-off                             OPEN on equiv and rtl                       PASS, 30 checks
partition sign-off                       PASS, 29 checks                             PASS, 29 checks
top setup, func / shift (slow)           +0.212 / +0.750 ns                          +0.606 / +0.315 ns
top hold (fast)                          +0.107 ns                                   +0.101 ns
partition setup / hold                   +0.862 / +0.061 ns                          +0.910 / +0.097 ns
flat timing in shift                     -3.05 ns on ``rst_n``                       +0.567 ns setup and recovery,
                                                                                     +0.013 ns hold and removal
clock trunks below Metal3, part / top    23.5 / 6.1 um                               0.0 / 0.0 um
IR drop at peak, top / partition         0.616% / 0.040%                             0.619% / 0.040%
IR drop at 1.25 x peak, levels added     0.82%                                       0.82% (VSS)
EM at 1.25 x peak, top / partition       48.1% / 15.5%                               46.4% / 12.6%
idle power                               2.0%                                        2.1%
top cells placed and routed              47,834                                      48,821
partition cells placed and routed        37,602                                      38,176
=======================================  ==========================================  ==========================================

The figures of b12ac4c, read from that run's reports, equal those of the second routed pass, so the layouts reproduced exactly at 4 threads. The sign-off figures of 820b041 are in ``runs/signoff.csv``, written by the run's ``--record``.

Not run or not covered
----------------------

- Metal density and fill, which are left to the chip.
- The kit's extra DRC rules at the top (``[decks] extra_rules = false``), which outgrow the machine's memory on the 16.4 mm2 die. The main deck is clean at both levels.
- Dynamic drop. Static drop only, with the partitions' pins at the voltages of the top's own solution not fed back into the partition's.
- The views step stamps its files "dirty", because ``--record`` rewrites ``runs/signoff.csv`` in the checkout before the views are made.

Release runs: commit 820b041
----------------------------

On the same checkout and build, right after ``make signoff``, the sign-off command ran with the release bars on both levels (``signoff run ... --release -j 12``), the partition first. Nothing may be open under those bars, and the ``record`` check now compared the run with ``runs/signoff.csv`` as ``make signoff`` had written it::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's run gave setup +0.315 ns (shift, slow), hold +0.101 ns and 275.48 mW, the same figures as its run in ``make signoff``. The partition's took 16 minutes and the top's 22.
