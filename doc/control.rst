Siberut-SOS top control
=======================

The top's control holds the reset synchronizers, the five root clock gates, the frame sequencer, the top's segment of the settings ring and the two ends of the freeze handshake. The root gates and the core's reset synchronizer stand at the west end of the band beside the ``clk`` pin, and the other units are placed near their loads. The sequencer runs on the ungated core clock and the ring logic on ``ring_clk``, so that both keep working while every partition and the datapath are stopped. The ports and the behaviour seen at them are given in *Siberut-SOS interface*. This note describes how the control produces that behaviour and gives the cycle counts that verification can rely on.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - reset
     - function
   * - ``top_seq``
     - ``clk``
     - core
     - wake, arm, load pulse, windows, disarm, gate enables
   * - ``top_core_settings``
     - band
     - core
     - core copy of the top's settings, ``cold_all``
   * - ``top_status``
     - band
     - core, ring (copies)
     - window and fit cycle counters and their status copies
   * - ``top_freeze_core``
     - ``clk``
     - either
     - core end of the freeze handshake
   * - ``top_freeze_ring``
     - ``ring_clk``
     - either
     - ring end of the freeze handshake, ``ring_freeze``
   * - ``top_ring``
     - ``ring_clk``
     - ring, retimed twice
     - top segment: shift, holding, frozen and status bits, legality

Clock gating
------------

Five gates of the ``clock_gate`` wrapper sit right behind the ``clk`` pin, each with ``scan_en`` as its test enable, so the ungated tree is only the stub to the gates and the control.

.. list-table::
   :header-rows: 1

   * - gate
     - drives
     - enabled
   * - ``u_gate_part0`` to ``u_gate_part3``
     - ``u_part<i>``
     - from the partition's wake until it is disarmed and its ``smp<i>_ready`` is 0
   * - ``u_gate_band``
     - ``u_datapath``, ``u_mem_fit``, ``u_mem_res``, core settings, status
     - while a frame is in flight (first wake to disarm) or the datapath's ``active`` is 1

A partition's gate never closes while its ``smp_ready`` is 1, because the front end would then hand over beats that the stopped partition never registers. The sequencer only closes it from the idle state, where the partition has taken its whole transmit and dropped ready, and the RTL asserts that a closed gate always sees ``smp_ready`` at 0. Every enable is a register of the sequencer, so the gate's latch sees a clean level.

Pulses into the band (``ctl_load`` to the core settings, ``frame_start``, ``win_issued``) are sent only while a frame is in flight, when the band clock runs. The band clock can stop with ``frame_done`` still high, so the sequencer takes only its rising edge.

Sequencer
---------

The sequencer keeps one state for the frame and one for each partition.

.. list-table::
   :header-rows: 1

   * - frame state
     - meaning
     - leaves when
   * - ``FRAME_IDLE``
     - no frame in flight
     - a partition wakes: the freeze is requested
   * - ``FRAME_CAPTURE``
     - transmits being taken
     - all four taken, the freeze answered or cancelled, and the previous frame's ``frame_done`` seen: ``ctl_load`` is sent if the answer was legal
   * - ``FRAME_SETTLE``
     - two cycles for the load to reach every level
     - always
   * - ``FRAME_START``
     - waiting for room
     - ``res_frame_room`` and ``prof_room``: ``frame_start`` is sent
   * - ``FRAME_WINDOWS``
     - windows 0 to ``count``-1
     - all four ``ctl_win_done`` of the last window
   * - ``FRAME_DRAIN``
     - records still in the partitions
     - ``records_drained``: every partition is disarmed

.. list-table::
   :header-rows: 1

   * - partition state
     - gate
     - leaves when
   * - ``PART_OFF``
     - closed
     - its ``smp_valid`` register is 1 (wake)
   * - ``PART_WAKE``
     - open
     - three gated edges have passed since the core reset: ``ctl_arm`` is sent
   * - ``PART_CAPTURE``
     - open
     - ``ctl_captured``
   * - ``PART_HELD``
     - open
     - the frame is disarmed
   * - ``PART_IDLE``
     - open
     - ``smp_valid`` is 1 (wake, armed again at once), or else ``smp_ready`` is 0 (to ``PART_OFF``)

