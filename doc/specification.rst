========================
Ezhou-HIST specification
========================

Ezhou-HIST is a standalone PET sinogram histogrammer in IHP SG13G2. A
coincidence processor on the same board sends it one 27-bit event per 50 MHz
cycle on the west edge. The core, at 90 MHz, turns each event into a sinogram
bin and adds or subtracts one in a 16-bit signed saturating counter held in
one of ten SRAM banks. Between frames the banks are swept, cleared and sent
out on a 16-bit valid/ready port on the east edge. Configuration is over SPI,
and the memories are tested by BIST, started over SPI or through a JTAG TAP.
One to four parts can share a sinogram, each taking its own range of views.

What the chip shows at its pins and registers, including the bin mapping, is
specified in the Ezhou-HIST interface. This document is the plan that
implements it: units, clocks, memories, floorplan, budgets and verification.
The die is one flat level named ``ezhou_hist`` in every place (top module,
sign-off configuration, build folder). A split into core and pad ring would add
budgets and abstracts without shortening any long stage, since the whole
design with its ten macros fits one run.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Banks (``NUM_BANKS``)
     - 10, one SRAM each. The parameter also takes 6 or 8.
   * - Capacity
     - 8,192 bins a bank, one 16-bit counter each
   * - Sustained event rate
     - 50 Mevents/s on spread bins
   * - Update rate
     - One per core cycle across banks, one per two cycles into one bank
   * - Logic cells
     - Counted by the first synthesis, see `Units and pipeline`_
   * - Pads
     - 79


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Module
     - Clock
     - Function
   * - ``ev_frontend``
     - ``ev_clk``, ``clk``
     - Pad capture registers, 16 x 28 asynchronous FIFO with Gray pointers,
       port states and registered almost-full
   * - ``addresser``
     - ``clk``
     - Crystal remap, view and radial bin, ring fold into segment and plane,
       view window, capacity check, bin linearization and bank select in six
       stages, with no table memory
   * - ``dispatcher``
     - ``clk``
     - One update per cycle into the bank queues, by credit
   * - ``bank`` (x ``NUM_BANKS``)
     - ``clk``
     - Conflict queue of 8 entries, read-modify-write pipeline with one
       qualified forward path, SRAM wrapper, read capture register, BIST
       comparator
   * - ``readout``
     - ``clk``, ``ro_div_clk``
     - Sweep and clear between frames, lane and bank selection of the banks'
       capture registers, 16-bit valid/ready port, divider and forwarded
       clock
   * - ``spi_slave``, ``regs``
     - ``clk``
     - SPI mode 0 oversampled on ``clk``, configuration, status and frame
       counters
   * - ``mbist``
     - ``clk``
     - March C- sequencer driving every macro's BIST port in parallel
   * - ``jtag_tap``
     - ``tck``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST register
   * - ``ezhou_hist``
     - none
     - Pad ring, clock control, reset synchronizers, test muxes, core

The core proper, ``hist_core``, holds the addresser, dispatcher, banks,
readout, MBIST sequencer and the arbiter ``frame_ctrl``, which owns the banks
and runs one of IDLE, CLEAR, READOUT and BIST at a time.

``NUM_BANKS`` is the sizing parameter, and the first synthesis set it. The
plan's unit estimates summed to about 31,000 logic cells, and the setting was
to be the one whose logic cells (sign-off's ``logic_cells`` of the synthesized
netlist, buffers and ties aside, before scan) came nearest to that. The count
was 14,685 at 6 banks, 17,295 at 8 and 20,229 at 10, so ``NUM_BANKS`` is 10
(see the run record Trial synthesis and bank count), the most that the two
SRAM strips of the floorplan hold. The planned size was then corrected to
about 20,400 logic cells, and the locked ceiling of 41,000 cells is twice that.
``NUM_BANKS`` must be even,
because the two SRAM strips hold equal numbers of macros and the addresser
splits its bin by ``NUM_BANKS / 2``.

The last addresser stage would otherwise divide the whole bin by
``NUM_BANKS``. Instead, one stage earlier, the plane and the view offset are
each split by ``K = NUM_BANKS / 2``, which gives the row of 128 bins as
``row = K q + r``. The bin ``128 row + radial`` is then
``NUM_BANKS * 64 * q + (128 r + radial)``, so ``q`` forms the upper bits of
the index. The last stage divides only ``128 r + radial``, a 10-bit value at
10 banks, by ``NUM_BANKS`` for the bank and the lower index bits. The result
equals the mapping in the Ezhou-HIST interface, section Bin mapping.

