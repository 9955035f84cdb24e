======================
biwa-cac design review
======================

Before design work began, the plan was read against the requirements. Each
finding was worked through a concrete case, its budget was recomputed, and
the plan was changed as stated below. No requirement was eased. The fixes are
part of the specification and the interface description, and each finding is
covered by a testbench run (``+test=NAME``), a check of the project's own, or
a sign-off check.

1 Findings on the plan
======================

The faults found in the plan are listed below with their fixes.

.. list-table:: Findings R1 to R11
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The heater port had a buffer of four words, but the loop runs ahead of
       the DAC. Cantilever c is issued at about E - 86 + 4c and its corrected
       word is ready about 74 cycles minus the pipeline depth before the DAC
       takes it, so about 15 words wait. Dropping them sends wrong drives, and
       stalling the sequencer stretches the 128 words to 640 cycles or more,
       past the 540-cycle limit.
     - high
     - The heater port reads word k from the window's ``readback`` bank, which
       the loop writes one row every four cycles, so the whole frame is
       buffered in the SRAM. A read of an unwritten row sets
       ``STATUS.underrun``. The depth from issue to the ``readback`` write
       may be up to 40 cycles.
     - ``sustained`` and ``power_virus`` check every heater word against the
       model, fail on ``STATUS.underrun`` and print the first and last word
       latencies.
   * - R2
     - The reset synchronizer and soft-reset flops are scanned and drive
       asynchronous resets. A value shifted into them clears most of the
       chain in mid-shift, and the scan shift simulation fails.
     - high
     - In ``test_mode`` each ``reset_sync`` drives its domain reset straight
       from ``rst_n``, the soft resets are masked, and ``rst_n`` is held high
       during shift. Reset crossings are checked in ``func`` only.
     - Scan shift simulation of the routed netlist, flushing 0011 and random
       patterns through the chain.
   * - R3
     - ``host_tx_clk`` made by a register clocked at 10 ns toggles at most
       once per 10 ns, so it comes out at 50 MHz and the host loses every
       second byte, while timing analysis checks a 10 ns clock and passes.
     - high
     - ``host_tx_clk`` is ``host_rx_clk`` itself, taken from the transmit
       registers' leaf through a ``clock_mux`` wrapper to its pad, and is
       declared as a generated clock divided by 1 on the port.
     - Every run samples ``host_tx_data`` on rising edges of
       ``host_tx_clk`` at the pins and decodes every byte, on RTL and on
       the netlists.
   * - R4
     - The window position did not travel through the sample FIFO. A core
       reset alone at round 5, index 37 loses about four pairs, and a count
       in the core then takes pair 41 as index 0, so every cantilever is
       driven from another's deflection until ``rst_n``. A pair dropped by a
       full FIFO shifts the count for good.
     - high
     - Every FIFO word carries both samples, the index, the round and a
       discard flag. The core takes positions from the word and accumulates
       again only from the next round 0, index 0.
     - ``reset_core``, ``reset_adc`` (both in mid-window) and
       ``overflow`` check the next complete window against the model.
   * - R5
     - A frame error or overflow in round 15 arrives after the loop has
       written the integrators of the first cantilevers. Part of the array
       advances a window and part does not, and the outcome moves with the
       pipeline depth.
     - medium
     - ``integ`` holds two banks in its spare rows. Each window reads one and
       writes the other, and the integrator and ``readback`` banks are
       committed only when the window's last pair arrives without a discard.
       A discarded window sends no heater frame and no readback frame.
     - ``frame_error`` injects a mismatched frame at round 15, index 40 and
       checks integrators, heater frames and readback frames.
   * - R6
     - The one-side reset rule left out the two double buffers. A host reset
       alone in mid-frame makes the core see a handover and read a
       half-written setpoint bank, and a core reset alone lets ``host_tx``
       send a torn readback frame.
     - medium
     - Both double buffers follow the crossing rule. A bank passes by a
       toggle and acknowledge, both sides are cleared while either is in
       reset, and after a reset the reader uses no bank until the first
       handover. The specification states what the loop uses before the
       first setpoint frame.
     - ``reset_host`` during a setpoint frame and ``reset_core`` during a
       readback frame, each with an access in the first cycle allowed after
       the reset.
   * - R7
     - Nothing used the Q accumulators, so two multipliers, their
       accumulate paths and two macros served no output, and their mutants
       could not be caught.
     - medium
     - The host reads the completed window's I and Q through the accumulator
       readout (target 3), in free port cycles. The loop drains only I.
     - ``iq_readout`` reads I and Q of several cantilevers after a window with
       known phases.
   * - R8
     - Full-width Metal5 stripes would be needed to reach every Metal4
       supply pin of the SRAMs. They put grid metal on a signal layer and
       take the Metal5 tracks that the read-modify-write paths need.
     - medium
     - Over each SRAM, TopMetal2 straps follow its supply bands, found from
       the pin shapes by query, with stacked vias down to each Metal4 pin.
       Metal5 carries only via landing pads.
     - The floorplan check in CI holds supply wires to TopMetal1 and
       TopMetal2 and signals to Metal1 to Metal5. Sign-off grid and IR checks
       on the routed layout.
   * - R9
     - With matched output pads, ``host_tx_data`` can reach its pin about
       0.36 ns before the forwarded clock at the fast corner, because the
       pads' rise and fall differ. Output hold fails by about 0.5 ns with
       OCV and uncertainty.
     - medium
     - Hold repair adds about 0.6 ns to ``host_tx_data``, which has about
       4 ns of setup slack.
     - Sign-off timing in ``func`` at the fast corner.
   * - R10
     - The latency budget counted 3 cycles from launch to the sampling DAC
       edge where 4 are right, and left out the ``dac_clk`` pad delay and
       the ``readback`` read.
     - low
     - The budget gives at most 15 cycles for the first word and 523 for the
       last, against 24 and 540.
     - ``FIGURE first_word_cycles`` and ``last_word_cycles`` from every run,
       held by the sign-off limits.
   * - R11
     - A trunk fed from its centre puts the outer clock taps about 0.8 mm
       further than the inner ones, 0.2 to 0.35 ns at the slow corner, which
       leaves the leaf trees little of the 0.6 ns skew budget.
     - low
     - The core clock uses a balanced H feed to the four taps.
     - The project's insertion delay and skew script on the routed layout.

