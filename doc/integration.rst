=============================
Ezhou-HIST integration notes
=============================

Ezhou-HIST is a complete die with its own 79-pad ring, seal ring and fill. You
connect it to a coincidence processor on the west edge, a readout receiver on
the east edge, an SPI master and the core clock on the north edge, and JTAG
and test mode on the south edge. These notes give what the board must provide.
The behaviour at the pins and the register map are in the Ezhou-HIST
interface, and the die's sizes and power figures in the Ezhou-HIST
specification.


Pad map
=======

.. list-table::
   :header-rows: 1
   :widths: 10 40 22 28

   * - Edge
     - Signal pads
     - Supply pads
     - Fixed positions
   * - West
     - ``ev_data[26:0]``, ``ev_valid``, ``ev_clk``, ``ev_afull``
     - VDD, VSS, IOVDD, IOVSS, one each
     - ``ev_clk`` in the middle of the edge, ``ev_afull`` beside it
   * - East
     - ``ro_data[15:0]``, ``ro_valid``, ``ro_ready``, ``ro_clk``
     - VDD, VSS, IOVDD, IOVSS, one each
     - ``ro_clk`` in the middle of the edge
   * - North
     - ``clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
     - ``clk`` about 395 um west of the edge's centre, above a gap of the north strip
   * - South
     - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``,
       ``jtag_trst_n``, ``test_mode``
     - VDD, VSS, IOVDD, IOVSS, one each
     - none

The order of the other pads along each edge is given in the pad map that is
delivered with the GDS.


Clocks
======

The die has no PLL. Each clock pad drives its tree directly, so the tree's
insertion delay is part of the port budgets below.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - Pin
     - Dir
     - Frequency
     - Source and use
   * - ``clk``
     - in
     - 90 MHz
     - Board oscillator. Clocks the core and the SRAMs and oversamples SPI.
   * - ``ev_clk``
     - in
     - 50 MHz
     - The coincidence processor's clock, asynchronous to ``clk``. The event
       port is timed against it.
   * - ``ro_clk``
     - out
     - 45 MHz
     - ``clk`` divided by two and forwarded with the readout data. The
       receiver samples on its rising edge. It runs whenever ``clk`` runs and
       the core is out of reset.
   * - ``jtag_tck``
     - in
     - up to 10 MHz
     - JTAG controller. Reaches only the TAP.
   * - ``spi_sclk``
     - in
     - up to 10 MHz
     - SPI master. Not a clock inside the chip, since it is oversampled on
       ``clk``.

In scan test, ``clk`` and ``ev_clk`` shift at 25 MHz.


Board timing
============

Every figure is taken at the chip's pins against the rising edge of the named
clock at its own pin. Inputs are assumed driven by a strong driver with a sharp
edge (modelled as ``sg13g2_buf_8``), and each output drives 5 pF at most.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - ``ev_data``, ``ev_valid``
     - ``ev_clk``
     - Arrive 13.0 ns after the edge
     - Change no earlier than 2.0 ns after the edge
   * - ``ev_afull``
     - ``ev_clk``
     - Valid 13.0 ns before the next edge, so 7 ns after the edge
     - Changes no earlier than the edge
   * - ``ro_data``, ``ro_valid``
     - ``ro_clk``
     - Valid 10.0 ns before the next edge
     - Change no earlier than the edge
   * - ``ro_ready``
     - ``ro_clk``
     - Arrives 10.0 ns after the edge
     - Changes no earlier than the edge

The event figures are 65% of the event period. They follow from the
processor's 12 ns clock-to-out, its sampling window and 1 ns of board flight,
so keep the event bus and ``ev_clk`` within that flight. Route ``ro_clk`` with
``ro_data`` and ``ro_valid`` at matched lengths, because the readout budget
assumes that clock and data see the same flight time. The SPI timing is given
in the Ezhou-HIST interface, section SPI.


Event sender
============

