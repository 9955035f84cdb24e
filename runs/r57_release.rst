==================================================================
R55 to R58: release 3.1, base revision 0 at both grades
==================================================================

Release 3.1 was built three times from a clean checkout beside the locked
files, with an empty build folder and an empty HOME::

    make signoff IR_TITLE="R57"

Runs R55 and R56 stopped on faults that the next commit mended, and run R57
signed off both levels. Run R58 rebuilt the commit that holds R57's
figures (section 4).

1 R55: stopped at check-spares
==============================

R55 (c543280) built the layout and stopped in the project's spare check::

    FAIL reach: 168.9 um at most from any of 5054 design flip-flops to the
    nearest cluster's placed centre, limit 150 um (u_core.u_host_rx.sp_wdata[4]$_DFFE_PN0P_)

Ten host receiver registers (``sp_wdata``, ``sp_low_q``, ``byte_q``) lay at
x = 538 to 562 um, below the setpoint buffer, 151 to 175 um from the first
spare column at x = 700 um. Beside the setpoint buffer the logic band
reaches 325 um west of that column, and the placer had put nothing there
on 3.0. The floorplan now keeps cells out of the strip from the core edge
to 120 um short of the column (``SPARE_WEST_REACH``, 87f2aca). The
development layout then gave 145.5 um.

2 R56: stopped at the crossing check
====================================

R56 (87f2aca) passed every project check and every sign-off group but one
at both levels::

    FAIL  crossings    11 of 12 items passed, 55 s
        fail reset/rst_n: rst_n to u_core.u_host_tx.tx_data[0]: stage 1 of 2
        (u_core.u_host_tx.tx_data[0]) must feed one flip-flop of its own clock
        and nothing else, and feeds host_tx_data[0], ...

``host_tx_data`` had been given an asynchronous clear from ``rst_n`` beside
a synchronous one from the domain reset, and the check takes every
flip-flop cleared by ``rst_n`` as the first stage of a reset synchronizer.
The run was stopped; the flow's final report of its layout gave setup
+0.141 ns and hold +0.063 ns at 6.666 ns. The eight flip-flops now have the synchronous clear
alone (2c543e4), and the crossing, structure and equivalence checks passed
on the development layout before the next run. In R56 the mutants check
passed with the same survivors as in R57.

3 R57: sign-off
===============

R57 (d37eb1e) took 42 min 37 s and exited 0. Its final DEF equals the
development layout's. Both levels gave SIGNOFF PASS with 29 checks passed,
the lock check among them::

    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS biwa_cac_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    em_check: PASS, worst ratio 0.351 against 1, which leaves room to derate the limits by 2.85 times
    em_check: PASS, worst ratio 0.356 against 1, which leaves room to derate the limits by 2.81 times

The main figures of both grades are below, with release 3.0's (R51).

==========================================  =============  =============  ==============
Figure                                      ``biwa_cac``   ``biwa_cac``   3.0, both
                                                           ``_150``       (R51)
==========================================  =============  =============  ==============
Power of ``power_virus`` (sign-off)         95.44 mW       95.50 mW       93.56, 93.57
Setup, ``func``, slow, registers            +0.952 ns      +0.319 ns      +0.121 (150)
Forwarded host outputs, slow                +0.676 ns      +0.676 ns      +0.381
Hold, every mode, fast corner               +0.063 ns      +0.063 ns      +0.073
Hold, every mode, slow corner               +0.106 ns      +0.106 ns      +0.116
Host outputs' hold, fast                    +0.649 ns      +0.649 ns      +0.776
Static IR drop, VDD / VSS                   0.26% / 0.31%  0.26% / 0.31%  0.24% / 0.30%
Grid current density, worst                 0.351          0.356          0.208, 0.210
Core clock insertion, skew (slow)           2.167, 0.445   same           2.110, 0.367
Synthesized cells, registers                27,185, 5,054  same           26,474, 4,729
Utilization                                 57.1%          same           55.9%
Mutants caught, control                     28/30, 18/20   28/30, 18/20   29, 28/30;
                                                                          18/20
Line and branch coverage                    99.83, 99.65%  same           99.83, 99.65%
==========================================  =============  =============  ==============

The worst register setup at both grades is the sequencer's ``next_slot``
into lane 1's port A address clock gate. The worst hold in every mode is a
scan data input of ``config_regs`` (``soft_adc_q`` into ``data_q[30]``).
The drop is 3.06 mV on VDD and 3.68 mV on VSS at 137 MHz, against the
19.2 mV (1.6%) that the run's own power may drop. The worst grid current is
on a Metal1 rail segment beside the via stack at (1963.6, 1031.9) um, on
VSS. The power rises by 1.88 mW at 137 MHz, of which the sample FIFO
takes 2.82 mW against 1.73 mW on 2.0 (R41), with its sixteen entries.

The project's checks at 137 MHz (and at 150 MHz where they run per level):

==================================  ==============================================
Check                               Result
==================================  ==============================================
``check-power``                     virus 95.15 mW against sustained 90.32 mW
                                    (137), 95.10 against 90.22 (150)
``check-scan``                      10,108 bits compared through 5,054 flops
``check-clock``                     core tree of 857 nets: 813 buffers and
                                    inverters, 44 clock gates, 119.0 mm
``check-spares``                    reach 145.3 um at most
``check-pads``                      18 output edges within their level time
``check-paths``, shift              input latch to first flop +30.974 ns
``host-tx-report``                  setup +0.676 to +1.022 ns slow, hold +0.649
                                    to +0.768 ns fast, skew 0.326 / 0.139 ns
``repair-buffers``                  5,311 repair cells, 962 of them hold
``power-breakdown``                 host transmit pads 30.58 / 31.09 mW, DAC
                                    10.49 / 10.90 mW, reset, test and scan pads
                                    0.000 mW, lanes 11.7 pJ per core cycle
==================================  ==============================================

Global routing ended with 2 gcell edges one track over the router's
adjusted capacity, each with free tracks, and detailed routing with no
violation. The IR map of R57 is ``r57_ir_map.png``.

.. image:: r57_ir_map.png
   :width: 100%
   :alt: static IR drop of both rails, R57

4 R58: rebuild of the release commit
====================================

Run R58 rebuilt the release commit 81f3696, which holds R57's figures in
``runs/signoff.csv``, from a second clean checkout beside the locked files
with an empty build folder and HOME. ``make signoff`` took 43 min 47 s and
exited 0, with SIGNOFF PASS at both levels (29 passed each) and the same EM
ratios. Its final DEF equals R57's, and the recorded figures are unchanged::

    git diff --exit-code runs/signoff.csv     (exit 0)

The release bar of each level then ran on R58's build, each from a folder
of its own::

    signoff run signoff/biwa_cac.toml --release --out build/release_bar -j 5
    signoff run signoff/biwa_cac_150.toml --release --out build/release_bar_150 -j 5

Both gave SIGNOFF PASS with 30 checks passed, the lock (3 of 3) and the
record (21 of 21) among them::

    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS biwa_cac_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 3.1 is commit 81f3696.
