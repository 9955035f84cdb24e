====================================================
R23 and R26: extra DRC rules on releases 1.1 and 1.2
====================================================

Sections 1 to 3 are run R23, on the release 1.1 GDS. Section 4 is run R26,
which ran all of the extra rules on the release 1.2 GDS.

Run R23 was to check all of the kit's extra DRC rules (the maximal deck's front-end,
latch-up and back-end parts) on the final GDS of release 1.2, a metal-only
change, outside sign-off, in groups side by side as R19 ran the front-end
part. Before it, this record settles why R19 and the window probes counted
the recommended rule Pad.kR so differently, and gives the latch-up and
back-end groups with their times and markers on the release 1.1 GDS as the
reference for 1.2.

1. Pad.kR: 144 in R19 against 13,248 in the window probes
==========================================================

The kit's maximal deck states the rule as a selection of polygons, in the
recommended rules::

    TopVia2.inside(Passiv_dfpad)     # Passiv_dfpad = Passiv.ext_and(dfpad)

so each TopVia2 lying wholly inside the passivation opening over a bond
pad is one marker, with no edge pairs and no merging. On the release 1.1
GDS the 144 TopVia2 and the dfpad shape under the opening all sit in one
cell, the kit's bond pad cell, which the 92 I/O cells of the pad ring place
once each (92 dfpad shapes on the flattened die).

The rule was cut out of the kit's deck alone (with its four derived layers,
as ``scripts/drc_split.py`` cuts a group) and run with one thread on the
whole 1.1 die and on two windows cut with ``scripts/drc_split.py window``:
window 0 (x 0 to 600 um, y 0 to 420 um) and window 1 (x 560 to 1,160 um,
same y), the first two windows of the probes' grid, which overlap by 40 um.
The kit's whole deck, latch-up rules off as in the probes, ran on the same
windows. Markers were counted from each marker database, with the cell they
were written in.

=========================  ====  ======  ========  =========================
Run                        Mode  Pad.kR  Time      Cells of the markers
=========================  ====  ======  ========  =========================
die, Pad.kR alone          deep  144     4.7 s     bond pad cell
die, Pad.kR alone          flat  13,248  3.3 s     top cell
window 0, Pad.kR alone     deep  144     0.1 s     bond pad cell
window 0, Pad.kR alone     flat  576     0.1 s     top cell
window 0, whole deck       flat  576     113 s     top cell
window 1, Pad.kR alone     deep  252     0.2 s     bond pad cell and two
                                                   variants of it (72, 36)
window 1, Pad.kR alone     flat  972     0.1 s     top cell
window 1, whole deck       deep  252     113 s     as Pad.kR alone, deep
window 1, whole deck       flat  972     178 s     top cell
=========================  ====  ======  ========  =========================

The cause is the mode. In deep mode KLayout checks a cell once and writes
its markers into that cell, once for the cell however often it is placed.
R19 ran deep, so its 144 markers are the 144 TopVia2 of the one bond pad
cell, and the marker database names a single placement of it as an example.
The probes of R12 and R16 ran flat, where every placement gives its own
markers in top coordinates: 144 x 92 = 13,248, the probes' count exactly.
Both runs found the same vias. Running the whole deck instead of the rule
alone changes nothing, in either mode: no derived layer differs. The
probes' merging of overlapping windows was right as well: 13,248 has no
repeat in it. The repeats were among the 72,062 markers that the probes
read before merging (window 0 holds a whole pad that window 1 holds in
part, for example). On a window a pad cut by the window's edge becomes a
variant of the bond pad cell, which is why window 1 gives 252 in deep mode:
144 for its whole pads and 72 and 36 for its two cut pads.

Pad.d1R (the pad to the Activ of its own I/O cell) differs for another
reason. It relates shapes of two cells, so KLayout computes it in the top
cell, and the die gives 172 markers in either mode, as in R19. The probes
kept 158 because they dropped every marker within 10 um of a cut edge: of
the 172 edge pairs, each about 80 um long along a pad side, 14 lie within
10 um of a cut edge in every window that holds them, eight of them in no
window at all since they are longer than the 40 um overlap. Dropping those
14 from the 172 leaves 158 exactly. These are the markers that the R12
record, section "A probe of the kit's full deck in windows", says the probe
would miss.