The processor offers one event per ``ev_clk`` cycle with ``ev_valid`` high and
must watch ``ev_afull``. When ``ev_afull`` is high at a rising edge, the port
still takes the events sampled at that edge and at the next three edges. The
processor must offer no further event until ``ev_afull`` is low again. A
sender with two register stages between its ``ev_afull`` input and its
``ev_valid`` output meets this with room to spare. Events offered after the
tail while the port is closed are ignored and counted in ``CNT_PORT_DROP``,
and events offered while the FIFO is full set ``STATUS.OVERFLOW``.

``ev_afull`` is high from reset until the chip has cleared its banks and you
start a frame, and again whenever a frame ends. Hold ``ev_valid`` low while
the processor has nothing to send.

Up to four parts can share one event bus and split the sinogram by view
range, each with its own ``VIEW`` window. Give each part its own ``ev_afull``
line and stop the bus when any of them is high. Each part keeps its own tail,
so stopping on the first high ``ev_afull`` is safe for all of them.


Readout receiver
================

The receiver samples ``ro_data`` and ``ro_valid`` on the rising edge of
``ro_clk`` and answers with ``ro_ready``. It can hold ``ro_ready`` low for as
long as it needs, and the chip holds the counter until it is taken. A readout
sends ``(RO_LAST + 1) * 4 * NUM_BANKS`` counters in ascending bin order, each a
16-bit two's-complement value. ``ro_valid`` may fall between counters.


SPI bus
=======

The SPI port is a mode 0 slave at up to 10 MHz. ``spi_miso`` sits on a
tri-state pad and is driven only while ``spi_cs_n`` is low, so up to four parts
can share ``spi_sclk``, ``spi_mosi`` and ``spi_miso`` with one ``spi_cs_n``
each. The chip releases ``spi_miso`` a few ``clk`` cycles after its
``spi_cs_n`` rises. Leave at least 45 ns between raising one part's
``spi_cs_n`` and lowering another's, and put a weak pull resistor on
``spi_miso`` so that the line has a defined level when no part drives it.
While ``rst_n`` is low the chip ignores SPI and releases ``spi_miso``.


JTAG
====

The TAP is an IEEE 1149.1 TAP with IDCODE, BYPASS and an MBIST register, on
``jtag_tck`` at up to 10 MHz. ``jtag_tdo`` is a tri-state output that changes
on the falling edge of ``jtag_tck`` and is driven only in Shift-IR and
Shift-DR, so the parts can be chained and a pull-up on the TDO line is
advisable. ``jtag_trst_n`` resets the TAP alone and does not start or stop BIST.
If no JTAG controller is fitted, tie ``jtag_trst_n`` and ``jtag_tck`` low.


Test mode and scan
==================

``test_mode`` has no on-chip pull. Tie it to VSS on the board, and drive it
only from a tester. With ``test_mode`` high, ``ev_valid`` becomes the scan
enable, ``ev_data[15:0]`` the 16 scan inputs and ``ro_data[15:0]`` the 16 scan
outputs, and every reset synchronizer is bypassed so that ``rst_n`` acts
directly. Hold ``rst_n`` high while you shift. Chain 0 shifts on ``jtag_tck``,
chains 13 and 14 on ``ev_clk`` and the others on ``clk``, at up to 25 MHz.
The levels to hold are given in the Ezhou-HIST interface, section Test mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Clock
     - Flip-flops
   * - 0
     - ``ev_data[0]``
     - ``ro_data[0]``
     - ``jtag_tck``
     - 87
   * - 1 to 12, 15
     - ``ev_data[b]``
     - ``ro_data[b]``
     - ``clk``
     - 326 or 327
   * - 13, 14
     - ``ev_data[b]``
     - ``ro_data[b]``
     - ``ev_clk``
     - 262

The flow stitches the chains by location, so the order of the flip-flops on
each chain comes from the flow's chain report (``reports/scan_chains.txt`` in
the build folder), which the scan shift simulation reads. A chain starts with
its falling-edge flip-flops, so shift patterns must allow for them.