The following were recomputed and found within budget: the pad counts per
edge, the macro rows against the core width, the port loads of every SRAM,
the ADC, host and DAC pin budgets with the pad delays into 10 pF, the core
clock insertion delay, the single-cycle integrator (about 4.4 ns with
derates), the SRAM read paths (read data registered at the macro), and the
static IR drop with straps at a 75.6 um pitch. The DAC outputs need a
three-cycle multicycle path, which has a written reason in the constraints
and an assertion in the testbench.

2 Findings settled in the interface description
===============================================

A second reading of the plan found four more faults. Each was settled in the
interface description before the RTL was written.

.. list-table:: Findings S1 to S4
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The heater port reads the drives from the ``readback`` buffer that
       the host link also uses. If a host link reset stopped the bank
       handover, it would stop the heater drives as well.
     - high
     - The core owns the choice of readback bank and alternates the banks at
       every commit, whatever the host link does. A host link reset clears
       only the handover to the host.
     - ``reset_host``: heater frames continue through a host link reset.
   * - S2
     - After power-up the integrators and tables hold random SRAM contents,
       and the loop would drive the heaters from them.
     - high
     - The integrator and last drive read as zero until the first commit
       after reset (``integ_valid``). ``CONTROL.loop_enable``, cleared by
       ``rst_n``, holds the loop off, so no heater frame leaves before the
       host has loaded the tables.
     - ``reset_chip`` and ``tables``.
   * - S3
     - A setpoint frame that arrives while both banks are in use had no
       defined outcome.
     - medium
     - Banks switch only between windows. A frame that starts while the free
       bank still holds a frame that the loop has not taken is dropped whole
       and flagged in the next readback frame.
     - ``host_framing``.
   * - S4
     - After a reset in mid-packet the host receiver had no way to find the
       next packet boundary.
     - medium
     - Bit 7 is set only in the first byte of a packet, and every other byte
       carries 7 bits. After a reset the receiver waits for a byte with bit 7
       set.
     - ``host_framing`` and ``reset_host``.

