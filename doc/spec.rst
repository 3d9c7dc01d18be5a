Siberut-SOS specification
=========================

Siberut-SOS estimates the speed of sound in tissue from one transmit of a 64-element probe. It is the speed-of-sound block of a point-of-care ultrasound ASIC in IHP SG13G2 and runs at 103 MHz. Four identical partitions capture the echo samples and cross-correlate adjacent elements over depth windows. The top turns the 63 delays of each window into an average speed, a local speed, a zero-offset time and a quality figure. The whole block holds about 84,000 placed cells and 18 SRAMs.

What is seen at the ports and in the settings ring is specified bit for bit in *Siberut-SOS interface*. That document governs wherever this one differs from it.

Levels and names
----------------

=========  ============  ==========================  ===========================  =====================================
level      module        instances                   planned cells (synthesized)  SRAMs
=========  ============  ==========================  ===========================  =====================================
top        ``sos_top``   one                         about 40,000 of its own      ``u_mem_fit``, ``u_mem_res`` (256x64)
partition  ``sos_part``  ``u_part0`` to ``u_part3``  about 31,000 each            ``u_mem0`` to ``u_mem3`` (1024x64)
=========  ============  ==========================  ===========================  =====================================

The first estimates were 16,000 cells at the top and 17,000 a partition. With ``LANES`` at 8, the lowest accepted value, the full function synthesizes to about 31,000 cells a partition and 40,000 at the top, mostly in the history, the peak trackers and the interleaved fit (runs/part_lane_count.rst, runs/top_first_synthesis.rst). Those figures are now the planned size. Nothing is padded or cut to reach the first estimate.

The partitions stand west to east, and ``u_part<i>`` serves elements 16i to 16i+15 of the array. The SRAMs are reached only through the wrappers ``sram_1024x64`` and ``sram_256x64``, clock gates through ``clock_gate`` (``sg13g2_slgcp_1``) and crossings through ``sync_2ff`` and ``reset_sync``. The number of correlator lanes in a partition is the package parameter ``LANES``, planned at 12, accepted from 8 to 16, and set to 8. The RTL and the testbench read the same parameter, so a change of lane count needs no other edit.

Each level has its own sign-off configuration (``signoff/sos_part.toml`` and ``signoff/sos_top.toml``) with the specification's limits in the matching ``.limits.toml`` file. Open items are listed under keys that start with ``sos_part:`` and ``sos_top:``.

Clocks, resets and modes
------------------------

==============  ====================  ====================  ==========  =========================================
clock           port                  functional            shift       use
==============  ====================  ====================  ==========  =========================================
``clk``         top, west edge        9.708 ns (103 MHz)    40 ns       core, gated at the root per partition
``ring_clk``    top, south edge       40 ns (25 MHz)        40 ns       settings ring, asynchronous to ``clk``
==============  ====================  ====================  ==========  =========================================

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns in both modes, with 5% on-chip variation. The modes are ``func`` and ``shift``. In ``shift`` the tester holds ``scan_en`` and ``test_mode`` at 1, every clock gate passes its clock and both clocks run at 40 ns. The two clocks stay asynchronous in ``shift`` too, so every scan chain holds registers of one clock only.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted asynchronously and released through a ``reset_sync`` at the top, and the top passes the released reset to the partitions, which retime it through their own ``reset_sync``. ``test_mode`` bypasses every synchronizer. A reset of one domain leaves the other running:

* A core reset returns every core register to its reset value, the core settings included. Results not yet sent are lost and every window's fit state becomes cold. The ring keeps its shift, holding and frozen registers, so the next frame's freeze brings the last written set back. The streams carry no start marker, so the front end must drop the transmit that was in progress and start again at beat 0.
* A ring reset clears the shift registers, the holding registers, the loaded flag and the status, but not the frozen registers. A frame in progress finishes on its own settings. A freeze that has not been answered yet is cancelled, and that frame runs without a load pulse.

Either reset clears both ends of the freeze handshake, because an end left with an old toggle would read it as a new request. While the logic behind a port is in reset, the port takes no transfer (``smp<i>_ready`` and ``res_valid`` are 0). The minimum reset lengths and the state after each reset are given in *Siberut-SOS interface*, section Resets.

Each reset net is a buffered tree built by script at both levels, like the clock trunks. It starts at the synchronizer's bypass multiplexer, and at the top also at the reset ports and at the gate that combines both resets for the freeze handshake. Each buffer drives at most 8 loads (the kit's fanout limit), with a repeater every 600 um. Each partition pin gets a buffer of its own just outside the partition, and the pins of one reset hang off the root on a spine of their own, nearest first. Logic that reads a reset, such as a clock gate's enable, hangs off the root, because in func the released reset must reach it within one core period. The tree is held as built, so that later repair does not turn it into a chain of small buffers.

