Siberut-SOS interface
=====================

This document says what is seen at the ports of ``sos_top`` and ``sos_part`` and in the settings ring, exactly enough to build a testbench and a reference model from. The arithmetic of every result is given here bit for bit, and the Python model (``model/sos_model.py``) follows it. Where two requests can meet on one address or resource, the outcome is given, or the order is said to be free.

Numbers in ``code`` are bit fields or integers. Integer division ``//`` rounds toward minus infinity, ``>>`` on a signed value is arithmetic, and ``trunc`` rounds toward zero.

Top ports
---------

All ports of the ``clk`` domain are sampled and driven on the rising edge of ``clk``. A transfer on a valid/ready stream happens at a rising edge where both ``valid`` and ``ready`` are 1.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 9.708 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``smp<i>_data``
     - in
     - 64
     - ``clk``
     - sample stream ``i`` (0 to 3), four 16-bit samples a beat
   * - ``smp<i>_valid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``smp<i>_ready``
     - out
     - 1
     - ``clk``
     - beat taken at this edge if valid
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result of one window
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result taken at this edge if valid
   * - ``ring_clk``
     - in
     - 1
     -
     - settings ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous assertion
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial settings in
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - serial settings out
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift command
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - update command
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 5
     - bits 0 to 3 ``clk``, bit 4 ``ring_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 5
     - as ``scan_in``
     - scan chain outputs

Every output is driven from a register. Outputs are defined from the first ``clk`` or ``ring_clk`` edge after the matching reset is asserted. ``smp<i>_ready`` and ``res_valid`` are 0 while the core is in reset and for at least three ``clk`` cycles after ``rst_n`` rises.

Sample streams
--------------

One transmit is 1,024 sample times of 16 elements per stream. Sample time ``t`` (0 to 1,023) is carried by four consecutive beats ``k`` = 0 to 3, so beat ``n`` of a transmit is ``t = n // 4``, ``k = n % 4``. Beat ``k`` carries local elements ``4k`` to ``4k+3``, element ``4k+j`` in ``data[16j+15:16j]`` as a signed 16-bit sample. Stream ``i`` carries elements ``16i`` to ``16i+15`` of the 64-element array.

A stream has no start marker. The block counts beats from the first beat it takes after it was armed, and takes exactly 4,096 beats a transmit. Then ``smp<i>_ready`` falls and stays 0 until the block is ready for the next transmit. The front end must start each transmit at beat 0 and must not begin a new transmit before the last one was taken whole. After a core reset the front end must drop the transmit that was in progress on all four streams, and the first beat that it offers afterwards is beat 0 of a new transmit. The four streams may start in different cycles and may pause at any beat.

Stream ``i`` is idle from the end of the last window of its frame, and from a core reset, until ``smp<i>_valid`` rises, and ``smp<i>_ready`` is 0 while it is idle. ``smp<i>_ready`` rises at most 12 cycles after the latest of three points: the first cycle in which ``smp<i>_valid`` is 1 at the pins, the end of that window, and the rise of ``rst_n``. The front end must hold ``smp<i>_valid`` and the beat until it is taken.

Result stream
-------------

One 64-bit beat is sent for each window, in window order, exactly ``count`` beats a frame (``count`` is the window count setting of that frame).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - unit
   * - 15:0
     - average speed
     - 1/16 m/s, unsigned
   * - 31:16
     - local speed
     - 1/16 m/s, unsigned
   * - 47:32
     - zero-offset time
     - 1/16 sample (one way), unsigned
   * - 63:48
     - quality
     - unsigned, 0 means not valid

Results wait in the block while ``res_ready`` is 0. The block holds the results of two frames. While two frames of results wait, the next frame may capture, but its correlation does not start until the oldest frame has been sent whole. ``res_valid`` never falls without a transfer once it has risen, and ``res_data`` does not change while ``res_valid`` is 1 and ``res_ready`` is 0.

Frame sequence
--------------

A frame is one transmit on all four streams and the results of its windows.

