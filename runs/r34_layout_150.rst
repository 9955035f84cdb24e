=====================================================
R34: the 2.0 layout at 6.666 ns and the flow's timing
=====================================================

Run R34 built the one layout of release 2.0 in the main build folder, with
the flow's core clock at 6.666 ns and base revision E's outline kept (core
3,166.08 x 793.8 um, die 3,917 x 1,544 um). Synthesis against 6.666 ns gives
26,713 cells against 26,551 at 7.299 ns, and would have sized the core
3,167.04 um wide, a die of 3,918 um that leaves the area goal with 600 um2
(``core_size.rpt``, "sized core"). The layout was built twice: layout A with
the flow as it stood, then layout B with the two fixes below. The RTL did
not change.

1 Layout A
==========

Layout A met every sign-off timing item at both grades (``signoff run
--only timing``). The flow's own final report disagreed with sign-off in
both directions, as it had on base revision E's 137 MHz layout (R30) and on
the ADC lockup path of release 1.2.

=============================  ============  =============
Figure of layout A             Flow, final   Sign-off
=============================  ============  =============
Setup, func slow, 6.666 ns     +0.163 (ADC)  +0.200
Setup to core_clk registers    +0.322        +0.200
Hold, func fast                +0.126        +0.114
Setup, func slow, 7.299 ns     n/a           +0.833
=============================  ============  =============

The flow's final summary of layout A read, in part::

    setup, slow                               0.163      0.000
    hold, fast                                0.126      0.000
    setup to core_clk registers               0.322
    setup to adc_clk registers                0.163

and the sign-off command's slack check at 6.666 ns::

    setup/func/slow_1p08V_125C 0.1998 ns (at least 0), u_core.u_config_regs.target_q[0]$_DFFE_PN0P_/Q
        to u_core.u_config_regs.data_q[36]$_DFF_PN0_/D

2 Correlation
=============

The setup endpoints of ``func`` at the slow corner within 1.5 ns of failing
were grouped as in specification section 13.2 (``make gap-paths``), with
one timer and three sets of parasitics of layout A: the flow's own
extraction, the same scaled by 1.12, and the sign-off command's. Sign-off's
own worst path (+0.1998 ns, ``target_q[0]`` into ``data_q[36]``) equals the
read-back row of its column.

==================================  ==========  =============  ========
Group (WNS, ns)                     Flow        Flow x 1.12    Sign-off
==================================  ==========  =============  ========
SRAM read into its capture flop     +0.322      +0.315         +0.310
Register read-back                  +0.541      +0.165         +0.199
Accumulators, MACs and multipliers  +0.466      +0.299         +0.403
Integrator add and saturate         +1.208      +1.052         +1.103
Other core paths                    +0.852      +0.718         +0.760
Reset recovery                      +1.442      +1.318         +1.384
Host and ADC paths                  +0.163      -0.090         +0.861
``scan_out`` and ``rst_n`` bounds   +1.209      +0.805         none
==================================  ==========  =============  ========

Three causes account for the differences over 0.05 ns.

1. The flow read its nominal extraction at every corner, where sign-off
   scales each capacitance by 1.12 at the slow corner and by 0.88 at the
   fast one (its corners check says so). This made the flow optimistic by
   up to 0.34 ns (register read-back).
2. The router's own extraction counts the metal of cell pins, which
   OpenRCX leaves out. Against sign-off's nominal extraction it gives nets
   under 5 fF a median 12% more capacitance, nets over 100 fF the same, and
   all nets 3.3% more. This makes the flow pessimistic by up to 0.10 ns
   once the corner scale is applied (MACs).
3. The same extraction puts 1.62 pF of bond pad and pad cell metal on each
   of the 74 signal port nets, which sign-off leaves without parasitics.
   The board's driver then sees a slow edge into every input pad, so the
   ADC and host inputs read 0.7 to 0.95 ns worse to the flow. The clock pad
   nets are among them.

3 Fixes
=======

Two changes went into the flow. The final stage now extracts each corner
with OpenROAD as sign-off does (the kit's nominal rules, capacitance times
1.12, 1.00 and 0.88, port nets left unextracted), and its timing,
``check-paths``, ``check-clock`` and ``check-power`` read those files. The
repair after detailed routing can only extract one model for every corner,
so it is given the kit's rules with every capacitance scaled by 1.12
(``flow/rcx_scale.py``). Extraction with those rules gives every net exactly
1.12 times its nominal capacitance, in OpenROAD and in the router alike,
and OpenROAD's equals sign-off's slow-corner file net by net. No margin was
added to any group.

Layout B was built with both. Its figures at the end of the flow and at
sign-off are below. The repair column is the router's extraction with the
slow rules, which is what the repair after routing sees.

