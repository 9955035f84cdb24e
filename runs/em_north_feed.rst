=================================================
EM check of the R16 grid and the north pad feed
=================================================

The supply grid of the R16 layout was checked for electromigration at the
fast corner, where the core draws most current, and the low current of the
north supply pads was traced to its cause. The worst ratio to the kit's DC
limit is 0.267, and the drop stays near a fifth of its limit, so neither
calls for a grid change, and none was made. Every figure below was
measured on the final DEF and database of R16, and the check is ``make
check-em`` of commit 3c3cd52.

Method
======

``make check-em`` runs the power and IR steps of the sign-off command
again with ``-D power_corner=fast_1p32V_m40C`` in
``build/biwa_cac/signoff/em_fast``. ``[power] corner`` now reads the
variable ``power_corner``, whose default is the typical corner. A power and
IR run with the default gave instance power, voltage and current files
equal byte for byte to those of R16, so the sign-off run is unchanged.

``scripts/em_check.py`` multiplies every resistor's current by 1.25, the
power virus margin of the IR limit, and finds the resistor's shape in the
final DEF. A wire takes the width, across its direction, of the narrowest
stripe or via metal that holds both of its nodes. Inside a via array the
solver splits a stripe into parallel lanes, so the lanes over the same span
of one shape are summed before the sum is divided by the shape's width. A
via resistor belongs to the nearest array of its layer within 10 um, and
each resistor of an array takes an equal share of the array's cuts.
Resistors that no shape of the DEF holds lie inside cells (standard cell
pins, SRAM pins, I/O cell rails) and are counted but not judged. Any other
resistor without a shape, an unknown layer, or a file or column that cannot
be read fails the check.

Both ways of reaching the fast corner need a power run there, because the
sign-off run measures power at the typical corner only. The times were
measured on this build with three threads.

====================================  =========
Step                                  Time
====================================  =========
Power at the fast corner              136 s
Power and IR at the fast corner       263 s
Power and IR at the typical corner    237 s
``em_check.py`` on one solution       20 s
``make check-em``, whole              274 s
====================================  =========

Scaling the typical currents by the ratio of core current (52.47 over
46.26 mA, 1.134) would save about two minutes. It misstates single
resistors, because the power of each instance does not scale alike: of the
resistors above 10 uA, 98% lie within 0.92 to 1.06 times the scaled value,
but single resistors reach 1.81 times it on VDD and 1.57 times on VSS. The
direct run at the fast corner was therefore chosen.

Limits
======

The limits are the technology LEF's ``DCCURRENTDENSITY AVERAGE``, listed
below with the process specification's names for the same values (section
2.15, Maximum Current Densities).

==========================  ===============  ===========================
Layers                      LEF value        Process specification
==========================  ===============  ===========================
Metal1                      1 mA/um          JMAXM1, widths over 0.36 um
Metal2 to Metal5            2 mA/um          JMAXM2 to M5, over 0.3 um
TopMetal1                   15 mA/um         JMAXM6
TopMetal2                   16 mA/um         JMAXM7
Via1 to Via4                0.4              JMAXVIA1 to 4, mA/Via
TopVia1                     1.4              JMAXTVIA1, mA/Via
TopVia2                     10               JMAXTVIA2, mA/Via
Cont                        none             JMAXCNT, 0.3 mA/Cnt
==========================  ===============  ===========================

LEF states a cut layer's value per um2 of cut, but the kit's values are
those of the specification, per via, so they are taken per cut. The LEF
gives none for Cont. No grid resistor lies on Cont, and a resistor on a
layer without a LEF value would fail the check rather than take a guessed
limit. The narrowest grid wire is the 0.44 um Metal1 rail, so the
specification's absolute limits for narrow wires do not apply.

The specification gives these values for 11 years at 105 C, estimated for
less than 0.01% failures (note A.v), and names 20 years at 125 C only for
SG13RH, another process. The LEF states no temperature, and neither the
layout rules nor the process specification gives a figure at 125 C or a
derating rule. The limits at 125 C are therefore not known. At the worst
ratio of 0.267 they may be up to 3.75 times lower before the check fails.

Result
======

