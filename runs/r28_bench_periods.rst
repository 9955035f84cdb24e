==============================================
R28: the testbench at both grades' core period
==============================================

The chip is sold at 137 MHz (7.299 ns) and 150 MHz (6.666 ns) from one die,
and the testbench and the model are locked before the RTL is changed for
150 MHz. R28 ran every bench run at 6.666, 6.8, 7.0 and 7.299 ns with seeds
1 to 3 on the RTL of base revision E, first with the release 1.2 bench and
model (commit 4e4e01a) and then with the bench of this change (commits
2ac0149 to 6f83e45). The runs were built with Verilator as in sign-off and
run six at a time by ``make check-bench-periods``, which now runs them on
the project's simulator instead (see the last section).

Cause of the hang
=================

With the 1.2 bench, 141 of the 144 runs passed. The three runs of
``saturation,saturation_flag`` at 6.666 ns ended at the watchdog::

    test=saturation,saturation_flag   6.666   1 FAIL  [800001.000 ns] MISMATCH watchdog after 800000 ns

The run streams READs of integrator row 127 in loop windows C, D and E
until a window time of 3300 ns, with at most three in flight. A response
waits behind a readback frame, and the loop hands a readback frame to the
host link once it has written row 127 of ``readback``, 445 core cycles after
the last pair enters the core (section 6.1 of the specification). That is
about 3,300 ns into the window at 7.299 ns but only about 3,000 ns at 6.666 ns.
With a probe line in a scratch copy of the bench, the READs at 6.666 ns went
out every 140 ns up to a window time of 3244.8 ns. The next free slot came
only when the frame of 7.71 us had left the link, past the window end,
where the window time starts again from 0. The loop then went on from
854.8 ns of the next window, and so on in every window. At 7.299 ns the
last READ went out at 3174.8 ns, and the next slot came after 3300 ns but
before the frame, so the loop ended there by a margin of one READ.

Fix
===

The stream of row 127 now ends when the readback frame of its own loop
starts on ``host_tx_data``, which the loop hands over only after its flush
slots, and its end time is fixed on entry, so that no wait can carry it into
the next window. The READs follow one another at the pace of their
responses, 19 to 22 core cycles apart, while the flush slots take the
operand that was read last in a gap of 6 to 14 cycles after the loop's read
of row 127. The stream therefore starts after the previous readback frame
has left the link, 7 core cycles later in each of the three windows, so
that one of them places a READ in that gap at every period tried. The integrator
stream of the other runs ran to a window time of 1900 ns and now runs 260
core cycles, with its end fixed on entry.

The heater word limits of 15 and 523 core cycles were the 1.x budget, and
the first stage that the 150 MHz work adds would have failed every run with
a heater frame. The bench now computes them from the budget of section 6.2
of the specification at the run's period: 23 and 531 cycles at both grades.
The model's crossing bound was 7.3 ns and is now the run's core period. The
rules for READs of loop state (from 4200 ns), for a core reset after the
readback handover (from 4500 ns) and for a reset that cuts the last
accumulator rows (600 ns) are now 575, 616 and 82 core cycles, the same
times at 7.299 ns. The soft reset and port timings of the interface
description, section 8.1, stay exact, as that document promises them at the
pins.

Time-placed cases
=================