==================================  ==========  ===========  ========
Group (WNS, ns)                     Repair      Flow, final  Sign-off
==================================  ==========  ===========  ========
SRAM read into its capture flop     +0.224      +0.221       +0.221
Register read-back                  +0.160      +0.195       +0.195
Accumulators, MACs and multipliers  +0.299      +0.403       +0.403
Integrator add and saturate         +1.051      +1.103       +1.103
Other core paths                    +0.718      +0.760       +0.760
Reset recovery                      +1.304      +1.370       +1.370
Host and ADC paths                  +0.113      +0.861       +0.861
``scan_out`` and ``rst_n`` bounds   +0.805      none         none
==================================  ==========  ===========  ========

The flow's final report now equals sign-off in every group, and at the end
of the flow it reads setup +0.195 ns and hold +0.106 ns against sign-off's
+0.196 ns and +0.106 ns. The final summary of layout B read, in part::

    setup, slow                               0.195      0.000
    hold, fast                                0.106      0.000
    setup to core_clk registers               0.195
    setup to adc_clk registers                1.632
    hold to SRAM inputs, fast                 0.111

The repair's view keeps causes 2 and 3, which are
pessimistic, so the repair can work on paths that sign-off passes, but only
where these come within about 0.1 ns of failing (0.75 ns on the pad
inputs, which no repair can change). It did not on layout B, whose repair
view is positive in every group. The router's older extraction engine
(``e6c046fa``) halves the excess on short nets, but was not taken.

Layout B at sign-off (``signoff run --only timing``): setup in ``func`` at
the slow corner +0.196 ns at 6.666 ns and +0.829 ns at 7.299 ns, hold
+0.106 ns (fast corner, both modes), every slack item passing at both
grades. The one failing item of ``biwa_cac_150`` was its pending row, which
nothing failed under any more and which was removed. The project's checks
on layout B passed: clock trees (core insertion 2.082 ns, skew 0.451 ns at
the slow corner, limits 3.5 and 0.6 ns), scan shift of 9,458 bits, the
floorplan targets (utilization 57.0%), spares, worst paths, power, and the
views with their read-back.

4 Repair cells
==============

``make repair-buffers`` counts the cells that the repairs added, by the
prefix each repair gives its cells, at each stage (``scripts/repair_buffers.py``).
The table compares base revision E's 137 MHz layout (R31) with layout B.
The 5,310 repair buffers quoted for R31 are the buffers and delay cells
among its 6,443 repair cells. The rest are the setup repair's inverters and
rebuilt gates.

==============================  ===========  ===========  ============================
Kind (final stage)              R31          Layout B     Main cause
==============================  ===========  ===========  ============================
Hold (``hold``)                 1,712        1,782        SRAM write data, shift-mode
                                                          scan paths, ADC inputs
Setup (``rebuffer``)            1,294        1,391        nets of 17 to 64 loads,
                                                          ``scan_en``, SRAM outputs
Setup, rebuilt logic            216          37           logic cones at the clock
(``remap``)                                               tree stage
Fanout (``fanout``)             1,368        983          resets, nets of 9 to 64
                                                          loads
Slew (``load_slew``)            1,159        1,131        the core reset tree,
                                                          nets over 1 mm
Capacitance (``max_cap``)       694          588          ``scan_en``, SRAM outputs
Long wire                       0            0            none made
All repair cells                6,443        5,912
==============================  ===========  ===========  ============================

The kinds by stage on layout B (cells present, with those added since the
stage before) are these.

===========  ==========  ======  ======  ======  ======
Kind         Pre-repair  Place   CTS     Groute  Final
===========  ==========  ======  ======  ======  ======
hold         0           1       934     1,181   1,782
rebuffer     562         1,193   1,391   1,391   1,391
remap        0           0       37      37      37
fanout       1,045       796     693     983     983
load_slew    1,216       1,200   1,127   1,130   1,131
max_cap      986         776     587     587     588
All          3,809       3,966   4,769   5,309   5,912
===========  ==========  ======  ======  ======  ======

The "pre-repair" DEF already holds the stock placement step's design repair
(3,809 cells). The largest single cause is the core reset net
(``u_rst_core.u_bypass/X``, 3,235 loads over 53 mm of wire), which takes
537 slew and 46 fanout buffers. ``scan_en`` takes 305 setup buffers,
although ``set_case_analysis`` holds it constant in both modes. The hold
repair spends 556 cells on SRAM write data, 343 on logic into
``config_regs.data_q`` and ``sample_fifo.head_word`` from more than one
clock, 334 on scan paths that only the ``shift`` mode times, and 249 between
the ADC input pads and their capture registers. The global route repair
adds 290 fanout buffers to nets of 8 loads or fewer, which its 15% margins
appear to treat as over the limit (not traced further).

Nothing was changed for these counts. Two things were seen and left: the
global route repair gives each tied SRAM input a tie cell of its own
(1,977 added), leaving the first tie cell to drive only its SRAM diode, and
``check_floorplan.py`` reads patch rectangles in the DEF as wire points, so
its wire lengths are too long. That script uses only the layer names today.
