======================
biwa-cac specification
======================

biwa-cac controls the 128 thermally actuated cantilevers of a parallel probe
head. Two ADC ports deliver the cantilevers' deflection signals, two
demodulation lanes turn them into one deflection per cantilever and window, a
shared PI unit closes each cantilever's Z loop against a setpoint from the
host, and a banded matrix product corrects the drives for thermal crosstalk
before they leave through the heater DAC port. A byte-wide host link carries
setpoints and configuration in, and deflections and drives out.

The chip is built in IHP SG13G2 with the kit's standard cells, I/O cells and
SRAM macros. It is implemented flat as one level, ``biwa_cac``, with its
92-pad ring, about 32,000 standard cells and nine SRAMs. No partition is
hardened, because a partition boundary would run through the middle of the
multiplier and macro cluster and the whole layout builds in minutes. The
IR-drop limit is therefore not shared out between levels.

What is seen at the pins (ports, arithmetic, packets, registers, and the
effect of each reset) is given in the interface description, which is
complete enough to build a testbench from. This specification gives the
design behind it.

1 Design
========

1.1 Main figures
----------------

The main figures of the design are listed below. Figures marked as estimates
were made before synthesis. The measured figures of the current release's
signed-off layout are in the README's table and in the integration notes,
section 7 (Sign-off status).

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Cantilevers                         128, in two groups of 64
Core clock                          137 MHz (7.299 ns), slow corner 1.08 V,
                                    125 C, and a 150 MHz grade (6.666 ns)
                                    on the same layout (section 13)
ADC input                           2 x 14 bits at 100 MS/s, one forwarded
                                    clock
Window                              1,024 ADC cycles, 10.24 us, 1,402.9 core
                                    cycles (1,536.2 at 150 MHz)
First heater word                   at most 24 core cycles after the window's
                                    last sample
Last heater word                    at most 540 core cycles after it
Host link                           8 bits in and 8 bits out at 100 MHz SDR
Heater DAC port                     16 bits at core clock / 4 (34.25 MHz,
                                    37.5 MHz at 150 MHz)
Static IR drop                      at most 2% of 1.2 V (24 mV) per rail at
                                    1.25 x power-virus power
Pads                                74 signal, 12 core supply, 6 I/O supply
Standard cells                      about 32,000 (estimate)
SRAMs                               9 macros, 0.796 mm2
Revision                            base revision 1, ID 0x00B1CA10
==================================  ==========================================

1.2 Data flow
-------------

Both ADC ports share ``adc_clk``, so each ADC cycle brings one sample pair:
cantilever *i* on port 0 and cantilever 64 + *i* on port 1. ``adc_capture``
registers the pair, checks the frame inputs, and writes the pair into the
sample FIFO together with its index, its round and a discard flag. The core
takes the position of every sample from the FIFO word and never from a count
of its own, so a lost pair can't shift the cantilever assignment.

Each demodulation lane handles one port. It multiplies each sample by the
cantilever's reference pair and accumulates I and Q in its two accumulator
SRAMs, one bank per window. Cantilever *c* is complete once its 16th sample
of the window has been accumulated, so the loop starts during round 15 and
does not wait for the whole window. The loop sequencer issues the cantilevers
in array order, one every four core cycles. For each it reads I, scales it
into a deflection and passes it to the PI unit, which produces the raw drive
and the new integrator. The decoupler forms each corrected drive from seven
neighbouring raw drives and writes it with the deflection into the window's
bank of the ``readback`` SRAM. The heater port reads the corrected drives back
from that bank and sends them to the DAC once the window is committed, and
the host link sends the same bank to the host as a readback frame.

2 Ports and pad ring
====================

2.1 Ports and I/O cells
-----------------------

The 74 signal ports, their directions and timing are given in section 1 of
the interface description. Every port is the pad pin of one kit I/O cell,
which is instantiated in the RTL top ``biwa_cac``. The cells used are listed
below.

=========================  ==================================================
I/O cell                   Use
=========================  ==================================================
``sg13g2_IOPadIn``         every input
``sg13g2_IOPadOut16mA``    every output, for the 10 pF board load
``sg13g2_IOPadVdd``        core supply, 1.2 V (6)
``sg13g2_IOPadVss``        core ground (6)
``sg13g2_IOPadIOVdd``      I/O supply, 3.3 V (3)
``sg13g2_IOPadIOVss``      I/O ground (3)
``sg13g2_Corner``          the four corners
``sg13g2_Filler*``         gaps between pads
=========================  ==================================================

Each I/O cell is 80 um wide and 180 um long, with a 70 um bond pad at its
outer end.

2.2 Pads per edge
-----------------

The pads are distributed over the edges as follows. The lengths are those of
the die derived in section 7.

=====  ======  ===========  =========  =====  ===========  ===============
Edge   Signal  Core supply  I/O        Pads   Length used  Length between
                            supply                         corner cells
=====  ======  ===========  =========  =====  ===========  ===============
South  31      3 + 3        0          37     2,960 um     3,363 um
North  25      3 + 3        3 + 3      37     2,960 um     3,363 um
West   9       0            0          9      720 um       923 um
East   9       0            0          9      720 um       923 um
Total  74      12           6          92
=====  ======  ===========  =========  =====  ===========  ===============

The south edge carries both ADC ports (2 x 15 pads and ``adc_clk``). The
north edge carries ``core_clk``, ``rst_n``, the DAC port (17 pads and
``dac_clk``) and the five test pins. The west edge carries the host input and
the east edge the host output.

2.3 Pad order
-------------

The pad placement script must follow these rules:

* Every forwarded clock sits in the middle of its data group: ``adc_clk``
  between the ``adc0`` pads (west) and the ``adc1`` pads (east),
  ``dac_clk`` in the middle of the DAC data and frame pads, and
  ``host_rx_clk`` and ``host_tx_clk`` in the middle of their 8 data pads.
* ``adc_clk`` is at the middle of the south edge and ``core_clk`` at the
  middle of the north edge, each over the centre channel of its macro row
  (section 7). ``core_clk`` is placed beside ``dac_clk``.
* The core supply pads stand in VDD and VSS pairs at about one sixth, one
  half and five sixths of the south and north edges.
* The I/O supply pads stand in IOVDD and IOVSS pairs at the two ends of the
  north edge.
* ``rst_n`` and the test pins take the remaining north positions, outside
  the DAC group.

2.4 Supply pads
---------------

Core supply enters only through the 6 VDD and 6 VSS pads. The I/O cells'
abutted supply rails carry both supplies along the die edges, and the core
ring is joined to them at every core supply pad (section 9). The I/O supply
feeds the pad drivers only.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The design has three clock sources, which are asynchronous to each other, and
two clocks generated on output ports. The clock names below are used in the
constraints, the sign-off limits and the testbench.

===============  ========================  =========  =========================
Clock            Source                    Period     Clocks
===============  ========================  =========  =========================
``core_clk``     port ``core_clk``         7.299 ns   all processing, the core
                                                      side of every SRAM
``adc_clk``      port ``adc_clk``          10.0 ns    ADC capture, write side
                                                      of the sample FIFO
``host_rx_clk``  port ``host_rx_clk``      10.0 ns    the host link in both
                                                      directions, host side of
                                                      ``setpoint`` and
                                                      ``readback``
``dac_clk``      port ``dac_clk``,         29.196 ns  the DAC at the board
                 ``core_clk`` / 4
``host_tx_clk``  port ``host_tx_clk``,     10.0 ns    the host receiver at the
                 ``host_rx_clk`` / 1                  board
``scan_clk``     port ``scan_clk``         50.0 ns    every flip-flop in shift
===============  ========================  =========  =========================

The 150 MHz grade times ``core_clk`` at 6.666 ns and ``dac_clk`` at
26.664 ns, and every other clock as listed. The functional constraints take
the core period from the sign-off level, so one file serves both grades.

Setup uncertainty is 0.22 ns and hold uncertainty 50 ps for every clock in
every mode, with 5% OCV derates on cells and nets. Hold is also checked at
the fast corner.

Each crossing between two of the three sources is a two-flop synchronizer
(``sync_bit``), an asynchronous FIFO with Gray-coded pointers, a
double-buffered SRAM whose banks pass by toggle and acknowledge, or a domain
reset through ``reset_sync``. The constraints bound every path between two
sources to one core period of wire and logic, with no hold check.

``dac_clk`` is the output of a divider flop in the heater port, high for two
core cycles and low for two. The heater port changes ``dac_data`` and
``dac_frame`` only in the core cycle after a rising edge of ``dac_clk``, so
the path from ``core_clk`` to the DAC's sampling edge spans three core
cycles. It is constrained as a multicycle path of three cycles for setup, and
the testbench asserts at the pins that the outputs change only in that cycle.

3.2 Modes
---------

Three timing modes are signed off, each with its own constraints. The pin
settings are listed below.

===========  =============  ===========  ===============================
Mode         ``test_mode``  ``scan_en``  Clocks
===========  =============  ===========  ===============================
``func``     0              0            ``core_clk``, ``adc_clk``,
                                         ``host_rx_clk`` and the two
                                         generated clocks
``shift``    1              1            ``scan_clk`` at 20 MHz only
``capture``  1              not held,    ``scan_clk`` at 20 MHz only
                            bounded
===========  =============  ===========  ===============================

In ``test_mode`` a ``clock_mux`` wrapper in front of each domain's tree
selects ``scan_clk``, so both test modes run on one clock. ``rst_n`` is held
high in both. The scan plan and the test protocol are in section 10.

3.3 Domain resets
-----------------

``rst_n`` is brought into each domain by a ``reset_sync`` wrapper, which
asserts the domain reset at once and releases it after two edges of the
domain's clock. Three self-clearing bits of ``CONTROL`` reset one domain
alone. ``config_regs`` holds each soft reset in a core flop for 16 core
cycles, at least 106.7 ns, which is more than ten ADC or host periods.

