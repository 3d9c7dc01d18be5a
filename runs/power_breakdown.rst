Peak-workload power by level, unit and kind (release 1.2)
=========================================================

Release 1.2 signs off at 275.8 mW of peak-workload power at the slow corner (1.08 V, 125 C), with the bench's workload run between its peak start and end. We split that figure by level, by kind of cell and, for the registers, by unit, to see where a lower-power revision would have to start. The source is the per-instance table that sign-off's power step writes for each level, from the runs ``part_signoff_10`` and ``top_signoff_10`` of ``make signoff`` at commit 8407c8e. We did not run power again. The tables use the same activity and corner as sign-off's ``power_mw``, so the figures here are sign-off's own.

The top's table gives the four ``sos_part`` instances 0 W, and the top's ``power_mw`` adds the partition's ``power_mw`` four times to the top's own cells and its two SRAMs. Each table adds up to its level's figure to the last printed digit:

=============  ==========  =============  ===============  ==============
Level          Table (mW)  power_mw (mW)  Difference (mW)  Difference (%)
=============  ==========  =============  ===============  ==============
One partition      59.107         59.107          +0.0000         +0.0000
Top own cells      39.401         39.401          +0.0000         +0.0000
Total             275.829        275.829          +0.0000         +0.0000
=============  ==========  =============  ===============  ==============

Kinds are taken from the cell and, for clock buffers, from the name. SRAM is the ``RM_IHPSG13_*`` macros. The clock network is the clock gates (``sg13g2_slgcp_1``) and the buffers and inverters that the clock tree step names ``clkbuf_*``, ``clk_*``, ``ring_clk_*``, ``*_trunk*`` and ``*_delay*`` (trunks, roots and the branch delay buffers such as ``band_delay`` and ``part0_delay``). Registers are the scan flip-flops ``sg13g2_sdfrbpq_*``, and the tables hold no other flip-flop or latch. Everything else is combinational, including the data buffers, hold buffers and tie cells. Leakage stands in its own column, and the other columns are internal plus switching power. The split agrees with sign-off's own groups to within the leakage that those groups include (clock 8.25 and 5.85 mW, sequential 19.68 and 22.25 mW for the top and the partition).

By level and kind
-----------------

Made by ``scripts/power_breakdown.py`` with the command below, where ``$build`` is the build folder of the release run at 8407c8e::

    python3 scripts/power_breakdown.py \
        --top-instances $build/signoff/sos_top/power/instances.tsv --top-report $build/signoff/sos_top/report.json \
        --part-instances $build/signoff/sos_part/power/instances.tsv --part-report $build/signoff/sos_part/report.json

===============  =========  ==================  ==============  ==================  ============  ==========  =========
Level            SRAM (mW)  Clock network (mW)  Registers (mW)  Combinational (mW)  Leakage (mW)  Total (mW)  Share (%)
===============  =========  ==================  ==============  ==================  ============  ==========  =========
Top own cells         0.87                8.23           19.66               10.59          0.05       39.40       14.3
One partition        26.98                5.85           22.23                3.99          0.06       59.11       21.4
Four partitions     107.92               23.40           88.90               15.95          0.25      236.43       85.7
Total               108.79               31.63          108.56               26.54          0.30      275.83      100.0
Share (%)             39.4                11.5            39.4                 9.6           0.1       100.0
===============  =========  ==================  ==============  ==================  ============  ==========  =========

The four partitions take 85.7% of the total. Over the whole design the SRAMs and the registers take 39.4% each and the clock network 11.5%. Leakage is 0.1%, so the saving has to come from activity.

Registers by unit
-----------------

Registers go to the first part of their instance name, or to the second under ``u_datapath``. Generated names are grouped (``g_lane[3]`` counts as ``g_lane``), and the spare flip-flops form their own unit. Combinational cells carry flat names (``_NNN_``) after synthesis, so they cannot be traced to a unit by name and are left per level. From the same command:

Top own cells (internal and switching, 19.66 mW)

========================  =========  =====  ==============================
Unit                      Registers  mW     Share of level's registers (%)
========================  =========  =====  ==============================
``u_datapath.u_fit``           3246  12.31                            62.6
``u_datapath.u_speed``          826   2.57                            13.1
``u_datapath.u_fit_seq``        439   1.58                             8.1
``u_datapath.u_profile``        453   1.38                             7.0
``u_datapath``                  217   0.67                             3.4
``u_datapath.u_results``        100   0.31                             1.6
``u_seq``                        72   0.25                             1.3
``u_status``                     66   0.24                             1.2
11 other units                  492   0.35                             1.8
========================  =========  =====  ==============================

One partition (internal and switching, 22.23 mW)

================  =========  =====  ==============================
Unit              Registers  mW     Share of level's registers (%)
================  =========  =====  ==============================
``u_history``          2312  14.37                            64.7
``u_row_fetch``         415   3.24                            14.6
``g_lane``              440   2.42                            10.9
``g_peak``             1568   0.85                             3.8
``u_window_seq``        180   0.62                             2.8
``u_energy``            273   0.23                             1.0
``u_divider``           191   0.14                             0.6
``u_settings``           32   0.12                             0.5
7 other units          2167   0.23                             1.0
================  =========  =====  ==============================

