Siberut-SOS fit engine
======================

The top's datapath (``top_datapath``) turns the 64 lag records of each window into one result word. The profile unit drains the records, builds the window's arrival-time profile and writes it into a profile slot of ``u_mem_res``. The fit engine runs the 63 recursive least-squares steps of up to four windows at once on one set of pipelined float units. When a window's last step is done, its state goes back to ``u_mem_fit`` and its final A, B, C and J go to the end-of-window unit, which works out the speeds, the zero-offset time and the quality in window order and writes the result into the result buffer. The arithmetic is the one given in *Siberut-SOS interface*, section Top arithmetic, and every result matches the model bit for bit.

Units
-----

Every float unit gives the exact result truncated to 24 significant bits, as the interface defines it. The units of the engine are:

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - latency (cycles)
     - use per step
   * - narrow multiplier, 24 x 12 bits (``fp_mul``)
     - 1
     - 1
     - 7 products by U^2 or Wf
   * - narrow multiplier, 24 x 6 bits
     - 1
     - 1
     - 5 products by U
   * - full multiplier, 24 x 24 bits
     - 2
     - 2
     - 14
   * - adder (``fp_add``)
     - 4
     - 2
     - 22, and one spare slot lent to the end-of-window unit
   * - reciprocal (``fp_recip``), two radix-4 quotient digits a cycle
     - 1
     - 6
     - 1
   * - integer squarer (``fp_square``) for Y = T^2
     - 1
     - 2
     - 1

U, U^2 and Wf are integers below 2^13, so their products need only the top bits of one mantissa. The reciprocal is a restoring division of 1 by the mantissa D. Each radix-4 digit compares four times the remainder with D, 2D and 3D at once and keeps the largest difference that is not negative, so a cycle holds two carry chains in a row and gives the same quotient bits as four binary steps. 3D is formed when the operand arrives and held with D. Only two quotient decisions then lie on one path. Each of them reaches all 25 remainder bits, and placement buffers it heavily. S is never summed in float: every partial sum of the weights is an integer below 2^18, so ``fadd`` is exact there and the profile unit gives S as an integer.

Step schedule
-------------

One step is a fixed template of 50 operations, issued at offsets 1 to 30 of the step. Its longest chain is the recursion through the covariance, and it sets the engine's shape::

    offset  1   P00*U2, P01*U                       narrow multipliers
            4   v0 = (P00*U2 + P01*U) + P02          (v1 at 5, v2 at 6)
            6   v0*U2, then v1*U at 7
           10   s = (v0*U2 + v1*U) + v2
           12   Wf*s
           13   d = 1 + Wf*s
           15   r = frecip(d)                        6 cycles
           21   g = Wf*r
           22   k0 = v0*g, k1 = v1*g                 (k2 at 23)
           24   k0*v0, k0*v1
           26   P00 - k0*v0, P01 - k0*v1             new P00 and P01 readable at 29

The next step of the same window reads P00 at offset 1 + 28 = 29, so the chain closes in exactly 28 cycles. The other work hangs off this chain: h = (A*U^2 + B*U) + C from offset 11, Y from the squarer at 19, err at 21, the products with err and g*err^2 at 27 and 28, and the sums into A, B, C and J at 29 and 30.

Each unit serves one operation in each of the 7 phases of a cycle count modulo 7. The table shows how full the units are:

