=================================================
R45: the kit's extra DRC rules on the 2.1 GDS
=================================================

The 2.1 layout changes 25 of the GDS's 57 layers against 2.0, front-end
layers among them, as the mask list script reports on the GDS of R43
against that of R39::

    mask_list: 57 layers, 25 changed, special nets equal, 305 s

So run R45 ran every group of the kit's extra DRC rules (front end,
latch-up and back end, 22 groups) on the final GDS of the development run
R42, outside sign-off, with one thread a group, lu_c in the form of
``runs/drc_lu_c.rst`` and the other 21 three at a time::

    scripts/drc_split.py start v21.gds rest --only nwell_e,...,slit_high --threads 3 --per-group 1 --timeout 240
    scripts/drc_split.py start v21.gds luc --only lu_c --threads 1 --per-group 1 --timeout 90
    scripts/drc_split.py summary rest
    scripts/drc_split.py summary luc

The checked GDS equals the release run's layer by layer::

    mask_list: 57 layers, 0 changed, special nets equal, 295 s

Every group ended. The table leaves out the groups with no marker, which
are every other group, and gives the longest ones.

=========  ========  =======  =======  =====  =======
Group      Part      Time     Memory   Rules  Markers
=========  ========  =======  =======  =====  =======
edge       front     0:02:07  0.9 GB   53     312
contact    front     0:24:36  7.5 GB   17     0
lu_a       latchup   0:27:51  2.9 GB   1      0
lu_c       latchup   0:11:30  4.1 GB   2      0
lu_d       latchup   0:20:15  5.5 GB   1      0
lu_d1      latchup   0:17:36  2.6 GB   1      0
=========  ========  =======  =======  =====  =======

The markers are the recommended pad rules of the kit's own cells, Pad.d1R
168 and Pad.kR 144, the same counts as on 2.0 (R36), and the summary exits
1 for them. The runs shared the machine with R43 and R44, so their times
are no measure of the deck.