In scan shift every bypass passes the reset straight to the registers, so the tester drives ``rst_n`` and ``ring_rst_n`` as it drives ``scan_in``. It changes ``rst_n`` between 0 and 16 ns after a rising edge of ``clk``, and ``ring_rst_n`` between 0 and 16 ns after a rising edge of ``ring_clk``, both counted from the clock's mean arrival at the registers. It holds both resets released while it shifts. Recovery and removal are checked at every register that a reset reaches, at the next rising edge of that register's clock. As for ``scan_in``, each partition takes its resets 22 ns after the edge, which leaves 6 ns from the top's pins to the partitions' pins and 17.7 ns inside a partition. Each reset also reaches a few registers of the other clock, the ends of the freeze handshake for both and the status copies for ``ring_rst_n``. The two tester clocks are asynchronous, so these branches are held to one core period after the tester's window, as the functional bound holds them.

Partition
---------

A partition owns 16 elements. It captures one transmit into its four SRAMs and then correlates the 16 pairs of adjacent elements (its own 15 and the one that reaches into its eastern neighbor) window by window.

Capture
~~~~~~~

A stream brings four beats per sample time at 80 Mbeat/s, so samples arrive at 20 MHz and one sample time is 50 ns. Beat ``k`` of sample time ``t`` carries local elements 4k to 4k+3 and is written to ``u_mem<k>`` at address ``t``. Each SRAM word therefore holds one sample of four elements, element 4k+j in bits 16j+15 to 16j, and a read of one address in all four SRAMs gives one row of all 16 elements. A transmit is 1,024 sample times, or 4,096 beats a stream. ``smp_ready`` is high only while the partition is armed and has not yet taken its 4,096th beat.

Windows
~~~~~~~

Window ``w`` has the base row ``b = start + hop*w``, and its reference samples are rows ``b`` to ``b+31``. With lags of -8 to +8 it reads rows ``b-8`` to ``b+39``. The eastern neighbor's element 0 arrives on ``nbr_in`` and serves as element 16. Every sample enters the correlator as an 8-bit operand, the 16-bit sample shifted right by the operand shift (at most 8) and saturated.

As an example take the reset settings (start 8, hop 20, count 48). Window 5 has ``b = 108``, correlates reference rows 108 to 139 and reads rows 100 to 147. Its centre, row 124, lies 6.2 us after the transmit, which at 1,540 m/s is an echo from about 4.8 mm deep. Window 0 reads rows 0 to 47 and window 47 reads rows 940 to 987, so every read stays inside the 1,024 rows. A set is legal only when ``start >= L`` and ``start + hop*(count-1) + 31 + L <= 1023`` (L is the lag limit), which the top checks before it uses the set. At start 8 and count 48, hop 20 is the largest legal hop (hop 21 would reach row 1,034).

History and lanes
~~~~~~~~~~~~~~~~~

A history register of 17 rows by 17 elements by 8 bits (2,312 bits) holds the rows around the current sample. The reference of a pair is tapped at row position 8 and the other element at position 8-l for lag ``l``, so every lag is a fixed tap. A window has 272 jobs, 16 pairs at 17 lags, each a 32-term multiply-accumulate. The jobs run in lag-major order, ``LANES`` at a time, in passes of exactly 32 cycles. Passes alternate between ascending and descending rows, and the history shifts the matching way, so only the first pass of a window fills it. That fill takes about 20 cycles, 16 rows plus the 4-cycle read latency. Each lane is a signed 8x8 multiplier with a 21-bit accumulator. The last pair of ``u_part3`` (element 63 against a zero ``nbr_in``) is computed like the others and dropped by the top.

Energies
~~~~~~~~

The 17 element energies come from one squarer-accumulator on the reference tap, which takes element ``p`` during pass ``p``. They are ready after pass 17, which is the last pass at 16 lanes, so they never hold up a window. Keeping the energies out of the lanes keeps a window at 272 jobs. With 289 jobs, 12 lanes would spill one job into a 25th pass.

Peaks and divider
~~~~~~~~~~~~~~~~~

A tracker per pair keeps the running maximum over the lags inside the lag limit as they complete, together with its two neighbors. At the end of a window each pair's peak lag, the parabola's numerator and denominator and the pair's two energies are copied into a bank that only the divider reads. We need that copy because the first pass of the next window overwrites the trackers. ``ctl_win_done`` follows the copy and waits if the divider still holds the window before.

One serial divider, shared by the 16 pairs, then gives the subsample offset of each peak while the next window correlates. A record carries the lag in 1/256 sample (signed, 16 bits) and the weight ``W = min(E_p, E_p+1) >> 7``, where ``E_p`` and ``E_p+1`` are the window energies of the pair's two elements. An energy is at most 2^19, so ``W`` needs 13 bits (0 to 4,096). For example, energies of 300,000 and 250,000 give ``W = 1953``. A peak at the lag limit, or a denominator that shows no maximum, gets weight 0 and the integer lag.

Records
~~~~~~~

Each window gives 16 records in pair order, ``{W, lag}`` in 32 bits, which leave through a 16-entry FIFO on ``lag_data``. When the FIFO is full the divider waits.

Neighbor path
~~~~~~~~~~~~~