The record "Extra front-end DRC rules in groups, tried on windows of the
R16 GDS", section "4. Markers", already notes that deep mode counts a
marker inside a cell once for the cell. The summary of
``scripts/drc_split.py`` now says so for each rule: after the count it
gives how many of the markers lie in cells below the top and in how many
cells. Every marker of a deep run is a real shape, so a rule with no
marker in deep mode has none in flat mode either.

2. The latch-up and back-end parts in groups
============================================

The maximal deck holds 272 rules. R19's 13 front-end groups hold 179 of
them. The other 93 are five latch-up rules and 88 back-end rules (metal,
via, metal filler and slit rules). ``scripts/drc_split.py`` now holds these
too, in four latch-up and five back-end groups, so no rule of the deck is
outside a group.

==========  ========  ==================  =======  ==============================
Group       Part      Sections            Derived  Rules
==========  ========  ==================  =======  ==============================
lu_a        latch-up  7.2                 55       LU.a
lu_c        latch-up  7.2                 29       LU.c, LU.c1 (2)
lu_d        latch-up  7.2                 18       LU.d
lu_d1       latch-up  7.2                 66       LU.d1
metal       back end  5.16, 5.17          27       M1 to M5: c, c1, d (15)
via         back end  5.19, 5.20          26       V1 to V4: b1, c1 (8)
mfiller     back end  5.18, 5.23, 5.26    8        M1Fil to M5Fil: a1, b, d,
                                                   TM1Fil and TM2Fil: a, b, d
                                                   (21)
slit_low    back end  7.3                 24       Slt on Metal1 to Metal3 (18)
slit_high   back end  7.3                 48       Slt on Metal4 to TopMetal2
                                                   (26)
==========  ========  ==================  =======  ==============================

The latch-up groups are the four latch-up parts that the sign-off command
cut the extra rules into when it ran them in R10 and R11, with LU.c and
LU.c1 together. The command cut the rest into one front-end part and one
back-end part, six parts in all. In R10 the five parts other than the front
end ended, the latch-up ones clean after 2 h 29 min. In R11 the four that
ended were three latch-up parts and the back-end part. The record "R19:
extra front-end DRC rules on the release 1.1 GDS" spoke of four back-end
parts, and now names the four latch-up parts and the one back-end part.

The same ``start`` and ``summary`` commands run every part. ``--part``
chooses the parts (``front``, the default, so R19's command is unchanged,
``latchup``, ``back`` or ``all``), and ``--timeout`` gives each group a
time in minutes, after which it is ended::

    scripts/drc_split.py groups --part latchup,back
    scripts/drc_split.py start GDS OUT --part latchup,back --threads 5 --per-group 1 --timeout 240
    scripts/drc_split.py summary OUT

The summary gives each group's part and one of these states: ended,
running, not started, timed out (exit 124, or 137 when the group had to be
killed after its time), or failed (any other exit, an exit 0 with no end
line in the log, or no exit code left). Only an ended group's markers are
counted, and the summary exits 2 unless every group ended with a readable
marker database, as before. A trial with a limit of one minute on the
die reported both groups as timed out, said that no group ended, so no
rule had a verdict, and exited 2.

3. Reference on the release 1.1 GDS
===================================

The latch-up and back-end groups ran on the same 1.1 GDS as R19 (SHA-256
6b5f25c2...22fd563) in deep mode, with one thread each, five at a time, the
recommended rules on and a limit of 240 min a group::

    scripts/drc_split.py start final11.gds lb11 --part latchup,back --threads 5 --per-group 1 --timeout 240
    scripts/drc_split.py summary lb11

The queue started at 10:50:33 UTC. The five back-end groups had all ended
by 10:56:03, three of the four latch-up groups by 11:12:08, and the last,
lu_c, at 12:38:08, 1 h 47 min 35 s after the start. Every group ended, so
every rule has a verdict. The summary is listed below.

==========  ========  ===============  =======  ======  =====  =======
Group       Part      State            Time     Memory  Rules  Markers
==========  ========  ===============  =======  ======  =====  =======
lu_a        latch-up  ended            21:33    2.9 GB  1      0
lu_c        latch-up  ended            1:47:33  3.9 GB  2      0
lu_d        latch-up  ended            15:13    5.6 GB  1      0
lu_d1       latch-up  ended            14:18    2.6 GB  1      0
metal       back end  ended            2:38     2.1 GB  15     0
via         back end  ended            1:07     1.0 GB  8      0
mfiller     back end  ended            0:15     0.8 GB  21     0
slit_low    back end  ended            0:53     1.3 GB  18     0
slit_high   back end  ended            0:26     0.7 GB  26     0
==========  ========  ===============  =======  ======  =====  =======

