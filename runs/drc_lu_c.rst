===========================================================
The latch-up group lu_c: cause of its run time, and a cure
===========================================================

The group lu_c of ``scripts/drc_split.py`` holds the kit's latch-up rules
LU.c and LU.c1 (maximal extension of an abutted NWell or substrate tie
beyond its contact, 6.00 um). It took 1 h 48 min on the 1.1 GDS (R23) and
2 h 31 min on the 1.2 GDS (R26), and had not ended when the R33 record
was written. That R33 run did end afterwards, at 02:05:42 UTC, with exit 0
after 2 h 29 min 59 s and 4.0 GB, and with no marker for LU.c or LU.c1.
So base revision E has the kit's own verdict on these two rules, and it
also serves below as the reference for the cheaper form of the group.

1. Cause
========

The group spends its time in one derived layer. These lines are from
R33's deck log::

    2026-12-23 23:40:16 +0000: Memory Usage (2072720K) : derived Abut_NWell_Tie_PAct
    2026-12-24 01:58:38 +0000: Memory Usage (2121104K) : derived Abut_PWell_Tie_NAct
    2026-12-24 02:03:44 +0000: Memory Usage (3739876K) : checked LU.c
    2026-12-24 02:05:41 +0000: Memory Usage (3739876K) : checked LU.c1

The kit derives that layer as ``NAct.ext_interacting(Abut_PWell_Tie)``,
the n+ Activ that shares an edge with an abutted substrate tie. Its
``ext_interacting`` runs KLayout's universal DRC step on every merged NAct
polygon. The step collects each tie polygon whose box touches the NAct
polygon, whole and not cut down, and computes a boolean and an edge
selection with it, so its cost is the sum, over the NAct polygons, of the
points of the ties beside them. The merged ties sit in the top cell, so
deep mode computes the layer there, flat. This is why R23's flat run and
its run with three threads were no faster.

The tie polygons were counted on the whole die with the KLayout Python
module, using the deck's booleans for NAct, PAct and the wells. The table
gives them by region. A pair is an NAct polygon beside a tie, and the
points handled are the tie points that these pairs carry into the step.

===========================  =====  =========  ========  =======  =======  =======
Ties                         Count  Points     Largest   Longest  Pairs    Points
                                               (points)  (um)              handled
===========================  =====  =========  ========  =======  =======  =======
Substrate, standard cells    184    1,133,936  18,364    3,166    283,300  4.2e9
Substrate, SRAM macros       6      5,656      1,028     699      704      6.9e5
NWell, standard cells        73     55,172     4,936     3,166    13,720   2.0e7
Pad ring, seal ring          0      0          0         0        0        0
===========================  =====  =========  ========  =======  =======  =======

The cost lies in the standard-cell rows. The p+ tie under the VSS rail of
every cell merges with its neighbours into one polygon as long as the row,
and each nMOS diffusion that abuts it notches it, which gives up to 18,364
points a row. Each of the 283,300 nMOS diffusions beside those strips then
carries a whole strip through the step. The NWell ties of the rows are
notched far less often, which is why ``Abut_NWell_Tie_PAct`` took 36 s.

The time follows the points handled, and so the square of the row length.
Window C of section 3 (300 by 450 um of rows) and window E (a band 80 um
high across the die) hold about as many pairs, but E's strips are as long
as the rows. The next table compares them with the die.

==========  =======  =============  ==========================
Region      Pairs    Points         Abut_PWell_Tie_NAct
                     handled        (kit's lines, one thread)
==========  =======  =============  ==========================
Window C    15,513   1.7e7          19 s
Window E    17,783   1.9e8          241 s
Die         283,300  4.2e9          2 h 18 min
==========  =======  =============  ==========================

2. Cure
=======

``drc_split.py`` now cuts each tie down to its part within 10 nm of the
opposite Activ before the selection, and keeps the kit's
``ext_interacting`` for the selection itself. The group deck derives::

    Abut_NWell_Tie_Near = Abut_NWell_Tie.ext_and(PAct.sized(0.01.um))
    Abut_NWell_Tie_PAct = PAct.ext_interacting(Abut_NWell_Tie_Near)
    Abut_PWell_Tie_Near = Abut_PWell_Tie.ext_and(NAct.sized(0.01.um))
    Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie_Near)

in place of the kit's two lines. NAct and PAct are disjoint by their
definition (PAct is Activ not NAct), so a tie never overlaps the Activ it
is tested against, and ``ext_interacting`` selects an Activ polygon only
when it shares an edge of nonzero length with a tie. Every such edge lies
within 10 nm of that Activ, where the cut tie is equal to the whole tie, so
exactly the same polygons are selected. The distances and rules of the kit
are unchanged. The deck is still cut from the kit's deck at run time, and
``drc_split.py`` stops with a FAIL when the kit's line for either layer
differs from the one the rewrite replaces. ``--kit-derivations`` runs the
kit's lines unchanged. No other group uses these two layers.

3. Equality
===========

