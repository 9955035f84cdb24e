===========================================
biwa-cac interface and register description
===========================================

This document gives everything that is seen at the pins of biwa-cac: the
ports, the host packets and frames, the registers and tables, the heater DAC
frame, and the effect of every reset. It is written so that a testbench can
be built from it alone. Behaviour inside the chip is described in the
specification only as far as it shows at the pins.

All multi-bit values are two's complement unless stated. Bit 0 is the least
significant bit.

1 Ports
=======

Every port is the pad of one kit I/O cell. Inputs are sampled on the rising
edge of their clock. The table lists the 74 signal ports.

============================  ===  ====  ====  ===============================
Port                          Dir  Bits  Edge  Timed by
============================  ===  ====  ====  ===============================
``adc_clk``                   in   1     S     forwarded ADC clock, 100 MHz
``adc0_data``                 in   14    S     ``adc_clk``
``adc0_frame``                in   1     S     ``adc_clk``
``adc1_data``                 in   14    S     ``adc_clk``
``adc1_frame``                in   1     S     ``adc_clk``
``core_clk``                  in   1     N     core clock, 137 or 150 MHz
``rst_n``                     in   1     N     asynchronous, active low
``dac_clk``                   out  1     N     ``core_clk`` divided by 4
``dac_data``                  out  16    N     ``dac_clk``
``dac_frame``                 out  1     N     ``dac_clk``
``test_mode``                 in   1     N     static
``scan_en``                   in   1     N     static in each mode
``scan_clk``                  in   1     N     scan shift clock, 20 MHz
``scan_in``                   in   1     N     ``scan_clk``
``scan_out``                  out  1     N     ``scan_clk``
``host_rx_clk``               in   1     W     forwarded host clock, 100 MHz
``host_rx_data``              in   8     W     ``host_rx_clk``
``host_tx_clk``               out  1     E     ``host_rx_clk``, forwarded
``host_tx_data``              out  8     E     ``host_tx_clk``
============================  ===  ====  ====  ===============================

In functional operation ``test_mode`` and ``scan_en`` are held low and
``scan_clk`` may be left low. ``scan_out`` is held low whenever ``test_mode``
is low, from base revision F (release 3.0) on, and carries the scan chain
only in test mode.

1.1 Pin timing
--------------

The timing budgets at the pins are listed below. Data into the chip is
sampled on the rising edge of its clock, and data out of the chip is launched
on a rising edge and sampled by the receiver on the next rising edge of the
forwarded clock.

=================  ===============================================  ===========
Interface          Budget                                           Value
=================  ===============================================  ===========
ADC inputs         input delay after ``adc_clk`` at the pin         4.0 ns max
Host inputs        input delay after ``host_rx_clk`` at the pin     4.5 ns max
Host outputs       output delay before ``host_tx_clk`` at the pin   5.0 ns
DAC outputs        output delay before ``dac_clk`` at the pin       12.0 ns
Board load         every output                                     10 pF
=================  ===============================================  ===========

2 ADC capture
=============

Each ADC port delivers one 14-bit sample per ``adc_clk`` cycle. Port 0 scans
cantilevers 0 to 63 and port 1 cantilevers 64 to 127, both in index order,
so that one cycle carries a sample pair for index *i*: cantilever *i* on port
0 and cantilever 64 + *i* on port 1. ``adc0_frame`` and ``adc1_frame`` are
high together in the cycle of index 0 and low in the other 63 cycles. One
pass of 64 cycles is a round, and 16 rounds are a window (1,024 ADC cycles,
10.24 us).

The chip takes the window phase from the ADC stream. After the ADC capture
leaves reset, or after a frame error, it is unlocked and ignores samples. The
first cycle in which both frame inputs are high locks it, and that cycle is
index 0 of round 0 of a new window. From then on it counts index and round
itself.

A frame error is any of the following, checked in every locked cycle:

* one frame input high and the other low;
* both frame inputs high at an index other than 0;
* both frame inputs low at index 0.

A frame error discards the window in progress and unlocks the capture. The
pair of the failing cycle is not used. The next window starts at the next
cycle in which both frames are high, as after reset.

The pairs reach the core through a sample FIFO of 16 pairs. A pair that
arrives while the FIFO is full is lost, and the pairs already in it are kept.
This can only happen while the core clock runs slower than specified.

