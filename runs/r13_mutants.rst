===========================================
R13: mutants after the reset boundary tests
===========================================

R05 left seven survivors, four of them in the resets, because the interface
bounded a soft reset only from above and no test could tell a reset that
ended early from one that ended on time. The interface description now gives
every reset's start and end in clock edges, with the synchronizers'
one-edge uncertainty, and for each port the last edge refused and the first
accepted (section 8.1). It also states which pair sets ``STATUS.discard``
and that a full sample FIFO loses the arriving pair (section 2), and which
readout bank a READ sees before the first window after a reset completes
(section 6.4). These are the rules that the RTL already implements, so the
RTL is unchanged.

R13 ran the testbench, coverage and mutant groups of the sign-off command
with three jobs on commit 3bdcae8 (RTL of edd10c7). The checks added to the
testbench are listed below. Each reset keeps the ADC stream and host traffic
running through it, and the tests put transfers only on the edges that the
rules fix, never on the edges between them.

====================================  ============  =======================
Added check                           Run           Mutant caught
====================================  ============  =======================
``rst_n`` with the ADC stream         reset_chip    accumulator commit bank
running: a frame and a READ on the                  not reset
last edges refused, a frame and a
WRITE on the first accepted, the
first rise of ``dac_clk``, and a
readout that does not change in the
first window
ADC soft reset with the stream        reset_adc     soft reset counter bit
running: a frame on the last edge                   2 stuck at 0, ADC soft
that the capture ignores and on the                 reset masked in
first on which it locks                             functional mode
core soft reset: round 0 on the       reset_core    sample FIFO reset term
last ADC edge refused and on the                    of the soft resets
first accepted, a setpoint frame on
the last host edge refused, the
first rise of ``dac_clk``
host link soft reset: a READ on the   reset_host    none alone
last host edge refused gets no
response, one on the first accepted
is answered, ``host_tx_data`` idles
core clock stopped across a window    overflow      sample FIFO full stuck
start, so that round 0 meets a full                 at 0
FIFO and its window is lost
====================================  ============  =======================

The run named is the one that the mutant record gives. Run by hand with each
mutant written into a copy of the RTL, the counter bit also failed
reset_core (``dac_clk`` rose 29 ns early) and reset_host (a response to the
READ on the last refused edge).

The result before and after is listed below.

=====================  ==========  ==========  ======
Mutants                R05         R13         Bar
=====================  ==========  ==========  ======
over all modules       27 of 30    30 of 30    26
in control logic       16 of 20    18 of 20    14
=====================  ==========  ==========  ======

The sign-off command reported::

    PASS  bench        18 of 18 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 155 s
            note: survivor 104 (control): rtl/demod_lane.sv:168: ...
            note: survivor 107 (control): rtl/param_table.sv:76: ...

All twelve runs end with BENCH PASS in 36.9 s of sign-off time, against
36 s in a run of the same groups on the testbench before these checks.
Lines and branches are covered at 99.8% (1,146 of 1,148) and 99.6% (539 of
541), as in R05. The window, first word and last word figures are 1,403, 14
and 522 cycles. The two remaining survivors, and why no behaviour at the
pins or registers differs, are as follows.

* A lane's phase fetch readiness compare inverted: it only changes when
  group 1 of the phase row is fetched again after a round starts, and the
  few stall cycles that this costs are taken up by the sample FIFO at the
  specified clock rates.
* The parameter SRAM enable stuck at 1: it adds reads in idle cycles, and no
  consumer takes their data, because each one samples the registered read
  data three cycles after its own grant.

The gate-level check of the sign-off command was run apart on a synthesis
of the same RTL. All twelve runs passed on the synthesized netlist from
three random starts and from all ones. The routed netlist was not built for
R13, so that half of the check did not run and the check as a whole ended
with an error for the missing database. ``make check-reset`` passed.
