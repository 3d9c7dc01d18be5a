Both levels: second routed pass and sign-off
============================================

These runs took both levels again from the floorplan to GDS on the RTL of commit 5c2909f (seed 7, 5 threads) to clear what the first routed pass of the top left open (``runs/top_first_route.rst``). The partition changed in two places, the width of its ``clk`` pin and the ends of its scan chains (``runs/scan_chain_ends.rst``). The top changed in its floorplan, its feed, its clock tree stage and a new ECO stage after detailed routing.

North ports
-----------

The 264 north ports met their partitions' pins with nothing in between, because the partitions stood flush with the core's top edge and no row lay above them. The core now reaches 3.78 um closer to the north edge, and its top row, the port row, runs over the four partitions. It holds one ``sg13g2_buf_4`` right under each north port, and the port's and the partition's short wires are held as drawn. A port that also feeds the top's own logic (``smp*_valid`` in, ``smp*_ready`` out) gets a second buffer in the gap east of the pin, which carries the top's loads down to the band. The die keeps its 6785.76 x 2419.2 um, and the band loses 0.84 um.

The partitions stand 0.84 um below the port row. The row's lower Metal1 rail first lay 0.2 um from the partitions' obstruction, and the router flagged Metal1 spacing on all four, since the kit asks 0.6 um beside wide metal. The port row's rails get no via over the partitions, where no strap may come within the TopMetal1 spacing, and are fed in the gaps. The floorplan rule counts the port row's cells apart from the macros' keep-outs (265 cells).

Resets in scan shift
--------------------

In scan shift ``test_mode`` hands ``rst_n`` and ``ring_rst_n`` through the synchronizers' bypasses. The placer had put each synchronizer at the centre of its loads, 5.2 mm from the ``rst_n`` pin, so the shift path crossed the band twice and missed its 9.708 ns bound by 1.48 ns (top_route_3). Once that was mended, the same fault showed on ``ring_rst_n``, whose bypass stood over 5 mm from its south pin (-0.96 ns to ``u_part0/ring_rst_n``). Each synchronizer whose reset comes straight from a port is now fenced in a 20 um tall region by its pin with its bypass multiplexer: ``u_sync_rst_core`` beside the root gates at the west edge and ``u_sync_rst_ring`` at the south edge. Fencing the whole sequencer there as well was tried and dropped. Its valid registers then took the sample streams 5.6 mm from the north ports and missed setup by 2.2 ns at global placement.

The clock tree stage had repaired setup in shift mode ahead of the functional repair. That repair downsized 1,231 cells on paths that met at the shift mode's 40 ns period, and the functional repair after it ended at -6.9 ns. With the synchronizers at their pins the functional repair covers the shift paths, and the shift repair is gone. The stage now only reports shift slack.

Feed, clock pin and port buffers
--------------------------------

- With the partitions' sign-off run in place, sign-off counts each partition copy's 58.9 mW at the top, 274.5 mW in all against 40 mW before, and the drop on VSS rose to 1.01% of the supply (10.9 mV). Most of it lay along the 6 um TopMetal2 spines, which carry a whole strip's current from its one tap. Spines of 12 um take it to 0.62%.

- The two TopMetal2 markers of top_route_3 lay where a feed strap ended 1.88 um beside its own net's spine. Each spine now reaches over every strap of its net in its strip, and detailed routing ends with no marker.
- The partition's ``clk`` pin is 0.4 um wide (twice the Metal4 minimum, as the trunk) and 2 um tall, in place of 0.2 by 0.72 um.
- The buffers of the south and west ports are now held. Setup repair had taken out the one on ``rst_n``, and sign-off failed ``electrical:port_buffers`` on it.

ECO on the routed top
---------------------

The first sign-off run of this pass found one functional path 0.085 ns short at the slow corner (``u_fit.hot[3]`` to ``u_fit.rd_a[12]``) and ``smp0_ready``'s own load 0.37 ns over its slew limit, while the flow's own extraction still had +0.407 ns. Sign-off times the slow corner at 1.12 times the extracted capacitance, and this path drives 100 to 400 fF through two-input gates of the smallest drive. The slew came from ``smp0_ready``'s held net, which then still ran from the partition pin to the sequencer in the band. That port now has its split buffer like the inputs.