``nbr_out`` carries the raw 16-bit sample of local element 0 from the row being read, and the western neighbor converts it with its own operand shift. The top starts every window in all four partitions in the same cycle and the schedule is fixed, so both partitions issue the same read address in the same cycle. The neighbor's sample then passes the SRAM read, the ``nbr_out`` port register and the ``nbr_in`` port register, and reaches the history 4 cycles after the address. The own rows are delayed to the same 4 cycles. ``u_part3``'s ``nbr_in`` is tied to 0 at the top.

Read path
~~~~~~~~~

The read register sits at the SRAM pins in the channel between two facing SRAMs, and nothing else stands between the SRAM output and that register, because the SRAM's access time leaves little of the cycle (see Budgets). The SRAM clock may arrive early (useful skew). The kit's Liberty gives negative setup times for address and data, so those inputs have room for an earlier SRAM clock, and their hold times of about 0.85 ns on the address and 1.05 ns on the data gain from it.

Settings
~~~~~~~~

A partition has four settings: window start, hop, lag limit and operand shift. Each lives in three copies, a holding register written by the ring, a frozen register written by the freeze in the ring domain and a core register written by ``ctl_load`` in the core domain. Only the core registers drive the datapath. The partition does not check its copies, so the host must write the same start, hop and lag limit into every segment.

Top
---

Sequencer
~~~~~~~~~

The sequencer runs the frame, and it is the only part of the core that is clocked while idle. A frame goes as follows:

1. While idle every partition clock is stopped and ``smp<i>_ready`` is 0. When ``smp<i>_valid`` rises, the sequencer opens partition ``i``'s root clock gate, waits for the partition's reset synchronizer to release and then sends ``ctl_arm``. *Siberut-SOS interface*, section Sample streams, bounds the time until ``smp<i>_ready`` rises.
2. At the first wake of the frame the sequencer requests a settings freeze from the ring.
3. Each partition takes its 4,096 beats and answers with ``ctl_captured``. The four streams may start in different cycles.
4. Once all four transmits are taken, the freeze has been answered and the previous frame's last result has been written, the top sends one ``ctl_load`` pulse to all four partitions and loads its own core registers in the same cycle. This happens only when the freeze answer reports a legal set.
5. Windows 0 to ``count``-1 follow in order. Each starts with ``ctl_win_start`` and ``ctl_win_index`` in all four partitions together, and the next waits for all four ``ctl_win_done`` and for room in the profile and result buffers.
6. When the last window is correlated and every record has been taken, each partition is disarmed. Its root gate closes unless its stream already offers the next transmit, in which case it is armed again at once.

Two ordering rules in this sequence keep a frame whole. A root gate closes only while ``smp<i>_ready`` is 0, and ``ctl_arm`` is sent only after the gate is open and the partition reset has released. Otherwise a stopped partition could still show ``smp<i>_ready`` high, so the front end would send the first beats of a transmit into a partition that never takes them, or an arm pulse sent into a stopped partition would never be seen. The load waits for the previous frame's last result because the fit may still be working on that frame. The frame budget leaves only 326 cycles beyond the capture, while four interleaved fits can need 4 x 550 = 2,200 cycles to finish after the last window. Placing the load after the capture hides that wait behind the next capture's 5,274 cycles.

With no frame in flight every root gate is closed, and only the always-on sequencer and the stub that feeds it are clocked.

Profile
~~~~~~~

The profile unit drains the four record FIFOs in element order, ``u_part0`` first, and drops pair 63. A lag of weight 0 is first replaced by the mean of the nearest weighted lags on either side, or by the nearest one at an end of the array, because a wrong lag would shift the arrival of every later element. The running sum of the 63 lags gives each element's arrival time. We take the transmit as a plane wave at normal incidence, so the one-way time at the apex is half the two-way time of the window centre, and the earliest arrival is placed there. In window 5 of the example above, the centre row 124 puts the earliest arrival at 62 samples.

A profile entry is the arrival time (1/256 sample, below 2^18) and the weight (13 bits), so it fits in 32 bits. A window's 64 entries fill 32 words of ``u_mem_res``, and the profile area holds four windows, one for each window that the fit can have in progress.

Fit
~~~

The fit is a weighted three-parameter recursive least-squares fit of the squared arrival time against [u^2, u, 1], where u is the element position in half pitches (u = 2e - 63). Each of the 63 steps needs a reciprocal and feeds the next, so the steps of one window cannot overlap. The engine therefore interleaves about four windows on one pipelined datapath with a few multipliers and one pipelined reciprocal.

The fit must average at most 550 cycles per window, so that it keeps pace with the correlator at 16 lanes (about 564 cycles per window). With four windows in flight, one step may thus take up to 4 x 550 / 63, about 34 cycles, less the work at the start and end of each window.