In the core domain the soft reset clears the ``reset_sync`` flops directly.
It comes from a core flop, so the domain reset falls just after a core edge
and its recovery is timed on the core clock. In the ADC and host domains the
soft reset enters the first ``reset_sync`` flop as data and is cleared there
by ``rst_n`` only. These domains are therefore put into reset, as well as
released, two edges of their own clock after the change, so their flops and
the SRAM ports on their clocks are cleared just after an edge, never between
edges. The values that they read from the core side without a synchronizer
have no reset (see below), so these do not change between their edges
either. The eight ``host_tx_data`` flip-flops have a synchronous clear, so
they take the domain reset one edge later, also after ``rst_n``, and the
pins change only on edges of ``host_tx_clk``. Two synchronizers that take
the same request on one clock (``rst_host_n`` and ``rst_link_n``,
``rst_adc_n`` and the sample FIFO's write side) can enter and leave reset
one edge apart. The domain resets are listed below.

===============  =========  ====================  ===========================
Domain reset     Clock      Asserted by           Resets
===============  =========  ====================  ===========================
``rst_core_n``   core       ``rst_n``,            ``core_datapath``
                            ``CONTROL`` bit 1
``rst_cfg_n``    core       ``rst_n``             ``config_regs``
``rst_adc_n``    adc        ``rst_n``,            ``adc_capture``
                            ``CONTROL`` bit 2
``rst_host_n``   host       ``rst_n``,            ``host_rx``, ``host_tx``
                            ``CONTROL`` bit 3
===============  =========  ====================  ===========================

The pointers and toggles of every crossing with state on both sides (the
sample FIFO, ``cmd_fifo``, ``resp_fifo``, and the setpoint and readback
handovers) are cleared while either side is in reset. Each side is reset by
a ``reset_sync`` on its own clock. The core side enters reset just after the
soft reset is set, and the ADC or host side two edges of its clock later.
What that side takes in between never reaches the core side, which is
already in reset, and is dropped when its own reset is asserted. The core
side's cleared state may cross one edge earlier than the reset request, so
it is read on the far side one flop later than usual: through a third stage
on the sample FIFO's read pointer, and one flop after the setpoint
acknowledge's synchronizer in ``host_rx``. Both sides are released on their
own clocks. A word written while the other side is still in reset is kept
and read once that side has left reset, as the sample FIFO does with the
pairs that the capture writes just after a core reset. No port accepts a
transfer while the logic behind it is in reset.

The words of the three FIFOs and the readback bank select ``rb_bank`` are
read by the other side directly, behind a synchronized pointer or toggle,
and the host or ADC side can still run for two edges of its clock after the
core side has entered reset. They have no reset, so a soft reset never
changes a value that the other side may be reading.

3.4 What each reset clears and keeps
------------------------------------

Section 8 of the interface description gives the effect of each reset at the
pins, and the times after which the chip accepts traffic again. The table
below gives the same rules in terms of the units and crossings.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - every flip-flop, including ``CONTROL.loop_enable``, ``STATUS`` and
       ``WINDOWS``, except the FIFO words and ``rb_bank``, which have no
       reset (section 3.3)
     - the contents of the nine SRAMs, which are undefined after power-up
   * - Core
     - all of ``core_datapath`` (sample position and window state, lanes,
       sequencer, PI unit, decoupler, heater port with ``dac_clk`` held low,
       ``integ_valid``, ``setpoint_valid``, the setpoint bank in use and
       ``WINDOWS``). Through the crossing rule also the sample FIFO and both
       sides of the setpoint and readback handovers, so a setpoint frame being
       received is lost
     - ``config_regs`` and every register in it, ``cmd_fifo``,
       ``resp_fifo``, ``adc_capture`` and its lock, the rest of ``host_rx``
       and ``host_tx``, the tables
   * - ADC
     - ``adc_capture`` (lock, index and round) and both sides of the sample
       FIFO. The core discards the window in progress when the next word
       arrives out of place
     - everything else
   * - Host link
     - ``host_rx``, ``host_tx`` (``sequence`` and the drop flags),
       ``cmd_fifo``, ``resp_fifo``, both sides of the setpoint and readback
       handovers. A setpoint frame being received and any response not yet
       sent are lost
     - the loop and the heater frames, the setpoint bank in use,
       ``setpoint_valid``, the readback bank choice, ``config_regs``, the
       tables

The core owns the choice of readback bank and alternates it at every commit,
whatever the host link is doing. A host link reset clears only the handover
to the host, so the heater port keeps reading its drives from ``readback``
and heater frames continue through the reset.

A readback frame that is being sent when the core is reset is completed. The
core writes no readback row until round 15 of its first window after the
reset, at least 15 rounds (9.6 us) later, and a frame takes 7.71 us.

3.5 The loop before the first setpoint frame
--------------------------------------------

The SRAMs are not cleared by any reset, so the loop never uses their
contents before they have been written:

* ``CONTROL.loop_enable`` is cleared by ``rst_n`` and held off until the host
  sets it. Until then windows are accumulated and committed, and their I and Q
  become readable, but no heater frame and no readback frame is sent. The
  host loads the parameter and coefficient tables before it sets
  ``loop_enable``.
* Until the first commit of a window for which the loop ran after ``rst_n``
  or a core reset (``LOOP_STATE.integ_valid`` clear), the integrator and the
  last drive read as zero, whatever ``integ`` holds.
* Until the loop has taken a setpoint frame after ``rst_n`` or a core reset
  (``LOOP_STATE.setpoint_valid`` clear), the loop uses setpoint 0 for every
  cantilever.

A core reset keeps ``loop_enable``. After it the loop resumes with the first
complete window, with zero integrators and setpoint 0 until the host sends a
new setpoint frame.

4 Units
=======

4.1 Hierarchy
-------------

The design has three levels of RTL hierarchy, all in one layout. The top
``biwa_cac`` holds the I/O cells. ``cac_core`` holds the clock muxes, the
reset synchronizers, the ADC capture, the host link, the configuration
registers, the three asynchronous FIFOs and the ``setpoint`` and
``readback`` SRAMs. ``core_datapath`` holds the core-clock processing and its
SRAMs, and takes the parameter ``MAC_LANES``.

The units are listed below, one module per file.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 14 14 50

   * - Unit
     - Level
     - Clock
     - Function
   * - ``adc_capture``
     - ``cac_core``
     - adc
     - input registers for both ports, frame checks, sample FIFO writes
   * - ``sample_fifo``
     - ``cac_core``
     - adc to core
     - 16 words of two samples, position and discard flag
   * - ``demod_lane`` (x2)
     - ``core_datapath``
     - core
     - reference from a quarter-wave table, I and Q multiplies, accumulator
       read-modify-write
   * - ``param_table``
     - ``core_datapath``
     - core
     - the ``param`` SRAM and its port arbiter
   * - ``loop_sequencer``
     - ``core_datapath``
     - core
     - window bookkeeping, completion scoreboard, one cantilever every four
       cycles, commit, handovers
   * - ``pi_unit``
     - ``core_datapath``
     - core
     - deflection scaling, error, P and I terms, saturating integrator, the
       ``integ`` SRAM
   * - ``decoupler``
     - ``core_datapath``
     - core
     - ``MAC_LANES`` multiply-accumulate lanes, seven-drive window, the
       ``coef`` SRAM
   * - ``heater_port``
     - ``core_datapath``
     - core
     - ``dac_clk`` divider, heater frames read from ``readback``
   * - ``host_rx``
     - ``cac_core``
     - host
     - byte framing, packet decoding, setpoint writes, command FIFO writes
   * - ``host_tx``
     - ``cac_core``
     - host
     - readback frames and responses, forwarded ``host_tx_clk``
   * - ``config_regs``
     - ``cac_core``
     - core
     - command execution, registers, table access, soft resets
   * - ``cmd_fifo``, ``resp_fifo``
     - ``cac_core``
     - host to core, core to host
     - four commands and four responses

All arithmetic is bit-exact to section 3 of the interface description. The
pipelines given in this section are those of the RTL.

The loop runs in slots of four core cycles. Cycle @n is the n-th core cycle
after the cycle @0 in which the sequencer issues a slot, and a result given
for cycle @n is registered at the end of that cycle. Every issue falls on
phase 0 of the ``dac_clk`` divider (section 4.9), so cycle @n has phase n
mod 4, and each SRAM access of the loop falls on a fixed phase. An SRAM
access is registered at the port in one cycle and reaches the macro in the
next, the access cycle, and the phases given for the SRAM ports are those of
the access cycle. Read data is registered at the macro output, so it can be
used three cycles after the access was registered. Table bus accesses to
``integ`` and ``coef`` are registered only in the phases that the loop leaves
free, and those to ``param`` and the accumulators take the cycles that the
loop and the lanes leave free, so they never delay the loop.

Every multiplier is a ``mul_pipe``. It cuts the second operand into chunks,
registers one partial product per chunk in its first stage and their sum in
its second, so the product of the operands of cycle n is available from
cycle n + 2. Product bits below a set position can be left out of the sum
register.

``core_datapath`` decodes ``tbl_sel`` and passes each table bus access to the
unit that owns the table. A write to the integrator or accumulator table is
acknowledged in the next cycle and dropped. The latencies of the other
accesses, counted from the cycle in which the owner registers the access at
its port, are listed below.

=============  ======================  =============  =============
Table          Owner                   Read ack       Write ack
=============  ======================  =============  =============
param          ``param_table``         3 cycles       3 cycles
coef           ``decoupler``           3 cycles       1 cycle
integ          ``pi_unit``             3 cycles       dropped
accum          ``demod_lane``          3 cycles       dropped
=============  ======================  =============  =============

4.2 adc_capture
---------------

The first stage registers both ports' data and frame inputs on ``adc_clk``.
The second stage checks the frames, counts index and round, and writes one
FIFO word per pair. The lock and frame-error rules are those of section 2 of
the interface description.

The FIFO word is 39 bits wide, as listed below.

=========  ========================================
Bits       Content
=========  ========================================
38         discard
37 to 34   round
33 to 28   index
27 to 14   sample of port 1
13 to 0    sample of port 0
=========  ========================================

The discard flag is set on the word of a frame-error pair and on the first
word written after a pair was dropped because the FIFO was full. A word with
the flag set is never accumulated.

4.3 sample_fifo
---------------

The sample FIFO holds 16 words in flip-flops, with 5-bit Gray-coded pointers
synchronized by two flops into the core and three into the ADC side, a clock
gate for each entry and a head register in front of the core. The words
have no reset (section 3.3). The third
stage makes the write side see a read pointer cleared by a soft reset no
earlier than its own reset, which the ADC clock takes through two flops, so
that the capture never reports a loss that the reset itself caused. A word written by ``adc_capture`` can be
read by the core three core cycles later. The write side runs at 0.73 words
per core cycle, so the FIFO stays near empty while the core reads one word
per cycle.

The depth is set by a phase miss of the lanes (section 4.4), the longest
hold of the head. At the miss the buffer is flushed, both lanes then need
one row each from ``param``, and a sequencer read can take one cycle before
them, so the last grant comes three cycles after the miss. Its row is in the
buffer three cycles later, and the head is taken in the next cycle, 7 core
cycles after the miss. A lane that still has three fetches in flight at the
flush asks one cycle later, in the cycle that the other lane's grant uses.
No drain read waits during the hold, because port B is free as soon as no
pair enters, and table accesses take only cycles in which no lane asks.
After the hold, a drain read can hold the head for one cycle in four, and
the FIFO then drains at 0.75 words per cycle at least.

The write side counts a word from its write until it sees the read pointer
pass it. The word is loaded into the head register at most four core cycles
after the write (up to two core periods until a synchronizer edge takes it
under the crossing rule, one for the second stage and one for the load), and
the load reaches the write side one core period and four ADC cycles later.
The table derives the most words that the write side can count, which must
stay below the depth.

=========================================  =======  =======
Step                                       137 MHz  150 MHz
=========================================  =======  =======
Head hold of a miss, 7 core cycles (ns)    51.1     46.7
Write to head load, 4 core cycles (ns)     29.2     26.7
Load seen by the write side (ns)           47.3     46.7
Span counted by the write side (ns)        127.6    120.0
Words written in the span, one per 10 ns   13       12
Drain read after the hold                  1        1
Words counted at most                      14       13
Depth                                      16       16
Margin                                     2        3
=========================================  =======  =======

No miss occurs in operation, because the phase buffer holds rows of the
window in progress only (section 4.4). The depth covers one miss, not a
series of them.

The core takes the head word by these rules:

* A word with the discard flag set discards a window in progress, and sets
  ``STATUS.discard`` wherever it arrives, between windows as well.
* A word at round 0, index 0 without the flag discards a window in progress
  and starts a new window.
* Inside a window, any other word is accumulated if it has the expected next
  position, and round 15, index 63 completes the window. A word at any other
  position discards the window. Outside a window the word is ignored.

4.4 demod_lane
--------------

Lane 0 takes the samples of port 0 (cantilevers 0 to 63) and lane 1 those of
port 1 (cantilevers 64 to 127). Both lanes take the same pair in the same
cycle, at most one pair per core cycle. The pipeline of a pair popped from
the sample FIFO in cycle t is listed below.

=======  ====================================================================
Cycle    Work
=======  ====================================================================
t        phase taken from the phase row buffer, sample registered
t + 1    angle, quarter-wave table lookup and signed references registered,
         port B read address registered
t + 2    first multiplier stage, port B read of the accumulator row
t + 3    second multiplier stage, port B data registered
t + 4    old value plus product registered with the port A write address
t + 5    port A write
=======  ====================================================================

The angle is the phase plus 16 times the round. I is the sample times C of
the angle and Q the sample times S of the angle, each a signed 14 x 12 bit
multiply. The quarter-wave table is 65 constants in logic.

The accumulator row is {bank, index} (bank in address bit 6, bit 7 tied to
0). In round 0 no row is read and the sum starts from the product alone, so a
bank is never cleared. A row is visited again only after 64 pairs, at least
87 core cycles later, so the read-modify-write needs no forwarding.

Port B carries the lane's reads and port A its writes. Reads for the loop
(the drain read of I) and for the host (``{Q, I}``) take whichever port is
free in a cycle, port B first, and a drain read goes ahead of a host read. A
drain read that finds no free port in its issue cycle waits. If it still
waits in the next cycle, the lane holds the sample FIFO for one cycle, which
frees port B in the cycle after. A drain read is therefore granted within
@0 to @2, and I reaches the PI unit at @3 to @5. A host read is granted when
no other host read of the lane is in flight, and both kinds of read return
their data three cycles after the grant.

A window writes the bank that does not hold the last complete window. The
loop drains I from the bank being written, as each cantilever completes in
round 15. The host reads the bank of the last complete window, and the bank
being written takes that role when its window completes without a discard,
from the cycle after the window's last row is written. A discarded window
leaves the host's bank as it was, and the next window writes the same bank
again.

The phases come from rows 0 to 15 (lane 0) or 16 to 31 (lane 1) of
``param``, one row per group of four indices, with the phase in bits 7 to 0
of each slot. Each lane buffers four rows, group g in entry g mod 4, and
fetches up to four groups (16 pairs) ahead, with up to three fetches in
flight. An entry is freed after the last pair of its group. Group 0 is also
kept in a copy of its own, so that a window can start at any time without
waiting. The buffer and the fetches in flight are dropped, and fetching
starts again at the group needed, in any of these cases:

* the head word's group is neither buffered nor on its way,
* the window is left early,
* a group-0 pair is taken while group 1 is not on its way,
* round 0, index 0 starts a window while another is in progress.

In the last two cases fetching starts again at group 1, and group 0 comes
from its copy. A window that is cut therefore leaves none of its rows in the
buffer.

A table bus write to a phase row updates the buffered copy at its
acknowledge. Fetches granted before the write have landed by then, and those
granted after it read the new row.

Each pipeline stage's data registers load only in the cycles that carry a
pair, behind a clock gate enabled by the valid of the stage before. The
table gives the lane's 15 gates (base revision F). The valids, read tags,
SRAM enables and the phase buffer's control, 41 flip-flops, stay on the
free clock, and the other 623 of the lane's 664 flip-flops are gated. No
latency changes, since every gated register loads exactly when it loaded
before with data that is used.

==============================  ============================================  ======
Gate                            Enable                                        Flops
==============================  ============================================  ======
``u_l0_gate``                   pair accepted                                 33
``u_l1_gate``                   ``l0_valid``                                  47
``u_l2_gate``                   ``l1_valid`` (L2 data, first multiplier       91
                                stage)
``u_l3_gate``                   ``l2_valid`` (L3 data, second multiplier      61
                                stage)
``u_wdata_gate``                ``l3_valid``                                  64
``u_a_addr_gate``               a port A access                               8
``u_b_addr_gate``               a port B access                               8
``u_read_b_gate``               port B read data due                          64
``u_read_a_gate``               port A read data due                          64
``u_drain_gate``                a drain read waiting                          7
``g_entry[k].u_entry_gate``     entry k fetched or written (four gates)       4 x 36
``u_group0_gate``               group 0 fetched or written                    32
==============================  ============================================  ======

4.5 param_table
---------------

``param_table`` owns the single-port ``param`` SRAM and grants one access per
cycle, in this order of priority:

1. the sequencer's gain and PI-gain row reads, which take phase 3,
2. the phase row fetches of the two lanes, served in turn when both ask,
3. table accesses from ``config_regs``, one at a time.

Read data is registered at the macro output and is valid three cycles after
the grant, when table reads and writes are also acknowledged. The read data,
address and fetch group registers load only with an access, behind five
clock gates (84 of the unit's 105 flip-flops, base revision F). At the
acknowledge of a write to a phase row (rows 0 to 31) the lanes update their
buffered copy of that row from the write data, which the bus still holds.
Section 5.3 gives the loads.

4.6 loop_sequencer
------------------

The sequencer owns the window state. It pops the sample FIFO, applies the
rules of section 4.3, and selects the accumulator, integrator and readback
banks. A word that will be accumulated is popped only when both lanes hold
its phase row, and no word is popped while a drain read holds the FIFO. After
a core reset the first word popped reports a discarded window unless it
starts one cleanly at round 0, index 0, because the capture kept its lock and
the reset cut the window in progress.

When the pair at round 15, index 0 is accumulated with ``loop_enable`` set,
the sequencer takes an offered setpoint frame and starts the loop for the
window. It then issues slots 0 to 130 in order, at most one per four-cycle
slot and only at phase 0. Slot c below 128 carries cantilever c. Slots 0 to 63
each wait until the lanes have written round 15 of their index, and slots 64
to 127 find round 15 complete. Slots 128 to 130 carry zero drives that flush
the decoupler (section 4.8), and read no I, setpoint, gains or integrator. A
discard event before the window completes stops the loop.

The sequencer's share of a slot is listed below.

=======  =====================================================================
Cycle    Work
=======  =====================================================================
@0       drain read of I requested from the cantilever's lane
@2       gain row 32 + c / 4 requested from ``param``, if c mod 4 = 0
@6       PI unit started, PI-gain row 64 + c / 2 requested, if c is even
=======  =====================================================================

The window is committed when its last pair is accumulated without a discard.
At every commit the sequencer flips the readback bank and counts
``WINDOWS``. If the loop ran in the window, it also flips the integrator
bank, sets ``integ_valid`` and starts the heater frame in the next cycle.
Once row 127 of the loop's ``readback`` bank has been written, it toggles
the readback handover to the host link.

4.7 pi_unit
-----------

The PI unit computes the Z loop of section 3.2 of the interface description
for one slot every four cycles. Its pipeline is listed below.

==========  ==================================================================
Cycle       Work
==========  ==================================================================
@3 to @5    I from the drain read registered
@5          gain row registered
@6          gain selected, ``setpoint`` read address registered
@7          ``setpoint`` read on port B, first stage of I x gain (30 x 16
            bits)
@8          second stage of I x gain, setpoint registered
@9          ``d = sat16((I x gain) >>> 16)``, PI-gain row registered
@10         ``e = sat16(setpoint - d)``, ``kp`` and ``ki`` selected,
            ``integ`` read address registered
@11         ``integ`` read, first stage of ``kp x e`` and ``ki x e``
@12         second stage of ``kp x e`` and ``ki x e``, integrator registered
@13         ``v = sat32(integ + ki x e)`` and ``p`` registered
@14         ``u = sat16(p + (v >>> 16))`` registered
@15         ``u`` and ``d`` passed to the decoupler, ``integ`` write address
            registered
@16         ``{u, v}`` written to ``integ``
==========  ==================================================================

The integrator add and saturate at @13 takes exactly one cycle from
registered operands and is never split. The integrator is read from the bank
that ``integ_bank`` gave at the start of the loop, and ``{u, v}`` is written
to the other bank. If ``integ_valid`` was clear at the start of the loop, the
integrator operand is zero, and while ``setpoint_valid`` is clear the setpoint
is zero. A flush slot gives ``u = 0``.

The loop uses the ``integ`` port in phase 3 (read) and phase 0 (write). Host
reads are registered in phases 0 and 1, so they take phases 1 and 2, one at a
time, and return zero while ``integ_valid`` is clear.

4.8 decoupler
-------------

The decoupler keeps a window of seven raw drives and forms the corrected
drive ``w[c]`` on ``MAC_LANES`` multiply-accumulate lanes over 8 /
``MAC_LANES`` cycles (CYC), one coefficient slot of rows 2c and 2c + 1 per
lane and cycle. Raw drive ``u[j]`` of slot j enters at @15, and the window
then holds ``u[j - 6]`` to ``u[j]``, from which ``w[j - 3]`` is formed. Slot
0 clears the older entries, because drives before ``u[0]`` count as zero.
Slots 0 to 2 only fill the window, and the zero drives of slots 128 to 130
complete ``w[125]`` to ``w[127]`` right after ``u[127]``.

The pipeline for slot j is listed below, with c = j - 3.

=====================  ======================================================
Cycle                  Work
=====================  ======================================================
@13                    ``coef`` row 2c address registered
@14                    ``coef`` row 2c + 1 address registered (four lanes)
@15                    ``coef`` row 2c + 1 address registered (two lanes),
                       ``u[j]`` and ``d[j]`` taken, window shifted
@16 to @15 + CYC       coefficients and drives selected and registered, one
                       lane cycle each
@17 to @16 + CYC       first multiplier stage
@18 to @17 + CYC       second multiplier stage
@19 to @18 + CYC       sum over the lanes registered
@20 to @19 + CYC       sum accumulated
@20 + CYC              ``w[c]`` registered with ``d[c]``, ``readback`` write
                       requested
@21 + CYC              ``readback`` row c written
=====================  ======================================================

``MAC_LANES`` is 4 or 2. Four lanes need two cycles per corrected drive and
two lanes need four. Both keep up with one cantilever every four cycles.
``MAC_LANES`` defaults to 4 and is set after the first synthesis to the value
whose cell count lies nearest 32,000. With two lanes the upper half of each
row is held for one cycle.

The loop's ``coef`` reads take phases 2 and 3 with four lanes, and phases 2
and 0 with two. Table accesses are registered only in the other two phases,
so they take phases 0 and 1 with four lanes, and 1 and 3 with two.

The corrected drive is written with its deflection as ``{d, w}`` into row
{bank, c} of ``readback`` port A. The depth from the issue of slot c + 3 to
this write is 23 cycles with four lanes and 25 with two, within the 40
cycles that section 6 allows. The write is requested in phase 2 (four lanes)
or 0 (two lanes) and takes phase 3 or 1.

4.9 heater_port
---------------

The heater port divides ``core_clk`` by four for ``dac_clk`` with two flops,
``dac_clk`` itself and a second state flop, which are never gated. Their
states give the four phases, as listed below.

=====  ===========  ==========
Phase  ``dac_clk``  State flop
=====  ===========  ==========
0      0            0
1      0            1
2      1            1
3      1            0
=====  ===========  ==========

``dac_clk`` rises entering phase 2. The output registers are loaded only at
the end of phase 2 and drive the pads directly (section 3.1). Between frames
they hold zero.

At the commit of a window for which the loop ran, the heater port starts a
frame. Word k of the frame is row {bank, k} of ``readback``, read on port A
in phase 0, registered from the macro at the end of phase 1 and loaded into
the output registers at the end of the phase 2 that follows. ``dac_frame`` is
high with word 0. Row 0 of the loop's bank is prefetched as soon as the loop
has written it, so word 0 goes out at the first phase 2 after the commit.
Without the prefetch, the read of row 0 is registered at the next phase 3,
and word 0 goes out at the phase 2 after it.
A frame that is due while the last word of the previous frame is still
waiting starts one DAC cycle later.

Port A is shared with the decoupler's writes. Heater reads take phase 0 and
the loop's writes phase 3 (four MAC lanes) or phase 1 (two), so the two never
meet. If the port reads a row that the loop has not written yet in the
window, it sends the old content and pulses the underrun event for
``STATUS.underrun``.

4.10 host_rx
------------

``host_rx`` registers the input byte, finds packets by bit 7 (section 5.1 of
the interface description), and decodes them. A setpoint frame is written
into the free ``setpoint`` bank on port A, one entry every three bytes, and
is offered to the core by a request toggle after its last byte. A frame that
starts while the previous one is still offered is dropped whole and flagged.
WRITE and READ packets become one command word each in ``cmd_fifo``. A
command that finds the FIFO full is dropped and flagged.

4.11 host_tx
------------

``host_tx`` sends a readback frame when the readback handover toggles,
reading ``readback`` port B row {bank, c} once for every six bytes, and sends
a RESPONSE packet for each word in ``resp_fifo``. A readback frame has
priority over a response, and neither is interrupted once started. The
output register and ``host_tx_clk`` leave from the same clock leaf (section
8).

4.12 config_regs
----------------

``config_regs`` executes the commands from ``cmd_fifo`` in order. Table
accesses go to ``core_datapath`` over a request and acknowledge bus and wait
for a free port cycle, register accesses complete at once, and each READ
pushes one response into ``resp_fifo``, waiting while it is full. It holds
the registers of section 7 of the interface description and the soft-reset
pulses, which are forced off in ``test_mode``. It is reset by ``rst_n`` only.

4.13 cmd_fifo and resp_fifo
---------------------------

Both FIFOs are four words deep, in flip-flops, with Gray-coded pointers. A
command word holds the type, target, address and 64 data bits, and a
response word the target, address and data. As in the sample FIFO, the
words have no reset (section 3.3).

4.14 Wrappers
-------------

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
inside the wrappers below.

========================  ===================================================
Wrapper                   Contents
========================  ===================================================
``sram_2p_256x32``        ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``sram_2p_256x16``        ``RM_IHPSG13_2P_256x16_c2_bm_bist``
``sram_1p_256x48``        ``RM_IHPSG13_1P_256x48_c2_bm_bist``
``sram_1p_256x64``        ``RM_IHPSG13_1P_256x64_c2_bm_bist``
``clock_gate``            ``sg13g2_slgcp_1``, test enable on ``scan_en``
``clock_mux``             ``sg13g2_mux2_2``
``sync_bit``              two flops, reset value as a parameter
``reset_sync``            two flops, asserted at once by their clear or
                          after two edges by their data input, released
                          after two edges, bypassed in ``test_mode``
========================  ===================================================

The SRAM wrappers tie ``A_DLY`` and ``B_DLY`` high, the bit masks to all ones
and the BIST ports off. Read data appears after the clock edge of the read
and holds until the next read on that port. The macro's clock-to-output time
is about 5.7 ns of the 7.3 ns period at the slow corner with derates, so read
data is captured in a flop at the next edge with no logic in front of it, and
every SRAM input is driven from a flop.

Clock gates cover the decoupler, the PI unit, the heater port, the host frame
builder, the register banks, and from base revision F the demodulation lanes
and the parameter table, and every entry of the FIFOs. The chip holds 66 of
them. Every flip-flop is a scan flop with an
asynchronous reset, except the eight of ``host_tx_data``, whose clear is
synchronous, and the 1,261 of the FIFO words and ``rb_bank``, whose reset
input is tied off (section 3.3).

5 Memories
==========

5.1 Instances and row maps
--------------------------

The nine SRAMs are listed below. The row maps of the host-visible tables are
given in section 6 of the interface description.

.. list-table:: SRAM instances
   :header-rows: 1
   :widths: 22 30 20 28

   * - Instance
     - Macro
     - Rows used
     - Row address
   * - ``acc_i0``, ``acc_q0``, ``acc_i1``, ``acc_q1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 128 of 256
     - {bank, index}, bit 7 tied to 0
   * - ``integ``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 256
     - {bank, cantilever}, integrator in bits 31 to 0, last drive in 47 to 32
   * - ``param``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 128 of 256
     - phases in rows 0 to 31, gains in 32 to 63, PI gains in 64 to 127
   * - ``coef``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 256
     - rows 2c and 2c + 1 for cantilever c
   * - ``setpoint``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 256
     - {bank, cantilever}
   * - ``readback``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 256
     - {bank, cantilever}, ``d`` in bits 31 to 16, ``w`` in 15 to 0

5.2 Banks
---------

Four tables are double-buffered, and each bank changes hands at a defined
event:

* Accumulators: the window in progress writes one bank, from which the loop
  drains I, and the host reads the bank of the last complete window (section
  4.4).
* ``integ``: the loop reads bank ``integ_bank`` and writes the other, and the
  banks swap at the commit of a window for which the loop ran.
* ``setpoint``: the host writes the free bank and the loop reads the bank in
  use. A frame is taken only at the start of round 15, so the loop never
  mixes two frames in one window.
* ``readback``: the loop writes one bank per window, and the core alternates
  the banks at every commit. The host link reads the bank handed over last.

A bank passes between writer and reader by a toggle and an acknowledge, each
through a ``sync_bit``, and the reader never reads the bank that the writer
owns. After a reset the reader uses no bank until the first handover.

A ``readback`` bank is written again two windows after it was handed over,
at least 2,310 core cycles (16.9 us) later (section 6). A readback frame
takes 7.71 us, so the host link always sends a bank that is not being
rewritten while ``host_rx_clk`` runs at its rate.

5.3 Port loads
--------------

The ADC delivers 100 MHz / 137 MHz = 0.73 pairs per core cycle, and the loop
takes one cantilever every four core cycles while it runs (512 of the 1,403
cycles of a window). The port loads follow from these rates.

* Accumulators: each lane reads and writes one row per pair, 0.73 reads and
  0.73 writes per cycle. While its lane is drained, an I macro also gives the
  loop one read every four cycles (0.25). That is 1.71 of 2 port operations
  per cycle for ``acc_i0`` and ``acc_i1``, and 1.46 for the Q macros.
* ``param``: a phase row serves four cantilevers, so each lane needs one read
  every four pairs, 0.37 reads per cycle for both. The loop needs one gain
  row per four cantilevers and one PI-gain row per two, 3 reads in 16 cycles
  (0.19). The total is 0.55 of 1.
* ``integ``, ``coef`` and ``readback`` port A: two operations per
  cantilever, 0.5 of 1 while the loop runs.
* ``setpoint``: port B gives the loop 0.25 reads per cycle. Port A takes one
  host write every three bytes, 0.33 per host cycle.
* ``readback`` port B: one host read every six bytes, 0.17 per host cycle.

The table below sums the loads of the core-side ports, in port operations
per core cycle.

==========================  ====  ========  ==========================
Instance                    Load  Capacity  Free cycles go to
==========================  ====  ========  ==========================
``acc_i0``, ``acc_i1``      1.71  2         host readout (I)
``acc_q0``, ``acc_q1``      1.46  2         host readout (Q)
``param``                   0.55  1         configuration
``integ``                   0.50  1         host reads
``coef``                    0.50  1         configuration
``setpoint`` port B         0.25  1         unused
``readback`` port A         0.50  1         unused
==========================  ====  ========  ==========================

A drain read takes whichever accumulator port is free within the
sequencer's four-cycle slot, so it does not stall a lane in normal
operation, and the sample FIFO absorbs what remains. Configuration writes and
host reads wait for free cycles and never stall the loop.

6 Loop schedule and latency
===========================

6.1 Schedule
------------

Let E be the core cycle in which a window's last pair enters the core. Round
15 begins 64 ADC cycles (87.7 core cycles) earlier. Cantilever 0 completes
with the first pair of round 15, and the sequencer issues cantilever c at
about E - 86 + 4c. Corrected drive c needs raw drive c + 3, issued 12 cycles
later. With a depth of P cycles from that issue to the ``readback`` write,
row c is written at E - 74 + 4c + P. The timeline of one window is listed
below.

=============================================  =============================
Event                                          Core cycle
=============================================  =============================
Round 15 begins, setpoint frame taken          E - 88
Cantilever c issued                            E - 86 + 4c
``readback`` row c written                     E - 74 + 4c + P
Last pair enters, window committed             E
Heater port reads row k                        from E + 1 + 4k
Cantilever 127 issued                          E + 422
Row 127 written, readback handed to host       E + 422 + P
Loop idle until the next round 15              E + 422 + P to E + 1,315
=============================================  =============================

Row k is written 75 - P cycles before the heater port reads it. P is 23
cycles with four MAC lanes and 25 with two (section 4.8), and with P at most
40 cycles the margin is at least 35 cycles, so the whole frame is buffered
in ``readback`` and no flop buffer is needed. The PI, MAC and SRAM pipelines
may be registered wherever timing needs it up to that depth, except for the
integrator add.

6.2 Latency budget
------------------

The latency is measured at the pins, from the ``adc_clk`` edge that samples
the window's last pair to the ``dac_clk`` edge at which the word is sampled.
It is counted in core cycles, so the steps on the ADC and pad side weigh
more at the faster grade. The budget of both grades is built up step by step
below. The 150 MHz work may add pipeline stages on the path from the last
pair to the DAC port, and the table holds the most that it may add.

====================================================  =======  =======
Step, in core cycles                                  137 MHz  150 MHz
====================================================  =======  =======
ADC input register and FIFO write, one ADC cycle      1.37     1.50
Gray pointer synchronizer and FIFO read               3        3
Last-pair event to the heater port                    1        1
``readback`` read and output register                 2        2
Wait for the next ``dac_clk`` cycle                   0 to 3   0 to 3
Launch after a ``dac_clk`` rise, sampled at the next  4        4
Stages added for 150 MHz, at most                     8        8
First word at the core edge                           22.37    22.50
``dac_clk`` pad delay, about 4 ns at the slow corner  0.55     0.60
First word at the pins                                22.92    23.10
Last word, 508 core cycles later, at the pins         530.92   531.10
====================================================  =======  =======

The limits are 24 and 540 core cycles at either grade. Without added stages
the first word reaches the pins after 14.92 and 15.10 cycles, so 9.08 and
8.90 cycles remain, and 8 whole stages fit at both grades. With all 8 the
margins are 1.08 and 0.90 cycles on the first word and 9.08 and 8.90 cycles
on the last. Heater frames are spaced one window apart, 1,402.9 core cycles
at 137 MHz and 1,536.2 at 150 MHz on average, and a frame of 512 core cycles
ends long before the next one starts.

The testbench measures the latency at the core edge, with no pad delay, in
whole core cycles rounded up. It computes its limits from this table at the
period of the run, with the number of stages that the design declares as
added (the bench setting ``+added_stages=N``, 0 when absent, and a run that
declares more than 8 fails): the first word at the core edge rounded up,
and the last word 508 cycles after that. Base revision E declares none,
which gives 15 and 523 cycles at both grades. With all 8 declared, both
grades give 23 and 531 cycles, which stay within the limits once the pad
delay is added. A stage that the speed work adds must therefore be declared
in the design's bench settings, and a change that adds latency without
declaring it fails every run with a heater frame. The design as built
measures 14 and 522 cycles at both grades (R28).

The stages that the 150 MHz work may add elsewhere, in the accumulator
read-modify-write, the PI pipeline and the register read-back, move other
events of the loop schedule (section 6.1). The testbench takes each of them
as a bound in core cycles, as listed below.

=====================================================  ======  ======================
Event                                                  Cycles  Counted from
=====================================================  ======  ======================
Last accumulator rows written                          82      the window's last pair
Loop state and integrators settled, READs allowed      575     the next window start
Readback handover made, core reset allowed             616     the next window start
=====================================================  ======  ======================

The port timings after a reset are those of the interface description,
section 8.1, at either grade, and the speed work must keep them. A clock
crossing is bounded by one core period of the grade, 7.299 or 6.666 ns.

7 Floorplan
===========

7.1 Core and die
----------------

The core has an aspect ratio of 4:1 and is sized for a starting utilization
of 52%, standard cells and macros over the core area. The cell area is an
estimate until synthesis gives it. The derivation is listed below.

.. list-table:: Core and die size
   :header-rows: 1
   :widths: 30 22 48

   * - Quantity
     - Value
     - Derivation
   * - Macro area
     - 0.796 mm2
     - 5 x 702.83 x 136.97 + 419.95 x 136.97 + 596.48 x 118.78
       + 2 x 784.48 x 118.78 um2, from the kit's LEF views
   * - Standard-cell area (estimate)
     - 0.58 mm2
     - about 32,000 cells with scan, until synthesis
   * - Core area
     - 2.646 mm2
     - (0.796 + 0.58) / 0.52
   * - Core
     - 3,253 x 813 um
     - height = sqrt(2.646 mm2 / 4)
   * - Margin per side
     - 375 um
     - 70 seal ring offset + 70 bond pad + 180 I/O cell + 55 for the core
       ring and its spacing
   * - Die
     - 4,003 x 1,563 um
     - core + 2 x 375 um
   * - Edge between corner cells
     - 3,363 and 923 um
     - die - 2 x (70 + 70 + 180) um

The 37 pads of the south and north edges need 2,960 um of the 3,363 um, and
the 9 pads of the west and east edges 720 um of the 923 um.

The core is sized again from the synthesized area, scan flops included,
before placement. Two floors hold its width. The north macro row (section
7.2) needs 2,958 um, and the 37 pads of a long edge, at 81 um each with
fillers, need 37 x 81 - 2 x 55 = 2,887 um of core. At 4:1 and 52% the rows
fit down to about 0.34 mm2 of cells. A smaller cell area keeps the width
that the north row sets, at a lower utilization.

7.2 Macro placement
-------------------

The macros stand in two rows flush with the long core edges, pins facing the
centre band, so that the logic between them is reached from both sides. Each
row is split by a 60 um channel under its clock pad, the macros are placed
from the channel outwards with 15 um gaps, and every macro has a 10 um halo
free of standard cells. The placement is listed below, west to east.

.. list-table:: Macro rows
   :header-rows: 1
   :widths: 16 14 46 24

   * - Row
     - Orientation
     - Macros, west to east
     - Length
   * - South
     - MX, pins up
     - ``acc_i0``, ``acc_q0``, channel, ``acc_i1``, ``acc_q1``
     - 4 x 702.83 + 2 x 15 + 60 = 2,901 um
   * - North
     - R0, pins down
     - ``param``, ``integ``, channel, ``coef``, ``readback``
     - 784.48 + 596.48 + 784.48 + 702.83 + 2 x 15 + 60 = 2,958 um
   * - Centre band
     - R0
     - ``setpoint`` at the west end
     - 419.95 um

The south channel lies under ``adc_clk`` and carries the ADC pad signals to
``adc_capture``. The north channel lies under ``core_clk`` and the DAC pads.
``readback`` stands at the east end beside ``host_tx``, and ``setpoint`` at
the west end beside ``host_rx``. The centre band between the rows is
813 - 137 - 119 = 557 um high.

7.3 Placement of the units
--------------------------

The units are placed by region, following the data flow:

* ``adc_capture`` and ``sample_fifo`` at the south channel.
* ``demod_lane`` 0 in the south half of the band over ``acc_i0`` and
  ``acc_q0``, lane 1 over ``acc_i1`` and ``acc_q1``.
* ``loop_sequencer`` and ``pi_unit`` centre-west under ``integ``, with
  ``param_table`` under ``param``.
* ``decoupler`` under ``coef``.
* ``heater_port`` at the north channel.
* ``host_rx``, ``cmd_fifo`` and ``config_regs`` at the west end, ``host_tx``
  and ``resp_fifo`` at the east end.

The demodulation multipliers and the MAC lanes cluster around the
accumulator, ``integ`` and ``coef`` macros, where the clock taps also sit.
That cluster is the expected IR hot spot and the place where Metal5 tracks
are needed for the read-modify-write paths (section 9).

8 Clock tree
============

``core_clk`` enters at the middle of the north edge, passes its test clock
mux and drives a balanced H feed from the centre of the band. The feed splits
once to one quarter and three quarters of the core width (813 um each way),
and again to tap buffers at one eighth, three eighths, five eighths and seven
eighths (407 um each way), so every tap sees 1,220 um of trunk. The tree
builder makes the leaves under each tap, with at most 8 sinks per driver. The
SRAM clock pins hang on the same tree as the registers.

The limits are 3.5 ns of insertion delay from the pad and 0.6 ns of skew,
measured on the routed layout by the project's own script. The insertion
delay is estimated at 2.7 to 2.9 ns at the slow corner.

``adc_clk`` drives a small local tree at the south channel. ``host_rx_clk``
drives a tree with one branch at each end of the die, for ``host_rx`` in the
west and ``host_tx`` in the east. The DAC output registers and the divider
register hang on one leaf group, so that ``dac_clk`` and the DAC data leave
with matched delays.

In test mode the three trees meet only at their clock muxes, which
``scan_clk`` reaches over one net from its pad. Below the muxes each tree
keeps its ``func`` depth, so the core tree would come last. Buffers on the
``scan_clk`` input of each early mux, which no ``func`` path sees, bring
every tree's mean arrival within half a buffer stage of the latest tree's
at the slow corner. The clock tree stage sets them on placement estimates,
and the hold pass after routing adds more on each corner's extraction,
because the placement estimate puts the host tree about 0.3 ns later,
against the core tree, than the routed layout does. Hold between the
trees in ``shift`` and ``capture`` is then met by the clocks. Section 14.2
gives the arrivals before and after.

``host_tx_clk`` is ``host_rx_clk`` itself, taken from the leaf that clocks
the transmit registers and passed through a ``clock_mux`` wrapper to its pad,
which holds it low in ``test_mode``. It is declared as a generated clock on
the port, divided by 1. The host samples ``host_tx_data`` on the next rising
edge of ``host_tx_clk``, so the data must reach its pins 0 to 5.0 ns after
the forwarded clock edge, inside 0.05 ns of hold and 0.22 ns of setup
uncertainty.

Clock and data leave through the same 16 mA pad, whose falling edge at
10 pF is faster than its rising edge (1.43 against 2.11 ns at the fast
corner), so without a delay the data reaches its pin before the clock. Each
bit therefore has a delay of its own, the same for all eight. An
``sg13g2_buf_4`` beside the output register drives the wire to the east
edge, where a chain of ``sg13g2_dlygate4sd3_1`` cells stands in one row
level with the pad's core pin. The chains are added after the placement
repair, whose buffers on these paths are removed, and are kept as placed
and from repair, together with the register's output net. This is needed
because the clock tree stage's placement estimate puts the forwarded clock
about 0.8 ns later at the fast corner than the routed extraction does, and
its hold repair would otherwise pad these paths again.

The chain is sized on the routed extraction of each corner, one corner a
session. The table gives the parts of the path of ``host_tx_data[0]`` on a
build with four cells (run R47). The slack without the delay is that of
the path with the driver and the chain taken out.

==================================  ============  ============
Part                                Fast, hold    Slow, setup
==================================  ============  ============
Slack without the delay             -0.74 ns      +4.62 ns
Driver, wire, first and last cell   0.75 ns       1.96 ns
Each further delay cell             0.24 ns       0.59 ns
==================================  ============  ============

A chain of n cells gives a hold slack of -0.74 + 0.75 + 0.24 (n - 2) ns at
the fast corner and a setup slack of 4.62 - 1.96 - 0.59 (n - 2) ns at the
slow corner. The two are equal at n = 5.1, so five cells centre the data in
the window. Four cells would leave 0.47 ns of hold and six 0.31 ns of setup.
The hold slack must clear the 0.06 ns margin of the hold pass after routing
(section 14.3), which five cells do by more than ten times.

The results on the final layout with five cells (run R48) are given below,
from ``make host-tx-report``, with release 2.1 (R43) beside them. Skew is the
spread of the eight data arrivals at their pins.

==============================  ==========  ==========  ==========
Figure                          Slow        Fast        2.1, slow
==============================  ==========  ==========  ==========
Worst setup slack               +0.838 ns   +3.057 ns   +0.554 ns
Worst hold slack                +2.038 ns   +0.637 ns   n/a
Skew, late arrivals             0.210 ns    0.095 ns    n/a
Hold repair cells on the paths  none        none        up to 7 a
                                                        bit
==============================  ==========  ==========  ==========

9 Power grid and IR drop
========================

9.1 Grid
--------

Core supply enters only through the 6 VDD and 6 VSS pads. The I/O cells'
abutted supply rails carry it along the die edges, and a core ring on
TopMetal1 and TopMetal2 is joined to them at every core supply pad. Inside
the core, TopMetal1 carries vertical straps and TopMetal2 horizontal straps,
and the Metal1 followpins are joined to TopMetal1 by stacked vias. The grid
starts with a 10 um ring and with VDD and VSS straps 4 um wide on a 75.6 um
pitch on both top metals.

Over each SRAM, TopMetal2 straps lie along the macro's ``VDD!`` band and its
``VDDARRAY!`` and ``VSS!`` band, found from the macro's pin shapes by query,
with stacked vias down to every Metal4 supply pin. No supply stripe runs on
Metal5, which carries only via landing pads, so that Metal5 over the
accumulator and coefficient macros stays free for the read-modify-write
paths. Signals use Metal1 to Metal5.

9.2 IR budget
-------------

The limit is 2% of 1.2 V, 24 mV per rail, at 1.25 times the power of the
``power_virus`` run. Static drop scales with current, so the drop at that
run's own power must be at most 24 / 1.25 = 19.2 mV (1.6%), which is the
figure that sign-off checks. The IR sources given to sign-off are each net's
six core supply pads, never the whole ring.

The budget below is a rough estimate, made before synthesis. It assumes
90 mW for the ``power_virus`` run (estimated at 70 to 90 mW), so 75 mA per
rail, 12.5 mA per pad and an average of 28 mA/mm2 over the core. It assumes a
10 um TopMetal2 ring (0.0145 ohm/sq), 4 um TopMetal1 straps (0.021 ohm/sq),
and a local power density in the multiplier cluster of three times the
average.

.. list-table:: IR budget (estimate)
   :header-rows: 1
   :widths: 26 50 12 12

   * - Part
     - Derivation
     - Drop
     - at 1.25 x
   * - Core ring
     - half of a pad's 12.5 mA runs each way along the ring and falls to
       zero over 540 um, so 6.25 mA x 540 um x 1.45 mohm/um / 2
     - 2.5 mV
     - 3.1 mV
   * - TopMetal1 straps
     - J p H\ :sup:`2` R\ :sub:`sq` / (8 w) at the middle of a strap fed
       from both rings under a uniform load, 0.93 mV at 75.6 um pitch,
       times 3 in the cluster
     - 2.8 mV
     - 3.5 mV
   * - Followpins and via stacks
     - 8 uA per stack through about 21 ohm, and the Metal1 rail between
       straps, times 3 in the cluster
     - 0.6 mV
     - 0.8 mV
   * - Total at the hot spot
     -
     - 5.9 mV
     - 7.4 mV

The drop of the straps grows with their pitch over their width. Of the
19.2 mV, 16.1 mV remain for the straps once ring and vias are counted, which
allows a pitch of up to about 110 times the strap width, about 430 um for
4 um straps. The starting pitch of 75.6 um leaves a factor of more than five
for the error of the power estimate and of the hot-spot density. The
estimate assumed that every TopMetal1 strap reaches the ring, which the
SRAM rows prevent (section 9.3).

9.3 Hot spots
-------------

Sign-off takes the static drop over the loop window of ``power_virus``,
from the first rise of ``dac_frame`` to its last change, which the
testbench prints. The configuration phase before the loop is left out.

The SRAM rows fill both long core edges from end to end, and the core
grid's TopMetal1 straps stop at every SRAM, so the logic band between the
rows was fed only from its ends and the centre channel along TopMetal2. On
the layout of run R12 the drop over the loop window peaked at the lower edge
of the logic band, over the accumulator SRAMs, at 8.97 mV on VDD and 10.84
mV on VSS. The power density there is 0.8 to 1.6 times the average of the
standard cells, so the grid's shape and not the local density made the hot
spot.

A TopMetal1 strap therefore runs over every second supply pin column of
each SRAM, from the net's ring side or strap below the SRAM to the one
above, joined by TopVia2 to each strap of its own net that it crosses.
Centred on a Metal4 supply pin of its own net, it clears the other net's
via stacks, and it needs no via below TopMetal1, so it takes no Metal2 to
Metal5 track. No stripe was added on Metal5. The north row's 1P SRAMs have
2.81 um supply pins, narrower than the 4 um strap, and get none. The straps
lie above every routing layer, so the final stage lays them on the routed
database, and the placement, clock tree and routes are those that the
floorplan's grid gave.

The maps below show both rails of the release 2.0 layout without and with
these straps, on one scale in mV, with the SRAM outlines, the supply pads
and the worst point, at the 150 MHz grade's power. The layout without them
is the same database with the straps and their TopVia2 arrays left out
(``make ir-no-straps``, run R35). Runs R14 to R16 record the diagnosis and
the cost on release 1.0.

.. figure:: ir_before.png
   :width: 100%

   Static drop of the release 2.0 layout without the SRAM straps, at
   6.666 ns (run R35).

.. figure:: ir_after.png
   :width: 100%

   Static drop of the release 2.0 layout with the straps, at 6.666 ns, from
   the sign-off run R37.

The figures before and after the straps, on release 1.0 and on release 2.0
at each grade, are listed below. Each is the sign-off command's, for the
power-virus run over the loop window, at that run's own power, against
the limit of 1.6% of section 9.2.

===================  ==========  ==========  ==========  ==========  ==========
Figure               1.0 before  1.0 after   2.0 before  2.0 after   2.0 after
                     (R12)       (R16)       150 (R35)   150 (R37)   137 (R37)
===================  ==========  ==========  ==========  ==========  ==========
Power over the loop  112.24 mW   112.25 mW   114.20 mW   114.21 mW   112.62 mW
Worst drop, VDD      8.97 mV     3.35 mV     9.44 mV     3.22 mV     3.14 mV
                     (0.75%)     (0.28%)     (0.79%)     (0.27%)     (0.26%)
Worst drop, VSS      10.84 mV    4.07 mV     11.24 mV    4.27 mV     4.13 mV
                     (0.90%)     (0.34%)     (0.94%)     (0.36%)     (0.34%)
===================  ==========  ==========  ==========  ==========  ==========

10 Scan
=======

The design has full scan in one chain from ``scan_in`` to ``scan_out``,
shifted at 20 MHz on ``scan_clk``. The rules are as follows:

* Every flip-flop is a scan flop and is on the chain, except the spare flops
  of section 12, which stay off it until a metal-only change adds one. The
  chain length is the count of the design's flip-flops, and a shift of N
  flops takes N x 50 ns.
* In ``test_mode`` every domain clock is ``scan_clk`` through its
  ``clock_mux``. The chain is stitched by location after a first placement,
  in three segments (host, ADC and core flops), with a lockup latch at each
  join because the three trees have different insertion delays.
* ``scan_in`` enters the chain through an input latch that is open while the
  first flop's clock is high. ``scan_in`` may change from a rising edge on,
  and the first flop takes the bit that the latch held from the falling edge
  before, so hold at the chain's input is met by half a shift cycle rather
  than by delay cells behind the pad. The latch adds no shift cycle.
* Every clock gate has its test enable on ``scan_en``, so it is transparent
  during shift.
* In ``test_mode`` each ``reset_sync`` drives its domain reset straight from
  ``rst_n``, and the soft-reset outputs of ``config_regs`` are masked. Data
  shifted through the synchronizer and control flops then never resets the
  chain. ``rst_n`` is held high during shift.
* ``host_tx_clk`` is held low in ``test_mode``.
* ``scan_out`` is driven by an AND gate (``pad_scan_out_gate``) of the
  chain's last flop and ``test_mode``, so the pad stays low in operation
  instead of following the last flop. The RTL ties the pad input low, and
  the stitching replaces the tie with the gate, because a gate written in
  the RTL would be folded into the tie without the testbench or the
  equivalence check noticing. The layout check fails when anything else
  drives the pad input.

The SRAMs are clocked during shift, and their enables come from flops of the
chain, so their contents are not kept across scan. The ``shift`` mode is
timed with ``scan_in`` arriving up to 20 ns after a rising edge of
``scan_clk`` and ``scan_out`` required 20 ns before the next one.

A test program must keep the following protocol, which the ``capture``
mode times:

1. ``test_mode`` is high and ``rst_n`` high from before the first shift to
   after the last one.
2. ``scan_en`` and the functional inputs change only while ``scan_clk`` is
   stopped low, at least 50 ns after the last rising edge and at least
   50 ns before the next one.
3. The chain is loaded with ``scan_en`` high, one bit per ``scan_clk``
   cycle at up to 20 MHz.
4. ``scan_en`` is set low and one capture pulse of ``scan_clk`` is given,
   with the same 50 ns period and 50% duty cycle as in shift. Every domain
   captures on it through its clock mux.
5. ``scan_en`` is set high again and the chain is unloaded at ``scan_out``.

The ``capture`` constraints hold ``test_mode`` and ``rst_n`` and bound
``scan_en`` to one shift cycle from its pin with no hold check, so the data
and scan inputs of every flop are timed against the capture pulse. The
functional inputs are bounded in the same way, and the functional outputs
are bounded to one shift cycle. No test patterns are delivered.

11 Verification
===============

11.1 Testbench
--------------

The testbench is self-checking against the reference model, which implements
the arithmetic of section 3 of the interface description, and works through
the pins only. It follows the specification and the interface description,
not the RTL. Its runs are selected by ``+test=NAME`` and are listed below.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``sustained``
     - at least eight windows of realistic cantilever signals with the host
       link streaming. Checks every heater word and readback frame, and prints
       ``FIGURE window_cycles`` (mean core cycles between heater frames),
       ``FIGURE first_word_cycles`` and ``FIGURE last_word_cycles`` (largest
       over the run)
   * - ``power_virus``
     - the power workload of section 11.2, checked like ``sustained``
   * - ``reset_core``
     - core soft reset in mid-window and during a readback frame, with the
       ADC stream and READs running through it. A setpoint frame on the last
       host edge that the reset refuses, and round 0 of a window on the last
       ADC edge refused and on the first accepted. ``dac_clk`` rises on the
       edge given, and the readout does not change in the first window
   * - ``reset_core_handover``
     - eight core soft resets with core edge S from 5 core cycles before to
       11 after a readback handover, with windows on both banks. Every
       readback frame sent carries its own window's rows, and a frame that
       the reset loses takes its sequence number and flags to the next one
   * - ``reset_adc``
     - ADC soft reset in mid-window with the stream running on, and a frame
       on the last ADC edge that the capture ignores and on the first on which
       it locks
   * - ``reset_adc_frame``
     - eight ADC soft resets with core edge S from 60 ns before to 120 ns
       after the ADC edge of a frame, in rounds 2 to 13. The window on which
       the capture locks next is committed with its heater and readback
       frames and counted in ``WINDOWS``
   * - ``reset_host``
     - host link soft reset during a setpoint frame. Heater frames continue
       through it, a READ on the last host edge refused gets no response, and
       one on the first edge accepted is answered
   * - ``reset_host_phase``
     - eighteen host link soft resets with core edge S spread over its
       phases against ``host_rx_clk``, each cutting a readback frame or a
       response. ``host_tx_data`` changes only at rising edges of
       ``host_tx_clk``, and the bytes sent before each cut are correct
   * - ``reset_host_response``
     - host link soft resets after four READs of a parameter row with every
       bit set, with 0 to 23 idle bytes before the reset WRITE, until core
       edge S has fallen on each of the 14 bytes of a RESPONSE
   * - ``reset_chip``
     - ``rst_n`` in mid-traffic with the ADC stream running on, a frame and a
       packet on the last edges refused and on the first accepted. No heater
       frame leaves before ``loop_enable`` is set, tables are kept,
       integrators and setpoints read as zero. A third ``rst_n`` just after
       round 0, index 10 of a window, while the sample FIFO still holds that
       window's first pairs, leaves ``STATUS`` clear and ``WINDOWS`` counting
       only the windows after the next lock
   * - ``frame_error``
     - each kind of frame error, among them a mismatched frame at round 15,
       index 40. Integrators, heater frames and readback frames follow the
       model
   * - ``frame_error_outside``
     - a frame error at round 0, index 0 just after a committed window, with
       the loop on and with it off, and one after a core reset outside any
       window of the core. Each sets ``STATUS.discard`` after a clear
   * - ``overflow``
     - a core clock below its rate until the sample FIFO overflows, and a
       full command buffer. The next complete window is correct. The core
       clock is then stopped across a window start, so that round 0 arrives
       at a full FIFO and that window is lost
   * - ``tables``
     - the ID register read straight after reset, every table and register
       written and read back, writes to read-only targets, and table writes
       while the loop runs
   * - ``iq_readout``
     - I and Q of several cantilevers after a window with known phases
   * - ``saturation``
     - saturation of the deflection, the error, the integrator, the drive and
       the corrected word
   * - ``saturation_flag``
     - ``STATUS.saturated`` set by an integrator clamp, left clear by the
       flush slots' sums, and cleared by a write of 1. In three loop windows READs
       of integrator row 127 run from the end of the previous readback frame
       to the start of the loop's own, each window starting them 7 core
       cycles after the one before, so that a host READ loads the integrator
       operand of a flush slot at any core period
   * - ``host_framing``
     - bit-7 framing, abandoned and unknown packets, a setpoint frame dropped
       while the free bank is still offered, a host reset in mid-packet

Every READ of the ID register is compared in full with the value of the
interface description, section 7.1. A mismatch names each field that differs
(part number, base revision or metal revision), because the metal revision
bits are on tie cells that a metal-only change moves and are the likeliest
to be wrong in a netlist.

Each run takes the core period from ``+period_ns``, which the sign-off
command sets for its level, and derives every core-side time from it: the
heater word limits and loop schedule bounds of section 6.2, and the crossing
bound of one core period. Host and ADC events are placed in the window's own
time or on the loop's events, such as the start of a readback frame, and
never in nanoseconds tuned to one grade. ``make check-bench-periods`` runs
every run of the sign-off list at 6.666, 6.8, 7.0 and 7.299 ns with seeds 1
to 3, six at a time, and fails if any run fails. The sign-off limits hold the
mean window to 1,403 core cycles at 137 MHz and 1,537 at 150 MHz, and the
first and last word to the limits of section 6.2 over every run. The same runs are repeated on the
netlists. The project's own scripts add a scan shift simulation of the
routed netlist that flushes 0011 and random patterns through the chain, a
four-state simulation in which no control output is unknown after reset, the
core clock insertion and skew measurement, and the power comparison of
section 11.2.

11.2 Power-virus workload
-------------------------

The ``power_virus`` run gives the activity for the power and IR sign-off. It
drives both ADC ports with samples drawn independently and uniformly over the
full 14-bit range, so that every data bit toggles with probability one half
in every cycle, with no correlation between bits, ports, cantilevers or
successive samples. All loops are closed with ``loop_enable`` set, and the
gains and coefficients are chosen so that deflections, drives and corrected
words cover their full range without resting in saturation, because a
saturated value stops toggling. The host link streams in both directions,
with a random full-scale setpoint frame in every window and READ commands of
the tables and accumulators in the remaining time, paced to the responses,
so that neither direction idles.

The reference document *High-Level Power Modeling of CPLDs and FPGAs*
models power from the statistics of the input signals, in its section
High-Level Power Modeling (the parts on input subset signal transition
density and input subset signal spatial correlation). Power there is a
function of the signal probability, transition density and spatial
correlation of each group of inputs, and the document finds that it varies
strongly with the statistical distribution of the input data. The stimulus
above drives each of these towards the value that keeps the logic busiest
for data without a pattern. Realistic deflection signals are small and
slow, so the upper bits of each sample copy its sign and rarely toggle, while
uniform full-scale data gives every bit the same transition density of one
half. Uncorrelated samples also keep the multipliers and accumulators from
settling into repeated patterns, and the host reads keep the SRAMs busy in
the cycles that the loop leaves free.

The bound is shown by measurement, not assumed. The power of ``power_virus``
and of ``sustained`` is taken on the routed netlist with extracted
parasitics, and ``power_virus`` must draw more. ``check-power`` measures
both with the same analysis. On the layout of release 1.1 (R18)
``power_virus`` drew 120.35 mW against 115.33 mW over the loop window and
103.48 mW against 98.90 mW over the whole runs.

12 Spare cells and metal-only changes
=====================================

12.1 Spare clusters
-------------------

Spare cells let a later change be made in metal alone. They stand in 33
clusters of the same recipe on a regular grid over the logic band, 11
columns by 3 rows with cluster centres from (700, 610) um, 240 um apart in x
and 170 um in y. The outer columns lie beside the host link logic at the
west and east ends of the band, so that every register of the design is
within about 150 um of a cluster. Beside the setpoint buffer the band
reaches 325 um west of the first column, so the floorplan keeps cells out
of the strip from the core edge to 120 um short of that column
(``SPARE_WEST_REACH``). A cluster whose grid
point falls on a macro or its halo takes the nearest free pair of rows: the
one at (700, 780) um stands 76 um north of its point, above the setpoint
SRAM. The table gives the recipe of one cluster and the
count in the chip.

===========  =========================  ===========  =====  ===============================
Role         Cell                       Per cluster  Chip   Use in a change
===========  =========================  ===========  =====  ===============================
``flop``     ``sg13g2_sdfrbp_1``        2            66     register, joins the scan chain
``nand``     ``sg13g2_nand2_1``         1            33     logic
``nor``      ``sg13g2_nor2_1``          1            33     logic
``and``      ``sg13g2_and2_1``          1            33     logic
``or``       ``sg13g2_or2_1``           1            33     logic
``xor``      ``sg13g2_xor2_1``          1            33     logic
``mux``      ``sg13g2_mux2_1``          1            33     logic
``inv``      ``sg13g2_inv_1``           2            66     logic
``buf``      ``sg13g2_buf_1``           1            33     buffer
``delay``    ``sg13g2_dlygate4sd3_1``   1            33     hold fix
``diode``    ``sg13g2_antennanp``       1            33     antenna fix
``tie``      ``sg13g2_tielo``           4            132    holds the other cells' inputs
Total                                   17           561
===========  =========================  ===========  =====  ===============================

The 561 cells are 2.1% of the synthesized cell count. Each spare is named
``spare_<cluster>_<role><index>`` (for example ``spare_07_flop1``), with the
clusters numbered from 00 along the first grid row from west to east. The
flops lie side by side on the row below the cluster centre and the other
cells on the row above it. Every input, scan enable, scan input and reset
included, is held low by one of the cluster's own tie cells, at most eight
inputs on each because of the kit's fanout limit. Outputs and the diode are
left open. The cells are placed FIXED right after global placement, before
the scan chain is stitched, so no later stage moves them. All but the flops
are also set dont_touch, with their tie nets, so that no repair resizes,
buffers, merges or removes them. The flops stay open to the clock tree
builder, which moves their clock pins to its leaves; no repair has a reason
to touch a flop whose output is open. ``SPARE_CELLS = 0`` builds the same
design without them.

The spare flops' clock pins hang on the core clock tree. A register added in
metal needs a clock with the latency of its neighbours, and a metal-only
change cannot add a clock buffer, while a clock pin tied low would have to
be joined to a nearby leaf over a long wire, off balance and over the leaf's
fanout limit. The tree builder therefore gives the 66 spare flops leaves of
their own like any other register. Their data, scan and reset inputs are
held low, so they never change state, and the clock pins alone draw power.
A spare flop used in the host link or ADC domain has its clock pin moved to
a leaf of that domain in the same change.

The spare flops stay off the scan chain. The stitch, the placement's chain
report, the floorplan check and ``check-scan`` count them apart, so that the
design stays full scan and the chain length is that of the design's own
flops.

12.2 Metal revision bits
------------------------

Each of the four metal revision bits of the ID register (interface
description, section 7.1) is driven by one of a pair of tie cells, a tie-low
and a tie-high cell placed FIXED side by side. The bit's net runs from one
of them and the other's output is left open. Both cells are kept through
synthesis and set dont_touch before the floorplan's tie fanout repair, which
otherwise deletes and re-creates every tie cell near its loads. A bit is
flipped by cutting its Metal1 and Metal2 wire from the one cell's output and
joining it to the other's, a few microns away. Every metal-only change adds
one to the metal revision.

12.3 A metal-only change
------------------------

A metal-only change starts from the base's final database (the final stage's
DEF and database of the release's commit) and changes Metal1 to Metal5 and
Via1 to Via4 only. Nothing below Metal1 changes, no cell is added, moved or
resized, and the top metals with the supply grid stay as they are. It is
made in these steps:

1. The netlist change is written against the base netlist, using only
   spares, and the RTL changed to match.
2. The spare pins are joined to design nets and design pins moved to spare
   outputs by connection changes on the database. The routes of the touched
   nets are removed and those nets alone are routed again by incremental
   global and detailed routing. Repair, fill, tap and diode insertion are not
   run, because each adds or moves cells.
3. A spare flop joins the scan chain between two neighbouring chain flops:
   the first one's output goes to the spare's scan input, and the spare's
   output to the second one's scan input. Its scan enable and reset move
   from the tie cell to ``scan_en`` and to its domain's reset net. The
   chain report is then written again from the changed database, and the
   chain length given to ``check-scan`` grows by one.
4. An antenna fault on a new wire is fixed by a hop to a higher metal layer
   near the gate, which cuts the charge collected below, or by joining the
   net to the cluster's spare diode.
5. The metal revision is raised by one as in section 12.2.

The change is checked like the base: the equivalence check of the changed
netlist against the changed RTL, ``make signoff`` with the sign-off command
on the changed database, and ``check-spares`` with the used spares taken
out of its count. A comparison of the changed GDS with the base GDS must
find no difference on any layer below Metal1 and on the top metals.


12.4 Metal revision 1
---------------------

Release 1.2 is the first metal-only change of base revision 13. It adds the
sticky integrator saturation flag, ``STATUS.saturated`` (interface
description, section 7.2), and raises the metal revision to 1. The flag is
set by ``stage_valid[13] & ~slot2[7] & (v_full[32] != v_full[31])`` in the
PI unit, held in a flop on the ungated core clock with the reset of the
STATUS flops, and cleared by a write of 1 to bit 2. The change uses 11 of
the 561 spares, in two clusters. The flag and its set gates stand in cluster
26, 20 um from the integrator's clamp logic, and the clear and read-back
gates in cluster 17, 40 um from ``data_q[2]``. Only the flag's output and
the clear decode, which comes from registers, cross the 650 um between
them.

In the base netlist the clamp select of ``v_q`` is the AND of two nets, one
low on each rail's overflow (``_07613_`` for a positive and ``_07637_`` for
a negative sum past the rail), and no net carries ``v_full[31]`` itself.
``stage_valid[13]`` reaches the set gates inverted, through ``net2005``.
``_21553_`` is the register write decode and ``_05058_`` the STATUS address
decode, which together clear bits 0 and 1 in 1.1, and ``_05105_`` is bit 2 of
the register value before the read-back gate ``_26834_``. The table lists
every spare used, its function, the nets it joins (inputs, then output) and
the design pins moved to it.

==================  =====================  ===================================  ==============================
Spare               Function               Nets                                 Design pins moved
==================  =====================  ===================================  ==============================
``spare_26_nand0``  overflow               ``_07613_``, ``_07637_`` to          none
                                           ``eco_overflow``
``spare_26_or0``    idle cycle or flush    ``slot2[7]``, ``net2005`` to         none
                    slot                   ``eco_idle``
``spare_26_inv0``   cantilever step        ``eco_idle`` to ``eco_live``         none
``spare_26_and0``   set                    ``eco_overflow``, ``eco_live`` to    none
                                           ``eco_set``
``spare_26_nor0``   keep the flag          ``eco_saturated_n``, ``eco_clear``   none
                                           to ``eco_keep``
``spare_26_mux0``   next state, set wins   S ``eco_set``, A0 ``eco_keep``, A1   none
                                           ``eco_set`` to ``eco_next``
``spare_26_flop0``  ``STATUS.saturated``   D ``eco_next``, RESET_B ``net4882``  ``u_param.addr[3]`` SCD, from
                                           (reset of ``status_discard_q``),     ``addr[5]`` Q to
                                           SCE ``net6064``, SCD ``addr[5]``     ``eco_saturated``
                                           Q, to ``eco_saturated`` and
                                           ``eco_saturated_n``
``spare_17_nand0``  write of 1 to bit 2    ``_21553_``, ``data_q[2]`` to        none
                                           ``eco_write2_n``
``spare_17_inv0``   other address          ``_05058_`` to                       none
                                           ``eco_other_address``
``spare_17_nor0``   clear                  ``eco_write2_n``,                    none
                                           ``eco_other_address`` to
                                           ``eco_clear``
``spare_17_mux0``   read-back              S ``_05058_``, A0 ``_05105_``, A1    ``_26834_`` A2, from
                                           ``eco_saturated`` to                 ``_05105_`` to
                                           ``eco_status_bit2``                  ``eco_status_bit2``
==================  =====================  ===================================  ==============================

Metal revision bit 0 moves from ``g_bit[0].u_low`` to ``g_bit[0].u_high``.
Section 12.3 allows Metal1 and Metal2 for it; the router made the join in
Via1 and Metal2, and Metal1 came out unchanged (mask list, R25). The
tie-low cell's output takes the tie-high cell's former open net. The flag
joins the scan chain between ``u_param.addr[5]`` and ``u_param.addr[3]``,
two consecutive flops of the parameter table's address register on core
clock leaf ``clknet_leaf_70_clock_core_tap_3_net``. The flag's own leaf is
``clknet_leaf_18_clock_core_tap_3_net`` of the same tap. The joint lies inside
the core segment, away from its ends, the lockup latches, the synchronizers
and the host link, and the chain holds 4,729 flops. Every touched net stays within
the fanout limit of 8 (``net4882`` 6, ``net6064`` 7, ``_05058_`` 6).

The change was made by the ECO stage ``flow/eco_saturated.tcl`` of commit
9830edb on the final database of release 1.1, which make built again from
the base commit's scripts. The
script lifts the dont_touch mark of the used spares and their tie nets for
the edit and sets it again, moves the pins, removes the wires of the 32
nets whose pins changed (the cluster tie nets that lost a pin among them)
and routes them again on Metal2 to Metal5 by incremental global and
detailed routing. It runs no repair, tap, fill or diode insertion, and no
antenna fault was found. The router added 2,438 um of wire (R22, R25). The
set path has +1.210 ns of slack at the slow corner with the flow's
extraction (R22) and +0.952 ns with sign-off's (R25), so the condition is
not registered a cycle earlier. The touched paths at every corner in both
modes, before and after, are in the R25 record; none misses, and the worst
setup of the design moved by 0.2 ps (+0.405 to +0.404 ns).

The change taught the following about this flow.

* The placement's chain walk followed buffers and inverters only, and
  stopped at the first hold delay cell of the routed database. It now
  follows the delay cells too, so that the chain report can be written from
  the changed database.
* The spares and their tie nets are dont_touch, which the database refuses
  to edit. The mark must be lifted for the change and set again.
* The RTL's signals are not all nets of the netlist. The set condition was
  built from the two overflow nets of the clamp select, found by tracing
  the fan-in of ``v_q``, and its function rests on the equivalence check.
* Rerouting the 32 nets took under a second and the whole stage under a
  minute, against the 6 to 12 minutes that a detailed route of the whole
  block takes. The sign-off of the change, with its own synthesis, views
  and checks, still takes as long as that of the base: ``make signoff``
  of both levels took 1 h 28 min from a clean checkout (R25).
* The tie-low cell of the revision bit, left with its output on no net,
  counts as a removed cell in the frozen check. A cell that a change frees
  keeps a net.
* The set path reads 0.26 ns less slack with the sign-off extraction than
  with the flow's, so a change's paths are judged with sign-off's.

The picture shows the GDS of metal revision 1 from run R25 (byte for byte
the picture of R22), drawn by
``scripts/gds_picture.py`` at commit 9830edb, with the spare
clusters in red and the 11 used spares in blue, in cluster 26 above the
centre and cluster 17 to its right.

.. image:: biwa_cac_m1_layout.png
   :width: 100%

12.5 Base revision E
--------------------

Base revision E is a new set of all layers. The saturation flag of section
12.4 is part of its RTL (``status_saturated_q`` in ``config_regs``, set by
``evt_saturate`` from the PI unit with the condition of section 12.4), so it
is synthesized, placed and stitched like every other flip-flop. The metal
revision returns to 0 on the tie pairs, and the base revision reads 0xE, so
ID reads 0x00B1CAE0. The 33 spare clusters keep the recipe and grid of
section 12.1, and all 561 spares are free again. The chain holds 4,729
flip-flops, the 4,728 of release 1.1 and the flag.

12.6 Base revision F
--------------------

Base revision F is the next set of all layers, for release 3.0. Its RTL
adds the clock gates of the demodulation lanes and the parameter table
(sections 4.4 and 4.5), every output becomes the 16 mA pad, and the scan
stitching holds ``scan_out`` low outside test mode (section 10). The base
revision reads 0xF and the metal revision 0, so ID reads 0x00B1CAF0. The
spare clusters, the chain's 4,729 flip-flops and both speed grades stay as
in base revision E. Section 15 gives the power that these changes recover.

12.7 Base revision 0
--------------------

Base revision 0 is the next set of all layers, for release 3.1. The
four-bit field counts mask sets modulo 16, so it follows F and ID reads
0x00B1CA00. Its RTL differs from base revision F in four places:

* every word with the discard flag sets ``STATUS.discard``, between windows
  as well (section 4.3);
* a round 0, index 0 pair that cuts a window flushes the lanes' phase row
  buffers as a window left early does (section 4.4);
* the sample FIFO holds 16 words instead of 8, with a third write-side stage
  on the read pointer (section 4.3);
* the ADC and host domains take the start of a soft reset through their
  reset synchronizers as they take its end, so that each domain enters reset
  on an edge of its own clock (section 3.3).

The chain holds 5,054 flip-flops, the 4,729 of base revision F and 325 in
the sample FIFO (eight words of 39 bits, one more bit in each of its four
pointer registers and two synchronizers, and the third stage). The spare
clusters, the pad ring, the die and both speed grades stay as in base
revision F.

12.8 Base revision 1
--------------------

Base revision 1 is the next set of all layers, for release 3.2, and ID reads
0x00B1CA10. Its RTL differs from base revision 0 in one respect. The words
of the sample FIFO, ``cmd_fifo`` and ``resp_fifo`` and the readback bank
select ``rb_bank`` have no reset (section 3.3). A soft reset therefore
changes no value that the host link or the ADC capture reads from the other
side while it still runs up to its edge *A* + 1. The chain, the spare
clusters, the pad ring, the die and both speed grades stay as in base
revision 0.

13 The 150 MHz speed grade
==========================

Base revision E is sold in two speed grades from one die, 137 MHz (7.299 ns)
and 150 MHz (6.666 ns). Release 2.0 builds one layout for the faster period,
and both grades sign off that same database and GDS, the first as
``biwa_cac`` and the second as ``biwa_cac_150``, whose limits differ only in
the core and DAC periods and the window goal of 1,537 core cycles. The
latency limits stay 24 and 540 core cycles at both grades, so the loop is
3.60 us long at 150 MHz against 3.94 us at 137 MHz.

13.1 Period budget
------------------

The grade is set by the SRAM reads. At the slow corner the SRAMs' Liberty
gives a clock-to-output of 4.96 ns (256x16) to 5.57 ns (256x32 and 256x48)
over its slew and load range, about 5.35 ns at an ordinary point. The table
builds up the time that a read needs before its capture flop.

=========================================  =========
Part                                       Time (ns)
=========================================  =========
Clock-to-output at an ordinary point       5.35
Late derate, 5% of it                      0.27
Setup of the capturing scan flop           0.31
Setup uncertainty                          0.22
Total before wire, clock skew and derate   6.15
=========================================  =========

At 7.299 ns a read keeps 1.15 ns for wire and clock skew, and at 6.666 ns
about 0.5 ns. Every SRAM read is captured by a flop with no logic in front
of it (``integ_q``, ``read_a_*``, ``read_b_*``), so the grade is met by
keeping those flops at the macro pins and the clock skew between them
small. At 160 MHz a read would keep about 0.1 ns, less than the clock skew
alone, which is why the faster grade is 150 MHz.

13.2 Timing of the 137 MHz layout at 6.666 ns
---------------------------------------------

Run R30 timed base revision E's 137 MHz layout at 6.666 ns with the
sign-off command. Only setup in ``func`` at the slow corner failed, on 5 of
9,993 endpoints, with a worst slack of -0.269 ns, all on the register
read-back from the address register (``target_q``) through the read
multiplexer to the response word (``data_q``). The table groups the setup
endpoints of ``func`` at the slow corner within 1.5 ns of failing, on that
layout and on the layout of release 2.0 (``make gap-paths``, sign-off's
extraction).

==================================  =================  =================
Group (worst setup, ns)             137 MHz layout     2.0 layout
                                    (R30)              (R34, R37)
==================================  =================  =================
Register read-back                  -0.269             +0.195
Other core paths                    +0.034             +0.760
Accumulators, MACs and multipliers  +0.111             +0.403
SRAM read into its capture flop     +0.198             +0.221
Integrator add and saturate         +0.503             +1.103
Reset recovery                      +0.816             +1.370
Host and ADC paths                  +0.881             +0.861
``scan_out`` bound in ``func``      +1.206             over 1.5
DAC port                            6.4                6.4
==================================  =================  =================

13.3 The layout of release 2.0
------------------------------

The flow's core period is 6.666 ns from synthesis to the GDS, and nothing
else in the design changed for the faster grade. The RTL is that of base
revision E, no pipeline stage was added, so the testbench runs with no
stage declared, and the outline of base revision E is kept (core 3,166.08 x
793.8 um, die 3,917 x 1,544 um), because synthesis at 6.666 ns gives 26,713
cells and asks for a core 1 um wider, whose die would leave the area goal
with 600 um2. Routed utilization is 57.0%.

Before relying on its repair, the flow was made to time its layout as
sign-off does (R34). It read its nominal extraction at every corner, where
sign-off scales each capacitance by 1.12 at the slow corner and 0.88 at the
fast one, and its own extraction counts the metal of cell pins and of the
pads, which sign-off leaves out. On the first 2.0 layout this made the
flow's final report read the register read-back 0.34 ns better than
sign-off and the ADC inputs 0.7 ns worse. The final stage now extracts
each corner as sign-off does, and the repair after routing extracts with
the slow corner's capacitance, so the flow's final report equals sign-off
in every group of section 13.2. The repair's own view is still up to
0.10 ns pessimistic on register paths, which costs margin only. The plan's
fixes by group were not needed: the flow's repair at 6.666 ns closes every
group with the RTL unchanged.

13.4 Figures of both grades
---------------------------

The table gives the sign-off figures of both grades on the layout of
release 2.0 (run R37, reproduced by R38). Setup and outputs are at the slow
corner, hold at the fast one.

==========================================  ===============  ===============
Figure                                      137 MHz          150 MHz
==========================================  ===============  ===============
Core period                                 7.299 ns         6.666 ns
``dac_clk``                                 34.25 MHz        37.5 MHz
Setup, ``func``                             +0.829 ns        +0.196 ns
Hold, ``func`` and ``shift``                +0.106 ns        +0.106 ns
Forwarded host outputs                      +0.861 ns        +0.861 ns
Core clock insertion delay                  2.082 ns         2.082 ns
Core clock skew                             0.451 ns         0.451 ns
Static IR drop, VDD                         0.26%            0.27%
Static IR drop, VSS                         0.34%            0.36%
EM, worst grid wire or via, of its limit    0.253            0.265
Power, sign-off command                     112.62 mW        114.21 mW
Power, ``check-power``, ``power_virus``     113.67 mW        115.01 mW
Power, ``check-power``, ``sustained``       108.95 mW        110.32 mW
Window spacing                              1,403 cycles     1,536 cycles
==========================================  ===============  ===============

Both power figures are for the ``power_virus`` run over its loop window
(62.1 to 164.5 us of the run, from the first to the last heater frame), at
the typical corner with extracted parasitics. The sign-off command's figure
comes from its own gate-level run of the workload, and its IR drop is at
that power, against 1.6% (section 9.2). ``check-power`` simulates the same run and the
``sustained`` one on the project's simulator, and the virus draws 1.043
times the sustained run's power over the loop window, and 1.045 times over
the whole runs, at both grades. The two tools' figures of the same run
differ by about 1 mW, which R41 traced to the two simulators' random data
(0.82 mW) and to the standard-cell Liberty that each reads (0.22 mW). The faster clock adds idle
cycles, not work, since the loop's work is fixed by the ADC rate and the
window of 10.24 us, so power rises by 1.2 to 1.4%. About half of it is the
output pads driving their 10 pF board loads. The IR maps of the layout with
and without the TopMetal1 straps across the SRAMs are in section 9.3.

13.5 Latency
------------

The testbench measures the heater latencies at the core edge, in whole core
cycles (section 6.2). The table gives its limits with no stage declared and
the figures measured at both grades (R37).

================================  =====  =======  =======
Latency, core cycles              Limit  137 MHz  150 MHz
================================  =====  =======  =======
First heater word, core edge      15     14       14
Last heater word, core edge       523    522      522
================================  =====  =======  =======

At the pins the ``dac_clk`` pad delay adds about 0.55 cycles at 137 MHz and
0.60 at 150 MHz, within the limits of 24 and 540 cycles.

13.6 Board
----------

At 150 MHz the board gives a 150 MHz ``core_clk`` with the same share of the
0.22 ns uncertainty, and the DAC is clocked at 37.5 MHz by ``dac_clk``. The
chip still changes ``dac_data`` and ``dac_frame`` only in the core cycle
after a rising edge of ``dac_clk`` and keeps the 12 ns output budget, so the
DAC sees 8.0 ns of the three-cycle window less that budget, against 9.9 ns
at 137 MHz. The ADC, the host link and the window of 10.24 us do not change.
The same die serves both grades, and the grade is set by the board's clock
alone. The views give constraints and Liberty models of each grade
(integration notes, section 8).

14 Release 2.1
==============

Release 2.1 keeps the function, pins, outline, pad ring, SRAMs, spare
clusters and both grades of release 2.0, and changes the layout in three
ways. The scan capture cycle is timed as a third mode, the three clock trees
are brought together behind their clock muxes in test mode, and hold is
repaired after routing on each corner's own extraction. The global route
stage also no longer puts an antenna diode on a tied SRAM input, which had
made the router's repair add a second tie cell to each of 1,977 of them.

14.1 Hold repair by stage
-------------------------

Hold is repaired at three stages, each on its own parasitics and with its
own margin, as listed below.

=========================  =============================  ==========
Stage                      Parasitics                     Margin
=========================  =============================  ==========
Clock tree                 placement estimate             0.10 ns
Global route               global route estimate          0.10 ns
After detailed route       OpenRCX at each corner,        0.06 ns
                           scaled as sign-off scales it
=========================  =============================  ==========

The router's own repair after detailed routing mends setup and the slew
and load limits on one model, the slow corner's capacitance, and repairs
no hold. On 2.0 that repair padded every end that met hold narrowly and
added 601 hold cells, of which 520 were needed by no mode (R40). The hold
pass that follows it reads every scene of ``func``, ``shift`` and
``capture`` at the slow and fast corners with its own corner's extraction,
sets the test-mode offset of section 8 again, and adds cells only at ends
under its margin before the new cells are routed.

14.2 Test-mode offset
---------------------

The table gives the mean arrival of each tree's clock pins from the
``scan_clk`` port at the slow corner, on release 2.0 (R40) and on the 2.1
layout (R42), with the buffers put on each mux's ``scan_clk`` input. The
host mux drives the receive and transmit registers alike.

===========  =====  ===========  ===========  =====================
Tree         Sinks  2.0 (ns)     2.1 (ns)     Buffers, tree + route
===========  =====  ===========  ===========  =====================
core         3,816  3.23         3.16         0 + 0
ADC          415    2.64         3.24         4 + 0
host, rx     506    2.79         3.11         1 + 2
host, tx     76     2.83         3.14         (on the host mux)
===========  =====  ===========  ===========  =====================

The trees' means now lie within 0.13 ns of each other, against 0.59 ns
on 2.0, and the hold cells that only the test modes need fell from 55 to
1 (R42). The lockup latches between the chain's segments stay where they are.
The trees' means agree, but single clock pins of two trees still lie up to
0.73 ns apart at the slow corner, and a latch costs no shift cycle.

14.3 Hold margin
----------------

The margin of the pass after routing covers what the flow cannot see of
sign-off's hold at each corner. The flow's pass reads the same extraction
as sign-off, so its remaining difference is what the routing of its own
cells and the timers' small differences leave. R42 measured it as the
pass's worst hold against the sign-off command's on the same layout. The
kit's fast SRAM views are characterized at -55 C, while the fast corner
is at -40 C. Their hold constraints are bounded by taking them as linear
between the fast view (1.32 V, -55 C) and the typical one (1.20 V, 25 C)
at 15/80 of the way. This overstates the step, since it adds the lower
voltage's slowing to the temperature's. The largest bound is 0.056 ns, on
the address pins (0.642 ns at -55 C against 0.927 ns at 25 C), and
0.051 ns on the write data of the single-port macros. The SRAMs' output
delays grow by the same step, which helps hold, and are not counted.

=================================  ==========  ==========
Part of the margin                 Fast        Slow
=================================  ==========  ==========
Flow against sign-off, ``func``    0.000 ns    0.001 ns
Flow against sign-off, test modes  0.004 ns    0.001 ns
SRAM views' temperature            0.056 ns    none
Sum                                0.060 ns    0.001 ns
=================================  ==========  ==========

The pass takes one margin for every scene, so it keeps the larger sum,
0.06 ns. At the slow corner the SRAM write-data hold of 1.04 ns (256x32
two-port macro) is met by the earlier stages' cells with 0.185 ns left.

14.4 Flow against sign-off
--------------------------

The table sets the flow's final report (R42) beside the sign-off command's
timing of the same layout (R42), at 6.666 ns, in ns. The flow times the
slow and fast corners only. The release run R43 built the same layout,
its final DEF equal to R42's, and its sign-off figures are these.

=============================  ===========  ===============  ===========  ===============
Mode and check                 Flow, slow   Sign-off, slow   Flow, fast   Sign-off, fast
=============================  ===========  ===============  ===========  ===============
``func`` setup, registers      +0.342       +0.356           n/a          +3.542
``func`` setup, host outputs   +0.553       +0.553           +2.947       +2.947
``func`` hold                  +0.186       +0.185           +0.082       +0.082
``shift`` hold                 +0.186       +0.185           +0.082       +0.078
``capture`` hold               +0.186       +0.185           +0.082       +0.078
=============================  ===========  ===============  ===========  ===============

14.5 Repair cells
-----------------

Every cell that the repairs and the clock offset add after synthesis is
counted by kind and stage (``make repair-buffers``). The table compares the
final layouts of 2.0 (R34) and 2.1 (R42).

=================================  =======  =======
Kind                               2.0      2.1
=================================  =======  =======
Hold                               1,782    1,053
Setup, buffers (rebuffer)          1,391    1,468
Setup, rebuilt logic (remap)       37       37
Fanout limit                       983      998
Slew limit                         1,131    1,130
Capacitance limit                  588      562
All repair cells                   5,912    5,248
Tie cells added at global route    1,977    0
Test-mode offset buffers           none     7
=================================  =======  =======

The hold cells fall because the router's repair after detailed routing no
longer pads ends that meet hold, and the test-mode offset removes most of
the cells that only the test modes needed. The fanout cells at global route
(about 320 on 2.1) are the router's own reserve under the kit's fanout
limit of 8 on global route parasitics, on nets of 7 and 8 loads with weak
drivers. No flow setting removes them, and raising the limit for that
stage alone would leave its enforcement to the last repair, so they stay.
R42 gives the split of the hold cells by end pin and mode.

14.6 Power breakdown
--------------------

The sign-off command's power of both grades is broken down by unit, SRAM,
clock network, pad interface and repair kind by ``make power-breakdown``,
with each row's power split into a part per core cycle and a part per
sample from the two clock rates (R41). The table uses the sign-off
command's figures, not the power check's. On release 2.1 at 137 MHz the
chip draws 112.21 mW, of which 16.66 mW is per core cycle (121.6 pJ a
cycle) and 95.55 mW per sample. The pads take 56.41 mW, 39.15 mW of it in
the host transmit pads, the two MAC lanes with their accumulator SRAMs
30.4 mW and the clock tree 9.1 mW. The SRAMs' apparent fall with the
faster clock comes from the timer's treatment of their enable conditions,
so their 19.8 mW is best read as per sample. No change was made for
power.

15 Release 3.0
==============

Release 3.0 is base revision F (section 12.6). It keeps the function, pins,
outline, pad ring order, SRAMs, spare clusters and both speed grades of
release 2.1, on one layout built for 6.666 ns, and removes the power that
the breakdown of 2.1 shows serves no function (R41). The chip sits beside
the cantilever array, so this power is heat next to the thermal sensors.

15.1 Changes and their derivation
---------------------------------

The table gives each change with the cause that R41 found and the saving
expected before layout. Every figure of the breakdown is the sign-off
command's over the ``power_virus`` loop window at the typical corner.

=========================  ==========================================  ===============
Change                     Cause and derivation                        Expected at
                                                                       137 / 150 MHz
=========================  ==========================================  ===============
16 mA output pads          The 30 mA pad's internal energy at 10 pF     11.5 / 11.8 mW
                           is 9.54 pJ on a rise and 39.61 pJ on a
                           fall, the 16 mA pad's 5.94 and 8.80 pJ,
                           about 17 pJ an edge less, on about 494 M
                           host and 170 M DAC edges a second
                           (integration notes, section 4.5)
``scan_out`` gate          The chain ends in an accumulator write       3.5 / 3.6 mW
                           register that toggles in ``func``, on a
                           10 pF pin
Lane clock gates           R41's 75.0 pJ a core cycle of the two        at most 2.8 /
                           lanes is the cost of an idle cycle           3.7 mW
Parameter table gates      Read data, address and fetch group           about 0.4 mW
                           registers load every cycle (4.0 pJ a
                           cycle in R41)
=========================  ==========================================  ===============

The targets are at most 97.0 mW at 137 MHz and 97.5 mW at 150 MHz for the
chip, and a bound on each change's own row of the breakdown at both grades:
the reset, test and scan pads under 0.1 mW, the host transmit pads at least
8 mW and the DAC pads at least 2.5 mW below 2.1, and the two lanes' energy
per core cycle at most 30 pJ. ``power_virus`` must still draw more than
``sustained``.

15.2 Measured power
-------------------

``make power-breakdown`` on the sign-off folders of the release run R51
gives the rows below, with release 2.1's (R43, broken down in R41). The
lanes' rows include their logic but not their SRAMs, whose enable
conditions make their modelled power fall as the clock rises.

=================================  ========  ========  ========  ========  ============
Row                                2.1,      3.0,      2.1,      3.0,      Bound
                                   137 MHz   137 MHz   150 MHz   150 MHz
=================================  ========  ========  ========  ========  ============
Chip                               112.21    93.56     113.79    93.57     97.0 / 97.5
Host transmit pads                 39.14     30.58     39.80     31.09     8 mW lower
DAC pads                           13.42     10.49     13.95     10.90     2.5 mW lower
Reset, test and scan pads          3.53      0.00      3.64      0.00      under 0.1
Lanes 0 and 1                      12.79     9.26      13.77     9.40      none
Lanes, energy a core cycle         75.0 pJ   11.4 pJ   same      same      at most 30 pJ
Parameter table                    0.80      0.54      0.85      0.55      none
Clock tree buffers                 9.13      9.12      9.63      9.36      none
Clock gates                        0.09      0.36      0.09      0.38      none
Host transmit delay cells          none      0.09      none      0.09      none
=================================  ========  ========  ========  ========  ============

All rows are in mW unless stated. The pads save 8.56 and 8.71 mW on the
host link and 2.93 and 3.04 mW on the DAC, close to the estimate, and
``scan_out`` no longer toggles. The lanes save 3.54 and 4.36 mW, more than
the ceiling of section 15.1, because the gates also stop the registers that
load only on some busy cycles (read data, addresses, the phase buffer)
and not only the idle ones. The clock network draws about what it drew
before: the tree's part per core cycle fell from 38.6 to 18.9 pJ, but the
trees below the 35 new gates added buffers and wire (section 15.4). The
power check gives ``power_virus`` 93.31 mW against 89.01 mW for
``sustained`` at 137 MHz and 93.22 against 88.88 mW at 150 MHz.

15.3 ``scan_out`` gate
----------------------

The RTL ties the ``scan_out`` pad input low, and the scan stitching joins
the chain end to it, so a gate written in the RTL would be folded into the
tie or cut off by the stitching. The stitching therefore puts an AND gate
(``pad_scan_out_gate``) between the chain's last flip-flop and the pad,
with the core side of the ``test_mode`` pad on its other input, and keeps
it from repair. The layout check finds that gate on the pad input with
both inputs traced, and its fault run removes the gate from a copy of the
final DEF and must fail (``check-layout-fault``). In ``func`` the pin is
held low by case analysis, so the bound that 2.1 put on it timed no path
and was removed.

15.4 Clock tree
---------------

Each new gate drives a tree of its own below it, which the clock tree stage
builds before the core tree, so the gate sits at the root of its subtree
and the whole subtree stops with it. The table compares the core tree of
2.1 (R50, same Liberty) and 3.0 (R51) at the slow corner, from
``check-clock``.

=================================  ==========  ==========
Figure                             2.1         3.0
=================================  ==========  ==========
Clock gates on the core tree       9           44
Buffers and inverters              713         849
Routed clock wire                  95.5 mm     113.6 mm
Insertion delay, latest sink       2.006 ns    2.110 ns
Skew, registers and SRAMs          0.390 ns    0.367 ns
=================================  ==========  ==========

Both stay within the limits of 3.5 ns and 0.6 ns.

15.5 Timing and repair cells
----------------------------

Both grades sign off ``func``, ``shift`` and ``capture`` at every corner on
the one layout (R51). The worst ``func`` setup at the slow corner is
+0.381 ns at 137 MHz, on ``host_tx_data[5]``, and +0.121 ns at 150 MHz on
a core path (2.1: +0.989 and +0.356 ns). Hold is +0.116 ns at the slow
corner and +0.073 ns at the fast corner in every mode (2.1: +0.185 and
+0.078 ns). The host transmit outputs, with their designed delay
(section 8), meet setup by 0.381 to 0.643 ns at the slow corner and hold by
0.776 to 0.888 ns at the fast corner, with 0.262 and 0.118 ns of skew
between the bits. The five cells, sized on R48's layout to centre the
data, leave it about 0.2 ns late of centre on the release layout, where
four cells would centre it by the same derivation. This was not rebuilt.

The table counts the cells that the repairs add after synthesis
(``make repair-buffers``), against 2.1 (R42).

=================================  =======  =======
Kind                               2.1      3.0
=================================  =======  =======
Hold                               1,053    976
Setup, buffers (rebuffer)          1,468    1,272
Setup, rebuilt logic (remap)       37       33
Fanout limit                       998      924
Slew limit                         1,130    1,161
Capacitance limit                  562      666
Wire length limit                  0        3
All repair cells                   5,248    5,035
Host transmit delay (designed)     none     48
Test-mode offset buffers           7        10
=================================  =======  =======

No repair cell stands on the host transmit paths, whose delay is designed.
The hold cells on scan inputs that the clock tree stage adds on placement
estimates (162 on 2.1, needed by no mode) were not worked on in this
release, and the hold split was not rerun on 3.0.
