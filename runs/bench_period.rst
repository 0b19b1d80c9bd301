Bench at any core period
========================

Sign-off runs every case of the top-level testbench at design.json's ``clk``
period, which it passes as ``+period_ns``. Release 3.0 moves that period from
11.111 ns to 10.0 ns, so the bench was made to check and measure the same
thing at any period from 10.0 to 11.111 ns before the speed job, on release
2.0's RTL, which is unchanged. It passes every run at both periods with
release 2.0's three throughput figures, and sign-off's mutants check catches
every mutant of its draw, and of a second draw, at both periods.

Release 2.0's bench at 10 ns
----------------------------

Run by sign-off on a copy of the head with ``clk`` at 10.0 ns, release 2.0's
bench failed three of its twelve runs::

  fail run/test=core_rate: BENCH FAIL core_rate: ev_afull rose only 0 times, no steady window (at 197.676 us)
  fail run/test=single_bank: BENCH FAIL single_bank: ev_afull rose only 0 times, no steady window (at 1420.181 us)
  fail run/test=spi: BENCH FAIL spi: STATUS 0x00000001 after a sender ignored ev_afull, OVERFLOW is clear (at 575.852 us)

Each case assumed a core slower than its sender. ``core_rate`` drove the
event clock at a fixed 10 ns, no faster than a 10 ns core, and
``single_bank`` sent at 20 ns into a bank that takes one update per two core
cycles, 20 ns at 100 MHz. Both measure between rises of ``ev_afull``, which
never rose. The SPI case's sender that ignores ``ev_afull`` no longer
overflowed the FIFO.

Changes
-------