Events leave the pad capture registers into the FIFO and cross to ``clk``. The
addresser pops the FIFO only when its in-flight count leaves room in a skid
buffer ahead of the dispatcher, so no stall has to fan out over its six stages
in one cycle. The dispatcher sends one update per cycle to the queue of the
addressed bank and keeps one credit per queue entry, returned when the bank
pops. Every hop between dispatcher and banks, credits included, is registered
at both ends, and no ready signal is combinational across a hop. An update
whose bank has no credit blocks those behind it, which the throughput allows
on spread bins.


Bank loop
=========

A free-running slot bit, in phase in every bank, alternates read slots and
write slots, so a bank takes one update every two cycles. An update is issued
at edge e0 of a read slot.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Slot
     - Action
   * - e0
     - read
     - The word address is presented and the SRAM reads.
   * - e1
     - write
     - ``A_DOUT`` is captured in the read capture register, with no logic
       between the pin and the register.
   * - e1 to e2
     -
     - The lane is incremented or decremented with saturation, and the forward
       select picks the operand.
   * - e2
     - read
     - The result is loaded in the write stage and its valid is set. The next
       update may read.
   * - e3
     - write
     - The word is written.
   * - e4
     - read
     - The write-stage valid is cleared unless a new result reloads it.

From issue to written counter the loop takes 3 cycles of the 5 allowed. Add,
saturation and forward select share one cycle, so runs of updates to one
counter cannot be pipelined further.

The next update's read at e2 cannot see the word written at e3, so the write
stage forwards to the add stage. It does so only when the write stage holds a
valid result from the immediately preceding read slot with the same word
address. Writes that bypass the write stage (BIST) clear its valid. The zero
writes of a readout or clear go through the write stage, so the last result of
one frame is never forwarded into the next. Updates to one word keep their
arrival order, which matters because of saturation.

The loop is model-checked in Murphi before its RTL is written (``make model``,
outside CI). The model steps one bank cycle by cycle through its read and write
slots, with only the stalls and the forward path stated here. It is cut down to
the smallest size at which updates collide: two words of two lanes, a queue of
two entries and 2-bit counters that saturate at -2 and +1. Besides updates it
runs the readout sweep, whose zero writes pass the write stage, and a BIST
write that bypasses it. It checks that every readout equals the reference, that
each counter ends at its updates applied in arrival order with saturation, that
no update is lost or applied twice, and that the pipeline drains and every
request completes. It leaves out the other banks, the dispatcher and its
credits, and the event path (updates reach the queue whenever it has room). A
single background write stands for the March sequence, and CLEAR is covered by
the sweep's zero writes. Each counterexample of a broken variant becomes a
bench case, as the Bank loop model document lists.


Readout path
============

A readout sweeps the words in bin order. ``frame_ctrl`` enters READOUT only
when the addresser and the dispatcher are idle and every bank queue has
returned its credits. The credit return, the owner's state and the registered
sweep hop each add a cycle, so the first sweep read reaches a bank well after
its last update's write, three cycles after that update's read. For each word the readout engine issues one
read command to every bank over the registered sweep hop and waits three
cycles, until every bank's read capture register holds its word. It then sends
the word's 40 counters lane by lane, bank after bank, through the slot register
into the port registers. The next read is issued only after the slot register
has taken the word's last counter, and READOUT ends only after the port has
taken the last counter of the last word (``RO_LAST``).

The capture register is clocked only in the cycle after a read, functional or
BIST, and never by a write. The readout's zero write of a word therefore
leaves the captured word in place, and the capture registers hold still while
their lanes are sent.

Each bank selects the lane named by ``send_lane`` beside its capture register
and presents 16 bits, and a 10:1 selection by ``send_bank`` ahead of the slot
register picks one bank. Only 160 wires therefore cross the channel to the
readout, in place of ten 64-bit words. ``A_DOUT`` still goes into the capture
register alone, so the SRAM read path is unchanged.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Function
   * - ``send_lane``
     - 2
     - 0
     - Lane of the capture word being sent, to every bank
   * - ``send_bank``
     - 4
     - 0
     - Bank being sent, to the 10:1 selection
   * - ``slot_data``
     - 16
     - none
     - Counter offered to the port registers

``send_lane`` leaves a register in the readout engine and the selected lane
returns to ``slot_data`` in the same cycle, so this path is a round trip
registered only at the readout. Banks 0 to 4 run west to east along the north
strip and banks 5 to 9 along the south strip, so banks 0 and 5 at the west end
are the farthest from a readout engine at the east end, about 3.9 mm each way
along the channel and 0.7 mm across to the pin edge. The path holds the
buffer tree of ``send_lane`` (320 select pins), the repeated wires both ways,
the lane and bank selections and the register's setup, and the routed timing
of each sign-off run reports it.

Saturation flag
===============

