Siberut-SOS reference model
===========================

The model in ``model/`` computes every value that Siberut-SOS shows at its ports, bit for bit, from the sample streams and the settings of each frame. It follows *Siberut-SOS interface*, sections Partition arithmetic and Top arithmetic, with the one change to the cold start given below. The testbench compares the RTL's result words with the model's, and the cases under ``tests/cases/`` are written by the model. It needs Python 3 and numpy.

What it computes
----------------

For each partition and window, ``sos_model.py`` turns the 8-bit operands into the 17 x 17 correlations and 17 energies, picks the peak, interpolates it and gives the 16 records ``(W, lag)``. The top side joins the 63 records of a window, replaces the lags of weight 0, builds the arrival-time profile and runs the 63 fit steps in the 32-bit truncating format of ``fp32.py``. It then packs average speed, local speed, zero-offset time and quality into the result word.

``run_frames`` (or the ``Core`` class) plays a sequence of frames from a core reset. It keeps the fit state of all 48 windows between frames, starts every window cold at the first frame and after a load that changes start, hop, count or pitch, widens the covariance at a warm start, and leaves the state alone in a window with fewer than 16 weighted lags (``MIN_WEIGHTED_LAGS``). Release 1.1 used 3, and ``run_frames`` and ``Core`` still run that rule with ``min_lags=MIN_WEIGHTED_LAGS_RELEASE_1_1``, as does the command line with ``--min-lags 3``. The settings of a frame are the set in force for that frame, so a refused freeze is modelled by repeating the previous set.

Every float operation is computed exactly on Python integers and then truncated, so no host floating point takes part. ``fp32.py`` holds the operations on 32-bit words (``fadd``, ``fsub``, ``fmul``, ``frecip``, ``fsqrt``, ``fscale``, ``itof``, ``ftou``).

To see what the model does on a case, for example while debugging the RTL::

    python3 model/sos_model.py tests/cases/step            # results of every frame
    python3 model/sos_model.py tests/cases/step --records  # and every record word
    python3 model/sos_model.py tests/cases/step --check    # compare with res_<f>.hex

Readings of the text
--------------------

A few points are open in the interface text. The model reads them as follows, and the RTL must do the same.

* A cold window with fewer than 16 weighted lags stays cold, and its results are computed from the nominal cold state (``A = R*R``, ``B = 0``, ``C = Tc*Tc``). An all-zero transmit right after reset therefore reports an average speed of 1,540.00 m/s, a local speed of 1,540.00 m/s or one unit (1/16 m/s) less from the truncation of its operations, a zero-offset time of half the window centre and quality 0.
* The rule that quality is 0 when any ``ftou`` saturated includes the quality's own ``ftou``.
* The branch ``D <= 0`` of the peak can never be taken. An interior peak has ``c_0 > c_m`` (the lowest lag wins a tie) and ``c_0 >= c_p``, so ``D >= 2*(c_0 - c_m) > 0``. It is harmless, and a flat correlation ends at ``k = -L`` instead.

Cold start of the fit
---------------------

With the cold covariance as first written (``P00 = fmul(A, A)``, ``P22 = fmul(C, C)``), the fit loses positive definiteness in the first steps of every window. A weight of a few hundred makes one step's information about ``A``, ``B`` and ``C`` about 10^20 times that of the prior, so after two steps the covariance holds eigenvalues 10^20 apart and ``Pij - ki*vj`` is pure cancellation. The same start fails in float64 too, so this is not a question of the 24-bit format.

We therefore scale the two diagonal terms of the cold covariance by 2^-51. In *Siberut-SOS interface*, section Top arithmetic, Start of a window, the line::

    P00 = fmul(A, A);  P11 = fmul(P00, itof(15876));  P22 = fmul(C, C)

becomes::

    P00 = fscale(fmul(A, A), -51);  P11 = fmul(P00, itof(15876));  P22 = fscale(fmul(C, C), -51)

``P11`` takes the scale through ``P00``. Both ``fscale`` calls are exact for every legal setting. Nothing else in the arithmetic changes.