Both forms of the group ran with one thread in deep mode on five windows
cut with ``drc_split.py window``. The ties, the two selected layers and
their contacts were written out by a few lines added to the probe decks
(not kept) and compared by XOR with the KLayout Python module. The windows are listed below, with the time of
``Abut_PWell_Tie_NAct`` and of the whole group in each form.

======  ======================  ==================================  ==============  ==============
Window  Box (um)                Contents                            Layer (s)       Group
                                                                    kit, rewritten  kit, rewritten
======  ======================  ==================================  ==============  ==============
A       1150, 0, 1450, 560      seal ring, south pad ring, rows,    0.55, 0.13      0:22, 0:20
                                SRAM edges at x 1299.6, 1314.3
B       2700, 950, 3000, 1544   rows, SRAM edges at x 2773.5,       2.87, 0.16      0:28, 0:21
                                2788.9, north pad ring, seal ring
C       1500, 550, 1800, 1000   rows only                           19.2, 0.66      1:01, 0:43
E       0, 480, 3917, 560       full-length rows, top edges of      240.6, 0.95     6:06, 2:00
                                five SRAMs, west and east pad
                                ring, seal ring
F       0, 1130, 3917, 1544     SRAM top edges, rows, north pad     2.23, 0.38      0:30, 0:29
                                ring, seal ring
======  ======================  ==================================  ==============  ==============

In every window, and in the seeded layouts below, the derived layers of
the two forms have the same polygon counts and an empty XOR, and the
marker databases hold the same markers. The next table gives the polygon
counts, which are those of both forms.

=========================  =====  =====  ======  ======  ======  ===========  =====  =====
Layer                      A      B      C       E       F       C, seeded    Bad    Clean
=========================  =====  =====  ======  ======  ======  ===========  =====  =====
Abut_PWell_Tie_NAct        570    1,949  15,513  18,295  2,574   15,513       2      2
Abut_NWell_Tie_PAct        386    447    1,230   3,098   0       1,230        1      1
Abut_PWell_Tie_Cont        1,277  1,218  1,254   11,124  0       1,254        2      2
Abut_NWell_Tie_Cont        1,466  1,809  5,108   12,272  0       5,108        1      1
LU.c markers               0      0      0       0       0       0            1      0
LU.c1 markers              0      0      0       0       0       2            2      0
=========================  =====  =====  ======  ======  ======  ===========  =====  =====

"C, seeded" is window C flattened, with the Activ cut by two slots 0.5 um
wide at x 1600 and 1640 um (y 700 to 740 um) and the 827 contacts on ties
between them removed. Both forms mark the same two stretches of substrate
tie there.

"Bad" and "Clean" are the two layouts of ``tests/cases/lu_ties.py``. The
bad one holds a substrate tie and an NWell tie 11 um long, each abutting a
source and with no contact of its own, and a substrate tie that another
n+ Activ touches only at a corner. It gives one LU.c and two LU.c1 markers
in both forms, and the summary exits 1. The clean one (``--clean``) has a
contact on each tie, gives none, and the summary exits 0.

``drc_split.py compare`` matches the markers of two run folders rule by
rule, by cell and shape. It exits 0 on the two forms of the bad layout,
and 1 on the bad layout against the clean one. A wrong rewrite with the
sizing left out lost both LU.c1 markers, and ``compare`` reported it and
exited 1::

    lu_c       LU.c1                       2        0          2           0
    MARKERS DIFFER in 1 rule

4. Whole die
============

The group ran on the R33 GDS with the rewrite, with two threads and again
with one, and its markers were compared with R33's run of the kit's
lines::

    scripts/drc_split.py start baseE.gds die1 --only lu_c --threads 1 --per-group 1 --timeout 90
    scripts/drc_split.py summary die1
    scripts/drc_split.py compare die1 luc

The summary and the comparison of the run with one thread read::

    lu_c       latchup  ended                    0:11:26         3.8 GB     2        0
    No marker in the groups that ended.
    lu_c       LU.c                        0        0          0           0
    lu_c       LU.c1                       0        0          0           0
    Same markers, rule by rule, in 1 group

The table compares the three runs. The run with two threads used 106% of
one core, so a second thread gains little.

=========================  ===========  ===========  ===========
Figure                     Kit's lines  Rewritten    Rewritten
=========================  ===========  ===========  ===========
Threads                    1            1            2
Abut_NWell_Tie_PAct        36 s         20 s         21 s
Abut_PWell_Tie_NAct        2:18:22      18 s         20 s
LU.c                       4:59         5:01         4:24
LU.c1                      1:57         2:19         2:09
Group                      2:29:59      0:11:26      0:10:33
Peak memory                4.0 GB       3.8 GB       4.2 GB
LU.c, LU.c1 markers        0, 0         0, 0         0, 0
=========================  ===========  ===========  ===========

5. Not checked
==============

The derived layers were compared on the five windows and the two seeded
layouts only. On the whole die the two forms were compared by their
markers, of which there are none. A window changes the geometry near its
cut edges, but both forms ran on the same window files, so this does not
weaken their comparison.
