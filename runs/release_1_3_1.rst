Release 1.3.1: the trunk rule met at its cause
==============================================

Release 1.3.1 is release 1.3 (efe29b0) with its two open items closed. Its RTL, model, specification, locked bench and limits are release 1.3's, and so are the outlines, floorplan, pin places, clocks, I/O budgets, trunk rule, supply taps and spare-cell rule. Only the clock tree stage of both levels changed, so both levels were laid out and signed off again.

What changed from release 1.3
-----------------------------

- cb8556e: every trunk buffer on a trunk net is held where it stands and gets a ring of blocked Metal2 round its input pin at both levels, and the top's ring clock balance buffers are held in their tap's row (``runs/clock_trunk_pins.rst``). On release 1.3's top the router had reached the input of a corridor repeater, which no rule held, through 1.14 um of Metal2 from a row edge, because the corridor's signal wires held the Metal3 tracks over the pin. ``make trunk-pins`` lists every trunk pin's access against the 2.0 um allowance.
- e1fa2f1 and 24e501a, after the release commit: the partition's survivors 96 and 105 of release 1.3's mutant draw are answered by assertions of our own that fail on a copy carrying each survivor alone and pass on the RTL (``runs/mutant_survivors_1_3.rst``). Neither could be proved equivalent. The checks change no design file.

The partition's layout is not release 1.3's. Six of its ten trunk buffers gained the ring (the root buffer, the SRAM and free branches' buffers and the ring clock's two), and 3,162 of the 136,980 cells that both DEFs share stand elsewhere or have another size.

The release run
---------------

``make signoff`` ran once from a fresh clone of cb8556e in ``/work/rel16``, with the locked limits beside it, an empty build folder and 4 threads on 15 cores, in 89 minutes (layouts 12 minutes, the partition's sign-off 23, the top's 23, the strict antenna deck 30). Its sign-off runs are ``part_signoff_13`` and ``top_signoff_13``, and ``--record`` renewed ``runs/signoff.csv``::

    PASS layouts (703 s)
    PASS signoff-part (1397 s)
    PASS signoff-top (1408 s)
    PASS clock-trunks-part (4 s)
    PASS clock-trunks-top (4 s)
    PASS antenna-top (1782 s)
    37 passed, 0 failed
    SIGNOFF PASS sos_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sos_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``lock`` ran inside both sign-off runs and passed (3 of 3 items each). The top's seven goals passed, the power goal among them. ``signoff run --release`` then ran on both levels from the same build folder (``-j 5`` each, beside the strict antenna deck and the ECO rehearsal), in runs ``part_release_6`` and ``top_release_6``::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults

Both checked ``lock``, and both ``record`` checks passed on the figures that ``make signoff`` had just written. The bench's runs took 36.0 s (partition) and 36.3 s (top) of processor time there, against 33.6 s and 43.2 s under the load of ``make signoff``, where the top's sign-off noted that over 40 s makes gate-level simulation and the mutant check slow.

Power
-----

Peak power at the top is 219.36 mW, 3.15 mW above release 1.3's 216.21 mW and 15.0 mW under the goal of 234.4 mW. By level and kind, from ``scripts/power_breakdown.py`` on the per-instance tables of ``top_signoff_12``/``part_signoff_12`` (release 1.3) and ``top_signoff_13``/``part_signoff_13``:

=====================  ===========  =============  ======
mW                     release 1.3  release 1.3.1  change
=====================  ===========  =============  ======
partition SRAMs        20.50        20.50          0.00
partition registers    15.54        15.55          +0.01
partition clock        4.71         4.71           0.00
partition logic        3.26         3.27           +0.01
partition leakage      0.06         0.06           0.00
one partition          44.08        44.09          +0.02
top's SRAMs            0.87         0.87           0.00
top's clock network    8.34         9.10           +0.76
top's registers        19.80        19.75          -0.05
top's logic            10.84        13.21          +2.37
top's leakage          0.05         0.05           0.00
top's own cells        39.90        42.99          +3.09
whole block            216.21       219.36         +3.15
=====================  ===========  =============  ======

