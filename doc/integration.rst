Siberut-SOS integration notes
=============================

Siberut-SOS goes into the chip as one hard macro, ``sos_top``, which holds the four ``sos_part`` instances and all 18 SRAMs. The chip connects it to the front end's four sample streams on the north edge, to a host that writes the settings ring and reads the result stream on the south edge, to the core clock and reset on the west edge, and to the core supply ring at ten TopMetal2 taps. These notes give what the chip has to provide at those pins and what it has to leave to the block. The behaviour at the ports is specified in *Siberut-SOS interface*, and the design behind them in *Siberut-SOS specification*.

Positions and shapes below are read from the final layout and are frozen. Figures that a new layout would move (power, drop, insertion delay, slack and chain lengths) are kept together in the last section, Measured figures, each with the run that made it. Both levels give SIGNOFF PASS.

Outline and pins
----------------

The die is 6,785.76 x 2,419.20 um (16.42 mm2), with its origin at the lower-left corner. This outline is frozen. The four partitions stand in a row along the north side, ``u_part0`` at the west end, each 1,629.60 x 2,037.00 um and 1,680 um after the one before, so ``u_part<i>`` starts at x = 58.08 + 1,680 i um. The top's logic and its two SRAMs fill a band about 366 um tall along the south edge.

The signal pins sit on the die edge. Pins on the north and south edges are 0.20 x 0.72 um rectangles on Metal4, and the two pins on the west edge are 0.72 x 0.20 um on Metal3. The table gives pin centres in um from the origin, as the final DEF of release 1.1 places them (run ``top_signoff_8``, commit 0e418ef; the pins have not moved since release 1.0). Buses run with bit 0 at the west end.

===============================  =======  =====  ======  =========================  ================
pins                             dir      side   layer   centre (um)                pitch (um)
===============================  =======  =====  ======  =========================  ================
``rst_n``                        in       west   Metal3  y = 180.60
``clk``                          in       west   Metal3  y = 190.68
``smp0_data[63:0]``              in       north  Metal4  x = 904.80 to 1,640.16     11.52 or 12.00
``smp0_valid``, ``smp0_ready``   in, out  north  Metal4  x = 1,652.16 and 1,663.68
``smp1_data[63:0]``              in       north  Metal4  x = 2,584.80 to 3,320.16   11.52 or 12.00
``smp1_valid``, ``smp1_ready``   in, out  north  Metal4  x = 3,332.16 and 3,343.68
``smp2_data[63:0]``              in       north  Metal4  x = 4,264.80 to 5,000.16   11.52 or 12.00
``smp2_valid``, ``smp2_ready``   in, out  north  Metal4  x = 5,012.16 and 5,023.68
``smp3_data[63:0]``              in       north  Metal4  x = 5,944.80 to 6,680.16   11.52 or 12.00
``smp3_valid``, ``smp3_ready``   in, out  north  Metal4  x = 6,692.16 and 6,703.68
``ring_clk``                     in       south  Metal4  x = 39.84
``ring_rst_n``                   in       south  Metal4  x = 188.16
``ring_in``, ``ring_out``        in, out  south  Metal4  x = 336.48 and 484.32
``ring_shift``, ``ring_update``  in       south  Metal4  x = 632.64 and 780.48
``scan_en``, ``test_mode``       in       south  Metal4  x = 928.80 and 1,077.12
``scan_in[4:0]``                 in       south  Metal4  x = 1,224.96 to 1,817.76   147.84 or 148.32
``scan_out[4:0]``                out      south  Metal4  x = 1,965.60 to 2,558.40   147.84 or 148.32
``res_valid``, ``res_ready``     out, in  south  Metal4  x = 3,403.20 and 3,415.20
``res_data[63:0]``               out      south  Metal4  x = 3,427.20 to 4,187.52   12.00 or 12.48
===============================  =======  =====  ======  =========================  ================

Each sample-stream pin stands right above the partition's pin of the same bit, with one buffer of the top's port row a few micrometres below the pin between the two, so the chip should bring the streams in from the north. The root clock gates and the core reset synchronizer stand beside the two west pins, and the ring reset synchronizer beside ``ring_rst_n``, so that in scan shift the reset bypass starts at the pin.

The block routes signals on Metal1 to TopMetal1 and its supply feed on TopMetal2 over the whole die, so the chip must route nothing over the block.

Supply
------

The chip's core ring feeds the block at five taps per rail, all on TopMetal2 along the north and south edges. The core (x = 7.68 to 6,778.08 um) is cut into five strips of 1,354.08 um, and each strip has one tap on each edge, centred on the strip, with the north tap of one net opposite the south tap of the other. A tap is a 20 x 12 um pin shape that reaches the die edge (y = 2,407.20 to 2,419.20 um on the north edge and 0 to 12.00 um on the south edge).

============  ==========  ==========
tap x (um)    north       south
============  ==========  ==========
684.72        VDD         VSS
2,038.80      VSS         VDD
3,392.88      VDD         VSS
4,746.96      VSS         VDD
6,101.04      VDD         VSS
============  ==========  ==========