Release 1.1 adds the sticky bit ``STATUS.SATURATED`` (bit 11) and raises the
version field of the ID register and the JTAG IDCODE from 1 to 2, so that both
read 0x2E201001. Release 1.0 has no such bit and reads 0x1E201001. What
software sees is specified in the Ezhou-HIST interface, section Saturation
flag. Release 1.1 is a metal-only change of release 1.0's layout, made from
its spare cells, so the flag's registers are fixed in the RTL patch first and
the layout holds exactly those. Equivalence and the gate-level bench then see
the same cycles in the RTL and in the layout.

.. list-table::
   :header-rows: 1
   :widths: 36 20 8 36

   * - Register
     - Place
     - Set at
     - Function
   * - ``u_core.gen_bank[b].u_bank.saturate_flag``
     - Beside bank b's add stage
     - e2
     - The update in the add stage clamps, and the operation is an update,
       not a zero write of a sweep
   * - ``u_regs.saturated_sticky``
     - Register block
     - e3
     - ``STATUS.SATURATED``, set by the OR of the ten flags

The edges are those of `Bank loop`_. A bank's flag register loads at e2 with
the write stage, from the compare of the selected counter with +32767 or
-32768 that the add stage already makes. The flag is qualified by the
write-stage load (read slot and a valid operation) and by the sweep marker,
since a sweep's zero write passes the add stage with a stale lane. The ten
flags are merged without a register, and the STATUS register takes the merge
at e3. That is one hop across the channel, registered at both ends like the
dispatcher's hops.

The hop's length was read from release 1.0's database after the clock tree
stage (``5_cts.odb``), from the centre of each bank's write-stage registers to the centre of the STATUS
register's sticky bits (about 1510, 1648 um), as the Manhattan distance.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20

   * - Bank
     - Add stage centre (um)
     - Hop (mm)
   * - 0
     - 854, 2338
     - 1.34
   * - 1
     - 1564, 2341
     - 0.75
   * - 2
     - 2378, 2341
     - 1.56
   * - 3
     - 3033, 2337
     - 2.21
   * - 4
     - 3826, 2338
     - 3.01
   * - 5
     - 848, 1062
     - 1.25
   * - 6
     - 1607, 1056
     - 0.69
   * - 7
     - 2365, 1057
     - 1.45
   * - 8
     - 3131, 1057
     - 2.21
   * - 9
     - 3842, 1060
     - 2.92

The longest hop, 3.01 mm from bank 4, is shorter than the readout's lane
select, which crosses about 3.9 mm of the channel each way in one cycle (see
`Readout path`_). Built from spare cells (a ``nor2_2`` and a ``nand2_2``
merging the flags, two ``buf_4`` repeaters and the merge gates at the register
block), it arrives about 3.5 ns after the clock at the slow corner with 5%
derate, against 10.6 ns required. The flag therefore needs no register between the
banks and STATUS, and none is added.

``STATUS.DRAINED`` cannot rise before the last flag has arrived. The last
update leaves its bank queue in the read slot that ends at e0, so its credit
leaves the bank at e0, passes the dispatcher's credit register at e1 and
completes the bank's credit count at e2. Only from then on is the event path
empty, and ``frame_ctrl`` holds it empty for three more edges (e3 to e5)
before ``DRAINED`` rises at e6 at the earliest. The update's flag is set at e2
and reaches STATUS at e3, three edges earlier.

The ID value is a constant in both ``regs`` and ``jtag_tap``, and only its bit
28 (now 0) and bit 29 (now 1) change. The spare cells that the patch takes,
the base nets that it reuses and the mapping that the layout change follows
are given in the run record Release 1.1 ECO.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 28 22 36

   * - SDC clock
     - Source
     - Frequency
     - Clocks
   * - ``clk``
     - Pad ``clk``, north
     - 90 MHz (11.111 ns)
     - Core logic, the SRAMs, SPI oversampling
   * - ``ev_clk``
     - Pad ``ev_clk``, west
     - 50 MHz (20 ns), asynchronous to ``clk``
     - Event capture, FIFO write side, ``ev_afull``
   * - ``ro_div_clk``
     - Divide-by-2 register of ``clk``, east
     - 45 MHz
     - Readout port registers
   * - ``ro_clk``
     - Generated on output port ``ro_clk``
     - 45 MHz
     - Forwarded with the readout data
   * - ``tck``
     - Pad ``jtag_tck``, south
     - 10 MHz
     - TAP only

The readout port registers run on ``ro_div_clk`` itself rather than on ``clk``
with an enable, so the port is timed against the forwarded clock without a
multicycle path. ``ro_div_clk`` is defined on the output of the buffer
``u_clock_ctrl/u_ro_div_buf`` after the divider register, not on the register
itself. It is related to ``clk`` and timed as a synchronous clock.

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 12 12 30 36

   * - Mode
     - ``test_mode``
     - Scan enable
     - Clocks
     - Timed
   * - ``func``
     - 0
     - 0
     - As above
     - Histogramming, readout, SPI, JTAG
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``ev_clk`` at 25 MHz (40 ns), ``tck`` at 10 MHz, readout
       registers on ``clk`` through the test clock mux
     - Scan shift through every chain
   * - ``bist``
     - 0
     - 0
     - As ``func``
     - Every macro through its BIST port at 90 MHz