A window is also discarded when any of its pairs is lost: by a full sample
FIFO, by an ADC reset or by a core reset. A discarded window changes no
integrator, produces no heater frame and no readback frame, and its I and Q
accumulators are not made readable. Accumulation starts again at the next
round 0, index 0.

The core sets ``STATUS.discard`` when it receives a pair out of place or a
pair marked as following a loss, so the flag is set as soon as the stream
has brought that pair to the core. The pair that sets it is listed below for
each cause.

==============================  ==============================================
Cause                           Pair that sets ``STATUS.discard``
==============================  ==============================================
Frame error                     the pair of the failing cycle
Pair lost by a full FIFO        the next pair that enters the FIFO
ADC reset in a window           the first pair captured after the reset
Core reset                      the first pair that reaches the core after
                                the reset, unless it is round 0, index 0
==============================  ==============================================

A core reset whose first pair is round 0, index 0 discards the window that it
cut without setting the flag. This happens only when the reset ends just
before a window starts (section 8.1).

3 Signal processing
===================

This section defines the bit-exact arithmetic. The reference model in
``model/`` implements exactly these formulas. Below, ``x >>> n`` is an
arithmetic right shift (rounding towards minus infinity) and ``sat16``,
``sat32`` clamp to the signed 16-bit and 32-bit ranges.

3.1 Demodulation
----------------

For cantilever *c*, sample *x* (14 bits) of round *k* (0 to 15) is multiplied
by a reference pair from a quarter-wave table. The angle is 8 bits::

    a     = (phase[c] + 16 * k) mod 256
    T[i]  = round(2047 * sin(2 * pi * i / 256)),  i = 0 .. 64
    S(a)  = T[a mod 64]         for a / 64 = 0
            T[64 - a mod 64]    for a / 64 = 1
           -T[a mod 64]         for a / 64 = 2
           -T[64 - a mod 64]    for a / 64 = 3
    C(a)  = S((a + 64) mod 256)

    I[c]  = sum over k of x_k * C(a_k)
    Q[c]  = sum over k of x_k * S(a_k)

``round`` rounds half away from zero. The reference is 12 bits, each product
26 bits, and each sum fits in 30 bits. I and Q are stored as 32-bit values.

3.2 Z loop
----------

For each cantilever of a window that is not discarded, in array order, the PI
unit computes::

    d      = sat16((I[c] * gain[c]) >>> 16)
    e      = sat16(setpoint[c] - d)
    p      = (kp[c] * e) >>> 8
    v      = sat32(integ[c] + ki[c] * e)
    u      = sat16(p + (v >>> 16))

where ``integ[c]`` is the integrator from the last committed window (zero
until the first window has been committed after ``rst_n`` or a core reset),
``v`` is the new integrator, and ``u`` is the raw drive. ``gain``, ``kp`` and
``ki`` are signed 16-bit values from the parameter table. ``setpoint[c]``
comes from the setpoint bank in use (section 5.3), and is zero until the
first setpoint frame has been taken after ``rst_n`` or a core reset.

3.3 Crosstalk decoupling
------------------------

The corrected drive of cantilever *c* is a banded product over the raw drives
of its six nearest neighbours and itself::

    w[c] = sat16((sum over o = -3 .. 3 of coef[c][o] * u[c + o]) >>> 14)

with ``u[j] = 0`` for *j* < 0 and *j* > 127. Coefficients are signed 16-bit
values with 14 fractional bits, so 16384 is 1.0. The sum is exact.

3.4 Commit
----------

A window is committed when its last pair (round 15, index 63) is accumulated
and no discard has occurred in it. At commit, the new integrators ``v`` and
raw drives ``u`` become the state read by the next window, the heater port
sends the window's corrected drives ``w``, and the readback frame of the
window is handed to the host link. Nothing of an uncommitted window is used.

The loop runs for a window only if ``CONTROL.loop_enable`` is set when the
window's round 15 begins. A window for which the loop did not run is still
accumulated, and its I and Q become readable, but it changes no integrator and
sends no heater frame and no readback frame.

4 Heater DAC port
=================

``dac_clk`` is ``core_clk`` divided by 4: high for two core cycles and low for
two, so it runs at 34.25 MHz in the 137 MHz grade and 37.5 MHz in the 150 MHz
grade. The DAC samples ``dac_data`` and ``dac_frame`` on the rising edge of
``dac_clk``. The outputs change only in the core cycle after a rising edge of
``dac_clk``, so they are stable for three core cycles before the next one,
21.9 ns at 137 MHz and 20.0 ns at 150 MHz.

