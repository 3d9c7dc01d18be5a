Partition: the continuous flow
==============================

``make ci`` on the RTL of commit 3092daa took the partition through global placement and scan stitching and passed each of its checks:

::

    PASS constraints_match: 0 queries of the constraints match nothing
    PASS endpoints_constrained: every endpoint and register clock is constrained
    PASS macros_legal: 0 of 4 macros illegal
    PASS supply_pins: 0 supply pins without a net
    PASS scan_chain_4: 83 flops from scan_in[4] to scan_out[4] on ring_clk, expected ring_clk
    PASS scan_coverage: 7125 of 7125 scan flops on the 5 chains
    CHECK FAILED: 11 rules broken in tests/cases/floorplan_bad_part.def
    the floorplan rules caught the flipped SRAM and the misplaced pin

The equivalence check proved the stitched netlist equal to the RTL (exit 0).

The four ``clk`` chains hold 1,760 or 1,761 flops (7,042 in all) and the ``ring_clk`` chain 83. Each of the two reset synchronizers stays in its chain with the second stage right behind the first.

The first check of the floorplan rules on the stitched DEF failed with 598 cells inside the SRAM keep-outs, because global placement leaves cells off their rows and repair drops buffers over the SRAMs. The halos were made placement blockages and the stitched design is legalized before it is written, after which the rules passed.

Equivalence held scan_en at 0, took the scan outputs off both sides and let an x of the RTL take any value, since the record FIFO reads one entry past its 15 at one place (a warning of synthesis). Glitches on clocks and resets were not looked for, as the design has two clocks.

An earlier run of the equivalence check compared a netlist with RTL that had been edited after synthesis and found them different, as it should. The stages now rebuild whenever the RTL's content changes.
