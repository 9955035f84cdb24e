=====================================================
R22: metal revision 1 built on the release 1.1 layout
=====================================================

Run R22 built the metal-only change of release 1.2 in the working tree, on
the final database of release 1.1 that R20 had built from a clean checkout,
and ran the change's checks one by one. The change table is in the
specification, section 12.4, and the flag's behaviour in the interface
description, section 7.2.

The change stage (``make eco``) took under a minute: the router rerouted the
touched nets in under a second with 2 violations after its first pass and 0
after the second, and found no antenna fault. The spares used, by type:

=====================  ====
Cell                   Used
=====================  ====
``sg13g2_sdfrbp_1``    1
``sg13g2_nand2_1``     2
``sg13g2_nor2_1``      2
``sg13g2_inv_1``       2
``sg13g2_mux2_1``      2
``sg13g2_and2_1``      1
``sg13g2_or2_1``       1
Total                  11
=====================  ====

The stage removed the wires of 32 nets and routed them again, 1,643 um of
wire before and 4,081 um after, so 2,438 um was added (the flag's output and
the clear decode cross 650 um each, and the reset net ``net4882`` grew from
144 to 681 um). The sign-off command's frozen check counted 34 rerouted nets
(it also counts the two nets of the revision tie cells).

The first build left the tie-low cell of revision bit 0 with its output on
no net, and the frozen check counted it as removed (``cells_removed`` 1).
The cell now takes over the open net of the tie-high cell. After that the
frozen check passed all 11 items with 0 cells added, removed, resized and
moved::

    PASS  frozen       11 of 11 items passed, 56 s

The sign-off command's timing on the change (``--only frozen,timing``) gave
setup +0.404 ns in func at the slow corner, against +0.405 ns in 1.1, still
on ``addr_q[6]`` to ``data_q[31]``, and hold +0.119 ns in both modes at the
fast corner, as in 1.1. Its equivalence, RTL, structure, crossing and size
checks passed against the patched RTL and its synthesis (4,729 registers,
26,605 cells), with 293 of 16,714 compare points resting on random cycles,
as in 1.1. The design and bench checks passed with the patched testbench
(12 runs).

The touched paths at the slow corner in func, with the change's own
extraction, from ``scripts/eco_paths.tcl``:

==================  ===========  ==========
Path                Setup slack  Hold slack
==================  ===========  ==========
set into the flag   +1.210       +1.034
W1C clear           +1.855       +1.313
flag read-back      +4.727       +1.658
STATUS decode       +2.796       +1.739
clamp select        +1.142       +1.249
==================  ===========  ==========

The set path had 1.21 ns to spare, so the condition was not registered a
cycle earlier. ``check-eco-paths`` gives these paths before and after at
every corner in both modes from the two levels' sign-off extractions; its
table belongs to the release run.

The project's checks on the change's layout passed: the floorplan and
layer targets with 4,729 of 4,729 flops on the chain and the used flop
counted (``check-layout``), the scan shift with 9,458 bits compared
(``check-scan``), the clock trees at three corners, the power comparison,
the worst path report, and ``check-spares`` with 550 spares remaining and
the 11 used ones named as ``eco/used_spares.txt`` lists. The views were
written and read back, and every model was within the 0.05 ns bound
(``views_compare: PASS``).

The mask list (``check-masks``) compared the change's GDS and DEF with the
base's in 223 s. Twelve layers changed, all of them allowed, and the 78
special nets of the two DEF files are equal::

    Metal2.drawing 10/0      133   Metal2.filler 10/22    70
    Via1.drawing 19/0         27   Via2.drawing 29/0     139
    Metal3.drawing 30/0       69   Metal3.filler 30/22   193
    Via3.drawing 49/0         40   Metal4.drawing 50/0    32
    Metal4.filler 50/22      115   Via4.drawing 66/0      28
    Metal5.drawing 67/0       14   Metal5.filler 67/22   334
    mask_list: PASS, only Metal1 to Metal5 and Via1 to Via4 changed

Metal1 shows no change: the router joined revision bit 0 to the tie-high
cell on Via1 and Metal2. Every other layer, Activ and GatPoly fill, the top
metals, Passiv and the seal ring among them, is unchanged. The mask list was
taken on the first build, before the tie-low cell kept its net. That second
build moves only the tie-low cell's output from no net to the open net, on
no layer, and its mask list is part of the release run.

The change also found a fault of the chain report: the placement's chain
walk followed buffers and inverters only and stopped after 68 flops at the
first hold delay cell of the routed database. It now follows the delay
cells, which placed databases do not hold.
