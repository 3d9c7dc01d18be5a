Siberut-SOS verification
========================

The testbench ``sos_tb`` (``tb/sos_tb.sv``) holds one ``sos_top`` as ``dut`` and works only at its ports. It plays the front end on the four sample streams, the receiver on the result stream and the host on the settings ring, and it compares every result word with the reference model bit for bit. Its checks were written from *Siberut-SOS interface* alone, without the RTL's internals, so it checks the design against the text and not against itself. A run is chosen with ``+test=NAME``, and ``+seed=N`` seeds the bench's own random choices, which give the same run in every simulator.

How the bench works
-------------------

Everything the bench drives changes at the falling edge of ``clk`` (or of ``ring_clk`` for the ring), and it reads the outputs at the same falling edge. A read then gives the value that the next rising edge sees, so a transfer is known before it happens and gated clocks inside the design cannot race the bench.

The front end offers a transmit as 4,096 beats in the order of the case files, holds ``smp<i>_valid`` and the beat until the beat is taken, and moves to the next frame's beat 0 as soon as the last beat was taken. A stream can offer a beat every cycle, in 80 of every 103 cycles spread evenly (80 Mbeat/s), or with random pauses, and each stream can start a frame at its own cycle. Data is random while valid is low. A frame can also be offered with one element silent, all its samples 0. On a core reset the front end drops what it was sending, and the first beat it offers afterwards is beat 0 of a new transmit.

The receiver keeps a queue of expected frames. A frame has one set of expected words, or two when either of two settings may legally apply. In that case the first word chooses the set, and the two sets are generated so that their first words differ. ``res_ready`` is always 1, held at 0, or random.

The ring host (``tb/sos_ring_host.sv``) has one task per operation: ``shift_in`` (bit 0 first, 180 bits), ``update``, ``read_back`` (capture, then shift out, bit 0 first) and ``shift_through`` (back-to-back shifts that read out the old contents). Field positions come from ``tb/sos_tb_pkg.sv``, which builds a 180-bit vector from a settings record and decodes a read-back. All of them run at one bit a ``ring_clk`` cycle and rely on the one-cycle command latency of the interface. Each bit goes out with its own shift command, and the capture of ``read_back`` acts at the edge that samples its first shift, so captured bit 0 is on ``ring_out`` one cycle later. ``shift_through`` is where that latency is checked, since what comes out must be what went in.

Resets are driven at their minimum lengths: ``rst_n`` low for 40 ns and ``ring_rst_n`` low for 160 ns. A core reset falls a quarter of a ``clk`` cycle after a rising edge. Both resets fall 0.05 ns after time 0, before the first clock edge, so that the asynchronous resets act from the start. In ``both_resets`` they are released at exactly their minimum lengths from time 0, and the last run repeats it with every register of the design starting from a random value (Verilator's ``+verilator+rand+reset+2``). The sign-off command adds ``+verilator+seed+1`` to every run, so this start is one fixed draw. After a ring reset the host sends no command before the fifth ``ring_clk`` edge.

Once, in ``core_reset``, the core reset is given in test mode, with ``test_mode`` at 1 and ``scan_en`` at 0, so that it passes every synchronizer. ``ring_clk`` is held low from before the reset until 40 ns after it, and ``test_mode`` falls four ``ring_clk`` edges later, once every synchronizer has been clocked out of reset.

Checks at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - result words
     - every word equal to the expected file, in order, exactly ``count`` a frame, none left over and none extra
   * - result handshake
     - once ``res_valid`` is 1 without a transfer, it stays 1 and ``res_data`` does not change until the transfer
   * - outputs in reset
     - ``smp_ready`` and ``res_valid`` are 0 from the first ``clk`` edge in a core reset to the third edge after it, and known after that
   * - end of transmit
     - ``smp<i>_ready`` is 0 at the edge after beat 4,095 is taken
   * - wake
     - on an idle block ``smp<i>_ready`` rises at most 12 cycles after ``smp<i>_valid`` is first seen (after a core reset, counted from two edges after the release)
   * - idle
     - with no frame in flight, ``res_valid`` and every ``smp_ready`` stay 0
   * - capture rate
     - in the workload run a transmit is taken in the time of 4,096 beats at 80 Mbeat/s (5,274 cycles), so no beat waits
   * - ring
     - read-back of every segment's holding fields (the tables' reset values after power-up and after a ring reset), the loaded flag and the refused bit, ``ring_out`` timing, shift registers 0 after power-up and after a ring reset, status counters kept by a core reset and cleared by a ring reset
   * - core reset alone
     - the ring keeps its holding fields, loaded flag, refused bit and status counters, and no freeze follows (an illegal set waiting in the holding registers leaves the refused bit at 0), also for a reset in test mode with ``ring_clk`` stopped
   * - core settings at reset
     - a frame after power-up with nothing written to the ring runs on the tables' reset values

