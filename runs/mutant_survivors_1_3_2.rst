Partition: control survivors 100, 108 and 109 answered
======================================================

Release 1.3.1's partition sign-off (``part_signoff_13``) drew the same control mutants as release 1.3 and kept the same six survivors::

    control: 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)
    survivor 100 (control): rtl/part/part_divider.sv:131: u_divider.fifo_full stuck at 0 as the condition of 'if (!fifo_full) begin', in the logic of u_divider.pair
    survivor 108 (control): rtl/part/part_divider.sv:99: u_divider.pair is never reset
    survivor 109 (control): rtl/part/part_window_seq.sv:212: u_window_seq.read_pipe[2] stuck at 1 in 'read_pipe[1] || read_pipe[2]', in the logic of u_window_seq.fetch_enable

Survivors 96 and 105 have own checks (``runs/mutant_survivors_1_3.rst``) and 99 has the clock gate assertions. Until now 100, 108 and 109 rested on release 1.0's reasoning (``runs/mutant_survivors.rst``). The bench of the sign-off command works only at the top's ports, where none of the three shows, so we wrote a bench of the partition alone and one bound assertion file. The RTL, the locked bench and the draw were left as they were.

Partition bench
---------------

``tb/sos_part_tb.sv`` holds one ``sos_part`` with nothing on the ring, so it runs on the core settings' reset values (window start 8, hop 20, lag limit 8, operand shift 8). Its ``nbr_in`` is fed from its own ``nbr_out``, as if the eastern neighbor were a copy of it, since both read the same rows in the same cycles. Like the top's bench it drives and reads everything at the falling edge of ``clk``. The samples come from a fixed xorshift sequence. One run does this:

1. Power-up with both resets at their minimum lengths, ``ctl_arm`` and one transmit of 4,096 beats.
2. Free run: windows 0, 1 and 2 with ``lag_ready`` always high, and all 48 records collected.
3. Held run: the same three windows with ``lag_ready`` low. Window 0's 16 records fill the record FIFO. After window 2 has been started, the bench waits 2,500 cycles (more than two window times), then raises ``lag_ready`` and collects the records.
4. Window 0 again, and a core reset 100 cycles after its ``ctl_win_done``, while the divider is about 8 pairs into the window.
5. The same transmit again, and window 0 once more.

.. list-table:: Checks of the partition bench
   :header-rows: 1

   * - check
     - rule, and where it is stated
   * - records
     - 16 records a window, the held run's 48 equal to the free run's, and window 0 after the reset equal to the free run's window 0 (*Siberut-SOS interface*, section Partition arithmetic, Records)
   * - divider waits
     - window 2 gives no ``ctl_win_done`` while window 0's records fill the FIFO and the divider holds window 1 (same section, and section Partition ports, Control ordering)
   * - outputs in reset
     - ``smp_ready``, ``lag_valid``, ``ctl_captured``, ``ctl_win_done`` and ``nbr_out`` read 0 in a core reset (*Siberut-SOS partition*, section Resets)
   * - ``nbr_out`` between reads
     - ``nbr_out`` does not change from a window's ``ctl_win_done``, or from a reset, until the next ``ctl_win_start``, because the core reset clears it and it is loaded only when a read reaches the read registers (*Siberut-SOS partition*, sections Window schedule, Clock gates and Resets)

``tb/sos_divider_checks.sv`` is bound into ``sos_part`` in this bench and in the top bench's runs of ``make peak-checks-rtl``. At every edge of ``clk`` in a core reset the divider's state, step counter, pair counter and bank flag must read 0. *Siberut-SOS partition*, section Resets, says that the core reset clears the divider, and section Clock gates counts its counters as control registers on the ungated clock. *Siberut-SOS interface*, section Scan and test, adds that every chain ends on a register that its level's reset clears, and chains 0 and 1 of the partition end on ``u_divider.pair[3]`` and ``u_divider.pair[2]`` (``runs/scan_chain_ends.rst``).

On the RTL the run passes in 0.5 s of wall time and 190 us of simulated time::

    free run: 48 records by 75081.8 ns
    held run: 48 records by 125204.2 ns
    after the reset: 16 records by 190451.6 ns
    BENCH PASS

Survivors
---------

Each mutant is applied by a sed file in ``tests/cases/`` to a copy of its one RTL file, so all instances carry it, and ``make mutant-survivors-bad`` runs the partition bench on each copy and needs the message below.