A heater frame is 128 words in consecutive DAC cycles: word *k* is ``w[k]``,
and ``dac_frame`` is high with word 0 only. Between frames ``dac_data`` and
``dac_frame`` are low. While the core is in reset, ``dac_clk`` is low.

A frame starts at the first rising edge of ``dac_clk`` for which the word can
be launched after the committed window's last pair has entered the core. The
latency is measured at the pins from the rising edge of ``adc_clk`` that
samples the window's last pair to the rising edge of ``dac_clk`` at which the
word is sampled.

=====================================  ===============  ===============  ===========
Figure                                 Design, 137 MHz  Design, 150 MHz  Limit
=====================================  ===============  ===============  ===========
First word (word 0)                    14.9             15.1             24
Last word (word 127)                   522.9            523.1            540
Mean spacing of heater frames          1,402.9          1,536.2          1,403 and
                                                                         1,537
=====================================  ===============  ===============  ===========

Every figure is in core cycles of the grade. The design columns are the
latency budget of base revision E in the specification, section 6.2, and the
limit column is the requirement at either grade (the mean spacing limit is
1,403 cycles at 137 MHz and 1,537 at 150 MHz). The testbench holds the chip
to the budget plus the pipeline stages that a design declares on the drive
path, at most 8, which keeps both latencies within their limits at the
pins. Release 2.0 adds no stage, and its testbench measures the first word
14 and the last word 522 core cycles after the last pair at the core edge,
at both grades (run R37).

If the heater port reads a word that the loop has not written yet, it sends
that row's old content and sets ``STATUS.underrun``. This does not happen at
the specified clock rates.

5 Host link
===========

The host link carries bytes in both directions, one byte per rising edge of
``host_rx_clk``. ``host_tx_clk`` is ``host_rx_clk`` forwarded, and
``host_tx_data`` is launched on its rising edge.

5.1 Byte framing
----------------

Bit 7 is set only in the first byte of a packet. Every other byte of a packet
carries 7 payload bits in bits 6 to 0. A byte with bit 7 clear outside a
packet is idle and ignored. A byte with bit 7 set inside a packet abandons the
packet and starts a new one. After any reset, the receiver ignores input
until the first byte with bit 7 set.

Wider values are sent least significant group first, in 7-bit groups. A
16-bit value takes 3 bytes (bits 6 to 0, 13 to 7, then 15 and 14 in bits 1
and 0). A 64-bit value takes 10 bytes (nine 7-bit groups, then bit 63 in bit
0). An 8-bit address takes 2 bytes (bits 6 to 0, then bit 7 in bit 0). Bits of
a byte above the value's width are sent as 0 and ignored on receipt.

5.2 Host to chip packets
------------------------

The receiver accepts the three packet types below. A first byte of any other
value starts a packet that is ignored up to the next byte with bit 7 set.

===========  =======  ==========================================  =======
Packet       Byte 0   Payload                                     Bytes
===========  =======  ==========================================  =======
SETPOINT     0x80     128 setpoints, cantilever 0 first, 3 each   385
WRITE        0x81     target (1), address (2), data (10)          14
READ         0x82     target (1), address (2)                     4
===========  =======  ==========================================  =======

The targets are listed below. The address is the row or register number.

======  ===========  ======  ============================================
Target  Name         Access  Rows
======  ===========  ======  ============================================
0       param        R/W     256 rows of 64 bits (section 6.1)
1       coef         R/W     256 rows of 64 bits (section 6.2)
2       integ        R       256 rows of 48 bits (section 6.3)
3       accum        R       128 rows of 64 bits (section 6.4)
4       registers    R/W     registers of section 7, 32 bits each
======  ===========  ======  ============================================

The target is a 7-bit value. A WRITE to any other target is ignored, and a
READ of one returns zero. A WRITE to a read-only target, or to an unused register, is ignored. A READ
of an unused register returns zero. A WRITE produces no response. A READ
produces one RESPONSE packet. Commands are executed in the order received.

5.3 Setpoint frames
-------------------

A SETPOINT packet of 385 bytes is a setpoint frame. The setpoint buffer has
two banks. The loop uses one bank for a whole window, and takes a new frame
only between windows, when round 15 of a window begins. A frame is received
into the bank that the loop is not using, and is offered to the loop when its
last byte has arrived.