TopMetal2 carries nothing but this feed. Along each edge, each strip has a spine 12 um tall of its tap's net, about 1,334 um long. Straps 4 um wide run from north to south over the whole die at a 60 um pitch, VDD centred at x = 47.88 + 60n um and VSS at x = 17.88 + 60n um (n = 0 to 112, so 113 of each). A strap starts at the spine of its net and stops 20 um short of the other net's spine at the far edge, so in each strip a tap feeds a comb of straps of its net and the other net's straps are fed from the opposite edge. The straps drop through TopVia2 arrays to the partitions' TopMetal1 supply pins, which repeat at the same pitch, and to the band's TopMetal1 straps. The tap shapes are the only places where the sign-off drop analysis feeds the block, so the chip's ring should join each spine at its tap.

IR-drop budget. The specification allows a static drop of 2% per rail at 1.25 times the peak-workload power. Static drop scales with current, so at the peak power that the bench measures the limit is 2% / 1.25 = 1.6%. A cell in a partition sees the top's drop from the tap to the partition's TopMetal1 pins plus the drop in the partition below them, so the 1.6% is shared out as 1.0% in the top and 0.6% in the partition, both at peak power. At 1.08 V that is 10.8 mV and 6.5 mV. The block takes the whole 2% from its taps, so any drop in the chip's ring before the taps is outside it and must come from the chip's supply budget.

Peak power is the correlation phase, with all four correlator banks and the fit running, which the bench's workload run marks with ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``. With no frame in flight only the sequencer and the ring logic are clocked. The peak and idle figures and the current that the ring must carry are in Measured figures.

Clocks
------

============  ======  ==================  ===========  ============================================
clock         pin     functional          shift        source
============  ======  ==================  ===========  ============================================
``clk``       west    9.708 ns (103 MHz)  40 ns        chip's clock generator, or the tester in shift
``ring_clk``  south   40 ns (25 MHz)      40 ns        as ``clk``, asynchronous to it in both modes
============  ======  ==================  ===========  ============================================

Both pins are timed as driven by an ``sg13g2_buf_8``, and both clocks with 0.3 ns of setup and 0.05 ns of hold uncertainty and 5% on-chip variation. ``clk`` meets the five root clock gates right at its pin, and from there balanced trunks run east to each partition's ``clk`` pin and into the band. ``ring_clk`` has a separate trunk to the ring logic and the partitions. It must keep running whenever the host may use the ring, and the idle power figure assumes that it does. It must also run while ``ring_rst_n`` is high and a frame may start, because each frame's freeze needs it. A frame waits for its freeze while ``ring_clk`` stands still. With ``ring_rst_n`` low the freeze is cancelled at once and the frame runs on the settings it has.

Insertion delay. The clock trees inside the block put its registers a few nanoseconds behind the ``clk`` and ``ring_clk`` pins, and Measured figures gives that delay per corner and branch. The port budgets below are referred to the mean arrival at the block's port registers, so the chip must allow for this latency when it balances its own tree. The block's clock pin has to see the clock earlier than the chip's registers that exchange data with the block, by the insertion delay. For example, with 4.0 ns of insertion delay at the slow corner, if those chip registers see ``clk`` 6.0 ns after the chip's clock root, the block's pin should see it 2.0 ns after the root. Any difference moves time between the two sides. A block clock that comes late gives the block's inputs more setup time and less hold margin, and takes setup time from its outputs.

Resets
------

==============  ======  ============  ==================================  =================================================
reset           pin     domain        minimum low time                    after release
==============  ======  ============  ==================================  =================================================
``rst_n``       west    ``clk``       40 ns (4 ``clk`` cycles)            ``smp<i>_ready`` and ``res_valid`` stay 0 for at least three ``clk`` cycles
``ring_rst_n``  south   ``ring_clk``  160 ns (4 ``ring_clk`` cycles)      the ring takes commands from the fifth ``ring_clk`` edge (200 ns)
==============  ======  ============  ==================================  =================================================

Both resets are active low. They are asserted asynchronously and released through a ``reset_sync`` of their domain at the top and again in each partition, so the chip can assert and release them at any time and in any order, and either clock may be stopped while its reset is low. The functional constraints bound each reset from its pin to every register at one core period (9.708 ns) and check no hold on it, so the chip needs no timing relation between a reset and either clock. A reset of one domain alone leaves the other running. What each one clears is given in *Siberut-SOS interface*, section Resets.

In scan shift ``test_mode`` passes both resets through every synchronizer's bypass, the partitions' included, straight to the registers. The tester therefore drives ``rst_n`` and ``ring_rst_n`` as data inputs, timed against its 40 ns clock within the window given in the SDC of the shift mode (see Scan and test), and holds both released while it shifts.

Port budgets
------------

Every port is registered inside the block. The budgets below are the share of the period that the chip may use outside the block's pins. An input delay is the time from the clock edge to valid data at the pin, and an output delay is the time that the chip needs after the pin up to its own register. Both are referred to the mean arrival of the clock at the block's port registers (see Clocks), so the skew between the chip's registers and the block's counts against the chip's share. A minimum delay of 0 means that the chip must hold an input until the block's clock edge, and may rely on an output only after that edge. The block is timed with the drivers and loads in the last column.