3 Findings on the plan of release 1.1
=====================================

The plan of release 1.1 adds spare cells, a metal revision field and an
electromigration check to a signed-off base. Reading it against a later
metal-only change found five faults.

.. list-table:: Findings T1 to T5
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A register added in metal on a plain flip-flop could not join the
       scan chain, and spare flops left loose would be counted as flops off
       the chain, so the chain checks would fail on the base and the design
       would no longer be full scan after a change.
     - high
     - Every spare flop is the kit's scan flop with asynchronous reset. The
       spares stay off the chain, and the stitch, the placement's chain
       report, the floorplan check and ``check-scan`` count them apart. The
       specification, section 12.3, gives the steps by which one joins the
       chain.
     - ``check-spares`` (cell type of every spare), the floorplan check and
       ``check-scan`` (spares counted apart, a spare on the chain fails).
   * - T2
     - A revision bit driven by one tie cell has no other level within reach
       of a metal change. Synthesis drops a tie cell whose output is open,
       and the floorplan's tie fanout repair deletes every tie cell and
       re-creates it near its loads under a new name.
     - high
     - Each bit has a tie-low and a tie-high cell, kept by dont_touch in
       synthesis and before the floorplan, and fixed side by side after
       global placement. Without the first dont_touch, synthesis kept only
       the four tie-low cells; without the second, none of the eight
       instances survived the floorplan (both tried once on the 1.1 RTL).
     - The floorplan stops unless it finds all eight cells; the testbench
       reads 0x00B1CAD0 and names a wrong field.
   * - T3
     - The flow's antenna repair adds diode cells, which a metal-only change
       cannot do.
     - medium
     - Every cluster holds an antenna diode, and the specification, section
       12.3, fixes an antenna fault by a layer hop near the gate or by that
       diode, with the repair left out.
     - ``check-spares`` (33 diodes, open). Not exercised until a change is
       made.
   * - T4
     - The supply grid's currents were taken at the typical corner and held
       against the technology file's current densities, which state no
       temperature.
     - medium
     - ``check-em`` takes the currents at the corner of most core current,
       scales them by 1.25 as the power-virus target does, and states the
       temperature of its limits.
     - ``check-em`` and its fault cases.
   * - T5
     - Measuring the spares' cost against release 1.0 would mix it with the
       new RTL and a different clock tree, which alone moved setup by 0.06 ns
       in R15.
     - medium
     - The cost is measured against a build of the same RTL, seed and
       scripts with ``SPARE_CELLS = 0``, and the change from release 1.0 is
       shown apart.
     - The run record of release 1.1.

4 Findings on the plan of release 1.2
=====================================

The plan of release 1.2 makes a metal-only change with the spares of 1.1.
Reading it against the repository and the sign-off command found five
faults. Each is fixed in the plan and covered as the table states.

