=================================================
R36: the kit's extra DRC rules on the 2.0 GDS
=================================================

Run R36 ran every group of the kit's extra DRC rules (front end, latch-up
and back end, 22 groups) on a copy of the working tree's final GDS of
release 2.0, outside sign-off, with one thread a group. The latch-up group
lu_c ran in the form of ``runs/drc_lu_c.rst``, and the other 21 three at a
time::

    scripts/drc_split.py start v20.gds rest --only nwell_e,...,slit_high --threads 3 --per-group 1 --timeout 240
    scripts/drc_split.py start v20.gds luc --only lu_c --threads 1 --per-group 1 --timeout 90
    scripts/drc_split.py summary rest
    scripts/drc_split.py summary luc

Every group ended. The table leaves out the groups with no marker, which
are every other group, and gives the longest ones.

=========  ========  =======  =======  =====  =======
Group      Part      Time     Memory   Rules  Markers
=========  ========  =======  =======  =====  =======
edge       front     0:02:23  0.9 GB   53     312
contact    front     0:24:02  7.5 GB   17     0
lu_a       latchup   0:29:53  2.9 GB   1      0
lu_c       latchup   0:11:46  3.8 GB   2      0
lu_d       latchup   0:20:47  5.6 GB   1      0
lu_d1      latchup   0:19:30  2.6 GB   1      0
=========  ========  =======  =======  =====  =======

The markers are the recommended pad rules of the kit's own cells, Pad.d1R
168 and Pad.kR 144, the same counts as on base revision E (R33), and the
summary exits 1 for them. LU.c and LU.c1 have no marker. The working tree's
final DEF is byte for byte that of R37, and the mask list script compared
the checked GDS with R37's layer by layer::

    mask_list: 57 layers, 0 changed, special nets equal, 283 s

So the verdict holds for the GDS of release 2.0.