The partition's own ``reset_sync`` needs two edges of its gated clock to release, and its port register takes ``ctl_arm`` one edge later. We count gated edges per partition from the core reset and set ``ctl_arm`` at the third, which leaves one edge to spare. A partition that has already been clocked since the reset is armed one cycle after its gate opens. Windows start in all four partitions together. The next one starts when all four ``ctl_win_done`` pulses of the last one have been registered and ``prof_room`` is 1. ``set_count`` comes from the core settings, which hold the legal count of the frame, never 0.

Example. A stream offers its first beat while the block is idle. Counting the rising ``clk`` edges from the one that registers ``smp_valid`` as edge 0:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - sequencer registers ``smp_valid``
   * - 1
     - ``PART_WAKE``, gate enable set, freeze requested if this is the frame's first wake
   * - 2, 3
     - first two gated edges, the partition's reset releases
   * - 4
     - ``ctl_arm`` set
   * - 5
     - the partition registers ``ctl_arm``

Ring segment
------------

The top registers ``ring_in`` together with ``ring_shift`` and ``ring_update``, so the host presents each bit at the same edge as its shift command, and the top's segment acts one edge later, in the same cycle as the partitions. A capture loads the segment with the holding registers, the loaded flag, the refused bit and the two status copies. The status copies come from the core clock and are read without a synchronizer, which is why they must be read between frames. The legality check works on the top's frozen copy and uses only the top's own fields, as the partitions do not check theirs.

Freeze and load
---------------

At the first wake of a frame the sequencer asks for a freeze. The request is a toggle that crosses to ``ring_clk`` through a ``sync_2ff``. If ``ring_update`` has loaded the holding registers since the last ring reset (the loaded flag), the ring end sends one ``ring_freeze`` pulse to all five levels. Every level registers the pulse and copies its holding registers into its frozen registers at the following edge. One edge after that copy the ring end toggles the answer and sets the answer's legal bit from the top's frozen set. The answer crosses back through a ``sync_2ff``, and the legal bit, which changed at the same ring edge, is read only once the toggle has passed both stages. Without the loaded flag the ring end answers at once with the legal bit at 0 and nothing is copied.

The load waits until all four transmits are taken, the answer is in and the previous frame's last result is in the result buffer. Then ``ctl_load`` goes to all four partitions and to the top's core settings in one cycle. Each of the five levels registers it once and copies its frozen registers at the next edge, so all core copies change at the same ``clk`` edge. The frozen words are static from the freeze until well after this copy, and the next freeze comes only after the next wake, so they are read without a synchronizer.

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - ``clk`` e
     - first wake: ``freeze_request``
   * - ``clk`` e+1
     - request toggle flips, pending set
   * - ``ring_clk`` r1, r2
     - toggle through the ring end's ``sync_2ff``
   * - ``ring_clk`` r3
     - new request seen: ``ring_freeze`` set if the loaded flag is 1, otherwise the answer toggles with legal 0
   * - ``ring_clk`` r4
     - every level registers ``ring_freeze``
   * - ``ring_clk`` r5
     - every level copies holding into frozen
   * - ``ring_clk`` r6
     - answer toggles with the legality of the top's frozen set (refused bit updated at r7)
   * - ``clk`` a1, a2
     - answer toggle through the core end's ``sync_2ff``
   * - ``clk`` a3
     - answer pulse with its legal bit, pending cleared
   * - ``clk`` a4
     - the sequencer records whether a load is granted
   * - ``clk`` L
     - all transmits taken, previous frame done: ``ctl_load`` if granted
   * - ``clk`` L+1
     - every level registers ``ctl_load``
   * - ``clk`` L+2
     - every level copies frozen into core, ``cold_all`` if start, hop, count or pitch changed
   * - ``clk`` L+3
     - ``frame_start`` (when the result buffer has room)
   * - ``clk`` L+4
     - ``ctl_win_start`` of window 0

