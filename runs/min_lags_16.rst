Fit: at least 16 weighted lags per window
==========================================

A window is now fitted only when at least 16 of its 63 lags carry weight. Release 1.1 fitted any window with 3 or more. A window below the limit is handled as a window below 3 was before: no step is applied, its stored fit state stays as it was before the window (a cold window stays cold), and its results come from that state with quality 0. Nothing else in the arithmetic changes.

Why the RTL changes after the freeze
------------------------------------

The quality word is meant to rank windows, but a sparse window gets the best quality of all. With few weighted lags the three-parameter fit has little residual left to measure, so the weighted residual ``J`` stays small and the quality is high. At 3 lags and noise of +-50 the median below is over 100 times that of a full window. A window that lost most of its elements, for example to silent elements, is the least trustworthy one and was reported as the most. This is a fault of the function and not of the layout, so it goes into the frozen design as an RTL change. ``rtl/`` stays at release 1.1, and the one-line change in ``rtl/top/top_profile.sv`` (``win_few <= weighted < 6'd16``, was ``6'd3``) is applied to a copy as a patch under ``eco/``. The limit fits the 6-bit count of weighted lags, so no other line moves.

We ran the model with the old rule on cold window 0 at the reset settings (pitch 300 um, window centre 24 samples). The arrival times are ``trunc(sqrt(R^2 u_e^2 + (128 c_0)^2))`` for 1,500 m/s (``R = 512``, ``128 c_0 = 3,072``) plus uniform integer noise, and ``k`` pairs drawn at random carry weight 1,000. Each cell gives the median and the largest quality of 20 draws::

    python3 tests/sparse_quality.py                 # release 1.1 rule, seed 16
    python3 tests/sparse_quality.py --min-lags 16   # new rule: quality 0 for k = 3, 4 and 8

.. list-table:: Quality of cold window 0, median / largest of 20 draws, release 1.1 rule
   :header-rows: 1

   * - weighted lags ``k``
     - noise +-50
     - noise +-200
   * - 3
     - 20,288 / 41,025
     - 2,920 / 58,395
   * - 4
     - 1,266 / 35,824
     - 45 / 2,203
   * - 8
     - 325 / 934
     - 14 / 388
   * - 16
     - 187 / 756
     - 11 / 26
   * - 63
     - 147 / 189
     - 9 / 12

The figures at 3 and 4 lags depend strongly on the draw of pairs and noise. Over seeds 1 to 5 (``--seed``) the median at 3 lags and noise +-50 ranged from 15,901 to 31,128 and at 4 lags from 1,257 to 2,393. From 16 lags on the median stays within 1.4 times that of a full window (165 to 187 against 133 to 149 over the six seeds). The largest of 20 draws at 16 lags is less steady: 367 to 1,092 against 168 to 189 for a full window, so 2 to 6 times.

Specification and model
-----------------------

*Siberut-SOS interface*, section Top arithmetic, now reads ``n < 16`` at the end of a window and in the quality rule, and the specification, the fit engine's description and the model's notes say 16 where they said three. In ``model/sos_model.py`` the limit is ``MIN_WEIGHTED_LAGS`` (16), used for both the stored state and the quality. ``Core``, ``run_frames`` and ``window_result`` take ``min_lags``, so the release 1.1 rule (``MIN_WEIGHTED_LAGS_RELEASE_1_1``, 3) can still be run, and ``model/sos_model.py CASE --min-lags 3`` prints its results. ``make model-tests`` passes with 27 tests, three of them new.

Every generated case was written again with ``tests/gen_cases.py`` and ``tests/gen_bench_cases.py``. No existing result file changed, because no window of the committed cases has 1 to 15 weighted lags. Their windows hold 0 lags (``all_zero``) or 17 and more. The fewest are in window 0 at the reset settings, with 17 to 21. The only other change is the ``all_zero`` line of ``tests/cases/README.rst``, whose text names the limit.

The sparse case
---------------

``tests/cases/sparse`` runs four frames of 14 windows at start 200 and hop 48, so that no two windows share a row even at lag 8. In each window that should be sparse, every element outside a run of ``k + 1`` adjacent elements is set to 0 over the rows that the window reads, which gives ``k`` weighted lags. The generator checks the count of every window from the model's records and fails on a miss, and it also checks that every window below 16 gives a different result word under the release 1.1 rule.