Memory BIST
===========

BIST runs March C- on all ten macros at once with ``test_mode`` low. You can
start it over SPI (``CTRL`` = 0x10, see Running a frame) or over JTAG: load the
MBIST instruction, then shift the 18-bit MBIST data register with its start
bit set. Poll the same register until its done bit (bit 3) or its refused bit
(bit 5) is set. With the done bit set, bits 17:8 hold one fail flag per bank
and bit 4 the any-bank flag of the run that your start asked for, the same
results as ``BIST_RESULT``. With the refused bit set, nothing started, and you
can start again once ``RUN`` is 0 and no operation or automatic clear runs. The register layout is in the Ezhou-HIST interface, section
JTAG. A run takes 40,960 core cycles of March accesses (ten a word in each of two
data backgrounds), about 0.46 ms at 90 MHz, and destroys the bank contents.


Power pads and IR
=================

The core is fed by 5 VDD and 5 VSS pads at 1.2 V nominal, the pad ring by 4
IOVDD and 4 IOVSS pads at the pads' 3.3 V, with at least one of each on every
edge. Connect every supply pad, since the IR budget assumes all five core
pairs.

The die's static IR budget is 2% (24 mV) per rail at 1.25 times the heavier of
its two loads, which is the all-macro BIST run. That budget covers the die's
grid only. Drop in the package and on the board comes on top of it and is
part of the board's own supply budget. The load figures are in the Ezhou-HIST
specification, section Power and IR.


Running a frame
===============

Each step is an SPI access unless stated.

1. Release ``rst_n`` with ``clk`` running, and wait until ``STATUS.CLEAR_BUSY``
   is 0. The banks then read zero.
2. To test the memories, write ``CTRL`` = 0x10 (``BIST``), wait until
   ``STATUS.PENDING``, ``BIST_BUSY`` and ``CLEAR_BUSY`` are all 0, check that
   ``BIST_DONE`` is 1, and read ``BIST_RESULT``.
3. Write ``XTAL``, ``FOLD``, ``VIEW``, ``TOF`` and ``RO_LAST``. The chip takes
   these writes only while no frame runs and the core is drained.
4. Write ``CTRL`` = 0x1 (``RUN``). The port opens, ``ev_afull`` falls and the
   processor starts sending.
5. To end the frame, write ``CTRL`` = 0x4 (``RUN`` cleared, ``READOUT``
   requested). The port closes after the sender's tail, the core drains and
   the readout starts by itself.
6. Take the counters from the readout port.
7. Wait until ``STATUS.READOUT_BUSY`` and ``STATUS.PENDING`` are 0. Read
   ``CNT_EVENTS``, ``CNT_DROPPED``, ``CNT_UPDATES``, ``CNT_PORT_DROP`` and
   ``STATUS``. ``REFUSED`` or ``OVERFLOW`` set means the frame had a fault.
   Clear them by writing 1 to them.
8. Write ``CTRL`` = 0x1 to start the next frame. This clears the three frame
   counters, so read them first.

From release 1.1 on, step 7 also reads ``STATUS.SATURATED``. It is 1 when an
update of the frame clamped a counter at +32767 or -32768, so the frame's
counts near that bin are not exact, even if the counter came off the limit
afterwards. Writing ``CTRL`` = 0x1 clears it with the frame counters.


Release 1.1
===========

Release 1.1 is a metal-only change of release 1.0, made on the spare cells
that release 1.0 placed. Pads, pins, outline, cell placement, clock tree and
the top metals are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID`` and JTAG IDCODE
     - 0x1E201001
     - 0x2E201001 (version field 2)
   * - ``STATUS`` bit 11
     - Reads 0
     - ``SATURATED``, W1C, reset 0 (Ezhou-HIST interface, section Saturation
       flag)

