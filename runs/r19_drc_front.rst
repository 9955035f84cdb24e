=====================================================
R19: extra front-end DRC rules on the release 1.1 GDS
=====================================================

Run R19 checked the kit's extra front-end DRC rules, the part of the extra
rules that never ended in R10, R11 or any later start of the whole deck, on
the final GDS of release 1.1. It is a run outside sign-off. The GDS is the
one that R18's ``make signoff`` wrote and checked (copied before the
release bar ran, SHA-256 kept beside it).

The 179 rules ran in the 13 groups of ``scripts/drc_split.py``, each cut
from the kit's maximal deck into a folder of its own, in KLayout's deep
mode with one thread each and six groups at a time::

    scripts/drc_split.py start final11.gds groups --threads 6 --per-group 1
    scripts/drc_split.py summary groups

The queue started at 06:32:54 UTC and the last group ended at 07:02:09 UTC,
29 min 15 s later. Every group ended, so every rule has a verdict. The
summary is listed below.

==========  ===========  =======  ======  =====  =======
Group       State        Time     Memory  Rules  Markers
==========  ===========  =======  ======  =====  =======
nwell_e     ended        1:15     1.1 GB  1      0
wells       ended        4:55     1.9 GB  18     0
activ_c     ended        0:17     0.8 GB  1      0
activ       ended        2:35     1.8 GB  7      0
gatpoly     ended        4:31     1.7 GB  6      0
filler      ended        0:14     0.7 GB  9      0
psd_d       ended        15:17    2.5 GB  1      0
psd_e       ended        5:50     1.5 GB  1      0
implant     ended        7:00     3.1 GB  26     0
cont_b1     ended        1:20     1.7 GB  1      0
contact     ended        25:18    7.6 GB  17     0
device      ended        3:14     1.8 GB  38     0
edge        ended        2:39     0.9 GB  53     316
==========  ===========  =======  ======  =====  =======

The summary exits 1, which means that every group ended and some found
markers. The markers by rule are:

======== ======= ==========================================================
Rule     Markers Meaning
======== ======= ==========================================================
Pad.d1R  172     recommended: bond pad to the Activ of its own I/O cell
Pad.kR   144     recommended: TopVia2 under the passivation opening
======== ======= ==========================================================

Both are recommended rules inside or between the kit's bond pad and I/O
cells as the platform places them, the same rules that the window probes of
R12 and R16 found. Those probes counted 13,248 Pad.kR markers over 28
overlapping windows with the whole deck, against 144 here on the whole die.
R23 found the cause: this run's deep mode counts the 144 TopVia2 of the one
bond pad cell once, and the probes' flat mode counts them at each of its 92
placements (144 x 92 = 13,248). No well, Activ, GatPoly, implant, contact,
filler, device or seal ring rule has a marker, so the GatPoly filler fix of
R11 (GFil.c) now has a verdict on the whole die.

The slowest groups were the contact rules (Cnt.f first among them, 25 min,
7.6 GB) and pSD.d (15 min). The part had never ended before because earlier
starts ran it in flat mode in one process, where the Activ and contact steps
grow two to five times with the area, or ran the whole deck, which derives
every layer before its first rule. The other parts of the extra rules
(the four latch-up parts, which ended clean in R10, and the back-end part,
which ended with no counted marker in R10 and R11) were not run again on this GDS.
