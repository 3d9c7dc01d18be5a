Both levels: the surviving mutants of release 1.0
=================================================

Release 1.0 (commit 820b041) passed the mutant check at both levels, with ten survivors between them. We ran ``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` on the bench of commit 195f624, which is the release's, in ``build/s_top`` and ``build/s_part``. Both draws came out as signed off, with the same mutants surviving::

    PASS  mutants      2 of 2 items passed, 644 s
            note: survivor 1 (all): rtl/top/top_fit_seq.sv:285: the value after 'case (sw_count)' inverted in '5'd23: begin', in the logic of u_datapath.u_fit_seq.fm_en
            note: survivor 11 (all): rtl/top/top_freeze_ring.sv:35: u_freeze_ring.request_seen is never reset
            note: survivor 20 (all): rtl/common/reset_sync.sv:12: u_part3.u_core_reset.meta stuck at 1
            note: survivor 27 (all): rtl/part/sos_part.sv:65: u_part3.core_in_reset stuck at 0
            note: survivor 96 (control): rtl/part/sos_part.sv:125: u_part0.core_in_reset stuck at 0 in 'copy || core_in_reset', in the logic of u_part0.u_gate_bank.enable

The partition is judged through the same bench with its mutants placed in ``dut.u_part0``, so a partition mutant counts only when it shows at the top's ports. We then ran the same checks on the bench of commit 011e174 in ``build/s_top2`` and ``build/s_part2``.

Cause
-----

Nine of the ten change nothing that the top's ports can show at 8 lanes. Five of them remove a reset, a clock edge during reset or a synchronizer stage that other logic makes redundant, two open a clock gate more often than needed, and two would show only under traffic that the top never produces. The sign-off command could not decide any of them in its time limit, because its proof cuts out the instances (the synchronizers among them) on which the reasons rest.

The exception is ``request_seen``. In functional mode the ring end of the freeze handshake is reset through a ``reset_sync`` on ``ring_clk``, which holds the reset for two ``ring_clk`` edges after it is released, and at those edges ``request_seen`` copies the reset ``request_sync``. With ``test_mode`` at 1 the synchronizer is bypassed, and a core reset that starts and ends between two ``ring_clk`` edges leaves ``request_seen`` at the request toggle's old value. After an odd number of frames that is 1, so the ring end sees a new request at its first edge, freezes the holding registers and sets the refused bit if they hold an illegal set.

Fix
---

``core_reset`` now gives one core reset in test mode, with ``scan_en`` at 0 and ``ring_clk`` held low from before the reset until 40 ns after it, right after its first frame and with an illegal set written. The interface says that the reset then reaches its registers without a clock edge and that a core reset alone leaves the ring's status bits alone, so the read-back must show the refused bit still at 0. With the mutant it reads 1::

    BENCH FAIL at 127003.3 ns (core reset in test mode with an illegal set written): after a core reset in test mode with the ring clock stopped: refused flag reads 1, expected 0

For the nine others we recorded the reason instead of a test. Each reason below is reasoning from the RTL, not a proof. Two more runs back them up:

- A copy of the bench with a running hash of ``smp_ready``, ``res_valid``, ``res_data``, ``ring_out`` and ``scan_out`` at every edge of both clocks gave the same hash for each of the nine as for the unmutated design, in all twelve runs, from a start of all ones (as the mutant check starts) and from a random start (Verilator seed 3).
- A copy of the bench that watched the design's internals over all twelve runs saw no switch of the fit engine that both stores and loads a window, at most two fit contexts live at once, and at most one record in ``u_part0``'s record FIFO after reset, which was never full when the divider came to push.

Neither copy is committed, since the bench may not reach inside the design.

.. list-table:: Survivors of the release draws
   :header-rows: 1
   :widths: 7 14 14 18 47

   * - level
     - module
     - place
     - change
     - test that catches it, or why none can
   * - top
     - ``top_fit_seq``
     - ``top_fit_seq.sv:285``
     - the ``5'd23`` item of ``fm_en``'s load case inverted
     - None at 8 lanes (reasoning). In a switch that stores a window the fit memory is then read in every cycle, and a warm load in the same switch loses its five reads. A switch stores and loads at once only when a window becomes ready just as the next context to take its turn finishes its last step. Windows come every 1,117 cycles and a window holds its context for 64 turns of 28 cycles (1,792), so a new window finds at most one other context live, with some 670 cycles still to run, and takes a free one. At 16 lanes (572 cycles a window) it would be reachable.
   * - top
     - ``top_freeze_ring``
     - ``top_freeze_ring.sv:35``
     - ``request_seen`` never reset
     - ``core_reset``, the core reset in test mode with ``ring_clk`` stopped
   * - top
     - ``reset_sync`` in ``u_part3.u_core_reset``
     - ``reset_sync.sv:12``
     - ``meta`` stuck at 1
     - None (reasoning). ``u_part3`` leaves core reset one gated edge early, but the top sends ``ctl_arm`` only at the third gated edge. In test mode the synchronizer's output bypasses ``meta``.
   * - top
     - ``sos_part`` as ``u_part3``
     - ``sos_part.sv:65``
     - ``core_in_reset`` stuck at 0
     - None (reasoning). The partition's gates stay closed in reset. Its registers with a reset have an asynchronous one, and the two gated ones (``lag_data`` and ``nbr_out``) miss it only when the reset never falls, from power-up. ``lag_data`` is read only with ``lag_valid``, and ``u_part2`` takes ``nbr_out`` into its history only after ``u_part3`` has rewritten it for the same read.
   * - top
     - ``sos_part`` as ``u_part0``
     - ``sos_part.sv:125``
     - ``core_in_reset`` stuck at 0 in the bank's gate enable
     - None that the sign-off command can run (reasoning). The peak bank has no reset, and the copy that starts the divider writes it in the same cycle. Its clock then misses the edges of the partition's reset, against the specification, and the bank assertion of ``tb/sos_clock_checks.sv`` fails on it in all twelve runs, at the first falling edge of the power-up reset (section Clock gate assertions).
   * - partition
     - ``part_window_seq``
     - ``part_window_seq.sv:148``
     - ``mac_pipe`` never reset
     - None (reasoning). ``mac_pipe`` only opens the lanes' gate. It shifts in zeros through the reset and is empty seven edges later, long before the next window, and every register behind that gate is written in a window before it is read.
   * - partition
     - ``sos_part``
     - ``sos_part.sv:111``
     - ``u_gate_lanes.enable`` stuck at 1
     - None that the sign-off command can run (reasoning). The lanes, the energy accumulator and the trackers' lane choice are clocked outside windows as well. Each window restarts the accumulators at the first cycle of a pass, and the trackers and weights change only on the peaks' own gate. The lanes assertion of ``tb/sos_clock_checks.sv`` fails on it in the eleven runs that send a transmit, at the first edge after the partition leaves reset (section Clock gate assertions).
   * - partition
     - ``part_divider``
     - ``part_divider.sv:131``
     - ``fifo_full`` stuck at 0 in the logic of ``pair``
     - None from the top (reasoning). The divider skips pairs when it finds the record FIFO full, which changes ``lag_data`` at the partition's ports. The FIFO holds exactly one window, and the top drains ``u_part0`` first, at once, whenever a profile slot is free. The slots free up every window at 8 lanes, as above, so the FIFO is never full when the next window's first record comes. This is the branch that coverage lists as never taken.
   * - partition
     - ``part_divider``
     - ``part_divider.sv:99``
     - ``pair`` never reset
     - None (reasoning). ``pair`` is set to 0 by the copy that starts the divider and only selects the bank entry for the next load. Its reset matters to scan instead, since two of the partition's chains end on bits of ``pair`` (``runs/scan_chain_ends.rst``).
   * - partition
     - ``part_window_seq``
     - ``part_window_seq.sv:181``
     - ``read_pipe[2]`` stuck at 1 in ``fetch_enable``
     - None from the top (reasoning). The fetch gate stays open, so the read registers, ``nbr_out`` and the operand rows follow the SRAM outside reads. Only ``nbr_out`` is a port, and ``u_part0``'s goes nowhere, as it has no western neighbor. The history takes the operand rows only at its own gate, when they hold the row just read.

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - commit 195f624
     - commit 011e174
   * - top mutants, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - top mutants, control
     - 19 of 20 (95.0%), 1 proved equivalent
     - 19 of 20 (95.0%), 1 proved equivalent
   * - partition mutants, all modules
     - 29 of 30 (96.7%), 2 proved equivalent
     - 29 of 30 (96.7%), 2 proved equivalent
   * - partition mutants, control
     - 16 of 20 (80.0%), 3 proved equivalent, 1 set aside
     - 16 of 20 (80.0%), 3 proved equivalent, 1 set aside
   * - top coverage, lines and branches
     - 99.11%, 98.37%
     - 99.11%, 98.49%
   * - partition coverage, lines and branches
     - 98.89%, 96.67%
     - 98.89%, 97.33%

Every mutant that was caught on the old bench is caught on the new one. The new branch covered at both levels is the test-mode arm of ``reset_sync``. The first eleven runs of the new bench also pass in the four-state simulator.

Clock gate assertions
---------------------

Two of the survivors change only when a clock gate of ``u_part0`` passes its clock. *Siberut-SOS partition*, section Clock gates, gives each gate's enable: the lanes' gate passes an edge for a multiply step in stage 4, 5 or 6, and the bank's gate for the copy. An armed partition with no window running clocks neither. The section did not say what the gates do in reset. Every gate in the RTL, the top's root gates included, also passes its clock while its domain is in reset, and the comment above the partition's gates gives the reason, so we added this to the section. After a core reset the partition leaves reset at the first two edges of its clock, and both gates must pass them.

``tb/sos_clock_checks.sv`` binds a checker into every ``sos_part``. At each rising edge of the partition's ``clk`` it notes which gated edges are due: a lanes' edge while a multiply step (``u_window_seq.step_mac``, carried down its own copy of the stage pipeline) stands in stage 4, 5 or 6, a bank edge at ``copy``, and both in reset or with ``scan_en`` at 1. A gated clock that passed the edge is still high just before ``clk`` falls, and there four assertions compare each gated clock with what was due, in both directions.

We added the file to copies of both design files, with the bench of commit 424ff9c, and ran ``signoff run ... --only design,bench -j 4`` on them. For the mutants, a copy of ``sos_part.sv`` took a parameter that turns on one mutant, and a copy of ``sos_top.sv`` set it in ``u_part0`` alone. The same twelve runs were repeated in the four-state simulator.

.. list-table:: Twelve runs with the assertions
   :header-rows: 1

   * - design
     - sign-off bench, partition's configuration
     - sign-off bench, top's configuration
     - four-state simulator
   * - RTL
     - 12 of 12 pass, 27.8 s
     - 12 of 12 pass, 30.9 s
     - 12 of 12 pass, no assertion error
   * - ``u_gate_lanes.enable`` stuck at 1 in ``u_part0``
     - 1 of 12 pass (``idle``)
     - 1 of 12 pass (``idle``)
     - assertion errors in 11 runs, none in ``idle``
   * - ``core_in_reset`` stuck at 0 in ``u_part0``'s bank gate
     - 0 of 12 pass
     - 0 of 12 pass
     - assertion errors in 12 runs

The first failing lines of the workload run::

    [7815000] %Error: sos_clock_checks.sv:35: Assertion failed in sos_tb.dut.u_part0.u_clock_checks: lanes' gated clock ran with no multiply step in stages 4 to 6 and no reset
    [10000] %Error: sos_clock_checks.sv:44: Assertion failed in sos_tb.dut.u_part0.u_clock_checks: bank's gated clock stopped at a copy or in reset

The lanes' clock fails at the first edge after the partition leaves reset (7.8 us into the workload run, 0.47 us into the model-case runs). The ``idle`` run sends no transmit, so the partition's clock runs only in the power-up reset, when every edge is due. The bank's clock fails in every run at the first falling edge of the power-up reset. The times are the report's ``rtl_simulation_s``, which was 29.2 s for the partition's configuration without the assertions on the same day.

The file is in neither design's bench list, because the sign-off command does not accept it. Its design check counts the bind as the bench reaching inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/sos_clock_checks.sv:48 bind sos_part

Its mutant check builds the bench on the mutated design, which it writes as one flattened module without the RTL's internal names or assertions. At the partition's level the bench then does not build::

    error run: the bench does not build: %Error: tb/sos_clock_checks.sv:52:21: Can't find definition of scope/variable: 'u_window_seq'

At the top's level no ``sos_part`` module is left for the bind, so the draw ran without the assertions (548 s, the same four survivors). An assertion in ``sos_part.sv`` itself would be left out of the mutated design as well. The two mutants therefore stay survivors of the command's draws, and the assertions answer them in our own checks instead. Both draws on the committed design files, without the assertions, kept the survivors listed in the table: 29 of 30 and 16 of 20 in the partition (557 s), 27 of 30 and 19 of 20 at the top (586 s).

The checker now runs in CI as two make targets. ``make clock-gates-rtl`` builds the bench with it on release 1.2's RTL and runs ``workload`` and ``core_reset`` in the four-state simulator. The two runs were chosen because together they take both gates through sustained windows, the power-up reset, core resets in mid-capture and in mid-windows, and a core reset in test mode. ``make clock-gates-bad`` runs the same two on copies of ``sos_part.sv`` with each mutant applied by sed, in all four instances, and needs each copy to fail on its own assertion.

.. list-table:: The make targets, on three threads
   :header-rows: 1

   * - design
     - ``workload``
     - ``core_reset``
   * - RTL
     - pass, 2.8 s
     - pass, 1.3 s
   * - ``u_gate_lanes.enable`` stuck at 1
     - lanes assertion at 7.8 us
     - lanes assertion at 7.8 us
   * - ``core_in_reset`` stuck at 0 in the bank gate
     - bank assertion at 9.8 ns
     - bank assertion at 9.8 ns

A mutant's run stops at its tenth error, so the four mutant runs take under a second together, and both targets take about 5 s. The other ten runs are not part of the targets.

Not checked
-----------

The reasons above are not proofs, and the hash runs cover two starts and the twelve runs only. The two partition mutants that change the partition's own ports (``fifo_full`` and ``read_pipe[2]``) could be caught by a bench of the partition alone, which holds ``lag_ready`` low or watches ``nbr_out`` between reads, but such a bench would not count at a release and was not written. The fit memory mutant needs a lane count other than the package's 8. Gate-level simulation of the new bench was not run, as these runs built no netlists. The test-mode step expects the same read-back whether or not the synchronizers are bypassed, since a synchronized core reset leaves the refused bit alone too.

The clock gate assertions cover two of the partition's nine gates and only the twelve runs on the RTL. No gate-level run was made with them.