When a frame starts while the free bank already holds a frame that the loop
has not yet taken, the whole new frame is dropped. The drop is reported in
the next readback frame (``flags`` bit 0). A frame that is abandoned by a
byte with bit 7 set, or cut by a host reset, is not offered.

5.4 Chip to host packets
------------------------

The transmitter sends the two packet types below, one after the other with no
gap, and idle bytes 0x00 when it has nothing to send. A packet is never
interrupted. When both are waiting, the readback frame goes first.

===========  =======  ==========================================  =======
Packet       Byte 0   Payload                                     Bytes
===========  =======  ==========================================  =======
READBACK     0x80     sequence (1), flags (1), 128 x (d, w)       771
RESPONSE     0x81     target (1), address (2), data (10)          14
===========  =======  ==========================================  =======

A READBACK frame is sent for each committed window for which the loop ran.
``sequence`` counts the readback frames modulo 128, from 0 after a host link
reset. ``flags`` bit 0 is set when a setpoint frame was dropped since the
previous readback frame, and bit 1 when a command was dropped because the
command buffer was full. The payload gives, for cantilever 0 first, the
deflection ``d`` and then the corrected drive ``w``, each as 3 bytes.

A readback frame takes 7.71 us. The chip writes a readback bank again no
earlier than about 2,310 core cycles (16.9 us at 137 MHz, 15.4 us at
150 MHz) after handing it to the host link, so a frame is
always sent from a bank that is not being rewritten while ``host_rx_clk`` runs
at its specified rate.

A RESPONSE packet carries the target and address of its READ and the data,
zero-extended to 64 bits.

The command buffer holds four commands and the response buffer four
responses. A command that arrives while the command buffer is full is dropped
and reported in the next readback frame's ``flags`` bit 1.

6 Tables
========

The tables are SRAMs and are kept by every reset. Their content after power
up is undefined, so the loop is held off by ``CONTROL.loop_enable`` until the
host has loaded them.

6.1 Parameter table
-------------------

Each 64-bit row holds four 16-bit slots, slot *s* in bits 16 *s* + 15 to
16 *s*. Rows 128 to 255 are storage with no function.

==========  ==================================================================
Rows        Content
==========  ==================================================================
0 to 31     phase: cantilever *c* in row c / 4, slot c mod 4, bits 7 to 0;
            bits 15 to 8 of the slot are unused
32 to 63    gain: cantilever *c* in row 32 + c / 4, slot c mod 4
64 to 127   kp and ki: cantilever *c* in row 64 + c / 2; for even *c* kp in
            slot 0 and ki in slot 1, for odd *c* kp in slot 2 and ki in slot 3
==========  ==================================================================

6.2 Coefficient table
---------------------

Cantilever *c* uses rows 2c and 2c + 1. Row 2c holds ``coef[c][-3]`` to
``coef[c][0]`` in slots 0 to 3, and row 2c + 1 holds ``coef[c][1]`` to
``coef[c][3]`` in slots 0 to 2. Slot 3 of the odd rows is unused.

6.3 Integrator table
--------------------

Row {b, c} (bank *b* in address bit 7, cantilever *c* in bits 6 to 0) holds
the integrator in bits 31 to 0 and the last raw drive in bits 47 to 32. The
loop reads bank ``LOOP_STATE.integ_bank`` and writes the other bank, which
becomes the one read at commit. Bits 63 to 48 of a response are zero. The
integrator table can't be written by the host. While
``LOOP_STATE.integ_valid`` is clear a READ returns zero, which is also what
the loop uses.

6.4 Accumulator readout
-----------------------

Row *c* (0 to 127) returns the I sum of cantilever *c* in bits 31 to 0 and
the Q sum in bits 63 to 32. Address bit 7 is ignored.

The readout has two banks. A window is accumulated into one bank while READs
are served from the other, and READs move to the window's bank once it has
been accumulated in full without a discard. Its last rows are written at
most 600 ns after its last pair is sampled. A discarded window leaves READs on
the bank in use, and the next window is accumulated over it.

``rst_n`` and a core reset serve READs from bank 1 and accumulate the first
window after them into bank 0. Until that window completes, a READ returns
what bank 1 held when the reset took effect: undefined data after power-up,
and otherwise the last window accumulated into bank 1, only in part if the
reset cut that window or came within 600 ns of its last pair. The window
being accumulated never changes what a READ returns.

6.5 Access outcomes
-------------------

A table row is read and written as a whole. Where a host access and the loop
meet on one row, the outcomes are as follows.