``make check-em`` judged 488,840 resistors and reported::

    em_check: PASS, worst ratio 0.267 against 1, which leaves room to derate
    the limits by 3.75 times

The worst ratio of each layer is listed below, at the fast corner with the
1.25 margin, with the typical corner without margin for comparison.

==========  =======  ============  ======================  =============
Layer       Load     Ratio, fast   Place (um), net         Ratio, typ
==========  =======  ============  ======================  =============
Metal1      0.267    0.267         (2739.9, 533.0) VSS     0.193
Via1        0.015    0.037         (1963.6, 1031.9) VSS    0.026
Metal2      0.004    0.002         (3562.0, 529.2) VDD     0.002
Via2        0.015    0.037         (1964.5, 1031.9) VSS    0.026
Metal3      0.002    0.001         (3569.0, 529.2) VDD     0.001
Via3        0.015    0.037         (1964.5, 1031.9) VSS    0.026
Metal4      0.106    0.053         (1946.9, 421.8) VSS     0.037
Via4        0.015    0.037         (1641.9, 1111.2) VDD    0.026
Metal5      0.048    0.024         (2765.7, 1053.6) VDD    0.017
TopVia1     0.037    0.026         (1964.5, 1031.9) VSS    0.019
TopMetal1   1.026    0.068         (1946.9, 415.8) VSS     0.048
TopVia2     0.388    0.039         (885.9, 362.3) VSS      0.027
TopMetal2   0.944    0.059         (829.9, 364.2) VSS      0.042
==========  =======  ============  ======================  =============

Load is in mA per um for wires and mA per cut for vias. The ten worst
resistors are all on the VSS Metal1 rail at y = 532.98 um, about 20 um
above the accumulator SRAMs, with 0.075 to 0.094 mA on the 0.44 um rail. The worst drop at the fast corner is 3.74 mV on VDD and
4.55 mV on VSS (0.28% and 0.34% of 1.32 V).

Resistors inside cells were left to the cells' designers. The largest of
them at the fast corner, without the margin, are 5.20 mA on the TopMetal1
rail inside a VSS pad cell, 4.53 mA on TopMetal2 inside a VDD pad cell,
0.41 mA on the SRAMs' Metal4 pins and 0.055 mA on standard cell pins.

``make check-em-fault`` raised the worst resistor (VSS line 172673) to
0.356 mA, and the check failed with ``worst ratio 1.010``. ``make
check-em-input-fault`` failed the check on a folder without
``VSS.current.csv``, on a row with the layer ``Metal9`` and on a header
whose ``Current`` column was renamed.

Supply pads
===========

The current of each pad is ``scripts/pad_currents.py`` on the typical
solution of R16 and on the fast one of ``make check-em``.

==============  =============  =============  =================
Pad             Typical (mA)   Fast (mA)      Fast x 1.25 (mA)
==============  =============  =============  =================
``pad_vdd_s0``  9.88           11.22          14.03
``pad_vdd_s1``  12.38          14.06          17.58
``pad_vdd_s2``  10.83          12.32          15.40
``pad_vdd_n0``  3.13           3.54           4.43
``pad_vdd_n1``  2.11           2.38           2.98
``pad_vdd_n2``  7.92           8.94           11.18
``pad_vss_s0``  11.13          12.61          15.76
``pad_vss_s1``  13.93          15.78          19.73
``pad_vss_s2``  10.20          11.58          14.48
``pad_vss_n0``  2.62           2.98           3.73
``pad_vss_n1``  0.80           0.91           1.14
``pad_vss_n2``  7.58           8.60           10.75
==============  =============  =============  =================

The kit gives no current rating for ``sg13g2_IOPadVdd`` or
``sg13g2_IOPadVss``. Their Liberty cells hold only the supply pins and zero
leakage, their LEF only pin shapes, and the I/O library's documents (its
README and the Liberty datasheets) state no current. The pad currents can
therefore not be judged against the pad cell.

North pad feed
==============

The current crossing the core's outline on each side was summed from the
typical solution of R16, by what it passes over (mA).

