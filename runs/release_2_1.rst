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
in the own checks on the finished one.
