Bench: the time of the twelve runs
==================================

The sign-off command asks for the bench's runs to stay under 40 s together, because gate-level simulation and the mutant check repeat them. The release's full sign-off reported 70 to 72 s. Run on their own, the same runs took 30.7 s in ``build/s_top`` (``signoff run signoff/sos_top.toml --only lock,design,bench,coverage,mutants -j 4`` on commit 195f624), which passes, but the figure moves with the load on the machine. These runs used the bench of commits 195f624 and 011e174 and Verilator as sign-off builds it.

Where the time goes
-------------------

Nearly all of a run's time is the design itself. A profile of ``case_settings`` put most samples in the partitions' evaluation and in Verilator's scheduling of their gated clocks, and only a few percent in the bench's own code, so time follows the number of simulated cycles. We measured that in a copy of the bench that prints the simulated time at the end. A full frame at the reset settings takes about 58,000 cycles (4,096 for the capture and 48 windows of 1,117), and a one-window frame from idle about 8,000, of which some 2,000 wait for the fit's result.

The 25 model-case frames of 48 windows and the workload's three frames make up 14.9 ms, and each of them is a comparison with the model. The rest went to:

- The ring host held each bit for two ring cycles when writing and three when reading back, so a write took 361 ring cycles (14.4 us) and a read-back 541. The interface fixes the command latency at one ring cycle, and ``shift_through`` already ran at one bit a cycle.
- The two ``both_resets`` runs each swept both resets over the same 28 offsets, with a one-window frame after each. After the first reset from power-up the two runs are the same design in the same state, so the second sweep repeated the first.
- The ``settings`` sweep moved ``ring_update`` by two cycles a step, about half a ring cycle, so each ring edge relative to the freeze was sampled about twice (the log showed pairs such as 239.6 ns and 238.2 ns, and 279.1 ns and 275.3 ns).

Fix
---

The host now writes and reads back at one bit a ring cycle (181 and 182 cycles). The ``both_resets`` runs take the odd offsets with an odd ``+seed`` and the even ones with an even ``+seed``, so the two runs still cover all 28 between them and keep their names. The ``settings`` sweep moves ``ring_update`` by four cycles over the same span in ten steps instead of twenty, and still sees both outcomes: the update was sampled from -8.8 ns to +332.5 ns after the first valid edge, and the first five frames ran on the new set and the last five on the old one.

Results
-------

.. list-table:: Simulated time of each run in ms
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload``
     - 1.81
     - 1.78
   * - ``idle``
     - 0.19
     - 0.14
   * - ``settings``
     - 2.35
     - 1.39
   * - ``ring_reset``
     - 1.99
     - 1.94
   * - ``core_reset``
     - 0.78
     - 0.71
   * - ``both_resets``
     - 2.75
     - 1.36
   * - ``backpressure``
     - 0.50
     - 0.49
   * - ``illegal``
     - 1.05
     - 0.89
   * - ``case_faults``
     - 4.72
     - 4.70
   * - ``case_speeds``
     - 5.73
     - 5.72
   * - ``case_settings``
     - 2.67
     - 2.67
   * - ``both_resets`` from a random start
     - 2.72
     - 1.42
   * - total
     - 27.27
     - 23.21

``core_reset`` gained the test-mode reset of ``runs/mutant_survivors.rst`` and still got shorter.

The sign-off report's figure (``rtl_simulation_s``) adds up the runs' processor time:

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - figure
     - load average
   * - ``build/s_top``
     - 195f624
     - 30.7 s
     - about 8
   * - ``build/s_top2``
     - 011e174
     - 29.3 s
     - about 23
   * - ``build/ci/bench_top`` (``make signoff-bench-top``)
     - 011e174
     - 22.0 s
     - about 15
   * - old and new runs one at a time in turn, twice
     - 195f624 / 011e174
     - 25.9 s / 23.4 s
     - about 15

The workload's figures are the same but for one cycle of ``frame_cycles`` (58,903 against 58,902), and its peak and idle windows start earlier by the time the faster host saves. Coverage and the mutant scores are in ``runs/mutant_survivors.rst``, and no mutant that was caught before survives.

Not met
-------

Taken one at a time here, the twelve runs now take about 23 s of processor time. Under the load of the release's full sign-off, which stretched 30.7 s to 70 to 72 s, they would take about 55 s. The model-case frames and the workload would take about 35 s of that by themselves, and the other eight runs, at 8 s here, cannot shrink to the 5 s left without dropping checks, so under that load the figure stays above 40 s. Gate-level simulation of the shorter runs was not run.

The estimate above did not hold. In the sign-off runs of release 1.1 the report's figure was 26.2 s (partition) and 22.4 s (top) in the first release run, and 22.3 s and 30.8 s in the release run at c6883af (``runs/release_1_1.rst``), each under 40 s. The sum of the runs' wall times is longer under load (33.6 s and 40.3 s in the first release run), because the runs wait for a processor while sign-off's other steps run beside them.
