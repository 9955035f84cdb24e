==========================================
R17: spare cells, revision ties and cost
==========================================

Run R17 is the series of builds of release 1.1 in the main build folder,
from the RTL with the ID register's revision fields (a5673b3) and the spare
clusters (3de9172) to the clock tree fixes of c1db02f, with a build of the
same commit with ``SPARE_CELLS = 0`` beside it for the cost. Each build went
through the final stage and the sign-off command's timing checks
(``--only timing``), and the last one through power and IR as well. The
layout of the last build is the one that R18 rebuilt from a clean checkout,
with the same DEF byte for byte.

1 Revision ties
===============

Synthesis kept all eight tie cells of the metal revision bits only with a
dont_touch on them. Without it, a probe of the same RTL kept the four
tie-low cells and dropped the four tie-high cells, whose outputs are open.
The floorplan's dead-logic removal and tie fanout repair then deleted every
one of the eight unless they were dont_touch before it, and re-created the
tie-low cells under new names near their loads. With both dont_touch steps
all eight stand in the final DEF, FIXED side by side, each bit's net on its
tie-low cell.

2 Spare grid
============

The first grid started at x = 780 um with a pitch of 230 um. Global
placement put host link registers as far west as x = 569 um, 217 um from
the nearest cluster, and the cluster at (780, 780) um fell on the setpoint
SRAM and was pushed 60 um along its row. The grid now starts at x = 700 um
with a pitch of 240 um, so that its outer columns stand beside the host link
logic at both ends, and a blocked cluster takes the nearest free pair of
rows. The cluster at (700, 780) um moved 76 um north, above the SRAM. The
farthest register is then 144.9 um from a cluster (``check-spares``).

3 Clock tree
============

The spare flops hang on the core clock and join the trees of the core taps.
Four builds were needed before the sign-off timing checks passed.

====  =============================================  ==========================================
Step  Change                                         Sign-off timing checks
====  =============================================  ==========================================
1     spares on the core clock, trees as in 1.0      electrical fails: ``clock_core_tap_7``
                                                     drives 14 branches, limit 8
2     ``set_max_fanout 8`` for every tree            clocks fails: host port registers 0.91 ns
                                                     from their mean, limit 0.5 ns
3     limit on the core trees only                   electrical fails: ``clock_host_west``
                                                     drives 9
4     a twin for a feed over 8 loads                 clocks fails: 0.57 ns, receive registers
                                                     at 2.99 ns, transmit at 2.32 to 2.43 ns
5     host branches not padded                       all pass
====  =============================================  ==========================================

The tree builder keeps to a fanout limit only when one is set. With the
spare flops of the east clusters, the east tap's tree took 14 first-level
branches. With the limit on every tree, the host trees gained a level. The
host link's wide west branch still had nine first-level loads, which the
feed twin now splits. The host branches had been padded at the clock tree
stage until the west branch matched the east one's latest sink, but the
timer at that stage sees the east branch's long feed unbuffered and puts its
registers about 1 ns late. After routing they come early, so the padding
set the receive registers 0.57 ns from the mean of the host port registers.
Without it the port registers of both sides lie within the 0.5 ns that
sign-off allows.

4 Cost of the spares
====================

The table compares the last build with the build of the same commit, seed
and scripts without spares, and gives release 1.0 (R16) apart. Setup and
hold are the sign-off command's, at the slow and fast corner of ``func``.
The loop slacks are the worst setup of each read-modify-write loop from
``check-paths``, power and drop those of the sign-off command over the loop
window of ``power_virus`` at the typical corner.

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

The spares cost 0.4 points of utilization and 1.16 mW, of which 0.79 mW is
the clock tree that now reaches the 66 spare flops and most of the rest
their own clock pins. The timing differences are of the size that a new
clock tree alone gives, as R15 showed: the build without spares has its
own tree (its east host feed was split instead of the west one), so each
slack moves a little either way. No figure comes near its limit. The drop
rose 0.26 mV on VSS with the clock tree's current in the band.

5 Not checked
=============

The spares were placed and checked in the final DEF, and no metal-only
change was made with them, so the steps of the specification, section 12.3,
are not tried yet. The SPARE_CELLS = 0 build ran the sign-off command's
slack, power and IR checks only.