Each window starts from its own state of the previous frame, kept in ``u_mem_fit`` (5 words per window, 240 words for 48 windows). At that warm start its covariance is widened by a forgetting factor of 2^-m, where m is the fit-memory setting, so the fit remembers about 2^m frames (16 at the reset value of 4) and follows a change of medium. After a core reset, or after a load that changes the start, hop, count or pitch, every window starts cold from a nominal 1,540 m/s with a wide covariance. At the default pitch of 300 um a half pitch is 150 um, which sound at 1,540 m/s crosses in 97.4 ns or 1.95 samples, so the cold curvature's square root is 1.95 x 256 = 498.7 in 1/256 sample per half pitch. A window with fewer than 16 weighted lags keeps its stored state and reports quality 0. A fit of a few lags follows their noise and reports a better quality than a full window does, which is why such a window is not fitted. Release 1.1 used a limit of 3 (``runs/min_lags_16.rst``).

Number format
~~~~~~~~~~~~~

The fit computes in a 32-bit floating-point format with a sign bit, an 8-bit exponent with bias 127 and a 23-bit fraction. Every operation takes the exact result and truncates it toward zero to 24 significant bits. There are no subnormals, infinities or NaNs, an exponent of 0 means zero, and an exponent of 255 is an ordinary one. A result too small becomes zero and one too large saturates. We chose truncation and dropped the special values so that the model and the RTL agree bit for bit. A truncated exact result has one answer, which the model reproduces with integer arithmetic, and the fit never needs the special values. The range is ample, since the largest squared arrival time is below 2^36. The operations and their order within a step are given in *Siberut-SOS interface*, section Top arithmetic.

Speeds
~~~~~~

The average speed is the pitch-scaled inverse square root of the fitted curvature, in 1/16 m/s. The zero-offset time comes from the fitted apex, in 1/16 sample one way. The local speed is the interval velocity between windows w-1 and w of the same frame, and window 0 reports its average speed as its local speed. The quality is 65,535 scaled down by the weighted residual relative to the total weight, and 0 means not valid. A curvature of zero or below, a negative interval radicand or a speed above 4,095.9 m/s saturates the speed to 0 or 65,535 and sets the quality to 0.

Results
~~~~~~~

Every window gives one 64-bit result word (average speed, local speed, zero-offset time and quality, 16 bits each), sent on ``res_data`` in window order. A frame gives exactly ``count`` words. Results wait in ``u_mem_res`` while ``res_ready`` is 0, and there is room for two frames. While two frames wait, the next frame may capture, but its correlation does not start until the oldest frame has been sent whole.

=====================  ==================  ====================================================
SRAM                   words used          contents
=====================  ==================  ====================================================
``u_mem<k>``           1,024 of 1,024      sample ``t`` of local elements 4k to 4k+3
``u_mem_fit``          240 of 256          fit state, 5 words for each of 48 windows
``u_mem_res``          224 of 256          results of two frames (96), profiles of four windows (128)
=====================  ==================  ====================================================

Settings ring
-------------

The ring is one shift register of 180 bits clocked by ``ring_clk``. It runs from ``ring_in`` through the top's segment (76 bits, 42 of settings and 34 of status) and then ``u_part0`` to ``u_part3`` (26 bits each) to ``ring_out``. The host drives two commands, ``ring_shift`` and ``ring_update``. Shift moves every bit one place toward ``ring_out``, update copies the shift register into every holding register, and both together capture the holding registers and the status into the shift register for reading back. Every level registers the commands once, so all five segments act in the same ``ring_clk`` cycle.

The top's settings are window start, hop and count, lag limit, element pitch and fit memory. Its status holds the loaded flag (set by every update, cleared by a ring reset), the refused flag of the last freeze, the cycles of the last correlated window and the fit cost of the last frame (*Siberut-SOS interface*, section Settings ring). The two counters are copied once per frame when its last result is written, so they must be read between frames.

The settings transfer keeps all five levels on one set for a whole frame. At the first wake of a frame the core requests a freeze through a toggle handshake with a ``sync_2ff`` in each direction. If the loaded flag is set, one ``ring_clk`` edge copies every holding register into its frozen register in all five segments (``ring_freeze`` carries the edge to the partitions). The top checks its frozen copy, and the answer carries one bit that is 1 when the set is legal. Without an update since the last ring reset, or with an illegal set, the answer is 0, no load pulse follows and the levels keep their core settings. An illegal set also sets the refused flag. *Siberut-SOS interface*, section Settings ring, says which frame an update reaches. The legal ranges are those given above under Windows, with the count from 1 to 48, the lag limit from 1 to 8 and a pitch of at least 1. A count of 0 is refused like any other illegal value.

Ports
-----

The full port list of both levels, with directions and timing rules, is in *Siberut-SOS interface*, sections Top ports and Partition ports.

==========================================================  ========  ==========================  =======================================
top ports                                                   width     edge                        clock
==========================================================  ========  ==========================  =======================================
``clk``, ``rst_n``                                          1         west
``smp<i>_data``, ``smp<i>_valid``, ``smp<i>_ready``         64, 1, 1  north, above ``u_part<i>``  ``clk``
``res_data``, ``res_valid``, ``res_ready``                  64, 1, 1  south                       ``clk``
``ring_clk``, ``ring_rst_n``                                1         south
``ring_in``, ``ring_out``, ``ring_shift``, ``ring_update``  1         south                       ``ring_clk``
``scan_en``, ``test_mode``                                  1         south                       constant in each mode
``scan_in``, ``scan_out``                                   5         south                       bits 0 to 3 ``clk``, bit 4 ``ring_clk``
==========================================================  ========  ==========================  =======================================

