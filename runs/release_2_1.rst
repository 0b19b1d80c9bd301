Release 2.1
===========

Release 2.1 is a new layout of release 2.0's design with four corrections
(Ezhou-HIST design review, section Release 2.1 corrections) and no other
change of function: the event port's opening edge, the TAP's BIST answer, and
two budgets that no constraint held, the ``spi_miso`` valid time and the
MBIST enable's hop into the banks. The pads, pad map, outline, macro
placement, clocks, modes, ID and IDCODE are release 2.0's.

RTL and constraints
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Item
     - Cause in release 2.0
     - Change in release 2.1
   * - C1
     - ``ev_frontend`` judged the captured event one edge later by the port
       state after its capture edge, so the event sampled at the opening
       edge was written and counted.
     - The capture register also takes the state before its edge. TAIL is
       one edge shorter in state, so edges k+1 to k+4 are still taken and
       ``tail_done`` still rises at k+7.
   * - C2
     - The TAP captured ``BIST_DONE`` as it stood, and the core returned the
       acknowledgement before the arbiter decided.
     - ``mbist_request`` acknowledges once the arbiter has refused the start
       (``ack_refused``, synchronized into ``tck`` as DR bit 5) or once
       ``BIST_DONE`` is 0 after acceptance. The DR shows ``BIST_DONE`` only
       when ``REQ`` equals ``ACK`` and ``REFUSED`` is 0.
   * - C3
     - Output delay 0 against ``clk`` on ``spi_miso``.
     - Output delay 1.14 ns (9.67 ns from the ``clk`` edge to the pin). The
       pad enable leaves a register of its own (``spi_miso_en``), and both
       launching registers take the clock about 0.6 ns ahead of the core
       clock's mean (listed as clocked apart).
   * - C4
     - ``set_case_analysis`` on ``u_core.u_mbist.bist_enable_reg/Q`` (0 in
       ``func``, 1 in ``bist``), and the flow lifted it to repair.
     - No case value. ``bist`` times the same paths as ``func``, and the
       flow's lifting of it is gone.

Bench
-----

Each new case failed on release 2.0's RTL and passes on release 2.1's, with
``+period_ns`` at 11.111 and 10.0. The bench stops at its first failure, so
the later cases' failures on the old RTL were read from copies of the bench
that skip the earlier ones, which were not kept. The messages on release
2.0's RTL were::

  frame_tail: RUN set 0.0 ns after an event clock edge: CNT_EVENTS is 6, expected 5
  jtag: the poll from the second start's Update-DR reads 0x3ff1a, BIST_DONE 1, REFUSED 0
  jtag: start during the automatic clear: poll 1 reads 0x3ff1b, BIST_DONE of an earlier run after a refused start
  jtag: the poll from the pending start's Update-DR reads 0x3ff19, BIST_DONE 1, REFUSED 0
  readout: MBIST reads 0x3 after a TAP request at the first counter of the last word, expected it acknowledged with REFUSED

In ``frame_tail`` the opening by ``RUN`` is repeated with the ``CTRL`` write
0, 4, 8, 12 and 16 ns after an ``ev_clk`` edge, and each read 6 events and one
drop too few on the old RTL. The opening at the end of ``EV_RESET`` checks
the taken events exactly but the drops only within a range, since events
under ``EV_RESET`` are not counted and the edge at which the event domain
leaves it is not seen at the pins. Four hand-made faults in copies of the RTL
were each caught (the old opening rule, an acknowledgement that ignores
``BIST_DONE``, and ``BIST_DONE`` or ``REFUSED`` shown without comparing
``REQ`` with ``ACK``). The acknowledgement that ignores ``BIST_DONE`` is
caught only by the pending start, since an idle core clears ``BIST_DONE``
within a few cycles of the start.

Sign-off's function checks on the new bench: 17 of 17 runs, coverage 99.15%
of lines and 95.96% of branches, mutants 30 of 30 and 20 of 20 in the default
draw and in ``--seed 2``. Not reached: ``EV_RESET`` during TAIL and the TAP's
Pause-DR and Pause-IR states.

