===========================================================
R41: power breakdown of releases 2.0 and 2.1 at both grades
===========================================================

Run R41 broke the sign-off power of release 2.0 down by unit at both speed
grades. Every power figure comes from R39, the rebuild of the release
commit 97739c8, through the sign-off command's power check of ``biwa_cac``
(core clock 7.299 ns, 137.005 MHz) and ``biwa_cac_150`` (6.666 ns, 150.015
MHz) on the one layout. That check gives the power of the ``power_virus``
testbench run over its loop window at the typical corner. Nothing in the design was changed, and no power target
was set. The breakdown was made with::

    make power-breakdown

on the R39 build, with the power checks of both grades run again on the
same layout with ``POWER_INSTANCES=1`` so that each instance's power could
be compared with sign-off's (section 4). Those runs gave the power check's
figures of R39 unchanged.

1 Method
========

The sign-off command lists the power of every instance of the layout, fill
and antenna cells included. Each instance is put in exactly one row, and
the rows of each grade add up to the command's total within 0.5 uW, or the
breakdown fails. Named cells go to their row by name:

* registers and the reset bypass muxes by their hierarchy under ``u_core``,
  with ``u_datapath`` split into its seven instances,
* each of the nine SRAMs on its own row, named with the unit that holds it,
* the clock muxes, the clock tree buffers and the clock gates as the clock
  network,
* pads and their bond pads by interface, the forwarded clock outputs with
  their interface and the three clock inputs as clock pads,
* the repair cells by the prefix of their kind, as counted in R34,
* spare cells, scan lockup latches, tie cells, antenna diodes and fill.

The 21,070 synthesized combinational cells have no hierarchy in their
names. Each is given the unit whose registers, clock gates and SRAMs it
drives, followed forward through other synthesized cells and repair cells.
An SRAM counts for the unit that holds it. Where the endpoints lie in
several units, the unit with the most endpoints is taken, a tie goes to the
tied unit with the most sources in the cell's fan-in, and a tie left after
that goes to the first unit in the table's order. A cell whose fan-out ends
only in pads, clock tree cells or lockup latches would take its fan-in's
unit; on this layout there is none.

The table below gives how many synthesized cells each rule decided, with
their power at 137 MHz.

=============================  ======  ==========
Rule                            Cells  Power (mW)
=============================  ======  ==========
Fan-out reaches one unit       20,500       4.137
Fan-out, most endpoints           458       0.124
Fan-out tie, table order           92       0.045
Fan-out tie, broken by fan-in      20       0.009
=============================  ======  ==========

The workload's work is set by the ADC sample rate, so each row's power is
taken as P(f) = E f + P0, with E the energy per core cycle and P0 the power
that each sample costs whatever the clock. E = (P150 - P137) / (f150 -
f137), with f the reciprocal of each level's core period in its report.
The part per cycle (E f) and the part per sample (P0) are given at 137 MHz.
The loop windows of the two grades differ by 0.006% in length (102,450 and
102,444 ns).

2 Groups
========

The sign-off command's own groups and their split are given in the next
table.

=============  =======  =======  ======  =========  ==========
Group          137 MHz  150 MHz  E (pJ)  Per cycle  Per sample
=============  =======  =======  ======  =========  ==========
all             112.62   114.21   122.1      16.73       95.89
internal         62.52    62.76    18.7       2.56       59.96
switching        50.10    51.44   103.5      14.17       35.92
leakage           0.01     0.01     0.0       0.00        0.01
clock             9.32     9.83    38.9       5.33        3.99
sequential       20.09    21.17    82.9      11.35        8.74
combinational     6.95     7.19    18.3       2.50        4.45
macro            19.86    18.33  -117.7     -16.13       35.99
pad              56.40    57.70    99.8      13.68       42.73
=============  =======  =======  ======  =========  ==========

3 Units
=======

The next table gives every row that draws power at either grade. The wire
length repair added no cell, no synthesized cell was left without a unit,
and the tie cells, antenna diodes, fill and the supply and corner cells of
the ring each draw under 0.5 uW.

