=============================================================
R42: the 2.1 layout, with the test-mode offset and hold pass
=============================================================

Run R42 built the layout of release 2.1 in a development folder, from the
2.0 synthesis and placement, whose stage keys did not change, through the
clock tree, global route, detailed route and final stages, and then timed
it with the sign-off command's timing groups at both levels
(``--only crossings,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions``). Three versions of the route stage were tried
before the one that was kept. ``make hold-split`` and ``make
capture-trees`` then read the final database with the flow platform's
Liberty, as sign-off does.

1 The route stage
=================

The first version kept the router's hold repair after detailed routing and
added the hold pass on each corner's extraction after it. The router's
repair stopped with an internal error in its third round, which changes a
few cells near by::

    [INFO RCX-0936] From now on each round changes few cells, near by, and keeps little in hand.
    thread '<unnamed>' panicked at crates/lp-opt/src/buf/sites.rs:98:64:
    index out of bounds: the len is 211 but the index is 211
    [CRITICAL LPN-0009] internal error: panicked at crates/lp-opt/src/buf/sites.rs:98:64:

It stopped the same way with and without its hold repair. Two rounds end
before that round, and the second round was undone in every trial, so the
repair is now limited to two.

With the router's hold repair in place (margin 0.1 ns on its one model,
the slow corner's capacitance), the pass on each corner's extraction found
every end at +0.103 ns or more at the fast corner, and still added 397 hold
cells, because the repair command pads ends that meet hold narrowly unless
told otherwise::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 517 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area ...
    [INFO RSZ-0032] Inserted 397 hold buffers.

The pass now repairs only ends under its margin (``-hold_missed_only``).
With that, and with the router's repair still adding its own 604 hold
cells, the layout held 1,659 hold cells.

The version kept skips hold in the router's repair. The hold pass then
read the worst hold at +0.082 ns (fast) and +0.186 ns (slow) and added no
cell, so every hold cell of 2.1 comes from the clock tree and global route
stages, on their estimates with a margin of 0.1 ns. Setup after routing
improved to +0.342 ns at 6.666 ns in the flow's report (+0.195 ns on 2.0).

2 Test-mode offset
==================

The clock tree stage put four buffers on the ADC mux's ``scan_clk`` input
and one on the host mux's, on placement estimates. The hold pass after
routing put two more on the host mux's, on the extraction. The stage's own
reports give the mean arrival at the slow corner before and after, in its
session's reference.

=======================  ==============  =============  =====  ===============  ==============  =====
Tree                     Tree, before    Tree, after    Added  Route, before    Route, after    Added
=======================  ==============  =============  =====  ===============  ==============  =====
``core_clk`` (core)      3.663           3.663          0      5.243            5.243           0
``adc_clk`` (ADC)        3.080           3.620          4      5.199            5.199           0
``host_rx_clk`` (host)   3.566           3.721          1      4.971            5.228           2
=======================  ==============  =============  =====  ===============  ==============  =====

``make capture-trees`` gives the arrivals from the ``scan_clk`` port on the
final layout, min, mean and max in ns, against R40's on 2.0.

=======  ==================  ==================  ==================  ==================
Tree     2.0, slow (R40)     2.1, slow           2.0, fast (R40)     2.1, fast
=======  ==================  ==================  ==================  ==================
core     2.90 / 3.23 / 3.31  2.82 / 3.16 / 3.23  1.16 / 1.33 / 1.38  1.13 / 1.30 / 1.36
adc      2.62 / 2.64 / 2.66  3.22 / 3.24 / 3.26  1.04 / 1.06 / 1.08  1.29 / 1.32 / 1.34
host rx  2.18 / 2.79 / 2.90  2.50 / 3.11 / 3.22  0.80 / 1.12 / 1.17  0.94 / 1.26 / 1.31
host tx  2.81 / 2.83 / 2.88  3.12 / 3.14 / 3.21  1.11 / 1.12 / 1.13  1.25 / 1.26 / 1.27
=======  ==================  ==================  ==================  ==================

The worst hold slack from each tree to each other tree in ``capture``,
which equals ``shift`` in every entry, is this on 2.1, in ns, with 2.0's
at the fast corner beside it.

==================  =======  =======  =======  ===============
Launch to capture   Slow     Typ      Fast     Fast, 2.0 (R40)
==================  =======  =======  =======  ===============
core to core        +0.185   +0.151   +0.082   +0.106
core to adc         +0.290   +0.173   +0.078   +0.360
core to host rx     +0.667   +0.449   +0.322   +0.482
core to host tx     +0.901   +0.546   +0.374   +0.494
adc to core         +0.570   +0.322   +0.198   +0.222
adc to adc          +0.399   +0.220   +0.113   +0.126
host rx to core     +0.568   +0.309   +0.172   +0.201
host rx to host rx  +0.278   +0.207   +0.088   +0.106
host rx to host tx  +0.467   +0.274   +0.154   +0.157
host tx to host rx  +0.366   +0.209   +0.119   +0.119
host tx to host tx  +0.440   +0.268   +0.145   +0.172
==================  =======  =======  =======  ===============

