===============================================
R29: base revision E, the saturation flag rolled in
===============================================

Run R29 built base revision E with ``make gds`` in the working tree at
commit 4e4e01a and compared it with release 1.1's base as R32 built it
again from the 1.2 commit. The RTL, model and testbench patches of release
1.2 were applied to the sources unchanged (commit 0b6fa43), and the base
revision was set to E and the metal revision to 0 (commit e575ea0), so that
ID reads 0x00B1CAE0. The flow scripts and settings are those of release
1.2, with the core period now given to the constraints by make.

Synthesis
=========

The flag adds one register and its set, clear and read-back logic. The
tool's own count changes as follows.

===================  ==================  ==================
Figure               1.1 base (R32)      Base revision E
===================  ==================  ==================
Cells                26,588              26,578
Registers            4,728               4,729
Area (um2)           2,558,561.9         2,559,148.4
===================  ==================  ==================

The cell count falls by 10 although the logic grows, because synthesis maps
a new netlist, not the old one plus the flag.

Layout
======

Every placement is new, since a new synthesis changes every instance name
after the first and the placer starts again from it. The floorplan, pads,
SRAMs, spare clusters and supply grid follow the same scripts and settings
and stand where they stood. The final layout compares as follows, from the
flow's final reports.

==============================  ==============  ================
Figure                          1.1 base (R32)  Base revision E
==============================  ==============  ================
Design area, utilization        1,429,435 um2,  1,433,639 um2,
                                57%             57%
Sequential cells                4,797           4,798
Combinational cells             22,467          22,493
Timing repair buffers           4,703           5,310
Clock buffers                   526             426
Setup, slow corner (flow)       +0.121 ns       +0.510 ns
Hold, fast corner (flow)        +0.132 ns       +0.137 ns
==============================  ==============  ================

Scan chain
==========

The chain report of the placement counts 4,729 flip-flops in the three
segments, against 4,728 in the 1.1 base. The flag is a core flip-flop on
the core clock tree, placed and stitched like the others, and no spare is
used.

=============  ======  ===============
Segment        1.1     Base revision E
=============  ======  ===============
Host link      578     578
ADC            414     414
Core           3,736   3,737
Chain          4,728   4,729
Spare flops    66      66, all free
=============  ======  ===============

The sign-off of base revision E at 137 MHz is R31.
