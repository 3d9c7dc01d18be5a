Siberut-SOS partition
=====================

``sos_part`` captures one transmit of its 16 elements into four SRAMs and then correlates its 16 element pairs window by window. For each window it finds the peak of every pair over the lags, interpolates it with a parabola and sends 16 records to the top. The ports, the arithmetic and the control rules are those of *Siberut-SOS interface*. This page describes how the RTL in rtl/part/ implements them.

Units
-----

====================  ==========================================================================================
module                function
====================  ==========================================================================================
``sos_part``          ports, reset synchronizers, clock gates, the four SRAMs ``u_mem0`` to ``u_mem3``
``part_capture``      stream port registers, registered ready, beat count, SRAM write data
``part_row_fetch``    SRAM access registers, read registers, ``nbr_out`` and ``nbr_in``, operand row
``part_operand``      16-bit sample to 8-bit operand (shift and saturation), 17 instances
``part_window_seq``   window schedule, row pointer, step pipeline, ``ctl_win_done``
``part_history``      17 rows by 17 elements of operands, shifting up or down
``part_lane``         one lane: tap registers, 8x8 multiplier, 21-bit accumulator (``LANES`` instances)
``part_energy``       squarer-accumulator on the reference row, pair weights
``part_peak``         running peak of one pair with its neighbors (16 instances)
``part_peak_bank``    the divider's copy of the trackers and weights of one window
``part_divider``      serial divider, record assembly
``part_record_fifo``  16-entry record FIFO on ``lag_data``
``part_ring``         ring segment: shift register, holding and frozen registers
``part_settings``     core settings, loaded by ``ctl_load``
====================  ==========================================================================================

The lane count comes from ``sos_pkg::LANES`` through the parameter ``LANES`` of ``sos_part``, and every value from 8 to 16 builds and runs.

Capture
-------

After ``ctl_arm`` the partition takes 4,096 beats. Beat ``n`` is written to ``u_mem<n%4>`` at address ``n/4``, so each SRAM word holds one sample time of four elements. The four SRAMs share one address register, one write data register and one write enable, and each has its own memory enable.

``smp_valid`` and ``smp_data`` pass a port register before they are used, and ``smp_ready`` is a register, so a beat that the top sees taken at edge ``E`` is taken inside the partition at ``E+1``. The partition keeps a copy of the ready that it drove in the cycle before and takes a beat when that copy and the registered valid are both 1. Ready for the next cycle is 1 only while the beats taken, plus one more if ready is high now, stay below 4,096. The one in flight is counted because its valid has not yet passed the port register. For example, with valid held high, ready is high for 4,096 cycles and falls after the edge that transfers beat 4,095, so a transmit takes no more than a few cycles over 4,096. ``ctl_captured`` is raised at the edge that takes the last beat, while that beat's write is at the SRAM pins.

Window schedule
---------------

A window starts when the registered ``ctl_win_start`` reaches the sequencer. The sequencer then loads its row pointer with ``b - 8``, where ``b = start + hop*index`` modulo 1,024, and issues one read address per cycle. All four SRAMs are read at the same address, which gives one row of 16 elements. Element 16 is the eastern neighbor's element 0, which arrives on ``nbr_in`` in step with the own row. A pass reads only the SRAMs that hold the history columns it shifts, which at 8 lanes leaves ``u_mem1`` idle in passes 17 to 33 and ``u_mem3`` in the fill and passes 0 to 15 (below).

The first 17 reads fill the history with rows ``b-8`` to ``b+8``. From then on the window runs in passes of exactly 32 cycles, and each cycle of a pass multiplies the history as it stands. The row at history position 8 is the reference row, and position ``8+l`` holds the row of lag ``l``. Even passes climb, so each cycle shifts in the next row at position 16. Odd passes fall and shift rows in at position 0. The first cycle of every pass after the first reads nothing, because the history already holds the rows that it needs. Taking the reset settings and window 5 as an example (``b`` = 108):

