========================
Ezhou-HIST design review
========================

Before design work started, the plan was checked against the requirements by
working concrete cases through it: ordinary operation, limits and mode
changes, pin and area counts against the floorplan, and timing and power
budgets. A second reading of the plan added R12 to R16, and a review of the
ten-bank floorplan redesign added R17 to R21. Each finding below is
a fault shown by a failing case, and the plan was fixed for each. The fixes
are part of the Ezhou-HIST specification and the Ezhou-HIST interface.

Severity is high where counts or frames are lost or wrong, medium where a
timing, area or measurement target cannot be met as planned, and low where an
electrical rule is broken. The bench runs are those listed in the
specification, section Verification and sign-off. A status of planned means
that the covering run needs a database that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 18 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The FIFO is empty with both pointers at 8. A soft reset of the event
       domain that zeroes only the write pointer makes the read side see 24
       entries, so it pops old events and counts them again.
     - high
     - ``CTRL.EV_RESET`` never resets one pointer alone. It holds
       ``ev_afull`` high and ignores ``ev_valid`` while the core discards
       until the FIFO is empty, and ``STATUS.FLUSH_DONE`` shows the end.
     - ``reset_ev``
     - Bench, every landing
   * - R2
     - A BIST start left in the TAP survives a board ``rst_n`` while
       ``tck`` is stopped and ``jtag_trst_n`` is high. The core sees the
       request after reset and a March run overwrites the banks during
       configuration.
     - high
     - ``rst_n`` also clears the TAP's MBIST registers, and the core acts only
       on a request toggle that changes after its own reset, acknowledged
       back to the TAP.
     - ``jtag``, gate-level runs from all ones
     - Bench, every landing. Gate-level runs on the final netlist passed in
       release 1.0.
   * - R3
     - One ``CTRL`` write ends the frame and requests a readout. An event
       accepted just before, or one from the sender's tail, reaches its bank
       in mid-sweep and lands in the next frame or on top of the zero.
     - high
     - The port takes a four-edge tail and then closes. A readout, clear or
       BIST starts only after the end of the tail and with the FIFO and core
       pipeline empty, and the dispatcher is held until it ends.
     - ``frame_tail``
     - Bench, every landing
   * - R4
     - The last update of a frame leaves word 37 at 120 in the write stage.
       After the sweep clears it, the next frame's first update to word 37
       matches on address and writes 121 instead of 1.
     - medium
     - Forward only a valid result of the immediately preceding read slot.
       Zero writes go through the write stage, and writes that bypass it
       clear its valid.
     - ``make model``, ``single_bank``
     - Model by ``make model``. Bench, every landing.
   * - R5
     - At one event per 20 ns the core sees at most 0.556 updates per cycle,
       so the goal of one update per cycle cannot be read. Windows that
       include fill and drain read 49.94 Mevents/s or more than 2.0 cycles per
       update.
     - high
     - A ``core_rate`` run drives the event clock faster than the core. Each
       figure is taken over a steady window between equal FIFO states and
       printed to two decimals.
     - ``workload`` and ``core_rate`` with ``CNT_DROPPED`` = 0,
       ``single_bank``, sign-off goals
     - Bench and goals, every landing
   * - R6
     - At 7 banks the strip of four fixes the core at 3,340 x 2,620 um, and
       4.23 mm2 of macros and cells fill only 48.3% of it.
     - medium
     - ``NUM_BANKS`` takes only 6, 8 or 10. The first synthesis left the cell
       area below the floor that 53% needs with strips of four, so the macros
       were rearranged as two strips of five, flush with the core edges and
       without a centre gap.
     - The run record Trial synthesis and bank count, placed-utilization
       check in CI
     - Size count done. Utilization checked in CI, every landing.
   * - R7
     - Abutted macros join their Metal3 word lines at the shared edge, so one
       row's word line drives the neighbour's, and Metal1 shapes 0.12 um apart
       break the 0.18 um rule. Mirroring does not help.
     - high
     - Neighbours keep 5 um gaps under placement blockages, and the macros
       keep a halo to the rows.
     - Macro-spacing item of the floorplan check in CI, DRC and LVS of the
       first full GDS
     - Spacing checked in CI, every landing. DRC of the main rules and LVS
       passed in release 1.0.
   * - R8
     - With the SRAM clock balanced to the bank registers, every ``A_ADDR``,
       ``A_DIN`` and ``A_BM`` input misses hold by 0.9 to 1.06 ns at the slow
       corner, about 80 delay cells a macro.
     - medium
     - The SRAM clock pins are clocked about 1 ns ahead of the bank
       registers.
     - Sign-off timing, slow and fast corners
     - Every SRAM input met hold at every corner in release 1.0
   * - R9
     - If ``spi_miso`` changes on the falling ``spi_sclk`` edge, it reaches the
       pin 41 ns later against a 50 ns half period, and one more register
       misses. A push-pull ``spi_miso`` cannot share a bus.
     - medium
     - ``spi_miso`` changes after the synchronized rising edge and is released
       while ``spi_cs_n`` is high.
     - ``spi``
     - Bench, every landing
   * - R10
     - Case analysis on ``A_BIST_EN`` selects no Liberty arc, and ``A_DOUT``
       is timed from ``A_CLK`` while BIST reads use ``A_BIST_CLK``. The
       datasheet also forbids an access next to a change of ``A_BIST_EN``.
     - medium
     - ``A_CLK`` and ``A_BIST_CLK`` share one ungated net per bank, the
       MBIST-active register is timed at the core clock in ``func`` and
       ``bist``, and both ports idle around the switch.
     - ``bist`` on RTL and final netlist, sign-off timing in ``bist`` mode
     - Bench, every landing. The ``bist`` run on the final netlist and the
       BIST read paths in ``bist`` mode passed in release 1.0.
   * - R11
     - A ``sg13g2_buf_8`` driving 5 pF into an input gives a 4.1 ns edge at
       the slow corner, over the input pad's 3.5 ns slew limit.
     - low
     - The 5 pF load applies to outputs only.
     - Sign-off electrical checks
     - No input pad pin over its slew limit in release 1.0
   * - R12
     - A BIST request during a readout starts the March run in mid-sweep and
       destroys the unread part of the frame.
     - high
     - One arbiter owns the banks. A request during another operation is
       refused with ``STATUS.REFUSED``, and requests in one cycle rank
       READOUT, then CLEAR, then BIST.
     - ``bist``
     - Bench, every landing
   * - R13
     - Nothing clears the banks before the first frame after power-up, reset
       or BIST, so that frame adds to random contents or BIST patterns.
     - high
     - The arbiter clears every bank after core reset and after BIST, with the
       port closed and ``STATUS.CLEAR_BUSY`` set meanwhile.
     - ``reset_rst_n``, ``bist``, gate-level runs from random memory contents
     - Bench, every landing. Gate-level runs on the final netlist passed in
       release 1.0.
   * - R14
     - The throughput runs could count dropped events as updates and report a
       rate that the banks did not reach.
     - medium
     - The ``workload`` and ``core_rate`` runs draw events only inside the
       view window and the capacity, require ``CNT_DROPPED`` = 0 and check
       ``CNT_UPDATES``.
     - ``workload`` and ``core_rate`` with ``CNT_DROPPED`` = 0
     - Bench, every landing
   * - R15
     - The end-of-tail report and the FIFO write pointer cross on separate
       synchronizers, so the report can arrive first and a readout start
       with the last tail event still on its way.
     - high
     - The end of the tail is raised at least two ``ev_clk`` edges after the
       last FIFO write pointer update that the tail can cause, and an RTL
       assertion checks the order.
     - ``frame_tail``
     - Bench, every landing
   * - R16
     - A reset of the TAP alone returns the request toggle to 0 while the
       core's copy is 1. The core reads the change as a request, starts BIST
       and erases the frame.
     - high
     - The request toggle is reset by ``rst_n`` only, never by
       ``jtag_trst_n``.
     - ``jtag``, with ``jtag_trst_n`` after one completed BIST run
     - Bench, every landing
   * - R17
     - The ten-bank floorplan sent the north and south pad nets and the
       ``clk`` net across the strips on Metal5. The SRAM straps run along
       Metal5 over every macro (31 over one bank), so a crossing wire has no
       free Metal5 track, and ``clk`` stood 395 um from the nearest gap.
     - medium
     - The signal pads of both edges are centred on the gap west of each
       strip's middle bank, with ``clk`` exactly above it, and their nets
       cross through the gap.
     - The floorplan check in CI (``clk`` within 1 um of a gap centre)
     - CI, every landing
   * - R18
     - The readout's bank and lane select was reported to fail once 5% OCV
       is applied, on the claim that no flow stage sets a derate.
     - none
     - No change. The mode constraints set the 5% derates, so every flow
       timing report, including the placed -0.022 ns on this path, already
       holds them.
     - Sign-off timing
     - Closed. In run nb10_signoff pass 2 this path,
       ``send_bank[0]`` to ``slot_data[0]``, missed setup by 0.036 ns at the
       slow corner. With the lane selected at each bank it met, and in
       release 1.0 every setup endpoint met at the slow corner (worst
       +1.167 ns inside the core, +0.876 ns at the ``ev_afull`` output).
   * - R19
     - The MBIST data register shows per-bank results for banks 0 to 7 only.
       A fault in bank 8 or 9 shows over JTAG only as the any-bank fail bit.
     - low
     - The register is widened to 8 + ``NUM_BANKS`` bits (18), with a fail
       flag for every bank in bits 17:8, as ``BIST_RESULT`` has.
     - ``jtag``, which reads faults in banks 8 and 9 over JTAG
     - Bench, every landing
   * - R20
     - The chain lengths stated in the interface did not match the stitched
       chains (375 to 377 flops), so a shift pattern written from the text
       would drop bits.
     - low
     - The interface gives the chains' domains and leaves lengths to the
       flow's chain report, which the scan shift simulation reads.
     - Scan shift simulation
     - CI, every landing
   * - R21
     - The requirement puts every core point within 300 um of a spare
       cluster, but a point on a strip's outer edge lies 627 um from the
       nearest row, where no cluster can stand.
     - low
     - The rule is held on every point of the rows, and the deviation is
       stated in the specification, section Floorplan.
     - The finish check
     - Every row point within 239 um of a spare in release 1.0

