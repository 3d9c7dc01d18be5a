Release 1.2: the fit's lag limit as a metal-only ECO of the top
===============================================================

Release 1.2 changes one rule of the function: a window is fitted only on 16 weighted lags or more, where release 1.1 fitted it on 3 (``runs/min_lags_16.rst`` gives the reason and the new test). The change is made the way it would be made after tape-out. The top keeps release 1.1's base layers and takes the change in metal on one spare cell, and the partition is not changed at all.

Keeping the base
----------------

``rtl/`` stays as release 1.1 built it, and so do the constraints and the layout scripts, so the flow builds release 1.1's layout from a clean checkout. The RTL change is ``eco/min_lags_16.patch``, which make applies to a copy of ``rtl/top/top_profile.sv`` under ``build/eco/min_lags_16/sources``, together with copies of both design files that name the copy (``scripts/eco_sources.py``). The partition's design file gets one too, because its bench runs the whole top. The patched RTL is synthesized on its own (``build/eco/min_lags_16/synth``) for the equivalence and for sign-off, and is never laid out.

We chose this over committed base netlists because the flow repeats exactly at a fixed thread count and the project commits no netlist. The top's synthesis was run once with ``top_profile.sv`` read from another folder, and its netlist was byte for byte the one of the release 1.1 build, so the place of the file does not enter the result.

Deriving the patch
------------------

The new RTL was synthesized, and the cone into ``u_datapath.u_profile.win_few$_DFFE_PP_`` was read in both netlists. In release 1.1's final netlist the register takes the inverse of one AOI22 (``_68785_``). Its A side holds the register itself with the inverted load enable (``net8696``), and its B side holds the comparison as a NOR4 of the enable and ``weighted[5:3]`` (``_68784_``) and an AOI21 of ``weighted[2:0]`` (``_68273_``)::

    _34565_ <- sg13g2_inv_1 _68786_
      _34564_ <- sg13g2_a22oi_1 _68785_ A1=win_few A2=net8696 B1=_34563_ B2=_34052_
        _34563_ <- sg13g2_nor4_1 _68784_ A=net8696 B=weighted[4] C=weighted[3] D=weighted[5]
        _34052_ <- sg13g2_a21oi_1 _68273_ A1=weighted[0] A2=weighted[1] B1=weighted[2]

The new RTL's netlist builds the same hold-or-load, with ``weighted < 16`` as a NOR3 of the inverted enable and ``weighted[5:4]``::

    _34567_ <- sg13g2_a21o_1 _68784_ A1=win_few A2=_31908_ B1=_32393_
      _32393_ <- sg13g2_nor3_1 _66610_ A=_31908_ B=weighted[5] C=weighted[4]

So only the B side changes. The spare mix has no NOR3, but the enable already exists uninverted in the final netlist (``_11517_``, the inverter ``_45738_`` on ``_11516_``). The change (``eco/min_lags_16.eco``) puts ``NOR(weighted[4], weighted[5])`` on a spare NOR2 and moves the AOI22's B pins to the enable and to that gate::

    gate nor2 eco_win_few_16 A=u_datapath.u_profile.weighted[4] B=u_datapath.u_profile.weighted[5]
    connect _68785_/B1 _11517_
    connect _68785_/B2 eco_win_few_16

The NOR4 stays in place and drives nothing. The AOI21 keeps its other load (``_68275_``).

Equivalence
-----------

The stitched netlist carries the old function, so the ECO's netlist cannot be proved through it as release 1.1's was. ``make release-equivalence`` proves each RTL against its own synthesized netlist with registers free, guided by that synthesis' stages, and compares each synthesized netlist with the ECO's routed one with registers paired, ``scan_en`` held at 0 and ``scan_out`` left out (``tools/README.rst``). The four partitions and both SRAMs are compared at their pins. We first tried the patched RTL against the stitched netlist with the change applied to it by a trial script, with registers free as in release 1.1's first step. That job ended with exit 2 ("no relation between the registers was found") with the synthesis stages of either RTL as hints and without hints, while the same job on the unchanged stitched netlist proved in 9 s.

From the release run, ``build/eco/min_lags_16/equivalence/summary.log``::

    sos_top rtl: 1073 compare points proved, 8.7 s
    sos_top base rtl: 1073 compare points proved, 8.3 s
    sos_top layout: 18032 compare points proved, 5658 registers synthesized, 6045 in the ECO's netlist of which 258 spare flops and 129 spare clock gates, 2.1 s
    sos_top base: NOT-EQUIVALENT (exit 1), 18032 compare points, differing: u_datapath.u_profile.win_few$_DFFE_PP_
    PASS sos_top: the ECO's netlist equal to the new RTL, and different from the base at u_datapath.u_profile.win_few$_DFFE_PP_ alone

With the two synthesized netlists swapped the summary refused both comparisons, which the target checks every time. A patch whose old line no longer matches the RTL stops ``scripts/eco_sources.py`` ("does not apply"), which was tried once by hand.

The ECO
-------

The stage placed the NOR2 on ``spare_r01c20_nor2_0`` at (5,069.76, 302.40) um, 130.9 um from the centroid of its 12 pins, routed 8 nets again with no router violation and no antenna, and kept all 199,297 instances in place. ``net_lengths.txt`` of ``make eco-checks-top``:

