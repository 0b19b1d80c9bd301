==========================
Ezhou-HIST interface
==========================

Ezhou-HIST histograms coincidence events from a PET coincidence processor into
a sinogram held in SRAM banks. Each event names two crystals, a time-of-flight
(TOF) bin and a prompt or delayed flag. The chip maps the event to a bin and
adds one to that bin's counter for a prompt event or subtracts one for a
delayed event. Between frames you read the sinogram out on the readout port,
which clears it as it goes. You configure the chip over SPI, and you can test
its memories with BIST, started from SPI or from the JTAG TAP.

The parameter ``NUM_BANKS`` sets the number of banks. It is 10 in the built
design and may also be 6 or 8, since it must be even. Each bank holds 8,192
bins, so the capacity is ``NUM_BANKS * 8192`` bins (81,920 at 10 banks). Sizes
that depend on the parameter are given as formulas of it. The pin timing that
the board must meet is in the Ezhou-HIST integration notes, section Board
timing.

This text describes release 2.1. Releases 1.1 and 2.0 differ in three points:
the event sampled at the edge at which the port opens is taken, the MBIST data
register has no ``REFUSED`` bit and acknowledges a start before the arbiter
decides on it, and the ``spi_miso`` pad is driven and released one ``clk``
period earlier. Release 1.0 differs from them as well in that its ID register
and JTAG IDCODE read 0x1E201001 and its STATUS bit 11 reads 0 and ignores
writes. The ID and IDCODE of releases 1.1 to 2.1 are the same.


Top-level ports
===============

