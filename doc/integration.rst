Siberut-SOS integration notes
=============================

Siberut-SOS is delivered as one hard macro, ``sos_top``, which holds its four ``sos_part`` instances and all 18 SRAMs. The chip connects it to the front end's four sample streams, to a host that writes the settings ring and reads the result stream, to the core clock and to the core supply ring. This note gives what the chip must provide at the block's pins. The behaviour at the ports is specified in *Siberut-SOS interface*, and the design behind them in *Siberut-SOS specification*.

No layout of either level has been signed off yet, so every size, position and delay below is planned or estimated, not measured. The section Not yet measured lists them, and runs/ will record the measured figures.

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

``make views`` reads the final database of each level (build/flow/sos_part/sos_part.odb and .def, and the same for ``sos_top``) as it stands. It never runs the flow, so a level without its final database fails the target, and ``make route-part`` or ``make route-top`` builds it first. A view is made again when its level's database, the level's constraints, a script that makes it or the commit changes. Every text view opens with a comment line that names the commit it was made from, with ``dirty`` added when the working tree had changes.

The steps of each level, the partition first, are these:

#. The final DEF is streamed to GDS as in the flow. The top's stream takes the partition's LEF and GDS from the partition's views.
#. ``signoff run ... --only parasitics`` extracts the final layout as sign-off does, and the three SPEF views are its files with the comment line added. On the databases named below, both levels' SPEF equal those of their recorded sign-off runs, apart from the date line.
#. One layout session per corner reads the database and that corner's SPEF and writes the Liberty model. The slow session also writes the LEF abstract and both netlists. With several corners in one session the fast model would take the slow corner's clock-to-output, which hides hold at the chip. The constraints leave out the port drivers in these sessions (``SDC_FOR_VIEWS``), because the model would otherwise carry the driver in every arc. The top's sessions time each partition by the partition's model of the same corner.
#. The SDC of each mode is written from the level's own constraints and then checked against them port by port (next section).

The figures in this section come from ``make views`` at commit 7a35154 on the final databases of the recorded sign-off runs (partition PASS, top OPEN, ``runs/top_second_route.rst``), which took about four minutes with 4 threads.

The Liberty model leaves out path exceptions with ``-to`` or ``-through``, so it can be tighter than sign-off on the reset bound to the partitions' pins. The partition's models here are timed on sign-off's extraction. The flow's own partition models in build/flow/sos_part, which the top's flow and sign-off read, are timed on the router's extraction at the kit's nominal capacitance, and their slow ``clk`` insertion is about 0.02 ns shorter.

Pins and supply taps
~~~~~~~~~~~~~~~~~~~~

The LEF blocks every layer that the level uses over the whole die (Metal1 to TopMetal2 at the top, Metal1 to TopMetal1 in the partition), and its pins lie on those layers at the die's edge. At the top ``clk`` and ``rst_n`` are on Metal3 at the west edge, the four sample streams on Metal4 at the north edge above their partitions, and every other signal on Metal4 at the south edge.

The top's supply pins are its ten taps, each 20 um wide and 12 um deep on TopMetal2 at the die's edge. Each holds one of the points from which sign-off's IR-drop check feeds the grid (``[power.sources]`` in signoff/sos_top.toml). The feed spines and straps lie under the TopMetal2 obstruction. The chip joins its core ring to the taps alone and routes nothing over the block. The positions below are the tap centres in the LEF, from the block's lower-left corner (6,785.76 by 2,419.2 um).

=========  =====================  =====================
x (um)     north edge (y 2413.2)  south edge (y 6.0)
=========  =====================  =====================
684.72     VDD                    VSS
2,038.80   VSS                    VDD
3,392.88   VDD                    VSS
4,746.96   VSS                    VDD
6,101.04   VDD                    VSS
=========  =====================  =====================

Boundary constraints
~~~~~~~~~~~~~~~~~~~~

A level's own constraints choose their mode from the environment and count every port budget from the mean arrival of its clock at the level's own registers, which only a session with the routed database can find. The boundary SDC of each mode is therefore written by ``flow/views_sdc.tcl`` with every value resolved. It keeps the clocks at their ports with periods and uncertainty, the case analysis of the mode, the drivers and loads that the budgets were met with, and the budgets. Each budget is moved to the clock pin by the mean clock arrival that the Liberty sessions measure: that arrival is added to an input delay and taken off an output delay, the slow corner's for a maximum delay and the fast corner's for a minimum delay. The arrivals stand in a comment in the file.

