===================================
R11: make signoff with the FEOL fix
===================================

R11 ran ``make signoff`` on commit 583615c in a clean checkout with an
empty build folder, the flow taking 18 minutes to the GDS. Its layout
database is that of R09 and R10, and only the Activ and GatPoly fill of the
GDS changed. The project's checks gave the figures below.

=====================  ====================================================
Check                  R11
=====================  ====================================================
check-layout           every target met, 56.6% routed utilization
check-scan             9,456 bits compared, 4,728 flops, 3 latches
check-clock            insertion 2.063, 1.353 and 0.923 ns, skew 0.411,
                       0.291 and 0.216 ns at slow, typical and fast
check-power            loop window 119.08 mW against 114.02 mW (1.044),
                       whole runs 102.24 mW against 97.63 mW (1.047)
check-reset            no unknown control output after reset
=====================  ====================================================

The flow's report on the extracted layout gives +0.459 ns of setup slack
in ``func`` at the slow corner, +0.140 ns of hold at the fast corner,
+0.859 ns at the forwarded host outputs, and no negative slack in
``shift``. Global routing ended with no overflow, and the router with no
violation and 3,008 antenna diodes.

Every check of the sign-off command that ended passed::

    PASS  lock, design, size, structure, bench, crossings, equiv, placement,
          antenna, parasitics, electrical, slack, grid, corners, coverage,
          clocks, constrained, sdc, exceptions, gatesim, power, ir, macros,
          mutants, routing, rtl
    PASS  lvs          26 of 26 items passed, 846 s

Static IR drop was 8.39 mV on VDD (0.70%) and 10.14 mV on VSS (0.84%),
against 19.2 mV.

The DRC's main rules and four of the six parts of the extra rules ended
with no marker but the bond pad exit markers (Pad.fR, 1,129), which the
command notes and does not count. This includes the density windows, the
slit rules and the metal filler rules. The front-end and latch-up parts of
the extra rules were still running after 1 hour 17 minutes, when the run
was stopped for lack of time, so R11 has no verdict and wrote no figures
to ``signoff.csv``. In R10 the latch-up part took 2 hours 29 minutes and ended
clean, and the front-end part had not ended after 2 hours 40 minutes.

The DRC therefore stays open in ``signoff/pending`` until a run lets these
two parts end. The GatPoly filler spacing that R10's probe found is fixed
in this layout and was checked only by a probe of the GDS (no two GatPoly
filler shapes closer than 0.8 um, every Activ filler square enclosed by at
least 0.18 um), not by the sign-off command.