1. Wake. While idle, every partition clock is stopped. When ``smp<i>_valid`` is seen, partition ``i``'s clock starts, and the partition is armed once its reset synchronizer has released. A frame's first wake is the ``clk`` cycle after the block registers the first ``smp<i>_valid`` of the frame, or, when a stream already offers the next transmit, the cycle after the previous frame's last window ends.
2. Capture. Partition ``i`` takes 4,096 beats. Stream ``i`` may start before or after the others.
3. Settings. At the first wake of a frame the top requests a settings freeze from the ring. Once all four transmits are taken, the freeze has been answered, and the previous frame's last result has been written into the result buffer, the top sends one load pulse to every partition in the same cycle, if the freeze produced a legal set. Every level then uses that set for the whole frame. Without a legal frozen set the levels keep the set they had.
4. Windows. Windows ``w`` = 0 to ``count``-1 are correlated in order, in all four partitions together. Window ``w+1`` starts when every partition has finished window ``w``, the profile buffer has room, and the result buffer has room.
5. Fit and results. Each window's 63 lags are profiled and fitted while later windows correlate, and its result is written to the result buffer in window order. Each result is written at most 2,600 ``clk`` cycles after its window has been correlated.
6. Once the last window has been correlated, a partition whose stream already offers the next transmit is armed again at once, because capture writes only the SRAMs while the divider and record FIFO finish the last window. A partition whose stream offers nothing keeps its clock until every record has been taken, and its clock then stops.