.. list-table:: Findings M1 to M5
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The stitch, the chain report, the floorplan check and the scan shift
       test fail on any spare flop on the chain and take no length, so the
       stitched flag flop fails them all.
     - high
     - Each takes the used spares from the change table as an option that
       defaults to none, so that a used flop counts in the chain of 4,729
       and any other spare on the chain still fails.
     - The change's chain report, ``check-scan``, ``check-layout`` and
       ``check-spares-used-fault`` (R22, R25: 4,729 of 4,729 flops).
   * - M2
     - The read-back gate and the set gates sit on the two tightest paths,
       far apart, so a flag flop at the wrong end leaves a long wire on one
       of them.
     - medium
     - The flag and its set gates stand in the cluster beside ``v_q``, the
       read-back and clear gates in the cluster beside ``data_q[2]``, and
       only registered signals cross.
     - The touched paths before and after in the run record
       (``check-eco-paths``, R25: set +0.952 ns, read-back +4.599 ns at the
       slow corner).
   * - M3
     - The clamp select alone sets the flag in idle cycles and on the flush
       slots, which read no integrator row.
     - high
     - The set is qualified by ``stage_valid[13]`` and ``~slot2[7]``.
     - The testbench's flush-slot and idle cases, each seen to fail on RTL
       without its term.
   * - M4
     - ``make signoff`` signed off the base level only, and ``--record``
       compares nothing, so the rebuilt 1.1 was never held to its recorded
       figures.
     - high
     - ``make signoff`` signs off ``biwa_cac`` and then ``biwa_cac_m1``, and
       the release bar of each level runs on a clean checkout.
     - Both release bars (R25 build, and a second clean checkout in R27).
   * - M5
     - A chain joint next to a host link flop misses shift hold by more than
       a spare delay cell mends, since the host receive clock arrives about
       2 ns after a core leaf.
     - medium
     - The flag joins between two flops of one core clock leaf inside the
       core segment.
     - Shift hold at the fast corner in the change's sign-off (R25: the
       joints into and out of the flag +0.323 and +0.260 ns).

The plan's lesser notes were taken in as well. The mask list covers every
layer but Metal1 to Metal5 and Via1 to Via4, and the supply grid's special
nets. A set in the same cycle as a write of 1 leaves the bit set. The reset
and scan enable leaves that the flag joins stay within the fanout limit. The
base configuration is not included whole, and its shared settings stand in a
file of their own.

5 Findings on the plan of base revision E
=========================================

The plan of base revision E moves the saturation flag into the RTL and adds
a 150 MHz grade of the same die. Reading it against the project and the
SRAMs' Liberty found five faults before any work. Each is fixed in the plan
and covered as the table states.

.. list-table:: Findings E1 to E5
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - At 160 MHz, first planned, an SRAM read leaves about 0.1 ns for wire
       and skew, since the capturing scan flop's setup is about 0.31 ns.
       The 1.2 capture paths, with nothing in front of the flop, would miss
       by 0.27 and 0.16 ns before derating, more than a clock offset fits
       under the 0.6 ns skew limit.
     - high
     - The grade is 150 MHz, where a read leaves about 0.5 ns
       (specification, section 13.1).
     - The timing of base revision E at 6.666 ns and the placement trial
       (R30), and setup at the sign-off of ``biwa_cac_150``.
   * - E2
     - The testbench held the heater latencies to 15 and 523 cycles, so the
       first stage that the speed work adds would fail every run once the
       bench is locked.
     - high
     - The bench takes its limits from the specification's table at the
       run's period, with the stages that the design declares, at most 8
       (specification, section 6.2).
     - ``make check-bench-periods`` and the sign-off bench of both levels
       (R28).
   * - E3
     - A lock taken before the bench's fix would lock in the hang of the
       saturation-flag run at 6.7 ns and below.
     - high
     - The stream of row 127 ends at its own loop's readback frame, and the
       bench is tried at both grades' periods before the lock.
     - ``make check-bench-periods`` at 6.666, 6.8, 7.0 and 7.299 ns with
       seeds 1 to 3, and the bench of both levels in CI (R28).
   * - E4
     - The model is part of the bench, and its period-dependent constants
       (a crossing bound of 7.3 ns) decide what the bench accepts, so a
       bench locked without it can still be loosened.
     - medium
     - The model is locked with the bench. Its crossing bound is the run's
       core period, and the loop schedule rules are bounds in core cycles
       stated in the specification, section 6.2.
     - The bench at every period (R28).
   * - E5
     - At 150 MHz the ADC-side crossing counts more core cycles and the
       ``dac_clk`` pad about 0.6 cycles, so about 8 stages, not 10, fit in
       the first word's 24 cycles.
     - medium
     - The specification derives the budget of both grades, and at most 8
       added stages (section 6.2).
     - The specification's table and the bench's latency limits (R28).

