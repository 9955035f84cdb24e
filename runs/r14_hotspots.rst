==============================================
R14 to R16: IR hot spots and the SRAM straps
==============================================

The static drop is now taken over the loop window of ``power_virus``, from
the first rise of ``dac_frame`` to its last change, which the testbench
prints as ``loop_start_ns`` and ``loop_end_ns`` (62,107 to 164,557 ns). The
configuration phase before the loop had diluted the power behind the drop
to 97.14 mW in R12. Over the loop window the same layout draws 112.24 mW,
55.50 mW of it in the core cells and SRAMs, and the drop rises to 8.97 mV
on VDD and 10.84 mV on VSS. These are the before maps (``doc/ir_before.png``,
drawn by ``scripts/ir_map.py`` from a ``--only power,ir`` run of the
sign-off command on R12's layout). The R08 maps stay in ``r08_ir_maps.png``
as what they were.

Hot spots
=========

``scripts/ir_hotspots.py`` lists each rail's worst 25 um tiles, at least
150 um apart, with the power density of the tile and its neighbours against
the average of the standard cells over the rows (0.022 W/mm2), and the units
whose cells draw most of that power. On R12's layout it gave::

    VDD: worst 8.97 mV at (1643, 544) um
      8.97 mV at (1642.5, 543.8)  1.46 x average  SRAM within 50 um: acc_q0
      8.90 mV at (1495.2, 537.3)  1.04 x average  SRAM within 50 um: acc_q0
      8.88 mV at (1772.6, 567.0)  1.57 x average  SRAM within 50 um: none
      8.83 mV at (2479.7, 544.3)  1.32 x average  SRAM within 50 um: acc_i1
    VSS: worst 10.84 mV at (1732, 548) um
     10.84 mV at (1731.7, 548.5)  1.35 x average  SRAM within 50 um: acc_q0
     10.81 mV at (2555.5, 540.5)  0.82 x average  SRAM within 50 um: acc_i1
     10.78 mV at (2345.6, 540.2)  0.82 x average  SRAM within 50 um: acc_i1
     10.76 mV at (1574.7, 540.8)  0.90 x average  SRAM within 50 um: acc_q0

Every hot spot lies in the bottom 50 um of the logic band, over the
accumulator SRAMs of both lanes, between x = 1,300 and 2,600 um. The power
there is between 0.8 and 1.6 times the average, drawn mostly by clock tree
buffers, hold buffers and logic cells, so the drop does not come from local
density. It comes
from the grid: the two SRAM rows fill both long core edges from end to end,
and the core grid's TopMetal1 stripes stop at every SRAM. The logic band
was therefore fed only from its two ends and the 60 um centre channel, and
its current ran up to 1,600 um along the 4 um TopMetal2 straps. VSS drops
more because its ring is the inner one and its pad straps join it on
TopMetal1 through a via array, but the pad joints are small next to this.

The cause was confirmed on R12's database by solving the grid again with
one layer's resistance set near zero, a diagnosis by hand with the router's
analyzer that is not part of the flow. Of the 10.84 mV on VSS, TopMetal2
held 6.7 mV, TopMetal1 4.5 mV, TopVia2 2.2 mV and Metal1 2.9 mV (the parts
overlap), while the stacked vias from Metal1 to Metal5 held 0.6 mV and
TopVia1 none. Widening the logic band's TopMetal2 straps from 4 to 16 um,
which costs no signal track either, lowered the worst drop by only 0.8 mV
on VDD and 1.6 mV on VSS in the same analysis, so it was not taken.

Fix
===

``flow/sram_straps.tcl`` lays a 4 um TopMetal1 strap over every second
supply pin column of each SRAM, from the net's nearest ring side or strap
below the SRAM to the nearest one above, joined by a TopVia2 array where it
crosses a strap of its own net. A strap centred on a Metal4 pin of its own
net clears the other net's via stacks, which stand on the pins between, and
a column whose strap would come within 2 um of the other net's shapes is
left clear. The straps have no via below TopMetal1, so they take no Metal2
to Metal5 track, and no stripe was added on Metal5. No via stack to Metal1
was added over the cluster. The script lays 149 straps and 289 joins and
leaves 27 columns clear.

R14 ran the flow to the GDS with the straps laid after the floorplan's grid
(commit f794080), and the sign-off command's power and IR checks on the
result: 3.36 mV on VDD and 4.08 mV on VSS. R15 ran ``make signoff`` on that
layout (commit 63fe76b) and gave SIGNOFF PASS. The placement was unchanged,
but the clock tree builder gave a different tree on the changed database and
routing followed it, so the timing moved: the sign-off setup slack of
``func`` at the slow corner fell from +0.448 to +0.388 ns (a configuration
register path), and the PI integrator loop lost 0.034 ns while the
accumulator loops gained 0.229 ns.

That is timing given away by a grid change, so the straps were moved to
the routed database (commit 29d57ac). They lie above every routing layer, so
the final stage lays them after routing, and the clock tree, the routes and
the placement stay exactly those of R12: the final DEF of R16 has R12's
components and nets, and only the supply nets differ. R16 is the final
sign-off run (``r16_signoff.rst``).

Cost
====

The Metal5 figure sums the global route guides over the logic band between
the accumulator and coefficient SRAMs, x = 1,314 to 2,773 um and y = 511 to
1,049 um, against its horizontal tracks (``scripts/cluster_usage.py``). The
loop slacks are ``make check-paths`` on the extracted layout, and the last
two rows are the sign-off command's slack check.

====================================  ============  ============  ============
Figure                                R12, before   R15, straps   R16, straps
                                                    in the        on the
                                                    floorplan     routed
                                                                  database
====================================  ============  ============  ============
Worst drop, VDD (mV)                  8.97          3.36          3.35
Worst drop, VSS (mV)                  10.84         4.08          4.07
Worst point, VDD (um)                 (1643, 544)   (813, 771)    (813, 771)
Worst point, VSS (um)                 (1732, 548)   (813, 775)    (813, 775)
Metal5 guides over the logic band     37.1%         36.9%         37.1%
Global route overflow                 0             0             0
Setup, accumulator loops (ns)         +0.665        +0.894        +0.665
Setup, PI integrator loop (ns)        +0.996        +0.962        +0.996
Setup, decoupler (ns)                 +1.097        +1.099        +1.097
Sign-off setup, func, slow (ns)       +0.448        +0.388        +0.448
Sign-off hold, worst (ns)             +0.113        +0.113        +0.113
====================================  ============  ============  ============

In R16 the global route and its guides are those of R12, since the straps
come after routing. The extraction sees the straps' coupling to the Metal5
wires over the SRAMs, which moves the flow's own report by 1 to 5 ps. The
loops and the sign-off slack of R16 equal R12's to the picosecond shown.

The worst points after the change are at the east edge of the setpoint SRAM
in the west end of the band, and in the middle of the band at 3.3 to 4.0
mV. The north row's 1P SRAMs (``param``, ``integ``, ``coef``) got no straps,
because their 2.81 um supply pins are narrower than the strap. This was left
as it is, since the drop is a quarter of the limit.
