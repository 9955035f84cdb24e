==================================================
R50: one standard-cell Liberty for every session
==================================================

Up to release 2.1 the layout flow and the sign-off command timed and
powered the standard cells with the flow platform's copy of the kit's
Liberty, while synthesis, equivalence, the project's power check, clock
check and views read the kit's later release of the same library. Release
2.1 listed the difference as open, and its power check read about 0.2 mW
more than it would have on the flow's library (R41).

From commit ab6e6e4 on, the Makefile builds every session's library list
from one definition: the platform's standard-cell Liberty of the corner,
with the kit's I/O and SRAM Liberty. The project's checks lost their own
lists. Run R50 measured what the change does on the 2.1 layout, by running
the power check of both grades and the clock check on the final database
and extraction of the 2.1 build (R42's layout, equal to R43's), with the
new lists::

    make check-power
    make check-power POWER_DESIGN=build/biwa_cac_150/design.json
    make check-clock

1 Results
=========

The table gives the figures of the two libraries on the same layout. The
kit's release is R43's own check run.

==========================================  ===============  ===============
Figure                                      Kit's release    Flow platform
                                            (R43)            (R50)
==========================================  ===============  ===============
``power_virus``, loop window, 137 MHz       113.26 mW        112.97 mW
``sustained``, loop window, 137 MHz         108.68 mW        108.31 mW
``power_virus``, loop window, 150 MHz       114.59 mW        114.29 mW
``sustained``, loop window, 150 MHz         110.04 mW        109.66 mW
Core insertion delay, slow corner           2.082 ns         2.006 ns
Core skew, slow corner                      0.452 ns         0.390 ns
==========================================  ===============  ===============

The power check now reads 0.76 mW over sign-off's 112.21 mW at 137 MHz,
which R41 traced to the simulators' random data. The power_virus load
stays above sustained by 4.3% in the loop window at both grades.

The clock check of R50 also counted the core tree of 2.1 for the first
time: 722 nets, 320 buffers, 393 inverters and 9 clock gates, with 95.5 mm
of routed wire. Section 15 of the specification compares it with 3.0.

2 Not checked
=============

The views and the hold split were not rerun on 2.1. Synthesis reads the
platform's library from ab6e6e4 on as well, so 2.1's netlist is not
reproduced by the new Makefile; release 2.1 is rebuilt from its own commit
(R46).