* A WRITE to a parameter or coefficient row: each read of that row by a
  window whose accumulation or loop is in progress when the WRITE executes
  returns either the old or the new row, and every window that starts after
  the WRITE uses the new row.
* A READ of the accumulator readout while the lanes accumulate: the lanes
  write the other bank, so the READ returns the completed window's values.
  If a window completes between the READ's arrival and its execution, the
  READ returns the newer window's values.
* A READ of the integrator table while the loop runs returns the row either
  before or after the loop's write to it.
* A setpoint frame that completes while the loop runs is taken at the next
  window; the loop never mixes two frames within one window.
* Host accesses never stall the loop and never delay a heater word.

7 Registers
===========

The registers are 32 bits wide and are reached through target 4. The table
lists the register addresses.

=======  ============  ======  ===========================================
Address  Name          Access  Content
=======  ============  ======  ===========================================
0        ID            R       0x00B1CA10 (section 7.1)
1        CONTROL       R/W     bit 0 ``loop_enable``; bit 1 core soft
                               reset; bit 2 ADC soft reset; bit 3 host
                               link soft reset
2        STATUS        R/W1C   bit 0 ``discard``; bit 1 ``underrun``;
                               bit 2 ``saturated`` (section 7.2)
3        WINDOWS       R       bits 15 to 0: committed windows, modulo
                               65,536
4        LOOP_STATE    R       bit 0 ``integ_bank``; bit 1
                               ``integ_valid``; bit 2 ``setpoint_valid``
=======  ============  ======  ===========================================

Bits not listed read as 0 and are ignored on write. ``loop_enable`` is
cleared by ``rst_n`` only. The soft reset bits are self-clearing and read
as 0. STATUS bits are sticky: they are set by the
event and cleared by writing 1, or by ``rst_n``, and the soft resets keep
them. An event in the same core cycle as a write of 1 to its bit leaves the
bit set. Section 2 gives the pair that
sets ``discard``. ``WINDOWS`` counts committed
windows whether or not the loop ran, and is cleared by ``rst_n`` and by a
core reset. ``integ_valid`` is set at the first commit of a window for which
the loop ran. ``setpoint_valid`` is set when the loop has taken a setpoint
frame. ``integ_bank`` is 0 after ``rst_n`` and after a core reset.

7.1 ID register
---------------

The ID register tells the part and its mask revision apart. The table gives
its fields and their values in releases 1.0, 1.1 and 1.2, in base revision
E (releases 2.0 and 2.1), in base revision F (release 3.0), in base
revision 0 (release 3.1) and in base revision 1 (release 3.2).

=======  ===============  ========  ========  ========  ========  ========  ========  ========  ==================================
Bits     Field            1.0       1.1       1.2       2.x       3.0       3.1       3.2       Changed by
=======  ===============  ========  ========  ========  ========  ========  ========  ========  ==================================
31 to 8  part number      0x00B1CA  0x00B1CA  0x00B1CA  0x00B1CA  0x00B1CA  0x00B1CA  0x00B1CA  never
7 to 4   base revision    0xC       0xD       0xD       0xE       0xF       0x0       0x1       every new mask set, by one, modulo 16
3 to 0   metal revision   0x0       0x0       0x1       0x0       0x0       0x0       0x0       every metal-only change of a base
=======  ===============  ========  ========  ========  ========  ========  ========  ========  ==================================

Release 1.0 had no fields and read 0x00B1CAC0, which decodes as base revision
12 and metal revision 0. Release 1.1 reads 0x00B1CAD0. Release 1.2 is the
first metal-only change of base revision 13 and reads 0x00B1CAD1. Base
revision E is a new set of all layers, so its metal revision starts again
at 0 and it reads 0x00B1CAE0. Base revision F is the next set of all
layers and reads 0x00B1CAF0. The four-bit field counts mask sets modulo 16,
so the set after F, base revision 0, reads 0x00B1CA00, and base revision 1
reads 0x00B1CA10. No part read base revision 0 or 1 before, since release
1.0 read 0xC, so the field still tells every part apart. Both speed grades (137 MHz and 150 MHz) of a
base revision read the same value. The part number and
base revision are constants of the logic. Each metal revision bit is driven
by one of a pair of tie cells placed side by side, so that a metal-only
change can set it (the specification, section 12.2).

7.2 Integrator saturation flag
------------------------------

