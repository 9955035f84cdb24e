=============================================
R53: the kit's extra DRC rules on the 3.0 GDS
=============================================

Base revision F is a new set of all layers, so run R53 ran every group of
the kit's extra DRC rules (front end, latch-up and back end, 22 groups) on
the final GDS of the development run R49, outside sign-off, with one thread
a group, lu_c in the form of ``runs/drc_lu_c.rst`` and the other 21 three
at a time::

    scripts/drc_split.py start v30.gds rest --only nwell_e,...,slit_high --threads 3 --per-group 1 --timeout 240
    scripts/drc_split.py start v30.gds luc --only lu_c --threads 1 --per-group 1 --timeout 90
    scripts/drc_split.py summary rest
    scripts/drc_split.py summary luc

The checked GDS equals the release run R51's layer by layer::

    mask_list: 57 layers, 0 changed, special nets equal, 521 s

Every group ended. The table leaves out the groups with no marker, which
are every other group, and gives the longest ones.

=========  ========  =======  =======  =====  =======
Group      Part      Time     Memory   Rules  Markers
=========  ========  =======  =======  =====  =======
edge       front     0:03:16  0.9 GB   53     312
contact    front     0:28:41  7.5 GB   17     0
lu_a       latchup   0:36:38  2.9 GB   1      0
lu_c       latchup   0:14:52  3.8 GB   2      0
lu_d       latchup   0:25:11  5.5 GB   1      0
lu_d1      latchup   0:25:10  2.7 GB   1      0
=========  ========  =======  =======  =====  =======

The markers are the recommended pad rules of the kit's own cells, Pad.d1R
168 and Pad.kR 144, the same counts as on 2.1 (R45), and the summary exits
1 for them. The 16 mA output pads, the ``scan_out`` gate and the host
transmit delay cells added no marker. The runs shared the machine with the
release runs, so their times are no measure of the deck.
