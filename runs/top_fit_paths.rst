Top: the fit engine's placed paths
==================================

These two runs placed ``sos_top`` with the partition's placed abstract, at the slow corner with ideal clocks, 5% OCV and 0.3 ns setup uncertainty, seed 7 and 4 threads. Run 7 used the RTL of commit 3fdb9fd and run 8 the RTL of commit 65e0c9f. Nothing else changed between them.

Failing paths
-------------

Run 7 missed the clock by 2.24 ns after detailed placement, with 240 failing endpoints. All but four were in the fit engine and its end-of-window unit. The worst endpoint of each group:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ns)
     - worst path starts at
   * - ``u_fit.u_rc`` remainder, quotient, result
     - 29
     - -2.238
     - ``u_rc.remainder[11]``
   * - ``u_fit.u_ad3.sum_q``
     - 26
     - -1.715
     - ``u_fit.sel_j[1]``
   * - ``u_fit.u_nm0.y``
     - 32
     - -1.568
     - ``u_fit.sel_p00[1]``
   * - ``u_fit.u_ad2.sum_q``
     - 26
     - -1.435
     - ``u_fit.sel_p00[1]``
   * - ``u_seq.valid_q``
     - 1
     - -1.161
     - ``smp3_valid``
   * - ``u_fit.u_fm0`` and ``u_fm1`` products
     - 47
     - -1.079
     - ``u_fit_seq.slot[1]``
   * - ``u_fit.u_ad0`` and ``u_ad1`` sums
     - 47
     - -0.902
     - ``u_fit.sel_c[0]``
   * - ``u_speed.u_serial`` exponent and triple
     - 10
     - -0.501
     - ``u_core_settings.set_pitch[1]``
   * - ``u_fit_seq.warm``
     - 15
     - -0.442
     - ``u_fit_seq.slot[1]``
   * - ``u_fit_seq.sw_new``
     - 3
     - -0.211
     - ``u_profile.win_index[1]``
   * - ``u_profile.win_anchor`` and ``lowest``, ``u_seq.part_clock_en``, ``u_fit.u_nm1.y``
     - 4
     - -0.124
     - various

The reciprocal's path ran through four restoring division steps. Each step's borrow chooses all 25 bits of the next remainder, and the repair buffered every one of these decisions::

    u_rc.remainder[11]/Q (sg13g2_sdfrbpq_1)        0.322
    rebuffer11007/X (sg13g2_buf_8)                 2.175
    rebuffer11011/X (sg13g2_buf_16)                2.341
    rebuffer13631/X (sg13g2_buf_16)                2.589
    ...
    rebuffer22627/X (sg13g2_buf_16)                4.042
    ...
    u_rc.remainder[10]/D                          11.284
    slack (VIOLATED)                              -2.238

In the other fit paths an operand came from a context's state register through a four-way multiplexer, selected by a ``sel_*`` register, then through the unit's operand multiplexer into the first stage of the unit. The path from ``sel_p00`` to the narrow multiplier spent 5.8 ns before it reached the multiplier's partial products, 1.0 ns of it on one weak inverter driving a long wire. Synthesis had met the clock with 0.04 ns to spare on these paths, which left no room for the wires.

Fix
---

- The reciprocal takes two radix-4 digits a cycle. Each digit compares four times the remainder with D, 2D and 3D in parallel, so only two decisions lie on a path. The latency stays at six cycles and the quotient bits are the same.
- Every read of the fit's state (P, A, B, C, J) and of v0 to v2 comes from a register. It loads in the cycle before the read, from the value after that cycle's write, so the schedule is unchanged.
- The warm flags are set from the registered hand-off a cycle after the store decision, and the switch fields load at every decision that finds the switch free. The end-of-window unit keeps the pitch's float form in a register.

The fit still costs 448 cycles a window (``fit_window_cycles`` of the bench's workload run), and the results match the model in every bench run. The new reciprocal was also compared with the model's ``frecip`` on all 2^23 mantissas, and every float unit on 20,000 random and edge operands.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - worst slack
     - TNS
     - failing endpoints
     - hold
     - cells placed
     - cell area
   * - 7, RTL 3fdb9fd
     - -2.238 ns
     - -227.21 ns
     - 240
     - -0.699 ns
     - 46,671
     - 710,006 um2
   * - 8, RTL 65e0c9f
     - +0.445 ns
     - 0
     - 0
     - -0.673 ns
     - 44,485
     - 709,233 um2

Run 8's worst paths are the first stages of the fit's adders and full multipliers (0.44 to 0.6 ns to spare), followed by the reciprocal at 0.67 ns. The top's logic synthesizes to 39,707 cells, 5,653 of them flip-flops (480 more than in run 7).

Left open
---------

Hold is before the clock tree and was not judged. The clock tree and routing were not run. The sample valid ``smp3_valid`` passed in run 8 with 1.97 ns to spare but failed by 1.16 ns in run 7 with no change to its logic, because it depends on where the placer puts ``u_seq.valid_q[3]`` relative to the partition's east end, so it must be watched in later runs.