The plan's lesser notes were taken in as well. The SRAM enables' setups are
positive (up to 0.97 ns), so a clock offset at the SRAM pins would be paid
there, and none is planned. The DAC outputs
are timed against the forwarded clock, whose pad delay cancels that of the
data pads. The bounds of ``scan_out`` and ``rst_n`` in ``func`` follow the
core period. After the lock a new mutant survivor can no longer get a
better test, so the two that the first bench change let through were
caught before it (R28). The window goal passes by about one cycle, so the
workload runs were not shortened.

6 Findings on the plan of release 2.0
=====================================

The plan of release 2.0 builds one layout at 6.666 ns and signs off both
grades on it. Reading it against the project and the locked files found
three faults before any work. Each is fixed in the plan and covered as the
table states.

.. list-table:: Findings F1 to F3
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The die of 3,917 by 1,544 um leaves about 2,150 um2 under the area
       goal of 6,050,000 um2. A synthesis against 6.666 ns that grows the
       core by 2 um of width gives a 3,919 um die, which fails the goal at
       both levels, seen only at the end of sign-off.
     - high
     - The outline of base revision E is fixed for 2.0 (``CORE_OUTLINE``
       in ``flow/config.mk``), and utilization moves inside the
       floorplan check's band. Synthesis at 6.666 ns asks for a core
       3,167.04 um wide (R34).
     - The area goal of both levels and ``check-layout`` (R34, R37, R38).
   * - F2
     - A release run that records its own figures, and a release bar on
       the same build, never hold 2.0 to committed figures. The two pending
       rows of the faster grade fail once nothing fails under them.
     - high
     - The rows are removed once the layout closes them, and a second
       clean-checkout run of the recorded commit is compared with the
       committed figures.
     - The record check of both release bars and the comparison of
       ``runs/signoff.csv`` after the rebuild (R38).
   * - F3
     - Declaring added stages with a bench setting renames every bench run,
       so the power workload key matches none and the power and IR checks
       fail, and ``check-power`` would run with no stages declared.
     - medium
     - A stage count lives in one place that every runner reads. Release
       2.0 adds no stage, so none is declared and the workload key is
       unchanged.
     - The power and IR checks of both levels (R37, R38).

7 Findings on the plan of release 2.1
=====================================

The plan of release 2.1 times the scan capture cycle, puts the hold repair
on each corner's parasitics and measures the power breakdown of both
grades, on the die of release 2.0. Its first form also set power and
repair-cell targets. Reading it against the project, the locked limits and
the sign-off command's help found five faults. Each is fixed in the plan
and covered as the table states.

.. list-table:: Findings G1 to G5
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A 10% cut of the core's power (5.62 of 56.22 mW at 137 MHz) is out
       of reach of idle-cycle clock gating and enable changes. The faster
       grade's 9.5% more cycles added 1.59 mW to the chip and 0.29 mW to
       the core (R37), and the SRAM enables are registered per access.
     - high
     - No power target in 2.1. The breakdown by group and unit at both
       grades, with each unit's part per core cycle and per sample, is
       measured for a later recovery job.
     - The breakdown record of 2.0 and 2.1 (R41).
   * - G2
     - A target of at most 4,000 repair cells is met only by counting fewer
       cells. The fanout limit of 8 needs at least 463 buffers on the
       reset net and 678 on ``scan_en``, and the SRAM write-data hold of
       1.04 ns at the slow corner cannot move into the 0.15 ns of skew left.
     - medium
     - No count target. Every cell added after synthesis is counted by kind
       and stage, and the hold cells that only the test modes need are the
       measure.
     - ``make repair-buffers`` and ``make hold-split`` on 2.0 (R40) and
       2.1 (R42, R43).
   * - G3
     - ``shift`` already times hold into the data pins between the three
       trees, which meet only behind their clock muxes in test mode. An
       offset between the trees there is paid for by delay cells on data
       paths, and moving the ADC input registers to save their hold cells
       would widen the ADC-to-core offset.
     - medium
     - The offset is set in the clock structure, by buffers on each mux's
       ``scan_clk`` input, which no ``func`` path sees. The ADC capture and
       the ``func`` latencies are unchanged. The plan's figure of about
       2 ns came from ``func`` arrivals after each tree's own pad; behind
       the muxes the trees were 0.6 ns apart at the slow corner (R40).
     - Hold in ``shift`` and ``capture`` at every corner, and the hold-cell
       split before and after (R40, R42, R43).
   * - G4
     - ``capture`` with ``scan_en`` held by case analysis and also bounded
       leaves the bound matching no path, which fails ``exceptions``. A
       reset crossing of ``rst_n`` listed for ``func`` alone was expected
       to fail ``crossings`` in a test mode.
     - medium
     - ``scan_en`` has no case analysis in ``capture`` and keeps the bound.
       ``rst_n`` is held high by case analysis in both test modes, so it
       has no crossing there, and an entry for it failed ``crossings`` as
       matching nothing (R40). The functional inputs, which are
       asynchronous to ``scan_clk`` in ``capture``, got a static entry of
       their own.
     - ``exceptions`` and ``crossings`` of both levels (R40, R43).
   * - G5
     - A hold margin taken from the flow-to-sign-off difference is zero on
       2.0, because the router's repair times hold on one model, the slow
       corner's capacitance, which is optimistic at the fast corner, and
       the kit's fast SRAM views are at -55 C against the corner's -40 C.
     - medium
     - Hold is repaired after routing on each corner's own extraction, and
       the margin is derived per corner with the SRAM views' temperature
       (specification, section 14.3).
     - Hold at every corner and mode at sign-off, and the flow's figures
       beside sign-off's (R42, R43).

