Spare cells in both levels' base layers
=======================================

Release 1.0 held no spare cells, so any change of function after the base layers were fixed would have meant a new layout. From release 1.1 on, both levels carry islands of spare cells that the metal-only ECO stage (``runs/metal_eco_rehearsal.rst``) can wire into the design. This record gives the mix, the pitch and the checks. The figures are those of the first release run of 1.1, built by ``make signoff`` at commit 0e418ef (seed 7, 4 threads, ``runs/release_1_1.rst``). The release layouts of commit c6883af gave the same islands, counts and reach (154.7 and 159.7 um).

Mix
---

The ECOs that a block like this one needs most after tape-out are a gate added in a control path, a condition inverted, a register added to a pipeline or a state bit, and an enable changed on a clock gate. The release 1.0 netlists show what the logic is built from (cells of the final netlists without fill and diodes):

.. list-table:: Cells by function in the release 1.0 final netlists
   :header-rows: 1

   * - function
     - sos_part
     - sos_top
   * - AOI, OAI, AO and OA gates
     - 10,613 (27.8%)
     - 17,483 (36.1%)
   * - inverters
     - 8,804 (23.1%)
     - 6,944 (14.3%)
   * - flops, all with reset and scan (``sdfrbpq_1`` and ``_2``)
     - 7,466 (19.6%)
     - 5,653 (11.7%)
   * - buffers and delay cells
     - 5,214 (13.7%)
     - 6,104 (12.6%)
   * - NAND and NOR
     - 3,348 (8.8%)
     - 9,806 (20.2%)
   * - XOR and XNOR
     - 783 (2.1%)
     - 2,059 (4.2%)
   * - AND and OR
     - 782 (2.0%)
     - 1,515 (3.1%)
   * - tie cells
     - 1,828 (4.8%)
     - 1,141 (2.4%)
   * - clock gates (``slgcp_1``) and multiplexers
     - 11
     - 28
   * - all
     - 38,175
     - 48,486

Every island holds the same 13 cells and the tie cells for their inputs:

.. list-table:: One island
   :header-rows: 1

   * - cell
     - count
     - what it serves
   * - ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``
     - 1 each
     - a register or a state bit, as the design's own flops (reset and scan)
   * - ``sg13g2_slgcp_1``
     - 1
     - a clock gate or a changed gate enable, as the design's own gates
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - a gate added in a control path
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a two-level term, the design's most common function
   * - ``sg13g2_xor2_1``
     - 1
     - an inverted or compared condition
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a bypass
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 1 each
     - an inverted condition, or a stronger inverter for a longer wire
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - a delay or a repeater on a new wire
   * - ``sg13g2_tielo``
     - 4
     - ties the island's 32 inputs low, 8 to a tie cell (the Liberty fanout limit)

An island is 77.3 um of cells in a row, about 292 um2. Every input is tied low, so the flops sit in reset with their clocks low and the clock gate's output stays low. No spare input floats and no spare output toggles, so the islands draw leakage only. The outputs are unconnected. A spare flop is not on a scan chain. A flop that an ECO uses joins no chain either, and its scan pins stay tied.

Pitch
-----

The islands must reach every logic cell within about 150 um, so that a new gate's wires stay as short as the design's own and the change can be routed in the same metal. ``flow/spare_cells.tcl`` runs at the end of each floorplan stage. It takes the rows less the fixed cells, the hard blockages, the rows in front of each SRAM's pins (left to the read registers that global placement fixes there) and, at the top, the reset synchronizers' fences, and samples them every 20 um along every fourth row. A triangular lattice of pitch 260 um (1.73 times the reach) places the first islands at the sample point nearest each lattice point, a greedy cover then adds islands for the points that the lattice leaves, and any island whose points all lie within reach of others is dropped. Each island's cells, widest first, take the free place nearest its centre, and all are FIRM from there on. The placer, the clock tree and repair work round them. ``build/flow/LEVEL/spare_cells.csv`` lists every spare cell with its island, master, place and orientation.

.. list-table:: Islands of release 1.1
   :header-rows: 1

   * - level
     - islands
     - spare cells
     - share of placed cells
     - farthest logic cell from an island's centre
   * - sos_part
     - 56
     - 952
     - 2.5%
     - 154.7 um
   * - sos_top
     - 129
     - 2,193
     - 4.4%
     - 159.7 um

The count is twice the 2% that we aimed for at the top, because 69 of its 129 islands stand outside the band. The four partitions leave five columns of rows 50 um wide beside them (45 islands, nine to a column, one every 225 um, the lattice's row pitch), and the port row runs over them (24 islands, about 250 um apart, their cells strung between the port buffers). Repeaters, clock buffers of the branches to the partitions and the partitions' input ties are placed in the columns, up to 1,420 um above the band. A first build that left the columns out had 87 islands and left 75 cells up to 928 um from the nearest one. The band alone takes 60 islands, which is 2.1% of the placed cells. Smaller islands would break the fixed mix, so we kept the full mix and took the count. The partition's 2.5% comes from the same reach over its logic region, the channels and the strip between the SRAM pairs.

In the partition, an island in the strip between ``u_mem1`` and ``u_mem2`` is needed as well. A first build kept 20 um clear round the SRAMs on every side, which closed that 15 um strip, and 34 repeaters placed in it were up to 401 um from an island. The clearance now covers only the pin side.

The islands moved the top's placement enough to show a weakness that release 1.0 had passed by chance. Global placement drew the registers of the sample streams' valid bits (``u_seq.valid_q[0..3]``) toward their north pins, up the columns and into the port row, where the clock arrives early: sign-off's port skew check failed by 0.06 to 0.08 ns (runs ``top_spare_signoff_0`` and ``top_spare_timing_2``, ``u_seq.valid_q[1]`` at 3.878 ns against a mean of 4.441 ns). In release 1.0 one of them already stood 600 um up a column. The global placement stage now brings these registers straight down into the band's top rows before legalization (``band_registers`` in ``flow/top_settings.tcl``), and the check passes (``top_spare_timing_3``, and the release's ``top_signoff_8``).

Checks
------

- ``make spare-cells-part spare-cells-top`` lists each level's islands and fails if a spare cell drives a net, has an input that is not tied by its own island, or has moved from its place in the map. ``make spare-cells-bad`` shows it failing on a moved spare, an untied input, a spare driving a design net and a tie net with a design load.
- Scan chains (``scripts/scan_chains.py``) and the floorplan rules count spare flops apart. A spare flop on a chain would make the chains longer than the count, and both checks would fail.
- The flow checks allow no register without a clock but the spare flops tied by their own island (``register_clocks``). ``make flow-checks-bad`` takes the clock off one design flop and sees the check fail.
- Sign-off's ``constrained``, ``structure``, ``equiv``, ``rtl`` and ``gatesim`` checks needed no entry for the spare cells.
- The equivalence of the final netlists (``runs/final_equivalence.rst``) counts the spare flops and the spare clock gates apart. The equivalence tool pairs the spare flops by name, but leaves the latches of the tied spare clock gates without a partner on both sides (56 in the partition, 129 at the top), so the report holds those counts to the number of spare clock gates.