What drives the peak
--------------------

These are the design's facts behind the largest shares, in order of size. We have not tried any change, so they are reasons to plan from and not measured savings.

The partitions' SRAMs take 107.9 mW, 39.1% of the total. Each partition's four SRAMs are read at one address in 31 of the 32 cycles of a window, so their read power runs nearly every cycle of the correlation phase.

``u_history`` takes 14.37 mW in each partition, 57.5 mW or 20.8% in all four. A window has 34 passes of 32 cycles with 8 lanes. Each pass's 8 lanes work on 8 pairs at one lag, pairs 0 to 7 (elements 0 to 8) in even passes and pairs 8 to 15 (elements 8 to 16) in odd passes. Yet every pass reads all 16 elements and shifts all 17 history columns, and ``u_history`` is 17 x 17 x 8 = 2,312 flip-flops clocked on every read. A pass uses 9 of the 17 columns, so close to half of what is shifted, and a matching part of what is read, serves no lane in that pass.

The fit takes 12.31 mW in the top's 3,246 ``u_datapath.u_fit`` registers, 4.5% of the total. They are enable registers that hold their value by feeding it back (``p00[i] <= p00_next[i]``, where ``p00_next`` defaults to ``p00``), so every one of them is clocked in every cycle behind the root gate ``u_gate_band`` alone.

Checks
------

The script stops with a message and exit status 1 on a missing file, a row that does not parse, and a table whose sum is more than 0.5% away from ``power_mw``. We gave it the partition's table cut to its first 120,000 lines (``/tmp/power_breakdown_part_truncated.tsv``) and it failed as it should::

    power_breakdown: one partition: table 1.814 mW against power_mw 59.107 mW (-96.93%), more than 0.5%
    power_breakdown: total: table 46.658 mW against power_mw 275.829 mW (-83.08%), more than 0.5%

A copy cut in the middle of a row stopped at that row (``65749: 2 fields, expected 6``), and a missing top table stopped with ``cannot read``. We did not check the name rule for clock cells against the clock tree netlist, only against the names in the tables and the clock tree scripts.

Why the top's logic cell count fell by 54
-----------------------------------------

Release 1.2's top sign-off reports ``logic_cells`` 37786, and release 1.1's top sign-off, whose synthesized netlist is the one listed as ``c06073c1...`` below, reports 37840. ``placed_cells`` is 51046 in both, as a metal-only ECO requires. The figure comes from the ``size`` check, which reads ``files.synth`` and not the layout. Its item says so, and the sign-off help for the logic checks defines ``logic_cells`` as the synthesized netlist's cells with buffers and ties left out (``synth_cells`` counts them all)::

    release 1.2  size  cells  37786 cells (at most 48000), buffers and ties aside; 32000 planned
    release 1.1  size  cells  37840 cells (at most 48000), buffers and ties aside; 32000 planned

Release 1.1's configuration ``signoff/sos_top.toml`` names the layout's own netlist, and release 1.2's ``signoff/sos_top_min_lags_16.toml`` at 8407c8e names the separate synthesis of the patched RTL::

    signoff/sos_top.toml:              synth = "build/flow/sos_top/synth/sos_top.v"
    signoff/sos_top_min_lags_16.toml:  synth = "build/eco/min_lags_16/synth/sos_top.v"

The logs of the two runs' netlist step show the same two files being read. Release 1.2's build of ``build/flow/sos_top/synth/sos_top.v`` has the same SHA-256 (``c06073c1...``) as the netlist that release 1.1's report lists, so the base did not change. We counted both netlists by cell type. Leaving out the four ``sos_part`` instances and the two SRAMs, the patched RTL's netlist has 4 cells fewer in all (39875 against 39879) and 50 buffers more (2087 against 2037), with one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` in each. That gives 39875 - 2087 - 2 = 37786 and 39879 - 2037 - 2 = 37840, so the 54 are the 4 fewer cells plus the 50 more buffers:

=================  ==================  =================  ==========
Cell type          Layout's netlist    Patched RTL's      Difference
=================  ==================  =================  ==========
``sg13g2_buf_1``   306                 342                +36
``sg13g2_buf_2``   1554                1608               +54
``sg13g2_buf_4``   177                 133                -44
``sg13g2_buf_8``   0                   4                  +4
All buffers        2037                2087               +50
All cells          39879               39875              -4
``logic_cells``    37840               37786              -54
=================  ==================  =================  ==========

The patch changes only ``top_profile.sv``, yet the two netlists differ across many types (for example ``sg13g2_inv_1`` -195, ``sg13g2_a22oi_1`` -187, ``sg13g2_nor2b_1`` +132, ``sg13g2_a21o_1`` +73), because the whole top was mapped again and its timing-driven choices fell differently. We did not trace which of these cells belong to the patched logic and which to that new mapping, so the 54 should not be read as the size of the ECO. The ECO itself wired one spare NOR2 in the layout, which the count does not see. The same sign-off proved the layout's final netlist equal to that synthesized netlist (``equiv``: 70 of 70 outputs and 5658 of 5658 registers' next states), so the lower figure does not show a change in the released layout.
