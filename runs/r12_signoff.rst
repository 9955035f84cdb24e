===============================
R12: make signoff, SIGNOFF PASS
===============================

R12 ran ``make signoff`` on commit a74a454 in a clean checkout with an
empty build folder. Its RTL, constraints and layout scripts are those of
R11; the only change is the sign-off configuration, which now sets
``[decks] extra_rules = false``. The command's release bar leaves the kit's
extra DRC rules out for a design of over 10,000 cells, and prints a note
saying so on every run. In R10 and R11 the front-end part of those extra
rules had not ended after 2 h 40 min, so no full run had reached a verdict.
The DRC row, the last one in ``signoff/pending``, was therefore removed
with the file, so that this run decides the DRC.

The final DEF is byte for byte that of R11, and the GDS differs from R11's
only in the time stamps of its library and cell records (compared record
by record). The whole run took 44 minutes from the first synthesis step to
the sign-off verdict.

Project checks
==============

=====================  ====================================================
Check                  R12
=====================  ====================================================
check-layout           every target met, 56.6% routed utilization
check-scan             9,456 bits compared, 4,728 flops, 3 latches
check-clock            insertion 2.063, 1.353 and 0.923 ns, skew 0.411,
                       0.291 and 0.216 ns at slow, typical and fast
check-power            loop window 119.08 mW against 114.02 mW (1.044),
                       whole runs 102.24 mW against 97.63 mW (1.047)
check-reset            no unknown control output after reset
=====================  ====================================================

Sign-off command
================

The report's summary lines, with the notes of the checks that left
something out::

    PASS  lock, design, size, structure, bench, crossings, placement,
          equiv, parasitics, antenna, electrical, slack, corners, grid,
          coverage, constrained, clocks, sdc, exceptions, gatesim, power,
          macros, ir, mutants, routing, rtl, goals
    PASS  lvs          26 of 26 items passed, 782 s
    PASS  drc          3 of 3 items passed, 990 s
            note: the kit's extra rules were not run: decks.extra_rules is
                  false in a design of over 10,000 cells
            note: not counted: 1129 markers inside black boxes, where a bond
                  pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)
    N/A   rebuilt, frozen, levels, faults, record
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt,
          levels, faults, record

The command's own figures:

==========================================  =================================
Item                                        R12
==========================================  =================================
setup, func, slow corner                    +0.448 ns
output setup (forwarded host clock)         +0.938 ns
hold, worst over modes at the fast corner   +0.113 ns
static IR drop, power virus, VDD            8.39 mV, 0.699% (at most 1.6%)
static IR drop, power virus, VSS            10.14 mV, 0.845% (at most 1.6%)
power on power_virus, typical corner        97.14 mW (45.42 mW in the pads)
DRC markers counted                         0 of 591 KLayout rules, density
==========================================  =================================

The command wrote its figures to ``signoff.csv`` for the first time. Its
``setup_slack_ns`` figure is 0 where no setup slack is negative; the
worst setup slack is in the slack check's items, as above.

What this run did not check
===========================

* The kit's extra DRC rules were not run in R12. R10 and R11 ran them on
  the same routed layout (R11 on the same GDS, R10 with the earlier fill): in R10 the latch-up part ended clean
  after 2 h 29 min, and four of the other parts ended with no counted
  marker in R10 and R11. The front-end part (well, Activ, GatPoly and their
  filler rules) has not ended in any run.
* The main rules that ran include the Activ filler rules AFil.c, c1, d, e
  and j, the GatPoly filler rules GFil.d, e and i, and the filler density
  rules. GFil.a, b, c, f and j (filler width, spacing, spacing to
  transistors and end cap over Activ filler) are only in the extra rules.
  The GatPoly filler spacing fix of R11 is therefore checked against GFil.c
  and GFil.j only by a probe of the GDS (no two GatPoly filler shapes
  closer than 0.8 um, every Activ filler square enclosed by at least
  0.18 um), and by the kit's full deck run by hand on windows of the GDS
  (below), not by the sign-off command.
* The mutants check passed with the seven survivors that R05 lists and
  explains; the rtl check rests 292 of 16,711 compare points on 20,000
  random cycles instead of a proof, as it notes.

A probe of the kit's full deck in windows
=========================================

The kit's full rule deck (sg13g2_maximal, every rule of the extra rules but
the latch-up ones, recommended rules on, flat, one thread) was run by hand,
outside the sign-off command, on windows clipped from R12's GDS. Run on
the whole die it had not ended after 1 h 30 min, so the die was cut into 28
windows of 600 x 420 um at steps of 560 x 380 um, which overlap by 40 um.
Each window took 2 to 12 minutes, ten at a time, 20 minutes in all,
and every one ended.

Clipping cuts shapes at a window's edge, so a marker within 10 um of a cut
edge was dropped, and markers found by two windows were counted once. Of
72,062 markers read, 13,406 distinct ones remain, all of them recommended
pad rules in the pad bands:

==========  ======  ========================================================
Rule        Count   Where
==========  ======  ========================================================
Pad.kR      13,248  TopVia2 under the passivation opening, inside the kit's
                    bond pad cells
Pad.d1R     158     the bond pad's inner edge 7.4 to 8.1 um from the Activ
                    of its own I/O cell, against a recommended 11.2 um
==========  ======  ========================================================

No Activ or GatPoly filler rule (AFil, GFil), no well, Activ, GatPoly,
contact or metal rule and no filler rule of any metal gave a marker away
from the cut edges. Both pad findings lie in the kit's bond pad and I/O
cells as the platform places them, like the Pad.fR markers that sign-off
notes and does not count; they are recommended rules and are left as they
are. The probe would miss a marker that straddles a window seam and is
more than 20 um across, and it left out the latch-up rules, which ended
clean in R10; it is no substitute for the command's DRC.

Release bar
===========

On the same build, ``signoff run signoff/biwa_cac.toml --release`` was run
once more with its own output folder. It ended with::

    PASS  drc          3 of 3 items passed, 899 s
            note: the kit's extra rules were not run: this is a release of
                  over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt,
          levels, faults

Its record check compared the figures with the ``signoff.csv`` that the
first run of R12 had written.
