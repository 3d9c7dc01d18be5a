Top: first synthesis
====================

The top is synthesized with the partition as a hardened block timed by its placed slow-corner view, so the counts below are the top's own cells (``make synth-top``, 6 threads, high effort).

.. list-table::
   :header-rows: 1

   * - count
     - top RTL before 03eaa33, medium effort
     - RTL of 7e61a9a, high effort
   * - cells
     - 42,160
     - 40,196
   * - cells without buffers and inverters
     - 33,900
     - 33,793
   * - flip-flops
     - 5,149
     - 5,168
   * - cell area
     - 590,188 um2
     - 574,940 um2

The specification plans 16,000 cells for the top's own logic and its sign-off limit is 32,000. Both syntheses are over that limit, before the 5,000 or so cells that scan, repair and the port buffers add in placement. The fit engine is most of the area. No RTL was changed here.

The partition of commit 7e61a9a synthesizes to 33,792 cells (25,252 without buffers and inverters, 7,648 flip-flops), also near its limit of 34,000 before placement adds about 5,000.