Software tells release 1.0 from release 1.1 by the version field of ``ID``
or of the IDCODE. The bench cases of the readout review (a second readout and BIST
during a long stall on the last word, an event in the last tail cycle to
every lane of every bank, and each reset during a send with ``ro_ready`` low)
pass on release 1.0's RTL, so release 1.0 has no erratum from them.

One difference from the interface text cannot be seen at the pins. In
releases 1.0 and 1.1 an event counted in exactly the core cycle in which a
``CTRL`` write raises ``RUN`` is lost from the new frame's counters, where the
interface counts it in the new frame. Since an SPI write has no fixed cycle
against the core, this looks at the pins like a rise one cycle later.

The change uses 62 of release 1.0's 590 spare cells and alters the masks of
Metal1 to Metal5 and Via1 to Via4. Active, poly, contact, the top metals and
their vias are as released, and so is the fill on those layers. The fill of
Metal1 to Metal5 is redone. The eleven new registers (the ten bank flags and
``STATUS.SATURATED``) stand on spare flip-flops, which are not scan flops, so
a scan test neither loads nor observes them. The 16 scan chains and their
lengths are those of release 1.0.

You build release 1.1 from its release commit ``0c63d36``, where ``make
signoff`` rebuilds release 1.0's database and the change, and ``make eco``
writes the change's database and GDS into ``build/eco`` (``7_eco.odb``,
``7_eco.gds``, ``7_eco.v``). At that commit ``make eco-views``, ``make
eco-pad-map``, ``make eco-ir-report`` and ``make eco-gls`` give its hand-off
views, pad map check, IR report and timed gate-level runs.


Release 2.0
===========

Release 2.0 is a new layout of every layer with release 1.1's function. Pads,
pin sides, pad map, outline, macro placement, clocks, modes and the register
map are those of release 1.1, and so are ``ID`` and the JTAG IDCODE
(0x2E201001). A 1.1 part and a 2.0 part therefore read the same ``ID`` and
IDCODE, and you tell them apart by the part's marking.

The scan chains are stitched again by placement, and the eleven flags of
``STATUS.SATURATED`` are scan flops on the 16 chains. Chain lengths and order
differ from release 1.1's, so scan patterns must come from the chain report of
the build that made the part (``build/ezhou_hist/reports/scan_chains.txt``),
never from another release's, and a tester that selects its patterns by
IDCODE must select them by marking instead.

One difference from release 1.1 lies inside the register block. An event,
drop or update counted in exactly the core cycle in which a ``CTRL`` write
raises ``RUN`` now counts in the new frame, as the interface states, where
release 1.1 lost it. Since an SPI write has no fixed cycle against the core,
the pins show no difference between the two.

Release 2.0's own figures at its pins differ a little from release 1.1's,
since every layer is laid out again. The readout outputs keep at least
0.180 ns of hold against ``ro_clk`` at the fast corner with the 5 pF load,
and every output keeps at least 0.623 ns of setup at the slow corner
(``ev_afull``, against 0.876 ns in release 1.1). The IR drop at 1.25 times
the BIST load, fed from the supply pads alone, is 15.40 mV on VDD and
13.91 mV on VSS against 24 mV. The kit's extra DRC rules found no marker in the design's own layout (914 recommended-rule markers inside the kit's bond pad and I/O cells, where a bond pad meets its cell, are the kit's). The hand-off views of a 2.0
part come from its own build (``make views``), whose readout arcs and
timing models differ from release 1.1's.


Hand-off views
==============