.. list-table:: Nets routed again, release 1.1 and release 1.2
   :header-rows: 1

   * - net
     - before (um)
     - after (um)
   * - ``eco_win_few_16`` (new)
     -
     - 145.3
   * - ``_11517_`` (load enable)
     - 37.9
     - 105.9
   * - ``u_datapath.u_profile.weighted[4]``
     - 50.3
     - 175.9
   * - ``u_datapath.u_profile.weighted[5]``
     - 39.6
     - 156.8
   * - ``_34563_`` (NOR4 output, now unread)
     - 11.5
     - 0.0
   * - ``_34052_`` (AOI21 output)
     - 5.1
     - 1.8
   * - ``spare_r01c20_lo_1``, ``spare_r01c20_lo_2`` (tie nets)
     - 32.6, 33.7
     - 34.9, 18.1

On the flow's extraction (``timing_before.txt``, ``timing_after.txt``) the level's slack did not move (func setup +0.324 ns, shift setup +0.022 to +0.021 ns, hold +0.023 ns at the fast corner), and the paths through the two moved pins have at least 7.080 ns of setup (B1, slow) and 0.369 ns of hold (B2, fast). The base layers of the ECO's GDS equal those of release 1.1's on all 13 base layers, and the 6 layers that differ are Metal2 to Metal4 and Via1 to Via3 (24.1 um2 of Metal2, 81.4 um2 of Metal3, 24.2 um2 of Metal4). The spare cell check lists the used spare with its connections and passes.

Trial on release 1.1's build
----------------------------

Before the release run, the ECO was made on a copy of the build of c6883af that signed off release 1.1 (``top_eco_min_lags_trial_1``), with the same results as above. ``signoff run signoff/sos_top_min_lags_16.toml`` on that layout passed 31 checks, ``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``bench`` and ``mutants`` among them, and failed only ``record``, because ``runs/signoff.csv`` had no row for the new configuration yet.

The release run
---------------

``make signoff`` ran once from a fresh clone of commit 8407c8e with an empty build folder, at 4 threads, in 73 minutes on 15 cores. A first start at d1b6901 was stopped in its first minute: the partition's sign-off and the ECO, which run side by side, would both have made the release's design files, and 8407c8e makes them with the layouts instead. The run's sign-off runs are ``part_signoff_10`` and ``top_signoff_10``, and ``--record`` wrote the new configuration's rows into ``runs/signoff.csv``::

    PASS layouts (621 s)
    PASS release-eco (145 s)
    PASS signoff-part (1153 s)
    SIGNOFF PASS sos_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS signoff-top (1110 s)
    SIGNOFF PASS sos_top_min_lags_16: 30 passed; not applicable: lock, rebuilt, faults, record
    ...
    38 passed, 2 failed; ... failed: em-top power-integrity-top

``lock`` had nothing to compare in these two runs, because the clone stood in a folder without the locked limits beside it. ``signoff lock`` in the same clone then passed (``LOCK PASS``, 0 of 2 locked files missing or changed), and both ``--release`` runs below checked it.

The rebuilt base is release 1.1's. The DEF and netlist of both levels, the partition's LEF and Liberty, the top's synthesized netlist and both spare cell maps are byte for byte those of the c6883af build. The GDS files differ only in their date records, and ``scripts/base_layers.py`` finds all 13 base layers and every metal, via, pin and text layer equal at both levels. The partition's layout and views are therefore those of release 1.1.

Figures
-------

Against release 1.1 (``part_signoff_9``, ``top_signoff_9``) the partition's figures are the same, apart from the bench's processor time (24.4 s against 22.3 s). At the top the shift setup slack went from +0.159245 to +0.158590 ns and the other slacks by under 1 ps, peak power stays 275.83 mW, and the layout has one net, 5 vias and 428 um of wire more. Flat shift setup went from +0.403 to +0.402 ns, and every other flat figure is unchanged. IR drop (VDD 0.793%, VSS 0.829% of both levels at 1.25 times peak), the clock trunks, the reset trees, the parasitics comparison, scan shift, idle power (2.1%) and the strict antenna deck read as in release 1.1. The top's sign-off counts 37,786 logic cells against 37,840, with one more spare in use, and we did not look into the difference of 54.

EM on the ECO's layout
----------------------

``make em-top`` read the sign-off run's current files of the ECO's layout, which are new files, since the drop solution moved by small amounts all over the die. The check reads 60.5% again on the same row, the pin stub of ``_52979_`` at (4,590.23, 34.76) um with 125.9 uA, and 42.2% on the grid. The rows of the reading in ``runs/release_1_1.rst`` are unchanged: the stub row reads 125.9 uA, and the three rail rows at y = 34.02 um from x = 4,606.49 um read 128.7, 1.3 and 128.7 uA. The same reading therefore holds, and ``em-top`` and ``power-integrity-top`` stay ``tool:`` rows of ``signoff/pending``.

Sign-off at release
-------------------

``signoff run --release`` then ran on both levels from the same build folder, on ``signoff/sos_part.toml`` and ``signoff/sos_top_min_lags_16.toml``, in runs ``part_release_4`` and ``top_release_4``::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top_min_lags_16: 32 passed; not applicable: rebuilt, faults

Both checked ``lock``, and both ``record`` checks passed on the figures that ``make signoff`` had just written (23 and 25 items). The top's ``frozen`` check passed with 0 cells added, removed, resized or moved and 8 nets routed again.

Not run
-------

* Metal fill and density, the kit's extra DRC rules at the top and dynamic drop, as in release 1.1.
* A checkout of c6883af or of 820b041 was not built again. No commit was rewritten, and the flow files that the base depends on are unchanged since c6883af.
* The two gate mutants stay survivors of the sign-off command's own draws, since its bench cannot hold the bound checker. ``make clock-gates-bad`` answers them (``runs/mutant_survivors.rst``).