Every sender that must outrun the core now runs its event clock at 0.9 of
the core's time per update: 0.9 core periods across banks (``core_rate``
and the saturation case's fill) and 1.8 core periods into one bank
(``single_bank``, the SPI case's overflow, and the ``reset_ev`` backlog). At
11.111 ns these are the old 10 ns and 20 ns. Three more cases rested on the
core's speed without failing:

.. list-table::
   :header-rows: 1

   * - Case
     - What rested on the period
     - Change
   * - ``reset_ev``
     - Its one-bank stream backlogged the FIFO only while the core was
       slower than the sender. At 10 ns it passed without a backlog.
     - Sends at 1.8 core periods, and fails if ``ev_afull`` has not risen
       before ``EV_RESET``.
   * - ``frame_tail``
     - The gap between the last tail event and the end of the tail, counted
       in core cycles, shrank at 10 ns, and a mutant of the addresser's
       idle flag that this case catches at 11.111 ns survived at 10 ns.
     - The case runs its event clock at 1.8 core periods, 20.0 ns at
       11.111 ns and 18.0 ns at 10 ns.
   * - ``bist``
     - The ``rst_n`` pulse in mid-BIST came after a fixed 40 us.
     - It comes after 3,600 core cycles, the same point of the March run.

Three readout holds waited exactly 4 or 6 ``ro_clk`` cycles for ``ro_valid``
after a stall, which rests on release 2.0's readout latency. Release 3.0
adds a cycle or two behind valid and ready (architecture, section Release
3.0), which the specification allows, since it bounds no gap between
transfers. Each hold now waits for ``ro_valid`` (at most 64 cycles, to stop
a hang) and then checks that the port holds the counter for the same 4 or 6
cycles. A throwaway copy of the RTL with the bank lane register and two more
capture cycles failed the old bench's ``readout`` run ("the port does not
hold the first counter of the last word") and passed every run of the new
one at 10 ns. That copy was not kept.

A second mutant draw (``--seed 2``) of the period-independent bench caught
24 of 30 (bar 26) and 18 of 20 control mutants, at both periods alike. The
survivors got better tests:

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes at the ports
     - Test that now catches it
   * - ``mbist.sv`` ``element_end`` stuck at 1 in ``march_end``
     - BIST ends about 2,047 cycles early
     - ``bist``: ``BIST_BUSY`` stays set for at least March C-'s
       2 x 10 x 2,048 = 40,960 core cycles (41,703 read at 11.111 ns,
       42,085 at 10 ns)
   * - ``frame_ctrl.sv`` ``port_enable`` never reset
     - With ``clk`` held through an ``rst_n`` pulse, the event port reopens
       before the core leaves reset
     - ``reset_rst_n``: ``ev_afull`` stays high for 24 event clock edges
       after the release with ``clk`` held, ``CNT_PORT_DROP`` counts the
       events from the third edge and ``CNT_EVENTS`` stays 0
   * - bank 1 ``slice_pattern`` stuck at 1; bank 2 ``slice_men`` stuck at 0
     - BIST passes a bank without testing it; only banks 0, 5, 8 and 9 held
       a stuck cell in any run
     - ``jtag``: every bank holds a faulty cell (stuck cells in every bank
       but bank 1, was banks 0, 5, 8 and 9) and ``BIST_RESULT`` must name
       all ten
   * - bank 6 ``sram_addr[5]`` inverted
     - The functional port reads another word than BIST tests
     - ``jtag``: after the automatic clear, one delayed event goes to each
       stuck cell (lane 1 of word 2047), and a sweep of every word must read
       63 there and 0 everywhere else
   * - bank 1 ``write_valid`` stuck at 1 in ``forward``
     - The update forwards stale data from the idle write stage
     - the same sweep (the clear's last write is word 2047 with zero data)
   * - bank 9 ``!op_zero`` stuck at 0 in ``saturate_flag``
     - Bank 9 never sets ``STATUS.SATURATED``
     - ``saturation``: a bin of every bank (was four) goes to its limit and
       each bank clamps alone
   * - bank 1 ``slice_wen`` inverted at the SRAM's ``A_BIST_WEN``
     - The March writes do nothing and each March read becomes a write whose
       output is the written pattern, so a read-forced stuck cell fails the
       bank either way and the clear after BIST hides the contents
     - ``jtag``: bank 1's cell is a transition fault instead (it cannot fall
       from 1 to 0, and a read during a write returns the written data), so
       only a read of the array shows it. March C- reads 0 after writing 0
       over 1 and flags the bank; the mutant never reads the array and
       passes it

The ``jtag`` run is the only plusargs entry that changed, to ``+test=jtag
+sram_fault_banks=3FD +sram_transition_banks=002``. The SRAM model gained the
transition fault and its plusarg, and the specification's section on the
bench says so. The ``bist`` run still runs without faults, so every bank is
tested with and without a faulty cell.

Sign-off runs
-------------

Both bench runs were made from commit ``77a535f``, each with its own
``--out``; the 10 ns run on a clone of that commit with design.json's ``clk``
``period_ns`` and ``target_ns`` at 10.0::

  signoff run signoff/ezhou_hist.toml --only design,bench --out <folder>/b11
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 33 s
  figures: bench_event_rate_mevents=50 bench_updates_per_cycle=1 bench_bank_cycles_per_update=2 bench_bist_start_ns=1.214e+05 bench_bist_end_ns=5.5425e+05

  signoff run signoff/ezhou_hist.toml --only design,bench --out <folder>/b10     (clk at 10.0 ns)
  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 32 s
  figures: bench_event_rate_mevents=50 bench_updates_per_cycle=1 bench_bank_cycles_per_update=2 bench_bist_start_ns=1.1714e+05 bench_bist_end_ns=5.0748e+05

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 bench, 11.111 ns
     - This bench, 11.111 ns
     - This bench, 10.0 ns
   * - ``event_rate_mevents`` (workload)
     - 50.00
     - 50.00
     - 50.00
   * - ``updates_per_cycle`` (``core_rate``)
     - 1.00
     - 1.00
     - 1.00
   * - ``bank_cycles_per_update`` (``single_bank``)
     - 2.00
     - 2.00
     - 2.00
   * - ``core_rate``'s event clock
     - 10.000 ns
     - 10.000 ns
     - 9.000 ns
   * - ``single_bank``'s event clock
     - 20.000 ns
     - 20.000 ns
     - 18.000 ns
   * - Runs passing
     - 12 (3 fail at 10 ns)
     - 12
     - 12
   * - Sum of the twelve runs' wall times
     - 22.8 s
     - 28.2 s
     - 24.2 s

The wall times are Verilator's, read from each run's log, all three while
other runs shared the machine. The ``saturation`` run is the longest, about
8 s, and ``jtag`` about 4 s with its sweep. Sign-off's 33 and 32 s include
the build.

Coverage and mutants at ``77a535f``, at each period on the matching copy
(``--only coverage,mutants -j 6``, and ``--only mutants -j 6 --seed 2``):

.. list-table::
   :header-rows: 1

   * - Run
     - 11.111 ns
     - 10.0 ns
   * - Coverage, lines and branches
     - 99.124%, 95.874% (39 s)
     - 99.124%, 95.874% (40 s)
   * - Mutants, default draw
     - 30 of 30, 20 of 20 control (123 s)
     - 30 of 30, 20 of 20 control (114 s)
   * - Mutants, ``--seed 2``
     - 30 of 30, 20 of 20 control (202 s)
     - 30 of 30, 20 of 20 control (190 s)

Sign-off's gate-level check ran the bench at ``77a535f`` on release 2.0's
synthesized and final netlists (the release build), from three random starts
and from all ones, at both periods (``--only gatesim -j 6``)::

  PASS  gatesim      24 of 24 items passed, 189 s     (11.111 ns)
  PASS  gatesim      24 of 24 items passed, 184 s     (10.0 ns)

The longest gate-level run is ``saturation`` on the final netlist, about
55 s.

What failed or went unchecked
-----------------------------

- The SRAM model's transition fault starts at 1 when a gate-level run fills
  the memory with ones or random values. No run reads that word before BIST,
  which leaves the cell at 1 either way.
- The frame-tail case and the fast senders run the event clock faster than
  the specification's 50 MHz (down to 9.0 ns at a 10 ns core), as the old
  ``core_rate`` did at 10 ns. The workload and every other case keep 20 ns.
- The ``jtag`` run's sweep makes the timed gate-level ``jtag_faults`` replay
  (``make gls``, fault mask 321) about three times longer in simulated time
  (3 ms against 1 ms in the RTL run).
  ``make gls`` was not run on this bench.