The new stage ``flow/top_eco.tcl`` first took the flow's own extraction with margins for the difference. On the next layout sign-off still found the fit's operand selects 0.34 ns short where the flow had +0.56 ns, on nets of 150 to 300 fF. The stage now reads the SPEF that sign-off's own parasitics check writes for the detail-routed DEF (``signoff run ... --only parasitics -D layout_def=...``). It repairs slew and load with 15% of each limit in hand, setup with 0.1 ns in hand in both modes, and hold in both modes, places the changed cells without moving the others and routes them incrementally. On the final layout it found one functional end 0.418 ns short on sign-off's parasitics (``u_fit.sel_v[1]``) and mended it with one larger cell, and it resized four more cells and added three buffers for slew and two for hold. It found nothing to repair in shift mode.

Reset bound across the hierarchy
--------------------------------

Flat timing showed what the hierarchical sign-off cannot: in scan shift ``ring_rst_n`` reached ``u_part3``'s ring registers 2.4 ns after its 9.708 ns bound. The top took 9.3 ns to the partition's pin through a chain of about 50 small buffers that slew repair had strung across the band, and the partition's own tree took 2.5 ns more. The top's constraints now end its share of the bound 3 ns before the partitions' reset pins, and the clock tree stage repairs the shift-mode paths again, ahead of the functional repair, with no sizing down and no buffer removal. That took ``ring_rst_n`` within the bound flat.

``rst_n`` still misses flat by 3.05 ns at ``u_part3/u_row_fetch.nbr_out[0]``. The top reaches the partition's ``rst_n`` pin at 6.6 ns, within its share, but the partition's core reset tree takes up to 5.8 ns from that pin. Giving the partition 4.7 ns was tried on a copy of the partition: its shift repair, with the same restraints, ended 2.98 ns short of that share at the clock tree stage, because slew repair builds these trees as chains of small buffers that setup repair does not rebuild. Both levels need a reset tree built by script, like the clock trunks, with the bound split between them. That is open.

Stage figures
-------------

