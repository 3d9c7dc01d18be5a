Partition: the SRAM read path at placement
==========================================

The first placement of ``sos_part`` through detailed placement (RTL of commit 3092daa, seed 7, 6 threads) missed the clock by 0.66 ns. Every failing path started at an SRAM's read data:

::

    u_mem0.u_macro/A_DOUT[30] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   7.897   0.204 pF
    rebuffer9009/X (sg13g2_buf_1)                                   9.206
    u_row_fetch.sample[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)             9.448
    library setup time                                             -0.622
    slack (VIOLATED)                                               -0.661

Repair had also reported 256 capacitance violations, one at every SRAM output.

Cause
-----

The read registers take the SRAM outputs directly, as the RTL intends, but the placer left them in the logic east of the column, up to 400 um from their pins, and repair then put buffers on the long wires. The SRAM gives its data 7.27 ns after the clock when lightly loaded, so nothing but a short wire fits before the scan flop's 0.62 ns setup.

The SRAM's Liberty states its output load limit as ``6.4e-14`` in a library whose capacitance unit is the picofarad, which is a limit of practically zero. Every read net therefore reads as violating whatever its length, and repair buffered all of them.

Fix
---

Global placement now fixes each flop that an SRAM output drives alone in the rows right in front of that output, in the order of the pins, before the other cells are placed. The nets from the SRAM outputs to these flops are held from repair. Halos around the SRAMs became placement blockages at the same time.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack
     - TNS
     - SRAM output capacitance violations
     - utilization
   * - before (part_place_1)
     - -0.661 ns
     - -20.84 ns
     - 256
     - 56.1%
   * - after (part_place_2)
     - +0.981 ns
     - 0
     - 0 (nets held)
     - 56.1%

Left open
---------

Timing is with ideal clocks at the slow corner, 5% OCV and 0.3 ns setup uncertainty. Hold (-0.24 ns) is before the clock tree and was not judged. The SRAM output limit in the Liberty is a fault of the kit's view and will show at sign-off's electrical check on all 256 read nets.
