Both levels: equivalence of the routed netlists
===============================================

These runs proved the routed netlists of both levels, as built from commit 820b041 (RTL 5c2909f, seed 7, 4 threads), equal to their RTL. They used the recipe of ``make equivalence-final-part`` and ``make equivalence-final-top``, which now run in ``make signoff``, at 4 threads on the shared 15-core machine. The checker's verdicts are kept in the tools folder's excerpts (``final_equivalence.txt``).

Cause
-----

Until now only the stitched partition was proved equal to its RTL, in CI. The sign-off command's RTL check reaches the routed netlists, but it leaves 65 of 23,595 compare points of the partition (the lanes' products) and 185 of 18,022 of the top (the fit's adders) to random simulation. Nothing proved that placement, the clock trees, repair, routing and the top's two ECO rounds had kept the logic.

We first proved each routed netlist straight against its RTL, guided by the synthesis stages, as CI does for the stitched partition. The partition passed in 9.5 s. The top stayed undecided (exit 2) after 505 s, with 279 compare points open, all next states of the fit's registers (``u_datapath.u_fit.nm0_code`` first, 3,135 gates over 82 inputs and registers). With both resets held at the start the same proof used up its share of the budget after 1,370 s, with 302 points open.

The stitched top proves directly in 12.5 s, and the top after detailed placement already fails (123 points left open by the synthesis stages). Between the two, repair resizes cells, removes and inserts buffers and swaps commutative pins, and after that the synthesis stages no longer lead the checker to a proof of the fit's arithmetic. Adding the stitched netlist to the hints, or the certificate of its proof, still ended with exit 2. The stitched and the placed netlist, compared register by register, proved equal in about 1 s.

Fix
---

The final netlist is now proved in two steps, and both must exit 0:

1. The RTL against the stitched netlist (``5_scan_stitch.v``), with the synthesis stages as hints. This is the proof that CI already runs for the partition.
2. The stitched netlist against the routed one (``sos_part.v``, ``sos_top.v``), register by register under the same names.

Step 2 pairs every register and proves each next state, port and macro pin from the first cycle, so the routed netlist acts as the stitched one from any start state, and step 1 carries that to the RTL. It holds nothing and compares the scan ports too, so it also shows that no stage after stitching changed a chain.

A report script then reads both reports. Every register of the stitched netlist must have a partner in the routed one, and the routed registers without a partner must match, in count, the flops named ``spare_*`` that were added after stitching. The checker accepts a spare flop that drives nothing but does not name it in its report, so the script can only count them.

What is held
------------

.. list-table::
   :header-rows: 1

   * - step
     - held or relaxed
     - reason
   * - 1
     - ``scan_en`` held at 0, ``scan_out`` taken off both sides
     - the RTL has no chains, and stitching drives ``scan_out`` in the netlist alone
   * - 1
     - registers free, the RTL starting in whatever state serves
     - the stitched netlist need not start in the RTL's reset state, and synthesis may recode a register
   * - 1
     - an x of the RTL may take any value
     - the reference's findings list constant x values at both levels and an index past the end of an array at the top
   * - 1
     - glitches on clocks and resets not looked for
     - the design has two clocks, ``clk`` and ``ring_clk``
   * - 1 and 2
     - the SRAMs and, at the top, the four partitions compared at their pins
     - the top reads the partition as a cell of its slow timing view, and the partition's own proof covers its inside
   * - 2
     - fill cells dropped, antenna diodes let off as loads only
     - neither drives a net

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - step
     - compare points proved
     - registers
     - checker time
   * - ``sos_part``
     - 1, RTL against stitched
     - 1,224 of the RTL (38,554 in the netlist)
     - 7,475 in each
     - 4.7 s
   * - ``sos_part``
     - 2, stitched against routed
     - 38,559
     - 7,475 paired, none left over
     - 1.3 s
   * - ``sos_top``
     - 1, RTL against stitched
     - 1,073 of the RTL (29,338 in the netlist)
     - 5,658 in each
     - 8.5 s
   * - ``sos_top``
     - 2, stitched against routed
     - 29,343
     - 5,658 paired, none left over
     - 1.0 s

The RTL side is counted in words, so its counts are smaller than the netlists'. At the top, 988 macro pins were compared (the four partitions and two SRAMs), 150,630 fill cells were dropped and 335 antenna diodes let off. Through the step runner, ``equivalence-final-part`` took 7 s, ``equivalence-final-top`` 10 s and ``equivalence-final-bad`` 9 s, in about 1 GB at most, so the three steps fit among the other checks of ``make signoff``::

    sos_top rtl: 1073 compare points of the RTL proved (29338 in the netlist), 5658 registers in the RTL, 5658 in the stitched netlist of which 0 spare, 8.5 s
    sos_top layout: 29343 compare points proved, 5658 registers paired, without partner 0 in the stitched netlist and 0 in the final one, spare flops added after stitching 0, 1.0 s
    PASS sos_top: final netlist equal to the RTL

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - partition, stitched netlist against the RTL (CI)
     - proved
     - proved
   * - partition, routed netlist against the RTL
     - not proved, 65 of 23,595 sign-off points on random runs
     - proved, every point decided
   * - top, routed netlist against the RTL
     - not proved, 185 of 18,022 sign-off points on random runs
     - proved through the stitched netlist, every point decided
   * - top, routed netlist straight against the RTL
     - not run
     - undecided, 279 points open after 505 s (exit 2)

Spare cells and failure cases
-----------------------------

No layout holds spare cells yet, so we added them by hand to copies of the routed netlists (``tests/cases/checks_equivalence_spares.sed``): a tie-high and a tie-low cell, a NAND of the two and an ``sg13g2_sdfrbpq_1`` with clock, reset and scan enable tied low, all named ``spare_*`` with open outputs. ``make equivalence-final-bad`` runs these cases on the partition. We ran the same copies of the top once by hand, with the same results.

.. list-table::
   :header-rows: 1

   * - copy of the routed netlist
     - expected
     - partition
     - top
   * - spare cells added
     - pass, one register without partner, one spare flop
     - pass
     - pass
   * - the same, the flop renamed ``extra_flop_0``
     - the report script fails
     - fail, 1 register without partner but 0 spare flops
     - not run
   * - the two inputs of the first ``sg13g2_nand2b_1`` swapped
     - difference proved (exit 1)
     - exit 1, the swapped gate named as the suspect
     - exit 1
   * - spare cells added, one gate's ``B`` input moved onto the spare NAND's output
     - difference proved (exit 1)
     - exit 1
     - exit 1

A job that the checker refuses or leaves undecided does not count as an expected failure, because the target accepts only exit 1.

Release 1.1
-----------

In the ``make signoff`` run of release 1.1 (commit 0e418ef, ``runs/release_1_1.rst``) both steps ran on layouts that carry spare cells, and both levels passed::

    sos_part rtl: 1224 compare points of the RTL proved (39282 in the netlist), 7475 registers in the RTL, 7643 in the stitched netlist of which 112 spare flops and 56 spare clock gates, 5.0 s
    sos_part layout: 39287 compare points proved, 7587 registers paired, without partner 56 in the stitched netlist and 56 in the final one, spare flops added after stitching 0, 0.9 s
    sos_top rtl: 1073 compare points of the RTL proved (31015 in the netlist), 5658 registers in the RTL, 6045 in the stitched netlist of which 258 spare flops and 129 spare clock gates, 9.1 s
    sos_top layout: 31020 compare points proved, 5916 registers paired, without partner 129 in the stitched netlist and 129 in the final one, spare flops added after stitching 0, 1.4 s

The release run at commit c6883af, on the layouts with the mended trunk and output hold, gave the same compare points and pairs at both levels (``runs/release_1_1.rst``).

The spare flops pair by name, but the equivalence tool counts the latch of every spare clock gate as a register and leaves it without a partner on both sides. The report script therefore counts the spare clock gates beside the spare flops (commit 1c8cded), and holds the unpaired registers to their number.

Not run or not checked
----------------------

Before release 1.1 a full ``make signoff`` was not run with these steps. The three new steps ran through the step runner on the layouts of 820b041, one after another. The synthesis stamp hashes ``tools/tools.mk``, so the next build runs synthesis and every layout stage again. We rebuilt the partition up to stitching, and its netlist came out byte for byte the same (sha256 ``9afc3453...``). The top's direct proof was tried with budgets up to 1,800 s only. Glitches on clocks and resets are checked only in step 2, as a best-effort guard of the checker. Spare flops are recognized by their name alone.
