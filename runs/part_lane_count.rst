Partition: choosing the lane count
==================================

The partition was synthesized at 8, 12 and 16 lanes from the RTL of commit 2413209 with the project's synthesis script (high effort, slow corner, 2 threads). Cycles per window were measured in simulation from ``ctl_win_start`` to ``ctl_win_done`` and agree with 32 cycles a pass plus 28.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - cells less buffers
     - registers
     - cell area (um2)
     - cycles per window
     - lanes x cycles (budget 9,600)
   * - 8
     - 30,736
     - 22,467
     - 7,466
     - 576,910
     - 1,116
     - 8,928
   * - 12
     - 33,625
     - 25,036
     - 7,696
     - 614,930
     - 764
     - 9,168
   * - 16
     - 34,050
     - 25,470
     - 7,872
     - 625,598
     - 572
     - 9,152

The specification plans 17,000 cells and asks for the lane count that comes nearest. That is 8 lanes, so ``sos_pkg::LANES`` is now 8. The lanes are a small share of the partition: the history (2,312 registers, each with a direction multiplexer) is about 7,400 cells on its own, and the peak trackers and the divider's bank hold about 2,700 registers more. Even at 8 lanes the partition is 81% over the plan, and no lane count brings it near.

At 8 lanes a frame of 48 windows takes about 5,274 + 48 x 1,116 + 100, or 58,900 cycles, and the fit, which needs far less than 1,116 cycles a window, keeps pace. The synthesis estimate left 0.01 ns of setup margin at 8 lanes, against 0.03 ns at 12, before placement.
