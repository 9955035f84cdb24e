=====================================================
R24: release 1.2 from a clean checkout, both levels
=====================================================

Run R24 ran ``make signoff`` on a clean checkout beside the locked limits,
with an empty build folder and an empty HOME, so that make built the 1.1
base with the 1.1 scripts and then the change of metal revision 1.

The first start, on commit 4983403, rebuilt the base and signed it off::

    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its ``--record`` wrote ``runs/signoff.csv`` byte for byte as committed for
release 1.1, so nothing of 1.1 changed with the split of the sign-off
configuration. The EM check that follows then stopped: ``pad_currents.py``
read the supply points from ``signoff/biwa_cac.toml`` alone, which after the
split holds none (``pad_currents: FAIL, signoff/biwa_cac.toml lists no
power.sources for VDD``). The script now reads the included files too
(c7a5fb9), and ``make check-em`` on the same build passed with a worst
ratio of 0.271, as in 1.1.

The release bar of the base on the same build gave::

    SIGNOFF PASS biwa_cac: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check passed against the committed 1.1 rows
(setup +0.405 ns, hold +0.119 ns, power 113.5 mW).

The change's level was started on the same checkout at d2c6fbf, after the
fix of the revision tie cell (R22), which the commits in between change
nothing of the base. Its stage, GDS, views and clock checks had passed when
the session closed, and its sign-off run, ``check-eco-paths`` and
``check-masks`` had not ended. So the ``biwa_cac_m1`` rows are not in
``runs/signoff.csv``, its release bar has not run, and release 1.2 is not
signed off. The second clean checkout with both bars was not made.

``.ci/run`` passed in a clean clone with an empty HOME on c7a5fb9.

Run R25 repeated the whole ``make signoff`` from a clean checkout of
ffa25f9 and ended, with both levels signed off (``r25_release.rst``).
