Top: clock trunks, routing and the first sign-off
=================================================

These runs took ``sos_top`` (RTL of commit 5c2909f, seed 7, 5 threads) from detailed placement through the clock tree, the partition diodes, global and detailed routing, fill and GDS, on the partition's final abstract and its slow, typical and fast views. The sign-off command then judged the result. Run top_route_1 kept the band of 302.8 um from the placed top. Its first global route failed with 8,160 gcell edges over capacity, all between x = 2,000 and 4,500 um. The router found 1,984 nets that must cross the edge from (2599.2, 115.2) to (3816.0, 316.8) um, over the two SRAMs and u_part1, against 1,560 tracks across it (its own warning is kept in the tools folder's excerpts).

The two SRAMs fill the lower 119 um of the band's middle, and only Metal3 and Metal5 carry horizontal signals above them. Even with no layer adjustment the route kept 113 edges over and the router foresaw 200% demand at (2620.8, 86.4) um. A band utilization of 0.26 in place of 0.32 makes the band 367.1 um tall and the die 6785.76 x 2419.2 um, exactly 2.80 to 1, the least ratio allowed. The same route then finished with no edge short of tracks. A placement density of 0.55 instead was tried too. Its first route left 1,836 edges over the adjusted capacity against 1,698 at 0.70, and detailed placement missed setup by 0.33 ns, so 0.70 stays.

Trunk wires
-----------

In top_route_2 the trunks were balanced on the placement's estimate, which gives every net 2.1 to 2.5 ohm/um. Routed and extracted, a 580 um trunk stage on twice-wide Metal5 has 150 ohm and 85 fF, about 0.26 ohm/um. The long trunks came out much faster than balanced:

.. list-table::
   :header-rows: 1

   * - run
     - slow skew after extraction (ns)
     - next partition later by (ns)
   * - top_route_2, placement wires
     - 0.474
     - -0.165, -0.163, -0.145
   * - trunks as clock nets with their routed wire values
     - 0.227
     - -0.074, 0.000, 0.082
   * - top_route_3, delay buffers on the trunk lanes behind the first trunk buffer
     - 0.172
     - 0.001, -0.029, 0.011

The trunk nets are now clock nets, and the balance times them with 0.26 ohm and 0.13 fF per um. The delay buffers first stood next to one another by the root gates. Their short hops went down to Metal2 over up to 4.9 um, 28 um in all, which the trunk check does not take as pin access, and 12 um apart in the same rows they still left 23.6 um. On each trunk's own lane, behind the first trunk buffer rather than the weak gate, no trunk wire is left below Metal3.

Other faults found
------------------

- The nets of the north ports were held before repair, found by their pins on the north edge, which the supply taps share. VDD and VSS were held with them, so no later ``global_connect`` reached the fill and the diodes. The first full sign-off run saw 302,150 supply pins on no net and could not count the drop. Supply nets are now left out.
- In scan shift ``test_mode`` passes ``rst_n`` around the reset synchronizers, and the reset tree from the west pin to the synchronizer at x = 5.2 mm and back missed the 9.708 ns bound by 2.87 ns (88 endpoints). A setup repair in shift mode ahead of the functional repair at the clock tree took it to +1.5 ns there. The later stages repair only functional setup, and sign-off still finds -1.48 ns.
- The 82 switching ports on the south and west edges had no buffer. Each now has one at its pin.

Stage figures, top_route_3
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow
     - setup fast
     - hold slow
     - hold fast
     - shift hold
   * - clock tree (placement)
     - +0.766
     - +2.653
     - -0.006
     - -0.054
     -
   * - global route (route estimates)
     - +0.526
     - +3.094
     - +0.140
     - +0.016
     - +0.025
   * - detailed route (the flow's extraction)
     - +0.905
     - +3.126
     - +0.181
     - +0.056
     - +0.056
   * - sign-off (slow at max RC, fast at min RC)
     - +0.334
     - +3.065
     - +0.264
     - +0.029
     - +0.029

Detailed routing leaves two markers, both TopMetal2 spacing inside one net of the feed: a VDD strap at x = 1,367.88 um ends 1.88 um from the VDD spine that starts at 1,371.76 um on the south edge, and likewise for VSS at x = 5,414 um on the north edge. The feed's straps start at their strip's edge while the spines stop half a spine gap short of it. Sign-off's own router check leaves supply spacing to the DRC deck and passes.

First sign-off
--------------

The first full run, on the layout before the last three fixes, took 134 minutes::

    OPEN  grid         6 of 7 items passed
            fail pins: 302150 supply pins are on no net of their kind
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 312 ports meet logic with no buffer or pad between
    OPEN  slack        43 of 45 items passed
            fail recovery/shift/slow_1p08V_125C: -2.8677 ns, rst_n to u_datapath.u_results.res_data[60]$_DFFE_PP0P_/RESET_B
    OPEN  drc          2 of 3 items passed, 8013 s
            error run: klayout exited with -9: no output
    OPEN  lvs          11 of 12 items passed
            error inside/sos_part: nothing shows that this macro is clean
    SIGNOFF FAIL sos_top (not signed off)

The DRC's extra rules ran as five processes of 16 to 22 GB, and the kernel stopped three of them for memory. LVS compared 197,231 instances, 46,766 nets and 352 ports with no open or short. The other failures were rows of the pending list under which nothing failed any more.

The run on the fixed layout, limited to placement, grid, routing, antenna, power, IR drop, slack, clocks, electrical, corners, parasitics and macros, passes all but two::

    PASS  grid, ir (0.383% of the supply), power (40.0 mW), routing (0 router markers), clocks, antenna
    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 264 ports meet logic with no buffer or pad between: smp0_data[0], ...
    OPEN  slack        43 of 45 items passed
            fail setup/shift/slow_1p08V_125C: -1.4787 ns, rst_n to block_diode_66/A; 3 of 11841 endpoints miss
            fail recovery/shift/slow_1p08V_125C: -1.1136 ns, rst_n to u_datapath.u_fit.u_rc.round[0]$_DFFE_PP0P_/RESET_B

The 264 ports are the north ports, which join a partition pin 7.56 um from the die edge where no row stands. Clock skew at the top's own registers is 0.26 ns and port skew 0.19 ns of the 0.5 ns allowed. The own checks on this layout: electromigration at 48.0% of the DC limit (Metal1, at 1.25 times the measured current), functional flat timing at +0.334 ns setup and +0.027 ns hold with a neighbor bus hold margin of at least 0.637 ns at the fast corner, and shift flat timing at -7.49 ns setup through the same reset bypass. The trunk check fails on 11.3 um of default-width Metal4 where the router tapers each partition trunk into the 0.2 um ``clk`` pin, 2.2 to 3.0 um from it against the 2 um that the check takes as pin access.

Not run to its end on the final layout: DRC, whose extra rules alone in one process had not ended after 45 minutes at 28 GB and were stopped. Not run on it: equivalence, the RTL comparison, gate simulation and the levels check. These last passed or stayed open in the first full run for reasons outside the layout.