===========================  =====  =======  =======  ======  =========  ==========
Row                          Cells  137 MHz  150 MHz  E (pJ)  Per cycle  Per sample
===========================  =====  =======  =======  ======  =========  ==========
u_adc_capture                  123    0.711    0.711     0.0      0.000       0.711
u_cmd_fifo                     382    0.215    0.226     0.9      0.121       0.094
u_config_regs                  906    0.263    0.285     1.7      0.231       0.032
u_datapath.u_dec             7,004    3.324    3.345     1.7      0.226       3.098
u_datapath.u_heat              247    0.236    0.243     0.5      0.072       0.164
u_datapath.u_lane0           3,844    6.363    6.880    39.7      5.439       0.924
u_datapath.u_lane1           3,784    6.437    6.897    35.3      4.842       1.595
u_datapath.u_param             180    0.801    0.852     4.0      0.545       0.256
u_datapath.u_pi              6,779    2.300    2.314     1.1      0.147       2.153
u_datapath.u_seq               398    0.546    0.602     4.3      0.590      -0.044
u_datapath, rest                 2    0.006    0.006     0.0      0.006       0.000
u_host_rx                      501    0.510    0.514     0.3      0.042       0.468
u_host_tx                      569    0.362    0.365     0.3      0.037       0.325
u_resp_fifo                    392    0.128    0.137     0.6      0.086       0.043
u_sample_fifo                  665    1.728    1.742     1.1      0.152       1.576
u_rst_* reset synchronizers     30    0.084    0.089     0.3      0.048       0.036
SRAM acc_i0 (u_lane0)            1    4.527    4.178   -26.8     -3.675       8.203
SRAM acc_i1 (u_lane1)            1    4.514    4.170   -26.4     -3.623       8.138
SRAM acc_q0 (u_lane0)            1    4.306    3.963   -26.4     -3.612       7.918
SRAM acc_q1 (u_lane1)            1    4.308    3.965   -26.4     -3.613       7.921
SRAM coef (u_dec)                1    0.266    0.249    -1.3     -0.176       0.441
SRAM integ (u_pi)                1    0.253    0.239    -1.1     -0.151       0.405
SRAM param (u_param)             1    1.413    1.304    -8.4     -1.156       2.570
SRAM readback (u_core)           1    0.208    0.197    -0.8     -0.109       0.317
SRAM setpoint (u_core)           1    0.061    0.060    -0.1     -0.015       0.076
clock muxes                      5    0.086    0.086     0.1      0.008       0.078
clock tree buffers             949    9.149    9.651    38.6      5.294       3.855
clock gates                     23    0.086    0.089     0.2      0.032       0.054
pads, ADC0                      30    0.119    0.119     0.0      0.000       0.119
pads, ADC1                      30    0.130    0.130     0.0      0.000       0.131
pads, host receive              16    0.019    0.019     0.0     -0.002       0.021
pads, host transmit             18   39.144   39.797    50.2      6.873      32.271
pads, DAC                       36   13.420   13.947    40.5      5.549       7.871
pads, clock                      6    0.045    0.047     0.1      0.017       0.028
pads, reset, test and scan      12    3.526    3.644     9.0      1.239       2.287
repair, hold                 1,782    0.976    1.000     1.9      0.256       0.720
repair, rebuffer             1,391    0.553    0.557     0.3      0.044       0.509
repair, remap                   37    0.003    0.003     0.0      0.001       0.002
repair, fanout                 983    0.516    0.521     0.4      0.054       0.462
repair, load_slew            1,131    0.515    0.568     4.1      0.563      -0.048
repair, max_cap                588    0.075    0.073    -0.1     -0.020       0.095
spare cells                    561    0.375    0.410     2.7      0.375       0.000
scan lockup latches              5    0.016    0.016     0.0      0.000       0.016
===========================  =====  =======  =======  ======  =========  ==========

The pads draw half of the chip, and the host transmit pads alone 39.1 mW,
each output driving the 10 pF board load of the constraints. The DAC clock
toggles at a quarter of the core clock, so the DAC pads rise with the core
clock (40.5 pJ per cycle). ``scan_out`` draws 3.5 mW in functional mode,
because the scan chain ends directly in it at ``u_lane1.a_wdata_q[31]``,
which toggles with the accumulator data. Inside the core, the two MAC
lanes and their four accumulator SRAMs take 30.5 mW and the clock tree
9.1 mW.

Two rows serve as a check of the model. The spare cells' power is all per
cycle (0.375 against 0.000 mW), since only their clock pins toggle, and
``u_adc_capture`` and the ADC pads, clocked by ``adc_clk`` alone, do not
change between the grades.

The SRAM rows fall as the core clock rises, which gives them a negative
energy per cycle. This comes from the timer and not from the SRAMs. Their
Liberty models give the port clock's power under conditions on the memory,
write and read enables (``A_MEN & A_WEN`` and so on), and the timer takes
the enables as independent, multiplying their duty cycles. At 137 MHz
``acc_i0``'s port A enables are high 74% and 73% of the time, at 150 MHz
67% and 67%, so the product falls by 18% while the access rate stays. The
SRAMs' 19.86 mW is best read as all per sample. The rest of the chip then
draws 32.86 mW per cycle (240 pJ) and 59.90 mW per sample at 137 MHz.

The host transmit pads' 50.2 pJ per cycle is not the core clock either. The
testbench checked 132 responses in the run at 150 MHz and 117 in the run at
137 MHz, so the two grades did not carry exactly the same host traffic.

4 Sign-off against the power check
==================================

The power check (``make check-power``) computes the power of the same loop
window with OpenROAD, and gave 1.05 mW more than sign-off at 137 MHz and
0.80 mW more at 150 MHz. Its groups compare with sign-off's as follows, in
mW.

