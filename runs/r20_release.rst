==============================================
R20: release 1.1, make signoff and release bar
==============================================

R20 rebuilt release 1.1 and ran the sign-off command's release bar, since
the build of R18 and its release bar runs were lost with the machine before
the bar had a verdict (``r18_signoff.rst``).

It ran on commit 560759c, in a clean checkout beside the project's locked
limits, with an empty build folder and an empty HOME:

1. ``make signoff``, which installed the pinned Python packages, checked
   the tools, built the layout, the GDS and the views, ran the project's
   checks and then ``signoff run signoff/biwa_cac.toml --record``, drew the
   IR map and ran ``check-em``. It took 36 min 36 s and exited 0.
2. ``signoff run signoff/biwa_cac.toml --release`` on the same build, with
   its own output folder and six jobs. It took 14 min 11 s and exited 0.

The commits between 3e77813 (R18) and 560759c change the run records, the
documents, the README, the layout picture's script and the copy of the
placed netlist for the CI equivalence proof, and no input of a layout stage
or of the views. ``--record`` wrote ``runs/signoff.csv`` with every figure
equal to R18's, so the file is unchanged, and the layout picture drawn from
the R20 GDS is byte for byte the committed one of R18. The figures below
are those of R20, and equal R18's throughout.

Sign-off, ``make signoff``
==========================

The sign-off command reported (notes shortened)::

    PASS  lock, design, size, structure, bench, crossings, placement,
          antenna, equiv, parasitics, electrical, slack, corners, grid,
          coverage, constrained, clocks, sdc, exceptions, gatesim, power,
          ir, macros, mutants, routing, rtl, goals
    PASS  lvs          26 of 26 items passed, 695 s
    PASS  drc          3 of 3 items passed, 883 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
            note: not counted: 1129 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=26561 die_area_um2=6.0463e+06
             cell_area_um2=6.3337e+05 power_mw=113.5 period_ns=7.299
             setup_slack_ns=0 hold_slack_ns=0.11871 timed_endpoints=24802
             exceptions=17 excepted_endpoints=613 ...
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Release bar
===========

