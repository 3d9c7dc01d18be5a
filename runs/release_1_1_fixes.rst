Release 1.1: the three misses of the first release run
=======================================================

The first ``make signoff`` of release 1.1, at commit 0e418ef (``part_signoff_8``, ``top_signoff_8``), gave SIGNOFF PASS at both levels but left three rows in ``signoff/pending``: the partition's clock trunk rule, flat hold of the top's ``res_data`` outputs, and the bench's time. This record gives the cause of each, what was tried, and what went into the flow. The second release run, at commit c6883af, is in ``runs/release_1_1.rst``.

All trial layouts below were built with ``make THREADS=4`` (seed 7) from the committed scripts plus the change named, in build folders of their own. Layouts at 4 threads repeat exactly: the trunk figures of the chosen change came out the same, to the micron, in the release run.

Partition clock trunk at minimum width
--------------------------------------

**Cause.** The trunk builder clusters the first gating level's loads and puts a ``sg13g2_buf_8`` at each cluster's centre. One cluster holds the two SRAM clock buffers, one in each channel of the SRAM column, and ``u_gate_history``'s clock gate east of the column. Its centre fell over ``u_mem2``, and the buffer (``clk_trunk_014777``) was held in the nearest row, in the 26 um strip between ``u_mem1`` and ``u_mem2``. The SRAMs block Metal1 to Metal4 up to their outline, and the partition routes no vertical layer above Metal4, so every wire out of that strip leaves by its east end. The router ran the trunk on Metal5 along the strip's south edge, 0.38 um above ``u_mem2``'s outline, and dropped to Metal4 at x = 554.4 and 803.5 um. The Via4 landings there had no room for the trunk's doubled spacing to the SRAM's obstruction, and the router drew 0.24 um of each at the default width (``TAPER`` in the DEF). In release 1.0, without spare cells in the strip, the trunk reached the same buffer from the channel above.

**Tries**, each judged with ``make clock-trunks-part`` on the routed partition:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - trunk check
     - partition (flow's final report)
   * - ``part_trunk_1``
     - a 2 um Metal4 obstruction along each SRAM's edge without pins
     - **fail**: the same two drops, now 0.38 um above the band's edge (y = 1,212.02 um), 0.28 um at minimum width. The router keeps the Metal5 run as close to the obstruction as the default spacing allows and narrows the landing, whatever the obstruction is.
     - setup +1.058 ns, hold +0.101 ns, 38,978 cells
   * - ``part_trunk_2``
     - the trunk rule at twice the width and the kit's spacing, as the top's trunks have (the requirement asks for the width alone)
     - **fail**: no narrowed piece, but the trunk took another path round the column's east end and ran 30.66 um on Metal2 at x = 810.2 um beside ``u_mem2``, off its global route, where long signal wires fill Metal4 along the column
     - not kept
   * - ``part_trunk_3``
     - the kit's spacing, and a cluster buffer whose centre lies over the column stands east of it
     - pass: 3,642.6 um of trunk, 39.6 um of pin access
     - setup +0.903 ns, hold +0.102 ns, 39,450 cells
   * - ``part_trunk_4``
     - doubled spacing as before, and a cluster buffer whose centre lies over the column stands east of it
     - pass: 3,640.5 um of trunk, 40.1 um of pin access, nothing below Metal3, narrowest twice the minimum (Metal3)
     - setup +0.899 ns, hold +0.101 ns, 39,449 cells, no routing violation

**Fix** (commit 55906fe). ``trunk_location`` in ``flow/clock_tree.tcl`` places a cluster's trunk buffer at the centre of its loads, unless that centre lies over an SRAM (its halo included) or in the strip on the SRAM's side without pins (``pair_gap`` deep). Such a buffer stands ``trunk_column_clearance`` (10 um) east of the column's halo, level with the centre. In the release layout two buffers moved, to (826.56, 442.19) and (826.56, 1,128.24) um; the second is the one that had stood in the strip. The trunk keeps its doubled spacing (``part_trunk_4``). The Metal4 band of ``part_trunk_1`` was taken out again. (The commit message gives +0.880 ns, the detailed-route stage's figure; the final stage's is +0.899 ns.)

Flat hold of ``res_data``
-------------------------

**Cause** (``runs/release_1_1.rst``, first run). Every output's minimum delay of 0 is counted from the register at the mean clock arrival of the level being timed. Alone, the top counts it from its own registers. Timed flat, most registers are the partitions', and the reference moved to ``u_part0/u_peak_bank.held_peak[23]``, whose clock arrives 0.20 ns after the top's ``res_data`` registers at the fast corner. The top alone met these outputs with +0.133 ns; flat they missed by up to 0.022 ns.

**Fix** (commit 786d759). ``read_constraints`` in ``flow/load.tcl`` sets the minimum output delay of the ports in ``output_hold_ports`` to minus ``output_hold_margin`` whenever the flow reads the top's constraints, except in a view's session. The top's settings list ``res_data[*]``, ``res_valid`` and ``scan_out[0]`` to ``scan_out[3]``, the outputs launched by the top's own ``clk`` registers, with 0.15 ns. Every repair of the top, the hold repairs of the clock tree, global and detailed routing and both ECO rounds, then holds those outputs to the flow's hold margin (0.10 ns) plus 0.15 ns. Sign-off and the flat check read the constraints as written.

**Trial** ``top_output_hold_1``: the top with the change, on the ``part_trunk_1`` partition, flat-timed with both levels' sign-off parasitics (``signoff run ... --only parasitics``). Func passed at both corners, hold +0.070 ns at the fast corner with every ``res_data`` output met. Shift failed on another end: removal at ``u_sync_rst_core.meta`` -0.052 ns at the fast corner. The top's own repairs had already failed to meet that end within the flow's margin in that layout (``RSZ-0064`` in both ECO rounds, flow's shift hold -0.044 ns), and its final setup was -0.007 ns, after the enable of the band's clock gate (``u_gate_band``) had come out of a gate that placement put 4.4 mm east of it. That partition was not kept. In the release layout, built on ``part_trunk_4``, the top's flow reports +0.324 ns setup and +0.023 ns of shift hold with the margins in hand; the release run's flat timing is in ``runs/release_1_1.rst``.

Bench time
----------

The first release run's record gave 33.6 s (partition) and 40.3 s (top) as the sum of the twelve runs' wall times, and listed the top's as 0.3 s over the 40 s that the sign-off command asks for. The 70 to 72 s that release 1.0's review quoted is the sign-off report's own figure, ``rtl_simulation_s``, which adds up the runs' processor time (``runs/bench_time.rst``). In the same two reports of the first release run that figure was 26.2 s (``part_signoff_8``) and 22.4 s (``top_signoff_8``), and 30.2 s and 25.8 s in the ``--release`` runs. The wall times are longer because the runs wait for a processor while the sign-off command's other steps run beside them. By the measure that stood at 70 to 72 s, the bench was under 40 s in every sign-off run of release 1.1. The row was taken out of ``signoff/pending`` and the bench was not changed. The second release run's figures are in ``runs/release_1_1.rst``.
