=======================================
R16: sign-off of the final layout (1.0)
=======================================

R16 ran ``make signoff`` on commit 29d57ac in a clean checkout with an
empty build folder, and then ``signoff run signoff/biwa_cac.toml
--release`` on the same build with its own output folder. ``make signoff``
took 36 min 42 s: the synthesis and the flow to the final database under two
minutes, the GDS with its fill four more, the project's checks and the
views fourteen, and the sign-off command seventeen. The placement, clock tree
and routes are exactly those of R12 (the final DEF has R12's components
and nets), and the supply nets add the TopMetal1 straps across the SRAMs
that the final stage lays (``r14_hotspots.rst``).

Project checks
==============

The project's checks gave the figures below.

=====================  ====================================================
Check                  R16
=====================  ====================================================
check-layout           every target met, 56.6% routed utilization
check-scan             9,456 bits compared, 4,728 flops and 3 latches, equal
                       to the placement's chain report
check-clock            insertion 2.063, 1.353 and 0.923 ns, skew 0.411,
                       0.291 and 0.216 ns at slow, typical and fast
check-power            loop window 119.10 mW against 114.03 mW (1.044),
                       whole runs 102.25 mW against 97.64 mW (1.047)
check-reset            no unknown control output after reset, and a
                       failure without the reset
check-paths            listed below
views                  six views written and read back, every Liberty model
                       within 0.030 ns of flat timing
=====================  ====================================================

Sign-off
========

The sign-off command reported::

    PASS  lock, design, size, structure, bench, crossings, placement,
          antenna, equiv, parasitics, electrical, slack, corners, coverage,
          grid, constrained, clocks, sdc, exceptions, gatesim, power, ir,
          macros, mutants, routing, rtl, goals
    PASS  lvs          26 of 26 items passed, 810 s
    PASS  drc          3 of 3 items passed, 1020 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
            note: not counted: 1129 markers inside black boxes, where a bond
            pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2)
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Its slack check gave +0.448 ns of setup in ``func`` at the slow corner
(``u_param.rdata[3]`` to ``u_config_regs.data_q[3]``), +0.113 ns of hold
at the fast corner, and +0.938 ns at the forwarded host outputs, as in R12.
The goals check passed the die area goal (6,046,304 against 6,050,000 um2).

Static IR drop over the loop window was 3.35 mV on VDD (0.28%) and 4.07 mV
on VSS (0.34%), against 19.2 mV, with 112.25 mW in all and 55.5 mW in the
core cells and SRAMs. ``doc/ir_after.png`` holds the maps, drawn from this
run by ``scripts/ir_map.py``, and ``doc/ir_before.png`` those of R12's
layout over the same window.

Worst paths
===========

``make check-paths`` timed the final layout with its extraction and the
``func`` constraints, with the flow's timer and without the sign-off
command's derating. The five worst setup paths at the slow corner are
listed below, with the number of cells on the data path.

======  ===========  =====  ===============================================
Slack   Group        Depth  Start and end
======  ===========  =====  ===============================================
+0.460  adc_clk      6      ``scan_lockup_0`` (scan latch) to the scan input
                            of ``u_rst_adc.stage2``
+0.460  host_rx_clk  12     ``host_rx_data[3]`` to ``u_host_rx.byte_q[3]``
+0.480  host_rx_clk  11     ``host_rx_data[5]`` to ``u_host_rx.byte_q[5]``
+0.480  host_rx_clk  9      ``host_rx_data[6]`` to ``u_host_rx.byte_q[6]``
+0.490  host_rx_clk  10     ``host_rx_data[2]`` to ``u_host_rx.byte_q[2]``
======  ===========  =====  ===============================================

The first is the scan chain's step from the host segment to the ADC
segment. It is used only in shift, where every domain runs on
``scan_clk``, but ``func`` times it as a half-cycle path from the lockup
latch's falling ``host_rx_clk`` edge to the next ``adc_clk`` edge, through
four inverters that repair added. The other four are host inputs, each
through the input pad and seven to ten delay cells that hold repair put in
at the fast corner. The receive registers' clock arrives 4.3 to 5.0 ns after
the pad edge at the slow corner, so an input needs that much delay to meet
hold, and the delay cells, slower by the ratio of the corners, take the
setup margin at the slow corner. The sign-off command's worst setup path,
with its derating, is a core path from the parameter SRAM's read register
to the register read-back mux, at +0.448 ns.

