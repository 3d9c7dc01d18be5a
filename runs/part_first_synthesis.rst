Partition: first synthesis
==========================

The first full-size synthesis of ``sos_part`` (RTL of commit 3092daa, ``make synth-part``, 6 threads) took 6 s of CPU time and met the 9.708 ns clock by the synthesis estimate, with 0.02 ns to spare.

.. list-table::
   :header-rows: 1

   * - count
     - value
   * - cells
     - 32,519
   * - cells without buffers and inverters
     - 24,627
   * - flip-flops
     - 7,125
   * - SRAMs
     - 4
   * - cell area
     - 579,102 um2
   * - SRAM area
     - 1,055,785 um2

The latest path by the estimate runs inside the divider, from ``u_divider.pair[3]`` to ``u_divider.remainder[15]``, through about 40 gates (9.21 ns against 9.23 ns required).

From these areas the floorplan is 1,601.76 um wide and 1,999.62 um tall (height over width 1.248), with the core at 52% counting cells and SRAMs. The scan swap adds 103,000 um2 (flops from 49 to 64 um2), so the core is 57% full before placement and 56% after repair.

What does not fit the plan
--------------------------

The specification plans 17,000 cells for the partition and its sign-off limit is 34,000. This synthesis already has 32,519, and placement adds repair buffers, so the placed count (about 37,000) is over the limit. Cells without buffers and inverters (24,627) are also 45% over the plan. The flop count (7,125) is dominated by the history and the peak bank, which are what the RTL holds. No RTL was changed here. The count is for the RTL authors to judge against the limit.
