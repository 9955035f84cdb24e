==============================================================
R25 and R27: release 1.2 from two clean checkouts, both levels
==============================================================

R25 ran ``make signoff`` on a clean checkout of commit ffa25f9 beside the
locked limits, with an empty build folder and an empty HOME. Make built the
1.1 base with the 1.1 scripts and signed it off, then built the patched
copy, its synthesis, the change of metal revision 1 on the base's final
database, its GDS and views, ran the project's checks on it and signed it
off as ``biwa_cac_m1``, and ended with ``check-eco-paths`` and
``check-masks``. It took 1 h 27 min 51 s (3 h 49 min of processor time)
and exited 0. It is the run that R24 did not finish.

Base level, ``biwa_cac``
========================

::

    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` with the 19 ``biwa_cac`` rows byte
for byte as committed for 1.1. ``check-em`` passed with a worst ratio of
0.271, as in 1.1.

Change level, ``biwa_cac_m1``
=============================

The sign-off command reported (notes shortened)::

    PASS  lock, design, size, structure, bench (18 of 18), placement,
          crossings, antenna, parasitics, electrical, slack (36 of 36),
          corners, grid, equiv, clocks, constrained, sdc, exceptions,
          gatesim (24 of 24), macros, routing, rtl
    PASS  frozen       11 of 11 items passed, 146 s
    PASS  power        5 of 5 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  ir           2 of 2 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 314 s
    PASS  lvs          26 of 26 items passed, 783 s
    PASS  drc          3 of 3 items passed, 975 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=26605 die_area_um2=6.0463e+06
             cell_area_um2=6.3337e+05 wire_length_um=2.0896e+06
             power_mw=113.5 setup_slack_ns=0 hold_slack_ns=0.11871
             timed_endpoints=24807 ...
    SIGNOFF PASS biwa_cac_m1: 30 passed; not applicable: rebuilt, levels, faults, record

Its rows were added to ``runs/signoff.csv`` in 9830edb.

* Frozen check: ports, pins, pin order, outline, placement, base layers,
  clock tree and the four top layers (TopMetal1, TopMetal2, TopVia1,
  TopVia2) with 0 changes; goals ``cells_added``, ``cells_removed``,
  ``cells_resized`` and ``cells_moved`` all 0; 34 nets rerouted.
* Equivalence and RTL checks against the patched RTL and its synthesis
  (26,605 cells, 4,729 registers): passed, with 293 of 16,714 compare points
  resting on 20,000 random cycles, as in 1.1.
* Bench: the patched testbench, 12 runs, passed; gate-level simulation 24
  of 24 items.
* Mutants on the patched RTL: 30 of 30 and 18 of 20 caught, the same two
  control survivors as in 1.1 (``r13_mutants.rst``). Coverage 99.827% of
  lines (1,152 of 1,154) and 99.634% of branches (544 of 546); the lines
  not covered are the same as in 1.1, three lines lower in the patched
  ``config_regs.sv``.

The project's checks on the change's layout all passed: the floorplan and
layer targets with 4,729 of 4,729 flops from ``scan_in`` to ``scan_out``
and ``spare_26_flop0`` counted among them, the scan shift with 9,458 bits
compared, the clock trees at the three corners, the power comparison
(power virus 120.35 against sustained 115.33 mW in the loop window, as in
1.1), ``check-spares`` (550 remaining, the 11 used named as
``eco/used_spares.txt`` lists), the views with their read-back and model
comparison, and ``check-em`` (0.271).

Worst slack per mode
====================

From the sign-off command's slack check of each level.

=====  ======  =================  =================  =================  =================
Mode   Corner  Setup, 1.1 base    Setup, 1.2         Hold, 1.1 base     Hold, 1.2
=====  ======  =================  =================  =================  =================
func   slow    +0.405             +0.404             +0.333             +0.333
func   typ     +2.726             +2.726             +0.222             +0.222
func   fast    +3.482             +3.482             +0.119             +0.119
shift  slow    0 (input latch)    0 (input latch)    +0.333             +0.333
shift  typ     0 (input latch)    0 (input latch)    +0.222             +0.222
shift  fast    0 (input latch)    0 (input latch)    +0.119             +0.119
=====  ======  =================  =================  =================  =================

The worst paths are the same in both levels: ``addr_q[6]`` to
``data_q[31]`` at the slow corner in func (0.22 ps less in 1.2), the ADC
scan lockup latch into the ADC reset synchronizer's first stage at the
typical and fast corners (section 7 question below), and for hold
``rb_en`` into the readback SRAM's ``B_REN`` at the fast corner.

IR drop, power and EM
=====================

=============================  ====================  ====================
Figure                         1.1 base              1.2
=============================  ====================  ====================
Static IR drop, VDD            0.275%, 3.30 mV       0.275%, 3.30 mV
Static IR drop, VSS            0.357%, 4.28 mV       0.357%, 4.28 mV
Power, power virus (typ)       113.5 mW              113.5 mW
EM, worst ratio (fast x 1.25)  0.271                 0.271
=============================  ====================  ====================

The worst VSS point moved from ``rebuffer6681`` to its neighbour
``_43745_``, 2.3 um away, at the same drop.

Touched paths before and after
==============================

``check-eco-paths`` timed the touched paths on each level's final database
with that level's sign-off extraction, one timer a corner and mode, with
propagated clocks and on-chip variation (``scripts/eco_paths.tcl``). ``none``
means the path does not exist in that layout: the set, clear, read-back and
decode paths are new, and the chain joint ``addr[5]`` to ``addr[3]`` of 1.1
became ``addr[5]`` to the flag and the flag to ``addr[3]``. Shift runs at
50 ns, hence its large setup slack. The table below was written by the
script from R25's slack files; the copy that R25 itself printed was a
Python list, since mended (0531bf0).

=============  =====  ======  ============  ===========  ===========  ==========
Path           Mode   Corner  Setup before  Hold before  Setup after  Hold after
=============  =====  ======  ============  ===========  ===========  ==========
set_flag       func   slow    none          none         +0.952       +0.872
set_flag       func   typ     none          none         +3.238       +0.528
set_flag       func   fast    none          none         +4.535       +0.342
set_flag       shift  slow    none          none         +43.653      +0.872
set_flag       shift  typ     none          none         +45.939      +0.528
set_flag       shift  fast    none          none         +47.236      +0.342
clear_flag     func   slow    none          none         +1.730       +1.185
clear_flag     func   typ     none          none         +3.899       +0.677
clear_flag     func   fast    none          none         +5.136       +0.408
clear_flag     shift  slow    none          none         +44.431      +1.185
clear_flag     shift  typ     none          none         +46.600      +0.677
clear_flag     shift  fast    none          none         +47.837      +0.408
readback       func   slow    none          none         +4.599       +1.556
readback       func   typ     none          none         +5.612       +0.859
readback       func   fast    none          none         +6.171       +0.477
readback       shift  slow    none          none         +47.300      +1.556
readback       shift  typ     none          none         +48.313      +0.859
readback       shift  fast    none          none         +48.872      +0.477
status_decode  func   slow    none          none         +2.603       +1.626
status_decode  func   typ     none          none         +4.421       +0.909
status_decode  func   fast    none          none         +5.476       +0.530
status_decode  shift  slow    none          none         +45.304      +1.626
status_decode  shift  typ     none          none         +47.122      +0.909
status_decode  shift  fast    none          none         +48.177      +0.530
data_bit2      func   slow    +5.396        +1.023       +5.395       +1.096
data_bit2      func   typ     +6.167        +0.560       +6.167       +0.613
data_bit2      func   fast    +6.590        +0.320       +6.589       +0.353
data_bit2      shift  slow    +45.081       +0.611       +45.079      +0.611
data_bit2      shift  typ     +47.042       +0.310       +47.041      +0.310
data_bit2      shift  fast    +48.114       +0.133       +48.113      +0.133
clamp_select   func   slow    +0.920        +1.084       +0.885       +1.128
clamp_select   func   typ     +3.261        +0.644       +3.239       +0.670
clamp_select   func   fast    +4.574        +0.379       +4.551       +0.395
clamp_select   shift  slow    +43.621       +1.084       +43.586      +1.128
clamp_select   shift  typ     +45.962       +0.644       +45.940      +0.670
clamp_select   shift  fast    +47.275       +0.379       +47.252      +0.395
chain_base     func   slow    +5.757        +1.018       none         none
chain_base     func   typ     +6.314        +0.560       none         none
chain_base     func   fast    +6.618        +0.317       none         none
chain_base     shift  slow    +48.458       +1.018       none         none
chain_base     shift  typ     +49.015       +0.560       none         none
chain_base     shift  fast    +49.319       +0.317       none         none
chain_in       func   slow    none          none         +5.506       +1.061
chain_in       func   typ     none          none         +6.152       +0.579
chain_in       func   fast    none          none         +6.519       +0.323
chain_in       shift  slow    none          none         +48.207      +1.061
chain_in       shift  typ     none          none         +48.853      +0.579
chain_in       shift  fast    none          none         +49.220      +0.323
chain_out      func   slow    none          none         +5.661       +0.904
chain_out      func   typ     none          none         +6.244       +0.480
chain_out      func   fast    none          none         +6.578       +0.260
chain_out      shift  slow    none          none         +48.362      +0.903
chain_out      shift  typ     none          none         +48.945      +0.480
chain_out      shift  fast    none          none         +49.279      +0.260
=============  =====  ======  ============  ===========  ===========  ==========

The set path into the flag has +0.952 ns at the slow corner here, against
+1.210 ns in R22, which timed it with the flow's own extraction. The clamp
select of ``v_q`` lost 0.035 ns at the slow corner from the load of the set
gate's inputs. The worst hold of the new paths is the chain joint out of
the flag at the fast corner in shift, +0.260 ns.

Mask list
=========

``check-masks`` compared the 1.2 GDS and DEF with the 1.1 base's (227 s).
57 layers were read; 12 changed, all allowed, and the 78 special nets of the
two DEF files are equal::

    Metal2.drawing 10/0      133   Metal2.filler 10/22    70
    Via1.drawing 19/0         27   Via2.drawing 29/0     139
    Metal3.drawing 30/0       69   Metal3.filler 30/22   193
    Via3.drawing 49/0         40   Metal4.drawing 50/0    32
    Metal4.filler 50/22      115   Via4.drawing 66/0      28
    Metal5.drawing 67/0       14   Metal5.filler 67/22   334
    mask_list: PASS, only Metal1 to Metal5 and Via1 to Via4 changed

Metal1 (drawing, pin, filler, text), Activ, GatPoly, Cont, the top metals
and their vias, Passiv and the seal ring are unchanged. The masks that 1.2
needs are therefore Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
Metal5. These are the same figures as R22's, taken before the tie-low cell
kept its net.

The same script compared the 1.2 GDS of the working tree, on which the
extra DRC rules ran (R26, ``r23_drc_extra.rst``), with R25's: 57 layers
read, 0 changed, and the two DEF files are byte for byte equal.

Release bars on the same build
==============================

After 9830edb had committed the ``biwa_cac_m1`` rows, the checkout was
brought to that commit and both release bars ran on R25's build, each with
its own output folder and four jobs, side by side::

    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS biwa_cac_m1: 31 passed; not applicable: rebuilt, levels, faults

with ``record`` 21 of 21 items passed in each.

R27: second clean checkout and both release bars
================================================

Run R27 ran ``make signoff`` on a second clean checkout, of commit 9830edb
(the release commit of 1.2, with the ``biwa_cac_m1`` rows), beside the
locked limits, with an empty build folder and an empty HOME. It took 1 h
34 min 31 s and exited 0::

    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS biwa_cac_m1: 30 passed; not applicable: rebuilt, levels, faults, record

Both ``--record`` runs wrote ``runs/signoff.csv`` byte for byte as
committed, and the project's checks, ``check-em`` of both levels (0.271),
``check-eco-paths`` and ``check-masks`` passed as in R25. Then both release
bars ran on its build, each with its own output folder and four jobs, side
by side, in 22 min::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS biwa_cac_m1: 31 passed; not applicable: rebuilt, levels, faults

So release 1.2 and its rebuilt 1.1 base meet their recorded figures from a
clean checkout.

Question: the flow's worst setup in 1.1
=======================================

The flow's own timing report of the 1.1 final stage gives its worst setup
as +0.121 ns, on the ``adc_clk`` path group, where sign-off's worst is
+0.405 ns. The path is ``scan_lockup_0/Q`` to the ``SCD`` pin of
``u_core.u_rst_adc.stage1``: ``scan_lockup_0`` is the scan lockup latch
(``sg13g2_dllrq_1``, clocked on the falling edge of ``host_rx_clk``) that
joins the host segment of the chain to the ADC segment, and the path ends
on the scan data input of the ADC reset synchronizer's first stage. It
crosses from ``host_rx_clk`` to ``adc_clk``, a pair of clocks that the SDC
bounds with no ``set_max_delay`` or false path (it bounds only the pairs
with ``core_clk``), so it is timed as between two synchronous 10 ns clocks.
It carries data only in shift.

* Sign-off times it in ``func`` with the mode's case analysis (``scan_en``
  and ``test_mode`` at 0), since the cell's setup arc from ``SCD`` does not
  depend on ``SCE``. It is sign-off's worst func setup at the typical
  (+2.726 ns) and fast (+3.482 ns) corners. At the slow corner it has
  +1.226 ns, so the worst there is another path.
* The flow's ``5_route.sdc`` holds the same case analysis, and with the same
  parasitics ``constraints/func.sdc`` and ``5_route.sdc`` give the same
  slack to the picosecond. So the flow's repair saw the same constraints.
* What differs is the extraction. Timed by ``scripts/eco_paths.tcl`` at the
  slow corner, alone in its session, the path has +0.013 ns with the flow's
  SPEF of the final stage and +1.226 ns with sign-off's. The flow's
  extraction gives the net from each clock port to its pad 1.62 pF of wire
  (the pad cell's and bond pad's own metal extracted as routing), so the
  pad input sees a 2.35 ns slew; sign-off's extraction has no wire on these
  nets. That adds 3.07 ns to the ``host_rx_clk`` launch and 1.86 ns to the
  ``adc_clk`` capture, 1.21 ns net against the path. The flow's repair put
  four inverters (``rebuffer7298`` to ``rebuffer7301``) on a path that
  sign-off times with 1.2 ns to spare.
* The flow's report says +0.121 ns where the replay says +0.013 ns; the
  report's session loads the slow and fast corners together and the replay
  the slow corner alone. The 0.108 ns between them was not traced.

This is recorded only; the 1.1 scripts do not change. The replay was::

    env LIBS="<slow corner libraries>" ODB_FILE=build/biwa_cac/final/biwa_cac.odb \
        ROOT=$PWD SDC_FILE=constraints/func.sdc MODE=func CORNER=slow \
        SPEF_FILE=build/biwa_cac/final/timing/biwa_cac.spef \
        PATHS='adc_stage1 {-to {u_core.u_rst_adc.stage1$_DFF_PN0_/SCD}}' \
        OUT_FILE=flow.tsv openroad -no_init -threads 1 -exit scripts/eco_paths.tcl

and the same with ``SPEF_FILE`` set to sign-off's
``parasitics/slow_1p08V_125C.spef`` and with ``SDC_FILE`` set to the flow's
``5_route.sdc``, on the base build of R20.