Two points were noted without a change. The locked ceiling of 62,000 cells was
twice the planned size of 31,000, so the size check alone would admit far
more. It only bounded synthesis settings. After the first synthesis the
planned size was corrected to about 20,400 cells and the ceiling to 41,000.
The readout outputs are about 0.3 ns short of hold at the fast corner until the
planned delay on the data is added, which the specification's budgets include.

Readout lane selection
======================

Sign-off's electrical check found slew and capacitance misses on the 640 nets
that carried each bank's capture word across the channel to the readout's word
buffers. The readout was changed so that each bank selects the 16-bit lane
beside its capture register (specification, section Readout path). The changed
plan was read against the requirements alone, and the findings below were
raised. Status names the run that settles each, or says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 28 15 14

   * - No.
     - Finding
     - Severity
     - Response
     - Covered by
     - Status
   * - R-RO1
     - The plan did not say when READOUT ends. If it ended with the last
       zero write, a BIST start, a clear or new updates could reload the
       capture registers while the last word is still being sent.
     - major
     - The plan states that READOUT ends only after the port has taken the
       last counter of the last word. The RTL's sweep waits in its last state
       until the slot is free and ``ro_valid`` is low before it reports done.
     - ``readout`` (``ro_ready`` stalls, ``RO_LAST``, and a stall on the
       first and then the last counter of the last word, during which a
       second readout, a clear and BIST over SPI and BIST from the TAP are
       requested), ``bist`` (refusal during a readout)
     - Text fixed, bench passes. Every request during the stall is refused,
       ``READOUT_BUSY`` stays 1 while the last counter is held, the last
       word arrives intact and a readout requested right after the end is
       taken.
   * - R-RO2
     - The capture register's load condition was not stated, so a write
       could appear to reload it during the send.
     - major
     - The plan states that the capture register is clocked only in the
       cycle after a read, functional or BIST. Its clock gate is enabled by
       the read-done flag alone.
     - ``readout`` compares every counter of every bank with the model
     - Text fixed, bench passes
   * - R-RO3
     - The plan did not state the drain condition for entering READOUT, so
       the last update of a frame could race the first sweep read.
     - major
     - The plan states the condition that the RTL already has: the addresser
       and dispatcher idle and every bank's credits returned, with the
       registered hops after it.
     - ``frame_tail`` (40 frames, each ending with an event in the last
       tail cycle while a readout is pending, to each lane of each bank of
       word 0 in turn)
     - Text fixed, bench passes. Every such update is in the counters that
       the readout sends.
   * - R-RO4
     - The round trip of ``send_lane`` and the lane in one cycle had no
       budget breakdown, and the plan's 6.8 mm did not follow from the
       floorplan.
     - major
     - The distance is stated from the floorplan, and the path is timed at
       every stage. It was the worst placed path (-0.214 ns before repair at
       the slow corner) and met setup after the clock tree's repair.
     - Flow timing reports, sign-off ``slack``
     - See runs/closure.rst for the routed and extracted figure
   * - R-RO5
     - The plan named banks 0 and 4 as the west-end banks, which holds for the
       eight-bank floorplan only.
     - minor
     - Corrected to banks 0 and 5.
     - Text
     - Fixed
   * - R-RO6
     - The three-cycle wait from the read command to valid capture registers
       is not derived in the plan.
     - minor
     - The wait and the sweep's command timing are unchanged by this change.
       No cycle table was added.
     - ``readout``
     - Open (text)
   * - R-RO7
     - The budget row still said that every readout hop is registered at both
       ends.
     - minor
     - The row now names the round trip as the exception.
     - Text
     - Fixed
   * - R-RO8
     - ``send_lane``, ``send_bank`` and the slot register had no widths or
       reset values.
     - minor
     - A register table was added to the section Readout path.
     - Text
     - Fixed
   * - R-RO9
     - The bank-loop model does not hold the captured word over a send of
       varying length.
     - minor
     - No model change was made.
     - ``make model``
     - Open
   * - R-RO10
     - No bench case asserts ``rst_n`` or ``CTRL.EV_RESET`` during a send
       with ``ro_ready`` low.
     - minor
     - Both cases were added, each with an access in the first cycle after
       the reset ends.
     - ``reset_rst_n`` (``rst_n`` while the port holds a counter),
       ``reset_ev`` (``RUN`` and ``EV_RESET`` while the port holds a
       counter)
     - Bench passes. After ``rst_n``, ``ro_valid`` stays 0 and STATUS reads
       its reset value. ``EV_RESET`` leaves the readout intact, and the port
       opens only after the readout.
   * - R-RO11
     - Synthesis may merge the lane and bank selections, so the 160 crossing
       wires hold only if the lane selections stay beside the capture
       registers.
     - note
     - ``make lane-report`` places each bank's lane selection against its
       capture registers and counts the crossing wires.
     - ``make lane-report`` (runs/lane_select.rst)
     - On the rebuilt base's placed, clock-tree and routed databases each
       bank has 80 lane-selection cells 48 to 215 um from its capture
       registers and 16 crossing wires, 160 in all, and so has the
       finished database (release 1.1's report is the same).
   * - R-RO12
     - BIST does not reach the lane selection, so only a functional readout
       exercises the round trip at speed.
     - note
     - ``make gls`` gains a ``readout`` run at the slow and fast corners,
       cut after the bench's short sweeps (360 counters, every bank's four
       lanes in eight words).
     - ``make gls`` (runs/gls.rst)
     - Both readout replays matched on the clock-tree and the routed
       databases of the rebuilt base, and on its finished database with the
       other six runs (8 of 8). Release 1.1's run with its patched bench also
       matched 8 of 8.
   * - R-RO13
     - The change moves power, and the BIST-against-workload comparison was
       measured before it.
     - note
     - The power comparison runs again in every ``make signoff``.
     - ``scripts/power_compare.sh``
     - See runs/closure.rst
   * - R-RO14
     - Each word leaves the port idle for one or two cycles, which lengthens a
       sweep by about 3%.
     - note
     - The sequencing is the same as before the change, so the readout time
       is unchanged.
     - None
     - Noted
   * - R-RO15
     - Cell counts, utilization and chain lengths were derived with the 640
       word-buffer flops.
     - note
     - They are derived again from the new run.
     - Floorplan check, scan shift simulation, sign-off ``size``
     - See runs/closure.rst

