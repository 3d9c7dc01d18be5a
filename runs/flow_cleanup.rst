Both levels: repeated code in the clock procedures and the wire parasitics
==========================================================================

Three pieces of flow code were written twice or done more often than needed, and were merged at commit 3f7c85e:

- ``clear_column`` and ``clear_pin`` in flow/clock_procs.tcl each looked up the routing layer under the trunk's lowest layer. Both now call ``layer_below_trunk``.
- ``held_boxes`` wrapped each region's boxes in a four-element fence record only to read the boxes back out. The boxes of the open fences and of the regions are now appended to the held boxes directly, in the same order as before.
- ``set_wire_parasitics`` in flow/load.tcl read the platform's setRC.tcl at every ``read_constraints``. The layer and clock wire values are now read once when flow/load.tcl is sourced, and a setRC.tcl without a clock wire line stops the session instead of leaving the clock wires at the tool's default.

The change touches every layout stage's stamp, because flow/load.tcl is in each of them. The top's synthesis ran again too, since its stamp holds the partition's abstract stamp.

Run
---

``make THREADS=4 layouts`` was run on a copy of the build of release 1.0 at 4 threads (part_route_13, top_route_19). Every stage of both levels was built again, and each DEF and netlist was compared with the release build by ``cmp``:

==============================================================  ===================
files                                                           against release 1.0
==============================================================  ===================
sos_part: 1_floorplan to 9_detail_route and final, .def and .v  byte-identical
sos_top: 1_floorplan to 12_eco and final, .def and .v           byte-identical
sos_top synthesized netlist                                     byte-identical
sos_part LEF and Liberty (slow, typ, fast)                      byte-identical
sos_part.gds, sos_top.gds                                       date fields only
==============================================================  ===================

The GDS files differ in 1,266 and 1,488 bytes, every one of them inside the date fields of the library and cell headers, which the stream writes at each run.

The final logs give the same figures as the release::

    STAGE final cells 38176 cell_area_um2 749554 macro_area_um2 1055785 core_area_um2 3145353 utilization_pct 57.4
    TIMING final worst_slack_ns 0.931 wns_ns 0.000 tns_ns 0.00 hold_ns 0.101
    STAGE final cells 48821 cell_area_um2 759854 macro_area_um2 186361 core_area_um2 3024195 utilization_pct 31.3
    TIMING final worst_slack_ns 0.470 wns_ns 0.000 tns_ns 0.00 hold_ns 0.107

Sign-off was not run on the rebuilt layouts, because they equal the release layouts on which both levels pass (``runs/view_stamps.rst``).
