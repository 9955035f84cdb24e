===============================
R07: first full pass to the GDS
===============================

R07 took a placed database through the clock trees, routing, the final
database and the GDS with seal ring and fill, and then ran every check of
the sign-off command once. The placed database came from RTL older than
the renames of c28ec39 and the divider strobes of edd10c7, so it was a
trial of the stages, not of the current design.

The layout stages ended clean, as listed below.

=============================  ==================
Stage result                   R07
=============================  ==================
Global route overflow          0
Router violations              0
Antenna violations             0 (3,009 diodes)
Setup, func, slow (sign-off)   +0.581 ns
Hold, func, fast (sign-off)    +0.090 ns
Scan shift, routed netlist     pass
=============================  ==================

The sign-off run passed every check but three. The lines below are from
its summary.

::

    OPEN  crossings    952 crossings with no [[crossing]] entry
    FAIL  rtl          1049 of 4583 registers differ
    (drc did not finish before the session ended)

The crossings were the FIFO entry words, which the routed netlist names
``g_entry[*].word_q``, and two soft resets that the list missed. They were
listed in 397652d. The ``rtl`` failure was expected, since the layout was
older than the RTL, and the layout is rebuilt from the current RTL in R08.

A KLayout run of the kit's deck outside the sign-off command, on the same
GDS, gave 15 local density windows of Metal1 to Metal5 under 25% and 2,128
Metal1 pin off-grid markers. Both are followed up in R08.

The power comparison on this layout (typical corner, extracted
parasitics) gave 101.58 mW for ``power_virus`` and 97.02 to 97.17 mW for
``sustained``, a ratio of 1.047. Both figures are averages over the whole
run, the configuration phase included.
