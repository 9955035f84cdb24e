===========================================
R47 and R48: the host transmit delay, sized
===========================================

Runs R47 and R48 sized the designed delay of ``host_tx_data`` on base
revision F with 16 mA output pads, before the lane clock gates and the
``scan_out`` gate joined the layout. The data must reach its pins 0 to
5.0 ns after the forwarded ``host_tx_clk``. In release 2.1 the hold repair
filled that window with about 4 ns of delay cells per bit at the slow
corner, sized on placement estimates and unequal between bits (R43).

Each bit now gets a driver (``sg13g2_buf_4``) beside its output register
and a row of ``sg13g2_dlygate4sd3_1`` cells level with its pad's core pin,
inserted by ``flow/host_delay.tcl`` after the placement repair. The
repair's own cells on these paths are removed, and the new cells and the
register's output net are kept from repair and placed FIRM. Both runs used
the flow up to the final database and ``make host-tx-report`` at the slow
and fast corners on each corner's final extraction.

1 Sizing
========

On the starting layout without the chain, ``host_tx_data[0]`` had -0.74 ns
of hold slack at the fast corner and +4.62 ns of setup slack at the slow
corner. R47, with four delay cells, measured the parts of the path: the
driver, its wire and the first and last cell take 0.75 ns at the fast
corner and 1.96 ns at the slow one, and each further cell 0.24 and 0.59 ns.
Hold and setup slack are equal at 5.1 cells, so R48 used five. The
derivation is in the specification, section 8.

The first R47 build left the register's output net free, and the clock tree
stage's hold repair put two cells on each bit again, because its placement
estimate puts the forwarded clock about 0.8 ns later at the fast corner
than the routed extraction does. The output net is kept since. Two other
builds stopped: one at the clock tree stage, with the registers themselves
kept (the tree could not reach their clock pins), and one in the router's
repair after detailed routing with the internal error listed in the tools
notes. After the chains were moved three cell widths in from the core
edge, that error was not seen again. This was observed once, and its
cause was not found.

2 Results
=========

The table gives the pins' figures of the starting layout, R47 and R48, with
release 2.1 beside them. Skew is the spread of the eight late arrivals.

==================================  ==========  ==========  ==========  ==========
Figure                              Start       R47, four   R48, five   2.1 (R43)
==================================  ==========  ==========  ==========  ==========
Worst setup slack, slow             +0.862 ns   +1.456 ns   +0.838 ns   +0.554 ns
Worst hold slack, fast              +0.430 ns   +0.415 ns   +0.637 ns   n/a
Skew, slow / fast                   0.554 /     0.140 /     0.210 /     n/a
                                    0.269 ns    0.064 ns    0.095 ns
Hold repair cells on the paths      37          0           0           up to 7 a bit
==================================  ==========  ==========  ==========  ==========

The flow's final timing of R48 at 6.666 ns gave +0.117 ns of setup in
``func`` at the slow corner and +0.070 ns of hold at the fast corner on the
core's own paths, which the host delay does not touch. The skew of R48
comes mostly from the different wire lengths between the
register cluster and the pads, 1.2 to 1.8 mm. ``make host-tx-report-fault``
took one delay cell out of a copy of the final database and failed as it
must::

    host_tx_data[3] has 5 of its 6 designed cells

3 Not checked
=============

These runs did not run sign-off, the scan, layout and path checks, or the
benches on the netlist; the release runs do. The report catches a cell
added to a path, but not the output register being resized or moved.
