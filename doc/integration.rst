==========================
biwa-cac integration notes
==========================

biwa-cac is delivered as a complete chip with its pad ring, seal ring and
fill, in IHP SG13G2. It keeps the footprint and pinout of the part it
replaces on the probe head. The hand-off views are the GDS, LEF, Liberty,
netlist, SPEF and SDC that the Makefile builds. The specification gives the
design and the interface description gives everything seen at the pins. These
notes collect what the board and the host software need.

1 Supplies and pads
===================

The supplies are listed below.

=============  ========  =====================  ==========================
Supply         Nominal   Range at the corners   Pads
=============  ========  =====================  ==========================
VDD, VSS       1.2 V     1.08 to 1.32 V         6 + 6, south and north
IOVDD, IOVSS   3.3 V     3.0 to 3.6 V           3 + 3, north
=============  ========  =====================  ==========================

Core supply enters only through the six VDD and six VSS pads, and the IR
budget assumes that all twelve are bonded. The I/O supply feeds the pad
drivers only. The die is about 4.0 mm by 1.56 mm, an estimate until
synthesis gives the cell area. Pads are 80 um wide with 70 um bond pads. The
ADC ports are on the south edge, the DAC port, clock, reset and test pins on
the north edge, the host input on the west edge and the host output on the
east edge.

Every output drives 10 pF through a 30 mA I/O cell, and every input takes
3.3 V CMOS levels.

2 Clocks
========

The chip takes three clocks and returns two. The table below gives their
relationships.

=================  =========  =============================================
Clock              Rate       Relationship
=================  =========  =============================================
``core_clk``       137 MHz    free-running, from the board
``adc_clk``        100 MHz    from the ADCs, forwarded with their data
``host_rx_clk``    100 MHz    from the host, forwarded with its data
``dac_clk``        34.25 MHz  ``core_clk`` / 4, high 2 and low 2 core cycles
``host_tx_clk``    100 MHz    ``host_rx_clk`` returned through the chip
=================  =========  =============================================

The three input clocks are asynchronous to each other, and no phase between
them is assumed. ``core_clk`` must run at its full rate. A slower core clock
stretches the heater latency and can overflow the sample FIFO, which
discards windows. ``host_rx_clk`` must run continuously at its rate while
the loop runs, because the readback frames rely on it to leave a bank before
the core writes it again. All three clocks must run while ``rst_n`` is
released, because each domain's reset is released on its own clock.

3 Reset and bring-up
====================

3.1 Reset
---------

``rst_n`` is asynchronous and active low, and resets the whole chip except
the table contents. After it rises, the host link accepts a packet whose first
byte arrives on the third ``host_rx_clk`` edge or later, and the ADC capture
locks on the first frame from the third ``adc_clk`` edge on. The tables are
undefined after power-up.

3.2 Bring-up sequence
---------------------

The host brings the loop up in this order:

1. Hold ``rst_n`` low with all three clocks running, then release it.
2. Start the ADC stream. The capture locks on the first cycle with both
   frame inputs high.
3. Read register ``ID`` (0x00B1CAC0) to check the link.
4. Load the parameter table (rows 0 to 127) and the coefficient table (rows
   0 to 255) with WRITE packets, and read them back. A dropped command is
   reported only in readback frames, which are not sent yet.
5. Send a setpoint frame.
6. Set ``CONTROL.loop_enable``. The loop takes the setpoint frame at the next
   round 15 (``LOOP_STATE.setpoint_valid`` is then set), and the first heater
   frame and readback frame follow at the end of that window.

From then on the host sends at most one setpoint frame per window, and reads
``STATUS`` to see discarded windows and underruns.

3.3 Soft resets and recovery
----------------------------

Each domain can be reset alone through ``CONTROL`` (bit 1 core, bit 2 ADC,
bit 3 host link). New traffic is accepted from 800 ns after the last byte of
the WRITE that caused the reset. Section 8 of the interface description
states what each reset clears.

After a core reset the loop resumes at the next complete window with zero
integrators and setpoint 0, until the host sends a new setpoint frame. To
keep the heaters idle across a core reset, clear ``loop_enable`` first and
set it again after the new setpoint frame. A host link reset does not stop
the heater frames.

3.4 Command pacing
------------------

Commands are executed in order. While a readback frame is being sent (7.71
us), responses wait, and READ commands behind them fill the response and
command buffers. The host should keep no more than four READs outstanding
without a response, so that no command is dropped.

4 DAC port
==========

The DAC samples ``dac_data`` and ``dac_frame`` on the rising edge of
``dac_clk``. The chip changes them only in the core cycle after that edge,
so they are stable for three core cycles (21.9 ns) before the next one. The
outputs are timed for a DAC that needs at most 12 ns of setup before the
``dac_clk`` edge at its pin, board skew included, and no hold time. Route
``dac_clk`` with the data and frame lines, with matched lengths.

``dac_data`` is a signed two's-complement word. A DAC with offset-binary
input needs bit 15 inverted. A heater frame is 128 words in consecutive DAC
cycles, once per window (10.24 us), with ``dac_frame`` high on word 0 only.
Between frames the data and frame lines are low, and while the core is in
reset ``dac_clk`` is low.

5 Host link
===========

The host launches ``host_rx_data`` on a rising edge of ``host_rx_clk``. At
the chip's pins the data must be valid no later than 4.5 ns after that edge
and must not change before it, and the chip samples it on the next rising
edge. The chip returns the same clock as ``host_tx_clk`` and launches
``host_tx_data`` on its rising edge, for a host receiver that samples on the
next rising edge and needs at most 5.0 ns of setup before it at the pin,
board skew included, and no hold time.

The phase of ``host_tx_clk`` against the host's own clock depends on the
chip's clock insertion delay and is not specified. The host must capture
``host_tx_data`` on ``host_tx_clk`` and cross into its own clock domain
itself. ``host_tx_clk`` stops whenever ``host_rx_clk`` stops, and is held low
in ``test_mode``. The chip sends idle bytes (0x00) when it has nothing to send.

6 Scan
======

In functional use ``test_mode``, ``scan_en`` and ``scan_clk`` are tied low on
the board. For scan test, ``test_mode`` and ``scan_en`` are set high,
``rst_n`` is held high, and the single chain is shifted from ``scan_in`` to
``scan_out`` on rising edges of ``scan_clk`` at up to 20 MHz. ``scan_in`` may
change up to 20 ns after a rising edge, and ``scan_out`` is valid from 20 ns
before the next one. The chain length is the flip-flop count of the netlist
delivered with the hand-off views.

Scan overwrites the SRAM contents. After any use of ``test_mode``, assert
``rst_n`` and load the tables again.

7 Sign-off status
=================

biwa-cac is signed off: run R12 rebuilt it from a clean checkout and the
sign-off command gave SIGNOFF PASS in both modes, with the project's own
checks passed. The figures below are measured on the routed, extracted
layout of R12 (see the README's table and the run records for the rest).

=====================================  =====================================
Figure                                 R12
=====================================  =====================================
Die area                               6.046 mm2
Core area                              2.513 mm2
Standard cell area, SRAM area          0.627 mm2, 0.796 mm2
Power, power_virus, typical corner     97.14 mW, 45.42 mW of it in the pads
Static IR drop, power_virus            8.39 mV on VDD, 10.14 mV on VSS
Core clock insertion delay             2.063 ns at the slow corner
Core clock skew                        0.411 ns at the slow corner
=====================================  =====================================

The DRC ran the kit's main rules and density rules; the kit's extra rules
were left out, as the sign-off command's release bar leaves them out for a
design of this size. What that leaves unchecked is listed in the README.