The five worst hold paths at the fast corner are all +0.140 ns in the ADC
domain, each from a sample FIFO word register straight to the scan input of
a register of another FIFO entry, with no cell between. This is the chain's
shift path, timed in ``func`` as well. Each FIFO entry has its own clock
gate, and the capturing entry's gated clock arrives up to 0.16 ns after the
launching one's, so the skew between the gates, not the data path, limits
these paths.

The worst setup slack of each read-modify-write loop is +0.665 ns for the
accumulators (``u_lane1.read_a_q[27]``), +0.996 ns for the PI integrator
(``u_pi.integ_q[37]``) and +1.097 ns for the decoupler (a partial product
register of ``u_dec``).

Host clock
==========

The host clock's tree has a branch for the receiver in the west and one for
the transmitter in the east, which the clock tree script balanced with five
delay buffers on the west branch at placement. On the routed layout the
receive registers' clock arrives 4.259 to 4.959 ns after the pad edge at the
slow corner, and the transmit registers' 3.599 to 4.469 ns. The worst slack
of the paths that each side enters is listed below (ns).

=======================================  ========  ========
Paths                                    Setup     Hold
=======================================  ========  ========
``host_rx_data`` to registers            +0.463    +0.590
host registers to host registers         +3.742    +0.143
receive side to transmit side            +6.453    +0.386
registers to ``host_tx_data``            +0.859    +0.383
=======================================  ========  ========

The 0.5 to 0.7 ns between the sides costs nothing that binds. The crossings
to and from ``core_clk`` are bounded with ``-ignore_clock_latency``, so the
tree does not enter them. ``host_tx_data`` is launched from the transmit
side and timed against ``host_tx_clk``, which is forwarded from a twin of
the transmit leaf buffer, so the receive branch does not enter it. The
paths between the sides keep 3.7 ns of setup, and the 0.14 ns of hold
belongs to scan shift paths within one side. The inputs are limited by the
receive side's own insertion delay, not by its skew to the transmit side:
an earlier receive clock needs fewer hold delay cells and leaves the same
setup margin at the slow corner. Balancing the branches further would
therefore recover no margin, and was not done.

Release bar
===========

``signoff run signoff/biwa_cac.toml --release`` on the same build, with its
own output folder, reported::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  drc          3 of 3 items passed, 976 s
            note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

It took 16 min 21 s. Every other check passed as in the full run, and the
record check measured every figure of ``signoff.csv`` again within its
tolerance.

DRC beyond the release bar
==========================

The kit's extra DRC rules were run by hand outside the sign-off command, on
a copy of the final GDS taken from the main build folder, which is equal to
R16's GDS but for its time stamps. The kit's maximal deck ran in KLayout's
deep mode with four threads and the latch-up rules off, since those ended
clean in R10, from 00:41 UTC. It had not ended, and had printed no finished
rule, when it was stopped at 03:44 UTC after 3 h 3 min, so it gives no
verdict. It was stopped short of the five hours allowed for it, so that the
release could be recorded.

The same deck, latch-up rules off, was also run as a probe on 28
overlapping windows of the final GDS, nine at a time, in 20 min 31 s. Away from the cut edges it found
exactly the markers that the same probe found on R12's GDS, at the same
places: Pad.kR 13,248 and Pad.d1R 158, both recommended rules inside or
between the kit's bond pad and I/O cells, and no filler, well, Activ,
GatPoly, metal or TopVia2 marker. The straps across the SRAMs therefore
added none within the windows. The probe would miss a marker more than 20
um across that straddles a window seam, and it is not a sign-off DRC.

Two earlier starts of the same deck were stopped in favour of later GDS
files: on R12's GDS, in deep mode with four threads after 1 h 51 min and in
flat mode with one thread after 1 h 4 min, when it had reached 21 GB of
memory, and on R15's GDS, in deep mode with four threads, after 1 h 31
min. None of them had printed a finished rule.

Not checked
===========

The views carry one extraction, with the flow's nominal rules, for all three
corners, while the sign-off command's own corners scale the nominal
capacitance by 1.12 and 0.88, as it notes. The north row's 1P SRAMs have no
TopMetal1 straps (``r14_hotspots.rst``). Two mutants survive, each explained
in ``r13_mutants.rst``. The rtl check settles 292 of 16,711 compare points
by random simulation, as it notes.