From request to answer the handshake takes about 1 + 5.5 ring cycles + 3 core cycles, which was 25 to 31 ``clk`` cycles in simulation, or 12 when no set was loaded. It runs while the streams are captured (about 5,300 cycles), so it adds nothing to the frame time.

Resets
------

.. list-table::
   :header-rows: 1

   * - net
     - from
     - synchronizer
     - resets
   * - ``rst_core_n``
     - ``rst_n``
     - ``u_sync_rst_core`` on ``clk``
     - sequencer, core settings, counters, datapath, partitions' ``rst_n``
   * - ``rst_ring_n``
     - ``ring_rst_n``
     - ``u_sync_rst_ring`` on ``ring_clk``
     - partitions' ``ring_rst_n``
   * - ``rst_segment_n``
     - ``rst_ring_n``
     - ``u_sync_rst_segment`` on ``ring_clk``
     - the top's ring segment
   * - ``rst_freeze_core_n``
     - ``rst_n`` and ``ring_rst_n``
     - ``u_sync_rst_freeze_core`` on ``clk``
     - core end of the handshake
   * - ``rst_freeze_ring_n``
     - ``rst_n`` and ``ring_rst_n``
     - ``u_sync_rst_freeze_ring`` on ``ring_clk``
     - ring end of the handshake and ``ring_freeze``
   * - ``rst_status_n``
     - ``ring_rst_n``
     - ``u_sync_rst_status`` on ``clk``
     - the status copies of the two counters

Every partition retimes the ring reset through its own ``reset_sync``, so the top's segment is retimed twice as well, and all five segments leave reset at the same ``ring_clk`` edge. A ring command is therefore acted on only when it is sampled at the fifth rising ``ring_clk`` edge after ``ring_rst_n`` rises or later. An earlier command is ignored by every level alike, so the ring stays aligned.

Core reset alone. The sequencer, the core settings and the datapath return to their reset values, and every gate closes once the reset is released. While it is asserted, every gate passes its clock, so that the registers behind it see edges during the reset. Each partition's reset asserts at once, so ``smp_ready`` falls even though its clock stops. The handshake ends are reset too, so a freeze in flight is abandoned. The ring keeps its holding and frozen registers, its loaded flag and its status bits, since the status copies are on the ring reset. The next frame requests a freeze as usual and loads the set again.

Ring reset alone. The segments, the loaded flag and the refused bit return to their reset values and the frozen registers keep theirs. Both handshake ends are reset. If the sequencer is still waiting, it sees the pending flag drop without an answer, takes the freeze as cancelled and runs the frame without a load pulse. An answer that it has already recorded stands, and the load copies the frozen registers, which the reset does not touch. Until the next update the loaded flag is 0, so later freezes are answered with legal 0 and the core keeps its settings.

A reset that cuts a ``ring_freeze`` pulse short can leave the frozen registers of some levels copied and others not. No load follows, because the answer is lost with the reset, and the next legal answer always comes after a complete copy in all five levels.

Status counters
---------------

Both counters run on the band clock. The window counter restarts at every ``ctl_win_start`` and counts the cycles for which the sequencer holds the window open, from the cycle of ``ctl_win_start`` to the cycle in which it registers the last ``ctl_win_done``. The fit counter restarts at ``frame_start`` and adds a quarter of ``fit_windows`` in each cycle, saturating at 65,535. At ``frame_done`` both are copied into the status registers that the ring's capture reads.

Overhead
--------

.. list-table::
   :header-rows: 1

   * - interval
     - cycles
   * - last ``ctl_win_done`` to the next ``ctl_win_start``
     - 2
   * - last ``ctl_captured`` to ``ctl_win_start`` of window 0, with a load
     - 7
   * - registered ``smp_valid`` to ``ctl_arm``, partition idle
     - 4
   * - freeze request to answer
     - 25 to 31, under the capture

The RTL asserts that a closed partition gate sees ``smp_ready`` at 0, that ``ctl_arm`` goes only to a running partition, that ``ctl_load`` never comes while a window runs, that ``ctl_win_start`` comes only in ``FRAME_WINDOWS``, and that ``res_valid`` is 0 whenever ``active`` is 0.