No Liberty arc of the SRAM depends on ``A_BIST_EN``, and ``A_DOUT`` has arcs
from ``A_CLK`` only. Each bank therefore ties ``A_CLK`` and ``A_BIST_CLK`` to
one ungated clock net, and BIST reads are timed from it. The ``func`` and
``bist`` constraints are the same. The MBIST-active register changes at the
core clock with every BIST run, and each bank registers it into its SRAM's
``A_BIST_EN``, which switches the macro between its two ports, so its hop into
every bank is timed at one ``clk`` period in both modes.


Resets
======

``rst_n`` asserts asynchronously in every domain except the TAP controller and
instruction register. It is released through a two-flop ``reset_sync`` in each
of ``clk``, ``ev_clk`` and ``ro_div_clk``, and through one more in ``tck`` for
the TAP's MBIST registers. ``jtag_trst_n`` resets the TAP controller and
instruction register alone. ``CTRL.EV_RESET`` holds the event domain in reset
while the core flushes the FIFO. In test mode every reset synchronizer is
bypassed so that scan controls the resets directly. What each reset does
alone, and what the first access after it returns, is specified in the
Ezhou-HIST interface, section Resets.


Scan
====

The floorplan stage swaps every flip-flop for its scan twin, and the flow
stitches 16 chains by location after global placement. Chain b runs from the
``ev_data[b]`` pad to the test mux ahead of the ``ro_data[b]`` pad, and each
chain shifts on one clock. Chain 0 holds the ``tck`` flops, chains 13 and 14
the ``ev_clk`` flops, and the other 13 chains the ``clk`` flops. The 20
readout port registers shift on ``clk`` through the test clock mux, so they
join the ``clk`` chains. Each clock's flops are cut into bands from south to
north, which follow the order of the scan pads on the west and east edges, and
each band is ordered in columns west to east.

A flop clocked on the falling edge goes to the head of its chain, ahead of the
rising-edge flops, so that no bit passes two flops in one shift cycle. The
TAP's two falling-edge flops therefore start chain 0. All 51 synchronizer
first stages are on chains, each directly ahead of its own second stage, which
it already drives. A first stage thus feeds no other flop and never ends a
chain. The chain lengths and what you hold while you shift are in the
Ezhou-HIST interface, section Test mode.


Memories
========