For example, the top's ``res_data`` must leave 3.9 ns for the chip after the mean ``clk`` arrival at the top's registers. That arrival is 3.97 ns after the ``clk`` pin at the slow corner, so ``sos_top_func.sdc`` gives ``set_output_delay -clock clk -max -0.074`` on ``res_data``.

Derating and the level's path exceptions are listed in a comment and left out. The derating is the chip's own choice, and every exception covers paths inside the block (the reset bounds, the bounds and hold exceptions between ``clk`` and ``ring_clk``), which the block's sign-off has met. The file sets no relation between ``clk`` and ``ring_clk``, which are asynchronous.

``scripts/check_views_sdc.tcl`` reads both files, expands every port query against the LEF's pins and compares clocks, uncertainty, case analysis, drivers, loads and each port's budgets after the same move. It fails on any difference, on a signal pin with no clock, case analysis or budget that is not the start of one of the level's own exceptions, and on an exception in the boundary file. ``make views`` runs it on every SDC view, and ``make views-sdc-bad`` shows it failing on a small block's faulty copy.

The move uses the mean arrival without the 5% derating on the clock path. Timed with propagated clocks on the partition's final netlist and sign-off's SPEF, the boundary file and the partition's own constraints gave port setup slacks within 0.11 ns of each other at the slow corner, and hold slacks within 0.03 ns at the fast corner. This was a single comparison in OpenROAD on the views of commit 7a35154 and is not part of ``make views``. A chip that times hold at the slow corner, or setup at the fast one, must move the budgets by the difference of the two arrivals in the file's comment. For ``clk`` that is 0.86 ns in the partition and 2.22 ns at the top (3.97 ns at the slow corner, 1.75 ns at the fast one).

Every timing and power figure of the views rests on the kit's Liberty for the SRAMs, which is a model of the macro. Those figures stay estimates.

Clocks and resets
-----------------

==============  =====  ====================================================================================
signal          edge   requirement in functional mode
==============  =====  ====================================================================================
``clk``         west   9.708 ns (103 MHz) from the chip's clock generator, driven as by ``sg13g2_buf_8``
``ring_clk``    south  40 ns (25 MHz), asynchronous to ``clk``, running whenever the host uses the ring
``rst_n``       west   active low, asserted asynchronously, low for at least 4 ``clk`` cycles (38.8 ns)
``ring_rst_n``  south  active low, asserted asynchronously, low for at least 4 ``ring_clk`` cycles (160 ns)
``test_mode``   south  tied to 0
``scan_en``     south  tied to 0
==============  =====  ====================================================================================

``clk`` enters at the west edge, where the block's root clock gates sit right beside the pin. The chip should balance its clock tree to this pin, and the block's insertion delay from the pin to its registers will come with the Liberty view. ``ring_clk`` keeps running while the block is idle.

Both resets are synchronized inside the block, so the chip can assert and release them at any time and in any order, and either clock may be stopped while its reset is low. ``smp<i>_ready`` and ``res_valid`` stay 0 during a core reset and for at least three ``clk`` cycles after ``rst_n`` rises. A core reset alone clears the core and its settings but not the ring, and the next frame brings back the last set that the host wrote, if it was legal. A ring reset alone clears the ring but leaves the core on its settings until the host writes a new set.

In functional mode ``test_mode`` and ``scan_en`` must be tied to 0. ``test_mode`` bypasses every reset synchronizer and ``scan_en`` opens every clock gate, so a glitch on either would disturb a running frame.

Supply
------

The chip's core ring feeds the block at five taps per rail on TopMetal2, along the north and south edges. The north edge carries VDD, VSS, VDD, VSS, VDD from west to east and the south edge VSS, VDD, VSS, VDD, VSS, so a north VDD tap lies opposite a south VSS tap. The taps are at the centres of five 1,280 um strips, 5 um inside the edge. The coordinates below are from the block's lower-left corner at the planned size of 6,400 by 2,200 um.

======  =========================  =====================
x (um)  north edge (y = 2,195 um)  south edge (y = 5 um)
======  =========================  =====================
640     VDD                        VSS
1,920   VSS                        VDD
3,200   VDD                        VSS
4,480   VSS                        VDD
5,760   VDD                        VSS
======  =========================  =====================