==============  =====================  ============================================
pass            reference rows         rows read
==============  =====================  ============================================
fill and 0      108 up to 139          100 up to 147 (48 reads)
1               139 down to 108        130 down to 100 (31 reads)
2               108 up to 139          117 up to 147 (31 reads)
==============  =====================  ============================================

The row pointer steps by one while it reads and jumps by 18 in the first cycle of a pass (from ``b+40`` to ``b+22``, or from ``b-9`` to ``b+9``).

The history does not refill between passes, so a column that a pass uses must have shifted through the pass before it. A column therefore shifts in the passes that use it and in the pass before each of them, and a pass of 31 reads renews all 17 of its rows. The columns are clocked in three groups (elements 0 to 7, element 8, elements 9 to 16), each by its own gate. At 8 lanes the first group shifts in the fill and passes 0 to 16, the last group in passes 16 to 33, and element 8 throughout. ``u_mem0`` serves both outer groups, because its element 0 is the western neighbor's element 16. ``sos_pkg`` defines the groups (``element_group``) and the banks that hold each element (``element_bank``) once, and the history's gates, the pass's groups and each SRAM's enable follow from them.

Each cycle of the schedule is a step that travels down a pipeline together with the data. The stages are counted from the edge that loads the read address:

=====  =======================================================================================
edge   what is loaded
=====  =======================================================================================
0      SRAM access registers (address, enables)
1      SRAM read
2      read registers at the SRAM pins, including ``nbr_out``
3      operand registers of the own row, ``nbr_in`` port register
4      history
5      lane tap registers, energy tap
6      products and the square
7      accumulators
8      peak trackers and pair weights, at the last cycle of a pass
9      bank copy and ``ctl_win_done``, after the last pass
=====  =======================================================================================

Both partitions of a neighbor pair issue the same addresses in the same cycles, so the neighbor's sample passes the SRAM read, its ``nbr_out`` register and our ``nbr_in`` register and reaches the history at edge 4, like our own row. The read registers take the SRAM outputs with no logic in front of them, and the operand conversion sits between the read registers and the operand registers. The pass number is decoded into one-hot registers one stage ahead of the taps and one stage ahead of the trackers' lane selection, because every lane and every tracker selects by it.

Lanes
-----

A window has 272 jobs, one for each pair ``p`` (0 to 15) and lag index ``k`` (0 to 16, the lag ``l = k - 8``). Job ``j`` is done by lane ``j % LANES`` in pass ``j / LANES``, and a window takes ``ceil(272 / LANES)`` passes. At 8 lanes the jobs run pair-group first: job ``j < 136`` is pair ``j % 8`` at lag index ``j / 8``, and job ``j >= 136`` is pair ``8 + j % 8`` at lag index ``(j - 136) / 8``. Passes 0 to 16 then use elements 0 to 8 only and passes 17 to 33 elements 8 to 16 only. At any other lane count job ``j = 16k + p`` runs in lag-major order. Either way each pair meets its lags in rising order, one a pass. Each lane has a fixed pair of history taps for each pass, the reference at row position 8 and element ``p``, and the neighbor at position ``k`` and element ``p+1``. At 8 lanes, for example, lane 5 in pass 20 does job 165, which is pair 13 at lag -5. The tap registers hold the selected operands, the product is registered, and the accumulator adds it, starting afresh at the first cycle of every pass. Jobs past 272 in the last pass multiply zeros and are not read.

Energies and weights
--------------------

One squarer-accumulator takes element ``e`` at row position 8 during one pass, which gives ``E[e]`` at the end of that pass. Element ``e`` goes to the first pass after element ``e-1``'s in which the lanes use it, so its history column is current. At 8 lanes elements 0 to 8 are taken in passes 0 to 8 and elements 9 to 16 in passes 17 to 24, and at 16 lanes element ``e`` in pass ``e``. At the end of element ``p+1``'s pass the weight of pair ``p``, ``min(E[p], E[p+1]) >> 7``, is written to one of 16 weight registers, so the weights are ready long before the window ends.

