=====================================================================
Extra front-end DRC rules in groups, tried on windows of the R16 GDS
=====================================================================

The sign-off command leaves the kit's extra DRC rules out at the release
bar, because biwa_cac has over 10,000 cells. When R10 and R11 ran them, the
command split them into six parts, and the front-end part (179 rules) had
not ended after 2 h 40 min. The kit's whole maximal deck on the final GDS
had not ended after 3 h 3 min either (record of R16, section "DRC beyond
the release bar"). Neither run printed a finished rule, so a single
slow check withheld the verdict of all the others.

``scripts/drc_split.py`` now splits the same 179 rules into 13 groups and
runs each group side by side in a folder of its own, with a pinned thread
count and its own marker database. This record covers the groups and a
trial on windows of the R16 GDS, outside sign-off. The full die has not
been run yet. That run is left for the next release's GDS, with a larger
thread budget.

1. Groups
=========

Each group's deck is cut from the kit's maximal deck (``sg13g2_maximal.drc``
under ``$PDK_ROOT``) when the run starts. It keeps the deck's header and
switches, the group's rules, and only the derived layers that those rules
reach. A line is logged with time and memory after each derived layer and
before and after each rule, because the kit's deck logs nothing between
loading the layout and its first rule. The five rules that were the
slowest on the windows (section 3) each have a group of their own. The
table lists the groups with their sections of the design manual.

==========  ==================  =======  ==========================================
Group       Sections            Derived  Rules
==========  ==================  =======  ==========================================
nwell_e     5.1                 38       NW.e
wells       5.1 to 5.3          71       NW.a, c, c1, d, d1, e1, f, NW.c1.dig,
                                         d1.dig, e1.dig, PWB.a to c, NBL.a,
                                         NBLB.a to d (18)
activ_c     5.5                 4        Act.c
activ       5.5, 5.7            26       Act.d, e, TGO.a to e (7)
gatpoly     5.8                 83       Gat.a3, a4, b1, c, e, f (6)
filler      5.6, 5.9            4        AFil.a, a1, b, i, GFil.a, b, c, f, j (9)
psd_d       5.10                12       pSD.d
psd_e       5.10                18       pSD.e
implant     5.10 to 5.13        83       pSD (14 rules), nSDB (4), EXTB (3),
                                         Sal (5) (26)
cont_b1     5.14                1        Cnt.b1
contact     5.14, 5.15          60       Cnt.f, g, h, j, CntB (13 rules) (17)
device      6.1 to 6.7          85       npnG2 (10), npn13G2, L and V (5),
                                         Rsil (6), Rppd (5), Rhi (6), nmosi (5),
                                         Sdiod.a (38)
edge        6.9 to 6.11, 9.1    172      Pad (9), Padc.d, Seal (33), MIM (6),
                                         LBE (4) (53)
==========  ==================  =======  ==========================================

The 179 rules are the same set as the front-end part of R11, rule for rule.
The maximal deck's other 93 rules (metal, via, metal filler, slit and
latch-up) are outside these groups. ``scripts/drc_split.py groups`` prints
the full list from the kit's deck.

2. Running
==========

The full run on the final GDS is started with::

    scripts/drc_split.py start build/biwa_cac/final/biwa_cac.gds build/drc_front \
        --threads 26 --per-group 2

This writes a deck, rule list and thread count into ``build/drc_front/GROUP/``
for each group and starts a queue in the background. The queue runs a group
under a shell of its own, which writes ``start``, ``end`` and ``rc`` even if
the queue is stopped. At most ``--threads`` threads run at once. With fewer
than 26 threads, groups wait in the order of the table above, and a group
that does not end keeps its slot. The mode is KLayout's deep mode unless
``--mode flat`` is given, and the recommended rules stay on, as in R11.

The run is read at any time with::

    scripts/drc_split.py summary build/drc_front

It prints each group's state, run time, peak memory and markers, then the
markers by rule of the groups that ended, and names every group that has
not ended with its time and the step it is busy with. The exit code is
given below.

====  ===================================================================
Exit  Meaning
====  ===================================================================
0     every group ended with a readable database and no marker
1     every group ended with a readable database, and markers were found
2     a group has not ended, or a folder has no readable marker database
====  ===================================================================

A KLayout run that is killed can still write its database with no items, so
the markers of a group that has not ended are not counted and do not read
as clean.

3. Windows
==========

The windows were cut from the R16 GDS (release 1.0) with
``scripts/drc_split.py window``. Window A (x 400 to 1,000 um, y 0 to
600 um) holds eight south I/O cells with seven bond pads, the seal ring
along the die edge, the west end of an SRAM of the south row and standard
cells. Window B (0 to 600 um in both axes) holds the south-west corner
cell with seven I/O cells, the corner of the seal ring and the edge of an
SRAM. Window C (x 400 to 1,600 um, y 0 to 600 um) is twice A. Every run
used at most three threads, one for each group.

The 13 groups took the times below, in seconds, with three groups at a
time. Window A took 1 min 25 s in all in deep mode, and window C took
6 min in flat mode. Peak memory is the resident size in GB that GNU time
reported, against 0.39 GB after a window was loaded.

