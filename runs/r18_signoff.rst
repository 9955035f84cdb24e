=========================================
R18: sign-off of release 1.1
=========================================

R18 ran ``make signoff`` on commit 3e77813 in a clean checkout with an
empty build folder. It took 43 min 14 s, from installing the Python packages
and checking the tools to the EM check at its end. That checkout had no
locked limits beside it, so its lock check was not applicable. The final DEF
is byte for byte that of the last build of R17 in the main build folder.

Release 1.1 differs from 1.0 in the ID register's revision fields, the 33
spare clusters, the metal revision tie cells and the clock tree fixes of
R17, on the same floorplan, die and pad ring.

Project checks
==============

The project's checks gave the figures below.

=====================  ====================================================
Check                  R18
=====================  ====================================================
prerequisites          Python packages installed, every tool, the kit, the
                       flow scripts and each module present
check-layout           every target met, 56.9% routed utilization, 66 spare
                       flip-flops counted apart from the chain
check-scan             9,456 bits compared, 4,728 flops and 3 latches, equal
                       to the placement's chain report, 66 spares apart
check-clock            insertion 2.013, 1.314 and 0.894 ns, skew 0.401,
                       0.281 and 0.205 ns at slow, typical and fast
check-power            loop window 120.35 mW against 115.33 mW (1.044),
                       whole runs 103.48 mW against 98.90 mW (1.046)
check-reset            no unknown control output after reset, and a
                       failure without the reset
check-paths            listed below
check-spares           561 of 561 spares of the recipe in 33 clusters,
                       FIXED where placed, inputs on their own tie nets,
                       outputs open, flop clocks on core clock leaves, no
                       register over 144.9 um from a cluster
views                  views written and read back, a SPEF for each
                       corner, every Liberty model within 0.020 ns of flat
                       timing
check-em               worst ratio 0.271 (Metal1) at the fast corner times
                       1.25, listed below
=====================  ====================================================

Sign-off
========

The sign-off command reported::

    PASS  design, size, structure, bench, crossings, placement, antenna,
          equiv, parasitics, electrical, slack, corners, coverage, grid,
          power, gatesim, clocks, sdc, constrained, exceptions, ir, macros,
          mutants, routing, rtl, goals
    PASS  lvs          26 of 26 items passed, 848 s
    PASS  drc          3 of 3 items passed, 992 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
            note: not counted: 1129 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)
    SIGNOFF PASS biwa_cac: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The release bar (``signoff run signoff/biwa_cac.toml --release``) was run
twice on the same build, each with its own output folder, from a second
clean checkout of 3e77813 beside the project's locked limits:

* The first run passed the lock check and every other item but failed the
  record check: that checkout's ``runs/signoff.csv`` still held the R16
  figures, and ``excepted_endpoints`` was 613 in R18 against R16's 633,
  beyond the check's 2%. The R18 figures were then committed to
  ``runs/signoff.csv`` (commit 93dd72f).
* The second run, with the R18 figures in place, was cut off with the
  machine before it ended, so it gave no verdict.

Both the build and the two runs were lost with the machine. Run R20
(``r20_release.rst``) rebuilt release 1.1 from a later commit and ran the
release bar to its end.

Its slack check gave +0.405 ns of setup in ``func`` at the slow corner
(``u_config_regs.addr_q[6]`` to ``u_config_regs.data_q[31]``, the read-back
path that the metal revision bits now reach), +0.119 ns of hold at the fast
corner, and +0.954 ns at the forwarded host outputs. The host port
registers lie 0.371 ns from their mean at the slow corner, against 0.5 ns.
The goals check passed the die area goal (6,046,304 against 6,050,000 um2),
the same die as 1.0. Static IR drop over the loop window was 3.30 mV on VDD
(0.28%) and 4.28 mV on VSS (0.36%) at 113.50 mW.

The recorded ``setup_slack_ns`` is 0. It is the worst setup item over both
modes, and in ``shift`` that is ``scan_in`` into the input latch, which
borrows from its open phase what the path needs and so has zero slack by
construction. ``check-paths`` gives the shift mode's margin beyond it: 28.435
ns from the input latch to the first flip-flop, and 19.362 ns on the worst
path that does not end at the latch.

Worst paths
===========

``check-paths`` listed these, with the flow's timer and without the
sign-off command's derating:

=======================================  ========  ========
Loop or side                             Setup     Hold
=======================================  ========  ========
accumulators                             +0.887
integrator                               +0.782
decoupler                                +1.007
host_rx_data to registers                +0.320    +0.668
host registers to host registers         +3.778    +0.135
receive side to transmit side            +6.044    +0.293
registers to host_tx_data                +0.881    +0.379
=======================================  ========  ========

