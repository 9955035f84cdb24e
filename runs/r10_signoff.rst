===================================================
R10: make signoff with the fill clear of the wires
===================================================

R10 ran ``make signoff`` on commit 44b33fc in a clean checkout with an
empty build folder. The layout database is that of R09, since only the
metal fill changed, and the project's checks gave the same figures.

Every check of the sign-off command that ended passed, lvs among them (26
of 26 items), so the fill no longer touches any wire or pad. The lines of
its summary were these::

    PASS  lock, design, size, structure, bench, crossings, placement, equiv,
          parasitics, grid, electrical, slack, antenna, corners, coverage,
          clocks, constrained, exceptions, sdc, gatesim, power, macros, ir,
          mutants, routing, rtl
    PASS  lvs          26 of 26 items passed, 968 s

Static IR drop was 8.39 mV on VDD (0.70%) and 10.14 mV on VSS (0.84%), with
51.7 mW in the core cells and macros.

The DRC's main rules and five of the six parts of the extra rules ended
with no marker but the bond pad exit markers (Pad.fR, 1,129), which the
command notes and does not count. The density windows and the slit rules
that failed in R08 are clean, as are the metal filler rules. The latch-up
part ended clean after 2 hours 29 minutes. The front-end part was still
running after 2 hours 40 minutes, when the run was stopped because R11 had
taken over its layout.

A probe of the GDS against the GatPoly filler rules of those parts found
the project's own Activ and GatPoly fill at fault: the two GatPoly bars of
each 5 um tile stood 0.4 um apart against the least filler spacing of
0.8 um (GFil.c), once in each of the 34,015 tiles. The bars were moved 0.8
um apart (583615c), which R11 checks.
