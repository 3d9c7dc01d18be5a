Clock trunks: every trunk buffer's input ringed
===============================================

Release 1.3's top (efe29b0, run ``top_signoff_12``) failed the trunk check by 0.115 um at one repeater of the core clock's corridor trunk to ``u_part2``::

    clk_part2_trunk13995: 1.14 um on Metal2 at (2771.80, 351.34) to (2772.20, 352.88), below Metal3
    FAIL clock_trunks: 58 nets, 13473.0 um of trunk and ..., 1.1 um below Metal3, ...

It was the third layout on which a trunk left Metal3 at a pin (after ``runs/clock_trunk_access.rst`` and the first partition of ``runs/release_1_1_fixes.rst``), and each time one pin had been mended. This record reads the jog on release 1.3's layout, lists the access of every trunk pin at both levels, and mends the cause for all of them.

The jog
-------

``clk_part2_trunk14293`` is an ``sg13g2_buf_8`` in the corridor between the band and the partitions, at (2771.04, 351.54) um in orientation MX, the eighth of the eleven repeaters that carry ``u_gate_part2``'s clock east along its lane. Its input pin A is a Metal1 bar from (2771.61, 353.46) to (2772.55, 353.82). The trunk reaches it from the Metal5 lane at y = 350.28 by a Metal4 drop at x = 2772.0. The corridor carries the records and the control between the band and the partitions, and 18 signal nets run along it on Metal3 within 3 um of the pin. Three of them held the Metal3 tracks over the pin and on each side of it (``u_datapath.u_fit.u_ad3.y[16]`` at y = 353.22, ``net7736`` at 353.64 and ``net7383`` at 354.06). The trunk's twice-wide via to Metal3 needs its own track and clearance on both sides, so the detailed router put the Via3 and Via2 at y = 351.54, the cell's lower edge, where a track was free, and ran 1.14 um of Metal2 (0.4 um wide, then 0.2 um) up to a Via1 on the pin. Its lower end at y = 351.34 lies 2.115 um below the pin, 0.115 um beyond the allowance.

None of the held-cell rules of ``runs/clock_trunk_access.rst`` reached this cell. ``hold_pin`` holds the last buffer of each corridor chain under its partition's ``clk`` pin, ``hold_at`` the first buffer in its gate's row and the balance buffers in their branch's row, and the 6 um Metal2 blockage columns lie only over the drops between a partition's ``clk`` pin and the buffer under it. The Metal2 ring round an input pin (``clear_pin``) was given only to the partition's first-level cluster buffers. The repeaters in the middle of a chain were placed by ``insert_buffer`` every 600 um along the lane and left to the legalizer, with nothing round their pins. They are the only trunk pins that face a channel full of signal wires, so the router met the crowded Metal3 there and nowhere else.

Every trunk pin on release 1.3
-------------------------------

``make trunk-pins`` (``scripts/trunk_pin_access.tcl``) lists every pin of every net with the ``clock_trunk`` rule. Each wire below Metal3 or under twice the minimum width is assigned to the pin nearest it, and the pin's margin is the 2.0 um allowance less the distance by which the farthest such wire reaches beyond the pin's box. A pin reached by vias and full-width trunk wires alone keeps the full 2.0 um. On the check's bad partition case the list gives -16.78 um at ``u_clock_buffer/X`` for its 20.16 um Metal2 run, and it fails on a DEF that it cannot read or that has no trunk net. The list covers more than the trunk check, which follows only the core clock from each partition's root gate to its ``clk`` pin at the top and from the ``clk`` pin down to the first clock gates in the partition. The other trunk nets are the root stub to the root gates, the free and band trunks and the ring clock's spine and taps at the top.

Smallest margins on release 1.3's layouts (``build/flow`` of the release run at efe29b0):

.. list-table::
   :header-rows: 1

   * - level and nets
     - pins
     - smallest margins, um
   * - top, the check's nets
     - 120
     - -0.115 at ``clk_part2_trunk14293/A`` (1.14 um of Metal2), +0.725 at ``clk_part3_trunk14308/A`` (0.96 um of Metal2), +0.850 at four chain heads (1.44 um of narrow Metal3 from the gate), +1.245 at ``clk_part2_trunk14294/A`` (0.84 um of Metal2)
   * - top, all trunk nets
     - 365
     - -21.33 at the ring taps of ``u_part0`` and ``u_part3`` (the drop to ``ring_clk`` on 23 um of Metal2), -4.28 at the root buffer's output, -1.79 to -0.49 at 22 ring clock balance buffers, -0.70 to -0.48 at the root gates' clock pins
   * - partition, all trunk nets
     - 29
     - +0.710 at ``u_gate_peaks``'s clock pin (1.32 um of narrow Metal3), +0.755 at two more gates, +1.245 at ``clk_sram15583/A`` (0.84 um of Metal2)

