Clock trunks from the root pins
===============================

The specification's trunk rule runs from the root to each instance's clock port and on to the instance's first gating level. Up to release 1.3.1 the trunk check followed only the core clock, at the top from each partition's root gate to its ``clk`` pin. The stub from the ``clk`` port to the root gates and the whole ring clock were left out, and ``make trunk-pins`` showed that they did not keep to the rule (``runs/clock_trunk_pins.rst``). This record extends the check to both clocks from their ports, reads release 1.3.1's layouts with it, and mends each cause in the flow.

The check's reach
-----------------

``scripts/clock_trunks.tcl`` now walks forward from each clock port through buffers, keeping every net that leads to an end. At the top the walk passes through the root gates, and its ends are every partition's ``clk`` pin (from ``clk``) and every ``ring_clk`` pin (from ``ring_clk``). In the partition its ends are the first clock gates reached from ``clk`` and from ``ring_clk``. Branches to ungated registers, the top's free and band trunks and the ring clock's own tree at the top lead to no end and stay outside. The walk lives in ``scripts/trunk_layout.tcl``, so ``make trunk-pins`` names the clock of every pin it lists and prints the smallest margin per clock. The allowance, the Metal3 floor and the width rule are unchanged.

``make clock-trunks-bad`` has three new run cases, a Metal2 run in the stub from ``clk`` to the root gate, a ring clock drop to ``ring_clk`` on Metal2 and a partition ring trunk at minimum width, and two new failures, a top without a ``ring_clk`` port and a missing DEF. The old cases now carry a good ring clock as well and still fail on their own runs. The check of d2fce3b passed all three new run cases.

Release 1.3.1 under the extended check
--------------------------------------

On release 1.3.1's layouts (cb8556e, the release run's build) the partition passes, 8 nets with 4,077.8 um of trunk, and the top fails::

    trunk from the clk port to 4 partition pins over 62 nets
    trunk from the ring_clk port to 4 partition pins over 51 nets
      ring_part0_tap14549: 2.20 um on Metal4 at (383.90, 371.60) to (384.10, 374.00), 0.20 um wide, 1.0 times the minimum
      ring_part0_tap14549: 23.40 um on Metal2 at (387.16, 340.12) to (387.56, 363.92), below Metal3
      ring_part2_delay14630: 2.82 um on Metal2 at (3756.76, 335.50) to (3757.16, 338.72), below Metal3
      ring_root14565: 1.56 um on Metal2 at (43.00, 30.16) to (43.40, 32.12), below Metal3
      clk_root14547: 1.98 um on Metal2 at (95.80, 185.14) to (96.20, 187.52), below Metal3
      ring_spine_trunk14554: 1.98 um on Metal2 at (5432.44, 334.12) to (5432.84, 336.50), below Metal3
    FAIL clock_trunks: 113 nets, 20222.0 um of trunk and 144.9 um of pin access, 84.8 um below Metal3, 13.7 um under 2 times the minimum width, ...

.. list-table:: Failing segments on release 1.3.1's top
   :header-rows: 1

   * - where
     - segments
     - cause
   * - ring taps of ``u_part0``, ``u_part2``, ``u_part3``
     - 22.4 to 23.4 um of Metal2 each
     - The tap stood on the ring lane 34 um below the partition and drove the ``ring_clk`` pin directly. That net is long enough to get an antenna diode beside the pin, and the router ran the trunk up to the diode on Metal2.
   * - the four ``ring_clk`` pins
     - 2.2 to 2.6 um of Metal4 at minimum width, plus short pieces
     - The partition's ``ring_clk`` pin was drawn at minimum width, so the trunk tapered before it, as the ``clk`` pin's had before it was widened.
   * - last balance buffer of ``ring_part0``, ``ring_part2``, ``ring_part3`` and ``ring_part1``
     - 1.56 to 2.82 um of Metal2
     - The taps were left to the legalizer, which put them a row above their balance buffers, and the router joined the rows through Metal2.
   * - spine's last buffer
     - 1.98 um of Metal2
     - It was placed on the farthest tap's spot and legalized a row up.
   * - ring root to the spine's first buffer
     - 1.56 um of Metal2
     - The two were placed at one spot and legalized a row apart.
   * - core root buffer's output
     - 1.98 um of Metal2
     - The router left the output pin through Metal2 to a free Metal3 track a row away.