Peaks
-----

Each tracker watches the jobs of its pair. At the end of a pass it takes the sum of the lane that held its pair, if any, and its lag index. It keeps the previous lag's value, the running maximum ``c_zero`` with its lag index, ``c_minus`` (the value of the lag before the maximum) and ``c_plus`` (the value of the lag after it). The first lag inside the lag limit always loads the maximum and a later lag replaces it only when it is larger, so a tie keeps the lowest lag. ``c_plus`` is written whenever the lag one past the current maximum arrives, so it ends as ``C[k+1]`` of the final peak. A lag limit above 8 acts as 8.

When the last pass has reached the trackers, the sequencer waits until the divider has finished the previous window, then copies every tracker's peak index, ``c_minus``, ``c_zero``, ``c_plus`` and the 16 weights into the bank in one cycle and sends ``ctl_win_done``. The next window may then overwrite the trackers while the divider works from the bank.

Divider and records
-------------------

The divider takes the pairs in order. For each pair it reads the bank entry, forms ``num = c_minus - c_plus`` and ``D = 2*(2*c_zero - c_minus - c_plus)``, takes the magnitude of ``num``, and runs eight restoring steps of one compare-subtract each for ``q = (|num| * 256) // D``. For an interior peak ``c_minus < c_zero`` and ``c_plus <= c_zero``, which gives ``|num| <= D/2`` and ``q <= 128``, so eight quotient bits are enough. A peak at the lag limit or ``D <= 0`` gives weight 0 and the integer lag. A pair takes 12 cycles, so a window's 16 records take 192 cycles when the FIFO has room, well inside the shortest window.

The record FIFO holds 16 records: 15 in storage and the oldest in the ``lag_data`` register. A record leaves at an edge where ``lag_valid`` and the registered ``lag_ready`` are both 1. The divider waits while the FIFO is full.

Settings and ring
-----------------

==================  ================  ========  ===========================================================
register            clock             reset     written by
==================  ================  ========  ===========================================================
ring shift (26)     ``ring_clk``      ring      shift from ``ring_in`` at bit 25, or capture of the holding
holding (26)        ``ring_clk``      ring      update, to the reset values of the interface tables
frozen (26)         ``ring_clk``      none      the edge after the registered ``ring_freeze``
core (26)           ``clk``           core      the cycle after ``ctl_load``
==================  ================  ========  ===========================================================

``ring_shift``, ``ring_update`` and ``ring_freeze`` are registered once, and the segment acts on the registered commands. ``ring_out`` is bit 0 of the shift register. The frozen registers have no reset, so a ring reset keeps the set that a pending load pulse will copy. The load reads the frozen registers from the other clock domain, which is safe because they stand still from the freeze until well after ``ctl_load``. The core keeps the operand shift as a one-hot amount of 0 to 8.

Clock gates
-----------

Every gate is a ``clock_gate`` fed straight from the partition's ``clk`` or ``ring_clk`` pin, with ``scan_en`` as its test enable. Control registers (port registers of the control pulses, state machines, counters and core settings) run on the ungated clock.

====================  ==================================================  ============================================================
gate                  enable                                              registers
====================  ==================================================  ============================================================
``u_gate_capture``    transmit being taken                                ``smp_data`` port register, SRAM write data
``u_gate_fetch``      a read in stage 1 or 2                              read registers and ``nbr_out``, operand row, ``nbr_in``
``g_gate_history``    a row in stage 3 that its column group needs        history: elements 0 to 7, element 8, elements 9 to 16
``u_gate_lanes``      a multiply step in stage 4, 5 or 6                  taps, products, accumulators, energy, trackers' lane choice
``u_gate_peaks``      the last cycle of a pass in stage 7                 trackers, energy weights
``u_gate_bank``       the copy                                            bank
``u_gate_divider``    the divider holds a window                          divider datapath
``u_gate_records``    a push or a pop                                     record storage, ``lag_data``
``u_gate_ring``       a registered shift, update or freeze                ring shift, holding and frozen registers
====================  ==================================================  ============================================================

