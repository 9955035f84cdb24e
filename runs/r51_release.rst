=========================================================
R51 and R52: release 3.0, base revision F at both grades
=========================================================

Run R51 signed off release 3.0 from a clean checkout of commit adb30f2
beside the locked files, with an empty build folder and an empty HOME::

    make signoff IR_TITLE="R51"

``make signoff`` built the layout at 6.666 ns from synthesis on, then the
GDS and the views with their read-back, ran the project's checks and
signed off both levels side by side on that one build. It took 55 min 22 s
and exited 0, while other runs shared the machine. Its final DEF equals
that of the development run R49 below the header, so the records of R49
(``r49_layout_3p0.rst``) hold for it.

The recorded figures were committed in the release commit, and run R52
rebuilt that commit from a second clean checkout (section 3).

1 Sign-off
==========

Both levels gave SIGNOFF PASS with 29 checks passed, the lock check among
them. Not applicable were frozen, rebuilt, levels and faults (nothing of
the kind is configured) and record, because the run wrote its own
figures::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        51 of 51 items passed, 193 s
    PASS  drc          3 of 3 items passed, 1325 s
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS biwa_cac_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    em_check: PASS, worst ratio 0.208 against 1, which leaves room to derate the limits by 4.82 times
    em_check: PASS, worst ratio 0.210 against 1, which leaves room to derate the limits by 4.75 times

The main figures of both grades are below, with release 2.1's (R43)
beside them.

==========================================  =============  =============  ==============
Figure                                      ``biwa_cac``   ``biwa_cac``   2.1, both
                                                           ``_150``       (R43)
==========================================  =============  =============  ==============
Power of ``power_virus`` (sign-off)         93.56 mW       93.57 mW       112.21, 113.79
Setup, ``func``, slow corner                +0.381 ns      +0.121 ns      +0.989, +0.356
Forwarded host outputs, slow corner         +0.381 ns      +0.381 ns      +0.554
Hold, ``func``, fast corner                 +0.073 ns      +0.073 ns      +0.082
Hold, ``shift`` and ``capture``, fast       +0.073 ns      +0.073 ns      +0.078
Hold, every mode, slow corner               +0.116 ns      +0.116 ns      +0.185
Static IR drop, VDD / VSS                   0.24% / 0.30%  0.24% / 0.30%  0.26% / 0.34%,
                                                                          0.27% / 0.35%
Cell area (sign-off)                        607,612 um2    607,612 um2    603,059 um2
Routed wire                                 2,024 mm       2,024 mm       2,017 mm
Window spacing (goal)                       1,403 (1,403)  1,536 (1,537)  1,403, 1,536
Mutants caught, all and control             29/30, 18/20   28/30, 18/20   30/30, 18/20;
                                                                          29/30, 18/20
==========================================  =============  =============  ==============

At 137 MHz the worst ``func`` setup is the host transmit output, which
does not depend on the core period. At 150 MHz it is lane 0's port A read
data into its gated read register. The worst hold in every mode is the
setpoint write data from the host receiver into the setpoint SRAM. The
survivors of the mutant run are listed in the integration notes,
section 7.2: control mutant 103, a clock gate enable of lane 0's group-0
phase copy, changes function in a way that the locked testbench does not
see.

2 Project checks and the model
==============================

The project's checks passed on the same build: the layout check with the
``scan_out`` gate (``pad_scan_out_gate`` from ``u_lane1.a_wdata_q[19]``
and the ``test_mode`` pad), the scan check (9,458 bits through 4,729
flip-flops), the reset check and its run without a reset, the clock check
(2.110 ns and 0.367 ns at the slow corner), the power check
(``power_virus`` 93.31 against ``sustained`` 89.01 mW at 137 MHz, 93.22
against 88.88 mW at 150 MHz), the pad check, the path report, the spare
check and the EM check at both periods. The views were written and read
back with every model within 0.012 ns of flat timing.

The reference model differs from commit cbd186d, whose testbench, reset and
scan benches are locked, by the base revision constant alone::

    $ git diff cbd186d -- model/
    -    localparam logic [3:0]  BASE_REVISION  = 4'hE;
    +    localparam logic [3:0]  BASE_REVISION  = 4'hF;

The IR map of the 150 MHz grade is ``runs/r51_ir_map.png``.

3 Rebuild of the release commit
===============================

The recorded figures were committed as the release commit, 54a9d97. Run
R52 rebuilt it from a second clean checkout beside the locked files, with
an empty build folder and HOME::

    make signoff IR_TITLE="R52"
    git diff --exit-code runs/signoff.csv

``make signoff`` took 55 min 55 s and exited 0 with SIGNOFF PASS for both
levels (29 passed each), and ``git diff`` exited 0, so every recorded
figure of both levels was reproduced byte for byte. The final DEF equals
R51's below the header. The release bar of each level then ran from its
own folder on that build, side by side with five jobs each, and ended
after 21 min 12 s and 23 min 14 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 3.0 is commit 54a9d97. The commits after it add records and
documents only.

4 Not checked
=============

The kit's extra DRC rules are outside sign-off and ran on the 3.0 GDS in
R53, with markers only for the recommended pad rules. The power breakdown of 3.0 is in the R49 record.