The scale was chosen on nine media (1,480, 1,540 and 1,650 m/s, three seeds each, default settings, cold start, 432 windows). For each window we compared the model's speed with the exact rational solution of the same regularized least-squares problem (the arithmetic error) and with exact weighted least squares without a prior (the total error). A smaller scale keeps the arithmetic exact but lets the 1,540 m/s prior pull the estimate.

.. list-table::
   :header-rows: 1

   * - cold ``P00``, ``P22`` scale
     - arithmetic error, rms / max
     - against least squares, rms / max
     - windows off by more than 1 %
   * - 1 (first text)
     - 4.7 % / 67 %
     - 4.7 % / 67 %
     - 102
   * - 2^-44
     - 3.5 % / 60 %
     - 3.5 % / 60 %
     -
   * - 2^-48
     - 0.21 % / 2.8 %
     - 0.21 % / 2.8 %
     -
   * - 2^-51
     - 0.029 % / 0.45 %
     - 0.095 % / 1.08 %
     - 2
   * - 2^-56
     - 0.002 % / 0.04 %
     - 1.1 % / 13 %
     -

In the committed ``uniform`` case the first text loses positive definiteness in all 48 windows (at step 2 in the median). With 2^-51 none of the 65,000 fit steps of all nine committed cases, warm starts included, leaves a leading minor of ``P`` at zero or below.

Synthetic media
---------------

``tests/gen_cases.py`` models a plane-wave transmit at normal incidence into horizontal layers. The echo of a point scatterer at depth ``z`` and lateral position ``x0`` reaches element ``e`` (at ``x = (e - 31.5) * 300 um``) at ``z/c + sqrt(z^2 + (x - x0)^2)/c``, with straight rays through the layers. The scatterers form a column along the array axis, one every 0.06 mm to 0.18 mm down to 45 mm, within 0.1 mm of the axis and with Gaussian amplitudes. The pulse is a 5 MHz cosine under a Gaussian envelope of 70 ns standard deviation, sampled at 20 MHz. Samples are scaled by 9,000, get Gaussian noise of 40 and are rounded to 16 bits, so that with the default operand shift of 8 the operands have an rms of about 22 and peaks near full scale without clipping. Each case has a fixed seed.

The fit itself reads a uniform medium low, and this is the estimator and not the arithmetic. A window sees the same 32 samples at every element, so each element measures the moveout of whichever scatterer arrives at the window time, not that of the one at the apex. For a column on the axis the measured profile is ``T/2 + T * ln(1 + x^2 / (c*T)^2)`` against the apex hyperbola ``sqrt((c*T/2)^2 + x^2) / c`` (``T`` the two-way window time). The two agree to second order in ``x``, and the extra fourth-order term raises the curvature. Parabolic interpolation at four samples per period adds about -0.6 % in windows 30 to 47, and only -0.1 % with a 2.5 MHz pulse.

.. list-table::
   :header-rows: 1

   * - window
     - 6
     - 10
     - 19
     - 30
     - 47
   * - predicted from the geometry, exact lags
     - -7.2 %
     - -4.5 %
     - -1.8 %
     - -0.8 %
     - -0.4 %
   * - median of the model over the nine media
     - -7.2 %
     - -4.7 %
     - -1.8 %
     - -0.7 %
     - -0.5 %

Over the nine media the model is within 1.03 % of the true speed in the median and within 1.67 % at the 90th percentile in windows 24 to 47. In 2 % to 7 % of windows 16 to 47, depending on the seed, one element picks a neighboring cycle of the correlation, which shifts every later element of the profile. The design flags most of these windows with quality 0 through the local speed of that window or the next.

Tolerances
----------

The cases are checked against the figures below, which ``tests/test_model.py`` enforces. A window counts when its quality is above 0, and at least two thirds of the windows of each frame must count. Windows whose centre is below sample 64 (windows 0 and 1 at default settings) are not checked, because only 17 to 32 of the 63 lags carry weight there.