============================================  ===  ============  ============================  =========  ================
ports                                         dir  clock         max delay                     min delay  driver or load
============================================  ===  ============  ============================  =========  ================
``smp<i>_data``, ``smp<i>_valid``             in   ``clk``       5.3 ns                        0 ns       ``sg13g2_buf_2``
``smp<i>_ready``                              out  ``clk``       5.3 ns                        0 ns       20 fF
``res_ready``                                 in   ``clk``       3.9 ns                        0 ns       ``sg13g2_buf_2``
``res_data``, ``res_valid``                   out  ``clk``       3.9 ns                        0 ns       20 fF
``ring_in``, ``ring_shift``, ``ring_update``  in   ``ring_clk``  16 ns                         0 ns       ``sg13g2_buf_2``
``ring_out``                                  out  ``ring_clk``  16 ns                         0 ns       20 fF
``scan_in[3:0]``                              in   ``clk``       3.9 ns (func), 16 ns (shift)  0 ns       ``sg13g2_buf_2``
``scan_out[3:0]``                             out  ``clk``       3.9 ns (func), 16 ns (shift)  0 ns       20 fF
``scan_in[4]``                                in   ``ring_clk``  16 ns                         0 ns       ``sg13g2_buf_2``
``scan_out[4]``                               out  ``ring_clk``  16 ns                         0 ns       20 fF
``rst_n``                                     in   ``clk``       16 ns (shift)                 0 ns       ``sg13g2_buf_2``
``ring_rst_n``                                in   ``ring_clk``  16 ns (shift)                 0 ns       ``sg13g2_buf_2``
============================================  ===  ============  ============================  =========  ================

In functional mode the resets are asynchronous inputs and need no budget beyond their length. In shift mode ``test_mode`` passes them through every reset synchronizer's bypass straight to the registers, so the tester must drive them like ``scan_in``, each against a rising edge of its own clock. The scan ports are timed in both modes, since the chain ends still drive them in functional mode.

Front end
---------

Each stream carries one partition's 16 elements as 64-bit beats at up to 80 Mbeat/s, four beats per sample time, in the format of *Siberut-SOS interface*, section Sample streams. The front end must keep to these rules:

* It starts each transmit at beat 0 and sends exactly 4,096 beats. A stream has no start marker, and the block counts beats from the first one that it takes after it was armed.
* It starts a new transmit only after the last one was taken whole (``smp<i>_ready`` falls after the 4,096th beat).
* After a core reset it drops the transmit in progress on all four streams, and the first beat that it offers afterwards is beat 0 of a new transmit.
* It holds ``smp<i>_valid`` and the beat until the beat is taken. *Siberut-SOS interface*, section Sample streams, bounds the time until ``smp<i>_ready`` rises.

The four streams may start in different cycles and may pause at any beat. The frame rate of the specification assumes the full 80 Mbeat/s, and a slower front end lengthens the capture in proportion.

Settings ring and results
-------------------------

The host writes the settings through a 180-bit serial ring on ``ring_clk`` and reads the result stream on ``clk``. The ring runs from ``ring_in`` through the top's 76-bit segment and the four partitions' 26-bit segments to ``ring_out``. The host drives two commands at each ``ring_clk`` edge: ``ring_shift`` alone moves the ring one place toward ``ring_out``, ``ring_update`` alone copies the ring into every holding register, and both together capture the holding registers and status into the ring for reading back. Every level registers the commands once, so the whole ring acts one ``ring_clk`` cycle after the pins. To write a set, the host shifts in 180 bits, bit 0 first, and then gives one update. To read back, it gives one capture and shifts 180 bits out, bit 0 first. The field positions, reset values and legal ranges are in *Siberut-SOS interface*, section Settings ring. The host must keep to these rules:

* It writes the same window start, hop and lag limit into all five segments. Only the top checks its copy, and the partitions use theirs without a check.
* It writes only legal sets. An illegal set is refused at the next frame, the block keeps its last legal set and the refused status bit is set.
* It reads the status between frames. The two cycle counters are copied when a frame's last result is written, and a capture during that copy can take a mix of old and new bits.
* After a ring reset it waits the 200 ns given under Resets, then writes and updates the ring again. Until then the block keeps the settings it has.

A set takes effect at the first frame whose freeze comes after its update, normally the next frame to wake, and stays for the whole of that frame. The result stream gives exactly ``count`` words a frame in window order, and the host may hold ``res_ready`` low. The block holds the results of two frames. While two frames wait, the next transmit is still captured, but its correlation waits until the oldest frame has been read.

Scan and test
-------------

All flops of the block are on five scan chains. Chains 0 to 3 hold ``clk`` registers and chain 4 holds ``ring_clk`` registers. Chain ``k`` runs from ``scan_in[k]`` through ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in turn, as the RTL connects them, and then through the top's own flops to ``scan_out[k]``. Each partition carries its own chain ``k`` from its ``scan_in[k]`` to its ``scan_out[k]``, so the top's chain is four partition chains and one segment of the top's flops. The lengths at each level are in Measured figures. For example, loading the longest chain takes its length times 40 ns, about 350 us.

