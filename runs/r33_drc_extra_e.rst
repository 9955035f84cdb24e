===================================================
R33: the kit's extra DRC rules on the base E GDS
===================================================

Base revision E is a new set of all layers, so run R33 ran every group of
the kit's extra DRC rules (front end, latch-up and back end, 22 groups) on
the final GDS of R31, outside sign-off, as R26 did on the 1.2 GDS. The
groups ran from a copy of that GDS with one thread each, lu_c in a queue of
its own so that the longest group started first, and the other 21 three at
a time::

    scripts/drc_split.py start baseE.gds luc --only lu_c --threads 1 --per-group 1 --timeout 240
    scripts/drc_split.py start baseE.gds rest --only nwell_e,...,slit_high --threads 3 --per-group 1 --timeout 240
    scripts/drc_split.py summary rest
    scripts/drc_split.py summary luc

The 21 groups of the second queue all ended (the table leaves out the
groups with no marker, which are every other group)::

    Group      Part     State       Time      Memory  Rules  Markers
    contact    front    ended       0:25:19   8.0 GB     17        0
    edge       front    ended       0:02:37   0.9 GB     53      312
    lu_a       latchup  ended       0:29:09   2.9 GB      1        0
    lu_d       latchup  ended       0:20:49   5.6 GB      1        0
    lu_d1      latchup  ended       0:20:05   2.6 GB      1        0
    metal      back     ended       0:03:11   2.2 GB     15        0
    21 of 21 groups ended.
    Markers by rule, in the groups that ended:
      Pad.d1R              168
      Pad.kR               144  (144 of them in 1 cell below the top)

lu_c (LU.c and LU.c1) had not ended when the records were written: after
2 h 13 min it was still deriving its layer ``Abut_PWell_Tie_NAct``, where
it took 1 h 48 min on the 1.1 GDS alone and 2 h 31 min on the 1.2 GDS
beside other runs. The run went on after the records were written and
ended after 2 h 29 min 59 s (4.0 GB) with exit 0 and no marker for LU.c or
LU.c1, so base revision E has the kit's own verdict on both rules. Its
cause and a form of the group that ends in about 11 minutes are in
``drc_lu_c.rst``.

The markers are the recommended pad rules of the kit's own cells, as on 1.1
and 1.2 (integration notes, section 7.2). Pad.kR is the same 144. Pad.d1R
counts 168 against 172 on 1.1 and 1.2, on a die whose layout was placed and
routed anew and is 1 um wider (3,917 um). Which four edge pairs left the
count was not traced.