Smallest pin margins to the 2.0 um allowance, from ``make trunk-pins``: top core clock -0.920 um at ``clk_root14912/X``, top ring clock -21.330 um at the diode on ``u_part0``'s tap, partition core clock +0.710 um, partition ring clock +1.240 um. The root gates' clock pins, at -0.70 to -0.48 um on release 1.3, kept +1.59 um on 1.3.1.

Fix
---

Each change applies the rule that already served the core clock's chains (``flow/top_clock_tree.tcl`` and ``flow/part_floorplan.tcl``):

- The partition's ``ring_clk`` pin is drawn 0.8 by 2.0 um like ``clk``, so the trunk enters it at full width. The pin keeps its place on the south edge. Both levels were laid out again with the partition's new views.
- Each partition's ring tap now drives a trunk buffer held under the ``ring_clk`` pin, with a 6 um column of Metal2 blocked up to the pin (``hold_under_pin``, now shared with the core clock's chains). The net to the pin is a few um long, so it gets no antenna diode (131 diodes at partition inputs against 135).
- The taps are held in the lane's row, where their balance buffers stand, and the spine's last buffer is held beside the farthest tap in that row.
- The ring root buffer and the spine's first buffer are held side by side in one row.
- The two root buffers' output pins and the five root gates' ``CLK`` pins get the Metal2 ring of ``clear_pin``, so the router takes a via stack at each pin.

The first layout with these changes, except the ring on the root gates and the spine's last buffer, still failed on 7.7 um of Metal2. The router joined the five root gates, which stand in a column one row apart, through 1.44 um Metal2 runs between their ``CLK`` pins (on release 1.3.1 it had used Metal4), and the spine's last buffer sat a row above the farthest tap. The next layout, with both added, passed. A third try also ringed the output of every trunk buffer at the top. It passed as well, but it did not move the free trunk buffer's 5.3 um of Metal2 at its output, put 2.5 um of Metal2 at a free trunk balance buffer, and lowered the top's hold slack by 9 ps, so it was not kept.

Results
-------

The figures come from release 1.3.2's layouts, made by ``make signoff`` at caa2583 (``runs/release_1_3_2.rst``), with the checks of that run and ``make trunk-pins`` on the same layouts. The same flow in main's build gave the same partition and a top that passed as well (``top_route_trunk_5``).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3.1 (cb8556e)
     - release 1.3.2 (caa2583)
   * - ``make clock-trunks-top``, both clocks
     - FAIL, 84.8 um below Metal3 and 13.7 um narrow in 20,222.0 um
     - PASS, 115 nets, 20,066.1 um, nothing below Metal3 or narrow
   * - ``make clock-trunks-part``, both clocks
     - PASS, 8 nets, 4,077.8 um
     - PASS, 8 nets, 3,937.2 um
   * - top, core clock, smallest margin
     - -0.920 um (root buffer's output); +0.905 um on the nets of the old check
     - +0.350 um (root buffer's output, 0.96 um of Metal2 under the cell's rail, where the ring stops); +0.905 um on the nets of the old check
   * - top, ring clock, smallest margin
     - -21.330 um
     - +1.250 um
   * - partition, core and ring clock
     - +0.710, +1.240 um
     - +0.710, +1.260 um
   * - top, pins over the allowance on any trunk net
     - 16
     - 3, on the free and band trunks
   * - antenna diodes at partition inputs
     - 135
     - 131
   * - trunk buffers held and ringed, top and partition
     - 59, 10
     - 64, 10

``make clock-trunks-bad`` fails on every old and new case. No trunk margin of the old check's nets was given away.

Left open
---------

The free and band trunks to the top's own units are outside the rule, and three of their pins still leave Metal3: the free trunk's buffer at x = 1501 um reaches its output through 5.3 um of Metal2 (margin -4.28 um, -1.34 um at another place on release 1.3.1), the band trunk's buffer at x = 3658 um through 1.56 um, and one band balance buffer's input through 1.14 um. Ringing every trunk buffer's output did not move the first. We did not look further.