The frame time is the capture time (4,096 beats at the front end's rate, about 5,274 cycles at 80 Mbeat/s), the wake and settings overhead (under 100 cycles), and ``count`` windows.

Settings ring
-------------

The ring is one shift register of 180 bits in five segments, in the order ``ring_in``, top segment, ``u_part0``, ``u_part1``, ``u_part2``, ``u_part3``, ``ring_out``. The commands are sampled at the rising edge of ``ring_clk``:

.. list-table::
   :header-rows: 1

   * - ``ring_shift``
     - ``ring_update``
     - action at the edge
   * - 0
     - 0
     - hold
   * - 1
     - 0
     - shift one place toward ``ring_out``
   * - 0
     - 1
     - update: every holding register takes its field from the shift register
   * - 1
     - 1
     - capture: the shift register takes the holding registers and status

Every level registers ``ring_shift`` and ``ring_update`` once, so the whole ring acts on the command one ``ring_clk`` cycle after it is sampled at the pins, and every level acts in the same cycle. ``ring_out`` is ring bit 0. Bits leave in order 0, 1, 2 and so on, so a host writes the ring by shifting bit 0 in first and bit 179 last, and the bit shifted out at each shift is the bit that stood at position 0. Ring positions are:

.. list-table::
   :header-rows: 1

   * - ring bits
     - segment
   * - 179:104
     - top (76 bits)
   * - 103:78
     - ``u_part0`` (26 bits)
   * - 77:52
     - ``u_part1``
   * - 51:26
     - ``u_part2``
   * - 25:0
     - ``u_part3``

Top segment, bits relative to the segment:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - legal
   * - 9:0
     - window start ``start`` (sample)
     - 8
     - see below
   * - 17:10
     - window hop ``hop`` (samples)
     - 20
     - see below
   * - 23:18
     - window count ``count``
     - 48
     - 1 to 48
   * - 27:24
     - lag limit ``L`` (samples)
     - 8
     - 1 to 8
   * - 37:28
     - element pitch ``pitch`` (um)
     - 300
     - 1 to 1,023
   * - 41:38
     - fit memory ``m`` (2^m frames)
     - 4
     - 0 to 15
   * - 42
     - status: set loaded since the last ring reset
     - 0
     - read only
   * - 43
     - status: the last freeze was refused
     - 0
     - read only
   * - 59:44
     - status: cycles of the last correlated window
     - 0
     - read only
   * - 75:60
     - status: fit cost of the last frame (cycles)
     - 0
     - read only

Partition segment, bits relative to the segment:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
   * - 9:0
     - window start
     - 8
   * - 17:10
     - window hop
     - 20
   * - 21:18
     - lag limit
     - 8
   * - 25:22
     - operand shift ``s`` (0 to 15, above 8 acts as 8)
     - 8

The host must write the same start, hop and lag limit into all five segments. The partitions do not check their copies. Writes to the read-only status bits are ignored by an update.

A set is legal when ``1 <= count <= 48``, ``1 <= L <= 8``, ``start >= L``, ``start + hop*(count-1) + 31 + L <= 1023`` and ``pitch >= 1``, all taken from the top segment. Every level has three copies of its fields: the holding register (written by update), the frozen register (written by the freeze, in the ring domain) and the core register (written by the load pulse, in the ``clk`` domain). Core registers are used by the datapath. Holding and core registers both reset to the values in the tables, and the shift registers reset to 0.

Freeze and load. At the first wake of each frame the core requests a freeze through a toggle handshake (``sync_2ff`` in each direction). If the loaded flag is set, one ``ring_clk`` edge copies every holding register into its frozen register in all five levels. The top then checks its frozen copy. The answer carries one bit, which is 1 when the frozen set is legal. If it is 0 (no update since the last ring reset, or an illegal set), no load pulse is sent, and if the set was illegal the refused status bit is set. A legal freeze clears it. When the answer is 1, the load pulse copies every frozen register into its core register in all five levels in the same ``clk`` cycle. An update takes effect at the first frame whose freeze copy comes after it. The copy is made at most six ``ring_clk`` cycles after the frame's first wake, or, if later, seven ``ring_clk`` cycles after the rise of ``rst_n``, and the loaded flag is read two ``ring_clk`` edges before the copy. An update at the same ``ring_clk`` edge as the freeze copy leaves the old holding value in the frozen register.

Status. The loaded flag is set by every update and cleared by a ring reset. The two cycle counters are copied from the core once per frame, when its last result has been written. They must be read between frames, because a capture during that copy can take a mix of old and new bits. The window cycle counter is the number of ``clk`` cycles from the start of the last window of the frame until the last partition finished it. It reads ``32 * passes + 29`` for a window that the divider does not hold up (1,117 at 8 lanes), one more than the window time of *Siberut-SOS partition*, section Cycles per window. The fit cost counter measures how much of the fit engine the frame used. The engine interleaves four windows, so it adds a quarter of the number of windows in progress in each ``clk`` cycle of the frame (the count of window-cycles divided by 4), saturating at 65,535. Divided by ``count`` it gives the cycles per window that the engine needs when windows arrive back to back, which must stay at or under 550. A single window's fit takes longer than that from start to end, because it shares the engine with three others.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through ``reset_sync`` in each domain and again in each partition. ``test_mode`` bypasses every synchronizer, so in shift mode a change on either reset reaches its registers at both levels without a ``clk`` or ``ring_clk`` edge. The tester holds both resets released while it shifts. Minimum lengths: ``rst_n`` low for at least 40 ns (4 ``clk`` cycles), ``ring_rst_n`` low for at least 160 ns (4 ``ring_clk`` cycles). Both may be asserted at any time and in any order, and each clock may be running or not while its reset is asserted.

Core reset alone (``rst_n``). All core state returns to its reset value: the streams stop taking beats, results not yet sent are lost, every window's fit state is marked cold, and the core settings return to the reset values in the tables. The ring keeps shifting and keeps its holding and frozen registers, its loaded flag and its status bits. A freeze in progress is abandoned. The next frame requests a freeze as usual, so a set written before the reset is used again from the next frame on.

Ring reset alone (``ring_rst_n``). The shift registers, holding registers, loaded flag and status bits return to their reset values. Frozen registers are not reset. The core is not disturbed: a frame in progress finishes on its own settings. A freeze request that has not been answered when the ring reset arrives is cancelled, and the frame goes on without a load pulse. So is a request made while ``ring_rst_n`` is low or before the second ``clk`` edge after it rises, while the reset still holds the handshake's core end. An answer already received by the core stands, and its load pulse copies the intact frozen registers. Until the next update the loaded flag is 0, so later frames keep the core settings they have.

Both ends of the freeze handshake are reset by either reset.

The ring takes commands again from the fifth ``ring_clk`` rising edge after ``ring_rst_n`` rises (200 ns), because the ring reset is retimed once at the top and once in each partition. A host must not shift, update or capture before then. The core takes beats and results flow again once ``smp<i>_ready`` or ``res_valid`` rises, and ``smp<i>_ready`` stays 0 for at least three ``clk`` cycles after ``rst_n`` rises.

Scan and test
-------------

``scan_en`` and ``test_mode`` are 0 in functional mode. In shift mode both are 1, every clock gate passes its clock, and both clocks run at 40 ns. Chain ``k`` (0 to 3) holds ``clk`` registers and chain 4 holds ``ring_clk`` registers. At the top, chain ``k`` runs from ``scan_in[k]`` through the chains ``k`` of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in turn, each from the partition's ``scan_in[k]`` to its ``scan_out[k]``, and then through the top's own registers of that clock to ``scan_out[k]``. Every chain ends on a register that its level's reset clears. In the RTL, before the chains are stitched, ``scan_out`` is 0.

Partition ports
---------------

Every partition port is registered inside the partition, except ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n`` (each reset enters a ``reset_sync``), ``scan_en`` and ``test_mode``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - gated core clock from the top's root gate
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - released resets from the top
   * - ``ring_clk``
     - in
     - 1
     - ring clock
   * - ``smp_data``, ``smp_valid``, ``smp_ready``
     - in, in, out
     - 64, 1, 1
     - sample stream, as at the top
   * - ``nbr_out``
     - out
     - 16
     - own element 0, raw 16-bit sample, to the western neighbor
   * - ``nbr_in``
     - in
     - 16
     - eastern neighbor's element 0 (this partition's element 16)
   * - ``ctl_arm``
     - in
     - 1
     - one-cycle pulse: take the next transmit
   * - ``ctl_captured``
     - out
     - 1
     - one-cycle pulse: the transmit has been taken
   * - ``ctl_load``
     - in
     - 1
     - one-cycle pulse: frozen settings into core settings
   * - ``ctl_win_start``, ``ctl_win_index``
     - in
     - 1, 6
     - one-cycle pulse with the window number
   * - ``ctl_win_done``
     - out
     - 1
     - one-cycle pulse: the window's correlation is finished
   * - ``ring_freeze``
     - in
     - 1
     - ``ring_clk`` one-cycle pulse: holding into frozen registers
   * - ``lag_data``, ``lag_valid``, ``lag_ready``
     - out, out, in
     - 32, 1, 1
     - records
   * - ``ring_in``, ``ring_out``, ``ring_shift``, ``ring_update``
     - in, out, in, in
     - 1
     - ring segment
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 5, 5
     - scan