Each bank holds one ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` (784.48 x 626.7 um)
behind the wrapper ``sram_2048x64``. All its signal pins are on the bottom edge
on Metal2, its power pins on Metal4, and it obstructs Metal1 to Metal4.
``A_DLY`` is tied to 1. Functional writes use a full bit mask, since every
update rewrites its whole word. The bank's BIST slice drives the BIST port from
the central sequencer, with ``A_BIST_BM`` all ones and data backgrounds from
two pattern nets.

The SRAM read path sets the core clock. Clock to ``A_DOUT`` is 9.0 ns at the
slow corner, 9.45 ns with the 5% derate. After the 0.3 ns setup uncertainty,
11.111 - 0.3 - 9.45 = 1.36 ns of the period remain for the wire, the capture
register's setup and skew. ``A_DOUT`` therefore goes straight into a capture
register placed at the pin edge, and that one register serves the update
pipeline, the readout and the BIST comparator.

The SRAM's input setup is negative (about -0.7 ns), but its input hold at the
slow corner is about 0.9 ns on ``A_ADDR`` and 1.0 to 1.06 ns on ``A_DIN`` and
``A_BM``. The SRAM clock pins are therefore clocked about 1 ns ahead of the
bank registers. That meets hold without about 80 delay cells a macro and adds
the same 1 ns to the read path's budget. The datasheet forbids an access in the
cycle before and the cycle after ``A_BIST_EN`` changes, so BIST entry and exit
idle both ports for those cycles.

Neighbouring macros must not abut. The kit's array edge cell draws Metal3 word
lines out to both side edges at the same heights, and its Metal1 shapes end
0.06 um from the edge, so abutted macros would short their word lines and break
Metal1 spacing.


Pads and ports
==============

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Pads
     - Contents
   * - West
     - 34
     - ``ev_data[26:0]``, ``ev_valid``, ``ev_clk``, ``ev_afull``, 1 VDD, 1 VSS,
       1 IOVDD, 1 IOVSS
   * - East
     - 23
     - ``ro_data[15:0]``, ``ro_valid``, ``ro_ready``, ``ro_clk``, 1 VDD, 1 VSS,
       1 IOVDD, 1 IOVSS
   * - North
     - 12
     - ``clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
   * - South
     - 10
     - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``,
       ``jtag_trst_n``, ``test_mode``, 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS

Inputs use ``sg13g2_IOPadIn``. ``ev_afull``, ``ro_data``, ``ro_valid`` and
``ro_clk`` use ``sg13g2_IOPadOut16mA``, which takes 3.43 ns into 5 pF at the
slow corner (3.6 ns derated). ``spi_miso`` and ``jtag_tdo`` use
``sg13g2_IOPadTriOut4mA`` (5.3 ns into 5 pF), so that up to four parts can
share one SPI bus. ``ev_clk`` sits in the middle of the west pads with
``ev_afull`` next to it, and ``ro_clk`` in the middle of the east pads. The
north and south signal pads sit together about 395 um west of the centre of
their edge, centred on the gap west of each strip's middle bank, with ``clk``
exactly above the north strip's gap. The supply pads spread over the rest of those edges. Scan data
shares the event and readout pads (see the Ezhou-HIST interface, section Test
mode).

Every output is constrained with a 5 pF load and every input with an
``sg13g2_buf_8`` driver. Inputs carry no load, because 5 pF behind that driver
would give a 4.1 ns edge at the slow corner, over the input pad's 3.5 ns slew
limit.


Floorplan
=========

Two SRAM strips of five lie against the north and south core edges, and each
strip is flush with the core's west and east edges. The north strip is placed
in R0 with its pins facing south, the south strip in MX with its pins facing
north, so every SRAM pin faces the central channel. Banks 0 to 4 form the north
strip and banks 5 to 9 the south strip, west to east. Neighbours keep 5 um gaps
under placement blockages, and the strips have no centre gap. The macros keep a
halo to the rows. The west and east pads beside the strips route in the ring
gap. The SRAM straps run along Metal5 over the strips, so the north and south
pad nets and the clock trunk cross the strips through the 5 um gap west of each
strip's middle bank. Their pads stand centred on that gap, and each gap holds
about ten tracks on each of Metal2 and Metal4 for the six signals of its edge.

The first floorplan had strips of four with a 100 um centre gap. The first
synthesis left the cell area below the floor that 53% utilization needs with
those strips (see the run record Trial synthesis and bank count), so the macro
arrangement was redesigned before the outline was fixed. The core width is now
set by the strips and its height by the west pad row, so the pads and macros
leave the core no room to shrink. Utilization is counted as standard cells
(taps and spares included, fill and decap excluded) plus macros, over the core
box. The outline and its utilization are derived again at RTL freeze from the
frozen netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Size
     - Value
     - Derivation
   * - Strip length
     - 3,942.4 um
     - 5 x 784.48 + 4 x 5 um
   * - Core width
     - 3,942.72 um
     - Strip length rounded up to whole sites of 0.48 um. The rounding goes
       into the four gaps of each strip.
   * - West pad row
     - 2,755 um
     - 34 pads x 80 um, with a filler of at least 1 um between neighbours and
       at both ends
   * - Usable pad row
     - Core height + 100 um
     - Die height less two corners. Each side adds 50 um ring gap, 180 um
       pad and 140 um seal ring and bond pad, and each corner takes
       180 + 140 um, so (core height + 2 x 370) - 2 x 320 um
   * - Core height
     - 2,657.34 um
     - 2,755 - 100 = 2,655 um, rounded up to whole rows of 3.78 um
   * - Die
     - 4,683 x 3,398 um
     - Core + 2 x (50 + 180 + 140) um, rounded up to whole microns
   * - Channel height
     - About 1,404 um
     - 2,657.34 - 2 x 626.7 um
   * - Macro area
     - 4,916,336 um2
     - 10 x 784.48 x 626.7 um
   * - Core area
     - 10,477,148 um2
     - 3,942.72 x 2,657.34 um
   * - Cell area
     - 557,600 um2
     - Placed design, with scan and repair
   * - Utilization
     - 52.2%
     - (557,600 + 4,916,336) / 10,477,148 after placement, within the
       floorplan check's 2 points of 53%

The flow places the logic timing-driven and without region guidance. Each
bank's queue, pipeline and capture register settle in a band in front of its
own SRAM's pin edge, and the shared logic gathers near the middle of the
channel.

Signals route on Metal2 to Metal5. The strips block Metal1 to Metal4, so the
dispatcher's fanout to the banks and the strips' one-edge pins share the
channel and Metal5 with the power grid.

Power grid
----------

A TopMetal1 and TopMetal2 core ring is fed by the 5 VDD and 5 VSS pads. Its
VDD and VSS lines are 10 um wide and 5 um apart, the kit's recommended
TopMetal2 space beside a line wider than 5 um over a run of more than 50 um
(TM2.bR).
TopMetal1 straps run vertically and TopMetal2 straps horizontally over the
whole core, Metal1 follow-pins run in the rows, and Metal5 straps over the SRAM
strips cross the macros' Metal4 power pins. Strap widths and pitches come from
the IR budget in `Power and IR`_.

Spare cells, decap and fill
---------------------------

Spare cells make up about 2% of the logic instances (fill, decap and taps
excluded), in mixed clusters of about ten cells (NAND, NOR, inverter, buffer,
mux, flip-flop). They are spread so that every point of the standard-cell rows
is within 300 um of a cluster. The requirement asks this of every core point,
but the strips cover most of the core and no cell can stand on a macro, so a
point on a strip's outer edge lies 627 um from the nearest row. The rule is
therefore held on the rows, where a spare can be connected, and this deviation
is listed in the design review. Decap goes into every row gap of four sites or
more that spares do not take, before detailed routing. Fill cells, metal and
active fill meeting the PDK density rules, the seal ring and antenna diodes
follow. Timing and IR are signed again after fill and spare insertion.


Clock structure
===============

``clk`` enters above the gap west of the north strip's middle bank. The pad
drives its net through that gap unbuffered, about 630 um, since no cell can
stand over the strip or in the gap. A chain of repeaters then carries it from
the strip's edge to the channel centre, where a balanced tree fans out
over the channel with the bank bands as taps. Each bank's SRAM clock net leaves
its band's branch about 1 ns ahead of the band's registers (see `Memories`_).
The flow builds that lead explicitly and its reports show it. IHP's fanout
limit of 8 applies to the tree as well.

``ev_clk`` has a small local tree in the front-end region, with the
``ev_afull`` register next to its pad. ``ro_div_clk`` has a local tree at the
east end, and ``ro_clk`` leaves through a 16 mA pad from the divider output.
``tck`` reaches only the TAP. Clock gates are ``sg13g2_slgcp_1`` cells behind
the wrapper ``clock_gate``, with scan enable on their test input, on the bank
pipelines, the readout, the MBIST and the register-file enables.


Key budgets
===========

The port budgets below start from the board timing given in the Ezhou-HIST
integration notes, section Board timing.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Path
     - Budget
     - Plan
   * - SRAM ``A_DOUT`` to capture register
     - 11.111 - 0.3 - 9.45 = 1.36 ns, plus the SRAM clock's lead of about 1 ns
     - Capture register at the pin edge
   * - SRAM input hold
     - About 1 ns at the slow corner
     - SRAM clock about 1 ns early
   * - ``ev_afull``
     - 20 - 13 = 7 ns, less 0.5 ns uncertainty, for clock pad, tree,
       clock-to-output and output pad at 5 pF
     - 0.3 + 0.5 + 0.4 + 3.6 = 4.8 ns (estimate)
   * - Event inputs
     - Setup 20 - 13 - 0.5 = 6.5 ns. Hold from the 2.0 ns minimum input delay.
     - Event tree insertion at the fast corner well under 2 ns, about 1.5 ns
       of hold margin
   * - Readout outputs
     - Setup 22.222 - 10 - 0.3 = 11.9 ns after the forwarded edge, hold at 0
       against it
     - Data launched by ``ro_div_clk``. Hold is met by delay on the data, about
       0.3 ns at the fast corner.
   * - Dispatcher and readout hops
     - One ``clk`` cycle each
     - Registered at both ends, except the readout's lane select, whose
       round trip from ``send_lane`` to ``slot_data`` is described in the
       section Readout path
   * - ``spi_miso`` at 10 MHz
     - 43 ns valid after a rising ``spi_sclk``, of which three ``clk``
       periods synchronize and shift, so 9.67 ns from the ``clk`` edge to
       the pin (an output delay of 1.14 ns against ``clk``)
     - Data and pad enable each leave a register of their own, about 57 ns
       of setup

Changing ``spi_miso`` on the falling edge instead would put it at the pin about
41 ns after the edge against a 50 ns half period, and one more register would
miss.


Power and IR
============

The project's power comparison (see `Verification and sign-off`_) takes the
power of a window of the bench's ``workload`` run and of its ``bist`` run from
the typical Liberty in OpenSTA, so its figures are estimates. The BIST window
draws 120.6 mW against at most 29.8 mW for the workload, because BIST accesses
every macro in every cycle and an SRAM access costs about 155 pJ. BIST is
therefore the heavier load and the sign-off power workload.

The static IR limit is 2% (24 mV) per rail at 1.25 times the heavier load.
Static drop is linear in load, so at the BIST run's own power the limit is
1.6% (19.2 mV), which is the sign-off limit. The die is one level, so this
level takes the whole budget. The core straps are 2.2 um wide at a 75.6 um
pitch. A resistor model of such a grid, fed only at the five VDD pads, dropped
about 8.8 mV at the BIST load on the plan's first outline (estimate). On the
finished layout of release 1.0, sign-off's static IR check read 1.06% (12.7 mV)
at the BIST load, and the IR report, fed at the supply pads alone at 1.25 times
that load, read 15.9 mV on VDD and 14.3 mV on VSS (runs/ir_report.rst).


Verification and sign-off
=========================

The interface specification and a Python reference model come before the RTL.
The self-checking SystemVerilog testbench is written from the specification,
independently of the RTL. Release 1.0's bench has eleven runs, under 40 s
together. Release 1.1's bench, a patch on it, expects the new ID and adds a
twelfth run, ``saturation`` (see `Saturation flag`_).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - ``workload``
     - Sustained uniformly random LORs on spread bins at the 20 ns event
       clock, against the model. Measures the event rate and gives the
       activity for power.
   * - ``core_rate``
     - Event clock driven faster than the core (about 10 ns) so that the FIFO
       does not run empty. Measures updates per core cycle. This is a stress of
       the core side, not an operating point of the event port. With the core
       clock stopped, ``ev_afull`` must rise at the edge that writes the 8th
       FIFO entry.
   * - ``single_bank``
     - Every event to one bank. Forwarding, saturation at both limits, one
       word updated last in a frame and first in the next. Measures core
       cycles per update.
   * - ``spi``
     - Power-up in test mode with the clocks stopped, then reset values.
       Every register at 10 MHz with a 45% low time, refusals, ``spi_miso``
       released while ``spi_cs_n`` is high.
   * - ``readout``
     - Sweep and clear, counter order, ``ro_ready`` stalls, ``RO_LAST``.
       Then a long stall on the first and on the last counter of the last
       word, during which a second readout, a clear and BIST over SPI and
       BIST from the TAP must be refused. The last word must arrive intact,
       and a readout requested right after the end must be taken.
   * - ``frame_tail``
     - An event at every edge while the port is closed, then the port opened
       by ``RUN`` (with the ``CTRL`` write at five phases of ``ev_clk``), by
       the end of ``EV_RESET`` and at the end of a readout: exactly the
       events from the edge after the opening edge are taken and the earlier
       ones counted in ``CNT_PORT_DROP``. Events up to the fall of ``RUN``
       and through the sender's tail, every frame's totals against the
       model, ``CNT_PORT_DROP``. Then 40 short
       frames, each ending with one event in the last tail cycle while a
       readout is pending, to each lane of each bank of word 0 in turn. Then
       a held event released against a rise of ``RUN`` moved one core cycle a
       step, which must leave the new frame's counts exact at every step.
   * - ``reset_rst_n``
     - ``rst_n`` in mid-traffic, an access in the first cycle after, the
       automatic clear. ``rst_n`` while the readout port holds a counter
       with ``ro_ready`` low, then ``ro_ready`` high and a STATUS read in the
       first cycle after, with ``ro_valid`` low until a new readout. A
       release of ``rst_n`` under an event at every edge, to check the edge
       at which the event domain leaves reset.
   * - ``reset_ev``
     - ``CTRL.EV_RESET`` in mid-traffic, the flush, the first event after.
       ``RUN`` and ``EV_RESET`` while the readout port holds a counter with
       ``ro_ready`` low. The readout must arrive intact, events offered
       meanwhile must not be counted, and the port must open only after the
       readout. Then ``EV_RESET`` and ``BIST`` in one write, with the core
       clock held while 16 events fill the FIFO. BIST must not start before
       the flush has emptied the FIFO, and no event may be counted.
   * - ``bist``
     - BIST on every macro, results, refusal during a readout, the automatic
       clear after it. Sign-off power workload.
   * - ``jtag``
     - IDCODE, BYPASS, BIST through the TAP, and a ``rst_n`` pulse after it
       that must not restart BIST. A second start polled straight from its
       Update-DR, a start refused during the automatic clear and one refused
       while ``RUN`` is 1, and a start left pending while the tail cannot
       end: no poll may show ``BIST_DONE`` before the start's own run is over,
       and a refused start must end with ``REFUSED``. Then ``jtag_trst_n`` in mid-traffic after
       that completed BIST run: no BIST starts and the IDCODE comes first.
       With one faulty cell in each of the chosen banks, BIST must flag
       exactly those banks.
   * - ``saturation`` (release 1.1)
     - Clamps at +32767 and -32768 in both strips, a clamped counter brought
       down by delayed events, the W1C clear, a rise of ``RUN``, a W1C write
       and a rise of ``RUN`` moved across a clamp's arrival, ``DRAINED`` after
       the last flag, and readout, clear and BIST leaving the bit clear.
   * - ``vectors``
     - Fixed events against the bins that the reference model computes,
       including every drop rule, the ends of each configuration field, and a
       ``SPAN_HALF`` = 0 case that exercises every ring value.

The bench's SRAM model behaves as the kit's, except that two plusargs can
give chosen banks one faulty cell, either stuck at 1 or unable to fall from 1
to 0 (a transition fault). A read during a write returns the written data, so
only a read of the array shows the transition fault. Only the ``jtag`` run
sets these plusargs.

The throughput figures sit at the hardware's own limits. Each is therefore
taken over a steady window that leaves out pipeline fill and drain, and printed
to two decimals, the precision of the method. In the ``workload`` and
``core_rate`` runs, events are drawn only inside the view window and the
capacity, the run requires ``CNT_DROPPED`` to be 0 and checks ``CNT_UPDATES``,
so a dropped event cannot pass for an update.

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 42

   * - Figure
     - Goal
     - Run
     - Measured as
   * - ``bench_event_rate_mevents``
     - at least 50.0
     - ``workload``
     - Events accepted per event-clock cycle in which one was offered, times
       50, with ``ev_afull`` low throughout
   * - ``bench_updates_per_cycle``
     - at least 1.0
     - ``core_rate``
     - Events accepted between two rising edges of ``ev_afull`` (equal FIFO
       occupancy), over the core cycles between them
   * - ``bench_bank_cycles_per_update``
     - at most 2.0
     - ``single_bank``
     - Core cycles between two rising edges of ``ev_afull``, over the events
       accepted between them, all to one bank

The bank loop's Murphi model (``make model``) is described in `Bank loop`_.

Sign-off is the installed ``signoff`` command with the configuration
``signoff/ezhou_hist.toml``, which includes the locked limits of this
specification. The configuration adds the design files, the three modes and
their constraints, the pads' Liberty at each corner, the power workload, scan
as inserted logic, the clock-domain crossings, port budgets for JTAG and for
the scan ports in ``shift``, and the output pads as macro pins for timing. It
checks the bench on RTL and netlists, coverage, mutants, equivalence, crossings,
timing in every mode at the slow and fast corners with extracted parasitics and
5% OCV, port budgets, electrical rules, placement, routing, antennas, the grid,
static IR, DRC and LVS.

The project's own scripts check what the command does not measure. Each has a
self-test that breaks a copy of its input and must then fail.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - What it checks
     - Self-test
   * - ``scripts/fourstate.sh``
     - An Icarus simulation of the RTL with the kit's cell, SRAM and pad
       models, in which no control output is unknown after reset
     - One copy of the RTL loses the almost-full register's reset, another
       the bank owner's
   * - ``scripts/power_compare.sh``
     - The power of the ``workload`` and ``bist`` windows (see
       `Power and IR`_), and that BIST is the heavier load
     - The two windows swap labels
   * - ``scripts/power_final.sh``
     - The power of the ``workload`` window on the final netlist with
       sign-off's typical parasitics, by group (clock network, registers,
       combinational, physical-only cells, macros, pads), with the core
       figure without macros and pads at most 85% of release 1.1's
       19.410 mW
     - A swapped netlist, a wrong scope and truncated parasitics
   * - ``scripts/scan_shift.sh``
     - A shift simulation through every chain of the stitched netlist
     - One chain has two flops swapped and another is cut, and exactly those
       two must fail
   * - ``scripts/check_floorplan.tcl``
     - The placed design against utilization, macro legality, strips,
       orientation, macro spacing, keep-outs, halos, pad sides, supply and
       clock pads, scan flops and chains, and routing layers
     - One macro abuts its neighbour and one chain is cut
   * - ``scripts/check_finish.tcl``
     - The finished design against utilization, spare-cell share and reach,
       decap, at most 1,000 tie cells (spare clusters' included), at most 8
       pins a tie net, no constant pin on a rail, and no buffer or inverter
       without a load (spare cells aside)
     - One spare cluster is removed, and in separate copies a buffer without
       a load is added, a tie net gets 9 pins, a ``RESET_B`` moves to the
       rail and tie cells are added past the limit

``make ci`` is the continuous integration run on every landing. It runs
``signoff run --only lock,design,bench,coverage,mutants`` on the RTL,
then the flow through global placement, which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, with the floorplan check and its self-test. It then runs
``signoff run --early`` on the placed database, the scan shift simulation on
that database and the four-state check.

``make signoff`` rebuilds everything from a clean checkout to GDS, runs the
command, then every script above with its self-test, and then the kit's extra
DRC rules in a sign-off run of their own (``signoff/ezhou_hist_extra.toml``,
``--only drc``), since a release run of a design of this size leaves them out.
The design is signed off when the main run gives SIGNOFF PASS and those
scripts and the extra-rules run pass. Release 1.0
was signed off so, with routing, fill, GDS, DRC, LVS, static IR and every
script run on the finished ten-bank design (runs/release_1_0.rst).