A failed check prints a line starting with ``BENCH FAIL``, and the run ends with ``BENCH PASS`` only when nothing failed. Every run has a watchdog on simulated time, which prints where each stream and the result queue stood.

Runs
----

The last column is each run's simulated time in ms at 8 lanes, which does not depend on the machine. The twelve runs simulate 23.2 ms together. The sign-off command's bench report adds up their processor time, which was 22.0 s in CI's bench step of commit 011e174 (``build/ci/bench_top``) on a machine shared with other jobs. About two thirds of it goes to the 25 model-case frames of 48 windows and the workload's three frames, which cannot be shortened without dropping comparisons with the model. ``runs/bench_time.rst`` has the figures before and after the runs were last shortened.

.. list-table::
   :header-rows: 1
   :widths: 16 48 22 8

   * - run
     - what it does and checks
     - covers
     - ms
   * - ``workload``
     - Three frames at the reset settings on two transmits, every stream at 80 Mbeat/s and each next transmit offered as soon as the last one is taken. Results, capture rate, and the figures below.
     - throughput, peak power window, DR-1, DR-12, DR-13
     - 1.78
   * - ``idle``
     - No frame. The shift registers are read out by shifting (all 0 after reset), then the ring is read back, 180 bits are shifted through twice at one bit a cycle (the second pass must return the first pattern), an update writes every status position as 1 (ignored), and 60 us pass with the ring shifted now and then. Nothing may appear at the result or ready ports.
     - idle power window, ring layout, DR-15, DR-21
     - 0.14
   * - ``settings``
     - Ten frames from idle, streams starting up to 21 cycles apart. ``ring_update`` lands from 6 cycles before to 30 cycles after the first valid edge in steps of four cycles, about one ring cycle (sampled from about -9 ns to +333 ns), and each frame must match exactly one of the two sets in force before and after the update. The sweep must see both outcomes. Then six frames back to back, each on a new set written just after the previous frame's freeze.
     - DR-5, DR-15, DR-16
     - 1.39
   * - ``ring_reset``
     - A ring reset in mid-capture and one in mid-windows: the frame and the next two keep their set, the shift registers read 0 and the read-back shows the reset values and status, and a new update then takes effect. Then nine ring resets at 0 to 32 cycles after the first valid edge, one ring cycle apart, across the freeze. Each frame must either load the new set cold or keep the old one warm.
     - DR-7, DR-18
     - 1.94
   * - ``core_reset``
     - A core reset with an illegal set waiting in the holding registers, first in test mode with ``ring_clk`` stopped and then as usual, after each of which the read-back must show that set with the loaded flag at 1 and the refused bit still 0. Then a core reset in mid-capture and one in mid-windows, each followed at once by a new transmit from its beat 0. The frame after each reset must equal a cold start on the set written before the reset, and the ring must keep its holding fields, loaded flag and counters through the reset. At the end the first frame is run again, cold through a change of set, and must give the same status counters.
     - DR-17, reset rules
     - 0.71
   * - ``both_resets``
     - Both resets from power-up, both at a random point of a frame (``+seed``), and both at every other one of the 28 cycles after the first valid edge, the odd ones with an odd ``+seed`` and the even ones with an even one, so that the two ``both_resets`` runs cover all 28. After each, the set is written again and a one-window frame must equal a cold start.
     - DR-18, reset rules
     - 1.36
   * - ``backpressure``
     - Four frames with random stream pauses and ``res_ready`` held at 0 until two frames of results wait and the third frame's correlation waits: the fourth transmit must not be taken. Then random ``res_ready`` until every word is out.
     - result buffer, handshakes
     - 0.49
   * - ``illegal``
     - A legal set, then seven sets that each break one rule (count 0, count 49, lag limit 0, lag limit 9, start below the lag limit, last row 1,027, pitch 0), then a legal set. After each frame the refused bit must match, and the frames must equal the last legal set.
     - DR-10, DR-19
     - 0.89
   * - ``case_faults``
     - Model cases dead_element (on the core's reset settings, nothing written), flat_pair and all_zero, each from a core reset. Then a three-window frame with element 2 silent. Pairs 1 and 2 lose their weight and take the mean of the lags of pairs 0 and 3, so the lowest pair's own lag shows in the results.
     - DR-4
     - 4.70
   * - ``case_speeds``
     - Model cases inversion (on the reset settings, nothing written), fast_layer and step.
     - DR-3, DR-11
     - 5.72
   * - ``case_settings``
     - Model cases settings_change (a new set while the previous frame still correlates, its first frames on the reset settings with nothing written), short_count (count 12, hop 24) and sparse (windows of 3 to 16 weighted lags, cold and warm, and after loads that keep and clear the fit state).
     - DR-16, DR-19
     - 2.67
   * - ``both_resets`` from a random start
     - ``both_resets`` with ``+seed=2`` (the even offsets) and every register of the design starting from a random value.
     - reset rules
     - 1.42

In the model cases a new set is written after the previous frame's first result, when its freeze is over, and the next transmit is offered only once the update is in. Frames with the same set follow each other back to back. The first case of each model-case run starts right after power-up and writes nothing, so its frames show the core settings' reset values.

Workload figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - how it is taken
   * - ``lanes``
     - ``sos_pkg::LANES``
   * - ``window_cycles``
     - the ring's window cycle counter, read back after the last frame
   * - ``frame_cycles``
     - ``clk`` cycles from the first beat of frame 1 to the first beat of frame 2
   * - ``fit_window_cycles``
     - the ring's fit cost counter divided by the frame's count
   * - ``peak_start_ns``, ``peak_end_ns``
     - the window of frame 1's correlation phase in which the fit also runs
   * - ``idle_start_ns``, ``idle_end_ns``
     - the idle run's 60 us of ring shifting

The peak window starts at frame 1's first result, when the fit has finished one window of the frame and goes on with the next ones while all four partitions correlate. It ends two window times before the first beat of frame 2 is taken. That beat is taken as soon as the last window of frame 1 has been correlated, so the window stays inside the correlation phase with a margin of two windows. Frame 1 is the second frame, warm-started, and its neighbours on both sides are full frames. The window covers about four fifths of the frame (465 us of 572 us at 8 lanes).

Expected results
----------------

The model's cases are read from ``tests/cases/<case>/``. The bench's own runs read ``tests/cases/bench_*``, which ``tests/gen_bench_cases.py`` writes with the reference model and must not be edited by hand. ``bench_workload`` is a case in the usual format with two transmits (a uniform 1,540 m/s medium and two layers of 1,500 and 1,580 m/s), and every other bench folder uses those transmits. A folder holds named settings (``set_<name>.hex``) with the results of one frame after a stated history (``res_<name>.hex``, where ``bench_faults`` has transmit 0 with element 2 silent), or a sequence of frames in the case format without transmits, where ``written.hex`` is what the host writes and ``settings.hex`` what is in force. The short frames' settings put their windows deep in the transmit, between rows 350 and 560, and use operand shifts from 0 to 12, so that the low sample bits and the limit of 8 on the shift both show in the results. Run ``python3 tests/gen_bench_cases.py`` again whenever the model changes.

The bench itself
----------------

Before the RTL was complete, every run was shaken out on a behavioural stand-in with hash results, and each check was seen to fail on a stand-in that broke its rule (a held word that changes, a 4,097th beat, a late ready, ``res_valid`` high in reset, reset values loaded after a ring reset, settings mixed across levels, the refused bit not set). On the RTL, one expected word of ``bench_workload`` (frame 1, window 7) was changed by one bit in a copy of the cases, and the workload run failed with exactly one line (the phase names the frame that the front end was sending)::

    BENCH FAIL at 748438.4 ns (bench_workload frame 2): frame result 1 window 7: expected 000e050c5e6e58d1 (bench_workload frame 1), seen 000e050c5e7e58d1
    BENCH FAIL: 1 errors in run workload

The first eleven runs also pass in the team's four-state simulator, where an unknown ``res_valid`` or ``smp_ready`` out of reset fails.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over the whole RTL and 20 more in control logic, and a mutant counts as caught when a run fails or hangs. The partition's draw is judged through this bench with the mutants in ``u_part0``, so it counts only what the top's ports show. Two tests were added for earlier survivors and stay in the bench: the illegal set waiting through a core reset in ``core_reset`` (a freeze request seen whenever the handshake leaves reset) and the frame with element 2 silent in ``case_faults`` (a wrong ``c_minus`` of pair 0, which shows only when a weight-0 pair takes its lag from pair 0).

Release 1.0 left five survivors at each level. The table gives each one's answer. Finding out why a mutant survives needs the RTL, so the reasons are read from it, and they are reasoning, not proofs. ``runs/mutant_survivors.rst`` has the runs behind them.

.. list-table::
   :header-rows: 1
   :widths: 10 32 58

   * - level
     - mutant
     - answer
   * - top
     - ``top_freeze_ring.sv:35``, ``request_seen`` never reset
     - Caught by ``core_reset``. In functional mode the ring end's synchronizer holds the reset for two ``ring_clk`` edges, at which ``request_seen`` copies the reset ``request_sync``. A reset in test mode with ``ring_clk`` stopped leaves it at the old request toggle, so the ring end freezes an illegal set and sets the refused bit.
   * - top
     - ``top_fit_seq.sv:285``, the ``5'd23`` item of ``fm_en``
     - Not reachable at 8 lanes. A switch that stores a window reads the fit memory in every cycle, and a warm load in the same switch loses its reads. A window holds its fit context for 1,792 cycles and windows come every 1,117, so a new window always takes a free context and no switch both stores and loads.
   * - top
     - ``reset_sync.sv:12``, ``u_part3.u_core_reset.meta`` stuck at 1
     - Changes no output. ``u_part3`` leaves core reset one gated edge early, and the top sends ``ctl_arm`` only at the third.
   * - top
     - ``sos_part.sv:65``, ``u_part3.core_in_reset`` stuck at 0
     - Changes no output. The gates stay closed in reset. Registers with a reset are reset asynchronously, and the two gated ones that miss it from power-up (``lag_data`` and ``nbr_out``) are written before they are used.
   * - top
     - ``sos_part.sv:125``, ``core_in_reset`` of ``u_part0``'s bank gate stuck at 0
     - Changes no output. The bank has no reset, and the copy that starts the divider writes it. The bank's clock misses the edges of the partition's reset, which the clock gate assertions catch.
   * - partition
     - ``part_window_seq.sv:148``, ``mac_pipe`` never reset
     - Changes no output of the partition. It only opens the lanes' gate and is empty seven edges after a reset.
   * - partition
     - ``sos_part.sv:111``, ``u_gate_lanes.enable`` stuck at 1
     - Changes no output of the partition. Every register behind the gate is written in a window before it is read. The lanes' clock runs outside the multiply steps, which the clock gate assertions catch.
   * - partition
     - ``part_divider.sv:131``, ``fifo_full`` stuck at 0 in the logic of ``pair``
     - Not reachable from the top, which drains ``u_part0`` as soon as its records come. The divider skips pairs when the record FIFO is full, which the partition bench catches by holding ``lag_ready`` low (section Partition bench).
   * - partition
     - ``part_divider.sv:99``, ``pair`` never reset
     - Changes no record, because the copy that starts the divider sets it to 0. It breaks the reset rule, and two scan chains end on bits of ``pair``. The divider reset assertions catch it (section Partition bench).
   * - partition
     - ``part_window_seq.sv:212``, ``read_pipe[2]`` stuck at 1 in ``fetch_enable``
     - Not reachable from the top, where ``u_part0``'s ``nbr_out`` goes nowhere. The open fetch gate loads ``nbr_out`` from the SRAM's held output at the first edge after a core reset, which the partition bench catches.

For the nine without a test, a copy of the bench kept a hash of every output at every edge of both clocks, and each mutant gave the same hash as the design in all twelve runs, from a start of all ones and from a random one. With the new test the check catches 27 of 30 and 19 of 20 at the top and 29 of 30 and 16 of 20 in the partition.

Clock gate assertions
---------------------

``tb/sos_clock_checks.sv`` binds four assertions into every ``sos_part``. At every edge of the partition's ``clk`` they hold the lanes' and the bank's gated clocks to the enables of *Siberut-SOS partition*, section Clock gates: the lanes' clock runs exactly when a multiply step stands in stage 4, 5 or 6, the bank's at the copy, and both while the partition is in reset. The file is not in the bench lists of the design files, because the sign-off command refuses a bench that reaches inside the design, and its mutant check cannot build such a bench on the flattened mutated design. It runs instead as one of our own checks (``doc/checks.rst``, section Clock gates). ``make clock-gates-rtl`` builds the bench with it on the RTL and runs ``workload`` and ``core_reset`` in the four-state simulator in 5 s, and ``make clock-gates-bad`` shows that both clock gate survivors in the table above fail on their own assertion, in under a second. CI runs both. All twelve runs also passed with the checker added to copies of the design files, and ``runs/mutant_survivors.rst`` has those runs.

Partition bench
---------------

``tb/sos_part_tb.sv`` drives one ``sos_part`` at its own ports, for the rules that the top never exercises. It feeds ``nbr_in`` from the partition's own ``nbr_out``, writes nothing on the ring, and takes one transmit of random samples. It then runs windows 0 to 2 twice, first with ``lag_ready`` high and then with it low until window 0's records have filled the record FIFO, gives a core reset while the divider works through a window, and sends the transmit again for one more window. It checks that:

* every window gives 16 records, and the held run and the window after the reset give the same records as the free run,
* window 2 gives no ``ctl_win_done`` while the FIFO is full and the divider holds window 1,
* ``smp_ready``, ``lag_valid``, ``ctl_captured``, ``ctl_win_done`` and ``nbr_out`` are 0 in a core reset,
* ``nbr_out`` holds still from a window's ``ctl_win_done``, or from a reset, until the next ``ctl_win_start``.

``tb/sos_divider_checks.sv`` is bound into every ``sos_part`` of this bench and of the runs of ``make peak-checks-rtl``. It asserts that the divider's state, step counter, pair counter and bank flag read 0 at every edge of a core reset.

``make part-bench-rtl`` runs the bench on the RTL in under a second, and ``make mutant-survivors-bad`` runs it on copies carrying survivors 100, 108 and 109 of release 1.3.1's draw, each of which must fail on its own message. CI runs both. The sign-off command still counts the three as survivors, since its bench is the top's. ``runs/mutant_survivors_1_3_2.rst`` has the runs.

What is not checked
-------------------

* The partition bench's records against the reference model. They are compared only with each other, for one sample sequence on the reset settings, and the bench runs only in the four-state simulator.
* Lane counts other than the package's value. DR-1 asks for 8, 12 and 16 lanes, which needs ``LANES`` changed in ``sos_pkg``, so CI runs the package's 8 only.
* Scan. ``scan_en`` and ``scan_in`` are held at 0 and ``scan_out`` is not read, and ``test_mode`` is 1 only around the one reset in ``core_reset``. The chains have their own shift simulation.
* More than one random start. The bench cannot set the design's initial state, so each random start is a whole run, and CI makes one draw. Eight other draws (Verilator seeds 2 to 9) were run by hand and passed.
* A clock stopped while its own reset is asserted. ``clk`` always runs, and ``ring_clk`` stops only around the test-mode core reset.
* The exact status counter values. They are printed and checked to be non-zero after a frame, equal for a repeated frame, unchanged by a core reset and cleared by a ring reset, but the interface gives no value to compare with.
* The result buffer's size. The run shows that a fourth frame waits while two frames of results wait, not that exactly two frames fit.
* A core reset alone while the loaded flag is 0, and a core reset in mid-frame with the same geometry before and after. Frames on the reset settings are seen only after power-up, and the cold start after a core reset with unchanged geometry only between model cases, after complete frames.
