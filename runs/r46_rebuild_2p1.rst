=========================================================
R46: release 2.1 rebuilt from its commit, beside the lock
=========================================================

Run R46 showed that release 2.1 stays buildable from its commit now that
the locked files have changed for release 3.0: the reference model has left
the lock, while the testbench, the reset and scan benches and both limits
files stay. It ran on a clean checkout of ea6755c beside the locked files,
with an empty build folder and an empty HOME:

1. ``make signoff IR_TITLE="R46"``, which built the layout from synthesis
   and signed off ``biwa_cac`` and ``biwa_cac_150`` with ``--record``. It
   took 52 min 18 s, while other runs shared the machine, and exited 0.
   ``git diff --exit-code runs/signoff.csv`` then exited 0.
2. ``signoff run signoff/biwa_cac.toml --release`` and ``signoff run
   signoff/biwa_cac_150.toml --release`` on the same build, side by side,
   each with its own output folder and three jobs. They ended after 27 min
   17 s and 27 min 6 s, and both exited 0.

Results
=======

``make signoff`` reported::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        51 of 51 items passed, 202 s
    SIGNOFF PASS biwa_cac_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    em_check: PASS, worst ratio 0.257 against 1, which leaves room to derate the limits by 3.89 times
    em_check: PASS, worst ratio 0.243 against 1, which leaves room to derate the limits by 4.11 times

``--record`` wrote ``runs/signoff.csv`` of the checkout byte for byte as
committed, so every recorded figure of both levels equals R43's. The lock
check passed against the changed lock. The release bars reported::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.1's commit reads the kit's later standard-cell Liberty in its
project checks, as it did when it was released; the one library set of
release 3.0 (R50) is not part of it.
