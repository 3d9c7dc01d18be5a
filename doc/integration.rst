Siberut-SOS integration notes
=============================

Siberut-SOS is delivered as one hard macro, ``sos_top``, which holds its four ``sos_part`` instances and all 18 SRAMs. The chip connects it to the front end's four sample streams, to a host that writes the settings ring and reads the result stream, to the core clock and to the core supply ring. This note gives what the chip must provide at the block's pins. The behaviour at the ports is specified in *Siberut-SOS interface*, and the design behind them in *Siberut-SOS specification*.

No layout of either level has been signed off yet, so every size, position and delay below is planned or estimated, not measured. The section Not yet measured lists them, and runs/ will record the measured figures.

Views
-----

=======  ===========================  =========================================================================================
view     per                          contents
=======  ===========================  =========================================================================================
GDS      level                        layout, SRAMs and partitions merged in
LEF      level                        abstract with pins, supply taps and obstructions
Liberty  level and corner             timing and power at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
netlist  level                        gate-level Verilog, SRAMs as black boxes, ``sos_part`` as a module of its own
SPEF     level and extraction corner  parasitics of the final routing, maximum RC and minimum RC
SDC      level and mode               constraints of ``func`` and ``shift`` with every value resolved
=======  ===========================  =========================================================================================

The views of each level are built by make into that level's final folder under build/, the folder that its sign-off configuration names. The partition's views are part of the hand-off too, but the chip needs only the top's. The Liberty corners are those of the kit's standard cells. The SRAMs' fast Liberty is characterized at -55 C instead of -40 C, which the fast corner takes as it is. The block's own constraints choose their mode from the environment and take the clock arrival at the ports from the sign-off installation, so they are not handed over as they are. The hand-off SDC of each mode is written out with every value resolved and needs no other file.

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

Each level has four scan chains on ``clk`` and one on ``ring_clk``. Chain ``k`` runs from ``scan_in[k]`` through ``u_part0`` to ``u_part3`` and then through the top's own registers to ``scan_out[k]``, and chain 4 carries the ring registers. In shift mode the tester holds ``scan_en`` and ``test_mode`` at 1 and drives both clocks at 40 ns (25 MHz), still asynchronous to each other. The chain lengths are known only after stitching, and until then ``scan_out`` is 0.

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
Liberty, SPEF and hand-off SDC  not built yet
==============================  ====================================================================
