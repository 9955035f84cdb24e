===========================================
R09: make signoff, failed on the metal fill
===========================================

R09 ran ``make signoff`` on commit 3f34bb6 in a clean checkout with an
empty build folder. The flow, with the input latch of the scan chain, the
twin of the transmit leaf buffer, the split pad straps and the project's
metal fill, took 18 minutes to the GDS. The project's checks all passed, as
listed below.

=====================  ===============================================
Check                  R09
=====================  ===============================================
check-layout           every target met, 56.6% routed utilization
check-scan             9,456 bits compared, 4,728 flops, 3 latches
check-clock            slow: insertion 2.063 ns, skew 0.411 ns
check-power            102.24 mW against 97.63 mW, ratio 1.047
check-reset            no unknown control output after reset
=====================  ===============================================

The sign-off command passed 27 checks, among them crossings, electrical
and clocks, which had failed in R08, and then failed lvs::

    FAIL  lvs          9 of 26 items passed
        fail macro/sg13g2_IOPadVdd: 1361 faults at the macro's edge: a wire
        touches its inner Metal1 at (3020.20, 1373.32), ...

The run was stopped before its DRC ended. A probe of the GDS found a 4 um
Metal1 fill square of the pad ring at (3018.2, 1369.4) over the pad's own
Metal1, and, over the whole die, between 7,563 (Metal1) and 51,531 (Metal2)
fill squares overlapping signal or supply metal.

The cause was in ``flow/metal_fill.py``. It grew the free room by half the
fill spacing and fitted footprints of square plus spacing into it. Growing
closes every blocked strip narrower than the spacing, and a routed wire
with its 0.42 um keep-out on each side is such a strip, so squares were
laid over wires. The density deck could not see this, since it counts
area only.

The script now fits each square wholly into the free room, and the steps of
one grid per pass keep the spacing between squares. On the same routed
layout no fill square overlaps metal or comes closer than 0.42 um to it.
The fix is checked in R10.
