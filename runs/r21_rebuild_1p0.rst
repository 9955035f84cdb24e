=====================================
R21: release 1.0 rebuilt from 29d57ac
=====================================

R21 checked that release 1.1 leaves release 1.0 buildable: it ran ``make
signoff`` on a clean checkout of commit 29d57ac, beside the project's locked
limits, with an empty build folder and an empty HOME, on the same machine
and at the same time as the release bar of R20.

The ``make signoff`` of 1.0 installs no Python packages, so they were put
into an environment that also sees the system's packages, with that
environment first on PATH, as the README's release section gives (there
with the environment beside the checkout; R21 kept it in a folder of its
own outside the checkout)::

    python3 -m venv --system-site-packages ../py10
    ../py10/bin/pip install matplotlib==3.11.2 numpy==2.4.6
    PATH=$PWD/../py10/bin:$PATH make signoff

It took 30 min 58 s and exited 0. The sign-off command reported::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  lvs          26 of 26 items passed, 665 s
    PASS  drc          3 of 3 items passed, 838 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=26522 cell_area_um2=6.2726e+05 power_mw=112.25
             setup_slack_ns=0 hold_slack_ns=0.11269 timed_endpoints=24812
             excepted_endpoints=633 ...
    SIGNOFF PASS biwa_cac: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

then drew the IR map (worst drop 3.35 mV on VDD and 4.07 mV on VSS, as in
R16).

The ``runs/signoff.csv`` that it wrote is byte for byte the file of R16's
figures committed after 29d57ac. It differs from the file in 29d57ac
itself, which predates R16: that one has no loop window figures and a
power of 97.14 mW over the whole run, while the sign-off command now
measures power over the loop window (112.25 mW in R16 and here). The
release bar was not run on this build; R16 ran it on the 1.0 layout.