Also taken in: the limits copies and the ``capture`` mode go in one change,
since either alone fails the lock check or the early run's ``sdc`` check in
continuous integration; ``scan_in`` and ``scan_out`` keep their shift
budgets in ``capture``; a clock gate or SRAM enable stuck at 1 cannot be
seen at the pins, so a locked testbench cannot catch it; the two power
figures of the same run differ by about 1 mW, and the breakdown states
which one it uses.

8 Findings on the plan of release 3.0
=====================================

The plan of release 3.0 recovers the power that the breakdown of release
2.1 shows serves no function, as base revision F on the same die. Reading
it against the project, the locked files, the kit's I/O and standard-cell
Liberty and the sign-off command's help found four faults. Each is fixed in
the plan and covered as the table states.

.. list-table:: Findings Y1 to Y4
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The pad saving was read from the wrong load column and without the
       fall energy, as 3.2 pJ an edge. At 10 pF and the typical corner the
       30 mA pad takes 9.80 pJ on a rise and 39.61 pJ on a fall and the
       16 mA pad 5.99 and 8.74 pJ, about 17.3 pJ an edge less, or 11.5 and
       11.8 mW at the two grades. The DAC row of R41 agrees (about 81 pJ a
       ``dac_clk`` edge). Targets of 105.0 and 106.0 mW would then be met by
       the pads alone.
     - high
     - Targets of 97.0 and 97.5 mW, and a bound on each change's own row of
       the breakdown: the reset, test and scan pads under 0.1 mW, the host
       transmit pads at least 8 mW and the DAC pads at least 2.5 mW below
       2.1, the two lanes' energy per core cycle at most 30 pJ.
     - The power breakdown of 3.0 at both grades and the sign-off power
       check (R51).
   * - Y2
     - A ``scan_out`` gate written in the RTL does not survive. The RTL
       ties the pad input low and the scan stitching replaces its driver
       with the chain end, so the gate is folded into the tie or cut off,
       and neither the functional bench, equivalence nor the scan bench
       would notice. With a working gate, the ``func`` bound on
       ``scan_out`` times no path and fails ``exceptions``.
     - high
     - The stitching puts the gate between the chain end and the pad, the
       layout check holds it and is seen to fail without it, the ``func``
       bound goes and the reason of the inserted scan ports is updated.
     - ``check-layout`` and ``check-layout-fault``, ``exceptions`` in
       ``func``, and the reset, test and scan pads row (R49, R51).
   * - Y3
     - A drive rule of the smallest pad that meets the timing budget admits
       the 4 mA pad on the DAC, since the forwarded ``dac_clk`` cancels its
       delay. At the slow corner its edge at 10 pF is 14.2 ns, against the
       13.3 ns high phase of ``dac_clk`` at 150 MHz. Sign-off does not see
       it, because the outside pins are held to the tables' range and no
       slew limit is set at the pins.
     - medium
     - Every output is the 16 mA pad (3.75 ns edge at the slow corner). The
       integration notes give each output's edge against its level time,
       and the reason for holding the pins to the tables' range is restated
       for the new pad.
     - ``check-pads`` and ``check-pads-fault`` (the 4 mA pad fails on
       ``dac_clk``), and slow-corner timing of both levels (R51).
   * - Y4
     - The lane saving was given as a floor of 2.8 and 3.7 mW, but R41's
       75.0 pJ per core cycle of the two lanes is what one idle cycle
       costs, so gating every flop saves at most that, and the flops that
       must keep clocking leave less.
     - low
     - A ceiling of 2.8 and 3.7 mW, measured as the fall of the lanes'
       energy per core cycle.
     - The lanes' rows of the power breakdown at both grades (R51).