In shift the tester holds ``scan_en`` and ``test_mode`` at 1, which opens the clock gates and bypasses the reset synchronizers, and drives both clocks at 40 ns (25 MHz). The two clocks stay asynchronous to each other, as in functional mode. The tester timing is that of the shift mode in ``sdc/sos_top.sdc``:

============================================  ============  ==================================================================  =========
ports                                         clock         max delay                                                           min delay
============================================  ============  ==================================================================  =========
``scan_in[3:0]``, ``scan_out[3:0]``           ``clk``       16 ns                                                               0 ns
``scan_in[4]``, ``scan_out[4]``               ``ring_clk``  16 ns                                                               0 ns
sample streams, result stream, ring ports     as in func    5.3 ns, 3.9 ns and 16 ns, as in functional mode                     0 ns
``rst_n``                                     ``clk``       16 ns                                                               0 ns
``ring_rst_n``                                ``ring_clk``  16 ns                                                               0 ns
``scan_en``, ``test_mode``                                  held at 1 for the whole shift
============================================  ============  ==================================================================  =========

Of the test modes only shift is constrained. No capture cycle is timed, and no test patterns were generated for the block.

Views
-----

Each level is handed over as the views below. The chip needs only the top's, and the partition's are there for flat timing and for checks across the hierarchy. They are built by ``make THREADS=4 views`` into build/views/sos_top and build/views/sos_part.

=======  ==================================================================  =======================================================================================
view     files                                                               contents
=======  ==================================================================  =======================================================================================
GDS      ``sos_top.gds``                                                     layout, with the kit's cells and SRAMs and, in the top, the partition's GDS merged in
LEF      ``sos_top.lef``                                                     abstract with signal pins, supply taps and an obstruction on every layer in use
Liberty  ``sos_top_slow.lib``, ``sos_top_typ.lib``, ``sos_top_fast.lib``     timing model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
netlist  ``sos_top.v``, ``sos_top_supply.v``                                 final gate-level Verilog, the second with supply pins on every cell, SRAM and partition
SPEF     ``sos_top_slow.spef``, ``sos_top_typ.spef``, ``sos_top_fast.spef``  sign-off's own extraction of the final routing at each corner
SDC      ``sos_top_func.sdc``, ``sos_top_shift.sdc``                         boundary constraints of each mode
=======  ==================================================================  =======================================================================================

The partition's files have the same names with ``sos_part``. In the top's netlist the SRAMs are black boxes and ``sos_part`` is a module of the partition's netlist. The SRAMs' fast Liberty is characterized at -55 C instead of -40 C, which the fast corner takes as it is.

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