.. list-table::
   :header-rows: 1

   * - frame
     - settings
     - windows below 16 weighted lags
     - shows
   * - 0
     - start 200, hop 48, count 14
     - 3, 5, 7, ... 15 lags (even windows), cold
     - a cold window stays cold
   * - 1
     - same
     - 4, 6, ... 14 lags (odd windows), warm; window 13 has exactly 16
     - the state fitted in frame 0 is kept; 16 is fitted
   * - 2
     - fit memory 2 (a load that keeps the state)
     - 3, 5, 7, ... 15 lags (even windows), warm
     - window 12 (15 lags) follows the load and keeps the state fitted in frame 1
   * - 3
     - pitch 310 (a load that clears the state)
     - 4 to 14 lags (odd windows), cold; window 13 has exactly 16
     - windows below 16 stay cold after the load

The testbench runs it as the third case of ``+test=case_settings``, after ``settings_change`` and ``short_count`` and a core reset, and compares every result word with the model, as the other model-case runs do. It has no run of its own because the sign-off command allows twelve bench runs and the bench already has twelve.

Bench runs
----------

The case was first run alone, as a run ``+test=case_sparse`` of a trial bench, with a configuration of its own that includes ``signoff/sos_top.limits.toml``, names the three macros and points at a copy of ``designs/sos_top.json`` with that run alone and, for the patched runs, the patched copy of ``top_profile.sv`` in place of ``rtl/top/top_profile.sv``. The command was ``signoff run CONFIG --only lock,design,bench --out DIR -j 4`` (signoff 1.6d, Verilator 5.046), on top of commit 424ff9c.

On release 1.1's RTL the run fails with 53 errors. The first lines of its log::

    BENCH FAIL at 81790.0 ns (sparse frame 2): frame result 0 window 0: expected 000006c060406040 (sparse frame 0), seen 00000000cb7acb7a
    BENCH FAIL at 92866.8 ns (sparse frame 2): frame result 0 window 1: expected 02f0083b4e435d45 (sparse frame 0), seen 02f0083b5d455d45
    BENCH FAIL at 104351.4 ns (sparse frame 2): frame result 0 window 2: expected 000009c06f016040 (sparse frame 0), seen 63a60ad858355c13
    ...
    BENCH FAIL: 53 errors in run case_sparse

Window 0 holds 3 weighted lags. The old RTL fits it to 3,255.6 m/s (``cb7a``) where the new rule keeps the cold 1,540 m/s (``6040``). Window 1 is a full window whose local speed differs because window 0 did. All 40 words that the log prints equal the model's words under the release 1.1 rule.

The committed bench, with the case in ``+test=case_settings``, was then run on ``rtl/`` as it stands (release 1.1) with ``signoff run signoff/sos_top.toml --only lock,design,bench -j 4``. Every other run passed, and ``case_settings`` failed at the same first word::

    FAIL  bench        15 of 16 items passed, 25 s
            fail run/test=case_settings: BENCH FAIL at 2718152.7 ns (sparse frame 2): frame result 6 window 0:
            expected 000006c060406040 (sparse frame 0), seen 00000000cb7acb7a, after: case sparse: 4 frames

On the patched RTL, in the sign-off configuration of release 1.2 (``signoff/sos_top_min_lags_16.toml``), every run passed (``PASS bench 16 of 16 items``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
     - simulated
     - processor time
   * - ``case_sparse`` (trial bench)
     - release 1.1
     - BENCH FAIL, 53 errors
     - 828 us
     - 0.89 s
   * - ``case_sparse`` (trial bench)
     - patched copy
     - BENCH PASS
     - 828 us
     - 1.01 s
   * - ``case_settings`` with the sparse case
     - release 1.1
     - BENCH FAIL
     -
     -
   * - the twelve runs of the bench
     - patched copy
     - BENCH PASS in every run
     -
     - 27.3 s (``rtl_simulation_s`` of the trial, load average about 5)

The workload's figures on the patched copy are those of release 1.1 (``window_cycles`` 1,117, ``frame_cycles`` 58,903, ``fit_window_cycles`` 448).

Open
----

* The limit counts lags and not where they lie. In frame 3 of the case, window 13 has 16 adjacent weighted lags (elements 4 to 20), is fitted cold and reports quality 22,746, about ten times its full neighbors. The random draws of the table above spread their lags over the array and do not show this.
* Window 0 at the reset settings carries 17 to 21 weighted lags in the committed cases, just above the limit. A few silent elements can put it below the limit, and it will then report quality 0.