========  ==========================================  =====  =====
Edge      Entry                                       VDD    VSS
========  ==========================================  =====  =====
South     straps over the four accumulator SRAMs      30.27  32.09
South     ends, gaps and centre channel               2.05   2.53
North     straps over ``readback``                    7.71   8.01
North     west end (x below 532 um)                   1.78   1.50
North     centre channel                              1.91   0.00
North     over ``param``, ``integ`` and ``coef``      0.00   0.00
North     east end                                    0.10   0.09
West      ring side (TopMetal2 straps, Metal1 rails)  2.55   2.14
East      ring side (TopMetal2 straps, Metal1 rails)  1.35   1.73
========  ==========================================  =====  =====

The north ring therefore reaches the logic band only over ``readback``,
whose 2P pins carry straps, at the two ends, in the centre channel (VDD
only, since the VSS stripe there, at x = 1990.5 um, stops below ``coef``),
and through the ring's two sides. Over ``param``, ``integ`` and ``coef`` (x = 532 to 2773 um) no
current enters, because these 1P SRAMs have 2.81 um supply pins and got no
TopMetal1 straps. The pads ``n0`` and ``n1`` stand over ``param`` and
``integ``, so their current must run along the 10 um TopMetal2 ring
(1.45 mOhm per um) to the nearest entry. The ring currents beside each
strap show it.

==============  ===============  ===============  ======================
Pad             Ring west (mA)   Ring east (mA)   Join to the ring
==============  ===============  ===============  ======================
``pad_vdd_n0``  3.15             0.02             in TopMetal2
``pad_vdd_n1``  0.02             2.09             in TopMetal2
``pad_vdd_n2``  3.64             2.58             in TopMetal2
``pad_vss_n0``  2.46             0.06             2.62 mA in TopVia2
``pad_vss_n1``  0.06             0.75             0.80 mA in TopVia2
``pad_vss_n2``  4.70             2.88             7.58 mA in TopVia2
``pad_vss_s0``  6.66             4.46             11.13 mA in TopVia2
==============  ===============  ===============  ======================

``pad_vss_n1`` carries least because its nearest VSS entries are
``readback``, 940 um east, and the west end, 1,400 um west, while
``pad_vdd_n1`` has the centre channel stripe 200 um east of it.

The joins were ruled out. ``flow/pad_straps.tcl`` lays the same two 18 um
fingers at every pad, and the DEF holds a 5 by 9 TopVia2 array under each
VSS finger on both edges. The worst TopVia2 load is 0.39 mA per cut at the
fast corner with the margin, against 10 mA.

To measure the resistance from each pad to the logic band, the grid of the
R16 database was solved by hand with OpenROAD's analyzer, outside the flow,
with the workload's power on the standard cells alone and one pad at a time
as the only source, at the sign-off command's source box. The figure is the
current-weighted mean drop over the cells divided by the total current, so
it includes the band's own spread, which every pad shares.

==========  ==========  ==========  ==========  ==========  ==========  ==========
Net         s0 (mOhm)   s1          s2          n0          n1          n2
==========  ==========  ==========  ==========  ==========  ==========  ==========
VDD         199         160         190         356         356         225
VSS         80          63          83          165         180         102
==========  ==========  ==========  ==========  ==========  ==========  ==========

The north pads over ``param`` and ``integ`` see about twice the resistance
of the south pads, and ``n2``, over ``readback``, lies between. The VSS
figures are lower than VDD's. The I/O cells' TopMetal1 rail at the core
edge of the ring joins all six VSS pads (it carries 0.09 mA between the
south VSS pads in the full solution), so a source at one VSS pad also
reaches the others' straps through it, and only the north to south
difference of the VSS figures is compared.

Straps over the north row at the 2.81 um pin width would even the feed.
They were not laid, since the EM ratio of 0.267 and the drop of 0.34%
against 1.6% call for no change, and a grid change would need a new full
sign-off.

Not checked
===========

The check uses the kit's DC average limits, which hold at 105 C, and no
limit at 125 C was found. Current crowding inside a via array or at a stripe's
corner is resolved only as far as the solver's lanes. Resistors inside
cells are not judged, nor are the supply pads against a rating, which the
kit does not give. The new ``[vars]`` entry was checked with a power and IR
run and ``signoff validate`` only. The other checks of the sign-off command
and ``make signoff`` as a whole were not run with it. The per-pad
resistances come from a diagnosis by hand that is not part of the flow.