Release 2.0 area and power recovery
===================================

Release 2.0 lays out every layer again with release 1.1's function, to take
out the area and power that serve no function in release 1.1's finished
database (architecture, section Release 2.0). The plan was read against the
requirements, and the findings below were raised. Status names the run that
settles each, or says that it is open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 28 15 14

   * - No.
     - Finding
     - Severity
     - Response
     - Covered by
     - Status
   * - A1
     - About 1,290 of release 1.1's 5,600 tie cells hold the SRAMs' constant
       pins (``A_BM``, ``A_BIST_BM``, ``A_DLY``), so sharing only the
       flip-flops' reset ties leaves about 2,000 against the limit of 1,000.
     - medium
     - Every tie net is shared after global placement, the SRAM pin edges
       included, at most 8 pins a cell within 150 um (half perimeter). The
       limit counts the spare clusters' ties.
     - The finish check's tie count by net kind
     - Done. The release 2.0 build holds 818 tie cells (677 in the core, 593
       of them holding 8 pins, and 141 in the spare clusters), none over 8
       pins and no constant pin on a rail (release 2.0 record, section
       Release build and release run).
   * - A2
     - Release 1.1's power cannot be measured again at the new head, and the
       existing power comparison reads the synthesized netlist without clock
       tree or wires.
     - high
     - A power script reads the final netlist with sign-off's extracted
       parasitics and the sustained workload's activity. It runs once on
       release 1.1's signed-off database, and that figure is committed with
       the checksums of what it read.
     - The baseline record of release 1.1's power, and the 2.0 power run
     - Done. Release 1.1: 19.410 mW without macros and pads; the release
       2.0 build: 15.383 mW, 79.3% (``make power-final`` in the release
       run, with its self-test).
   * - A3
     - Sign-off leaves the kit's extra DRC rules out of a release run of a
       design of over 10,000 cells.
     - high
     - ``signoff/ezhou_hist_extra.toml`` runs ``--only drc`` with the extra
       rules after the release run, never beside it, and ``make signoff``
       fails on any counted marker.
     - That run, in the release 2.0 record
     - Done. ``make signoff`` of the release ran it after the release run
       and the own checks: drc 3 of 3 items passed in 4,381 s, 914 Pad.fR
       markers inside the kit's pad cells noted and not counted.
   * - A4
     - Release 2.0 moves area and power by far more than the record's 2%, so
       a first release run fails the record check.
     - medium
     - The release session builds, runs ``--record`` and commits the record,
       then makes the release run from a clean checkout.
     - The release record
     - Done. The ``03f18e4`` build's record run was committed in
       ``2add613``, and the release run of the from-empty build at
       ``2add613`` passed the record check (20 of 20 items).
   * - A5
     - Releases 1.1 and 2.0 read the same ID and IDCODE with different scan
       chains, so a tester that selects patterns by IDCODE loads the wrong
       ones.
     - medium
     - The ID stays, since the function is release 1.1's. The integration
       notes say that a part's revision comes from its marking and its scan
       patterns from its own build's chain report.
     - Ezhou-HIST integration notes, section Release 2.0
     - Done

