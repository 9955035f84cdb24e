=======================================
R08: rebuild and full sign-off run
=======================================

R08 rebuilt the layout from an empty build folder on commit 397652d, so
from the current RTL, and ran every check of the sign-off command on it.
The flow from synthesis to the filled GDS took 8.5 minutes on 8 threads.

The stages ended as listed below.

=============================  ==================
Stage result                   R08
=============================  ==================
Global route overflow          0 (after 5 extra iterations)
Router violations              0
Antenna violations             0 (3,004 diodes)
Hold buffers                   1,952
Utilization, routed            56.7% without fill cells
Setup, func, slow (flow)       -0.646 ns
Hold, func, fast (flow)        +0.136 ns
=============================  ==================

The sign-off run passed lock, design, size, structure, bench, placement,
equiv, antenna, parasitics, slack, corners, coverage, grid, constrained,
exceptions, sdc, gatesim, power, macros, ir, mutants, routing and lvs.
The ``rtl`` check found every register equal, since the layout is as new
as the RTL, and failed only on the pending row left from R07, which no
longer matched a failure. The other lines of its summary were as follows.

::

    OPEN  crossings    6 of 8 items passed
    FAIL  electrical   fanout: clkbuf_leaf_9_clock_host_east_net/X 9 (at most 8)
    FAIL  clocks       slew/func/typ_1p20V_25C: 179.85 ps (at most 150),
                       u_core.u_host_tx.row_q[3]$_DFFE_PN0P_/CLK; 8 of 4730 pins over

The flow's own report found one failing path, which sign-off's port
budget for ``scan_in`` does not see: ``scan_in`` to the first scan flop in
``func``, bounded at 7.299 ns, arrived at 7.61 ns through 3.4 ns of delay
cells that hold repair had put behind the pad for the ``shift`` mode.

Causes and fixes, all of which went into R09, were these:

* The two crossing entries that failed named only registers that no longer
  exist, the core's own soft reset and the former FIFO memory names.
  Removed (abcbc22).
* The forwarded clock's mux was hung on the transmit registers' leaf
  buffer, which then had nine loads and a slow edge. A twin of that buffer
  on the same feed now drives the mux (a7380c0).
* ``scan_in`` now enters the chain through a latch open while the first
  flop's clock is high, so hold in shift is met by half a cycle and the
  delay cells are gone (abcbc22).

The project's clock check failed at the slow corner with 0.651 ns of SRAM
skew. The cause was in the check: the query for core_clk registers returns
both clock pins of the two-port readback and setpoint SRAMs, whose other
port is on the host clock. With only core_clk pins counted, the SRAM skew
is 0.249 ns (b284d39).

The DRC gave the markers below from the kit's main rules and four of its
six parts of extra rules. The run was stopped after 83 minutes, with two
parts of the extra rules (front-end and latch-up rules) still running,
since the next runs check the newer layout.

==============================  ========  ==========================================
Rule                            Markers   Cause and fix
==============================  ========  ==========================================
M1Fil.h to M5Fil.h              15        800 um windows over the core at 20.9 to
                                          24.9%; own metal fill over the core
                                          (f39769d)
Slt.c.TM1, Slt.c.TM2            12        40 um supply pad straps; two 18 um
                                          fingers each (f842f95)
Pad.fR (Metal2 to TopMetal2)    1,129     bond pad against its I/O cell, noted by
                                          sign-off and not counted
==============================  ========  ==========================================

Static IR drop with the six VDD and six VSS pads as the only sources was
8.38 mV on VDD (0.70%) and 10.14 mV on VSS (0.85%), against 19.2 mV (1.6%).
The maps below are the "before" maps of the hot-spot work, drawn by
``scripts/ir_map.py`` from the run's node voltages (VDD above VSS, blue
0 mV to red 19.2 mV). The drop is highest in the middle of the logic band,
furthest from the pads. VSS drops more than VDD. Its pads reach the ring
only through TopMetal1 straps and a via array, which is the likely cause.

.. image:: r08_ir_maps.png
   :width: 600
   :alt: static IR drop of VDD and VSS in run R08
