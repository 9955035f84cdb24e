=============
biwa-cac runs
=============

Every run that decided something has a record in this folder. The table
lists them in order, with the figures of the last stage each reached. Slack
is the worst setup slack in ``func`` at the slow corner, hold the worst hold
slack at the fast corner.

====  ===========  ==========  ===============  ========  =========  =========  ========  =====  ===============  ===========================
Run   Date         Commit      Stage reached    WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area             Record
====  ===========  ==========  ===============  ========  =========  =========  ========  =====  ===============  ===========================
R01   2026-12-22   working     synthesis        n/a       n/a        n/a        n/a       n/a    28,632 cells     ``r01_first_synthesis.rst``
R02   2026-12-22   c28ec39     synthesis        n/a       n/a        n/a        n/a       n/a    26,561 cells     ``r01_first_synthesis.rst``
R03   2026-12-22   c28ec39     global place     -0.600    -4.084     -0.269     n/a       n/a    53.3% of core    ``r03_placement.rst``
R04   2026-12-22   c28ec39     RTL sign-off     n/a       n/a        n/a        n/a       n/a    n/a              ``r04_function.rst``
R05   2026-12-22   4c4afa5     RTL sign-off     n/a       n/a        n/a        n/a       n/a    n/a              ``r05_mutants.rst``
R06   2026-12-22   7abf637     global place     -0.460    -2.716     -0.269     n/a       n/a    53.4% of core    ``r06_placement.rst``
R07   2026-12-22   older RTL   full sign-off    +0.581    0.000      +0.090     0         n/a    n/a              ``r07_first_full_pass.rst``
R08   2026-12-22   397652d     full sign-off    -0.646    -0.646     +0.136     0         27     56.7% of core    ``r08_rebuild.rst``
R09   2026-12-22   3f34bb6     sign-off, lvs    +0.459    0.000      +0.140     0         n/a    56.6% of core    ``r09_signoff.rst``
R10   2026-12-22   44b33fc     sign-off, drc    +0.459    0.000      +0.140     0         n/a    56.6% of core    ``r10_signoff.rst``
R11   2026-12-22   583615c     sign-off, drc    +0.459    0.000      +0.140     0         n/a    56.6% of core    ``r11_signoff.rst``
R12   2026-12-22   a74a454     SIGNOFF PASS     +0.459    0.000      +0.140     0         0      56.6% of core    ``r12_signoff.rst``
R13   2026-12-22   3bdcae8     RTL sign-off     n/a       n/a        n/a        n/a       n/a    n/a              ``r13_mutants.rst``
R14   2026-12-22   f794080     GDS, power, IR   +0.419    0.000      +0.138     0         n/a    56.6% of core    ``r14_hotspots.rst``
R15   2026-12-22   63fe76b     SIGNOFF PASS     +0.419    0.000      +0.138     0         0      56.6% of core    ``r14_hotspots.rst``
R16   2026-12-23   29d57ac     SIGNOFF PASS     +0.458    0.000      +0.140     0         0      56.6% of core    ``r16_signoff.rst``
R17   2026-12-23   c1db02f     timing checks    +0.121    0.000      +0.132     0         n/a    56.9% of core    ``r17_spares.rst``
R18   2026-12-23   3e77813     SIGNOFF PASS     +0.121    0.000      +0.132     0         0      56.9% of core    ``r18_signoff.rst``
R19   2026-12-23   3e77813     extra DRC, FEOL  n/a       n/a        n/a        n/a       316    n/a              ``r19_drc_front.rst``
R20   2026-12-23   560759c     SIGNOFF PASS     +0.121    0.000      +0.132     0         0      56.9% of core    ``r20_release.rst``
R21   2026-12-23   29d57ac     SIGNOFF PASS     n/a       n/a        n/a        0         0      n/a              ``r21_rebuild_1p0.rst``
R22   2026-12-23   4983403     change checks    +0.404    0.000      +0.119     n/a       0      56.9% of core    ``r22_metal_revision.rst``
R23   2026-12-23   ae949a2     extra DRC, 1.1   n/a       n/a        n/a        n/a       0      n/a              ``r23_drc_extra.rst``
R24   2026-12-23   d2c6fbf     1.1 PASS, 1.2    +0.121    0.000      +0.132     0         0      56.9% of core    ``r24_release.rst``
R25   2026-12-23   ffa25f9     SIGNOFF PASS     +0.404    0.000      +0.119     0         0      56.9% of core    ``r25_release.rst``
R26   2026-12-23   ffa25f9     extra DRC, 1.2   n/a       n/a        n/a        n/a       316    n/a              ``r23_drc_extra.rst``
R27   2026-12-23   9830edb     SIGNOFF PASS     +0.404    0.000      +0.119     0         0      56.9% of core    ``r25_release.rst``
R28   2026-12-23   6f83e45     RTL sign-off     n/a       n/a        n/a        n/a       n/a    n/a              ``r28_bench_periods.rst``
R29   2026-12-23   4e4e01a     GDS, base E      +0.510    0.000      +0.137     0         0      57.0% of core    ``r29_base_e.rst``
R30   2026-12-23   4e4e01a     timing, 6.666    -0.269    -0.698     +0.112     0         n/a    57.0% of core    ``r30_gap_150.rst``
R31   2026-12-23   a580200     SIGNOFF PASS     +0.364    0.000      +0.112     0         0      57.0% of core    ``r31_signoff.rst``
R32   2026-12-23   9830edb     SIGNOFF PASS     +0.404    0.000      +0.119     0         0      56.9% of core    ``r32_rebuild_1p2.rst``
R33   2026-12-24   a8981e9     extra DRC, E     n/a       n/a        n/a        n/a       312    n/a              ``r33_drc_extra_e.rst``
R34   2026-12-24   ab958cb     timing, 2.0      +0.196    0.000      +0.106     0         n/a    57.0% of core    ``r34_layout_150.rst``
R35   2026-12-24   e21cdf2     IR, no straps    n/a       n/a        n/a        n/a       n/a    57.0% of core    ``r35_ir_straps.rst``
R36   2026-12-24   e21cdf2     extra DRC, 2.0   n/a       n/a        n/a        n/a       312    n/a              ``r36_drc_extra_2p0.rst``
R37   2026-12-24   a15c7fb     SIGNOFF PASS     +0.196    0.000      +0.106     0         0      57.0% of core    ``r37_release.rst``
R38   2026-12-24   97739c8     SIGNOFF PASS     +0.196    0.000      +0.106     0         0      57.0% of core    ``r37_release.rst``
R39   2026-12-24   97739c8     SIGNOFF PASS     +0.196    0.000      +0.106     0         0      57.0% of core    ``r39_rebuild_2p0.rst``
R40   2026-12-24   0f6ceb6     timing, capture  +0.196    0.000      +0.106     0         n/a    57.0% of core    ``r40_capture_2p0.rst``
R41   2026-12-24   97739c8     power breakdown  n/a       n/a        n/a        n/a       n/a    n/a              ``r41_power_breakdown.rst``
R42   2026-12-24   55f4bed     timing, 2.1      +0.356    0.000      +0.078     0         n/a    55.7% of core    ``r42_layout_2p1.rst``
R43   2026-12-24   999de23     SIGNOFF PASS     +0.356    0.000      +0.078     0         0      55.7% of core    ``r43_release.rst``
R44   2026-12-24   ea6755c     SIGNOFF PASS     +0.356    0.000      +0.078     0         0      55.7% of core    ``r43_release.rst``
R45   2026-12-24   ea6755c     extra DRC, 2.1   n/a       n/a        n/a        n/a       312    n/a              ``r45_drc_extra_2p1.rst``
R46   2026-12-24   ea6755c     SIGNOFF PASS     +0.356    0.000      +0.078     0         0      55.7% of core    ``r46_rebuild_2p1.rst``
R47   2026-12-24   e1954e4     final, host out  n/a       n/a        n/a        0         n/a    n/a              ``r47_host_delay.rst``
R48   2026-12-24   1c7bda3     final, host out  +0.117    0.000      +0.070     0         n/a    n/a              ``r47_host_delay.rst``
R49   2026-12-24   503e0fe     SIGNOFF PASS     +0.121    0.000      +0.073     0         0      55.9% of core    ``r49_layout_3p0.rst``
R50   2026-12-24   ab6e6e4     checks, 2.1      n/a       n/a        n/a        n/a       n/a    n/a              ``r50_library_alignment.rst``
R51   2026-12-24   adb30f2     SIGNOFF PASS     +0.121    0.000      +0.073     0         0      55.9% of core    ``r51_release.rst``
R52   2026-12-24   54a9d97     SIGNOFF PASS     +0.121    0.000      +0.073     0         0      55.9% of core    ``r51_release.rst``
R53   2026-12-24   503e0fe     extra DRC, 3.0   n/a       n/a        n/a        n/a       312    n/a              ``r53_drc_extra_3p0.rst``
R54   2026-12-25   7af4755     GDS, base 0      +0.090    0.000      +0.076     4 edges   0      57% of core      ``r54_repairs.rst``
R55   2026-12-25   c543280     checks, spares   +0.090    0.000      +0.076     4 edges   n/a    57% of core      ``r57_release.rst``
R56   2026-12-25   87f2aca     sign-off, cross  +0.141    0.000      +0.063     2 edges   n/a    57.1% of core    ``r57_release.rst``
R57   2026-12-25   d37eb1e     SIGNOFF PASS     +0.319    0.000      +0.063     2 edges   0      57.1% of core    ``r57_release.rst``
R58   2026-12-25   81f3696     SIGNOFF PASS     +0.319    0.000      +0.063     2 edges   0      57.1% of core    ``r57_release.rst``
R59   2026-12-25   d37eb1e     extra DRC, 3.1   n/a       n/a        n/a        n/a       312    n/a              ``r59_drc_extra_3p1.rst``
R60   2026-12-25   bdbc9c8     sign-off, paras  +0.235    0.000      +0.066     1 edge    0      57.4% of core    ``r60_release.rst``
R61   2026-12-25   d982292     SIGNOFF PASS     +0.235    0.000      +0.066     1 edge    0      57.4% of core    ``r60_release.rst``
R62   2026-12-25   64d126d     SIGNOFF PASS     +0.235    0.000      +0.066     1 edge    0      57.4% of core    ``r60_release.rst``
====  ===========  ==========  ===============  ========  =========  =========  ========  =====  ===============  ===========================