Release 2.1 corrections
=======================

Release 2.0 was read against the interface after its sign-off. Two rules were
broken in the RTL and two budgets were held by no constraint. Release 2.1 is
a new layout with these four mended and no other change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 28 15 14

   * - No.
     - Finding
     - Severity
     - Response
     - Covered by
     - Status
   * - C1
     - The event sampled at the edge at which the port opens is taken and
       counted, where the port rule judges it by the state before that edge
       and ignores it. A legal sender never sends there.
     - low
     - The capture register takes the port state before its edge with the
       event, and the tail state is one edge shorter, so the same tail
       edges are taken.
     - ``frame_tail``, openings by ``RUN`` at five ``ev_clk`` phases, by
       the end of ``EV_RESET`` and at a readout's end
     - Done in release 2.1
   * - C2
     - A TAP poll right after a start returns the previous run's
       ``BIST_DONE`` and fail flags, and a refused start looks like a
       finished run to a JTAG-only host.
     - medium
     - The core acknowledges a start only once the arbiter has refused it
       (with a new ``REFUSED`` bit) or its run has cleared ``BIST_DONE``,
       and the register shows ``BIST_DONE`` only for an answered, accepted
       start.
     - ``jtag``: second start polled from its Update-DR, refusals during the
       automatic clear and while ``RUN`` is 1, a pending start
     - Done in release 2.1
   * - C3
     - ``spi_miso`` had an output delay of 0 against ``clk``, so nothing
       held the 9.67 ns from the ``clk`` edge to the pin that the 43 ns
       valid time leaves.
     - medium
     - An output delay of 1.14 ns. The pad enable leaves a register of its
       own, and both launching registers take the clock about 0.6 ns ahead
       of the mean, listed as clocked apart.
     - Sign-off's slack and sdc checks, and the budget check with its
       self-test (``scripts/check_budgets.sh``)
     - Done in release 2.1
   * - C4
     - Case analysis on the MBIST-active register made its hop into every
       bank a constant in ``func`` and ``bist``, so it was never timed at the
       core clock.
     - medium
     - No case value on the register. Both modes time the hop at one
       ``clk`` period.
     - Sign-off's slack check, and the budget check with its self-test
     - Done in release 2.1