A partition has its sample stream on the north edge, ``nbr_out`` on the west edge, ``nbr_in`` on the east edge at the same height, and everything else on the south edge. Every partition port is registered inside the partition except the clocks, the resets, ``scan_en`` and ``test_mode``.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle 1.25 times as tall as it is wide, at 52% starting utilization counting cells and SRAMs. With ``A_cells`` the cell area from synthesis and ``A_sram`` the four SRAMs, its width ``W`` and height ``H`` are::

    A_sram = 4 x 784.48 um x 336.46 um   = 1,055,800 um2
    A_die  = (A_cells + A_sram) / 0.52
    W      = sqrt(A_die / 1.25),   H = 1.25 W

At 8 lanes the partition synthesizes to 576,986 um2 of cells, which gives a core of 1,584.96 x 1,984.50 um and, with the margins and the strap pitch, a die of 1,629.60 x 2,037.00 um (3,319,495 um2). That outline is frozen. The floorplan script takes it from its settings and stops when the synthesized cells and SRAMs need more than 53% of the core, so a small change of area can no longer move the die by a strap pitch.

The four SRAMs stand in a column along the west edge in two facing pairs, ``u_mem0`` (R0) over ``u_mem1`` (MX), then ``u_mem2`` (R0) over ``u_mem3`` (MX), so that all their pins face two horizontal channels that open to the east. The column is 784 um wide. Its 1,346 um of SRAM, two channels and a gap between the pairs make it about 1,550 um tall, which leaves about 430 um of logic south of it. The read registers sit in the channels. Logic fills the east part and the area south of the column. Capture lies near the north-east corner under the sample pins, the history and lanes at the channel mouths, and the peaks and records toward the south edge. ``nbr_out`` leaves the west edge beside the ``u_mem0`` channel and ``nbr_in`` enters the east edge at the same height, so the bus runs straight across the channel between two partitions. Signals use Metal1 to Metal5.

Top
~~~

The top is a rectangle of about 3:1 (2.8 to 3.2). The four partitions stand in a row along the north side, 50.40 um apart, and the top's logic and both SRAMs lie in a band along the south side. The gap is the least from 40 um that starts each partition a whole 60 um strap pitch after the one before. The width is four partitions and five gaps (one at each end) plus the margins, 6,785.76 um. The height is the partition, the port row and the band. At 303 um the nets that cross above the two SRAMs outnumbered the horizontal tracks there, so the band is as tall as 2.8:1 allows, 366.2 um, and the die is 6,785.76 x 2,419.20 um (16,416,111 um2). The top's 594,111 um2 of synthesized cells (release 1.1, ``top_signoff_8``) fill 25.9% of the band beside the two 784.48 x 118.78 um SRAMs. That outline is frozen too, and the floorplan stops when the top's cells need more than 27% of the band.

The fit engine lies near the middle of the band. The clock root gates and the core's reset synchronizer sit at its west end beside the ``clk`` and ``rst_n`` pins, and the ring's reset synchronizer sits by the ``ring_rst_n`` pin on the south edge. In scan shift ``test_mode`` passes each reset through its synchronizer's bypass, so a synchronizer far from its pin would send the reset across the die and back. The sequencer is left to the placer. Its valid registers take the four sample streams from the north edge within their input budget, which they miss by about 2 ns from the west end.

Both levels carry islands of spare cells for metal-only changes, placed at the floorplan and fixed: 56 in the partition and 129 at the top, one within about 150 um of every logic cell. Each holds the same 13 gates and flops, tied off, as *Siberut-SOS integration notes*, section Spare cells, lists them.

The core's top row, the port row, runs along the partitions' north edges, 0.84 um clear of them. It holds one buffer under each north port, right above the partition's pin, so every port of the top meets a buffer. A port that also feeds the top's own logic gets a second buffer in the gap east of its pin. The corridor between the band and the partitions carries the clock trunks, the records and the control signals. Outside the partitions the top routes signals on Metal1 to TopMetal1, and TopMetal2 carries only the supply feed.

Supply
~~~~~~

The partition's grid follows the kit's layer directions. Metal5 straps run horizontally across the SRAMs' vertical Metal4 supply pins, with at least one VDD strap inside each SRAM's 38.8 um ``VDD!`` band along its pin edge. TopMetal1 straps run vertically at a fixed pitch, and their shapes are the partition's supply pins.

The chip feeds the block at five taps per rail on TopMetal2, along the north and south edges. The core, 6,770.40 um wide, is divided into five strips of 1,354.08 um, and each strip has one tap on each edge at its middle, the north tap of one net opposite the south tap of the other:

=====  ============  ==========  ==========
strip  tap x (um)    north       south
=====  ============  ==========  ==========
1      684.72        VDD         VSS
2      2,038.80      VSS         VDD
3      3,392.88      VDD         VSS
4      4,746.96      VSS         VDD
5      6,101.04      VDD         VSS
=====  ============  ==========  ==========