Registered ready. ``smp_ready`` and ``lag_ready`` cross a register on the receiving side, so both ends apply the rule to the registered copy. The partition takes a sample beat at an edge where its registered ``smp_valid`` is 1 and the ``smp_ready`` that it drove one cycle earlier was 1. The top's own view at its pins is the ordinary valid/ready rule, because the partition takes the data and valid through port registers that are exactly one cycle behind the pins. A record moves at an edge where ``lag_valid`` is 1 and the partition's registered ``lag_ready`` is 1, and the top counts a record as taken when it sees ``lag_valid`` together with the ``lag_ready`` that it drove one cycle earlier.

The ring segment of a partition registers ``ring_shift``, ``ring_update`` and ``ring_freeze``, and its first shift stage is the register of ``ring_in``. The frozen registers copy the holding registers at the ``ring_clk`` edge after the registered ``ring_freeze`` is 1. The top's own segment copies in the same edge.

Neighbor bus. ``nbr_out`` carries the raw 16-bit sample of local element 0 from the row that all four SRAMs read. Both partitions issue the same read address in the same cycle, and the neighbor's sample reaches the history 4 cycles after the address, the same as the partition's own rows. ``u_part3``'s ``nbr_in`` is 0.

Control ordering. A partition ignores ``ctl_arm`` while it is capturing, and ``ctl_win_start`` while a window is running. The top never sends them then. ``ctl_load`` is applied at once, and the top sends it only while no window is running (after the transmit is taken and before window 0). ``ctl_win_done`` of window ``w`` is sent after the peak trackers of window ``w`` have been copied for the divider, which waits if the divider still holds window ``w-1``.

Partition arithmetic
--------------------

