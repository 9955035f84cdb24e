==============================================
R40: capture mode on the release 2.0 layout
==============================================

Run R40 timed the release 2.0 layout, built from commit 0f6ceb6, in
the new ``capture`` mode next to ``shift`` and ``func``, and split its hold
cells by the pins they serve and the modes that need them. It read the
final database and the final stage's extraction of each corner, which
equal the sign-off command's, with OpenROAD (``make capture-trees`` and
``make hold-split``). The first pass read the kit's later release of the
standard-cell Liberty, which put the worst test-mode hold at +0.020 ns
where sign-off reads +0.106 ns. R40 was run again with the flow
platform's Liberty, which the layout flow and the sign-off command read,
and the figures below are that second pass's.
R40 also traced two kinds of repair cells that R34 left open, with trial
runs of global and detailed route on a copy of the layout's clock tree
stage database. The layout itself was not changed.

In both test modes ``test_mode`` is high, and ``scan_clk`` drives every
clock tree through its clock mux. The trees below the muxes are the
functional trees. In ``capture`` the scan enable is not held but bounded to
one shift cycle, so the capture pulse times the data and scan inputs of
every flop.

1 The sign-off command's timing groups
======================================

With the limits that bind ``scan_clk`` and the scan pins in both test
modes and the ``capture`` mode added to both levels' configurations, R40
ran the sign-off command's crossing and timing groups on the 2.0 layout
(``--only crossings,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions``). Every timing group passed at both levels, with
51 slack items each and the worst hold in ``capture`` at +0.106 ns at the
fast corner, the same end point as ``shift``. The crossing check failed
first, because the functional inputs are asynchronous to ``scan_clk`` in
``capture``::

    fail unlisted/capture: 38 crossings with no [[crossing]] entry: adc0_data[9] (asynchronous) to u_core.u_adc_capture.data0_q[9] (scan_clk), ...

They got a static entry for ``capture``, since the tester holds them
through the capture pulse. An entry for ``rst_n`` in the test modes, which
the plan expected to need, failed instead, because both test modes hold
``rst_n`` high by case analysis and so the reset has no crossing there::

    fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken

With the static entry alone the crossing check passed, 12 of 12 items, at
both levels, and the early run on the placed layout passed ``sdc``,
``exceptions`` and ``constrained``.

2 Clock trees in test mode
==========================

A sink belongs to the tree of the clock mux that its clock pin reaches.
The core tree includes the DAC leaf. The host mux feeds both sides of the
host link, so its sinks are split into the transmit registers
(``u_host_tx``, "host tx") and the rest ("host rx"). The forwarded host
clock's own mux is held low in test mode and clocks no register. Sinks
include the SRAM clock ports. R40's late arrivals from the ``scan_clk``
port, derates included, are these.

=======  =====  ==================  ==================  ==================
Tree     Sinks  Slow (ns)           Typ (ns)            Fast (ns)
                min / mean / max    min / mean / max    min / mean / max
=======  =====  ==================  ==================  ==================
core     3,816  2.90 / 3.23 / 3.31  1.79 / 2.02 / 2.07  1.16 / 1.33 / 1.38
adc      415    2.62 / 2.64 / 2.66  1.60 / 1.64 / 1.66  1.04 / 1.06 / 1.08
host rx  506    2.18 / 2.79 / 2.90  1.30 / 1.74 / 1.80  0.80 / 1.12 / 1.17
host tx  76     2.81 / 2.83 / 2.88  1.74 / 1.75 / 1.77  1.11 / 1.12 / 1.13
=======  =====  ==================  ==================  ==================

The core tree arrives about 0.6 ns (slow) and 0.27 ns (fast) after the ADC
tree, because it is deeper. The host rx tree spreads over 0.72 ns at the
slow corner, since the clock tree script leaves its two branches uneven.

R40's worst slack from each launch tree to each capture tree follows, in
ns. ``capture`` and ``shift`` gave the same figure in every entry, so one
column stands for both at each corner. "None" means that no timed path
joins the two trees.