``STATUS.saturated`` (bit 2) tells the host that the PI unit has clamped an
integrator since the bit was last cleared. Releases 1.0 and 1.1 have no such
flag: bit 2 reads as 0 and a write to it has no effect. Release 1.2 added it
by a metal-only change, and base revision E carries it as part of the logic.
In both the bit behaves as follows.

The PI unit forms the new integrator of cantilever *c* (section 3.2) in one
core cycle, the integrator step of *c*. The bit is set on the rising edge of
``core_clk`` that ends the integrator step of a cantilever whose sum
``integ[c] + ki[c] * e`` lies outside the range -2^31 to 2^31 - 1, so that
``sat32`` clamps it. Each of the 128 cantilevers of a window for which the
loop runs has exactly one integrator step, and no other cycle can set the bit.
A window for which the loop does not run sets nothing. A cantilever whose
step has passed when a discard stops the loop's window still sets the bit,
although the window is not committed. A sum that equals a rail exactly is
not a clamp.

A STATUS read returns the bit as it stands in the core cycle in which the
core executes the read. A write of 1 to bit 2 clears it in the cycle in which
the core executes the write, unless an integrator step sets it in the same
cycle, in which case the bit stays set. Writing 0 to bit 2 has no effect. A write
of 1 to bit 0 or 1 does not change bit 2, and a write of 1 to bit 2 does not
change bits 0 and 1. The bit is cleared by ``rst_n`` and kept by every soft reset.

Seen from the ports, the integrator steps of a window lie after the first
pair of the window's round 15 has been received and before the first byte of
the window's readback frame leaves on ``host_tx_data``. A STATUS read that
the host sends after it has received that readback frame therefore returns
1 if any cantilever of the window clamped, and a read whose response the host
has received before round 15 of the first clamping window began returns 0.

8 Resets
========

``rst_n`` resets the whole chip. Three soft resets, set through ``CONTROL``,
each reset one clock domain alone. The table states what each reset clears
and keeps.

==========  =====================================  ===============================
Reset       Clears                                 Keeps
==========  =====================================  ===============================
``rst_n``   everything below, all registers        tables
Core        sample position, accumulation,         registers, tables, host
            loop, heater port (``dac_clk`` low),   receiver and transmitter,
            integrator and setpoint validity,      ADC capture
            readout bank, ``WINDOWS``, setpoint
            and readback handover
ADC         capture lock, sample FIFO              everything else
Host link   receiver, transmitter, command and     loop, heater frames, setpoint
            response buffers, setpoint and         bank in use, registers, tables
            readback handover, ``sequence``
==========  =====================================  ===============================

The window in progress is discarded by a core or ADC reset. A core reset also
loses a setpoint frame that is being received, because both sides of a
handover are cleared while either side is in reset. A readback frame that is
already being sent is completed. A host link reset
doesn't stop the loop: heater frames continue with the setpoint bank in use,
and readback frames start again with the first window whose loop ends after
the reset has ended. A setpoint frame in progress at a host link reset is lost.

8.1 Reset timing
----------------

Every reset is released in each clock domain that it clears through a
two-stage synchronizer on that domain's clock. Edges below are rising edges
of the clock of the domain or port concerned.

A change that crosses from one clock to another, such as the end of a reset
or a command entering the core, is taken by the first edge of the receiving
clock after it. When that edge comes less than one core period (7.3 ns at
137 MHz, 6.7 ns at 150 MHz) after the change, the change may be taken by the next edge instead, because
the constraints bound each path between clocks only to one core period. Each
crossing on the way to a boundary can therefore move the boundary one edge
later. Counted from the earliest edge that can take the change, the last
refused edge below is always refused, and counted from the latest, the first
accepted edge is always accepted.

``rst_n`` is asserted in every domain as soon as it falls, and
``host_tx_data`` goes to 0x00 on the next rising edge of ``host_tx_clk``.
Edge 1 of each domain is the edge of its clock that takes the rise.

A soft reset is caused by the WRITE to ``CONTROL`` that sets its bit. Edge
*H* of ``host_rx_clk`` samples the WRITE's last byte, and the command enters
the command buffer on edge *H* + 2. ``core_clk`` edge *C* takes it into the
core. The soft reset is set on core edge *S* = *C* + 3 and held for 16 core
cycles, up to core edge *S* + 16. A WRITE that sets a soft reset bit while one
is held joins it, and the 16 cycles start again.

