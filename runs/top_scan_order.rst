Top: scan chain order
=====================

These runs took the top from synthesis to GDS on the RTL of commit 5c2909f (seed 7, 4 threads) with the top's own scan segment moved to the end of each chain. The partition was built again with the same scripts and came out the same (its ``5_scan_stitch`` DEF and netlist and its final DEF have the same sha256 as before).

Before
------

Stitching put the top's own flops in front of ``u_part0``. Chain k ran from ``scan_in[k]`` through the top's segment into ``u_part0/scan_in[k]``, so the five ``scan_in`` pins of ``u_part0`` were moved from the ports to the segment's last flop. The stage log of the previous script shows the segment ending on the buffer that leads into ``u_part0``::

    SCAN chain 0 on clk: 1368 flops, from u_datapath.u_fit.u_rc.remainder\[24\]$_DFFE_PP_ to u_datapath.u_fit.sel_ab\[0\]$_DFF_PP0_, then rebuffer6408/A

The sign-off command names scan insertions by port alone (``[[inserted]]`` in ``signoff/sos_top.toml``), so it compared those pins as functional inputs of the partition. On the same RTL, built from commit ddaf1e5 in a scratch folder, ``signoff run signoff/sos_top.toml --only equiv,rtl`` gave::

    OPEN  equiv        5 of 6 items passed, 48 s
            fail macros: 5 of 988 macro inputs differ from the synthesised netlist: u_part0/scan_in[0], ...
    OPEN  rtl          4 of 6 items passed, 93 s
            error registers: 246 of 5658 registers' next states are undecided, with differences elsewhere: ...
            fail macros: 5 of 988 macro inputs differ from the RTL: u_part0/scan_in[0], ...

Both stood in ``signoff/pending`` as tool rows.

Fix
---

Chain k now runs as the RTL wires it, from ``scan_in[k]`` through ``u_part0`` to ``u_part3``. The top's own segment takes over the net that ``u_part3/scan_out[k]`` drives (through the buffers that placement left on the way to the port), and its last flop drives the ``scan_out[k]`` port. Only the five ``scan_out`` ports are rewired. The rules for the segment stay as they were: one clock per chain, synchronizer pairs kept together, and a last flop that the reset clears. The exit used to choose that flop is now the ``scan_out`` pin at both levels, so chains 0 and 1 end on other flops than before (``u_datapath.u_fit.sel_p00[0]`` and ``u_datapath.u_speed.const_ok``).

The net that the port leaves is renamed ``scan_segment_in_k``. In the first build it kept the port's name, and the netlist writer renamed it ``net_scan_out_0_`` with a warning that a SPEF reader would take it for the port's net.

The floorplan rules now hold the order at the top. ``scan_in[k]`` must lead straight into ``u_part0``, the partitions must follow in order, and the top's own flops come after ``u_part3``. On the previous layout every chain fails::

    FAIL scan_chain_0: 1368 flops with own flops ahead of u_part0, u_part1, u_part2, u_part3 from scan_in[0] to scan_out[0] on clk, expected clk

``make floorplan-check-bad`` also runs a small top layout (``tests/cases/floorplan_bad_top.def``) with one flop ahead of ``u_part0`` and expects that line.

Second ECO round
----------------

The new layout passed the flow's own timing (+0.405 ns setup at the slow corner, +0.090 ns hold at the fast one), but sign-off's slack check on it failed::

    FAIL  slack        44 of 45 items passed, 106 s
            fail setup/func/slow_1p08V_125C: -0.12451 ns (at least 0), u_sync_rst_core.held$_DFF_PN0_/Q to u_gate_part0.u_cell/GATE; 2 of 11839 endpoints miss, by 0.2171 ns in all

The previous layout passed the same check at +0.212 ns, so the miss comes from the changed placement and not from a new path. The path is the core reset's enable of the root gates, which starts 4.26 ns late at the end of the free clock trunk and crosses the band through the reset tree. The ECO had mended ``u_gate_band`` on that path (-0.176 ns before it) by sizing up the shared inverters and adding a buffer on the ``u_gate_part0`` branch, and it judged its own new wires by the flow's extraction. A second ECO round on sign-off's extraction of the first round's layout saw the same -0.125 ns, resized 7 cells and left +0.121 ns in sign-off. The Makefile now runs the ECO twice (``11_eco`` and ``12_eco``), and the final stage reads the second round.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before (scripts of ddaf1e5)
     - after
   * - sign-off equiv
     - OPEN, 5 of 988 macro inputs differ
     - PASS, 6 of 6, 988 of 988 macro inputs
   * - sign-off rtl
     - OPEN, 4 of 6
     - PASS, 7 of 7, 180 of 18,022 points rest on the random runs
   * - sign-off slack, setup / hold
     - +0.212 / +0.107 ns
     - +0.121 / +0.074 ns
   * - sign-off electrical, crossings, structure
     - pass
     - pass
   * - flow, final stage: slow setup / fast hold / shift hold
     - +0.794 / +0.083 / +0.104 ns
     - +0.405 / +0.090 / +0.051 ns
   * - cells, cell area, utilization
     - 47,834, 756,955 um2, 31.2%
     - 47,324, 747,379 um2, 30.9%
   * - router markers after the ECO
     - 0
     - 0
   * - ``make scan-shift-top``
     - pass
     - pass
   * - floorplan rules, chain order
     - fail (all five chains)
     - pass
   * - ``make reset-state-top``
     - pass
     - pass

Chains of the top after the change (the partition's chains are 1,844, 1,847, 1,846, 1,846 and 83 flops, as before):

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - own flops
     - whole chain
     - own segment ends on
   * - 0
     - ``clk``
     - 1,368
     - 8,744
     - ``u_datapath.u_fit.sel_p00[0]``
   * - 1
     - ``clk``
     - 1,368
     - 8,756
     - ``u_datapath.u_speed.const_ok``
   * - 2
     - ``clk``
     - 1,368
     - 8,752
     - ``u_datapath.u_speed.constants``
   * - 3
     - ``clk``
     - 1,368
     - 8,752
     - ``u_seq.valid_q[0]``
   * - 4
     - ``ring_clk``
     - 181
     - 513
     - ``u_ring.segment[56]``

::

    scan chains of sos_top: 8744, 8756, 8752, 8752, 513 flops, 35517 scan flops in all
    SCAN SHIFT PASS

Sign-off ran ``--only equiv,rtl`` (``build/so_top_scan``) and ``--only slack,electrical,crossings,structure`` (``build/so_top_scan_timing``) on the final layout. ``make scan-shift-bad`` still fails as designed on the partition's chain 1.

Not run
-------

No full sign-off run was made at either level, and the DRC, LVS, IR drop and the levels check were not run on this layout. The partition's GDS was streamed again with a new sha256 although its DEF is unchanged, so the top's levels check may ask for a new partition run. Flat timing, EM and idle power need the top's full sign-off run and were not run. ``make antenna-top`` passes on the new GDS. ``make clock-trunks-top`` now reports 15.5 um below Metal3 (Metal2 runs of up to 4.5 um at the trunk buffers' pins) and a 0.83 um piece of ``clk_part0_trunk`` on Metal4 at the minimum width, against 6.1 um and no narrow piece before. The pending row carries the new figure.