==================  =======  =======  =======  =======  =======  =======
Launch to capture   Setup                      Hold
------------------  -------------------------  -------------------------
tree                Slow     Typ      Fast     Slow     Typ      Fast
==================  =======  =======  =======  =======  =======  =======
core to core        +43.530  +46.064  +47.389  +0.317   +0.215   +0.106
core to adc         +48.217  +48.791  +49.139  +0.953   +0.586   +0.360
core to host rx     +47.615  +48.425  +48.865  +1.037   +0.680   +0.482
core to host tx     +46.081  +47.561  +48.356  +1.160   +0.715   +0.494
adc to core         +22.582  +23.478  +23.993  +0.635   +0.354   +0.222
adc to adc          +24.946  +24.904  +24.869  +0.419   +0.236   +0.126
adc to host rx      none     none     none     none     none     none
adc to host tx      none     none     none     none     none     none
host rx to core     +47.459  +48.380  +48.907  +0.603   +0.367   +0.201
host rx to adc      +22.340  +23.278  +23.796  +26.562  +25.948  +25.603
host rx to host rx  +45.227  +47.068  +48.080  +0.396   +0.237   +0.106
host rx to host tx  +43.716  +46.294  +47.612  +0.470   +0.276   +0.157
host tx to core     none     none     none     none     none     none
host tx to adc      none     none     none     none     none     none
host tx to host rx  +24.890  +24.848  +24.846  +0.372   +0.208   +0.119
host tx to host tx  +43.815  +46.307  +47.642  +0.475   +0.287   +0.172
==================  =======  =======  =======  =======  =======  =======

Every pair meets setup and hold at every corner, and the worst hold,
+0.106 ns at the fast corner, equals sign-off's. The setup figures near 22
to 25 ns are the half cycle through the scan lockup latches. The pairs
that cross domains in ``func``, where they are false paths for hold, keep
0.12 to 0.49 ns at the fast corner. The scan enable bound of ``capture``
has +36.986 ns at the slow corner, into the scan enable of
``u_lane0.buffer_data[2][16]``.

3 Hold cells by pin and mode
============================

``make hold-split`` groups the hold cells of the final stage into chains: a
hold cell with no hold cell before it, and the hold cells that its output
reaches through repair cells. One OpenROAD session times ``func``,
``shift`` and ``capture`` at the fast and slow corners and gives the worst
hold path to each end of each chain, with its slack and each chain cell's
stage delay on it. Without the chain the path would have the slack less
those delays. A mode needs as many of the chain's cells on the path as it
takes, largest delay first, to bring that back to 0 ns. The estimate leaves
out the change of slews and loads around the cells, and counts the wire
from the driver to the first cell as the chain's, so needs come out
slightly high. The run takes under a minute.

R40 split the 1,782 hold cells (901 chains) of the 2.0 layout as follows.

============  =====  ===============  ===============  ===============  ==============
End pin       Cells  Func             Test modes       None, chain      None, beyond
                     (and test)       only             not needed       need
============  =====  ===============  ===============  ===============  ==============
register D    662    94               55               296              217
register SCD  338    1                0                335              2
SRAM pin      699    305              0                91               303
output pad    66     66               0                0                0
other         17     1                0                14               2
all           1,782  467              55               736              524
============  =====  ===============  ===============  ===============  ==============

The cells that each mode and corner needs on its own were these in R40.

============  ====  ====  ====  ====  ====  ====
End pin       Func        Shift       Capture
------------  ----------  ----------  ----------
kind          Fast  Slow  Fast  Slow  Fast  Slow
============  ====  ====  ====  ====  ====  ====
register D    85    90    55    18    55    18
register SCD  1     0     1     0     1     0
SRAM pin      304   279   304   279   304   279
output pad    66    16    0     0     0     0
other         1     0     1     0     1     0
all           457   385   361   297   361   297
============  ====  ====  ====  ====  ====  ====

So 1,260 hold cells (71%) are needed by no mode for 0 ns of slack. The
repairs aim for 0.1 ns. Kept to that margin, R40's split gives 716 cells
for ``func``, 161 for the test modes only and 905 for none. The 55 data
input cells that only the test modes need at 0 ns sit on paths between
clock domains, which ``func`` does not time for hold, and follow from the
trees' offset behind the muxes. The scan input chains are almost all
needed by no mode (335 of 338 at 0 ns, 295 at 0.1 ns). They were added at
the clock tree stage on placement estimates, where the short scan paths
between neighbouring flops have little wire. The repair after detailed
route added 601 hold cells on its one slow-corner model, padding ends
that met hold narrowly, although only one end was under its 0.1 ns
margin (+0.097 ns, the address of ``acc_q0``).