==============  ============  =========  ======  ============  =========  ======
Group           Sign-off 137  Check 137  Change  Sign-off 150  Check 150  Change
==============  ============  =========  ======  ============  =========  ======
clock                  9.320      9.695  +0.375         9.826     10.211  +0.385
sequential            20.090     19.853  -0.237        21.168     20.878  -0.290
combinational          6.953      7.171  +0.219         7.190      7.430  +0.240
macro                 19.857     19.773  -0.084        18.325     18.241  -0.084
pad                   56.404     57.176  +0.772        57.703     58.246  +0.543
all                  112.624    113.670  +1.046       114.213    115.010  +0.797
all, internal         62.516     62.459  -0.057        62.759     62.578  -0.181
all, switching        50.098     51.199  +1.101        51.444     52.420  +0.976
==============  ============  =========  ======  ============  =========  ======

The whole difference at 137 MHz was traced by running the check's power
session again on its own loop window dump, moving one input at a time to
sign-off's, as the next table shows. The last session gives sign-off's
power for every instance, not only in sum.

=================================================  ==========  =========
Power session at 137 MHz                           Power (mW)  Step (mW)
=================================================  ==========  =========
The check's own inputs                                113.668
Sign-off's activity in place of the check's dump      112.848     -0.820
Also sign-off's Liberty files                         112.625     -0.223
Also sign-off's database, parasitics and ports        112.624     -0.002
=================================================  ==========  =========

Four fifths of the difference is activity. Both simulate the final netlist
in the testbench with seed 1, the check with the project's gate-level
simulator and its dump, sign-off with its own simulator counting each
pin's toggles. The two runs agree on every clock, frame, window and
response, but the random words that the testbench draws differ between the
two simulators, so the ADC and host data toggle at rates up to 3% apart. The largest single change is ``scan_out`` (0.58
mW), which toggles 16.5% more often in the check's run. Then come the host
transmit pads (0.28 mW) and the DAC pads (-0.09 mW).

The rest comes from the Liberty files. Sign-off reads the flow platform's
standard-cell library (revision 0.1.3) and its own copies of the SRAM
libraries, and the check reads the kit's standard-cell library (revision
0.1.4) and SRAM libraries. Taken alone, the standard-cell library lowers
the check by 0.69 mW, through its input pin capacitances (0.37 mW of it in
the clock tree), and the SRAM libraries raise it by 0.49 mW, at the SRAM
outputs and the registers they drive. The database, parasitics and port
constraints make no difference.

5 Release 2.1
=============

``make power-breakdown`` ran in the same way on the sign-off folders of
R43, the recording run of release 2.1, with the same workload, window and
rules. The chip draws 0.41 mW less at both grades. The rows that moved by
0.01 mW or more are these, in mW.

==========================  ======  ======  =======  =======  =======  =======
Row                         Cells   Cells   137 MHz  137 MHz  150 MHz  150 MHz
                            2.0     2.1     2.0      2.1      2.0      2.1
==========================  ======  ======  =======  =======  =======  =======
all                                         112.624  112.210  114.213  113.791
combinational (group)                       6.953    6.582    7.190    6.814
repair, hold                1,782   1,053   0.976    0.648    1.000    0.668
repair, rebuffer            1,391   1,468   0.553    0.569    0.557    0.571
repair, fanout              983     998     0.516    0.499    0.521    0.504
repair, load_slew           1,131   1,130   0.515    0.501    0.568    0.554
repair, max_cap             588     562     0.075    0.058    0.073    0.057
clock tree buffers          949     957     9.149    9.125    9.651    9.626
u_datapath.u_lane0          3,844   3,844   6.363    6.341    6.880    6.857
u_datapath.u_lane1          3,784   3,783   6.437    6.450    6.897    6.909
==========================  ======  ======  =======  =======  =======  =======

Four fifths of the saving is the 729 hold cells that the hold repair no
longer adds. The clock tree buffers include the seven test-mode offset
buffers, which carry no clock in ``func``. Every other row is within
0.01 mW of 2.0's, so the split into parts per cycle and per sample of
section 3 holds for 2.1 as well (chip: 121.6 pJ per core cycle, 16.66 mW
per cycle and 95.55 mW per sample at 137 MHz). The power check read
1.050 mW over sign-off at 137 MHz and 0.799 mW at 150 MHz, as on 2.0.

6 Not measured
==============

Glitch power is left out by both sign-off and the check, whose activities
come from runs without cell delays. Only the typical corner and the
``power_virus`` loop window were broken down, not ``sustained`` nor the
whole run. The pads' power is that of the 10 pF load in the constraints,
not of a board.

The split into parts per cycle and per sample rests on two grades only.
A row that changes by only tens of microwatts between the grades (such as
``u_seq`` or the ``load_slew`` cells, whose parts per sample come out below
zero) and the host interface, whose traffic differed, should not be read as
split.
The SRAMs' joint enable states, which the timer does not know, were not
measured, so their true access power is not known from these figures.

The trace of section 4 was made at 137 MHz. At 150 MHz only the groups,
rows and instances were compared, which show the same pattern (``scan_out``
0.52 mW, clock tree 0.38 mW).