Stages of the final top layout, worst slack in ns (the flow's own parasitics: placement, global routes, the flow's extraction; the ECO's first line is on sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - shift
   * - clock tree
     - +0.080
     - +2.728
     - +0.170
     - +0.026
     - setup -0.505
   * - global route
     - +0.512
     - +3.112
     - -0.014
     - -0.029
     - hold -0.044
   * - detailed route
     - +0.225
     - +3.194
     - +0.270
     - +0.104
     - hold +0.104
   * - ECO, before (sign-off's SPEF)
     - -0.418
     - +3.232
     - +0.235
     - +0.033
     -
   * - final
     - +0.794
     - +3.227
     - +0.235
     - +0.083
     - hold +0.104

Global routing ends with no gcell edge short of tracks, and detailed routing and the ECO's routing with no marker.

Sign-off and own checks, before and after:

.. list-table::
   :header-rows: 1

   * - item
     - top_route_3 (first pass)
     - top_signoff_3 (this pass)
   * - setup / hold, functional
     - +0.334 / +0.029 ns
     - +0.212 / +0.107 ns
   * - setup, shift
     - -1.479 ns
     - +0.750 ns
   * - ports without a buffer
     - 264
     - 0
   * - IR drop
     - 0.383% (partitions not counted)
     - 0.616% (274.9 mW, partitions' 236.4 mW included)
   * - supply EM at 1.25 x peak
     - 48.0%
     - 48.1%
   * - DRC
     - no verdict
     - clean, 590 rules of the main deck
   * - LVS, levels
     - partition's run not found
     - pass
   * - router markers
     - 2
     - 0
   * - trunk rule
     - 11.3 um under twice the width
     - 6.1 um of Metal2 at two buffer pins
   * - flat timing, shift
     - -7.49 ns
     - -3.05 ns (rst_n)
   * - idle power
     - 1.7%, no parasitics
     - 2.0%, extracted parasitics


What was run and what was not
-----------------------------

The partition's full run (``signoff run signoff/sos_part.toml --record``, 20 minutes) ends::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1227 s
    SIGNOFF PASS sos_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with setup +0.862 ns, hold +0.061 ns, 58.9 mW and a drop of 0.040%. The top's full run (``signoff run signoff/sos_top.toml --record``, 18 minutes) ends::

    PASS  slack        45 of 45 items passed, 136 s
    PASS  ir           2 of 2 items passed, 749 s
    PASS  drc          3 of 3 items passed, 985 s
    PASS  lvs          11 of 11 items passed, 1076 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  equiv        5 of 6 items passed
            fail macros: 5 of 988 macro inputs differ from the synthesised netlist: u_part0/scan_in[0], ...
    OPEN  rtl          4 of 6 items passed
    SIGNOFF OPEN sos_top (not signed off): 28 passed; open: equiv, rtl; not applicable: frozen, rebuilt, faults, record

The DRC ran the kit's main rules alone (``extra_rules = false``), as a release run of this size does, since the extra rules outgrew the machine's memory in the first pass. The rtl item also lists 246 fit registers as undecided "with differences elsewhere". Both open items come from the five ``scan_in`` pins of ``u_part0``, which stitching rewires to the end of the top's own segment and which the sign-off command's ``[[inserted]]`` table cannot name, since it takes only ports. To see what lies behind them, a copy of the final DEF was written with those pins joined back to the ``scan_in`` ports, as in the RTL, and the two checks were run on it alone with a copy of the configuration that names that DEF as ``layout_def``::

    read_db build/flow/sos_top/sos_top.odb
    set block [ord::get_db_block]
    set part [$block findInst u_part0]
    for {set k 0} {$k < 5} {incr k} {
        set net [[$block findBTerm "scan_in\[$k\]"] getNet]
        set pin [$part findITerm "scan_in\[$k\]"]
        $pin disconnect
        $pin connect $net
    }
    write_def build/try/rejoin/sos_top.def

On that copy equiv passes (6 of 6) and rtl passes (7 of 7), with 182 of 18,022 compare points resting on the random runs. The partition reads those pins only at its first scan flops' SCD inputs, and the scan shift runs flush every chain through them.

The project's own checks on the final layouts:

- ``make scan-shift-part scan-shift-top``: every chain flushes zeros, ones and alternating bits at both levels (1,844 to 1,847 and 83 flops in the partition, 8,744 to 8,756 and 513 at the top).
- ``make reset-state-part reset-state-top``: all 51 control outputs known after reset at both levels.
- ``make em-part em-top``: 15.5% and 48.1% of the DC limit at 1.25 times the measured current, both on Metal1.
- ``make idle-power`` on the final netlists with both levels' sign-off parasitics: 3.37 mW idle, 2.0% of the 166.4 mW of the standard cells at full load.
- ``make flat-timing`` with both levels' sign-off parasitics: the functional mode passes at both corners (setup +0.213 ns, hold +0.045 ns, neighbor bus hold margin at least 0.623 ns at the fast corner). Shift fails on ``rst_n`` by 3.05 ns, as described above.
- ``make antenna-top`` on the final GDS: no gate over 1.1 times the limit.
- ``make clock-trunks-top``: fails on 2.8 and 3.2 um of Metal2 where the router reaches two trunk buffers' Metal1 pins, beyond the 2 um taken as pin access. No trunk piece is under twice the width, now that the partition's pin is as wide as the trunk. ``make clock-trunks-part`` fails on Metal2 runs of up to 11.2 um into the clock gates' CLK pins (23.5 um in all), where the first routed partition had none. The router takes the pins' gcells on lower metal, and the flow has no rule that keeps it off.
- The floorplan rules pass on the placed top.

Not run on these layouts: the full chip's pad ring and seal, which are outside the block, and metal density.