Budget check
------------

``scripts/check_budgets.sh`` times, in ``func`` and ``bist``, the
``spi_miso`` data and pad enable against 43 - 3 x period and the MBIST
enable's hop into every bank's ``slice_enable`` for setup and hold at one
``clk`` period. With release 2.0's constraints on the 2.1 netlist it failed
with 24 misses::

  check_budgets: func: spi_miso data from u_spi_slave.transmit_shift[31]_reg/Q, required 10.811 ns against clk, budget 9.667 ns
  check_budgets: FAIL func: the MBIST enable hop to u_core.gen_bank[0].u_bank.slice_enable_reg is not timed for setup
  check_budgets: FAILED, 24 misses

Its self-test puts each fault into a copy of the constraints (the output
delay back to 0, the case analysis back into ``func.sdc``) and passes only
when the check fails and names it. It runs in CI on the placed database and
in the own checks on the finished one. It judges what the constraints hold:
it reads no parasitics and leaves the clocks ideal, so the slacks that it
prints are not timing figures. Sign-off's slack check, which reads the same
constraints, times these paths on the extraction.

Layout
------

The first build at ``70610ba`` was stopped in timing repair. On its routed
database both ``spi_miso`` paths missed the new budget at the slow corner,
and repair could not mend them::

     2    0.022    0.098    0.405    3.392 v u_spi_slave.transmit_shift[31]_reg/Q (sg13g2_sdfrbpq_2)
     1    0.067    0.045    0.157    3.551 v rebuffer13585/X (sg13g2_buf_16)
     1    0.214    0.071    0.138    3.703 v wire11687/X (sg13g2_buf_16)
     2    5.162    7.004    5.904    9.702 v u_pad_spi_miso/pad (sg13g2_IOPadTriOut4mA)
                                     9.671   data required time
                                    -0.031   slack (VIOLATED)
  [WARNING RSZ-0075] makeBufferedNet failed for driver u_spi_slave.transmit_shift\[31\]_reg/Q

The data register stood 1.5 mm from its north pad and the enable register
0.7 mm, among the SPI logic in the channel, and the 4 mA pad alone takes
5.9 to 6.0 ns into 5 pF of the 9.67 ns. Their clocks arrived at 2.89 and
2.93 ns, about 0.25 ns ahead of the core clock's mean, the lead that port
registers keep within sign-off's 0.5 ns window. From ``cde6d42`` the tree
hangs both registers 0.6 ns ahead of the mean, and the sign-off configuration
lists them as clocked apart with that reason. The routed database then kept
+0.072 ns on the data after one resize of the enable register, and the
finished one reads, on sign-off's extraction at the slow corner::

  spi_miso data,   transmit_shift[31]_reg, clock 2.675 ns, pin at 9.592 ns, slack +0.079 ns
  spi_miso enable, spi_miso_en_reg,        clock 2.638 ns, pin at 9.347 ns, slack +0.324 ns

Two faults of the flow showed on the way and were mended in the flow:

- The routing stage's diode trim stopped on its own check (``FLW-0342 trim:
  1 faults on the changed nets: net11758 leaves
  u_core.gen_bank\[0\].u_bank.sweep_in_word\[3\]_reg/D unjoined``). A pin met
  the stub in mid-segment, where the wire graph has no junction. From
  ``2979d3b`` the trim puts the wire back and keeps the diode when a cut parts
  a pin (1 such diode in this build, 565 of 755 trimmed).
- Sign-off's slack check on the finished database failed one hold item::

    fail hold/shift/slow_1p08V_125C: -0.064853 ns (at least 0), ro_ready to u_core.u_readout.ro_valid_reg/D

  Timing repair had left this path at +0.124 ns on its own estimate, and the
  route of its changed nets took it to -0.065 ns. From ``6fb3179`` each pass
  of the finishing stage times hold in ``func`` and ``shift`` at the slow and
  the fast corner on its extraction, each in a session of its own, and puts a
  delay cell before each register pin under 0.02 ns whose setup can take it.
  In this build pass 1 put one ``sg13g2_dlygate4sd3_1`` before
  ``ro_valid_reg/D`` (its setup slack in ``func`` 6.258 ns), and passes 2
  and 3 and the last extraction found no pin under the margin.

