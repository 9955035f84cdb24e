=================================================
R39: release 2.0 rebuilt from its commit, no lock
=================================================

Run R39 showed that release 2.0 stays buildable from its commit now that the
locked limits bind ``scan_clk`` and the scan pins in the capture mode too,
which the 2.0 commit does not have. A 2.0 checkout beside the lock would
fail the lock check on limits that the release never had, so R39 ran, as
R32 did for 1.2, on a clean checkout of 97739c8 in a folder with no locked
limits beside it, with an empty build folder and an empty HOME:

1. ``make signoff``, which built the layout and signed off ``biwa_cac`` and
   ``biwa_cac_150`` with ``--record``. It took 48 min 18 s and exited 0,
   and ``git diff --exit-code runs/signoff.csv`` then exited 0.
2. ``signoff run signoff/biwa_cac.toml --release`` and ``signoff run
   signoff/biwa_cac_150.toml --release`` on the same build, side by side,
   each with its own output folder and four jobs, while other runs shared
   the machine. They ended after 25 min 40 s, and both exited 0.

The command reported the lock check as not applicable, since it found no
locked limits beside the checkout and so compared nothing.

Results
=======

``make signoff`` reported::

    SIGNOFF PASS biwa_cac: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS biwa_cac_150: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    em_check: PASS, worst ratio 0.253 against 1, which leaves room to derate the limits by 3.95 times
    em_check: PASS, worst ratio 0.265 against 1, which leaves room to derate the limits by 3.77 times

R37 and R38 had 29 passed items at each level, the lock check among them,
so every check but the lock passed here as there. ``--record`` wrote
``runs/signoff.csv`` of the checkout byte for byte as committed, so every
recorded figure of both levels equals R37's. The release bars reported::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

R39's sign-off folders also gave the power breakdown of release 2.0 at both
grades (``runs/r41_power_breakdown.rst``).
