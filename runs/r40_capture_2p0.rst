==============================================
R40: capture mode on the release 2.0 layout
==============================================

Run R40 timed the release 2.0 layout, as built in the main build folder, in
the new ``capture`` mode next to ``shift`` and ``func``, and split its hold
cells by the pins they serve and the modes that need them. It read the
final database and the final stage's extraction of each corner, which
equal the sign-off command's, with OpenROAD. The scripts are those of
commits 8c5bf06 to 7b6a23b (``make capture-trees`` and ``make hold-split``).
R40 also traced two kinds of repair cells that R34 left open, with trial
runs of global and detailed route on a copy of the layout's clock tree
stage database. The layout itself was not changed.

In both test modes ``test_mode`` is high, and ``scan_clk`` drives every
clock tree through its clock mux. The trees below the muxes are the
functional trees. In ``capture`` the scan enable is not held but bounded to
one shift cycle, so the capture pulse times the data and scan inputs of
every flop.

1 Clock trees in test mode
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
core     3,816  2.91 / 3.30 / 3.39  1.81 / 2.07 / 2.15  1.17 / 1.37 / 1.46
adc      415    2.64 / 2.70 / 2.74  1.62 / 1.68 / 1.71  1.05 / 1.10 / 1.13
host rx  506    2.19 / 2.86 / 2.96  1.31 / 1.79 / 1.87  0.81 / 1.16 / 1.23
host tx  76     2.84 / 2.87 / 2.91  1.75 / 1.79 / 1.81  1.12 / 1.15 / 1.18
=======  =====  ==================  ==================  ==================

The core tree arrives about 0.6 ns (slow) and 0.27 ns (fast) after the ADC
tree, because it is deeper. The host rx tree spreads over 0.77 ns at the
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
core to core        +43.354  +45.852  +47.207  +0.157   +0.113   +0.020
core to adc         +48.162  +48.753  +49.111  +0.903   +0.546   +0.329
core to host rx     +47.561  +48.384  +48.829  +0.994   +0.648   +0.457
core to host tx     +45.947  +47.460  +48.274  +1.009   +0.611   +0.418
adc to core         +22.539  +23.444  +23.963  +0.472   +0.243   +0.140
adc to adc          +24.939  +24.900  +24.866  +0.269   +0.134   +0.056
adc to host rx      none     none     none     none     none     none
adc to host tx      none     none     none     none     none     none
host rx to core     +47.256  +48.235  +48.795  +0.440   +0.224   +0.093
host rx to adc      +22.274  +23.230  +23.756  +26.501  +25.907  +25.570
host rx to host rx  +45.024  +46.925  +47.970  +0.233   +0.110   +0.039
host rx to host tx  +43.621  +46.230  +47.565  +0.438   +0.252   +0.139
host tx to core     none     none     none     none     none     none
host tx to adc      none     none     none     none     none     none
host tx to host rx  +24.880  +24.843  +24.840  +0.355   +0.197   +0.109
host tx to host tx  +43.710  +46.223  +47.580  +0.376   +0.220   +0.123
==================  =======  =======  =======  =======  =======  =======

Every pair meets setup and hold at every corner. The worst hold is
+0.020 ns, from ``u_dec.operand_q[1][3]`` into the scan input of
``u_pi.d_delay_q[12]`` at the fast corner, where the capture flop's clock
comes 0.29 ns after the launch flop's. The setup figures near 22 to 25 ns
are the half cycle through the scan lockup latches. The pairs that cross
domains in ``func``, where they are false paths for hold, keep 0.09 to
0.46 ns at the fast corner, the lockup latch path aside. The scan enable bound of ``capture`` has +36.598 ns at the slow
corner, into the scan enable of ``u_lane0.buffer_data[2][16]``.

2 Hold cells by pin and mode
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
register D    662    100              169              52               341
register SCD  338    26               0                303              9
SRAM pin      699    346              0                51               302
output pad    66     66               0                0                0
other         17     1                0                14               2
all           1,782  539              169              420              654
============  =====  ===============  ===============  ===============  ==============

The cells that each mode and corner needs on its own were these in R40.

============  ====  ====  ====  ====  ====  ====
End pin       Func        Shift       Capture
------------  ----------  ----------  ----------
kind          Fast  Slow  Fast  Slow  Fast  Slow
============  ====  ====  ====  ====  ====  ====
register D    89    91    169   96    169   96
register SCD  26    0     26    0     26    0
SRAM pin      327   316   327   316   327   316
output pad    66    16    0     0     0     0
other         1     0     1     0     1     0
all           509   423   523   412   523   412
============  ====  ====  ====  ====  ====  ====

So 1,074 hold cells (60%) are needed by no mode for 0 ns of slack. The
repairs aim for 0.1 ns. Kept to that margin, R40's split gives 1,155 cells
for ``func``, 311 for the test modes only and 316 for none. The 169 data
input cells that only the test modes need sit on the paths between clock
domains, which ``func`` does not time for hold. The 26 scan input cells
under ``func`` come from its own checks of the scan inputs, which the timer
makes whatever the scan enable. In fact only ``shift`` uses those inputs.
The scan input chains mostly keep the 0.1 ns margin alone (328 cells at
0.1 ns against 26 at 0 ns).

R40 also split the cells by the stage that added them, as below.

======================  ===============  ===============  =====
Stage that added them   Func (and test)  Test modes only  None
======================  ===============  ===============  =====
placement (1)           0                0                1
clock tree (933)        462              45               426
global route (247)      38               82               127
after detailed route    39               42               520
(601)
======================  ===============  ===============  =====

The repair after detailed route found one end under its 0.1 ns hold margin
(+0.097 ns, the address of ``acc_q0``) and still added 601 hold cells,
padding ends that met hold narrowly. At 0 ns, 520 of them are needed
by no mode.

3 Fanout buffers at global route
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
lines are kept in biwa-cac implementation tools, section 4.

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

4 Second tie cells at global route
==================================

Every tied SRAM input has a tie cell of its own before global route. The
hook before global route (``flow/route_prepare.tcl``) put an antenna diode
beside every SRAM input, tied ones included, so each tie net held two loads.
The repair after global route then gave each such SRAM pin a new tie cell
and left the first tie cell driving the diode alone. On 2.0 that is 1,977
tie cells and 1,977 diodes on nets that no gate drives. Without the SRAM
diodes on a trial copy the repair added no tie cell.

A tie cell's output diffusion drains its wire, so commit 85f90af puts no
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

5 Not checked
=============

The sign-off command was not run on a layout with the tie change, and no
such layout was finished. Its antenna and DRC figures above are the
router's own. The hold split and the tree slack read the final stage's
extraction, not a new one, and the split is an estimate as described in
section 2. Whether the host tx tree should mean the transmit registers, as
here, or the forwarded clock, which has no sink in test mode, was not
settled. The fanout reserve was measured from outside the router, and its
rule is inferred from the nets it chose.