Also taken in: with 16 mA pads the host transmit and DAC windows hold at
both corners, since each clock and its data keep the same pad; the clock
tree below the lane gates saves a few tenths of a milliwatt; the heater
latency is not touched.

9 Findings on the repairs of base revision 0
============================================

The repairs of base revision 0 (specification, section 12.7) were read as
a change to the reset structure, the sample FIFO and the phase row buffer,
and worked through case by case against the interface description. The
reading found two faults at the pins and three statements of the documents
that the RTL did not hold. Each is fixed as the table states.

.. list-table:: Findings Z1 to Z5
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - A core reset clears ``sp_ack_toggle`` just after core edge *S*, and
       the link side now takes the reset through its own synchronizer. If
       the acknowledge's synchronizer takes the cleared toggle one host edge
       before the reset request, ``pending`` rises on edge *A*, and a
       SETPOINT header sampled then sets ``setpoint_dropped``, which a core
       reset does not clear. The next readback frame reports a drop that
       never happened.
     - medium
     - ``pending`` reads the acknowledge one flop after its synchronizer
       (``ack_seen_q``), which the link reset clears.
     - Not by the bench, whose zero-delay crossings take both changes on
       one edge. A copy of the core with the link request delayed by one
       host edge failed before the fix and passed after it, outside the
       project.
   * - Z2
     - On a soft reset ``host_tx_data`` went to 0x00 through the host
       domain reset's asynchronous clear, just after edge *A* + 1, by the
       clear-to-output arc, which the timer does not check against the
       5.0 ns output window. The host could sample a byte in transition.
     - medium
     - The byte has a synchronous clear, so every reset clears it on an
       edge, on edge *A* + 2 for a soft reset. A clear from ``rst_n`` at
       once was tried and failed sign-off's crossing check, which takes a
       flip-flop cleared by ``rst_n`` as the first stage of a reset
       synchronizer.
     - The ``reset_host_phase`` run's edge check, and the host output
       timing of sign-off, which now times that path.
   * - Z3
     - Interface section 8.1 said that edge *A* is the last edge on which a
       domain acts and that it enters reset as a whole. It still takes edge
       *A* + 1, and ``rst_host_n`` and ``rst_link_n`` (or ``rst_adc_n`` and
       the sample FIFO's write side) can be one edge apart.
     - low
     - The section states both.
     - Documents only.
   * - Z4
     - Specification section 3.3 said that a side leaving reset accepts no
       transfer until the other side's reset has ended. After a core reset
       the capture can write pairs one edge before the core side of the
       sample FIFO runs again.
     - low
     - The section says that such words are kept and read afterwards, as
       interface section 8.1 requires.
     - The ``reset_core`` run.
   * - Z5
     - Specification section 4.14 gave 58 clock gates and interface section
       7 the ID of base revision F.
     - low
     - 66 gates, and ID 0x00B1CA00 with a column of its own.
     - Documents only.
