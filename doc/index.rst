Siberut-SOS documents
=====================

Siberut-SOS is the speed-of-sound estimator of a point-of-care ultrasound ASIC in IHP SG13G2, built as a top level with four correlator partitions. Its documents are:

* `Specification <spec.rst>`_: architecture, floorplan, clocking, budgets, test and sign-off.
* `Interface <interface.rst>`_: ports, settings ring, resets and arithmetic, bit for bit. It governs where another document differs.
* `Integration notes <integration.rst>`_: outline, pins, supply taps, clocks, resets, port budgets, scan and the measured figures, for the chip.
* `Design review <design_review.rst>`_: the findings on the plan and later architecture changes, with their fixes and tests.
* `Reference model <model.rst>`_: the bit-exact Python model and its test cases.
* `Partition <part.rst>`_: the design of ``sos_part``.
* `Fit <fit.rst>`_: the fit engine of the top.
* `Control <control.rst>`_: the sequencer, settings transfer and resets.
* `Verification <verification.rst>`_: the testbench and its runs.
* `Own checks <checks.rst>`_: scan shift, reset state, idle power, electromigration, the power integrity reports, clock trunks and flat timing.

Measured figures and the record of each run are kept in runs/.
