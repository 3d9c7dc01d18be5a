Both levels: view stamps and the views' parasitics inside make signoff
======================================================================

In ``make signoff`` every text view named its commit with ``dirty`` added, although no design file differed from that commit. The same step also ran its own sign-off extraction of both levels, a second time after the two sign-off runs had made it.

Cause
-----

The views took ``dirty`` from ``git status --porcelain`` over the whole checkout. ``signoff run --record`` rewrites runs/signoff.csv, and both sign-off runs end before the views start, so the record file alone made every view dirty. The extraction ran because ``make views`` always called ``signoff run ... --only parasitics``, whether or not a sign-off run of the same layout had just written those files to build/signoff/NAME/parasitics.

Fix
---

``flow/views.mk`` now asks git only about the design files: rtl, sdc, flow, scripts, tools, designs, the Makefile, every .mk file and signoff/\*.toml. Run records, documents and the README no longer count. ``make signoff`` passes ``VIEW_PART_PARASITICS`` and ``VIEW_TOP_PARASITICS`` with the parasitics folders of its sign-off runs, as it passes the folders to flat timing and power. With them set, the views read those SPEF files, hash them into the views' stamp and fail on a missing one (``make views-parasitics-bad``). ``make views`` on its own still runs the extraction.

Runs
----

Every run here is on the layouts of release 1.0, built at 4 threads, with both levels' final DEF unchanged throughout. The views were made at commit 5d30500. Both levels were first signed off without ``--record`` into build/signoff/NAME with ``-j 4``, the partition from the checkout at 195f624 and the top at 5d30500, whose RTL, constraints and sign-off configurations are the same (part_signoff_7, top_signoff_7)::

    SIGNOFF PASS sos_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sos_top: 31 passed; not applicable: frozen, rebuilt, faults

Three ``make THREADS=4 views`` runs followed, in this order:

#. alone, with its own extraction, and only an untracked run record in the checkout (the clean case)
#. with ``VIEW_PART_PARASITICS`` and ``VIEW_TOP_PARASITICS`` naming the two sign-off folders
#. the same, with one comment line added to sdc/sos_part.sdc (the edited case), which was restored afterwards

The old rule would have stamped the first run dirty because of the untracked record. The first line of the views was:

=====================  ==========================================  =====================================================
case                   ``git status --porcelain``                  first line of ``sos_part_func.sdc``
=====================  ==========================================  =====================================================
clean                  ``?? runs/view_stamps.rst``                 ``... mode func, made from commit 5d30500238...``
constraint edited      ``M sdc/sos_part.sdc`` and the line above   ``... mode func, made from commit 5d30500238... dirty``
=====================  ==========================================  =====================================================

In the edited case every text view of both levels was stamped dirty, since the top's views are made from the same checkout.

The first run's own extraction matched the sign-off runs' files in all six SPEF files except for the ``*DATE`` line (``diff`` with line 3 left out):

========  ======================  ===================================
level     SPEF files              views' own extraction, sign-off's
========  ======================  ===================================
sos_part  slow, typ, fast, 44 MB  same apart from ``*DATE``
sos_top   slow, typ, fast, 64 MB  same apart from ``*DATE``
========  ======================  ===================================

The second run ran no extraction. Its 24 view files were compared with the first run's by their SHA-256. The Liberty models, LEF abstracts, netlists and SDC files of both levels were byte-identical, and the six SPEF views differed only in the ``*DATE`` line. The two GDS files differed too. The first run's GDS had been overwritten by then, so a fresh stream of the partition's DEF was compared with the views' GDS instead, and every byte that differed lay in the date fields of the library and cell headers, which the stream writes at each run.

==============================  ===========  =========================
``make THREADS=4 views``        extraction   time on the shared machine
==============================  ===========  =========================
alone                           its own      4 min 43 s
with the sign-off folders       reused       1 min 54 s
==============================  ===========  =========================

Release 1.1
-----------

In the ``make signoff`` run of release 1.1 (``runs/release_1_1.rst``), ``--record`` rewrote ``runs/signoff.csv`` before the views step, and every view still named commit 0e418ef without ``dirty``. The views took their SPEF from the two sign-off runs' parasitics folders, and the step took 123 s. In the release run at commit c6883af the same held: every view names c6883af without ``dirty``, and the step took 115 s.

Not run
-------

Before release 1.1 ``make signoff`` was not run whole, and neither were its ``signoff-part`` and ``signoff-top`` steps, since ``--record`` would have rewritten runs/signoff.csv. The variables were passed to ``make views`` in its environment, as the ``signoff`` target passes them, and not through scripts/run_ci.sh.