Runs R01 and R02 were synthesis only. R04, R05 and R13 ran the testbench,
coverage and mutant groups of the sign-off command on the RTL. From R08 on
the slack is the flow's report on the extracted layout, and the DRC count
leaves out the bond pad markers that the sign-off command notes and does
not count. R07's slack is the sign-off command's. The DRC of R07, R10 and
R11 had not finished its extra rules when the records were written, so no
count is given for them (see each record). R12, R15 and R16 ran the main
rules and the density rules only.

R14 ran the flow and the sign-off command's power and IR checks on the main
build folder. R15 and R16 were ``make signoff`` from a clean checkout, and
R16 also ran the release bar on the same build. R16 is release 1.0.

R17 is the series of release 1.1 builds in the main build folder, with the
sign-off command's timing checks on each, and a build without spare cells
for their cost; its row gives the last build. R18 was ``make signoff`` from
a clean checkout of 3e77813, with the same layout as R17's last build; its
two release bar runs gave no pass (one failed on the record check against
the R16 figures, one was cut off with the machine). R19 ran the kit's
extra front-end DRC rules on R18's GDS outside sign-off; its DRC count is
the recommended pad rules Pad.kR and Pad.d1R, and no other rule of that
part has a marker.

R20 rebuilt release 1.1 from a clean checkout of 560759c beside the locked
limits and ran the release bar on the same build; both gave SIGNOFF PASS
and every figure equals R18's. R21 rebuilt release 1.0 from 29d57ac with
``make signoff`` (SIGNOFF PASS, figures equal to R16's); it ran only the
sign-off command's checks and the IR map, so its row gives no flow slack or
utilization.

R22 built metal revision 1 (``biwa_cac_m1``) on R20's final database in the
working tree and ran its checks one by one; its slack is the sign-off
command's, and its DRC count the mask list's disallowed changes. R23 ran
the latch-up and back-end parts of the extra DRC rules on the release 1.1
GDS and found why R19 and the window probes counted Pad.kR differently; the
1.2 GDS was not run. R24 is the release run of 1.2 from a clean checkout:
the base level passed sign-off and its release bar with every recorded
figure equal to 1.1's, and the change's level had not ended when the
session closed (see its record).

R25 is the release run of 1.2 that R24 did not finish: ``make signoff`` on a
clean checkout of ffa25f9 gave SIGNOFF PASS for ``biwa_cac`` with the 1.1
figures and for ``biwa_cac_m1``; its row gives the sign-off command's slack
of the change's level, as R22's does, and its overflow is the base's. R26 ran all 22 groups of the extra DRC rules on
the 1.2 GDS; its DRC count is the recommended pad rules' markers, as on 1.1.
R27 ran ``make signoff`` again on a second clean checkout of the release
commit 9830edb, which holds the change's recorded figures, and both release
bars on its build: all SIGNOFF PASS, with ``runs/signoff.csv`` written
unchanged.

R28 ran every testbench run at four core periods and three seeds, before
and after the bench's changes for the 150 MHz grade, with the mutant and
coverage groups. R29 built base revision E in the working tree, with the
saturation flag in the RTL; its slack is the flow's. R30 timed that layout
at 6.666 ns with the sign-off command (its slack row) and built the same
RTL with the flow's clock at 6.666 ns as a trial, which met every timing
check at that period (+0.341 ns). R31 signed off base revision E as
``biwa_cac`` from a clean checkout, with ``--record`` and the release bar,
on a layout equal to R29's. R32 rebuilt release 1.2 from its commit with no
lock beside it, both levels and both release bars passing; its row gives
the change's level, as R25's does. R33 ran the kit's extra DRC rules on
the R31 GDS; 21 of 22 groups ended with only the recommended pad rules
marked, and lu_c had not ended at the stop.

R34 built the layout of release 2.0 at 6.666 ns, found why the flow's
timing differed from sign-off's, fixed it, and counted the repair cells by
kind; its slack is the sign-off command's at 6.666 ns. R35 built the same
layout without the SRAM straps for the IR map before them. R36 ran the
kit's extra DRC rules on the 2.0 GDS, all 22 groups ending with only the
recommended pad rules marked. R37 signed off both grades of release 2.0
from a clean checkout with ``--record``, and R38 rebuilt the commit of its
figures with every recorded figure unchanged and passed both release bars.
R38 is release 2.0. From R34 on, the slack and hold columns are those of
the 150 MHz grade.

``em_north_feed.rst`` records the EM check of the R16 grid at the fast
corner and the cause of the north supply pads' low current. It changed no
layout, so it has no row in the table.

``drc_lu_c.rst`` records why the latch-up group lu_c of the extra DRC
rules ran for over 2 h, and the rewrite of its two slow derived layers
that ends it in about 11 min with the same markers. On the R33 GDS both
forms find no LU.c or LU.c1 marker.

RTL freeze is declared on the RTL of commit edd10c7, from which R08 to R16
were built. A later RTL change needs a reason from a report, a review
finding or a failing test, stated in its commit. R17 to R19 were built from
the RTL of a5673b3, which adds the ID register's revision fields for that
reason.

``make signoff`` asks the sign-off command to record its figures in
``signoff.csv`` when a run ends. R12 was the first whole run to end, with
SIGNOFF PASS, and wrote the file. R09 had been stopped and R10 and R11
were still in the DRC's extra rules, which R12 leaves out as the command's
release bar does at this size (see ``r12_signoff.rst``). The file now holds
the figures of both levels from R60, which R61 and R62 wrote again
unchanged (release 3.2).

Outside the numbered runs, the kit's extra front-end DRC rules were split
into 13 groups that run side by side with ``scripts/drc_split.py``, and
tried on windows of the R16 GDS. The record "Extra front-end DRC rules in
groups, tried on windows of the R16 GDS" gives the groups and the window
times. The full run on the release 1.1 GDS is R19.