==========  ======  ======  ======  ======  ======  ======  =======
Group       A deep  B deep  B flat  C flat  A deep  C flat  A deep
            time    time    time    time    memory  memory  markers
==========  ======  ======  ======  ======  ======  ======  =======
nwell_e     19      8       5       33      0.42    0.93    192
wells       21      16      6       49      0.44    0.93    59
activ_c     3       3       18      132     0.40    0.70    28
activ       11      10      5       62      0.45    0.94    5
gatpoly     17      14      7       113     0.44    0.97    26
filler      3       4       3       3       0.39    0.39    11
psd_d       16      15      10      35      0.48    0.77    0
psd_e       8       8       5       41      0.43    0.93    0
implant     21      19      9       108     0.44    1.03    29
cont_b1     11      20      25      45      0.52    1.34    0
contact     27      68      61      170     0.59    2.24    26
device      14      15      14      86      0.50    1.06    0
edge        16      15      9       25      0.41    0.93    265
==========  ======  ======  ======  ======  ======  ======  =======

Before the split into 13, the same rules ran in eight groups on windows A
and C. Their logs gave the slowest steps below, in seconds, and the single
rules of section 1 were taken from them.

===========  ======  ======  ======  ======  ==========================
Step         A deep  C deep  A flat  C flat  Group before the split
===========  ======  ======  ======  ======  ==========================
NW.e         16      16      <1      1       wells
pSD.d        15      22      13      18      implant
pSD.e        4       11      2       5       implant
Cnt.b1       10      10      19      42      contact
Act.c        1       1       44      123     activ
Cont_SQ      6       5       12      22      contact (derived layer)
===========  ======  ======  ======  ======  ==========================

In deep mode, doubling the window (A to C) added at most 45% to a group's
time, and pSD.e was the one step that grew faster than the area. In flat
mode, which the command used in R11, the steps on Activ, GatPoly and Cont
took two to five times as long on the doubled window (Act.c 44 to 123 s,
Cnt.b1 19 to 42 s, pSD.i 3 to 16 s), and the memory of a group about
doubled.
At that rate the die, 17 times the area of A, would take Act.c alone about
an hour in flat mode and the whole part several hours, which fits the
2 h 40 min that R11 ran without a finished rule. This is an estimate from
two windows, not a measurement.

4. Markers
==========

In deep mode a marker inside a cell is counted once for the cell, so the
counts above are lower than the flat counts of the same window. The flat
run of the eight groups on window A gave the markers below, in top
coordinates, split by their distance from a cut edge of the window.

==========  ===================  ===================
Rule        Within 10 um of cut  Further from a cut
==========  ===================  ===================
Act.d       604                  0
NW.e        192                  0
NW.c        103                  0
GFil.j      50                   0
CntB.c      44                   0
CntB.g2     38                   0
pSD.c       35                   0
Act.c       28                   0
pSD.i       25                   0
Gat.c       24                   0
Pad.kR      24                   948
Pad.d1R     1                    12
AFil.a1     5                    0
Gat.e       2                    0
NW.a        1                    0
pSD.a       1                    0
==========  ===================  ===================

The flat run of the 13 groups on window B, at the die corner, gave the same
picture. Of its 1,345 markers, the 837 away from the two cut edges are
Pad.kR (828) and Pad.d1R (9), and the seal ring rules gave none. Away
from the cut edges only the recommended pad rules Pad.kR and Pad.d1R
remain, inside and between the kit's bond pad and I/O cells, as the probes
of R12 and R16 found. The window markers therefore say nothing against the
layout, and the full run decides.

5. The summary on broken folders
================================

The summary was tried on two broken runs of window A. With the database
of one group removed and that of another cut short, it reported::

    filler     ended                    0:00:03         0.4 GB     9     none
    drc_split: build/drc_window/broken/psd_e/markers.lyrdb: no element found: line 12, column 327
    psd_e      ended                    0:00:08         0.4 GB     1 unreadable
    13 of 13 groups ended, 2 of them with no readable database.
    NO DATABASE filler: no readable markers.lyrdb, so its rules have no verdict
    NO DATABASE psd_e: no readable markers.lyrdb, so its rules have no verdict

and exited 2. A group whose KLayout was killed after 14 s left a database
with no items. It was reported as below, next to a group still running,
and the summary exited 2::

    NOT ENDED psd_d: running after 0:00:17, at: checking pSD.d
    NOT ENDED contact: stopped, exit 1 after 0:00:14, at: deriving GP_Nsram

6. Not checked
==============

The full die was not run, so no group has a verdict on the R16 GDS, and
the full-die time of each group is not known. The windows do not show what
held the kit's whole deck for 3 h 3 min in deep mode on the die. Every
group ended within 3 min on every window, and a copy of window A with
closed p-tap and NWell rings drawn around it, as the seal ring and the pad
ring close around the die, ran as fast as the open window. The log of each
group names the step it is busy with, so the full run will show where the
time goes.

The memory of a group on the die was not measured either. Loading the die
took 0.65 GB in R16. Scaled from windows A and C by area (17 times A), a
group would need up to about 4 GB in deep mode, and in flat mode the
contact group about 15 GB and the 13 groups together over 48 GB. The full
run should therefore use deep mode, whose time and memory grew far less
with the window's area.