Survivor 100 (``tests/cases/mutant_fifo_full.sed``) turns the divider's ``if (!fifo_full)`` into ``if (!1'b0)``. ``push`` still waits for room, but the pair counter moves on, so a pair that finds the FIFO full loses its record. In the held run the divider skips all 16 pairs of window 1 and, since ``lag_ready`` is still low, all of window 2 as well. Window 2's ``ctl_win_done`` then comes after the usual window time, and only window 0's records leave::

    121.06 us  held run: window 2 finished while window 0's records filled the record FIFO
    160.38 us  held run gave 16 records for 3 windows instead of 48

Survivor 108 (``tests/cases/mutant_pair_reset.sed``) deletes ``pair <= '0`` from the divider's reset branch, so the pair counter keeps its value through a reset. Every window's copy sets it to 0 before it is used, which is why no port shows it, but the reset rule does. From power-up the counter is unknown in the four-state simulator, and in the reset of step 4 it holds the pair that the divider had reached::

    4.95 ns    divider's pair counter reads x in a core reset
    137.03 us  divider's pair counter reads 8 in a core reset

Survivor 109 (``tests/cases/mutant_fetch_open.sed``) ties the fetch gate's enable to 1. The kit's SRAM model changes its output only on a read, so between reads the read registers take the same word again and nothing changes, as release 1.0's reasoning said. The exception is a reset. The reset clears ``nbr_out``, and at the first edge after it the open gate loads the SRAM's last output, which at power-up is unknown and after step 4 is the last row's element 0::

    68.06 ns   nbr_out changed from 0000 to xxxx with no window running
    137.10 us  nbr_out changed from 0000 to e3e7 with no window running

``make mutant-survivors-bad`` greps for the known-value lines (8 and a hex word), so the two cases do not rest on the simulator's unknowns. The first lines of every case are kept in ``tools/excerpts/mutant_survivors_1_3_2.txt``. On the same copy of survivor 108, the top bench's ``workload`` and ``core_reset`` runs with the divider assertions fail at power-up too (4.95 ns, all four instances). In ``core_reset`` the later core resets come while the divider is idle, where the counter has wrapped to 0 after pair 15, so only the power-up reset shows it there.

.. list-table:: Answers before and after
   :header-rows: 1

   * - survivor
     - before
     - now
   * - 100
     - reasoning: the top drains ``u_part0`` at once, so its FIFO never fills
     - ``mutant-survivors-bad``, case ``fifo_full``: "held run gave 16 records for 3 windows instead of 48" at 160.38 us
   * - 108
     - reasoning: the copy sets ``pair`` to 0 before it is read
     - ``mutant-survivors-bad``, case ``pair_reset``: "divider's pair counter reads 8 in a core reset" at 137.03 us
   * - 109
     - reasoning: only ``nbr_out`` changes, and ``u_part0``'s goes nowhere
     - ``mutant-survivors-bad``, case ``fetch_open``: "nbr_out changed from 0000 to e3e7 with no window running" at 137.10 us

Each check of the bench and of the assertion file was also seen to fail once, by hand, on a copy made for it: the FIFO head always loaded from the divider (record 1 of the held run differs), ``lag_valid``, ``nbr_out``, the divider's step, state and bank flag each left out of the reset, a transmit of 4,097 beats (no ``ctl_captured``), a sequencer that never copies (no ``ctl_win_done``), and a bench copy that resets 400 cycles after the window, when all 16 records have gone.

What was run
------------

All runs used the RTL of d2fce3b and the simulator at 3 threads.

.. list-table:: Make targets
   :header-rows: 1

   * - target
     - result
     - wall time
   * - ``part-bench-rtl``
     - passes
     - 0.4 to 0.5 s
   * - ``peak-checks-rtl``, now with the divider assertions bound
     - passes, ``workload`` and ``core_reset``
     - 8.3 to 8.7 s, as before
   * - ``mutant-survivors-bad``
     - passes: all seven runs fail on the expected message
     - 2.4 to 2.7 s (1.3 s before)
   * - ``clock-gates-rtl``
     - passes
     - 8.6 s

``make peak-checks-rtl mutant-survivors-bad clock-gates-rtl`` passed in 19.6 s at the end. The new target and the extended ones are in CI and add about 2 s to it.

Not run
-------

The sign-off command's mutant check was not run again, and its draw still counts 100, 108 and 109 as survivors, because its bench is the top's and cannot hold a bound checker or a second bench. No proof of the three copies against the RTL was tried. The partition bench ran only in the four-state simulator, on one sample sequence, at 8 lanes, on the core settings' reset values, and not on a netlist. Its records are compared with each other and not with the reference model, so a fault that changes every run alike would pass it. A ring reset, scan and test mode are not exercised in it.