An armed partition with no window running clocks only its control registers and the capture gate's registers, and an idle one only its control registers.

Every gate also passes its clock while its domain is in reset, that is from the assertion of ``rst_n`` (or ``ring_rst_n`` for ``u_gate_ring``) until the partition's own ``reset_sync`` releases it. The registers behind the gates then see clock edges during the reset and not only its level. We need this in simulation, where a reset that is low from the start has no falling edge and ``nbr_out`` and ``lag_data`` would otherwise start unreset. The top stops the partition's clock once its own core reset has ended, so the partition leaves reset at the first two edges after its clock starts again (edges 2 and 3 of the wake example in *Siberut-SOS top control*, section Sequencer). Every gate passes both of them, the bank's and the lanes' included. In test mode the synchronizer is bypassed and the reset ends with ``rst_n``, without a clock edge.

Resets
------

``rst_n`` and ``ring_rst_n`` each enter a ``reset_sync`` on their own clock, bypassed by ``test_mode``. The core reset clears the capture, the sequencer, the divider, the FIFO and the core settings, so ``smp_ready``, ``lag_valid``, ``ctl_captured`` and ``ctl_win_done`` are 0 at once. The ring reset clears the shift and holding registers and leaves the frozen registers and the whole core as they are. Datapath registers have no reset, apart from ``nbr_out`` and ``lag_data``. Every one of them is written before it is read in a window (the history by the fill, the accumulators by the first cycle of a pass, the trackers by the first lag inside the limit), so their start values never reach a record.

Cycles per window
-----------------

From the edge where the top drives ``ctl_win_start`` to the edge where it samples ``ctl_win_done`` a window takes ``32 * passes + 28`` cycles when the divider is not behind. The 28 cycles are three from the start pulse to the first read address, 15 for the fill (its 17th read opens pass 0), eight from the last read address to the trackers, and two for the copy and the top's sample of ``ctl_win_done``. A divider held up by a full record FIFO delays ``ctl_win_done`` until it has finished the window before.

=====  ======  ==================  ==================
lanes  passes  cycles per window   LANES x cycles
=====  ======  ==================  ==================
8      34      1,116               8,928
12     23      764                 9,168
16     17      572                 9,152
=====  ======  ==================  ==================

Every lane count from 8 to 16 stays inside the specification's window budget of ``LANES`` x cycles at most 9,600. The tightest is 15 lanes, with 19 passes, 636 cycles and 9,540.

Size
----

Synthesis at the slow corner (1.08 V, 125 C) with every register kept gave these figures. The cell area leaves out the four SRAMs (1,055,785 um2). They come from synthesis alone and are estimates, and the timing margin is the synthesis estimate of the layout without on-chip variation.

=====  ======  ==================  =========  ==============  ===============
lanes  cells   cells less buffers  registers  cell area um2   timing margin
=====  ======  ==================  =========  ==============  ===============
8      30,736  22,467              7,466      576,910         0.01 ns
12     33,625  25,036              7,696      614,930         0.03 ns
16     34,050  25,470              7,872      625,598         0.17 ns
=====  ======  ==================  =========  ==============  ===============

Synthesized alone at 12 lanes, the history takes 7,400 cells (2,312 registers and a direction multiplexer on each), a lane about 600, a tracker about 450, the bank 2,400 and the record FIFO 2,300. The closest paths run from a tracker's lane choice through the comparison with ``c_zero`` to the enables of its registers, and from the one-hot operand shift, which fans out to every operand converter, to the operand registers. The shift changes only at ``ctl_load``, between frames. The partition is about twice the 17,000 cells of the plan, and its cell area is 31% above the plan's 470,000 um2 at 12 lanes.