TopMetal2 belongs to the block's supply feed. Its straps run north to south across the whole block, and the block routes its own signals on every layer up to TopMetal1, so the chip must route no signal or supply of its own over the block. The specification's IR-drop limit is measured from the taps, and any drop in the chip's ring before the taps is outside the block's budget.

Port budgets
------------

Every port is registered inside the block. The budgets below are the part of the period that the chip may use outside the block's pins. An input delay is the time from the clock edge to valid data at the pin, and an output delay is the time that the chip needs after the pin up to its own register. Both are referred to the mean arrival of the clock at the block's registers, so the skew between the chip's registers and the block's counts against the chip's share. A minimum delay of 0 means that the chip must hold input data until the block's clock edge, and it may rely on output data only after that edge. The block is timed with the drivers and loads given in the table.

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
============================================  ===  ============  ============================  =========  ================

The resets are asynchronous inputs and need no budget beyond their length. The scan ports are timed in both modes, since the chain ends still drive them in functional mode.

Front end
---------

Each of the four streams carries one partition's 16 elements as 64-bit beats at up to 80 Mbeat/s, four beats per sample time. The beat format is given in *Siberut-SOS interface*, section Sample streams. The front end must keep to these rules:

* It starts every transmit at beat 0 and sends exactly 4,096 beats. A stream has no start marker, and the block counts beats from the first one that it takes after it was armed.
* It starts a new transmit only after the last one was taken whole (``smp<i>_ready`` falls after the 4,096th beat).
* After a core reset it drops the transmit that was in progress on all four streams. The first beat that it offers afterwards is beat 0 of a new transmit.
* It holds ``smp<i>_valid`` and the beat until the beat is taken. While the block is idle, ``smp<i>_ready`` rises at most 12 cycles after ``smp<i>_valid``, once the partition's clock has started.

The four streams may start in different cycles and may pause at any beat. The frame rate in the specification assumes the full 80 Mbeat/s, and a slower front end lengthens the capture in proportion.

Host
----

The host writes the settings through the ring and reads the result stream. The ring is 180 bits long, with its positions and commands given in *Siberut-SOS interface*, section Settings ring. The host must keep to these rules:

* It writes the same window start, hop and lag limit into all five segments. Only the top checks its copy, and the partitions use their own without a check.
* It writes only legal sets. An illegal set is refused at the next frame, the block keeps its last set and the refused status bit is set.
* It reads the status between frames. The two cycle counters are copied when a frame's last result is written, and a capture during the copy can take a mix of old and new bits.
* After a ring reset it writes and updates the ring again. Until then the block keeps the settings it has.

A set takes effect at the first frame whose freeze comes after its update, normally the next frame to wake, and stays for the whole of that frame. The result stream gives exactly ``count`` words a frame in window order, and the host may hold ``res_ready`` low. The block holds the results of two frames. While two frames wait, the next transmit is still captured, but its correlation waits until the oldest frame has been read.

Scan
----

Each level has four scan chains on ``clk`` and one on ``ring_clk``. Chain ``k`` runs from ``scan_in[k]`` through the top's own registers and then ``u_part0`` to ``u_part3`` to ``scan_out[k]``, and chain 4 carries the ring registers. In shift mode the tester holds ``scan_en`` and ``test_mode`` at 1 and drives both clocks at 40 ns (25 MHz), still asynchronous to each other. The chain lengths are known only after stitching, and until then ``scan_out`` is 0.

Not yet measured
----------------

These figures will change as the layout is built, and the chip plan should carry margin on each until they are measured.

==============================  ====================================================================
item                            state
==============================  ====================================================================
block size                      planned 6,400 x 2,200 um, fixed by the first floorplan of the top
partition size                  planned 1,532 x 1,915 um, recomputed from each synthesis
pin and tap positions           planned, fixed by the floorplans
``clk`` insertion delay         not measured, given by the Liberty view once the clock tree is built
timing at the port budgets      not closed at either level
peak power and current          not measured, taken from the workload run on the routed netlist
IR drop and electromigration    not measured
Liberty, SPEF and hand-off SDC  built by ``make views`` from the final databases, see Views
==============================  ====================================================================
