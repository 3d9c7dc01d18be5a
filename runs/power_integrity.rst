Both levels: peak-workload IR and EM reports
============================================

``make power-integrity`` writes the hand-off's power integrity reports for both levels into ``build/power_integrity/sos_part`` and ``build/power_integrity/sos_top``: ``ir.txt``, ``em.txt`` and ``drop_map.png``. It reads each level's latest sign-off run (``report.json`` and the static solution in ``ir/``) and the final DEF, so a new layout and a new sign-off run give new reports with nothing else to do. It refuses a run whose ``report.json`` names another DEF than the one in the build, and a top run that read another partition run than the one given. On this machine the target takes 54 s with ``make -j2`` and 1 min 52 s serially, almost all of it in the EM check reading the DEFs.

The figures below come from the sign-off runs part_route_3 and top_signoff_3 (``runs/top_second_route.rst``), whose DEFs match the final databases of the build. Power, drop and current all rest on the kit's SRAM Liberty for the macros' share (27.0 mW of the partition's 58.9 mW) and on the SRAMs' abstract supply pins, so every figure here is an estimate.

Workload window
---------------

Both runs take the activity of the bench's workload run between its ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` lines, from 672,119 ns to 1,136,986 ns (464,867 ns of the correlation phase with all four correlators and the fit running), at the slow corner (1.08 V, 125 C). From ``ir.txt``::

    58.89 mW on the run test=workload, mode func, corner slow_1p08V_125C
    274.9 mW on the run test=workload, mode func, corner slow_1p08V_125C
    note: each sos_part counts with the 58.89 mW of its own run

Scaling to 1.25 times peak
--------------------------

The figures at 1.25 times peak are sign-off's static solution multiplied by 1.25, with no second analysis. The solver sees a network of resistors fed at fixed voltages, and each cell and macro as a fixed current taken from its power at the nominal supply (its script in the run folder sets each instance's power and the layers' resistances, nothing else). The node drops and the wire currents are then a linear function of those currents, so scaling every load by 1.25 scales every drop and every current by exactly 1.25, and a re-analysis at 1.25 times the power is not needed. The EM check scales the currents in the same way.

IR drop
-------

========  ====  ======  ======  ==============  =======================================================================
level     rail  peak    x 1.25  sign-off limit  worst point
========  ====  ======  ======  ==============  =======================================================================
sos_part  VDD   0.040%  0.050%  0.6%            ``_32237_`` (1365.60, 1380.12), in the logic 559 um east of ``u_mem1``
sos_part  VSS   0.039%  0.049%  0.6%            ``_32986_`` (1126.56, 1632.67), 322 um east of ``u_mem0``
sos_top   VDD   0.571%  0.714%  1.0%            ``_53668_`` (3212.68, 222.58), in the band 96 um north of ``u_mem_fit``
sos_top   VSS   0.616%  0.770%  1.0%            ``_41951_`` (1503.38, 106.13), in the band below ``u_part0``
========  ====  ======  ======  ==============  =======================================================================

The partition is fed over all 78 of its TopMetal1 pin shapes, so its own drop is small. A cell in a partition sees the top's drop at the partition's pins plus its own, and the report adds the two levels' worst points as a bound::

    Drop of both levels added, scaled by 1.25, against the specification's 2.0%
      rail    top %  part %   sum %   at each partition's terminal in the top's solution
      VDD     0.714   0.050   0.764   u_part0 0.390%, u_part1 0.714%, u_part2 0.631%, u_part3 0.341%
      VSS     0.770   0.049   0.819   u_part0 0.792%, u_part1 0.451%, u_part2 0.422%, u_part3 0.761%
    PASS ir_report: both levels' worst drops added at 1.25 times peak, limit 2.0% per rail

On both rails the top's drop is highest in the band, between the rail's own taps on the south edge. Sign-off feeds VDD at x = 685, 3,393 and 6,101 um on the north edge and at 2,039 and 4,747 um on the south edge, and VSS the other way round. The VDD worst lies at x = 3,213 um, between its south taps, and the VSS worst at x = 1,503 um, between its south taps at 685 and 3,393 um.

Electromigration
----------------

Worst of each layer at 1.25 times the peak current, as a share of the technology LEF's DC limit (the limit is 60%). Where the worst segment lies on a cell's or block's own pin, the worst grid wire of the layer follows it.

=========  =============================================================================  ==============================================================================
layer      sos_part                                                                       sos_top
=========  =============================================================================  ==============================================================================
Metal1     15.5%, pin of a history flop (1159.26, 1633.45), rail 12.5% (108.22, 1583.82)  48.1%, pin of ``rebuffer9635`` (1795.01, 197.10), rail 44.0% (1794.76, 347.76)
Via1-Via4  1.4%, 10-cut stack (48.27, 1583.82)                                            3.3%, 10-cut stack (2027.88, 79.38)
Metal2-3   no supply wire                                                                 no supply wire
Metal4     2.1%, ``u_mem3`` supply pin (411.75, 610.49)                                   17.0%, ``u_mem_fit`` supply pin (3371.43, 55.56)
Metal5     1.9%, strap (587.34, 885.18)                                                   15.8%, strap over ``u_mem_fit`` (3371.43, 25.56)
TopVia1    1.2% (709.80, 885.18)                                                          5.9% (3436.97, 25.56)
TopMetal1  0.0%, fed over its pins in this run                                            25.3%, ``u_part2`` pin at its north edge (4756.90, 2403.66), band 11.4%
TopVia2    none                                                                           0.5% (6107.88, 2415.07)
TopMetal2  none                                                                           33.1%, at the north VSS tap over ``u_part2`` (4757.88, 2407.00)
=========  =============================================================================  ==============================================================================

Both levels pass (``PASS em: worst 15.5%`` and ``PASS em: worst 48.1%``).

SRAM strip ends
~~~~~~~~~~~~~~~

The EM check now lists the worst via array within 25 um of each side of every SRAM, with its distance along that side from the nearer end. In the partition the hottest stacks beside the SRAMs stand at the closed west end of the ``u_mem0``/``u_mem1`` channel and along both sides of the ``u_mem2``/``u_mem3`` channel::

    u_mem0.u_macro       south  Via1            10  0.0051 mA/cut    1.3%  (48.27, 1659.42), 26.2 um
    u_mem1.u_macro       north  Via1            10  0.0057 mA/cut    1.4%  (48.27, 1583.82), 26.2 um
    u_mem2.u_macro       south  Via1            10  0.0056 mA/cut    1.4%  (288.47, 865.62), 266.4 um
    u_mem3.u_macro       north  Via1            10  0.0055 mA/cut    1.4%  (108.47, 790.02), 86.4 um
    worst via array beside an SRAM 1.4% of its limit, elsewhere 1.3%

The read registers in the channels draw their current through these stacks, and the Metal1 rail between them at the channel's west end is the partition's worst grid wire (12.5%). At the top the stacks north of ``u_mem_fit`` reach 2.2%, against 5.9% elsewhere. The crowding is there, but the ten-cut stacks keep it far below the limit.

Found and left alone
--------------------

- The top's worst Metal1 segment (48.1%) is the short piece between ``rebuffer9635``'s own supply pin node and the rail, on the pin's 0.26 um finger. It is the cell's own metal, which its library covers, but the check counts it and it stays in the verdict. The worst rail of the top (44.0%) lies in the corridor 26 um below ``u_part1``'s south-west corner, 16 points under the limit.
- The partition's TopMetal1 straps carry no current in the partition's own solution, because sign-off feeds it over all of them. They are seen only at the top, as the partition's pin shapes (25.3% at ``u_part2``'s north edge).
- The top's voltage file gives one terminal per partition, so the drop over the rest of a partition's pins is not read. The two-level sum is a bound only while no partition pin drops more than the top's worst cell. At ``u_part0`` on VSS the terminal (0.743% at 1.25 times peak) comes within 0.03 points of that worst.
- The supply table of the specification still gives the tap places of the planned 6,400 um die (640 to 5,760 um). The layout takes the strip centres of the real 6,786 um die, as listed above.
- Dynamic drop is not analyzed, and neither level's drop was recomputed with the partition's pins at the voltages that the top gives them.
