======================================================
R35: IR drop of the 2.0 layout without the SRAM straps
======================================================

Run R35 built the release 2.0 layout once more in a folder of its own with
the TopMetal1 straps across the SRAMs left out (``make ir-no-straps``, which
sets ``SRAM_STRAPS=0``), and ran the sign-off command's power and IR checks
on it at the 150 MHz grade's period. The build came from the working tree of
commit e21cdf2, whose layout inputs equal those of the release. Its final
DEF differs from the release's only in the 287 TopVia2 arrays and the
TopMetal1 strap wires of the SRAM straps (727 lines).

The sign-off command reported::

    PASS  power        5 of 5 items passed, 74 s
    PASS  ir           2 of 2 items passed, 166 s
    ir drop/VDD 0.78658 % (at most 1.6), 9.44 mV at hold7299 (1646.42, 529.535)
    ir drop/VSS 0.9365 % (at most 1.6), 11.2 mV at _37697_ (1871.48, 971.615)

The table compares it with the release layout at the same grade (R37).

===================  ================  ================
Figure (150 MHz)     Without straps    With straps
                     (R35)             (R37)
===================  ================  ================
Power over the loop  114.20 mW         114.21 mW
Worst drop, VDD      9.44 mV (0.79%)   3.22 mV (0.27%)
Worst drop, VSS      11.24 mV (0.94%)  4.27 mV (0.36%)
===================  ================  ================

The straps take the worst drop from about 0.9% to 0.36% of 1.2 V, as they
did on release 1.0 (0.90% to 0.34%, R12 and R16). Without them the layout
still passes the limit of 1.6%, with the hot spot in the middle of the
logic band, which was fed only from its ends and the centre channel. The
maps of both are in the specification, section 9.3 (``doc/ir_before.png``
from this run, redrawn with the run's title, and ``doc/ir_after.png`` from
R37). EM and the project's other checks were not run on the layout without
straps.