You build every view from the finished database with ``make views``, which
writes into ``build/ezhou_hist/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ezhou_hist.gds``
     - The finished layout with seal ring and fill, as sign-off checked it
   * - ``ezhou_hist.lef``
     - Die abstract with one pin on each signal and supply bond pad (TopMetal2)
   * - ``ezhou_hist_slow_1p08V_125C.lib``, ``..._typ_1p20V_25C.lib``, ``..._fast_1p32V_m40C.lib``
     - Timing models, each written with its corner alone and without the
       board's driver cell
   * - ``ezhou_hist.v``, ``ezhou_hist_physical.v``
     - The scan-inserted netlist, without and with the physical-only cells
   * - ``ezhou_hist_slow_1p08V_125C.spef``, ``..._typ_1p20V_25C.spef``, ``..._fast_1p32V_m40C.spef``
     - The kit's extraction (OpenRCX), with the capacitance scaled to each
       corner as sign-off scales it
   * - ``ezhou_hist_func.sdc``, ``..._shift.sdc``, ``..._bist.sdc``
     - The mode constraints as applied to the final netlist, with propagated
       clocks

``make check-views`` reads each view back and compares the timing of the SDC
and SPEF with sign-off's figures. ``make pad-map`` writes the pad map
(Ezhou-HIST pad map) from the same database, and ``make ir-report`` the IR
report at 1.25 times the BIST load.

The readout port runs on ``clk`` divided by two inside the die, so in the
timing models its pins are related to ``clk``. Every arc counts from a rising
edge of ``clk`` at its pin. ``ro_clk`` rises at every second rising edge of
``clk`` and falls at the edges between, and ``ro_data`` and ``ro_valid``
change only at the edges at which ``ro_clk`` rises. The delay and transition
tables of the outputs run over the load, as those of the other outputs do.

.. list-table::
   :header-rows: 1

   * - Pin
     - Arc from ``clk``
     - Meaning
   * - ``ro_clk``
     - ``rising_edge``
     - Rise of ``ro_clk`` after the edge (``cell_rise``), and its fall
       after the next edge (``cell_fall``)
   * - ``ro_data``, ``ro_valid``
     - ``rising_edge``
     - Change after the edge at which ``ro_clk`` rises
   * - ``ro_ready``
     - ``setup_rising``, ``hold_rising``
     - Required before and after the edge at which ``ro_clk`` rises

To find the skew that the receiver sees, look up a data output's delay and
the ``cell_rise`` of ``ro_clk`` at your loads and take their difference. Both
count from the same edge of ``clk``, so the path to ``clk`` drops out, and
the data changes that long after the rise of ``ro_clk`` that launched it.
The receiver samples on the next rise, 22.222 ns later, so the data's setup
there is 22.222 ns less the skew, and its hold is the skew itself. Take
setup from the slow model and hold from the fast one. The arcs hold each
pin's latest arrival at the model's corner without on-chip variation, as the
model's other arcs do, and sign-off times the port with 5% OCV on top. Each
model also carries two arcs of ``ro_clk`` related to itself, which the
Liberty reader drops with a warning. The models delivered with release 1.0
were written before these arcs were added and have none.


Known limitations
=================

Release 1.0 (commit ``e8f8584``) is signed off: every sign-off check passed,
among them timing in every mode and corner with extracted parasitics, slew,
capacitance and antennas, DRC of the kit's main rules, LVS and static IR
drop. These limitations remain:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - What it means for you
   * - The ``ro_clk`` divider register
     - Clocked 1.418 ns ahead of the core clock's mean at the slow corner,
       listed as a register clocked apart for pin timing
     - In shift, ``ro_clk`` leaves earlier than the other scan outputs. Its
       port budget holds with that lead.
   * - The kit's extra DRC rules
     - Not run on the final GDS
     - Recommended-rule markers inside the platform's bond pads were found
       on a trial GDS (Pad.kR and Pad.d1R).
   * - Timing models
     - Readout arcs from ``clk`` without on-chip variation
     - Keep a margin for OCV on the readout skew, or time the port from the
       netlist, SPEF and SDC, as sign-off does.

The IR drop at 1.25 times the BIST load, fed from the supply pads alone, is
15.9 mV on VDD and 14.3 mV on VSS against 24 mV. The readout outputs keep at
least 0.188 ns of hold against ``ro_clk`` at the fast corner, at the chip's
pins with the 5 pF load, and every output keeps at least 0.876 ns of setup
at the slow corner.
