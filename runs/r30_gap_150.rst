========================================================
R30: base revision E at 6.666 ns, and the placement trial
========================================================

Run R30 timed the 137 MHz layout of base revision E at the 150 MHz grade's
core period of 6.666 ns, and built the unchanged RTL once more with the
flow's core clock at 6.666 ns to see what the flow's repair alone
recovers. The layout was built by ``make gds`` at commit 4e4e01a, whose RTL,
constraints and flow scripts the sign-off layout of R31 shares. The plan
that follows from it is in the specification, section 13.

Timing checks at 6.666 ns
=========================

``signoff run signoff/biwa_cac_150.toml --only timing`` with its own output
folder reported::

    FAIL  slack        35 of 36 items passed, 87 s
          fail setup/func/slow_1p08V_125C: -0.26921 ns (at least 0),
          u_core.u_config_regs.target_q[0]$_DFFE_PN0P_/Q to
          u_core.u_config_regs.data_q[11]$_DFF_PN0_/D; 5 of 9993 endpoints
          miss, by 0.6982 ns in all
    PASS  corners, parasitics, electrical, clocks, constrained, exceptions, sdc

The table gives the worst setup and hold slack of each mode and corner from
the slack check's items. Only setup in ``func`` at the slow corner misses.

=====  ======  ==========  ==========  =========  ==========
Mode   Corner  Setup (ns)  TNS (ns)    Failing    Hold (ns)
=====  ======  ==========  ==========  =========  ==========
func   slow    -0.269      -0.698      5 of 9993  +0.313
func   typ     +2.333      0           0          +0.224
func   fast    +3.095      0           0          +0.112
shift  slow    0 (latch)   0           0          +0.313
shift  typ     0 (latch)   0           0          +0.224
shift  fast    0 (latch)   0           0          +0.112
=====  ======  ==========  ==========  =========  ==========

The ``func`` setup figures at typ and fast are the output setup of
``host_tx_data``, which does not depend on the core period. Hold is that of
the 137 MHz sign-off, since no hold check depends on the period.

Paths by cause
==============

``make gap-paths`` lists every setup endpoint of ``func`` at the slow corner
within 1.5 ns of failing, with the sign-off command's extraction of this
layout, and ``scripts/gap_groups.py`` groups them::

    Group                               Endpoints  Missing  WNS (ns)  TNS (ns)
    SRAM read into its capture flop     464        0        +0.198    +0.000
    scan_out and rst_n bounds           1          0        +1.206    +0.000
    DAC port                            0          0        -         -
    host and ADC paths                  5          0        +0.881    +0.000
    reset recovery                      40         0        +0.816    +0.000
    register read-back                  60         5        -0.269    -0.698
    integrator add and saturate         32         0        +0.503    +0.000
    accumulators, MACs and multipliers  468        0        +0.111    +0.000
    other core paths                    80         0        +0.034    +0.000

The worst path of each group:

* SRAM read, ``acc_i0.u_macro/A_DOUT[18]`` into ``u_lane0.read_a_i[18]``.
* Register read-back, ``u_config_regs.target_q[0]`` into ``data_q[11]``.
* Integrator, ``u_seq.loop_integ_valid`` into ``u_pi.v_q[2]``.
* Multipliers, ``u_pi.e_q[2]`` into a partial product of ``u_mul_kp``.
* Other core paths, ``u_pi.p_q[0]`` into ``u_pi.u_q[15]``.
* ``scan_out`` in ``func``, ``u_lane1.read_b_q[21]`` to the port. ``rst_n``
  keeps about 3 ns and lies outside the list.
* The DAC outputs keep 6.4 ns at 6.666 ns by the flow's timer
  (``make retime RETIME_STAGE=final``), against 8.3 ns at 7.299 ns.

The grouping script was seen to stop on a file without its header line and
on a line with a missing field.

The flow's own extraction reads this layout at 6.666 ns more kindly: +0.117
ns to the core registers (``make retime RETIME_STAGE=final``), where
sign-off reads -0.269 ns on the read-back path. The flow's figures are used
only to compare stages below.

Placement trial
===============

``make trial-150`` built the same RTL in a folder of its own with the flow's
core clock at 6.666 ns (synthesis, floorplan, placement, clock tree and
routing, each with its repair) and timed it with the sign-off command's
timing checks at 6.666 ns. The table compares the two layouts at the same
stages and at sign-off.

=======================================  ==================  ==================
Figure                                   Built for 7.299 ns  Built for 6.666 ns
=======================================  ==================  ==================
Clock tree stage, core registers (flow)  +0.171              +0.091
Final, core registers (flow)             +0.117              +0.373
Sign-off, setup func slow                -0.269              +0.341
Sign-off, hold func fast                 +0.112              +0.108
Sign-off, slack check                    35 of 36            36 of 36
Repair buffers, final                    5,310               4,584
Clock buffers, final                     426                 451
Design area, final                       1,433,639 um2       1,429,918 um2
=======================================  ==================  ==================

At the clock tree stage both layouts are positive by the flow's estimate,
so repair there had nothing to mend. The difference appears after routing,
where the trial's repair worked to 6.666 ns. At sign-off the trial meets
every setup and hold item at 6.666 ns, and its worst setup path is an
accumulator read (``acc_q0.u_macro/A_DOUT[2]`` into ``read_a_q[2]``,
+0.341 ns). So the flow's repair at the faster period alone closes the
grade on this RTL, with about a third of a nanosecond in hand on the SRAM
reads.

Not run on the trial layout: GDS, LVS, DRC, power, IR drop, the bench on its
netlist and every project check. The sign-off layout of this change stays
the 137 MHz one.