The worst setup path of the flow's report runs from the ADC segment's
lockup latch to the ADC reset synchronizer's first stage (+0.120 ns), and
the worst hold path (+0.130 ns) lies in the ADC domain.

Electromigration
================

``make check-em`` ran the sign-off command's power and IR checks at the fast
corner in their own folder (140.48 mW, 70.8 mW on the core VDD net) and
judged every grid resistor at 1.25 times its current against the technology
LEF's DC average limits:

=========  ==========  =====  =====  ===  ================
Layer      Limit       Load   Ratio  Net  At (um)
=========  ==========  =====  =====  ===  ================
Metal1     1 mA/um     0.271  0.271  VSS  (1158.1, 533.0)
Via1       0.4 mA/cut  0.017  0.041  VSS  (1963.9, 1031.9)
Metal2     2 mA/um     0.003  0.002  VDD  (348.9, 688.0)
Metal3     2 mA/um     0.002  0.001  VDD  (353.4, 688.0)
Metal4     2 mA/um     0.112  0.056  VSS  (1946.9, 421.8)
Metal5     2 mA/um     0.051  0.026  VDD  (2765.7, 1053.6)
TopVia1    1.4 mA/cut  0.041  0.030  VSS  (1964.5, 1031.9)
TopMetal1  15 mA/um    1.049  0.070  VSS  (1946.9, 415.8)
TopVia2    10 mA/cut   0.405  0.040  VSS  (885.9, 362.3)
TopMetal2  16 mA/um    0.987  0.062  VSS  (829.9, 364.2)
=========  ==========  =====  =====  ===  ================

Via2 to Via4 are as Via1. The limits are the process specification's for 11
years at 105 C; the kit gives none at 125 C and no derating rule, and the
check would pass limits 3.69 times lower. The check was seen to fail on a
copy with its worst resistor raised to 1.01 times its limit and on a
missing file, an unknown layer and a renamed column (``check-em-fault``,
``check-em-input-fault``, run on the R16 layout).

Supply pad currents
===================

The pad currents over the loop window, from the IR solutions at the typical
corner and at the fast corner of ``check-em`` (before the 1.25 margin), are
listed below in mA.

==========  =======  =====  ==========  =======  =====
Pad         Typical  Fast   Pad         Typical  Fast
==========  =======  =====  ==========  =======  =====
vdd_s0      10.29    11.68  vss_s0      11.62    13.15
vdd_s1      12.61    14.30  vss_s1      14.20    16.08
vdd_s2      10.83    12.32  vss_s2      10.22    11.61
vdd_n0      3.29     3.72   vss_n0      2.74     3.12
vdd_n1      2.19     2.48   vss_n1      0.82     0.93
vdd_n2      8.10     9.14   vss_n2      7.70     8.74
==========  =======  =====  ==========  =======  =====

The north pads carry less because the north row's SRAMs have no straps and
the north ring reaches the band only over ``readback``, at the west end and
through the centre channel (``em_north_feed.rst``). The kit gives no current
rating for its supply pad cells. No grid change was made.

Views
=====

Each corner has a SPEF of its own, the slow one with the nominal
capacitance times 1.12 and the fast one times 0.88, as the sign-off command
takes them, and each Liberty model is written from its corner's SPEF. The
largest differences of the models from flat timing (model minus flat, in
ns) were:

================  =====  ===========  ==========  ==========  ==========
Corner            Mode   Input setup  Input hold  Output max  Output min
================  =====  ===========  ==========  ==========  ==========
slow_1p08V_125C   func   +0.009       -0.007      +0.020      -0.010
typ_1p20V_25C     func   +0.013       -0.006      -0.010      -0.001
fast_1p32V_m40C   func   +0.005       -0.002      -0.010      +0.001
slow_1p08V_125C   shift  none         -0.010      +0.001      +0.005
typ_1p20V_25C     shift  none         0.000       0.000       +0.003
fast_1p32V_m40C   shift  none         +0.010      0.000       +0.003
================  =====  ===========  ==========  ==========  ==========

Prerequisites and CI
====================

``make check-tools`` was seen to fail in under a second on a PATH without
the EDA tools (each missing tool named) and on a Python without matplotlib
(``missing module: matplotlib``). CI (``.ci/run``) in a clean clone with an
empty HOME first failed at 3e77813: the copy of the placed netlist for the
equivalence proof moved every scan enable to a tie and stopped on a spare
flop's dont_touch tie net. Commit ba140c8 leaves the spares' enables as they
are, the proof passes again and CI passes. That script feeds only the
equivalence check, so the layout and views of R18 are unchanged by it.

Not checked
===========

The kit's extra DRC rules are outside sign-off; their front-end part ran in
R19 on this GDS, and the other parts were not run again. The 1.0 layout was
rebuilt from 29d57ac in run R21, not in this run.
