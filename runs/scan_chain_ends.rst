Partition and top: scan chain ends
==================================

The four-state reset check found 20 of its 51 watched outputs unknown after reset, both with the stitched partition inside the top's RTL and with the placed top around the partition: ``scan_out`` bits 0, 1, 2 and 4 of each of the four partitions and of the top. These runs used the RTL of commit 790eea4 at seed 7 on 4 threads. The floorplan and grid scripts were being changed at the same time, so the layouts match no single commit.

Cause
-----

Stitching sorts each clock's flops along a serpentine and cuts the run into chains of equal length, so each chain ended on whatever flop lay at the cut. In the partition 7,087 of the 7,466 flops have their reset tied high. With ``scan_en`` at 0 the port showed the last flop's unknown state, here ``u_history.taps[2198]``, two peak-tracker flops and ``u_ring.frozen[24]``. ``scan_out[3]`` happened to end on ``u_capture.data[2]``, which has no reset either but loads the sample port in every cycle and so is known after one edge. At the top every chain leaves through ``u_part3``, so the same four bits are unknown there.

Fix
---

Stitching now checks the last flop of every chain after the cut. It must have a ``RESET_B`` that traces back through the reset tree and the synchronizer's test bypass to ``rst_n`` or ``ring_rst_n``. It must not be part of a synchronizer pair, and it must not be a port register, because that register's output is timed against its port's budget. Where the last flop fails, we move the qualifying flop of the same chain that adds the least wire on the way from the cut's last flop to the chain's exit, which is the ``scan_out`` pin or, at the top, the cell that leads into ``u_part0``. A chain that has no such flop takes one from another chain of the same clock. The partition's chain 1 crosses the lanes and peak trackers and holds only ``smp_ready``, a port register, so it takes ``u_divider.pair[2]`` from chain 0. The stage log names each end and the reason, here for the partition's chain 1 and the top's chain 3:

::

    SCAN chain 1 ends on u_divider.pair\[2\]$_DFFE_PP0P_, reset by rst_n, moved from place 1183 of chain 0, 864.6 um away with 0.0 um of detour, since the cut ended on g_peak\[6\].u_peak.c_minus\[0\]$_DFFE_PP_, whose reset is tied
    SCAN chain 3 ends on u_seq.valid_q\[3\]$_DFF_PP0_ as cut, reset by rst_n

.. list-table:: Chain ends of the partition
   :header-rows: 1

   * - chain
     - cut ended on
     - now ends on
     - detour
   * - 0
     - ``g_peak[9].u_peak.c_zero[16]``
     - ``u_divider.pair[3]``
     - 0
   * - 1
     - ``g_peak[6].u_peak.c_minus[0]``
     - ``u_divider.pair[2]`` (from chain 0)
     - 0
   * - 2
     - ``u_history.taps[2198]``
     - ``u_window_seq.tap_select[14]``
     - 0
   * - 3
     - ``u_capture.data[2]``
     - ``u_capture.ready_sent``
     - 365.0 um
   * - 4
     - ``u_ring.frozen[24]``
     - ``u_ring.holding[24]``
     - 0

The top's own chains end in ``u_datapath.u_fit.sel_ab[0]``, ``u_status.status_window_cycles[9]``, ``u_freeze_core.answer_seen``, ``u_seq.valid_q[3]`` and ``u_ring.segment[46]``. Chain 0 had been cut on ``res_data[36]``, a port register.

Results
-------

The "before" runs put the previous stitching script on the same global placement of the partition.

.. list-table::
   :header-rows: 1

   * - check
     - netlists
     - before
     - after
   * - ``reset-state-part``
     - stitched partition
     - 20 of 51 unknown
     - all known
   * - ``reset-state-part``
     - routed partition
     - not run
     - all known
   * - ``reset-state-top``
     - placed top, stitched partition before, routed partition after
     - 20 of 51 unknown
     - all known
   * - ``scan-shift-part``
     - routed partition
     - not run (chains of 1,845, 1,846, 1,846, 1,846 and 83 flops)
     - 1,844, 1,847, 1,846, 1,846 and 83 flops, all pass
   * - ``scan-shift-top``
     - placed top, routed partition
     - not run
     - 8,744, 8,756, 8,752, 8,752 and 513 flops, all pass

::

    RESET STATE PASS: 51 control outputs known from the first edge after reset to 5985 ns, all four streams woken
    PASS scan_chain_1: 1847 flops, zeros, ones and alternating bits out intact after 1847 shifts
    PASS scan_chain_1: 8756 flops, zeros, ones and alternating bits out intact after 8756 shifts

``reset-state-bad`` still fails on ``res_valid``. The new ``reset-state-chain-end-bad`` takes a copy of the stitched partition in which every chain ends one flop early, where the cut left it. It finds the 20 unknown outputs again, and it now runs in CI and with the other failure cases. In the stitched partition, equivalence with the RTL held (exit 0), and the floorplan and scan rules passed. The routed partition ends at 1.022 ns of setup slack and 0.100 ns of hold, with 0.100 ns of hold in shift mode and no DRC errors.

Not run
-------

The top was taken only to detailed placement. Its clock tree, routing and timing with the new chain ends are unchecked. The top's floorplan rules failed on 278 cells inside the SRAM keep-outs, which come from the floorplan scripts and not from stitching. The ends of the partition's chain 1 and the top's chain 1 lie 865 um and 3.1 mm from the cut's last flop, with detours of 0 and 8.8 um. That wire now runs between two functional flops, and its timing was seen only in the partition. The sign-off command, flat timing and idle power were not run on these layouts.