Each tap feeds a comb of its own net's TopMetal2 straps over its strip, and the other net's straps in that strip come from the opposite edge, because two buses on one layer cannot both run along an edge. The straps run north to south, against the kit's preferred direction for TopMetal2, so the power-grid script draws them as special wires. They pass over the partitions' TopMetal1 pins and drop to them through TopVia2 arrays. The band's own grid joins the straps of each net. The IR-drop check feeds each rail only at its five taps.

Clock
~~~~~

``clk`` enters at the west edge. The root clock gates sit right there, one for each partition and one for each group of top units, so the ungated tree is only the stub from the pin to the gates and the sequencer. This is what keeps idle power inside its budget. From each partition's gate a trunk runs east along the corridor to that partition's ``clk`` pin on its south edge, and inside the partition on to its first gating level. Trunks are routed on Metal3 or above at twice the minimum width, and their delays are matched so that the four partitions and the band see the same insertion delay. ``ring_clk`` enters at the south edge and its branches are not matched, so each partition's constraints give ``ring_in`` a hold margin of 0.5 ns.

Both clocks have trunks from their ports. The core clock's trunk runs from the ``clk`` port through the root buffer and each partition's root gate to that partition's ``clk`` pin, and inside the partition from ``clk`` to the first clock gates. The ring clock's trunk runs from the ``ring_clk`` port along one spine to each partition's ``ring_clk`` pin, and inside the partition from ``ring_clk`` to the first clock gate that it reaches (``u_gate_ring``). Branches off a trunk to ungated registers, such as the sequencer, the reset synchronizers and the ring's ungated flops, belong to the tree, and so do the free and band trunks to the top's own units.

The trunk's cells at its ends are held in place, because the router otherwise reaches a pin a few rows off the trunk through Metal2. In the partition the root buffer stands right above the ``clk`` pin, and each clock gate of the first level stands in the row of the trunk buffer that drives it, so the last leg runs along that row and drops to the ``CLK`` pin through a via stack. Inside each of those trunk buffers Metal2 is blocked in a ring round the input pin, so the drop from the root lands on the pin too. At the top the last buffer of each partition's trunk stands right below that partition's ``clk`` pin, the first buffer after each root gate stands in the gate's row, and the balancing buffers of each core clock branch keep to one row. Where the trunk drops straight from a pin to the cell held below or above it, a 6 um wide column of Metal2 is blocked for routing, since the router takes Metal2 as readily as Metal4 for such a drop. The partition's ``clk`` and ``ring_clk`` pins are 0.8 um wide, twice the trunk's width, so the trunk enters them straight even when its drop lands a track off the pin's centre. Each ring tap at the top drives a buffer held under its partition's ``ring_clk`` pin, as the core clock's chains do, and the taps stand in the lane's row with their balancing buffers. The root buffers' outputs and the root gates' clock pins get the Metal2 ring as well. A partition trunk buffer whose loads centre over the SRAM column, or in the strip on an SRAM's side without pins, stands 10 um east of the column's halo instead. Wires from that strip can leave it only round the column's east end on Metal4, and there the router narrowed the trunk beside an SRAM's edge.

Budgets
-------

The figures below are the design's own estimates from the kit's data. The measured figures are in the README's table and in runs/. Figures that rest on the SRAM's Liberty stay estimates after sign-off too, because that Liberty is the kit's model of the macro and not a characterization of it.

Throughput
~~~~~~~~~~

A window takes ``ceil(272 / LANES)`` passes of 32 cycles plus the first fill of about 20 cycles. The specification's window budget is ``LANES`` x cycles per window at most 9,600, which is 800 cycles at 12 lanes and leaves room for the start and done handshakes.

=====  ======  ===============  ==================  ==================  =======================
lanes  passes  passes x 32      cycles per window   LANES x cycles      frame cycles (count 48)
=====  ======  ===============  ==================  ==================  =======================
8      34      1,088            about 1,108         8,864               about 58,600
12     23      736              about 756           9,072               about 41,700
16     17      544              about 564           9,024               about 32,400
=====  ======  ===============  ==================  ==================  =======================

A frame is the capture, the wake and settings overhead and ``count`` windows. The capture is 4,096 beats at 80 Mbeat/s, which is 51.2 us or 5,274 cycles at 103 MHz. The overhead is under 100 cycles, and the frame column above takes it as 100. The specification allows frame cycles less 48 windows up to 5,600, which leaves 5,600 - 5,274 = 326 cycles for the wake, the load and the turn from one frame to the next. The bench's workload run must use count 48, because that limit counts 48 windows.

The fit must average at most 550 cycles per window, below the 564 cycles of a window at 16 lanes, so it keeps pace at every accepted lane count.

Read path
~~~~~~~~~

The 1024x64 SRAM gives its data 7.27 ns after its clock at the slow corner (the lightest load in its Liberty). The period less the setup uncertainty is 9.708 - 0.3 = 9.408 ns, so 2.14 ns are left. The 5% late derate on the SRAM's arc takes 0.36 ns, which leaves about 1.8 ns for the wire to the read register and its setup. This is an estimate that rests on the SRAM's Liberty.

