=================================================
R32: release 1.2 rebuilt from its commit, no lock
=================================================

Run R32 showed that release 1.2 stays buildable from its commit now that
the head holds base revision E. It ran on a clean checkout of 9830edb in a
folder with no locked limits beside it, with an empty build folder and an
empty HOME:

1. ``make signoff``, which rebuilt the 1.1 base with the 1.1 scripts and
   signed it off as ``biwa_cac``, then built the metal-only change and
   signed it off as ``biwa_cac_m1``, and ended with the touched-path table
   and the mask list. It took 1 h 36 min 31 s and exited 0.
2. ``signoff run signoff/biwa_cac.toml --release`` and ``signoff run
   signoff/biwa_cac_m1.toml --release`` on the same build, side by side,
   each with its own output folder and four jobs. They ended after 26 and
   29 min, and both exited 0.

The lock check
==============

The locked limits now hold ``biwa_cac_150.limits.toml``, which came after
1.2 and which the 1.2 commit does not have, so a 1.2 checkout beside the
lock would fail the lock check on a file that the release never had. R32
therefore ran where no lock lies beside the checkout. The command then
reported the lock check as not applicable (N/A), with the note that it
found no locked limits and so compared nothing.

The commit's copy of the limits that 1.2 was signed off against equals the
locked file of the same name, byte for byte::

    0712044882f863fa84411e76baa19e1caeb871f947e5c48cb9e99f1ff56b5b74  signoff/biwa_cac.limits.toml (9830edb)
    0712044882f863fa84411e76baa19e1caeb871f947e5c48cb9e99f1ff56b5b74  locked signoff/biwa_cac.limits.toml

Results
=======

``make signoff`` reported::

    SIGNOFF PASS biwa_cac: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    em_check: PASS, worst ratio 0.271 against 1, which leaves room to derate the limits by 3.69 times
    SIGNOFF PASS biwa_cac_m1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    em_check: PASS, worst ratio 0.271 against 1, which leaves room to derate the limits by 3.69 times
    eco_paths: PASS, 9 paths, 54 rows
    mask_list: PASS, only Metal1 to Metal5 and Via1 to Via4 changed

``--record`` wrote ``runs/signoff.csv`` of the checkout byte for byte as
committed, so every figure of both levels equals R25's and R27's. The
release bars reported::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 243 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac_m1: 30 passed; not applicable: lock, rebuilt, levels, faults

The base's synthesis counted 26,588 cells and 4,728 registers, its chain
4,728 flip-flops, and the change's chain 4,729 with ``spare_26_flop0``, as
in R25. The run shared the machine with the base revision E runs, so its
time is no measure of the flow.
