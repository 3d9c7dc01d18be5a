Partition: the surviving control mutants of release 1.3
=======================================================

Release 1.3 (efe29b0) runs the partition's window pair-group first at 8 lanes. Passes 0 to 16 correlate pairs 0 to 7, passes 17 to 33 pairs 8 to 15, and the history's three column groups each have their own clock gate. Main's partition RTL is still that of efe29b0. The release run's partition sign-off (``part_signoff_12``) passed its mutant check, but the control draw only just reached its floor::

    all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

Release 1.2's release run (``part_signoff_10``) had caught 16 of 20 control mutants, with 3 proved equivalent and 1 set aside. We compared the two draws, and answered each new survivor with a proof against the RTL or, where no proof came, with a check of our own that fails on the mutant and passes on the RTL. The design and the draws were left as they were.

What moved between the draws
----------------------------

The two ``mutants.csv`` files hold the same mutation sites in the same order. Release 1.3's draw has one new site at number 96, so every later number is one higher than in release 1.2's, and it stops at 110 because it needed fewer redraws (one proved equivalent mutant against three and one set aside). Release 1.2's numbers 110 to 113 were therefore not drawn. Four rows changed their verdict or their logic:

.. list-table:: Control mutants that changed, part_signoff_10 (1.2) against part_signoff_12 (1.3)
   :header-rows: 1

   * - 1.2
     - 1.3
     - change
     - why
   * - 94, equivalent
     - 94, caught
     - ``u_energy.previous``'s condition stuck at 1, now ``done_pass == ELEMENT_PASS[e]`` (``part_energy.sv:70``) instead of ``done_pass < 6'd17``
     - The power change rescheduled the energy squarer, so the site holds new logic that the bench sees.
   * - none
     - 96, survived
     - ``shift_groups[2]`` stuck at 1 in the enable of ``g_gate_history[2]`` (``sos_part.sv:106``)
     - new logic, the history group gates of the power change
   * - 104, caught
     - 105, survived
     - ``|(select & PASSES_OF_LANE)`` stuck at 1 in ``g_peak[15].u_peak.from_lane`` (``part_peak.sv:76``, now 77)
     - same change, new job order (below)
   * - 105, caught
     - 106, hung
     - ``u_window_seq.fill_count[0]`` stuck at 0
     - The fill never ends, and both verdicts count as caught.

The four older survivors kept their verdicts: the lanes' gate stuck open (98, now 99, ``sos_part.sv:111`` now 114, moved by the history gates), ``fifo_full`` stuck at 0 (99, now 100), ``pair`` never reset (107, now 108) and ``read_pipe[2]`` in ``fetch_enable`` (108, now 109, ``part_window_seq.sv:181`` now 212). The score fell by exactly the two new survivors.

Survivor 105
------------

At 8 lanes ``sos_pkg::job_pair`` gives pair 15 to lane 7 alone, in passes 17 to 33 (lag indices 0 to 16), and lane 7 holds pair 7 in passes 0 to 16. With its lane choice stuck at 1, tracker 15 takes lane 7's sum at the end of every pass, with lag index 0 where no lane holds pair 15. In release 1.2's lag-major order lane 7 held pair 15 in the odd passes and pair 7 in the even ones. At the default lag limit of 8 lag index 0 is the lowest lag inside the limit, so every even pass loaded tracker 15's maximum again with pair 7's sum, and the bench saw the wrong peak (``backpressure``).

Now all the extra takes come in passes 0 to 16, before pair 15's own lag index 0 in pass 17, and the first lag inside the limit always loads the maximum. What stays behind is ``c_minus`` after a load at lag index 0, which holds pass 16's sum instead of the window before's, and a peak at the lowest lag is recorded as its integer lag with weight 0, without reading ``c_minus``. Under a lower limit the extra takes lie outside it and write only ``previous``, which pair 15's own lags write again before it is read. This reasoning needs the lag limit to hold still through a window. *Siberut-SOS interface*, section Partition ports, applies ``ctl_load`` at once, and the top sends it only while no window runs.

``make equivalence-mutant-peak-15`` applies the mutant to a copy of ``part_peak.sv`` (``tests/cases/mutant_peak_15.sed``). The copy adds ``(PAIR == 15) ||`` in front of the lane choice, so only ``g_peak[15]`` carries it. The copy is synthesized and its netlist proved against the RTL as the equivalence stage proves the stitched netlist, with registers free and ``scan_en`` held at 0. The checker proved a difference at the partition's ports, first at ``lag_data[0]`` in frame 17,144, about 15 windows in, and named tracker 15's lane choice (``from_lane[7]``) as the register whose next state differs (273 s, ``build/mutants/proofs/peak_15/proof``). It found no complete trace, so we could not see the run. A lag limit loaded in mid-window would fit, since the partition's free ports allow it and the top never does it. We ran the same job twice more by hand, outside make. With ``ctl_load`` also held at 0 it ended undecided, with no relation found between the registers (429 s, ``build/mutants/peak_15_held``). With both resets held for 4 cycles at the start it used up its share of the budget (1,203 s, ``build/mutants/peak_15_reset``). The checker's verdicts are kept in ``tools/excerpts/mutant_survivors_1_3.txt``. None of the three is a proof, so survivor 105 is not shown to be equivalent.