Neighbor bus
~~~~~~~~~~~~

The neighbor bus runs from a port register in one partition to a port register in the next, 40 to 60 um away, with each end on its own partition's clock tree. Each partition's constraints give ``nbr_out`` and ``nbr_in`` 5.0 ns of outside delay. The constraints count 0.25 ns of skew between the two trees: 5% variation on about 1.4 ns of clock tree at each end, plus 0.1 ns of trunk mismatch. The two budgets must cover the period less uncertainty, the wire and that skew, 9.408 + 0.05 + 0.25 = 9.708 ns. They come to 10.0 ns, so 0.29 ns is spare. Hold is the tighter side, because the path is only a register and a short wire. The partition's constraints ask for 0.3 ns of hold margin on ``nbr_in``, which covers that 0.25 ns, and the flat timing across the hierarchy watches the real path.

Port budgets
~~~~~~~~~~~~

The specification's port budgets are the delays outside the block. What remains inside is the period less the uncertainty and the budget, and it is all taken by the path from the pin to the port register, because every port is registered. The logic behind a port register has the full period.

==============  ============  ===========  ===========  =============================================
ports           clock         outside      left inside  split
==============  ============  ===========  ===========  =============================================
sample streams  ``clk``       5.3 ns       4.1 ns       0.4 ns in the top, 3.7 ns in the partition
result stream   ``clk``       3.9 ns       5.5 ns       all in the top
ring            ``ring_clk``  16 ns of 40  23.7 ns      up to 6 ns in the top, 17.7 ns in a partition
resets, shift   own clock     16 ns of 40  23.7 ns      up to 6 ns in the top, 17.7 ns in a partition
==============  ============  ===========  ===========  =============================================

Inside the top, the partitions' control and record ports get 6.0 ns of outside delay, which leaves 3.4 ns in the partition. The sequencer is placed in the band near its loads, up to 5 mm of corridor from the farthest partition, and 6 ns covers that wire with its repeaters and the register at each end.

The top's repairs hold ``res_data``, ``res_valid`` and the core scan outputs to 0.15 ns more hold than their minimum delay of 0 asks, and the port reset synchronizers to 0.17 ns of hold uncertainty in shift. Timed flat across both levels, those budgets count from a partition register whose clock arrives up to 0.2 ns after the top's own registers, and the top alone would leave that margin unseen.

IR drop
~~~~~~~

The specification allows a static drop of 2% per rail at 1.25 times the peak-workload power. The drop grows in proportion to the current, so at the peak power that the bench measures the limit is 2% / 1.25 = 1.6%. A cell in a partition sees the top's drop down to the partition's TopMetal1 pins plus the partition's own, so the 1.6% is shared out as 0.6% in the partition and 1.0% in the top, both at peak power. The top takes the larger share because its straps carry the current of whole partitions from the die edges. The comb arrangement was estimated at 0.37% to 0.53% at peak in the top. Peak is the correlation phase, with all four correlators and the fit running. The bench's workload run marks it with ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``.

Electromigration
~~~~~~~~~~~~~~~~

At 1.25 times the peak current, the current density on every supply wire and via must stay within 60% of the technology LEF's DC limit. Measured at the peak current itself, that is 0.6 / 1.25 = 48% of the limit. The derating covers ten years at a 125 C junction in a sealed probe head. The current crowds in the via stacks from Metal5 down beside the SRAM strips, which block Metal1 to Metal4, and most of all at the strip ends.

Other limits
~~~~~~~~~~~~

================  ===============================================================================
item              limit
================  ===============================================================================
cells             set at 34,000 (partition) and 32,000 (top), which the sign-off size check takes times 1.5, against about 31,000 and 40,000 synthesized
outline           die area at most 3,320,000 um2 (partition) and 16,420,000 um2 (top), the outlines at the freeze
idle power        standard-cell power at most 15% of full load, from the idle and workload runs
clock trunks      Metal3 or above at no less than twice the minimum width
timing            103 MHz and 25 MHz in every mode, slow corner with OCV, hold at the fast corner too
================  ===============================================================================

Power integrity
---------------

We make the hand-off's IR and EM reports with ``make power-integrity``, which reads each level's latest sign-off run and its final DEF and writes ``ir.txt``, ``em.txt`` and a drop map (``drop_map.png``) for each level under ``build/power_integrity``. *Siberut-SOS own checks*, section Power integrity reports, describes how. The figures below come from the sign-off runs ``part_signoff_9`` and ``top_signoff_9`` of release 1.1 (commit c6883af, ``runs/release_1_1.rst``) and from ``make power-integrity`` in the same ``make signoff`` run. They are estimates, because the SRAMs' power and supply pins come from the kit's SRAM Liberty and abstract.