Counted by R34's causes, as ``make repair-buffers`` gives them, 677 hold
cells served paths that only the test modes time: 343 on logic from more
than one clock and 334 on scan inputs alone.

4 Fanout buffers at global route
================================

The repair after global route adds 290 fanout buffers on 2.0, where
R34 had seen nets of 8 loads or fewer and suspected its slew and load
margins of 15% (``ROUTE_SLEW_MARGIN``, ``ROUTE_CAP_MARGIN``). R40 ran the
stage, or its design repair alone, again on a copy of the clock tree stage
database with other settings. The margins are not the cause. The kit's fanout limit of 8 is,
as the repair keeps a reserve under it on global route parasitics. R40's
trials gave these counts of buffers from that repair.

=========================================================  =======
Trial on the clock tree stage database                     Buffers
=========================================================  =======
the flow's settings (margins 15%)                          293
margins 0                                                  308
margins 5%                                                 303
margins 30%                                                316
margins 0, ``set_max_fanout 100`` on the design            308
margins 0, the libraries' ``default_max_fanout`` at 9      161
margins 0, the libraries' ``default_max_fanout`` at 10     3
margins 15%, placement parasitics instead of global route  35
=========================================================  =======

The buffered nets hold 7 or 8 loads. At the clock tree stage 118 of 1,180
nets of 7 loads and 150 of 1,841 nets of 8 loads got one, all but four of
them driven by a size 1 cell and spanning 73 to 106 um (tenth to ninetieth
percentile), against 34 to 95 um for the nets left alone. Of the nets of
6 loads only five got one, each with SRAM diodes added to its loads,
although 502 of them have a size 1 driver and span over 80 um. After detailed route the same limit is kept without the reserve.
With the limit at 10 for global route only, the repair after detailed
route found 2 fanout violations against the kit's 8. The router's log
lines are kept in the tools README.

No project setting removes these buffers. The smallest change that did is
to give the global route stage libraries whose ``default_max_fanout`` is
10, derived from the kit's, and keep the kit's libraries for the repair
after detailed route and for sign-off. In that trial (margins 0) the setup
repair at global route added 92 buffers in their place, and the repair
after detailed route 553 hold cells instead of 601. It was not committed,
because it loosens a limit that sign-off checks and leaves its enforcement
to the last repair. Leaving the design repair out of global route
altogether is no option: the repair after detailed route then met 196 pins
at or over their limits and stopped with an internal error.

5 Second tie cells at global route
==================================

Every tied SRAM input has a tie cell of its own before global route. The
hook before global route (``flow/route_prepare.tcl``) put an antenna diode
beside every SRAM input, tied ones included, so each tie net held two loads.
The repair after global route then gave each such SRAM pin a new tie cell
and left the first tie cell driving the diode alone. On 2.0 that is 1,977
tie cells and 1,977 diodes on nets that no gate drives. Without the SRAM
diodes on a trial copy the repair added no tie cell.

A tie cell's output diffusion drains its wire, so the flow now puts no
diode on a tied SRAM input. The hook's own report shows the change::

    route_prepare: 2983 diodes at SRAM pins
    route_prepare: 1006 diodes at SRAM pins, 1977 tied SRAM inputs without

R40 ran global and detailed route on the clock tree stage database with
the change, as the table shows next to the 2.0 layout.

==========================================  ===============  ===============
Figure                                      2.0 layout       R40, change
==========================================  ===============  ===============
SRAM diodes from the hook                   2,983            1,006
Tie cells added at global route             1,977            0
Tied SRAM input net, median and max (um)    22.5, 44.5       15.1, 26.6
Routed wire (mm)                            2,072            2,031
DRC and antenna violations after route      0, 0             0, 0
Hold cells added after detailed route       601              602
==========================================  ===============  ===============

6 Not checked
=============

The sign-off command was not run on a layout with the tie change, and no
such layout was finished. Its antenna and DRC figures above are the
router's own. The hold split and the tree slack read the final stage's
extraction, not a new one, and the split is an estimate as described in
section 3. Whether the host tx tree should mean the transmit registers, as
here, or the forwarded clock, which has no sink in test mode, was not
settled. The fanout reserve was measured from outside the router, and its
rule is inferred from the nets it chose.