Every case was checked for what sets its time. The resets of ``reset_core``,
``reset_adc``, ``reset_host`` and ``reset_chip`` on a boundary edge are
computed from the run's period, and the bench's own schedule checks (the
planned host edge and the reset WRITE's last byte) passed at all four
periods before and after. The soft reset at round 7 of ``reset_core`` is
placed in ADC time, and its assertion fell within one ADC cycle of the same
place at every period (round 7, index 41.6 to 42.8 of the model's window
start). The frame errors, setpoint frames, ``loop_enable`` changes and
accumulator READs are placed in window time against round 15 and the window
end, which the ADC clock sets. The cases that depend on the core clock are
listed below, with the number of the nine flush slots of windows C, D and E
whose integrator operand came from a host READ, taken by a probe in a
scratch copy of the bench.

==================================  ==========  ==========  ==========  ==========
Case, before and after               6.666 ns    6.8 ns      7.0 ns      7.299 ns
==================================  ==========  ==========  ==========  ==========
Row 127 READs, 1.2 bench            hang        6 of 9      3 of 9      9 of 9
Row 127 READs, this bench           6 of 9      5 of 9      7 of 9      7 of 9
Integrator READs, 1.2 (cycles)      285         279         271         260
Integrator READs, this bench        260         260         260         260
Heater word limits, 1.2             15, 523     15, 523     15, 523     15, 523
Heater word limits, this bench      23, 531     23, 531     23, 531     23, 531
==================================  ==========  ==========  ==========  ==========

Results
=======

With this bench all 144 runs pass. As a further probe the same 12 runs
passed with seeds 1 to 3 at 6.25, 6.7, 6.9, 7.1 and 7.2 ns (180 runs), and
the row 127 READs loaded the operand of 3 to 8 of the 9 flush slots at each
of 16 periods from 6.25 to 7.299 ns. The figures of ``sustained`` are the same
before and after, and the same for every seed.

==========  ============  ===========  ==========  =====================
Period      Window        First word   Last word   All 12 runs, one seed
==========  ============  ===========  ==========  =====================
6.666 ns    1,536         14           522         3.5 to 4.4 s
6.8 ns      1,506         14           522         4.0 to 4.2 s
7.0 ns      1,463         14           522         4.2 to 4.5 s
7.299 ns    1,403         14           522         3.6 to 3.9 s
==========  ============  ===========  ==========  =====================

``make check-bench-periods`` took 20 to 23 s on six cores, the build
included. Run with the 1.2 bench and model from a scratch folder in place
of the bench files, it failed with 141 of 144 runs passed and the three
watchdog failures above, so the check fails on a bad input. The bench's
two new checks were each seen to fail once on a scratch copy: with the
budget cut to 13 cycles, ``sustained`` failed on its first heater word of
14 cycles, and with the stream's end moved to 300 core cycles,
``saturation_flag`` failed because no readback frame had ended the READs
of row 127. The sign-off
command's lock, design and bench groups passed at both levels on 6f83e45,
with 18 of 18 bench items, in 14.9 s (``biwa_cac``, 7.299 ns) and 13.6 s
(``biwa_cac_150``, 6.666 ns)::

    figures: bench_window_cycles=1403 bench_first_word_cycles=14 bench_last_word_cycles=522
    figures: bench_window_cycles=1536 bench_first_word_cycles=14 bench_last_word_cycles=522

The coverage and mutant groups took 2 min 50 s with four jobs. Coverage is
99.827% of lines and 99.633% of branches, as in release 1.2. Mutants are
29 of 30 over all modules and 17 of 20 in control logic, against 30 of 30
and 18 of 20 in release 1.2::

    note: survivor 3 (all): rtl/heater_port.sv:112: u_core.u_datapath.u_heat.prefetch_go stuck at 0
    note: survivor 97 (control): rtl/heater_port.sv:135: 'loop_start || start_prefetched' stuck at 1
          as the condition of 'row0_prefetched <= 1'b0;'

Both mutants take away the prefetch of heater row 0, so that a frame starts
at phase 3 of the DAC divider instead of phase 2 and word 0 can leave one
DAC cycle later. The values and the frame are unchanged and only the
latency shows it. Run with sign-off's mutant bench, ``sustained`` gave a
largest first word of 17 cycles and last word of 525 at 7.299 ns, and 15
and 523 at 6.666 ns, against 14 and 522 without the mutant. This lies
within the 8 stages that the 150 MHz work may add, and no test at the pins
can tell it from added stages, so both are left as misses. The 1.2 bench
caught them with its limits of 15 and 523 cycles at 7.299 ns only, and
would have missed them at 6.666 ns. The two control survivors of release
1.2 (survivors 104 and 107, R13) remain. A second run of both groups on the
head of this change gave the same figures and survivors.

Not checked
===========

* The readback frame deadline (14,000 ns after the last pair), the drain
  limit and the watchdog stay in nanoseconds. They are set by the host
  link's rate and are loose at both grades.
* The row 127 placement was shown only at the four periods. After the
  150 MHz work moves the PI pipeline, the share of flush slots that take a
  host READ's operand can change, and nothing at the pins shows it.
* The heater latency check is exact only for the stages that a design
  declares. A design that declares stages it does not add passes with up
  to that many cycles of extra latency, within the limits at the pins.

Declared stages
===============

The two survivors above were then caught by tightening the limits rather
than the design. The stages on the drive path are no longer assumed at 8
in every run. The bench adds the number that the design declares in its
bench settings (``+added_stages=N``, 0 when absent) to the budget of
section 6.2, and fails a run that declares more than 8. Base revision E
declares none, so the limits are 15 and 523 cycles at both grades, and the
speed work must declare each stage that it adds. With 9 declared, a run
stops at time 0 with "9 added stages declared, at most 8 allowed", and with
8 declared at 6.666 ns ``sustained`` passes with limits of 23 and 531.

On that bench ``make check-bench-periods`` passed 144 of 144 runs in 25 s,
and the sign-off command's coverage and mutant groups gave::

    PASS  mutants      2 of 2 items passed, 143 s
    all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    lines 99.827 % (at least 90), 1152 of 1154 covered
    branches 99.633 % (at least 90), 543 of 545 covered

The survivors are survivors 104 and 107 of release 1.2 alone. At 6.666 ns
the prefetch mutants give a first word of 15 cycles, within the limit of 15,
so only the 137 MHz level catches them; the sign-off command draws its
mutants at that level.

Simulator
=========

``make check-bench-periods`` first built the bench once with Verilator, the
sign-off command's simulator. The project's four-state simulator was then
seen to run the same bench (``sustained`` at 6.666 ns in 2.8 s, compile
included), so the check now runs every run on it through the simulator
command of ``tools/``, six at a time, while the sign-off command's bench
groups keep Verilator. On the head with declared stages it passed 144 of
144 runs in 77 s. With the budget in a scratch copy cut by two cycles, all
but the runs without a heater frame failed on "first heater word after 14
core cycles" and the check exited 2.

