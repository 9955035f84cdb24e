=============================================
R59: the kit's extra DRC rules on the 3.1 GDS
=============================================

Base revision 0 is a new set of all layers, so run R59 ran every group of
the kit's extra DRC rules (front end, latch-up and back end, 22 groups) on
the final GDS of the release run R57, outside sign-off, with one thread a
group, lu_c in the form of ``runs/drc_lu_c.rst`` and the other 21 three at
a time, as R53 did on 3.0::

    scripts/drc_split.py start v31.gds rest --only nwell_e,...,slit_high --threads 3 --per-group 1 --timeout 240
    scripts/drc_split.py start v31.gds luc --only lu_c --threads 1 --per-group 1 --timeout 90
    scripts/drc_split.py summary rest
    scripts/drc_split.py summary luc

Every group ended. The table leaves out the groups with no marker, which
are every other group, and gives the longest ones.

=========  ========  =======  =======  =====  =======
Group      Part      Time     Memory   Rules  Markers
=========  ========  =======  =======  =====  =======
edge       front     0:02:33  0.8 GB   53     312
contact    front     0:23:47  7.4 GB   17     0
lu_a       latchup   0:25:16  2.8 GB   1      0
lu_c       latchup   0:10:32  3.7 GB   2      0
lu_d       latchup   0:17:37  5.1 GB   1      0
lu_d1      latchup   0:17:28  2.5 GB   1      0
=========  ========  =======  =======  =====  =======

The markers are the recommended pad rules of the kit's own cells, Pad.d1R
168 and Pad.kR 144, the same counts as on 3.0 (R53), and the summary exits
1 for them. The deeper sample FIFO, the west keep-out and the new
placement added no marker. The runs shared the machine with the rebuild
R58 and its release bars. The GDS that R58 built carries other time stamps;
its layout was not compared with R57's layer by layer, since R58's final
DEF equals R57's.