Within the check's nets, the three pins at risk after the failing one were all inputs of corridor repeaters that no rule held. Every wire below Metal3 in the partition's list was at an unringed input too.

Fix
---

``clear_trunk_inputs`` in ``flow/clock_procs.tcl`` runs at both levels once the trunks are placed. Every ``sg13g2_buf_8`` on a trunk net is held where it stands (``hold_at``, on a free site off fences and fixed cells, FIRM), the other cells are legalized round it, and its input pin gets the Metal2 ring of ``clear_pin``. The ring blocks Metal2 inside the cell round the pin, one trunk spacing off it, so the router can reach the pin only by a via stack at the pin. If a signal wire holds the tracks above the pin, the router must move the signal wire. We chose the ring over the other ways to the same end because it is the rule that has held at the partition's first-level buffers since ``part_route_12``, with no router fault against it. The check's nets then have no wire below Metal3 at any pin.

Two tries fell short on the way:

- The first try held the buffers FIRM where the legalizer had left them. Two of them stood across a fence, and the clock tree stage stopped with ``DPL-0033`` when the fences closed. Holding them with ``hold_at`` keeps them off fences.
- The second try also ringed the balance buffers (``sg13g2_buf_2``). In their small cells the router then tapered every 12 um hop between two balance buffers to default width, and the check failed with 290.3 um under twice the minimum width (``part0_delay14568``: 9.96 um on Metal5, 1.0 times the minimum). They are held in their rows as before, without the ring. Their pins in the check's nets kept at least +1.35 um on release 1.3.

The ring clock's balance buffers are now held in their tap's row as the core clock's are, because on release 1.3 the legalizer had spread them over three rows and the router joined them through Metal2.

Results
-------

The figures come from release 1.3.1's layouts, made by ``make signoff`` at cb8556e (``runs/release_1_3_1.rst``), with the checks of that run and ``make trunk-pins`` on the same layouts. The same flow built beforehand in main's build folder, restarting from release 1.3's saved stages, gave the same partition DEF and a top that passed the check as well (13,612.9 um, smallest margin on the check's nets +0.905 um).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (efe29b0)
     - release 1.3.1 (cb8556e)
   * - ``make clock-trunks-top``
     - FAIL, 1.1 um below Metal3 of 13,473.0 um
     - PASS, 0.0 um below Metal3 of 13,696.2 um
   * - ``make clock-trunks-part``
     - PASS, 4,345.3 um
     - PASS, 3,828.8 um
   * - top, smallest margin on the check's nets
     - -0.115 um
     - +0.905 um at the four chain heads (1.12 um of narrow Metal3 from the gate); the only Metal2 is 0.48 um at ``part0_delay14986/A`` (+1.585 um)
   * - partition, smallest margin
     - +0.710 um
     - +0.710 um at ``u_gate_peaks``'s clock pin, no Metal2 at any pin
   * - top, pins over the allowance on all trunk nets
     - 33
     - 16, none on the check's nets
   * - trunk buffers held and ringed
     - 4 (partition)
     - 10 (partition), 59 (top)

``make clock-trunks-bad`` still fails on its bad cases, and the trunk check and its allowance are unchanged.

Left open
---------

The trunk nets outside the check's reach still leave Metal3 at some pins. The ring clock's tap drops to ``u_part0``, ``u_part2`` and ``u_part3``'s ``ring_clk`` pins run 23 um on Metal2 from the lane to the partition's edge, as they did on release 1.3. The root buffer's output, the root gates' clock pins, and the free trunk's buffer at x = 1575 also reach up to 5.9 um on Metal2. The trunk check follows neither the ring clock nor the root stub at the top, and the architecture gives trunks only to the core clock from the root gates onward. We left them as they are. Bringing the ring clock under the rule would take at least a column kept free of cells from the lane to each ``ring_clk`` pin, and its trunk now tapers to default width for 2.2 um at those pins as well.