The pairs not listed have no timed path, or only the half-cycle path
through a lockup latch (host rx to ADC, over 25 ns). The trees now lie
within 0.13 ns of each other by their means at the slow corner, against
0.59 ns on 2.0. The cross-tree paths lost the margin that the offset had
given them in one direction and kept it in the other, and they meet hold
without cells of their own: the worst, +0.078 ns from the core tree into
the ADC tree (the sample FIFO's read pointer into its synchronizer), is
also sign-off's worst test-mode hold. The scan enable bound of
``capture`` has +40.568 ns at the slow corner.

The lockup latches stay where shift needs them. The trees' means now
agree, but single clock pins of two trees still lie up to 0.73 ns apart
at the slow corner (host rx at 2.50 ns against core at 3.23 ns), more than
a scan path between neighbouring flops of two trees holds without delay
cells, and a latch costs no shift cycle.

3 Hold against sign-off
=======================

The hold pass reads OpenRCX's extraction of each corner, scaled as
sign-off scales it. The table gives the pass's worst hold, the flow's
final report and the sign-off command's slack items on the same layout, in
ns.

=================  ==========  ============  =========  ==============
Scene              Hold pass   Final report  Sign-off   Sign-off less
                                                        the flow
=================  ==========  ============  =========  ==============
``func``, slow     +0.186      +0.186        +0.185     -0.001
``func``, fast     +0.082      +0.082        +0.082     0.000
``shift``, slow    +0.186      +0.186        +0.185     -0.001
``shift``, fast    +0.082      +0.082        +0.078     -0.004
``capture``, slow  +0.186      +0.186        +0.185     -0.001
``capture``, fast  +0.082      +0.082        +0.078     -0.004
=================  ==========  ============  =========  ==============

Sign-off's worst test-mode hold at the fast corner is the Gray pointer of
the sample FIFO into its first synchronizer flop (``rd_gray_q[0]``), which
``func`` does not time for hold, and the flow's timer reads that path
0.004 ns better. The specification, section 14.3, derives the pass's
margin of 0.06 ns from these differences and the SRAM views' temperature.
Setup in ``func`` at the slow corner is +0.342 ns in the flow's report and
+0.356 ns at sign-off at 6.666 ns (+0.989 ns at 7.299 ns).

4 Repair cells
==============

``make repair-buffers`` counts the cells by kind and stage, on 2.0 (R34)
and 2.1 (R42).

=======================  =======  ================================
Kind                     2.0      2.1 (tree, global route, final)
=======================  =======  ================================
hold                     1,782    1,053 (892, 1,053, 1,053)
rebuffer                 1,391    1,468
remap                    37       37
fanout                   983      998 (676, 998, 998)
load_slew                1,131    1,130
max_cap                  588      562
all repair cells         5,912    5,248
tie cells                3,972    1,995
=======================  =======  ================================

``make hold-split`` divides the hold cells by end pin and by the modes that
need them to keep 0 ns and 0.1 ns of hold slack.

=========================  ============  ============  ============  ============
Hold cells                 2.0, 0 ns     2.1, 0 ns     2.0, 0.1 ns   2.1, 0.1 ns
=========================  ============  ============  ============  ============
needed by ``func``         467           450           716           685
needed by test modes only  55            1             161           4
needed by no mode          1,260         602           905           364
all                        1,782         1,053         1,782         1,053
=========================  ============  ============  ============  ============

Counted by R34's causes, the cells on paths that only the test modes time
fell from 677 on 2.0 (343 on logic from more than one clock, 334 on scan
inputs alone) to 218 (56 and 162). Of the 162 scan-input cells, 122 sit
ahead of the command FIFO's words and 20 ahead of ``cmd_data_q``. They were
put in at the clock tree stage on placement estimates, which leave out
most of the wire of these short paths between neighbouring flops, and
``make hold-split`` finds 160 of them needed by no mode. They are kept,
since a layout without them was not built. The 450 SRAM write-data cells
are the largest share, since the 256x32 two-port macro asks for 1.04 ns of
hold at the slow corner.

5 Not checked
=============

The development folder's layout was not taken through the sign-off
command's layout, power, decks or function checks. The release run R43
does that from a clean checkout. The test-mode offset buffers are sized
and counted by the stage reports, not by ``make repair-buffers``, which
counts them as clock cells.