Release 3.0 plan (100 MHz speed grade)
======================================

Release 3.0 runs release 2.0's design with ``clk`` at 10.0 ns and the
divided readout clocks at 20.0 ns, every port budget kept in nanoseconds
(architecture, section Release 3.0: 100 MHz speed grade). The plan was read
against the requirements before any RTL change. S1 comes from a bench run at
10 ns made before the review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 28 15 14

   * - No.
     - Finding
     - Severity
     - Response
     - Covered by
     - Status
   * - S1
     - Run at 10 ns, release 2.0's bench fails three of its twelve runs.
       ``core_rate`` and ``single_bank`` measure between rises of
       ``ev_afull``, which never rises once the core keeps up with a 10 ns
       or 20 ns sender, and the SPI case's sender that ignores ``ev_afull``
       no longer overflows the FIFO.
     - high
     - Every sender that must outrun the core runs at 0.9 of the core's time
       per update (one cycle across banks, two into one bank), taken from
       ``+period_ns``, so each run checks and measures the same thing at any
       period from 10 to 11.111 ns. Other cases whose meaning rests on the
       core's speed are fixed the same way.
     - Sign-off's bench on release 2.0's RTL at both periods (runs/bench_period.rst)
     - Done. At ``77a535f`` every run passes at 11.111 and 10.0 ns with
       50.00, 1.00 and 2.00, and the default mutant draw and a second one
       catch 30 of 30 and 20 of 20 at both periods. The readout holds follow ``ro_valid``,
       so the bench also accepts 3.0's added readout latency
   * - S2
     - The power, gate-level and view scripts, synthesis's delay target and
       the four-state harness hold 11.111 ns, so a 10 ns build would be
       measured at 90 MHz and the views' self-test would damage nothing.
     - high
     - Every place that times or runs the core reads the period from
       design.json, and the views' damage is a fraction of the view's own
       period.
     - The 3.0 power, gate-level and view runs, with a 10 ns clock in their
       logs
     - Open, for the speed job
   * - S3
     - ``spi_miso`` is held to one core cycle, which its 4 mA pad into 5 pF
       can't meet at 10 ns.
     - medium
     - ``spi_miso`` is timed to the SPI interface's own budget as a
       multicycle path of a stated number of core cycles, with its proof or
       an assertion.
     - Sign-off's slack and exceptions checks at 10 ns
     - Open, for the speed job. Release 2.0 at 10 ns misses by 0.438 ns on
       the pad enable from ``cs_n_synced``; the data path keeps +0.11 ns and
       must stay at one cycle to keep the specification's 43 ns valid time
       (runs/period_10ns_2_0.rst)
   * - S4
     - With design.json's target at 10.0 ns, a separate 90 MHz timing run
       fails sign-off's sdc check.
     - medium
     - No separate 90 MHz run. Port budgets are in nanoseconds and hold does
       not depend on the period, so setup met at 10 ns covers 11.111 ns.
     - The plan
     - Open, for the speed job. One budget is not in nanoseconds alone:
       ``spi_miso``'s 43 ns valid time counts three core cycles of
       synchronization, so at 11.111 ns the register-to-pin time must stay
       within 9.67 ns (runs/period_10ns_2_0.rst). Release 2.1 holds it with
       an output delay of 1.14 ns against ``clk`` (C3)
   * - S5
     - One bank keeps up with the event port only at exact clock ratios.
       With the core 50 ppm slow and ``ev_clk`` 50 ppm fast, a single-bank
       stream fills the queues in about 3 ms and ``ev_afull`` then pulses.
     - medium
     - The plan and the integration notes state one update per two core
       cycles, 50 M updates/s at 100 MHz, with ``ev_afull`` still
       throttling a faster sender.
     - The integration notes, and the single-bank figure with the bench's
       faster sender
     - Open for the integration notes; the bench's single-bank sender runs
       at 1.8 core cycles an event at any period