The summary exits 0: no latch-up or back-end rule has a marker on the 1.1
GDS. These are the first verdicts of these parts since R10 and R11, on an
earlier layout. The five back-end groups took 5 min 19 s together. A rule
with no marker in deep mode has none in flat mode either (section 1). The slowest steps were M1.c1 (61 s), LU.a (17 min), the
derived layer size_Cont of LU.d (12 min) and LU.d1 (12 min).

The group lu_c (LU.c and LU.c1) held the run for 1 h 38 min of its
1 h 48 min in one step: the derived layer Abut_PWell_Tie_NAct, the n+ Activ
that touches an abutted substrate tie (``NAct.ext_interacting(Abut_PWell_Tie)``),
at 2.0 GB. LU.c and LU.c1 themselves took 5 min and 2 min. In R10 the
sign-off command's LU.c part, flat, was its longest, and the latch-up parts
took 2 h 29 min. Two more runs of lu_c alone, each with a limit of 240 min,
were started at 11:38 UTC to see whether flat mode or three threads end it
sooner::

    scripts/drc_split.py start final11.gds luc_flat --only lu_c --mode flat --threads 1 --per-group 1 --timeout 240
    scripts/drc_split.py start final11.gds luc_deep3 --only lu_c --threads 3 --per-group 3 --timeout 240

With three threads lu_c ended clean after 1 h 57 min, 10 min later than
with one. The flat run spent 1 h 51 min on the same derived layer, at
7.3 GB, and was stopped by hand at 2 h 1 min, at 7.9 GB, before LU.c; the summary
reports it as failed (exit 1) and counts none of its rules. Deep mode with
one thread is therefore kept for lu_c, and the latch-up part needs about
1 h 50 min of a 1.2 run, whatever the other groups take beside it.

4. Release 1.2 (R26)
====================

Run R26 ran all 22 groups of the extra rules on the 1.2 GDS in deep mode,
with one thread each, five at a time, the recommended rules on and a limit
of 240 min a group::

    scripts/drc_split.py start dev12.gds all --part all --threads 5 --per-group 1 --timeout 240
    scripts/drc_split.py summary all

The GDS is the change's final GDS of the working tree, built from commit
ffa25f9 (SHA-256 9181a520...be35d1f03, the checksum covering its time
stamps). The mask list compared it with the 1.2 GDS of the release run R25:
57 layers read and 0 changed, and the two DEF files are byte for byte equal
(``r25_release.rst``), so the verdicts hold for R25's GDS.

The queue started at 15:47:44 UTC and the last group, lu_c, ended at
18:28:53, 2 h 31 min after its own start at 15:57:44. It ran beside two
``make signoff`` runs (R25 and R27), which is why it took 44 min longer than
on 1.1. Every group ended, so every rule has a verdict. The summary exits 1,
since the edge group has markers:

==========  ========  ==========  ===========  ==========  ===========
Group       Part      1.1 time    1.1 markers  1.2 time    1.2 markers
==========  ========  ==========  ===========  ==========  ===========
nwell_e     front     1:15        0            1:18        0
wells       front     4:55        0            5:18        0
activ_c     front     0:17        0            0:14        0
activ       front     2:35        0            2:55        0
gatpoly     front     4:31        0            4:55        0
filler      front     0:14        0            0:14        0
psd_d       front     15:17       0            16:18       0
psd_e       front     5:50        0            6:12        0
implant     front     7:00        0            6:59        0
cont_b1     front     1:20        0            1:18        0
contact     front     25:18       0            25:48       0
device      front     3:14        0            3:11        0
edge        front     2:39        316          2:57        316
lu_a        latch-up  21:33       0            29:26       0
lu_c        latch-up  1:47:33     0            2:31:09     0
lu_d        latch-up  15:13       0            20:54       0
lu_d1       latch-up  14:18       0            18:46       0
metal       back end  2:38        0            3:03        0
via         back end  1:07        0            1:23        0
mfiller     back end  0:15        0            0:16        0
slit_low    back end  0:53        0            1:01        0
slit_high   back end  0:26        0            0:29        0
==========  ========  ==========  ===========  ==========  ===========

The markers are those of 1.1, rule by rule: Pad.d1R 172 and Pad.kR 144,
both recommended rules inside the kit's pad cells (section 1). No rule of
the front-end, latch-up or back-end parts has a marker that 1.1 did not
have, and the back-end groups, which judge the metal that changed, have
none.