.. list-table::
   :header-rows: 1

   * - unit
     - operations in 7 phases
   * - full multipliers
     - 7 and 7
   * - 24 x 12 multiplier
     - 7
   * - 24 x 6 multiplier
     - 5
   * - adders
     - 7, 5, 5 and 5 (one of adder 1's free phases is lent to the end-of-window unit)
   * - reciprocal
     - 1, busy for 6 of the 7 cycles

Interleaving
------------

The template repeats every 28 cycles for one window, and the units are free in all but one phase per operation, so four windows share them. We call them contexts 0 to 3. A new turn starts every 7 cycles, in context order, and each context's turn lasts 28 cycles, so an operation at offset o of a turn runs in phase o mod 7 for the context whose turn began floor(o/7) slots earlier. A context's own registers hold its state (A, B, C, J and the six P entries) and its long-lived step values (v0 to v2 and the element of the step). Every other value is used within 7 cycles of being made and waits in a unit's output register or in one of eight shared hold registers. Each state register has one read port, which serves one context in each cycle, and no two reads of one register fall in the same phase. The read ports of P, A, B, C, J and v0 to v2 are registers. Each one loads in the cycle before its read, from the context's value after that cycle's write, so a value written in one cycle can still be read in the next (P00 at offset 29, for example) and every unit takes its operands from flip-flops rather than through a context multiplexer.

A turn is one of three kinds:

.. list-table::
   :header-rows: 1

   * - turn
     - what it does
   * - step
     - one fit step, with the step's element read from the profile slot at offset 1
   * - switch
     - stores the finished window (offsets 3 to 9), hands its A, B, C and J to the end-of-window unit (offsets 6 and 8), and loads the next window (offsets 20 to 26)
   * - idle
     - nothing is written

A warm load reads the window's words and runs them through the step's covariance products and differences as P * -2^-m, which gives ``fadd(P, fscale(P, -m))``. A cold load writes the nominal A and P00 and P11 from the end-of-window unit's constants, squares Tc = 128 c_w on the squarer for C, and forms P22 = ``fscale(fmul(C, C), -51)`` as the one covariance product of the load. Only one switch runs at a time, because the fit memory accesses of two overlapping switches would collide. A window with fewer than 16 weighted lags runs its steps with every weight 0, which leaves A, B, C and J as they were, and it is not stored.

``u_mem_fit`` holds 5 words for window w at word 5w:

.. list-table::
   :header-rows: 1

   * - word
     - bits 63:32
     - bits 31:0
   * - 5w
     - P01
     - P00
   * - 5w + 1
     - P11
     - P02
   * - 5w + 2
     - P22
     - P12
   * - 5w + 3
     - B
     - A
   * - 5w + 4
     - 0
     - C

Cycles per window
-----------------

A window takes one load turn and 63 step turns of its context. With four contexts the engine therefore finishes four windows every 64 x 28 cycles, which is 448 cycles per window when windows wait for it. The profile of the next window can start only when a context releases its slot after the last element read, and draining 64 records takes about 70 cycles, so the load usually comes two turns after the store, and windows then leave the engine about every 462 cycles. A window alone takes 2,157 cycles from its load to its written result, of which 1,792 are its 64 turns and about 350 are the end-of-window work.

``fit_windows`` gives the number of contexts that hold a window, from its load to its hand-off, and the fit cost counter of *Siberut-SOS interface*, section Settings ring, adds a quarter of it in each cycle. Divided by the window count this is the engine's cycles per window, whatever the windows' arrival rate. ``fit_busy`` is 1 while at least one window is between its load and its written result, so it reads the window interval whenever windows arrive less than 2,157 cycles apart. These are the per-window figures of a bench run of ``top_datapath`` alone (six frames of 48 windows, records offered after the window's correlation time and 20 cycles a record):

.. list-table::
   :header-rows: 1

   * - window interval (cycles)
     - fit cost per window
     - cycles with ``fit_busy`` per window
   * - records waiting
     - 462
     - 494
   * - 570 (16 lanes)
     - 448
     - 602
   * - 760 (12 lanes)
     - 448
     - 788
   * - 1,115 (8 lanes)
     - 448
     - 1,135

With records waiting the cost is above 448 because at the start of a frame four windows finish within a few turns and wait for the end-of-window unit.

Profile
-------

The profile unit takes the 16 records of ``u_part0`` for a window, then those of ``u_part1``, ``u_part2`` and ``u_part3``, through a four-entry FIFO, and drops pair 63. ``lag_ready`` is raised only when the FIFO and the partition's count of 16 leave room for every record that the two cycles of registered ready can still bring. A weighted lag adds its element at once. A weight-0 lag only counts into a zero run, and the next weighted lag closes the run: the unit first writes the run's elements with the substituted lag (the mean of the two neighbors, or the first weighted lag for leading zeros), then the weighted one. Trailing zeros take the last weighted lag, or 0 when there is none. The unit keeps min T, the count n of weighted lags and their sum S.

A profile slot of 32 words starts at word 128 + 32s of ``u_mem_res``. Element 2j is in bits 31:0 and element 2j+1 in bits 63:32 of word j, each as {W[12:0], T[18:0]}, with T the signed cumulative profile before anchoring and W the weight of the pair that gives the element's step (0 for element 0). The fit adds the anchor 128 c_w - min T as it reads each element.

A window takes a slot when its first record arrives, so a slot is not held while the window is still being correlated. ``prof_room`` is 1 while fewer than two issued windows are still waiting for a slot. Their records then wait in the partitions' FIFOs, and the partitions hold back ``ctl_win_done`` if the FIFOs fill.

End of window
-------------

The end-of-window unit runs a fixed program of 21 operations on a serial float unit (multiply at 2 bits a cycle, reciprocal and square root at 1 bit a cycle) and on adder 1's spare phase. The local speed's five operations are left out for window 0 of a frame. It keeps V^2 Zt and Zt of the previous window for the local speed. A window takes about 350 cycles here, well under the engine's interval. Before the first cold load after a reset or a change of pitch, the same unit works out R, A, P00 and P11 of the cold state, which depend on the pitch alone.

Results
-------

Results of frame parity p go to words 48p + w of ``u_mem_res``, and each frame's count is taken at ``frame_start``. The stream reads them in window order with one read in flight, which sends one result every 5 cycles when ``res_ready`` is held at 1. ``frame_done`` pulses when the last result of a frame is written, and ``res_frame_room`` is 1 while fewer than two frames are being produced or wait to be sent. The fit's element reads take ``u_mem_res`` in their own cycle, and result writes, stream reads and profile writes share the others in that order.

Size
----

A synthesis of ``top_datapath`` alone (slow corner, 9.708 ns, registers kept one to one, without layout) gives these cells:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - float units of the engine
     - 15,100
   * - engine contexts, read ports, operand selection and hold registers
     - 13,200
   * - end-of-window unit with its serial unit
     - 5,400
   * - profile
     - 2,400
   * - turn control, result buffer and memory order
     - 2,800
   * - total, 5,300 of them flip-flops
     - 38,800

Most of it is fixed by the pace of 550 cycles per window. A step has 26 products, a square and 22 sums, so the engine needs about four multipliers and three to four adders, and a recursion of 28 cycles needs four windows in flight to keep them busy. The engine's flip-flops have no clock gates, because the datapath has no test enable for them.