Operands. A 16-bit sample ``x`` becomes the 8-bit operand ``a = clamp(x >> s', -128, 127)`` with ``s' = min(s, 8)``.

Windows. Window ``w`` has base row ``b = start + hop*w``. Its reference samples are rows ``b`` to ``b+31``, and with lags of -8 to +8 it reads rows ``b-8`` to ``b+39``, taken modulo 1,024. Element ``e`` (0 to 16, where 16 is ``nbr_in``) of row ``r`` gives ``a_e(r)``.

Correlation. For pair ``p`` (0 to 15, elements ``p`` and ``p+1``) and lag ``l`` (-8 to 8)::

    C[p][l] = sum over i = 0..31 of a_p(b+i) * a_(p+1)(b+i+l)

A positive lag means that element ``p+1`` sees the echo later. ``C`` fits in 21 bits signed.

Energy. ``E[e] = sum over i = 0..31 of a_e(b+i)^2`` for ``e`` = 0 to 16, unsigned, at most 2^19.

Peak. ``k`` is the lag in ``-L..L`` with the largest ``C[p][k]``, the lowest such lag on a tie. With ``c_m = C[p][k-1]``, ``c_0 = C[p][k]`` and ``c_p = C[p][k+1]``::

    num = c_m - c_p
    D   = 2*(2*c_0 - c_m - c_p)
    q   = (abs(num) * 256) // D                 (unsigned, 0 to 128)
    lag = 256*k - q   if num > 0
    lag = 256*k + q   if num < 0
    lag = 256*k       if num = 0

The weight is ``W = min(E[p], E[p+1]) >> 7`` (0 to 4,096). If ``k = -L`` or ``k = L``, or ``D <= 0``, then ``W = 0`` and ``lag = 256*k``.

Records. Each window gives 16 records in pair order, ``lag_data = {W[15:0], lag[15:0]}`` with ``lag`` signed. The record FIFO holds 16 entries. A push and a pop in one cycle both happen. When the FIFO is full the divider waits.

Top arithmetic
--------------

Profile. The top takes the 16 records of ``u_part0``, then ``u_part1``, ``u_part2`` and ``u_part3``, for window ``w``. Record ``p`` of partition ``i`` is pair ``g = 16i + p``, and pair 63 (the last of ``u_part3``) is dropped. For each pair with ``W_g = 0`` the lag is replaced: with ``lo`` the nearest lower pair of nonzero weight and ``hi`` the nearest higher one, ``tau_g = (tau_lo + tau_hi) >> 1`` when both exist, ``tau_lo`` or ``tau_hi`` when only one does, and 0 when there is none. Then::

    T_0 = 0
    T_e = T_(e-1) + tau_(e-1)             for e = 1..63
    c_w = start + hop*w + 16
    t_e = T_e - min(T_0..T_63) + 128*c_w  (1/256 sample, one way)

Element ``e`` has position ``u_e = 2e - 63`` in half pitches. Step ``e`` of the fit (``e`` = 1 to 63) uses ``t_e`` and the weight ``W_(e-1)``, and is skipped when that weight is 0. ``n`` is the number of steps not skipped.

Number format. The fit works in a 32-bit floating-point format with a sign bit, an 8-bit exponent ``E`` with bias 127 and a 23-bit fraction. ``E = 0`` is zero (results always give ``32'h0`` for zero). There are no subnormals, infinities or NaNs. ``E = 255`` is an ordinary exponent. Every operation takes the exact result and truncates it toward zero to 24 significant bits. A result below ``2^-126`` in magnitude becomes zero, and one at or above ``2^129`` saturates to the largest magnitude of its sign. The operations are:

.. list-table::
   :header-rows: 1

   * - name
     - result
   * - ``fadd(x, y)``, ``fsub(x, y)``
     - ``x + y``, ``x - y``
   * - ``fmul(x, y)``
     - ``x * y``
   * - ``frecip(x)``
     - ``1 / x``, and the largest positive value for ``x = 0``
   * - ``fsqrt(x)``
     - ``sqrt(x)``, and 0 for ``x <= 0``
   * - ``fscale(x, k)``
     - ``x * 2^k``
   * - ``itof(n)``
     - the integer ``n``
   * - ``ftou(x)``
     - ``trunc(x)`` clamped to 0 to 65,535, with ``sat`` set when it was clamped

Step. The state of window ``w`` is ``A``, ``B``, ``C`` (the fit ``t^2 = A*u^2 + B*u + C`` in (1/256 sample)^2) and the symmetric matrix ``P`` (``P00``, ``P01``, ``P02``, ``P11``, ``P12``, ``P22``). Each step computes, in this order of operands (each line is one operation on the values named, and the order of independent lines is free)::

    U   = itof(u);  U2 = itof(u*u);  Wf = itof(W);  T = itof(t)
    Y   = fmul(T, T)
    v0  = fadd(fadd(fmul(P00, U2), fmul(P01, U)), P02)
    v1  = fadd(fadd(fmul(P01, U2), fmul(P11, U)), P12)
    v2  = fadd(fadd(fmul(P02, U2), fmul(P12, U)), P22)
    s   = fadd(fadd(fmul(v0, U2), fmul(v1, U)), v2)
    d   = fadd(ONE, fmul(Wf, s))
    r   = frecip(d)
    g   = fmul(Wf, r)
    k0  = fmul(v0, g);  k1 = fmul(v1, g);  k2 = fmul(v2, g)
    h   = fadd(fadd(fmul(A, U2), fmul(B, U)), C)
    err = fsub(Y, h)
    A   = fadd(A, fmul(k0, err));  B = fadd(B, fmul(k1, err));  C = fadd(C, fmul(k2, err))
    Pij = fsub(Pij, fmul(ki, vj))      for ij = 00, 01, 02, 11, 12, 22
    J   = fadd(J, fmul(g, fmul(err, err)))
    S   = fadd(S, Wf)

``J`` and ``S`` start at zero in each window. All step values use the state before the step (``A``, ``B``, ``C`` and ``P`` are all updated from the old values).

Start of a window. A cold window starts from the nominal state for 1,540 m/s::

    R   = fmul(itof(40960*pitch), frecip(itof(24640)))
    A   = fmul(R, R);  B = 0;  Tc = itof(128*c_w);  C = fmul(Tc, Tc)
    P00 = fscale(fmul(A, A), -51);  P11 = fmul(P00, itof(15876));  P22 = fscale(fmul(C, C), -51)
    P01 = P02 = P12 = 0

The scale of 2^-51 on the cold covariance keeps ``P`` positive definite through the first steps in this format, where the full prior variance loses it at the second step (the figures are in the model's notes). A warm window starts from its stored state with ``Pij = fadd(Pij, fscale(Pij, -m))``. Every window is cold after a core reset, and all are made cold by a load pulse that changes ``start``, ``hop``, ``count`` or ``pitch``.

End of a window. If ``n < 16`` the window's stored state is left as it was before the window (without the widening), a cold window stays cold, and the results below are computed from that state with quality 0. Otherwise the new state is stored. Then::

    V    = fmul(itof(40960*pitch), frecip(fsqrt(A)))           (1/16 m/s)
    Z2   = fsub(C, fmul(fmul(B, B), frecip(fscale(A, 2))))
    Zt   = fsqrt(Z2)                                            (1/256 sample)
    avg  = ftou(V)
    zero = ftou(fscale(Zt, -4))

For window 0 the local speed equals ``avg``. For a later window, with ``Vp`` and ``Ztp`` the ``V`` and ``Zt`` of window ``w-1`` of the same frame::

    num  = fsub(fmul(fmul(V, V), Zt), fmul(fmul(Vp, Vp), Ztp))
    den  = fsub(Zt, Ztp)
    loc  = ftou(fsqrt(fmul(num, frecip(den))))

The local speed is 0 when ``den <= 0`` or ``num < 0``. The quality is::

    qual = ftou(fmul(itof(65535), frecip(fadd(ONE, fmul(J, frecip(fmul(S, fscale(C, 8))))))))

The quality is 0 when ``n < 16``, ``A <= 0``, ``C <= 0``, ``Z2 <= 0``, ``den <= 0`` or ``num < 0`` (windows after the first), or when any ``ftou`` above or the quality's own ``ftou`` saturated. ``avg`` is 65,535 when ``A <= 0``.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - ``u_mem0`` to ``u_mem3``
     - capture write, window read
     - never together: reads start after the transmit is taken
   * - record FIFO
     - divider push, top pop
     - both happen, the count is unchanged
   * - window sequencer
     - ``ctl_win_start`` during a window
     - ignored, never sent by the top
   * - result buffer
     - fit write, stream read
     - both happen in one cycle
   * - ``u_mem_res``, ``u_mem_fit``
     - profile, fit and stream accesses
     - order free, seen only in timing
   * - frozen registers
     - freeze copy and ``ring_update`` at one edge
     - the frozen register takes the old holding value
   * - ring segment
     - ``ring_shift`` and ``ring_update`` together
     - capture