Peak is the workload run's window from ``FIGURE peak_start_ns`` to ``FIGURE peak_end_ns``, 664,916 ns to 1,129,812 ns. At the slow corner a partition takes 59.1 mW there (27.0 mW of it in its SRAMs) and the whole block 275.8 mW. The figures at 1.25 times peak are sign-off's static drop and currents multiplied by 1.25. The analysis is a resistive grid loaded by fixed currents, so every drop and every current is proportional to the load.

========  ====  =======  ==============  ===========  ==============================================
level     rail  at peak  at 1.25 x peak  share of 2%  worst point (um)
========  ====  =======  ==============  ===========  ==============================================
sos_part  VDD   0.055%   0.069%          0.75%        (972.48, 1039.08), logic east of ``u_mem2``
sos_part  VSS   0.050%   0.062%          0.75%        (829.88, 1126.74), trunk buffer east of ``u_mem2``
sos_top   VDD   0.579%   0.724%          1.25%        (2487.36, 223.44), band west of ``u_mem_fit``
sos_top   VSS   0.613%   0.766%          1.25%        (1537.07, 242.17), band below ``u_part0``
both      VDD   0.634%   0.793%          2%           sum of the two worst points
both      VSS   0.663%   0.829%          2%           sum of the two worst points
========  ====  =======  ==============  ===========  ==============================================

The sum adds the top's worst point anywhere to the partition's own worst, which bounds the drop that a partition's cell sees. At the partitions' terminals in the top's solution the top's drop at 1.25 times peak is at most 0.734% on VDD (``u_part1``) and 0.809% on VSS (``u_part0``). The top's solution gives one terminal for each partition, so the spread of the top's drop over a partition's 78 pin shapes is not seen.

Current density is judged against 60% of the technology LEF's DC limit. The worst of each level:

========  =================  ==============  =======================================================
level     layer              at 1.25 x peak  where
========  =================  ==============  =======================================================
sos_part  Metal1 (cell pin)  14.5%           an AOI gate in the logic
sos_part  Metal1 (rail)      12.9%           the ``u_mem0``/``u_mem1`` channel
sos_part  Via1 to Via4       1.5%            stacks at the closed west end of the ``u_mem0``/``u_mem1`` channel
sos_top   Metal1 (cell pin)  60.5%           a NAND gate in the band, beside the south VDD tap (see below)
sos_top   Metal1 (rail)      42.2%           the band's south edge, west of the south VDD tap
sos_top   TopMetal2          33.4%           north VSS tap over ``u_part2``
sos_top   TopMetal1          25.4%           ``u_part2``'s pin at its north edge
sos_top   Via1 to Via4       3.5%            stacks by the port row over ``u_part2``, 2.3% beside ``u_mem_fit``
========  =================  ==============  =======================================================

The Metal1 figures marked as cell pins lie on a cell's own supply pin, between the node where the cell draws its current and the rail. The check counts them with the grid. At the top the worst of them, 60.5%, is over the limit, but it is the row from a stub of an ``sg13g2_nand2_1`` that draws 5.9 nW, and the current file's rows along that rail do not add up at their nodes, so the current belongs to another resistor of the solver (``runs/release_1_1.rst``). Held to the 0.44 um rail, the largest current of any Metal1 row is 42.2% of the limit. Beside the SRAM strips the via stacks crowd toward the closed ends of the channels, as expected, but ten-cut stacks keep them near 1.5% of their limit. The partition's TopMetal1 straps carry no current in the partition's own run, which feeds it over them, and are judged at the top only, as the partition's pins.

Test and sign-off
-----------------

Every flop is on a scan chain, with four chains on ``clk`` and one on ``ring_clk`` at each level. At the top, chain ``k`` runs from ``scan_in[k]`` through ``u_part0`` to ``u_part3``, as the RTL wires them, and then through the top's own segment to ``scan_out[k]``. Stitching therefore rewires only the ``scan_out`` ports and never a partition pin, so the equivalence and RTL checks compare every partition pin with the RTL's wiring. Scan flops are swapped in after the floorplan and stitched by location after a first global placement. Clock gates take ``scan_en`` as their test enable, and ``scan_en`` and ``test_mode`` enter every partition unregistered, so a shifted value can never stop the shift or reset a partition.

The Python model is bit-exact with the RTL and comes before it. It generates the cases under tests/cases/ from a synthetic medium of known speed, and the generator is committed. The self-checking testbench checks the top's ports against the model and has these runs: the sustained workload at 80 Mbeat/s, idle with the ring clock running, settings changes around a frame start, a ring reset alone, a core reset alone, both resets, result back-pressure, illegal settings and the model's cases. The resets are applied in mid-traffic, at their minimum length and from a random start state. The workload run also prints ``FIGURE lanes``, ``FIGURE window_cycles``, ``FIGURE frame_cycles`` and ``FIGURE fit_window_cycles`` for the throughput goals.

Sign-off runs the ``signoff`` command on both levels. The project's own scripts cover flat timing across the hierarchy, the scan-shift simulation through every chain, a four-state simulation of the reset, electromigration, the clock trunks, idle power, utilization and the floorplan rules. The findings of the design review and the tests that cover them are listed in *Siberut-SOS design review*.