The answer is instead ``tb/sos_peak_checks.sv``, bound into every ``sos_part`` like the clock gate assertions. *Siberut-SOS partition*, section Peaks, says that a tracker takes, at the end of a pass, the sum of the lane that held its pair, if any. At each edge of the trackers' gated clock outside reset and scan, the checker compares each tracker's ``hit`` with the pairs that ``sos_pkg::job_pair`` gives the lanes in ``done_pass``, in both directions. ``make peak-checks-rtl`` runs ``workload`` and ``core_reset`` with it on the RTL and passes. ``make mutant-survivors-bad`` runs them on the copy and needs each run to fail on tracker 15. In ``workload`` the assertion of ``tb/sos_peak_checks.sv:30`` first fails at 59.68 us, the end of the window's first pass, in all four instances::

    tracker 15 took a sum at the end of pass 0 where no lane held its pair

Survivor 96
-----------

Group 2 holds elements 9 to 16, which only passes 17 to 33 use. Its gate passes shifts in passes 16 to 33, and pass 16's 31 reads renew all 17 of its rows. With ``shift_groups[2]`` stuck at 1 the group also shifts in the fill and in passes 0 to 15, taking rows of SRAMs that are not read then. Pass 16 overwrites all of them before pass 17 reads the group, so we expect the mutant to cost power and change no result. That is reasoning, not a proof.

The clock gate case ``history_open`` of ``make clock-gates-bad`` opens all three history gates at once and accepts a failure of group 0 or 2, so it is not exactly this mutant. ``make equivalence-mutant-history-group-2`` proves a copy of ``sos_part.sv`` whose enable becomes ``shift && (shift_groups[g] || (g == 2))`` (``tests/cases/mutant_history_group_2.sed``), in group 2 alone. The checker decided nothing and found no relation between the registers, with four registers of the RTL left without partner (501 s, ``build/mutants/proofs/history_group_2/proof``). With both resets held for 4 cycles at the start, by hand, it used up its share of the budget (1,323 s, ``build/mutants/history_group_2_reset``). Neither is a proof.

``make mutant-survivors-bad`` runs the clock gate bench on the same copy and needs each run to fail on group 2's own assertion. The first ten errors of each run, where it stops, are all group 2's, and ``make clock-gates-rtl`` passes on the RTL. In ``workload`` the assertion of ``tb/sos_clock_checks.sv:58`` first fails at 59.19 us, at the first shift of the window's fill::

    history group 2's gated clock ran with no row due for it and no reset

Survivors and their answers
---------------------------

.. list-table:: Control survivors of part_signoff_12
   :header-rows: 1

   * - number
     - place
     - change
     - answer
   * - 96
     - ``sos_part.sv:106``
     - ``shift_groups[2]`` stuck at 1 in ``g_gate_history[2]``
     - ``make mutant-survivors-bad``, case ``history_group_2``, fails on the history group 2 assertion at 59.19 us (``workload``) and 47.74 us (``core_reset``). The proof is undecided.
   * - 99
     - ``sos_part.sv:114``
     - ``u_gate_lanes.enable`` stuck at 1
     - ``make clock-gates-bad``, case ``lanes_open`` (``runs/mutant_survivors.rst``)
   * - 100
     - ``part_divider.sv:131``
     - ``fifo_full`` stuck at 0 in the logic of ``pair``
     - none, reasoning only (``runs/mutant_survivors.rst``)
   * - 105
     - ``part_peak.sv:77``
     - ``|(select & PASSES_OF_LANE)`` stuck at 1 in ``g_peak[15].u_peak.from_lane``
     - ``make mutant-survivors-bad``, case ``peak_15``, fails on the tracker 15 assertion at 59.68 us (``workload``) and 48.23 us (``core_reset``). The proof finds a difference at the ports.
   * - 108
     - ``part_divider.sv:99``
     - ``pair`` never reset
     - none, reasoning only (``runs/mutant_survivors.rst``)
   * - 109
     - ``part_window_seq.sv:212``
     - ``read_pipe[2]`` stuck at 1 in ``fetch_enable``
     - none, reasoning only (``runs/mutant_survivors.rst``)

What was run
------------

All runs were made on main's RTL at 4 threads or fewer, the simulator at 3, with their output in ``build/mutants``.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - result
     - wall time
   * - ``equivalence-mutant-peak-15``
     - fails: a difference proved at ``lag_data[0]`` (exit 1)
     - 292 s
   * - ``equivalence-mutant-history-group-2``
     - fails: undecided, no relation found between the registers (exit 2)
     - 519 s
   * - ``peak-checks-rtl``
     - passes, ``workload`` and ``core_reset`` with ``BENCH PASS`` and no assertion error
     - 10 s
   * - ``mutant-survivors-bad``
     - passes: all four runs fail on the expected assertion
     - 2 s
   * - ``clock-gates-rtl`` (``CLOCK_GATES=build/mutants/clock_gates``)
     - passes
     - 13 s

Not run
-------

The sign-off command's own mutant check was not run again, and its draw still counts 96 and 105 as survivors. Its bench cannot hold a bound checker (``runs/mutant_survivors.rst``), so the two assertions answer them in our own checks. The tracker assertions ran only on the RTL, in the two runs above, not on netlists or in the other ten runs of the bench. Survivors 100, 108 and 109 keep release 1.0's reasoning and have no check. Lane counts other than 8 were not run with the new checker.
