============================================
R06: placement with registered phase strobes
============================================

R06 ran the CI flow on commit 7abf637 with the RTL of edd10c7, in which the
heater port's divider phase reaches the loop sequencer and both
demodulation lanes as registered strobes placed near each consumer. The
floorplan, scan chain and settings are those of R03.

The worst slack per group at the slow corner, with ideal clocks, is listed
below.

=========================  ==============  ==============  =============
Endpoints                  R03 before      R06 before      R06 after
                           repair (ns)     repair (ns)     repair (ns)
=========================  ==============  ==============  =============
core_clk registers         -1.883          -0.213          +0.671
adc_clk registers          +2.853          +2.994          +2.397
host_rx_clk registers      +2.886          +2.867          +2.689
host_tx_data outputs       -1.730          -1.554          -0.460
dac outputs                +3.130          +3.089          +2.873
hold, fast corner          -0.269          -0.269          -0.269
=========================  ==============  ==============  =============

The divider paths are gone, and the core registers now miss by only
0.213 ns before any repair. After repair the only negative group is
``host_tx_data``, at -0.460 ns against the target of -0.36 ns. As in R03,
that figure comes from the ideal clocks, which give the forwarded
``host_tx_clk`` no pad delay while the data path has it. Every internal
path meets the target, so the RTL was left as it is and the output was
judged after the clock tree (R08: +0.953 ns once routed).

Hold is repaired after the clock tree.
