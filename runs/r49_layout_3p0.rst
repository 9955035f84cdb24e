=======================================================
R49: the first layout of base revision F, and its power
=======================================================

Run R49 built base revision F from synthesis in the development tree at
commit 503e0fe, with every change of release 3.0 in it: the 16 mA output
pads, the ``scan_out`` gate of the scan stitching, the clock gates of the
lanes and the parameter table, the designed host transmit delay, the new
ID and one standard-cell Liberty for every session. It ran ``make signoff``
and took 55 min, sharing the machine with the rebuild of 2.1 (R46). Both
levels gave SIGNOFF PASS with 29 checks passed::

    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS biwa_cac_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of the release run R51, whose final DEF equals
R49's (``r51_release.rst``). The power breakdown, the repair cells, the
host transmit report and the fault runs below were made on R49's build.

1 Power
=======

``make power-breakdown`` first stopped with an error in its trace,
because the 48 host transmit delay cells fitted none of its rows. They got
a row of their own (9d90f58), and the breakdown then added up to the
command's totals at both grades::

    biwa_cac      7.299           137.005   102,450    93.556    318,980
    biwa_cac_150  6.666           150.015   102,444    93.574    318,980

The rows that the release bounds, against 2.1 (R41's breakdown of R43), in
mW at 137 and 150 MHz:

==============================  ===============  ===============  ==============
Row                             2.1              3.0 (R49)        Bound
==============================  ===============  ===============  ==============
Chip                            112.21, 113.79   93.56, 93.57     97.0, 97.5
Host transmit pads              39.14, 39.80     30.58, 31.09     8 lower
DAC pads                        13.42, 13.95     10.49, 10.90     2.5 lower
Reset, test and scan pads       3.53, 3.64       0.000, 0.000     under 0.1
Lanes, pJ per core cycle        75.0             11.4             at most 30
==============================  ===============  ===============  ==============

The lanes' rows fell from 12.79 and 13.77 mW to 9.26 and 9.40 mW, their
energy per core cycle from 39.7 and 35.3 pJ to 6.0 and 5.4 pJ. The
parameter table fell from 0.80 to 0.54 mW. The clock network drew 9.54
and 9.81 mW (2.1: 9.30 and 9.80 mW): the tree's part per core cycle fell
from 38.6 to 18.9 pJ, while the trees below the 35 new gates added cells
and wire. The power check gave ``power_virus`` 93.31 mW and ``sustained``
89.01 mW at 137 MHz, 93.22 and 88.88 mW at 150 MHz.

2 Clock tree and timing
=======================

``check-clock`` counted the core tree at 893 nets, 192 buffers, 657
inverters and 44 clock gates with 113.6 mm of wire (2.1 in R50: 722 nets,
320, 393, 9 and 95.5 mm). Insertion delay is 2.110 ns and skew 0.367 ns at
the slow corner.

Sign-off's worst ``func`` setup at the slow corner is +0.381 ns at 137 MHz
(``host_tx_data[5]``) and +0.121 ns at 150 MHz, on lane 0's port A read
data into its gated read register, ``read_a_i[18]``. The gated read
registers sit at the end of their gate's own subtree, and the SRAM's
clock-to-output leaves them less room than the free clock did. Hold is
+0.073 ns at the fast corner in every mode, on the setpoint write data into
the setpoint SRAM.

``make host-tx-report`` gave, for the eight bits::

    corner   worst setup  worst hold  skew, late skew, early
    slow           0.381       2.462       0.262       0.239
    fast           2.905       0.776       0.118       0.113
    host_tx_report: PASS, sg13g2_buf_4 and 5 x sg13g2_dlygate4sd3_1 on every bit

Five cells, sized on R48's layout to centre the data in its window, leave
it about 0.2 ns late of centre here. Four would centre it by the same
derivation; the layout was not rebuilt for it.

3 Repair cells
==============

``make repair-buffers`` counts 5,035 repair cells (2.1: 5,248), of which
976 are hold cells (1,053). The clock tree stage added 750 hold cells on
placement estimates and global route 225. The 48 host transmit delay cells
are designed, not repair cells, and no repair cell stands on those paths.

4 Fault runs
============

``make check-faults`` ran on the same build and exited 0: every check
failed on its broken input, the two new ones among them::

    FAIL scan_out_gate: the scan_out pad input is driven by load_slew3986 (sg13g2_buf_1), not by an AND gate
    dac_clk         sg13g2_IOPadOut4mA     slow     8.73 / 8.61      14.17 / 13.33    2.44 / 1.79       13.332       FAIL

The first is the layout check on a copy of the final DEF with the gate
taken out and the chain end joined to the pad, the second the pad check
with every output on the 4 mA pad. The clock check's fault run (the tree
taken out) now also reports that no net of the core tree is marked as a
clock net. ``make host-tx-report-fault`` and ``make power-breakdown-fault``
failed as they must as well.

5 Not checked
=============

The hold split (``make hold-split``) and the tree report between the
clock trees in the test modes (``make capture-trees``) were not run on
3.0. The lanes' clock gate enables were timed by sign-off's clock gating
checks only, with no project report of their own.