The release bar reported (notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design, size, structure, bench, equiv, crossings, placement,
          coverage, antenna, parasitics, electrical, slack, corners, grid,
          constrained, clocks, sdc, exceptions, power, gatesim, ir, macros,
          routing, rtl, mutants
    PASS  lvs          26 of 26 items passed, 835 s
    PASS  drc          3 of 3 items passed, 850 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The record check compared the run's figures with the committed
``runs/signoff.csv`` (R18's), and all 21 lie within its 2%.

Slack and clocks
================

The slack check gave +0.405 ns of setup in ``func`` at the slow corner and
+0.119 ns of hold at the fast corner. ``setup_slack_ns = 0`` is the
``shift`` mode's ``scan_in`` into the input latch, which borrows from its
open phase; ``check-paths`` gives 28.435 ns from the latch to the first
flip-flop and 19.362 ns on the worst shift path that does not end at the
latch. The host port registers lie 0.371 ns from their mean at the slow
corner (``host_rx_clk``, at most 0.5 ns). ``check-clock`` measured the core
clock's insertion delay at 2.013, 1.314 and 0.894 ns and its skew at 0.401,
0.281 and 0.205 ns at the slow, typical and fast corners.

Project checks
==============

=====================  ====================================================
Check                  R20
=====================  ====================================================
prerequisites          packages installed, every tool, the kit, the flow
                       scripts and each module present
check-layout           every target met, 56.9% routed utilization, 4,728
                       flops in the chain and 66 spare flip-flops apart
check-scan             9,456 bits compared through 4,728 flops and 3
                       lockup latches
check-reset            no unknown output from 200 ns to 4,500 ns, and 589
                       core cycles with an unknown output without the reset
check-power            loop window 120.35 mW against 115.33 mW (1.044),
                       whole runs 103.48 mW against 98.90 mW (1.046)
check-spares           561 of 561 cells in 33 clusters, FIXED where placed,
                       inputs on their own tie nets, outputs open, the 66
                       flops on ``core_clk`` leaves
views                  a SPEF for each corner, every Liberty model within
                       0.020 ns of flat timing
check-em               worst ratio 0.271 (Metal1), fast corner times 1.25
=====================  ====================================================

Cost of the spares
==================

Copied from the R17 record, whose builds it compares; R20's figures in the
first column are equal to these.

=============================  ==============  =================  =======  ==============  =========
Figure                         1.1, spares     1.1, no spares     Spares   1.0 (R16)       1.0 to
                               (R17, R18)      (R17)                                       1.1
=============================  ==============  =================  =======  ==============  =========
Utilization, without fill      56.9%           56.5%              +0.4     56.6%           +0.3
Setup, func, slow              +0.405 ns       +0.387 ns          +0.018   +0.448 ns       -0.043
Hold, fast                     +0.119 ns       +0.108 ns          +0.011   +0.113 ns       +0.006
Accumulator loop setup         +0.887 ns       +0.741 ns          +0.146   +0.665 ns       +0.222
Integrator loop setup          +0.782 ns       +0.789 ns          -0.007   +0.996 ns       -0.214
Decoupler loop setup           +1.007 ns       +1.120 ns          -0.113   +1.097 ns       -0.090
Power over the loop            113.50 mW       112.34 mW          +1.16    112.25 mW       +1.25
Clock tree power               9.52 mW         8.73 mW            +0.79    8.80 mW         +0.72
Worst drop, VDD                3.30 mV         3.25 mV            +0.05    3.35 mV         -0.05
Worst drop, VSS                4.28 mV         4.02 mV            +0.26    4.07 mV         +0.21
=============================  ==============  =================  =======  ==============  =========

Electromigration
================

``make check-em`` ran the sign-off command's power and IR checks at the
fast corner in their own folder (140.48 mW) and judged 490,310 grid
resistors of VDD and VSS at 1.25 times their current against the technology
LEF's DC average limits. Excerpt of its report::

    Layer      Resistors  Limit       Load   Ratio  Net  At (um)
    Metal1     371905     1 mA/um     0.271  0.271  VSS  (1158.1, 533.0)
    Via1       7275       0.4 mA/cut  0.017  0.041  VSS  (1963.9, 1031.9)
    Metal2     1143       2 mA/um     0.003  0.002  VDD  (348.9, 688.0)
    Via2       8037       0.4 mA/cut  0.017  0.041  VSS  (1964.5, 1031.9)
    Metal3     1524       2 mA/um     0.002  0.001  VDD  (353.4, 688.0)
    Via3       8037       0.4 mA/cut  0.017  0.041  VSS  (1964.5, 1031.9)
    Metal4     7319       2 mA/um     0.112  0.056  VSS  (1946.9, 421.8)
    Via4       31774      0.4 mA/cut  0.017  0.041  VSS  (1964.5, 1031.9)
    Metal5     12622      2 mA/um     0.051  0.026  VDD  (2765.7, 1053.6)
    TopVia1    17636      1.4 mA/cut  0.041  0.030  VSS  (1964.5, 1031.9)
    TopMetal1  9783       15 mA/um    1.049  0.070  VSS  (1946.9, 415.8)
    TopVia2    4165       10 mA/cut   0.405  0.040  VSS  (885.9, 362.3)
    TopMetal2  9090       16 mA/um    0.987  0.062  VSS  (829.9, 364.2)
    em_check: PASS, worst ratio 0.271 against 1, which leaves room to
    derate the limits by 3.69 times

The limits are the process specification's for 11 years at 105 C. The kit
states none at 125 C and no derating rule.

Supply pad currents
===================

From the fast corner's IR solution of ``check-em``, before the 1.25 margin,
in mA. The kit gives no current rating for its supply pad cells.

==========  =====  ==========  =====
Pad         Fast   Pad         Fast
==========  =====  ==========  =====
vdd_s0      11.68  vss_s0      13.15
vdd_s1      14.30  vss_s1      16.08
vdd_s2      12.32  vss_s2      11.61
vdd_n0      3.72   vss_n0      3.12
vdd_n1      2.48   vss_n1      0.93
vdd_n2      9.14   vss_n2      8.74
all VDD     53.63  all VSS     53.63
==========  =====  ==========  =====

CI
==

``.ci/run`` passed in a clean clone of commit 3b8ed8f, which adds only
records and documents to 560759c, with an empty HOME, in 3 min 0 s.

Not checked
===========

The kit's extra DRC rules are outside sign-off; their front-end part ran in
R19 on the R18 GDS, whose layout this one repeats, and the other parts were
not run again. The SPARE_CELLS = 0 build of the cost table was not
repeated.