.. list-table::
   :header-rows: 1

   * - window centre (samples)
     - tolerance on the average speed
     - worst in ``uniform``
   * - 64 to 343
     - 12 %
     - 9.0 %
   * - 344 to 503
     - 4 %
     - 2.5 %
   * - 504 and above
     - 2.5 %
     - 1.4 %

The ``step`` case runs two frames at 1,540 m/s and four at 1,480 m/s with fit memory 0, and each window is compared with a cold start on the 1,480 m/s transmit. The step counts as settled when every window is within 2 % of 1,480 m/s of that reference and the median within 0.5 %. This holds from frame 4, the third frame after the step.

.. list-table::
   :header-rows: 1

   * - frame
     - 2
     - 3
     - 4
     - 5
   * - median deviation
     - 1.73 %
     - 0.80 %
     - 0.39 %
     - 0.20 %
   * - largest deviation
     - 4.08 %
     - 2.82 %
     - 1.79 %
     - 1.04 %

Case files
----------

Each folder ``tests/cases/<case>/`` holds the files below, all in hex with one value a line, and ``tests/cases/README.rst`` lists what each case tests. Frames run in sequence from a core reset, so every window is cold in frame 0, and the same transmit can serve several frames.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``settings.hex``
     - 7 lines a frame: start, hop, count, lag limit, pitch, fit memory and operand shift in force for that frame
   * - ``frames.hex``
     - the transmit number ``x`` used by each frame
   * - ``smp_<x>_<i>.hex``
     - stream ``i`` (0 to 3) of transmit ``x``: 4,096 beats of 16 digits, beat ``n`` at sample time ``n // 4`` with local elements ``4k`` to ``4k+3`` (``k = n % 4``), element ``4k+j`` in bits ``16j+15:16j``
   * - ``res_<f>.hex``
     - the ``count`` result words of frame ``f``

Regenerating and testing
------------------------

``python3 tests/gen_cases.py`` rewrites every case in about 7 s, and ``python3 tests/gen_cases.py --out DIR uniform`` writes one case elsewhere. A change to the model or to the generator must be followed by a new generation and a commit of the cases, because a test compares the committed folders with a fresh generation.

``python3 -m pytest tests/test_model.py`` takes about 20 s. Each test was seen to fail once on the change listed, which was then taken back.

.. list-table::
   :header-rows: 1

   * - test
     - deliberate change
   * - ``test_add_sub_mul_against_exact``
     - round to nearest instead of truncating
   * - ``test_recip_sqrt_bracket_exact_result``
     - square root one unit too large
   * - ``test_scale_itof_ftou``
     - ``ftou`` of a negative value without ``sat``
   * - ``test_zero_is_canonical``
     - a flushed negative result as ``32'h80000000``
   * - ``test_uniform_speed_in_every_window``
     - cold covariance of the first text (window 24 reads 1,781.5 m/s)
   * - ``test_step_settles``
     - no widening at a warm start (3.97 % off at frame 4)
   * - ``test_dead_element_substituted``
     - lags of weight 0 summed as they are
   * - ``test_flat_pair_at_lag_limit``
     - the highest lag wins a tie
   * - ``test_all_zero_keeps_state``
     - the state stored after a window with no weighted lag
   * - ``test_fit_needs_sixteen_weighted_lags``
     - quality kept at 3 to 15 weighted lags (the quality rule of release 1.1)
   * - ``test_sparse_windows_keep_state``
     - the state stored after a window with 3 to 15 weighted lags (the storing rule of release 1.1)
   * - ``test_sparse_windows_fitted_in_release_1_1``
     - ``run_frames`` ignoring ``min_lags``
   * - ``test_inversion_saturates``
     - quality kept when the radicand is negative
   * - ``test_fast_layer_saturates``
     - quality kept when the local speed saturates
   * - ``test_settings_change_cold_starts``
     - no cold start when the start changes
   * - ``test_short_count``
     - count 13 in the first frame of ``settings.hex``
   * - ``test_results_match_model``
     - one bit of a committed result word flipped
   * - ``test_cases_match_generator``
     - noise 41 instead of 40 in the generator