The top was synthesized again on the partition's new views, into the same 39,755 cells, and placed with 11% more wire: global placement ended at a half-perimeter of 3.78 m against 3.40 m, and the routed wire is 4.40 m against 3.99 m. Its timing repair after the tree resized 3,039 cells up and 1,107 down, where release 1.3's had resized 1,355 up and 3,072 down. By instance name its remapped gates (``remap*``, 5,417 cells) draw 0.87 mW more than release 1.3's 3,089, the rebuffers 0.63 mW more and synthesis's own gates 0.70 mW more, and the top's cell area rose from 807,335 to 825,262 um2. The clock network's 0.76 mW is spread over the trees. We did not look further into why the placement and the repair took another course.

Timing and the other limits
---------------------------

Each figure is this run's, beside release 1.3's (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.3.1
   * - partition setup, func and shift (slow)
     - +0.878, +7.296 ns
     - +0.927, +7.257 ns
   * - partition hold (fast)
     - +0.100 ns
     - +0.099 ns
   * - top setup, func and shift (slow)
     - +0.631, +0.437 ns
     - +0.816, +2.977 ns
   * - top hold (fast)
     - +0.101 ns
     - +0.103 ns
   * - flat func: setup, hold (fast), recovery, removal (fast)
     - +0.665, +0.027, +3.277, +0.309 ns
     - +0.816, +0.065, +3.525, +0.295 ns
   * - flat shift: setup and recovery, hold (fast), removal (fast)
     - +0.645, +0.027, +0.267 ns
     - +3.154, +0.065, +0.183 ns
   * - neighbor bus hold margin (fast)
     - 0.711 ns
     - 0.705 ns
   * - IR drop at 1.25 x peak, both levels added, VDD and VSS
     - 0.635%, 0.671%
     - 0.643%, 0.690%
   * - IR drop at peak, top and partition alone
     - 0.496%, 0.041%
     - 0.511%, 0.041%
   * - EM at 1.25 x peak, top (grid rows) and partition
     - 50.7% (39.0%), 18.5%
     - 48.2% (36.1%), 15.5%
   * - clock trunks, partition and top
     - 4,345.3 um, met; 13,473.0 um, missed by 0.115 um
     - 3,828.8 um, met; 13,696.2 um, met
   * - idle power
     - 2.7% (3.543 of 133.554 mW)
     - 2.4% (3.267 of 136.671 mW)
   * - power_mw (goal at most 234.4)
     - 216.21 mW
     - 219.36 mW
   * - parasitics, flow against sign-off, partition and top
     - -0.043 to +0.044, -0.152 to +0.022 ns
     - -0.022 to +0.021, -0.175 to -0.016 ns
   * - placed cells, partition and top
     - 39,389, 51,994
     - 39,121, 52,011
   * - partition utilization, start and final
     - 52.0%, 58.1%
     - 52.0%, 58.0%
   * - spare cells: farthest logic cell from an island, partition and top
     - 154.7, 159.7 um
     - 154.7, 159.7 um
   * - reset trees, worst slew (limit 2.507 ns)
     - 0.417 ns
     - 0.428 ns
   * - throughput: cycles per window, frame overhead, fit
     - 8,936, 5,287, 448
     - 8,936, 5,287, 448
   * - bench, coverage and mutants, top and partition
     - 99.1%/98.5%, 90% (control 95%); 98.9%/97.4%, 96.7% (control 70%)
     - the same
   * - bench processor time under make signoff, top and partition
     - 41.2, 37.1 s
     - 43.2, 33.6 s
   * - the same in the ``--release`` runs
     - 30.3, 30.4 s
     - 36.3, 36.0 s
   * - strict antenna deck, scan shift, reset state, equivalence of the routed netlists, floorplan rules, views
     - pass
     - pass; the strict deck marks no gate

The I/O budgets are the constraints' input and output delays, unchanged, and are met in the slack above.

Flat hold
---------

Release 1.3's flat func hold of +0.027 ns (fast) was the sample valid input ``smp2_valid`` into ``u_seq.valid_q[2]``, a register of the top's ungated sequencer. The top's input budget counts from the mean arrival of the clock tree, and at the fast corner the free branch, which clocks the sequencer, came 0.2 ns after the other branches (1.957 ns against 1.738 to 1.785 ns, ``7_clock_tree.log``), because the balance is done at the slow corner and the free tree was three levels deeper than before. The input's own path was a port buffer and one rebuffer (0.32 ns).

On release 1.3.1 the free branch arrives at 1.751 ns at the fast corner, among the others (1.724 to 1.807 ns), and flat func hold is +0.065 ns, on the sample input ``smp3_data[47]`` into ``u_part3/u_capture.data[47]``. The partition's constraints let its sample inputs change no earlier than its own registers' clock, and its hold repair put an ``sg13g2_dlygate4sd2_1`` into this path for that. In the flat design the input launches at the top's mean arrival, 1.651 ns, while ``u_part3``'s capture register is clocked at 1.885 ns, 0.234 ns later, and the top's north port buffer gives back only 0.043 ns. The next worst paths are the same kind, sample inputs of ``u_part3`` and ``u_part0``, up to +0.080 ns, and then the ring inputs (+0.081 ns).

EM current file
---------------

Read as in release 1.3, the sign-off command's current file still puts a rail's current on a pin stub. The worst row of ``em-top``, 48.2% of the limit, is the 0.26 um VDD pin of ``_45460_``, an ``sg13g2_a21o_1`` at (4633.65, 26.46) um whose own power in the same run is 2.4 nW, which carries 0.48 mA/um at 1.25 times the measured current, about 100 uA measured. The check's grid figure for the Metal1 rails is 36.1%, and the worst via array 4.9% (1.9% beside an SRAM).

ECO rehearsal
-------------

``make eco-rehearsal THREADS=4`` ran in the same clone on the release layouts, with release 1.3's change files, runs ``part_eco_rehearsal_5`` and ``top_eco_rehearsal_4``::

    ECO eco/rehearsal_part.eco:4: inv eco_weight100_inverted on spare_r00c02_inv_0 (sg13g2_inv_1) at 550.08 102.06 um, 4.2 um from its 3 pins
    ECO eco/rehearsal_part.eco:5: inv eco_weight100 on spare_r00c02_inv_1 (sg13g2_inv_4) at 540.48 105.84 um, 23.1 um from its 2 pins
    ECO 147055 instances kept in place, 2 spares used, 4 nets routed again, no violation
    ECO eco/rehearsal_top.eco:4: inv eco_take2_inverted on spare_r00c17_inv_0 (sg13g2_inv_1) at 4426.08 86.94 um, 84.8 um from its 2 pins
    ECO eco/rehearsal_top.eco:5: inv eco_take2 on spare_r00c17_inv_1 (sg13g2_inv_4) at 4416.48 90.72 um, 42.1 um from its 2 pins
    ECO 197224 instances kept in place, 2 spares used, 4 nets routed again, no violation
    SIGNOFF PASS sos_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sos_top_eco: 31 passed; not applicable: rebuilt, faults, record

Both ECO netlists proved equal to the RTL through the stitched netlists, the base layers equal the released GDS's at both levels (13 base layers equal), the spare cell check passes with the two spares in use, and ``frozen`` passed all 8 items at both levels. On the flow's extraction the partition's slack after the change is setup +0.921 ns (func, slow) and hold +0.101 ns (fast), and the top's +0.701 ns, +2.853 ns (shift, slow) and +0.104 ns. The moved pins keep at least 8.40 ns of setup and 0.18 ns of hold in the partition and 8.45 ns and 0.265 ns at the top. The top's nearest free inverters now lie 85 um from the first gate's pins (156 um on release 1.3), and ``u_datapath.u_fit.take_1`` grew from 21.4 to 97.3 um.

Not run
-------

- Metal fill and density, the kit's extra DRC rules at the top and dynamic drop, as in the earlier releases.
- A checkout of efe29b0 was not built again.
- The trunk nets outside the trunk check's reach (the ring clock, the root stub and the free trunk) still leave Metal3 at 16 pins (``runs/clock_trunk_pins.rst``).
- Lane counts other than 8 were not built.