Every port sits behind one pad of the IHP SG13G2 I/O library. The clock column
names the clock that samples an input or launches an output.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 22 10 40

   * - Port
     - Dir
     - Edge
     - Pad cell
     - Clock
     - Description
   * - ``ev_data[26:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``ev_clk``
     - Event word. Bits 15:0 are ``scan_in[15:0]`` in test mode.
   * - ``ev_valid``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - ``ev_clk``
     - An event is present. Scan enable in test mode.
   * - ``ev_clk``
     - in
     - west
     - ``sg13g2_IOPadIn``
     - none
     - Event clock, 50 MHz, asynchronous to ``clk``.
   * - ``ev_afull``
     - out
     - west
     - ``sg13g2_IOPadOut16mA``
     - ``ev_clk``
     - Almost full, launched by a register on the rising edge.
   * - ``ro_data[15:0]``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - ``ro_clk``
     - One bin counter per transfer. Carries ``scan_out[15:0]`` in test mode.
   * - ``ro_valid``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - ``ro_clk``
     - ``ro_data`` holds a counter.
   * - ``ro_ready``
     - in
     - east
     - ``sg13g2_IOPadIn``
     - ``ro_clk``
     - The receiver takes the counter.
   * - ``ro_clk``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
     - none
     - Readout clock, ``clk`` divided by 2 (45 MHz), forwarded with the data.
   * - ``clk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - none
     - Core clock, 90 MHz.
   * - ``rst_n``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - none
     - Chip reset, active low, asserted asynchronously.
   * - ``spi_sclk``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - ``clk``
     - SPI clock, mode 0, up to 10 MHz, oversampled on ``clk``.
   * - ``spi_cs_n``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - ``clk``
     - SPI chip select, active low, oversampled.
   * - ``spi_mosi``
     - in
     - north
     - ``sg13g2_IOPadIn``
     - ``clk``
     - SPI data in, oversampled.
   * - ``spi_miso``
     - out
     - north
     - ``sg13g2_IOPadTriOut4mA``
     - ``clk``
     - SPI data out. Driven only while ``spi_cs_n`` is low and the core is out
       of reset, released otherwise.
   * - ``jtag_tck``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - none
     - Test clock, up to 10 MHz.
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - ``tck``
     - Sampled on the rising edge of ``jtag_tck``.
   * - ``jtag_tdo``
     - out
     - south
     - ``sg13g2_IOPadTriOut4mA``
     - ``tck``
     - Changes on the falling edge of ``jtag_tck``. Driven only in Shift-IR and
       Shift-DR.
   * - ``jtag_trst_n``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - none
     - TAP reset, active low, asynchronous.
   * - ``test_mode``
     - in
     - south
     - ``sg13g2_IOPadIn``
     - none
     - Scan test mode. Hold it at 0 in functional use.

The ring also holds 18 supply pads: 5 VDD and 5 VSS for the core, and 4 IOVDD
and 4 IOVSS for the pads, with at least one of each per edge. With the 61
signal pads this makes 79 pads.


Event port
==========

Event word
----------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 26
     - ``PROMPT``
     - 1 for a prompt event, 0 for a delayed event.
   * - 25:22
     - ``TOF``
     - Time-of-flight bin, unsigned.
   * - 21:11
     - Crystal B
     - ``{ring[3:0], transaxial[6:0]}``
   * - 10:0
     - Crystal A
     - ``{ring[3:0], transaxial[6:0]}``

A crystal index covers up to 16 rings of 128 crystals.

Transfers and port states
-------------------------

Pad capture registers sample ``ev_data`` and ``ev_valid`` at every rising edge
of ``ev_clk``. An event is offered when ``ev_valid`` is 1 at that edge. What
happens to it depends on the port state, which is one of the following.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - State
     - When
     - An offered event
   * - OPEN
     - The core enables the port: ``CTRL.RUN`` is 1, no bank operation is
       pending or running, the automatic clear is over, ``CTRL.EV_RESET`` is
       0 and the event domain is out of reset.
     - is written to the event FIFO.
   * - TAIL
     - The four edges after the port leaves OPEN.
     - is written to the event FIFO.
   * - CLOSED
     - From the fifth edge after the port leaves OPEN until it opens again,
       and after any reset.
     - is ignored and counted in ``CNT_PORT_DROP``.

Each edge judges the event it samples by the state before that edge. Call k
the edge at which the port leaves OPEN. That edge launches ``ev_afull`` high,
so ``ev_afull`` is high at the pin from edge k+1. Events sampled up to edge k
are taken as OPEN, at edges k+1 to k+4 as TAIL, and from edge k+5 on they are
ignored. Seen from the pin, you may therefore send events at the first edge at
which ``ev_afull`` is high and at the three edges after it, and the port takes
them all. A port that has left OPEN always runs through its whole tail and
opens again at edge k+5 at the earliest. When it opens at edge j, edge j
launches ``ev_afull`` low (unless the FIFO is almost full), and the first event
it takes is the one sampled at edge j+1.

Almost full
-----------

``ev_afull`` is a register on ``ev_clk``. It is 1 when any of the following
holds:

* the event domain is in reset from ``rst_n``,
* ``CTRL.EV_RESET`` is 1,
* the port is not OPEN,
* the FIFO fill seen by the write side, counting the entry written at the same
  edge, is 8 or more of its 16 entries (``AFULL_LEVEL``).

The write side counts the fill as its write pointer less the synchronized read
pointer. While the core pops nothing, ``ev_afull`` is therefore launched high
at the same edge that writes the 8th entry. It falls a few ``ev_clk`` cycles
after the core has popped entries. While the port is OPEN and ``ev_afull`` is
high only because of the fill, the port still takes events. A sender that stops
within the four-edge tail cannot fill the FIFO. An event that finds all 16
entries full is dropped and sets ``STATUS.OVERFLOW``, which marks a fault of
the sender. Such an event is not counted in ``CNT_PORT_DROP``.

End of the tail
---------------

The core starts a readout, clear or BIST only after the event domain has
reported the end of the tail. That report (``tail_done``) rises at edge k+7 or
later, and only while the port is CLOSED. Because the pad capture register adds
one edge, an event sampled at edge k+4 moves the FIFO write pointer at edge
k+5, so ``tail_done`` rises at least two ``ev_clk`` edges after the last write
pointer update that the tail can cause. Both the write pointer and
``tail_done`` cross into ``clk`` through two-flop synchronizers, so the core
sees the last tail event in the FIFO before it sees the end of the tail. The
RTL asserts this order. ``tail_done`` falls when the port opens. After any
reset the port is CLOSED with ``tail_done`` at 1.


Bin mapping
===========

The addresser maps each event popped from the FIFO to a bin, or drops it. It
uses the configuration fields of the registers XTAL, FOLD, VIEW and TOF, which
cannot change while a frame runs (see `Registers`_). The scanner has 16 rings
of 128 crystals. Write ``h`` for ``SPAN_HALF``, so the span is
``S = 2h + 1``, and ``M`` for ``MAX_RING_DIFF``. The steps below are the
reference for the RTL, the model and the bench.

1. Remap both crystals.
   ``t = (t_raw + XTAL_ROT) mod 128`` and
   ``ring = RING_FLIP ? 15 - ring_raw : ring_raw``.
2. Drop the event if ``TOF < TOF_MIN`` or ``TOF > TOF_MAX`` (unsigned). With
   ``TOF_MIN > TOF_MAX`` every event is dropped.
3. Drop the event if ``t_A == t_B``, since it is not a line of response.
4. Order the pair by transaxial index. If ``t_A < t_B`` then
   ``(a, ra, b, rb) = (t_A, ring_A, t_B, ring_B)``, otherwise
   ``(a, ra, b, rb) = (t_B, ring_B, t_A, ring_A)``. Now ``a < b``.
5. Form view and radial bin from ``s = a + b`` (1 to 253) and ``d = b - a``
   (1 to 127).
   ``view = ((s + 64) mod 128) >> 1`` (0 to 63).
   ``r = d - 64`` if ``64 <= s < 192``, else ``r = 64 - d`` (-63 to 63).
   ``radial = r + 63`` (0 to 126, and 127 does not occur).
6. Form ``delta = rb - ra`` (signed, -15 to 15) and ``sigma = ra + rb``
   (0 to 30). Drop the event if ``|delta| > M``.
7. Fold the ring pair into segment and plane.
   ``m = floor((|delta| + h) / S)``.
   If ``m == 0`` then ``z = sigma`` and ``P = 0``.
   If ``m >= 1`` then ``z = sigma - (m*S - h)``,
   ``n_m = 31 - 2*(m*S - h)`` (planes in segment m),
   ``base(m) = 31 + 2*(m - 1)*(31 + 2h) - 2*S*m*(m - 1)``, and
   ``P = base(m)`` for ``delta > 0`` or ``P = base(m) + n_m`` for
   ``delta < 0``.
   ``plane = P + z``.
8. Drop the event if ``view < VIEW_LO`` or ``view > VIEW_HI``. With
   ``VIEW_LO > VIEW_HI`` every event is dropped. Otherwise
   ``NV = VIEW_HI - VIEW_LO + 1`` and ``v = view - VIEW_LO``.
9. ``bin = (plane * NV + v) * 128 + radial``. Drop the event if
   ``bin >= NUM_BANKS * 8192``.
10. ``bank = bin mod NUM_BANKS`` and ``index = bin div NUM_BANKS`` (0 to
    8191). The word address is ``index[12:2]`` and the lane ``index[1:0]``.
    The update adds 1 to that lane's counter when ``PROMPT`` is 1 and
    subtracts 1 when it is 0.

The reset values of FOLD and VIEW select ring differences up to 15 and all 64
views, which gives 181 planes and far more bins than the capacity. Narrow FOLD
or VIEW before a frame, or most events are dropped at step 9. For example,
``SPAN_HALF`` 1 with ``MAX_RING_DIFF`` 1 keeps segment 0 alone (31 planes),
and a window of 20 views then fills 79,360 bins, nearly the whole capacity.

With ``SPAN_HALF`` 0 and ``MAX_RING_DIFF`` 15, step 7 numbers 481 planes, but
only 256 of them can occur. For a given ring difference only one parity of
the ring sum occurs, so every second plane of each segment stays empty. The
empty planes keep their bins, because step 9 uses the numbering of step 7.

Every event popped from the FIFO outside an event-domain flush counts in
``CNT_EVENTS``. An event dropped at step 2, 3, 6, 8 or 9 counts once in
``CNT_DROPPED``, and every update passed to a bank counts in ``CNT_UPDATES``.
Once the core is drained, ``CNT_EVENTS = CNT_DROPPED + CNT_UPDATES``.


Bank counters
=============

Each bank holds 2,048 words of 64 bits. Lane l of a word is bits
``[16l+15 : 16l]``, a 16-bit two's-complement counter. An update reads the
word, adds or subtracts one in its lane with saturation at +32767 and -32768,
and writes the word back. A counter at +32767 stays there on a prompt event,
and a counter at -32768 stays there on a delayed event. The other three lanes
are written back unchanged.

Updates to one counter take effect in the order of their events at the port,
because the FIFO, addresser, dispatcher and bank queue all keep order. A bank
takes one update every two ``clk`` cycles, and the banks together take one
update per ``clk`` cycle.

Saturation flag
---------------

An update clamps when it finds its counter at the limit that it moves
towards: a prompt event at +32767 or a delayed event at -32768. A clamp sets
the sticky bit ``STATUS.SATURATED``. Without it a frame could hide lost
prompts, because a counter that clamps and then takes delayed events ends
below the limit. Only updates set the bit. The zero writes of a readout or
clear, and BIST, never set it.

Each bank registers its clamp at the ``clk`` edge at which the update's result
is loaded for writing, two edges after the update's read. The STATUS register
takes the flags of all banks at the next edge, which is the flag's arrival.
``SATURATED`` is set at the arrival and reads 1 in every SPI snapshot taken
after it. A write of STATUS with bit 11 at 1 clears it, and so does a rise of
``CTRL.RUN``, each at the edge at which the register file takes the write. The
outcome when a clear and an arrival meet is given in `Requests that meet`_.

``STATUS.DRAINED`` rises three edges after the arrival of the last update's
flag at the earliest. So when a STATUS read after a frame shows ``DRAINED`` at
1, it also shows every clamp of that frame in ``SATURATED``.


Frames and bank operations
==========================

A frame starts when you set ``CTRL.RUN``. The port opens as soon as no bank
operation is pending or running, and ``STATUS.PORT_OPEN`` follows the core's
enable for the port. Setting ``RUN`` also clears ``CNT_EVENTS``,
``CNT_DROPPED``, ``CNT_UPDATES`` and ``STATUS.SATURATED``. A frame ends when
you clear ``RUN``. The port then runs its tail and closes, and the events still
in the core drain into the banks. ``STATUS.DRAINED`` is 1 when the port is closed after its
tail and the FIFO, addresser, dispatcher, queues and bank pipelines are empty. It is 0 while the
port is open or in its tail.

One arbiter owns the banks and runs one of three operations at a time.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Operation
     - Request
     - Effect
   * - READOUT
     - ``CTRL.READOUT`` written 1
     - Sweeps words 0 to ``RO_LAST`` of every bank onto the readout port and
       writes each word back as zero.
   * - CLEAR
     - ``CTRL.CLEAR`` written 1
     - Writes zero to all 2,048 words of every bank.
   * - BIST
     - ``CTRL.BIST`` written 1, or a start from the TAP
     - Runs March C- on every bank at once, then a CLEAR.

A request is refused when ``RUN`` is 1, when another operation is pending or
running, or when the automatic clear is running. A refused request is dropped
and sets ``STATUS.REFUSED``. Otherwise the request becomes pending
(``STATUS.PENDING``) and starts as soon as ``STATUS.DRAINED`` is 1.
``PENDING`` falls in the cycle in which the operation's busy bit rises, so
polling until ``PENDING`` and every busy bit are 0 finds the operation over. The
refusal test uses the value of ``RUN`` that the same ``CTRL`` write stores, so
one write of ``0x4`` ends the frame and requests its readout. While an
operation is pending, the port stays closed and ``ev_afull`` stays high while
the core drains. While it runs, the dispatcher is held as well. If you set
``RUN`` meanwhile, it is stored and the port opens when the operation is over.

After the core leaves reset, and after every BIST run, the arbiter clears every
word of every bank before it takes any request. ``STATUS.CLEAR_BUSY`` is 1
while this automatic clear runs (about 4,100 ``clk`` cycles), and the port
stays closed. The first frame after power-up, reset or BIST therefore starts
from zero.

Memory BIST
-----------

BIST runs March C- on every macro at once through the macros' BIST ports at the
``clk`` rate, with data backgrounds of alternating ones and zeros and all
bit-mask bits set. ``STATUS.BIST_BUSY`` is 1 from the start of the run until
the March sequence ends. In that cycle ``STATUS.BIST_DONE`` and the per-bank
results in ``BIST_RESULT`` are set, ``BIST_BUSY`` falls and ``CLEAR_BUSY``
rises for the automatic clear. The banks are ready for a frame when
``CLEAR_BUSY`` falls. ``BIST_DONE`` and ``BIST_RESULT`` hold until the next
BIST run starts. BIST destroys the bank contents, so read out a frame before
you start it.


Readout port
============

The readout port runs on ``ro_clk``, which is ``clk`` divided by two and
forwarded with the data. ``ro_clk`` runs whenever ``clk`` runs and the core is
out of reset, between frames too, and is low during reset.

``ro_data`` and ``ro_valid`` change only after a rising edge of ``ro_clk``, and
``ro_ready`` is sampled on the rising edge. A transfer takes place at a rising
edge where ``ro_valid`` and ``ro_ready`` are both 1. Once ``ro_valid`` is 1, it
stays 1 and ``ro_data`` stays stable until the transfer. ``ro_valid`` may fall
between transfers, so the receiver must not expect one transfer per cycle.
``ro_data`` has no meaning while ``ro_valid`` is 0.

For each word address A from 0 to ``RO_LAST``, the readout reads word A in every
bank, sends its counters, and writes word A back as zero. The counters of word A
go out lane by lane, and within a lane bank by bank:

``for lane in 0..3: for bank in 0..NUM_BANKS-1: bin = (A*4 + lane) * NUM_BANKS + bank``

The port therefore carries bins 0, 1, 2 and so on in ascending order, up to
``(RO_LAST + 1) * 4 * NUM_BANKS - 1``, one 16-bit two's-complement counter per
transfer. With the reset value of ``RO_LAST`` every bin is sent, which takes
at least 1.82 ms at 10 banks. Words above ``RO_LAST`` are neither sent
nor cleared, so use CLEAR if a frame may have counted into them.
``STATUS.READOUT_BUSY`` falls after the last transfer.


SPI
===

The SPI port works in mode 0 at up to 10 MHz. All three inputs pass two-flop
synchronizers on ``clk``, and the port acts on the synchronized edges.

SPI frame
---------

An SPI frame starts when ``spi_cs_n`` falls, or when ``rst_n`` rises while
``spi_cs_n`` is low. It carries 40 bits, most significant first, sampled at
each rising edge of ``spi_sclk``.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 39
     - ``W``
     - 1 for a write, 0 for a read.
   * - 38:32
     - ``A[6:0]``
     - Register address.
   * - 31:0
     - ``D[31:0]``
     - Write data. Ignored in a read.

The chip takes a snapshot of the addressed register after the 8th rising edge
and shifts it out on ``spi_miso``, in reads and writes alike. ``spi_miso`` is 0
until the 8th rising edge, then carries bit 31 for the master to sample at the
9th rising edge, bit 30 at the 10th, and bit 0 at the 40th. After the 40th
rising edge it is 0 again. A write takes effect after the 40th rising edge,
and only if ``spi_cs_n`` is still low then. An SPI frame that ends with fewer
than 40 rising edges is discarded, and rising edges after the 40th are ignored
until ``spi_cs_n`` rises.

Timing
------

Because the port oversamples, every level that it must see has to last at
least 45 ns, four ``clk`` periods.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Parameter
     - Value
   * - ``spi_sclk`` period
     - 100 ns min
   * - ``spi_sclk`` high time and low time
     - 45 ns min
   * - ``spi_cs_n`` fall, or ``rst_n`` rise, to first rising ``spi_sclk``
     - 45 ns min
   * - 40th rising ``spi_sclk`` to ``spi_cs_n`` rise
     - 45 ns min
   * - ``spi_cs_n`` high between SPI frames
     - 45 ns min
   * - ``spi_mosi`` stable before and after each rising ``spi_sclk``
     - 45 ns min
   * - ``spi_miso`` valid after rising ``spi_sclk``, slow corner, 5 pF
     - 43 ns max
   * - ``spi_miso`` bit 31 of the read data valid after the 8th rising
       ``spi_sclk``, slow corner, 5 pF
     - 54.1 ns max

``spi_miso`` changes two to three ``clk`` periods after a rising edge of
``spi_sclk``, plus the pad delays, and so not before the master has sampled
the previous bit. This differs from the usual mode 0 slave, which changes its
output on the falling edge, but a mode 0 master sees no difference. At 10 MHz
the master has about 57 ns of setup. Bit 31 of the read data comes one ``clk``
period later than the other bits, because the read data is loaded one edge
after the edge that takes the 8th bit. It changes three to four ``clk``
periods after the 8th rising edge and is valid 4 x 11.111 + 9.67 = 54.1 ns
after it, so at 10 MHz the master has about 46 ns of setup for it.
``spi_miso`` is driven from about four ``clk`` periods after ``spi_cs_n``
falls until about four ``clk`` periods after it rises, and only while the core
is out of reset.


Registers
=========

Registers are 32 bits wide at 7-bit addresses. Unused bits read 0, unmapped
addresses read 0, and writes to them are ignored. Access codes are RO (read
only, writes ignored), RW (read and write), WO (write only, reads 0) and W1C
(write 1 to clear).

.. list-table::
   :header-rows: 1
   :widths: 10 20 15 55

   * - Address
     - Register
     - Reset value
     - Purpose
   * - 0x00
     - ID
     - 0x2E201001
     - Chip identification, also the JTAG IDCODE.
   * - 0x01
     - CTRL
     - 0x00000000
     - Frame control and operation requests.
   * - 0x02
     - STATUS
     - 0x0000000A
     - Port, drain, operation and error state.
   * - 0x03
     - BIST_RESULT
     - 0x00000000
     - BIST failures per bank.
   * - 0x04
     - XTAL
     - 0x00000000
     - Crystal rotation and ring flip.
   * - 0x05
     - FOLD
     - 0x00000F01
     - Span and maximum ring difference.
   * - 0x06
     - VIEW
     - 0x00003F00
     - View window.
   * - 0x07
     - TOF
     - 0x00000F00
     - TOF window.
   * - 0x08
     - RO_LAST
     - 0x000007FF
     - Last word address of a readout.
   * - 0x10
     - CNT_EVENTS
     - 0x00000000
     - Events entering the addresser.
   * - 0x11
     - CNT_DROPPED
     - 0x00000000
     - Events dropped by the addresser.
   * - 0x12
     - CNT_UPDATES
     - 0x00000000
     - Updates passed to the banks.
   * - 0x13
     - CNT_PORT_DROP
     - 0x00000000
     - Events ignored at the closed port.

The STATUS reset value shows ``DRAINED`` and ``CLEAR_BUSY``, because the
automatic clear starts when the core leaves reset.

The configuration registers XTAL, FOLD, VIEW, TOF and RO_LAST take a write only
while ``RUN`` is 0, ``STATUS.DRAINED`` is 1, no bank operation is pending or
running and the automatic clear is over. A write at any other time is ignored
and sets ``STATUS.REFUSED``. Writes to CTRL and to the W1C bits of STATUS are
always taken. Writes to read-only registers are ignored and do not set
``REFUSED``.

ID (0x00)
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - ID
     - RO
     - 0x2E201001
     - Fixed identification. Bits 31:28 hold the version, 2 in release 1.1.

CTRL (0x01)
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - ``RUN``
     - RW
     - 0
     - Histogramming enabled. A rise clears the three frame counters and
       ``STATUS.SATURATED``.
   * - 1
     - ``EV_RESET``
     - RW
     - 0
     - Holds the event domain in reset and flushes the FIFO (see `Resets`_).
   * - 2
     - ``READOUT``
     - WO
     - 0
     - Write 1 to request a readout.
   * - 3
     - ``CLEAR``
     - WO
     - 0
     - Write 1 to request a clear.
   * - 4
     - ``BIST``
     - WO
     - 0
     - Write 1 to request a BIST run.

STATUS (0x02)
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - ``PORT_OPEN``
     - RO
     - 0
     - The core enables the event port.
   * - 1
     - ``DRAINED``
     - RO
     - 1
     - The port is closed after its tail, and the FIFO and core pipeline are
       empty. 0 while the port is open or in its tail.
   * - 2
     - ``READOUT_BUSY``
     - RO
     - 0
     - A readout runs.
   * - 3
     - ``CLEAR_BUSY``
     - RO
     - 1
     - A clear runs, requested or automatic.
   * - 4
     - ``BIST_BUSY``
     - RO
     - 0
     - The March sequence runs.
   * - 5
     - ``BIST_DONE``
     - RO
     - 0
     - A BIST run has finished. Cleared when the next one starts.
   * - 6
     - ``BIST_FAIL``
     - RO
     - 0
     - Any bit of ``BIST_RESULT`` is set.
   * - 7
     - ``FLUSH_DONE``
     - RO
     - 0
     - ``EV_RESET`` is 1 and the FIFO flush is complete.
   * - 8
     - ``REFUSED``
     - W1C
     - 0
     - A request or configuration write was refused. Sticky.
   * - 9
     - ``OVERFLOW``
     - W1C
     - 0
     - An event found the FIFO full. Sticky.
   * - 10
     - ``PENDING``
     - RO
     - 0
     - A request waits for ``DRAINED``.
   * - 11
     - ``SATURATED``
     - W1C
     - 0
     - An update clamped a counter. Sticky, and also cleared when ``RUN``
       rises (see `Saturation flag`_).

BIST_RESULT (0x03)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - NUM_BANKS-1:0
     - ``FAIL``
     - RO
     - 0
     - Bit b is set when bank b failed the last BIST run.

XTAL (0x04)
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 6:0
     - ``XTAL_ROT``
     - RW
     - 0
     - Added to every transaxial index, modulo 128.
   * - 8
     - ``RING_FLIP``
     - RW
     - 0
     - Numbers the rings from the other end.

FOLD (0x05)
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 2:0
     - ``SPAN_HALF``
     - RW
     - 1
     - h, giving the span 2h + 1.
   * - 11:8
     - ``MAX_RING_DIFF``
     - RW
     - 15
     - Largest ring difference kept.

VIEW (0x06)
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 5:0
     - ``VIEW_LO``
     - RW
     - 0
     - First view kept.
   * - 13:8
     - ``VIEW_HI``
     - RW
     - 63
     - Last view kept.

TOF (0x07)
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 3:0
     - ``TOF_MIN``
     - RW
     - 0
     - Lowest TOF bin kept.
   * - 11:8
     - ``TOF_MAX``
     - RW
     - 15
     - Highest TOF bin kept.

RO_LAST (0x08)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 10:0
     - ``RO_LAST``
     - RW
     - 2047
     - Last word address that a readout sends and clears.

Frame counters (0x10 to 0x13)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 31:0
     - ``CNT_EVENTS``
     - RO
     - 0
     - Events popped from the FIFO since ``RUN`` last rose. Wraps.
   * - 31:0
     - ``CNT_DROPPED``
     - RO
     - 0
     - Events dropped by the addresser since ``RUN`` last rose. Wraps.
   * - 31:0
     - ``CNT_UPDATES``
     - RO
     - 0
     - Updates passed to the banks since ``RUN`` last rose. Wraps.
   * - 15:0
     - ``CNT_PORT_DROP``
     - RO
     - 0
     - Events ignored at the CLOSED port since ``rst_n``. Wraps.

``CNT_PORT_DROP`` counts in the ``ev_clk`` domain and crosses as a Gray code, so
a read always returns a value that the counter held. ``EV_RESET`` does not
clear it, and events ignored during ``EV_RESET`` or a reset are not counted.
An event counted in the same cycle as a rise of ``RUN`` is counted in the new
frame. Events still in the core when ``RUN`` rises are counted in the new frame
too, so wait for ``STATUS.DRAINED`` before you set ``RUN`` if you need exact
totals per frame.


JTAG TAP
========

The TAP follows IEEE 1149.1 on ``jtag_tck`` at up to 10 MHz. Its instruction
register is 4 bits wide, loads ``0101`` in Capture-IR, and resets to IDCODE.
Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Instruction
     - Code
     - DR length
     - Data register
   * - IDCODE
     - ``0001``
     - 32
     - Captures 0x2E201001.
   * - MBIST
     - ``1000``
     - 18
     - BIST request and result, below.
   * - BYPASS
     - ``1111`` and every unlisted code
     - 1
     - Captures 0.

.. list-table:: MBIST data register
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Description
   * - 0
     - ``REQ``
     - Captures the request toggle. In Update-DR a 1 flips the toggle, but only
       when ``REQ`` equals ``ACK``.
   * - 1
     - ``ACK``
     - The core's acknowledgement toggle, synchronized into ``tck``.
   * - 2
     - ``BIST_BUSY``
     - As in STATUS.
   * - 3
     - ``BIST_DONE``
     - As in STATUS, but 0 while ``REQ`` differs from ``ACK`` or while
       ``REFUSED`` is 1.
   * - 4
     - ``BIST_FAIL``
     - As in STATUS.
   * - 5
     - ``REFUSED``
     - 1 when the arbiter refused the last request from this register. 0
       while ``REQ`` differs from ``ACK``.
   * - 7:6
     - none
     - Capture 0.
   * - 17:8
     - ``FAIL``
     - ``BIST_RESULT`` for banks 0 to 9, bank b in bit 8 + b.

The register is 8 + ``NUM_BANKS`` bits long, one ``FAIL`` bit a bank. Update-DR
ignores bits 17:1.

To start BIST from the TAP, load MBIST and shift a DR word with bit 0 at 1. The
core sees the toggle change through a synchronizer and treats it as a BIST
request. It copies the toggle to ``ACK`` once the arbiter has decided. A
refused request is acknowledged at once with ``REFUSED`` at 1, and
``STATUS.REFUSED`` is set as for a refused SPI request. An accepted request is
acknowledged once its run has cleared ``BIST_DONE``. Poll the DR with bit 0 at
0 until ``BIST_DONE`` or ``REFUSED`` is 1. ``BIST_DONE`` at 1 means that the
run your start asked for is over, and bits 17:8 and 4 are its result.
``REFUSED`` at 1 means that nothing started, because ``RUN`` was 1, another
operation was pending or running, the automatic clear was running, or an SPI
readout or clear request came in the same cycle. The request toggle, the core's copy of it
and the TAP's copies of the results are reset by ``rst_n`` only, so after
``rst_n`` both toggles are 0 and nothing starts.


Requests that meet
==================

The table gives the outcome wherever two requests meet on one word, one
resource or one cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Two updates to one counter
     - Both are applied, in the order of their events at the port. Saturation
       makes the order visible. A counter at 32766 that receives a prompt, a
       prompt and a delayed ends at 32766, while a delayed, a prompt and a
       prompt give 32767.
   * - Two updates to different lanes of one word
     - Both are applied. When they follow each other directly, the second
       takes the first one's result through the bank's forward path.
   * - Updates to different banks
     - Independent. The order between banks is free, and no counter can
       observe it.
   * - An update and a readout, clear or BIST
     - Cannot meet. The operation starts only when ``DRAINED`` is 1, and the
       dispatcher is held and the port closed until it ends.
   * - A configuration write during a frame or an operation
     - Refused, ``STATUS.REFUSED`` is set and the register keeps its value.
   * - A CTRL write during a frame or an operation
     - Taken. ``RUN`` and ``EV_RESET`` change, and any request bit follows the
       refusal rules.
   * - A READOUT, CLEAR or BIST request while ``RUN`` is 1 or another operation
       is pending or running
     - Refused, ``STATUS.REFUSED`` is set. This covers BIST against traffic and
       BIST during a readout.
   * - Different requests in one cycle
     - READOUT wins over CLEAR, and CLEAR over BIST. The others are refused.
   * - A JTAG BIST start and an SPI BIST start
     - In one cycle they make one BIST request. Otherwise the later one is
       refused, since the first is pending or running.
   * - Events after the tail
     - Ignored and counted in ``CNT_PORT_DROP``.
   * - An event that finds the FIFO full
     - Dropped, ``STATUS.OVERFLOW`` is set.
   * - A W1C write and a new setting of the same STATUS bit in one cycle
     - The bit stays set.
   * - A clamp and a W1C write of ``SATURATED``
     - Judged at the flag's arrival (see `Saturation flag`_). A write taken
       at the arrival edge or before it leaves the bit set. A write taken one
       edge or more after the arrival clears it.
   * - A clamp and a rise of ``RUN``
     - As for a W1C write. A rise at the arrival edge or before it leaves the
       bit set, so the clamp is shown in the new frame. A rise after the
       arrival clears it.
   * - An SPI read and traffic
     - The read returns the register as it was after the 8th rising edge. The
       order against updates is free.


Resets
======

No port takes a transfer while the logic behind it is in reset. The table
gives what each reset does on its own. In test mode every reset synchronizer
is bypassed, see `Test mode`_.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Resets
     - While asserted
     - First access after release
   * - ``rst_n``
     - Everything except the TAP controller and instruction register.
       Asserts asynchronously and is released through a two-flop synchronizer
       in the core, event and readout domains, and in ``tck`` for the TAP's
       MBIST registers.
     - ``ev_afull`` is 1 and ``ev_valid`` is ignored. SPI frames are ignored
       and ``spi_miso`` is released. ``ro_valid`` and ``ro_clk`` are 0. The
       MBIST request toggle cannot change.
     - An SPI read returns reset values (ID 0x2E201001, STATUS 0x0000000A).
       The event domain leaves reset at the second ``ev_clk`` edge after
       ``rst_n`` rises. The port is then CLOSED, so the event sampled at the
       third edge is the first that is ignored and counted in
       ``CNT_PORT_DROP``. The MBIST DR captures 0. The MBIST registers leave
       reset at the second ``jtag_tck`` edge after ``rst_n`` rises, so an
       Update-DR at that edge or before it starts nothing.
   * - ``CTRL.EV_RESET``
     - The event domain's capture, state and almost-full logic. No FIFO pointer
       is reset alone.
     - ``ev_afull`` is 1 and ``ev_valid`` is ignored and not counted. The core
       pops and discards the FIFO until it reads empty, then sets
       ``STATUS.FLUSH_DONE``.
     - With ``RUN`` at 1 and no operation pending, the port opens and the
       first event it takes is counted normally.
   * - ``jtag_trst_n``
     - The TAP controller (Test-Logic-Reset) and instruction register.
     - Nothing outside the TAP changes. The MBIST toggles and results keep
       their values and BIST does not start.
     - The first DR scan returns the IDCODE.
   * - Readout domain
     - Reset only with ``rst_n``, through its synchronizer.
     - ``ro_valid`` is 0.
     - ``ro_valid`` stays 0 until a readout runs.

After ``rst_n`` the banks are cleared automatically before the first frame (see
`Frames and bank operations`_). A readout that ``rst_n`` interrupts is lost and
the receiver sees ``ro_valid`` fall in mid-frame.

``EV_RESET`` discards what is in the event path, so a frame interrupted by it
keeps only part of its events. The events that the core counted in
``CNT_EVENTS`` before the flush are histogrammed, and they are the first
``CNT_EVENTS`` events of the frame, in port order. The rest of the events
offered before ``ev_afull`` rose are discarded and counted nowhere. Read
``CNT_EVENTS`` after ``FLUSH_DONE`` and before you clear ``EV_RESET`` to know
where the cut fell. ``EV_RESET`` acts in the event domain at ``ev_clk`` edges,
through a two-stage synchronizer, and the last event enters the FIFO within
four edges after ``EV_RESET`` is set, so keep ``ev_clk`` running while
``EV_RESET`` is 1. Then no event is counted after you read ``FLUSH_DONE`` until
you clear ``EV_RESET``. If ``ev_clk`` stops, ``FLUSH_DONE`` can rise while an
event sampled at the last edge is still outside the FIFO; that event is counted
if ``ev_clk`` returns after ``EV_RESET`` is cleared, and discarded if it returns
while ``EV_RESET`` is 1. ``EV_RESET`` does not touch the banks, the
configuration or ``RUN``, and the sender's tail is not honoured while it is set.

``jtag_trst_n`` cannot start BIST, because the request toggle is reset by
``rst_n`` alone and the core acts only on a change of the toggle.


Test mode
=========

With ``test_mode`` at 1 the chip is in scan test. Three pad groups change
function.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pad
     - Test function
     - Notes
   * - ``ev_valid``
     - ``scan_enable``
     - 1 shifts, 0 captures. Also drives the test input of every clock gate.
   * - ``ev_data[15:0]``
     - ``scan_in[15:0]``
     - One chain each.
   * - ``ro_data[15:0]``
     - ``scan_out[15:0]``
     - An output mux selects the chain ends.

In test mode every reset synchronizer is bypassed, so ``rst_n`` drives the
resets directly, and the readout port registers are clocked by ``clk`` through
a test clock mux instead of the divided clock. Shift runs at 25 MHz on ``clk``
and ``ev_clk``, with ``tck`` at 10 MHz. Drive ``scan_in[0]`` and sample
``scan_out[0]`` against the rising edge of ``jtag_tck``, and the other chains'
ports against ``clk`` and ``ev_clk``. A scan input may change from 2 ns to
16 ns after its edge, and a scan output is valid 16 ns before the next one.
``test_mode`` must be static, and 0 in functional use and during BIST.

Chain b runs from ``scan_in[b]`` to ``scan_out[b]`` and shifts on one clock.
Its first flop takes ``scan_in[b]``, and its last flop drives
``scan_out[b]``. The table gives the chains of the placed netlist. The flow
stitches them after placement, so their lengths are set again with each
netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Shift clock
     - Length
   * - 0
     - ``jtag_tck``
     - All TAP flops. The first two shift on the falling edge of ``jtag_tck``.
   * - 13, 14
     - ``ev_clk``
     - The event domain's flops, split evenly
   * - 1 to 12, 15
     - ``clk``
     - The core's flops, split evenly (375 to 377 each in the placed
       design). The readout port registers are on these chains.

The flow stitches the chains by location, so their exact lengths and order
come from its chain report for each netlist, and a pattern you shift must
take its length from there.

Hold ``rst_n`` and ``jtag_trst_n`` high while you shift. The TAP controller
and instruction register on chain 0 are reset by ``jtag_trst_n`` directly, so
a low level there stops chain 0 from shifting.