The release build ran in one clean checkout as these commits landed, each
stage rebuilt when its inputs changed: placement and earlier at
``70610ba``, the clock tree and the first detailed route at ``cde6d42``, the
routing stage's antenna step, timing repair and the antenna stage at
``2979d3b``, and the finishing stage at ``6fb3179``. Every stamp's input
hashes equal the files of the release commit, so ``make finish`` at that
commit finds every stage up to date.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - 218 s
     - 19,846 cells in sign-off's count
   * - Clock tree
     - 141 s
     - spi_miso registers 2.475 and 2.552 ns against targets of 2.566 and
       2.571 ns
   * - First detailed route
     - 1,429 s
     - no overflow
   * - Routing stage's antenna step
     - 285 s
     - 565 of 755 diodes trimmed, 14 nets over the rules, 15 diodes
   * - Timing repair
     - 1,410 s
     - 68 new and 1 resized cells, 135 nets by the die's router
   * - Antenna stage
     - 406 s
     - 36 diodes in one held round, 0 nets left
   * - Finishing stage (14 threads)
     - 1,574 s
     - pass 1: 55 drivers and 1 delay cell, 97 nets by the die's router;
       pass 2: 5 nets over the antenna rules, 8 branches held; pass 3: none

Record run
----------

Sign-off's record run at ``6fb3179``'s build (``--only size, placement,
parasitics, slack, power, constrained, exceptions, clocks, electrical, sdc
--record``) passed all ten checks and wrote twelve figures to
``runs/signoff.csv``. Against release 2.0's record:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - ``exceptions``
     - 15
     - 13 (no MBIST case analysis in ``func`` and ``bist``)
   * - ``timed_endpoints``, ``excepted_endpoints``
     - 36,734, 20,158
     - 36,836, 20,208
   * - ``setup_slack_ns``
     - +0.108
     - +0.079 (``spi_miso`` data)
   * - ``hold_slack_ns``
     - +0.045
     - +0.025
   * - ``cell_area_um2``
     - 526,871
     - 526,140
   * - ``power_mw`` (BIST workload, typical)
     - 126.05
     - 126.21
   * - ``synth_cells``
     - 24,944
     - 24,898

``wire_length_um`` was not recorded again, since the routing check was left
out of the record run for its time.

Release run
-----------

The release run was ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` in
the release checkout at ``c951bef``, with the locked limits beside it. A first
start was stopped after two minutes because no copy of the locked files lay
beside that checkout, so its lock check read N/A. A second start found the
first's sign-off process still alive, ended at once with ``SIGNOFF ERROR:
another run is using`` its folder, went on into the own checks and the extra
rules, and was stopped too. The third start, counted here, found every stage
up to date by its stamps. Sign-off ran from 03:39 to 04:34 (3,271 s at 14 threads) and
ended::

  SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 20 of 20 items, with ``wire_length_um`` at
2,332,912 um against release 2.0's 2,359,780 um (-1.1%). The own checks
then ran beside the kit's extra rules and all passed (about 2,150 s): the
finish check (51.9%, 470 spare cells within 259 um, 811 tie cells, no gap
without decap, no unloaded driver), the four-state check, scan shift through
16 chains, the budget check (24 items), the power comparison (BIST
120.69 mW against a workload bound of 29.87 mW) and the workload power
(15.568 mW without macros and pads, 80.2% of release 1.1's 19.410 mW), each
with its self-test.
The extra rules ran in their own configuration beside the own checks and
ended::

  PASS  drc          3 of 3 items passed, 5629 s
  SIGNOFF PARTIAL ezhou_hist-extra (not signed off): 1 passed; ...

PARTIAL is by design, since the run has only its drc check. It noted 914
Pad.fR markers inside the kit's bond pad and I/O cells and counted none, as
in release 2.0. Its parts ran 1,250 s longer than release 2.0's 4,381 s
alone, beside the own checks. The make ended with status 0, 8,930 s after
sign-off started.