The core domain is in reset from just after core edge *S*. The ADC and host
domains take the start of the reset through their synchronizers as they take
its end. Edge *A* of each of these domains is the edge of its clock that
takes the start at core edge *S*. The domain still takes its edge *A* + 1
and is in reset from just after it, with the exceptions given below.

Edge 1 of the core domain is core edge *S* + 17, and edge 1 of the ADC and
host domains is the edge of their clock that takes the end of the reset at
core edge *S* + 16.

Each domain is held in reset up to and including its edge 2, and runs from
edge 3. At the ports this gives the boundaries listed below. A transfer
between the two edges given may be refused or accepted, and a port keeps
running through a reset that the table does not list for it.

============  ===========  ============================  ============================
Port          Reset        Last edge refused             First edge accepted
============  ===========  ============================  ============================
ADC input     ``rst_n``,   a frame on ``adc_clk`` edge   a frame on edge 3 locks the
              ADC          2 is ignored                  capture
ADC input     core         the pair sampled on the edge  the pair sampled on edge 1
                           before edge 1 is lost         reaches the core
Host receive  ``rst_n``,   a packet whose first byte     a packet whose first byte
              host link    is sampled on                 is sampled on edge 3 is
                           ``host_rx_clk`` edge 2 is     taken
                           ignored
Host receive  core         a setpoint frame whose first  a setpoint frame whose first
                           byte is sampled on edge 1     byte is sampled on edge 2
                           is ignored                    is taken
Host          ``rst_n``,   ``host_tx_data`` is 0x00 up   a packet byte can be
transmit      host link    to the byte launched on edge  launched on edge 3
                           2
Heater DAC    ``rst_n``,   ``dac_clk`` is low up to      ``dac_clk`` first rises on
              core         core edge 3                   core edge 4
============  ===========  ============================  ============================

WRITE and READ packets are taken all through a core reset, because the
receiver keeps running and only its setpoint side is reset. The setpoint
side decodes a byte one edge after the receiver has sampled it, so a core
reset refuses setpoint frames one edge less than a host link reset does.

From the assertion on, a domain in reset drops what it holds. A host link
reset cuts the packet being received and the packet being sent, and
``host_tx_data`` is 0x00 from the byte launched on host edge *A* + 2 on,
so that it changes only on rising edges of ``host_tx_clk``. It
loses the commands and responses in the buffers and the setpoint frame in
progress, whose writes before the reset go to the free bank only. A core
reset sends a readback frame whole if its first byte is launched on or before
host edge *A* + 1, and otherwise loses the frame with its handover. A core or
ADC reset loses the pairs in the sample FIFO. A core reset also cuts a heater
frame in progress.

After ``rst_n`` the first window is the one whose round 0 locks the capture.
After an ADC reset the capture locks on the first frame from edge 3 on, which
the stream may present without a gap. After a core reset the capture keeps
its lock, and the core takes the next round 0, index 0 that reaches it.

At the specified clock rates the latest soft reset boundary, edge 3 of the
host or ADC domain, comes at most 211 ns after edge *H* at 137 MHz and
197 ns at 150 MHz. The table derives it.

=====================================  =========  =========
Step (ns)                              137 MHz    150 MHz
=====================================  =========  =========
*H* to edge *H* + 2                    20.0       20.0
crossing into the core, at most        14.6       13.3
*C* to *S*, three core cycles          21.9       20.0
reset held, 16 core cycles             116.8      106.7
crossing out, at most                  17.3       16.7
edge 1 to edge 3                       20.0       20.0
total                                  210.6      196.7
=====================================  =========  =========

After ``rst_n`` edge 3 of the host and ADC domains comes at most 37.3 ns
after the rise at 137 MHz (36.7 ns at 150 MHz), and core edge 4 at most
36.5 ns after it (33.3 ns).

9 Scan
======

With ``test_mode`` high, every clock domain runs on ``scan_clk``, every
domain reset follows ``rst_n`` directly, the soft resets are masked, and
``host_tx_clk`` is held low. ``scan_out`` follows the last flip-flop of the
chain only while ``test_mode`` is high, and is held low otherwise.
With ``scan_en`` high as well, every flip-flop of the chip shifts from
``scan_in`` to ``scan_out`` on rising edges of ``scan_clk``, in one chain.
``rst_n`` is held high during shift. With ``scan_en`` low, ``dac_clk``
first rises on the second ``scan_clk`` edge after ``rst_n`` rises.