``make views`` reads the final database of each level (build/flow/sos_part/sos_part.odb and .def, and for ``sos_top`` those in ``TOP_FINAL``, build/flow/sos_top unless an ECO's database is named) as it stands. It never runs the flow, so a level without its final database fails the target, and ``make route-part`` or ``make route-top`` builds it first. A view is made again when its level's database, the level's constraints, a script that makes it or the commit changes. Every text view opens with a comment line that names the commit it was made from. ``dirty`` is added when a design file differs from that commit: the RTL, the constraints, the flow and check scripts, tools/, the Makefile and every .mk file, the sign-off configurations (signoff/\*.toml) and designs/. Run records, documents and the README do not count, so the figures that ``make signoff`` writes into runs/signoff.csv before it builds the views leave them clean (``runs/view_stamps.rst``).

The steps of each level, the partition first, are these:

#. The final DEF is streamed to GDS as in the flow. The top's stream takes the partition's LEF and GDS from the partition's views.
#. ``signoff run ... --only parasitics`` extracts the final layout as sign-off does, and the three SPEF views are its files with the comment line added. Inside ``make signoff`` the views take these files from the parasitics folders of the sign-off runs just made (``VIEW_PART_PARASITICS`` and ``VIEW_TOP_PARASITICS`` name them), which hold the same extraction of the same layout, so the extraction is not run a second time. On the layouts of release 1.0, the views' own extraction of both levels equals the sign-off runs' files apart from the date line (``runs/view_stamps.rst``). The files of a reused folder go into the views' stamp, and a missing one fails the target.
#. One layout session per corner reads the database and that corner's SPEF and writes the Liberty model. The slow session also writes the LEF abstract and both netlists. With several corners in one session the fast model would take the slow corner's clock-to-output, which hides hold at the chip. The constraints leave out the port drivers in these sessions (``SDC_FOR_VIEWS``), because the model would otherwise carry the driver in every arc. The top's sessions time each partition by the partition's model of the same corner.
#. The SDC of each mode is written from the level's own constraints and then checked against them port by port (next section).

The figures in this section come from the views that ``make signoff`` built at commit 8407c8e (release 1.2), on the partition's final database and the top's ECO database of its sign-off runs ``part_signoff_10`` and ``top_signoff_10``. Taking the sign-off runs' SPEF, the views step took 103 s there; ``make views`` alone, with its own extraction, takes about five minutes with 4 threads.

The Liberty model leaves out path exceptions with ``-to`` or ``-through``, so it can be tighter than sign-off on the reset bound to the partitions' pins. The partition's models here are timed on sign-off's extraction. The flow's own partition models in build/flow/sos_part, which the top's flow and sign-off read, are timed on the router's extraction at the kit's nominal capacitance, and their slow ``clk`` insertion is about 0.02 ns shorter.

The abstract
~~~~~~~~~~~~

The LEF blocks every layer that the level uses over the whole die (Metal1 to TopMetal2 at the top, Metal1 to TopMetal1 in the partition), and its pins lie on those layers at the die's edge. At the top ``clk`` and ``rst_n`` are on Metal3 at the west edge, the four sample streams on Metal4 at the north edge above their partitions, and every other signal on Metal4 at the south edge.

The top's supply pins are its ten taps, each 20 um wide and 12 um deep on TopMetal2 at the die's edge. Each holds one of the points from which sign-off's IR-drop check feeds the grid (``[power.sources]`` in signoff/sos_top.toml). The feed spines and straps lie under the TopMetal2 obstruction. The chip joins its core ring to the taps alone and routes nothing over the block. Their positions are given under Supply.

Boundary constraints
~~~~~~~~~~~~~~~~~~~~

A level's own constraints choose their mode from the environment and count every port budget from the mean arrival of its clock at the level's own registers, which only a session with the routed database can find. The boundary SDC of each mode is therefore written by ``flow/views_sdc.tcl`` with every value resolved. It keeps the clocks at their ports with periods and uncertainty, the case analysis of the mode, the drivers and loads that the budgets were met with, and the budgets. Each budget is moved to the clock pin by the mean clock arrival that the Liberty sessions measure: that arrival is added to an input delay and taken off an output delay, the slow corner's for a maximum delay and the fast corner's for a minimum delay. The arrivals stand in a comment in the file.

For example, the top's ``res_data`` must leave 3.9 ns for the chip after the mean ``clk`` arrival at the top's registers. That arrival is 4.335 ns after the ``clk`` pin at the slow corner, so ``sos_top_func.sdc`` gives ``set_output_delay -clock clk -max -0.435`` on ``res_data``.

Derating and the level's path exceptions are listed in a comment and left out. The derating is the chip's own choice, and every exception covers paths inside the block (the reset bounds, the bounds and hold exceptions between ``clk`` and ``ring_clk``), which the block's sign-off has met. The file sets no relation between ``clk`` and ``ring_clk``, which are asynchronous.

``scripts/check_views_sdc.tcl`` reads both files, expands every port query against the LEF's pins and compares clocks, uncertainty, case analysis, drivers, loads and each port's budgets after the same move. It fails on any difference, on a signal pin with no clock, case analysis or budget that is not the start of one of the level's own exceptions, and on an exception in the boundary file. ``make views`` runs it on every SDC view, and ``make views-sdc-bad`` shows it failing on a small block's faulty copy.

The move uses the mean arrival without the 5% derating on the clock path. Port slacks under the boundary file and under the level's own constraints were compared once, by hand, on views made before the spare cells, and that comparison is not part of ``make views`` and was not repeated for release 1.1. A chip that times hold at the slow corner, or setup at the fast one, must move the budgets by the difference of the two arrivals in the file's comment. For ``clk`` that is 1.02 ns in the partition (1.841 ns at the slow corner, 0.823 ns at the fast one) and 2.42 ns at the top (4.335 ns and 1.919 ns).

Spare cells
-----------

Both levels carry islands of spare cells in their base layers, for changes of function made in metal alone (next section). Every island holds the same cells: one ``sg13g2_sdfrbpq_1`` and one ``sg13g2_sdfrbpq_2`` (flops with reset and scan, as the design's own), one ``sg13g2_slgcp_1`` clock gate, one each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1`` and ``sg13g2_mux2_1``, ``sg13g2_inv_1`` and ``sg13g2_inv_4``, ``sg13g2_buf_1`` and ``sg13g2_buf_4``, and four ``sg13g2_tielo`` cells that tie the island's 32 inputs low, eight to a tie cell. The outputs are unconnected, so a spare flop sits in reset with its clock low and draws leakage only. Spare flops are on no scan chain.

=========  =======  ===========  ==============================================================
level      islands  spare cells  where
=========  =======  ===========  ==============================================================
sos_part   56       952          over the whole logic region, the channels and the strip between ``u_mem1`` and ``u_mem2`` included
sos_top    129      2,193        along the band, in the port row over the partitions and up the five columns of rows beside them
=========  =======  ===========  ==============================================================

Every logic cell has an island centre within about 150 um. Every spare cell's name begins with ``spare_``, then the island (``r02c05`` is the sixth island from the west on lattice row 2, counted from the south), its kind and an index, for example ``spare_r02c05_nand2_0``, ``spare_r02c05_sdff_1`` (the ``_2`` flop) or ``spare_r02c05_tielo_3``. Tie nets are named ``spare_r02c05_lo_0`` to ``_3``. The cells are FIRM in the database and FIXED in the DEF, stand in both netlists and in the GDS, and lie under the LEF's obstruction. The floorplan stage writes every spare cell's island, master, place and orientation to ``build/flow/LEVEL/spare_cells.csv``, and ``make spare-cells-part spare-cells-top`` lists the islands of the final layout against it. ``runs/spare_cells.rst`` derives the mix and the pitch.

Metal-only ECOs
---------------

A metal-only ECO changes a level by wiring some of its spare cells into the design and routing the nets that this touches. Every cell, the fill included, keeps its master and place, so the base layers stay as released and only the metal and via masks are made again. The ECO starts from the level's final database as it stands (``build/flow/LEVEL/LEVEL.odb``) and never runs the flow. A level without its final database fails, and ``make route-part`` or ``make route-top`` builds it.

The change file
~~~~~~~~~~~~~~~

A change is a small text file, kept in ``eco/``, with one change a line and ``#`` opening a comment. Names are written as in the netlist. There are two kinds of line:

=========================================  ==============================================================================================
line                                       effect
=========================================  ==============================================================================================
``gate FUNCTION OUTPUT_NET PIN=NET ...``   a new gate on a free spare of FUNCTION, driving OUTPUT_NET, with each named input pin on its net
``connect INSTANCE/PIN NET``               an input pin of an existing instance moves onto NET
=========================================  ==============================================================================================

FUNCTION is a kind of spare (``sdff``, ``icg``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``, ``mux2``, ``inv`` or ``buf``), which may take either drive of that kind, or a master such as ``sg13g2_buf_4``, which takes only that master. The pins are the master's own (``A`` and ``Y`` for an inverter). OUTPUT_NET is a new net, or an existing one without a driver. The partition's rehearsal, for example, puts two inverters in series ahead of one flop::

    gate inv eco_weight100_inverted A=u_energy.weight[100]
    gate inv eco_weight100 A=eco_weight100_inverted
    connect u_peak_bank.held_weight[100]$_DFF_P_/D eco_weight100

The connections are made first, and the gates are then taken in the order of the file. Each gate goes onto the free spare of its function whose centre lies nearest, in Manhattan distance, to the centroid of the pins already on its nets. Above, the first inverter lands next to the driver of ``u_energy.weight[100]`` and the second one between the first and the flop. A net that synthesis names, such as ``_08944_``, may take another name in the next synthesis, so a change file is written against the netlist of the layout that it changes; the rehearsal names register nets, which keep their RTL names. A spare is free while every input is on a tie net of its own island and its output is open. The inputs that a gate line does not name stay tied low, so a spare flop stays in reset until its ``RESET_B`` is connected, and stays off the scan chains with ``SCE`` tied.

The stage
~~~~~~~~~

``make eco-part ECO_CHANGE=eco/NAME.eco`` makes the ECO of the partition and ``make eco-top ECO_CHANGE=eco/NAME.eco`` that of the top. Both run with ``THREADS=4``, as the flow does. The stage (``flow/metal_eco.tcl``) reads the final database, applies the change file, and takes the wires off every net that gained or lost a pin, the spares' tie nets included. An incremental global route and a detailed route then wire those nets again, and the other nets keep their routes unless the router has to move one aside. The stage adds, removes, moves and resizes no cell and repairs no timing, because each of these would change a base layer. A timing miss after an ECO is mended in the change file, for example with a spare buffer.

The stage fails on a line that it cannot apply (an unknown function, pin, instance or net, a second driver on a net, or no free spare left), on any instance that was added, removed or moved, on a touched net left without wires, and on any violation that the router or the antenna check leaves. ``make eco-bad`` shows four faulty change files refused. Everything goes to ``build/eco/LEVEL``:

==================================  ===========================================================================================================
file                                contents
==================================  ===========================================================================================================
``LEVEL.odb``, ``LEVEL.def``        database and DEF after the ECO
``LEVEL.v``, ``LEVEL_supply.v``     netlist, and netlist with supply pins
``LEVEL.gds``                       GDS streamed as the level's own, the top's with the released partition's GDS
``spares_used.txt``                 the spares that the ECO used, one instance a line
``nets_routed.txt``                 the nets that the ECO routed again, one a line
``LEVEL.log``                       the stage's log, with a line for each change that names the spare, its place and its distance to the pins
``timing_before.txt``               setup and hold of the released layout at both corners in both modes, for the level and at each moved pin
``timing_after.txt``                the same after the ECO
==================================  ===========================================================================================================

The timing files come from the flow's own extraction, as in the final stage, and ``flow/eco_timing.tcl`` fails on a negative slack in any mode at either corner.

Checks
~~~~~~

An ECO is handed back only once these checks pass on its layout:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - passes when
   * - base layers
     - ``eco-checks-part``, ``eco-checks-top``
     - no layer but the metals, vias and their pin and text layers differs from the released GDS
   * - spare cells
     - ``eco-checks-part``, ``eco-checks-top``
     - every spare still matches the floorplan's map, the ECO's used spares aside, which are listed with their connections, and the nets routed again are listed with their lengths before and after
   * - equivalence with the RTL
     - ``eco-equivalence-part``, ``eco-equivalence-top``
     - the ECO's netlist, spares included, is proved equal to the RTL in two steps through the level's stitched netlist, as the released netlist is by ``equivalence-final-part`` and ``equivalence-final-top``
   * - sign-off
     - ``eco-signoff-part``, ``eco-signoff-top``
     - ``signoff/LEVEL_eco.toml`` gives SIGNOFF PASS

The sign-off configuration of an ECO includes the level's own, with its limits, modes and settings, and adds a ``[frozen]`` table against the released DEF. It keeps ``logic``, ``placement``, ``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, so the sign-off command judges the metal-only change independently of the base layer comparison. An including file can set neither ``[files]`` nor ``[vars]`` again, so the level's configuration names its DEF and GDS by the variables ``layout_def`` and ``layout_gds``, and the target points them at ``build/eco/LEVEL`` with ``-D``. Each run writes to ``build/eco/LEVEL/signoff``. Its ``record`` check needs the configuration's own rows in ``runs/signoff.csv``, which the rehearsal writes with ``--record``, so a later ECO of the same layout is held within 2% of the rehearsal's figures. The top's ECO keeps the released partition's LEF, GDS and Liberty, so its ``levels`` check reads the partition's own sign-off run in ``build/signoff/sos_part``, which must be on the released partition.

These checks hold for a change that keeps the function, such as a timing fix. A change of function is proved against the patched RTL instead, and its sign-off needs a configuration of its own that takes the patched RTL's netlist as ``files.synth`` and leaves ``logic`` out of ``keep``. Release 1.2 is such a change (next section).

``make eco-rehearsal`` takes a change of this kind through the stage and all four checks at both levels, from the final databases and outside CI (``runs/metal_eco_rehearsal.rst``). Its change files are ``eco/rehearsal_part.eco`` and ``eco/rehearsal_top.eco``, and its outputs are never part of a release.

Release 1.2
~~~~~~~~~~~

This section describes release 1.2 as a checkout of 8407c8e builds it. Since release 1.3 the rule is part of ``rtl/``, both levels are laid out from it, and main holds neither the patch, the change file nor their targets.

Release 1.2 fits a window only on 16 weighted lags or more, where release 1.1 fitted it on 3. At 8407c8e ``rtl/`` stays as release 1.1 built it, so the flow still builds release 1.1's layout, and the change comes in two files of ``eco/``. ``min_lags_16.patch`` is the RTL change (``weighted < 6'd16`` for ``6'd3`` in ``top_profile.sv``), which make applies to a copy under ``build/eco/min_lags_16/sources``, with copies of both levels' design files that name it. ``min_lags_16.eco`` is the metal change on the top's final database:

.. code-block:: none

    gate nor2 eco_win_few_16 A=u_datapath.u_profile.weighted[4] B=u_datapath.u_profile.weighted[5]
    connect _68785_/B1 _11517_
    connect _68785_/B2 eco_win_few_16

It takes one spare, ``spare_r01c20_nor2_0`` at (5,069.76, 302.40) um, 130.9 um from the centroid of its nets' pins, and routes eight nets again: the new net (145.3 um), the load enable ``_11517_`` (37.9 um before, 105.9 um after), ``weighted[4]`` and ``weighted[5]`` (50.3 and 39.6 um before, 175.9 and 156.8 um after), the two nets that lost the AOI22's pins, and two tie nets of the island. The old comparison's NOR4 (``_68784_``) stays in place and drives nothing. The partition is not changed.

``make release-eco`` synthesizes the patched RTL and runs the stage with this change file. ``make release-equivalence`` proves the ECO's netlist equal to the patched RTL and different from release 1.1's RTL at ``win_few``'s register alone, through the two synthesized netlists (``tools/README.rst``). ``signoff/sos_top_min_lags_16.toml`` is the top's sign-off configuration of release 1.2. It takes the ECO's DEF and GDS, the patched RTL's design file and netlist, and a ``[frozen]`` table against release 1.1's DEF that keeps ``placement``, ``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``. It shares its settings with ``signoff/sos_top.toml`` through ``signoff/sos_top_common.toml``. ``make signoff`` builds release 1.1's layout, makes this ECO, signs off the partition and the ECO's top, and runs every own check and the views on the ECO's top (``TOP_FINAL``).

At 8407c8e a following ECO of the top starts from the flow's database, which is release 1.1's, so its change file begins with the three lines above. The stage places them as before, since it takes the gates in the order of the file and always the nearest free spare, and the lines that follow then find ``spare_r01c20_nor2_0`` taken. A spare counts as free only while its inputs hang on its own island's tie nets and its output is open, so no list of used spares has to be kept by hand. ``spares_used.txt`` and ``make spare-cells-top`` name the spares in use.

Handing an ECO back
~~~~~~~~~~~~~~~~~~~

An ECO is handed back as its change file with these files from ``build/eco/LEVEL``: the GDS, both netlists, the DEF, ``spares_used.txt``, both timing files and the sign-off run's ``report.json``. At the top the GDS holds the partitions' released layout. The LEF abstract does not change, since the pins, the outline and the obstructions stay. ``make views`` reads the top's database in ``TOP_FINAL``, which is ``build/flow/sos_top`` unless named. At 8407c8e ``make signoff`` named ``build/eco/sos_top``, so the views of release 1.2 are those of the ECO's top. Since release 1.3 it takes the flow's database.

Left to the chip
----------------

The block is a core-level macro, and the chip provides the rest:

* The core supply ring, joined to the ten taps.
* The pads and the seal ring.
* The clock generator, which delivers ``clk`` and ``ring_clk``, and in test the tester's 40 ns clocks.
* Metal fill and the density check over the block's area. Neither was run on the block, which has standard-cell fill but no metal fill on any layer.
* Decoupling. The block carries no decap cells, and its fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``) hold no devices, so the only capacitance between the rails is that of the cells, the SRAMs and the grid. Only static drop was analysed in the block.
* The kit's extra DRC rules. The block's DRC ran the main rule deck alone, which is clean.

Measured figures
----------------

The figures below come from the ``make signoff`` run that signed off release 1.3.2 at commit caa2583, recorded in ``runs/release_1_3_2.rst``. Runs ``part_signoff_14`` (partition) and ``top_signoff_14`` (top) are its two sign-off runs, which gave SIGNOFF PASS at both levels. Flat timing, idle power, IR and EM come from the same run's own checks, on its layouts and sign-off parasitics. Power, current, drop, electromigration and slack rest on the kit's Liberty models of the SRAMs, so they are estimates. The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - peak power, slow corner (estimate)
     - 217.9 mW in all: 44.21 mW in each partition (20.5 mW of it in its SRAMs), 41.05 mW in the top's own cells and its two SRAMs
     - ``top_signoff_14``, workload run from 664.9 to 1,129.8 us
   * - peak supply current at 1.08 V (estimate)
     - 202 mA, and 252 mA at 1.25 times peak
     - from the peak power above
   * - idle standard-cell power
     - 3.19 mW, 2.4% of the 135.1 mW of the standard cells at full load (limit 15%), SRAMs not counted
     - ``make idle-power`` with both levels' sign-off parasitics
   * - IR drop of the top at peak (estimate)
     - VDD 0.477% (5.16 mV), VSS 0.473% (5.11 mV), limit 1.0%
     - ``top_signoff_14``
   * - IR drop of the partition at peak (estimate)
     - VDD 0.038% (0.41 mV), VSS 0.053% (0.57 mV), limit 0.6%
     - ``part_signoff_14``
   * - IR drop of both levels added at 1.25 times peak (estimate)
     - VDD 0.644%, VSS 0.658%, limit 2%
     - ``make power-integrity`` in the same run
   * - supply EM at 1.25 times peak (estimate)
     - top 44.2%, partition 12.5% of the DC limit, limit 60%, both on Metal1. The top's worst row is a cell's pin stub that the sign-off command's current file gives far more than the cell's own current (``runs/release_1_3_2.rst``); its Metal1 rails reach 34.2% and its via arrays 5.0%
     - ``make em-top``, ``make em-part`` in the same run
   * - ``clk`` arrival at the top's port registers
     - mean 4.16 ns slow, 2.62 ns typical, 1.77 ns fast, port register skew at most 0.31 ns (func) and 0.36 ns (shift)
     - ``top_signoff_14``, clocks check
   * - ``ring_clk`` arrival at the top's port registers
     - mean 2.77 ns slow, 1.73 ns typical, 1.18 ns fast
     - ``top_signoff_14``, clocks check
   * - setup and hold slack of the top (estimate)
     - functional setup +0.624 ns (slow), shift setup +4.149 ns (slow), hold +0.107 ns (fast)
     - ``top_signoff_14``
   * - setup and hold slack of the partition (estimate)
     - functional setup +0.932 ns (slow), shift setup +7.204 ns (slow), hold +0.097 ns (fast)
     - ``part_signoff_14``
   * - flat timing across both levels (estimate)
     - functional setup +0.621 ns, hold +0.079 ns (fast), recovery +3.612 ns, removal +0.272 ns (fast); shift setup and recovery +2.832 ns, hold +0.079 ns, removal +0.238 ns (fast); neighbor bus hold margin at least 0.724 ns
     - ``make flat-timing`` with both levels' sign-off parasitics
   * - scan chains of the partition, chains 0 to 4
     - 1,848, 1,849, 1,849, 1,849 and 83 flops
     - ``make scan-shift-part``
   * - scan chains of the block, chains 0 to 4
     - 8,760, 8,764, 8,764, 8,764 and 513 flops, of which 1,368, 1,368, 1,368, 1,368 and 181 are the top's own
     - ``make scan-shift-top``

The insertion delay to every port register at each corner is also carried by the Liberty views.
