Partition: clock tree, routing and the first sign-off
=====================================================

These runs took ``sos_part`` (RTL of commit d1df8e1, seed 7, 6 threads) from detailed placement through the clock tree, global and detailed routing, fill and GDS, and ran the sign-off command on the result. Run part_route_1 is the first routed layout and run part_route_2 the same flow after the fixes below.

The flow
--------

The ``clk`` trunk is built by script from the south-edge pin to the first gating level: the eight clock gates, one buffer in each SRAM channel for the two SRAMs that face it, and one buffer for the 274 registers on the ungated clock. The clock gates and buffers are clustered by halving into groups of at most four, with a ``sg13g2_buf_8`` at each group's centre and the root at the pin, which gives two levels. The trunk's nets carry a rule of twice the minimum width and spacing and are routed on Metal3 to Metal5, apart from the stubs into the cell pins. The trees below the gates are built with clusters of at most eight and a skew bound of 0.1 ns. Their depths follow their register counts, so before balancing the nine trees of ``clk`` ended between 1.40 and 2.39 ns (mean late arrival at the slow corner, placement estimates). Buffers after each tree's root bring them to 2.35 to 2.44 ns. The SRAM branches arrive at 1.41 ns, about 1 ns early for the read path, and ``ring_clk`` gets the same treatment on a trunk of one buffer.

Repair then runs at the slow and fast corners together with a hold margin of 0.1 ns, in the functional mode and again in scan shift, after the tree, after global routing and, for the few ends still short, on the extracted wires after detailed routing.

.. list-table::
   :header-rows: 1

   * - stage (part_route_2)
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - shift hold fast
   * - clock tree (placement estimates)
     - +1.086
     - +2.361
     - +0.274
     - +0.100
     - +0.100
   * - global route (route estimates)
     - +0.480
     - +2.362
     - +0.294
     - +0.099
     - +0.104
   * - detailed route (the flow's own extraction)
     - +0.638
     - +2.269
     - +0.302
     - +0.100
     - +0.100
   * - sign-off (extracted, slow at max RC, fast at min RC)
     - +0.554
     - +2.334
     - +0.294
     - +0.082
     - +0.082

Global routing ends with no gcell edge short of tracks. 22 edges, all at the mouths of the two SRAM channels, exceed the capacity left by the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) by one or two tracks each. Detailed routing ends with no violation in about ten seconds, and again after the repair on extracted wires.

First sign-off
--------------

::

    OPEN  electrical   12 of 19 items passed, 85 s
            fail capacitance/func/slow_1p08V_125C: 12 pins over; worst u_mem1.u_macro/A_DOUT[58] 154.8 fF (at most 64)
            fail port_buffers: 34 ports meet logic with no buffer or pad between: ctl_captured, lag_data[13], ...
    OPEN  slack        36 of 39 items passed, 88 s
            fail hold/shift/fast_1p32V_m40C: -0.4372 ns (at least 0), scan_in[1] to u_window_seq.last_pipe[2]$_DFF_PP0_/SCD
    OPEN  gatesim      0 of 22 items passed, 192 s
            fail synth/test=workload: ... top_fit.sv:278: Assertion failed in sos_tb.dut.u_datapath.u_fit: unique case
    PASS  drc          (0 markers; the other checks failed only on pending rows that no longer had anything under them)

Causes and fixes
----------------

Channel fences. The read registers are fenced into the SRAM channels, and the fence admits no other cell. Every buffer that repair put near them (scan enable, reset and repair buffers) was pushed out at legalization into the 22 um gap between ``u_mem1`` and ``u_mem2`` and into the strip south of the column, and the nets ran back north along the die's west edge. Global routing then left 1,025 gcell edges 1,735 tracks over their adjusted capacity. The regions are now taken away while repair and the tree add cells, and made again afterwards with every cell that stands in them. The same route then had 11 edges over by 12 tracks, and the first pass of detailed routing 464 violations in place of 2,038.

SRAM read registers. Global placement filled the rows in front of each SRAM from west to east. Its 64 outputs are 11.24 um apart and a scan flop is 16.8 um wide, so the flops drifted east and the last twelve wrapped to the far end of the next row, 155 fF against the SRAM's 64 fF limit. Each flop now takes the nearest free place over the first four rows, which alternates them between rows under their own pins.

Port buffers. Registers and logic met 34 ports directly. Global placement now puts a ``sg13g2_buf_4`` on every switching port and keeps it from repair, and scan stitching gives the ``scan_in`` and ``scan_out`` ports the same, since they are joined only after placement.

Shift hold. The flow timed the functional mode alone, where ``scan_in`` has a hold budget of 0. In shift it is -0.5 ns, and the first flop of each chain missed by up to 0.44 ns. Hold is now repaired in shift as well. Two ends were then still 0.04 to 0.05 ns short at sign-off: the chain heads of ``scan_in[1]`` and ``scan_in[3]`` stand up to 1.5 mm from their pins, and on those wires the estimates were 0.1 to 0.15 ns kinder than extraction. The estimates now take sign-off's 1.12 and 0.88 times the kit's wire capacitance at the slow and fast corners, and the routed design is extracted and hold repaired once more (five buffers).

The gate-level simulation failed at time 0 in an assertion of the top's fit RTL from a random start state. It passes since the top's RTL of commit 5c2909f, which keeps the RTL quiet before reset, with nothing changed in the partition.

Second sign-off
---------------

::

    PASS  slack        39 of 39 items passed, 147 s
    PASS  electrical   19 of 19 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 276 s
    PASS  drc          3 of 3 items passed, 1233 s
    PASS  lvs          10 of 10 items passed, 542 s
    PASS  ir           2 of 2 items passed, 594 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sos_part (not signed off): 27 passed; failed: gatesim; open: record

The one failure was the pending row of ``gatesim``, under which nothing failed any more.

.. list-table::
   :header-rows: 1

   * - figure
     - part_route_1
     - part_route_2
   * - setup slack, worst (ns)
     - +1.830
     - +0.554
   * - hold slack, worst (ns)
     - -0.437 (shift, fast)
     - +0.082
   * - SRAM outputs over 64 fF
     - 12
     - 0
   * - ports without a buffer
     - 34
     - 0
   * - gcell edges over adjusted capacity
     - 11 (by 12 tracks)
     - 22 (by 25 tracks)
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - placed cells, cell area (um2)
     - 39,104, 753,368
     - 37,783, 746,778
   * - utilization
     - 57.5%
     - 57.3%
   * - clock latency, skew, port skew (ns, slow)
     - 1.895, 0.241, 0.123
     - 2.002, 0.294, 0.150
   * - power (mW, workload), static drop
     - 58.7, 0.038%
     - 59.0, 0.039%

Setup fell by 1.28 ns because the worst path is now ``scan_in[3]`` to its chain head in the functional mode: the hold fix of the shift mode put a delay cell on that 1.5 mm wire, which the functional budget of 6.0 ns still covers.

With that row and the ``record`` row taken off the pending list, a third whole run on the same layout, with ``--record``, wrote its 21 main figures to the run table of the sign-off command and ended:

::

    PASS  drc          3 of 3 items passed, 1148 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sos_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Left open
---------

The timing views for the top come from the flow's own extraction at nominal wire capacitance, one corner a session, so the top's figures that rest on them are estimates until flat timing is run. Metal density was not checked, since the sign-off configuration does not ask for it.
