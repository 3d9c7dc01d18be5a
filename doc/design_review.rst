Siberut-SOS design review
=========================

Before design work started, the plan was checked against the requirements by working concrete cases through it and recomputing its budgets, and it was fixed where a case failed. Rows DR-1 to DR-14 are the findings of that review, and rows DR-15 to DR-19 come from a second reading of the plan. Rows from DR-20 on are architecture changes made during implementation, with the reason for each. A finding is serious when it gives wrong results or fails a sign-off target, minor when it breaks a corner case or a budget, and a note when no failure was shown. Every fix is in the *Siberut-SOS specification* and the *Siberut-SOS interface*. Bench runs are named by their run of the testbench, model tests are in tests/test_model.py.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The first pass of window w+1 clears the peak trackers while the serial divider still reads them for window w. At 16 lanes that pass ends near cycle 48, when about 5 of the 16 pairs are divided, so pairs 5 to 15 report a peak at lag -8.
     - serious
     - At the end of a window every pair's peak lag, numerator, denominator and two energies are copied into a bank that only the divider reads. ``ctl_win_done`` waits for the copy.
     - Bench ``+test=workload``, results of consecutive windows bit for bit against the model at ``LANES`` 8, 12 and 16 (12 in CI).
   * - DR-2
     - Anchoring the profile's weighted mean at the one-way time of the window centre biases the speed with depth. A uniform 1,540 m/s medium reads 1,667.5 m/s at window 10, 1,548.5 m/s at window 47 and a local speed of 1,515.9 m/s at window 24.
     - serious
     - The transmit is taken as a plane wave at normal incidence, and the profile's earliest arrival is placed at half the window centre's two-way time.
     - Model test: a uniform medium returns its own speed in every window. Bench model cases, bit for bit.
   * - DR-3
     - A warm start without forgetting shrinks the covariance as 1/frames. After 1 s at 1,540 m/s, a step to 1,480 m/s still reads 1,509 m/s a second later and settles only after about 56 s.
     - serious
     - Each warm start widens the covariance by 2^-m of itself, with m the fit-memory setting. A core reset, or a load that changes start, hop, count or pitch, starts every window cold.
     - Model test and bench model case with a step in the medium's speed, settling within the frames that the fit memory sets.
   * - DR-4
     - A lag of weight 0 is still summed into the profile. A flat pair 20 that reports +6 instead of -0.65 shifts elements 21 to 63 and gives 1,643 m/s. With every weight 0, the anchor and the quality are 0/0.
     - serious
     - A lag of weight 0 is replaced by the mean of the nearest weighted lags on each side. A window with fewer than three weighted lags keeps its fit state and reports quality 0.
     - Model tests and bench model cases with a dead element, a flat pair and an all-zero transmit.
   * - DR-5
     - Partitions can use different settings in one frame. Each copies its settings at its own first beat, so a ``ring_update`` between two first beats, or two synchronizers resolving one ring edge differently, runs window 0 of ``u_part0`` on rows 0 to 47 and of ``u_part1`` on rows 20 to 67, which breaks the pair between them.
     - serious
     - The top alone runs the settings transfer. One ``ring_clk`` edge freezes all five segments, and one ``ctl_load`` pulse then loads every level in the same cycle.
     - Bench run settings around a frame start: ``ring_update`` at every cycle offset around the frame start, streams starting in different cycles, checked through the results.
   * - DR-6
     - Registering ``scan_en``, ``test_mode`` and the resets at the partition ports puts them on the chains, so a shifted 0 stops the shift, closes clock gates or resets a partition in mid-shift.
     - serious
     - ``scan_en`` and ``test_mode`` enter unregistered. Each partition retimes its resets in a ``reset_sync`` with the ``test_mode`` bypass.
     - Scan-shift simulation through every chain with all-zero, all-one and alternating patterns (``make scan-shift-part scan-shift-top``).
   * - DR-7
     - A ring reset alone overwrites the core's settings. The two ends of the toggle handshake come out of reset disagreeing, the ring side reads a new request, and the core loads reset values in mid-frame or at the next frame.
     - serious
     - Either reset clears both ends of the handshake. A loaded flag in the ring is set by ``ring_update`` and cleared by a ring reset, and without it the freeze answer reports no legal set, so no load follows.
     - Bench run ring reset alone, in mid-frame at its minimum length. Later frames keep the old settings until a new update.
   * - DR-8
     - The kit's Metal5 is horizontal, TopMetal1 vertical and TopMetal2 horizontal. Vertical Metal5 straps would not cross the SRAMs' vertical Metal4 supply pins (64 of 68 ``VDD!`` shapes lie in a 38.8 um band), so every SRAM fails the grid reach check, and they would block the east-west routes out of the channels.
     - serious
     - Metal5 straps run horizontally with a VDD strap inside each SRAM's ``VDD!`` band. TopMetal1 straps run vertically and are the partition's supply pins. TopMetal2 straps run north to south over them and are drawn by script.
     - Sign-off macros and grid checks of the partition, ir at both levels, and the project's electromigration check (``make em-part em-top``).
   * - DR-9
     - Two TopMetal2 buses along the north edge cannot be drawn. Each net's straps and taps would cross the other net's bus on the same layer, and the partitions leave no other top layer there.
     - serious
     - Combs: each tap feeds its own net's straps over the 1,280 um strip below it, the other net comes from the opposite edge, and the band joins the straps of each net. Estimated drop 0.37% to 0.53% at peak, against the top's 1.0%.
     - Sign-off ir at the top, fed only at the ten taps. A layout picture of the grid.
   * - DR-10
     - The settings have no legal range. Hop 21 reads past row 1,023, count 52 overwrites window 0's fit state and lag limit 9 exceeds the history.
     - minor
     - Legal ranges are specified and checked on the top's frozen set. An illegal set is refused, the last legal set stays and the refused status bit is set.
     - Bench run illegal settings, one case for each bound.
   * - DR-11
     - The local speed's radicand can be negative (1,540 m/s over 1,500 m/s gives -206,320) or its root can overflow 16 bits (4,125 m/s), and a curvature of zero or below breaks the average speed.
     - minor
     - Such a speed saturates to 0 or 65,535 and the window reports quality 0.
     - Model tests and bench model cases with a speed inversion and a very fast layer.
   * - DR-12
     - With the energies counted as jobs a window has 289 jobs, and at 12 lanes the last one needs a 25th pass. That is about 825 cycles against about 800, and the budget allowed 850.
     - minor
     - One squarer-accumulator on the reference tap gives the energies, which leaves 272 jobs in 23 passes (about 756 cycles). The budgets are ``LANES`` x cycles per window at most 9,600 and the fit at most 550 cycles per window.
     - ``FIGURE window_cycles``, ``lanes`` and ``fit_window_cycles`` of ``+test=workload`` against the sign-off goals.
   * - DR-13
     - The history fill takes about 20 cycles, not 16, because of the 4-cycle read latency.
     - minor
     - Stated in the specification and counted in the window budget.
     - ``FIGURE window_cycles`` of ``+test=workload``.
   * - DR-14
     - The neighbor bus crosses only 40 to 60 um between registers on different partition trees, each with 5% OCV on about 1.4 ns of tree, so its hold margin at the fast corner is about 0.05 ns. No failure was shown.
     - note
     - No change. The partition's ``nbr_in`` budget carries a 0.3 ns hold margin, and the path is watched across the hierarchy.
     - Flat timing across the hierarchy at the fast corner (``make flat-timing``).
   * - DR-15
     - The first beats of a transmit are lost when ``smp_ready`` stays high while the partition clock is stopped. A ``ctl_arm`` pulse sent while the gate is closed is never seen, and the partition never takes its transmit.
     - serious
     - A partition's root gate closes only while its ``smp_ready`` is low. ``ctl_arm`` is sent only after the gate is open and the partition reset has released.
     - Bench runs idle and settings around a frame start, with transmits arriving while the partition clocks are stopped and streams starting in different cycles. Four-state reset simulation (``make reset-state-rtl reset-state-part reset-state-top``).
   * - DR-16
     - The next frame's settings are loaded while the fit still works on the previous frame. The capture leaves only 5,600 - 5,274 = 326 spare cycles in the frame budget, and four interleaved fits can need 4 x 550 = 2,200 cycles after the last window.
     - serious
     - ``ctl_load`` is sent only after the previous frame's last result is written, and before window 0, so the wait is hidden behind the capture.
     - Bench run settings around a frame start, frames back to back with a new set each frame. ``+test=workload`` for the frame time.
   * - DR-17
     - After a core reset during capture every later frame stays misaligned, because the stream has no start marker and the block counts beats from the first one it takes.
     - serious
     - Fixed in the specification: after a core reset the front end drops the transmit in progress and starts again at beat 0.
     - Bench runs core reset alone and both resets, in mid-capture.
   * - DR-18
     - A ring reset during the settings transfer loads reset values into the core, or leaves the frame waiting for an answer that never comes.
     - serious
     - Frozen registers are not reset by the ring reset. A ring reset before the answer cancels the transfer and the frame goes on without a load pulse. An answer already received stands.
     - Bench runs ring reset alone and both resets, at each point of the transfer.
   * - DR-19
     - The window count conflicts with the fixed 48 windows. Count 40 with hop 24 is legal, but window 41 wraps past row 1,023, or a receiver that expects 48 words takes 8 from the next frame. Count 0 passes the range check.
     - serious
     - A frame runs windows 0 to count-1 and sends exactly count results. Count 0 is refused.
     - Bench with count 12 and hop 24 (settings around a frame start) and count 0 (illegal settings). Model test of the same sets.
   * - DR-20
     - The plan gave the record a 16-bit weight of unstated form and kept the squared arrival time in the profile, which does not fit a 32-bit entry (the time alone needs 18 bits).
     - change
     - The weight is ``min(E_p, E_p+1) >> 7``, 13 bits. A profile entry holds the arrival time (below 2^18) and the weight in 32 bits, so a window's profile fills 32 words of ``u_mem_res``, and the fit squares the time itself.
     - Model tests, and bench model cases bit for bit.
   * - DR-21
     - The plan left the ring's field positions and the read-back of status open, which the host and the bench both need.
     - change
     - One 180-bit ring with fixed positions (top 76 bits, 26 in each partition). ``ring_shift`` and ``ring_update`` together capture the holding registers and status for reading back. Every level registers the commands once, so all segments act in the same cycle.
     - Every bench run writes the ring. Illegal settings reads back the refused bit, and ``+test=workload`` reads the cycle counters.
   * - DR-22
     - The fit's number format was left to the model, so the model and the RTL could differ in rounding and in special values.
     - change
     - A 32-bit float (8-bit exponent, 23-bit fraction) that truncates every exact result toward zero, with no subnormals, infinities or NaNs, flush to zero and saturation. The model and the RTL then agree bit for bit.
     - Model tests of each operation in tests/test_model.py. Bench model cases bit for bit.
   * - DR-23
     - The plan puts the sequencer with the reset synchronizers at the west end of the band. Its valid registers take ``smp<i>_valid`` from the north edge, up to 5.6 mm away, and missed their 4.4 ns of the cycle by 2.2 ns at global placement. Left to the placer, the synchronizers stood 5.2 mm from ``rst_n``, and in scan shift the bypassed reset missed its bound by 1.48 ns.
     - change
     - The sequencer is placed near its loads. The core's reset synchronizer is fenced beside the root gates by ``rst_n``, and the ring's by ``ring_rst_n``, each with its bypass.
     - Sign-off slack in both modes at both corners (``runs/top_second_route.rst``).
   * - DR-24
     - The plan has the north ports meet the partitions' pins directly, since the partitions stand at the north edge. Sign-off asks for a buffer or pad between every switching port and logic.
     - change
     - A row over the partitions, 0.84 um clear of them, holds one buffer under each north port.
     - Sign-off electrical port_buffers check and the floorplan rules.
   * - DR-25
     - The plan sized the partition for 17,000 cells and the top for 16,000 of its own. The full function at 8 lanes synthesizes to about 31,000 and 40,000, so the planned die of 1,532 x 1,915 um could not hold the partition, and the floorplan derived the die from each synthesis instead. Once the outline was frozen, a small change of area could still move the derived die by a whole strap pitch.
     - change
     - The synthesized sizes are the planned size. Both outlines are frozen (1,629.60 x 2,037.00 um and 6,785.76 x 2,419.20 um) and taken from the settings, and the floorplan stops when the cells no longer fit them.
     - The die_area_um2 goals of both levels in sign-off, and the floorplan stage's own stop, seen to fire with the limits set below the present utilization.
   * - DR-26
     - The plan bounded ``rst_n`` and ``ring_rst_n`` by one core period (9.708 ns) from the top's pins to every register in scan shift too, and left their nets to slew repair. Repair built them as chains of small buffers (about 50 across the band on ``ring_rst_n``, up to 5.8 ns inside a partition), and flat timing in shift missed by 3.05 ns on ``rst_n`` into ``u_part3`` (TNS -239 ns). In shift the bypassed resets are tester inputs, so that bound was the project's own and not the specification's.
     - change
     - In shift the resets are timed like ``scan_in``: 16 ns after their own clock's edge at the top's pins and 22 ns at the partitions' pins, with recovery and removal at every register. The branches into the other clock keep one core period after the window. Every reset net is a buffered tree built by script at both levels and held as built.
     - Flat timing in both modes at both corners with recovery and removal, ``make reset-trees-part reset-trees-top``, and sign-off slack in both modes (``runs/reset_trees.rst``).
   * - DR-27
     - The plan put the top's own scan segment ahead of ``u_part0``, so stitching moved ``u_part0``'s five ``scan_in`` pins from the ports to the end of that segment. Sign-off names scan insertions by port alone, and its equiv and rtl checks of the routed top failed on those pins (5 of 988 macro inputs differ).
     - change
     - At the top, chain ``k`` runs through ``u_part0`` to ``u_part3`` as the RTL wires them and then through the top's own segment to ``scan_out[k]``, so stitching rewires only the ``scan_out`` ports.
     - Sign-off equiv and rtl of the routed top, ``make scan-shift-top`` and the floorplan rules' chain order (``runs/top_scan_order.rst``).
