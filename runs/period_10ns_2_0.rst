Release 2.0 timed at 10 ns
==========================

The 100 MHz speed grade (release 3.0) runs ``clk`` at 10.0 ns and the
divided readout clocks at 20.0 ns, with every port budget kept in
nanoseconds (architecture, section Release 3.0: 100 MHz speed grade). Its
RTL changes are to be chosen from a timing report, so release 2.0's finished
database was timed at those periods before any change. Release 2.0 fails
setup at 10 ns on four endpoints in two path classes: the readout's lane
selection (worst -1.003 ns) and the ``spi_miso`` pad enable (-0.438 ns).
Every other class keeps at least +0.6 ns, the SRAM read paths keep +1.12 ns
or more, and no hold check fails.

What was timed
--------------

The database is release 2.0's release build, made from an empty folder in a
clean checkout of ``2add613``. Its stamps were checked before the run: every
input hash that each stage's stamp records (``1_synth`` to ``6_final``, 118
inputs in all) equals the file in that checkout, and ``6_final.odb`` equals
the database that the release run's sign-off exported (sha256 ``c8f7f12a``).
The parasitics are the ones that the release run's sign-off extracted (slow
``c61f79f6``, fast ``28ba2913``).

``make period-report`` (``scripts/period_report.tcl``, commit ``a8bb48e``)
copies the database and both SPEF files into its own folder, writes copies
of the constraints with ``clk`` at ``PERIOD_NS``, and times ``func`` and
``bist`` at the slow corner for setup and at the fast corner for hold, one
corner a session. No stage of the release build ran again. The command was::

  make period-report -j4 PERIOD_NS=10.0 \
    PERIOD_DB=<release checkout>/build/signoff/ezhou_hist/layout/final.odb \
    PERIOD_SPEF=<release checkout>/build/signoff/ezhou_hist/parasitics \
    PERIOD_WORK=<work folder>

The report reads the clocks back after the search (``clk`` 10.000,
``ro_div_clk`` and ``ro_clk`` 20.000, ``ev_clk`` 20.000, ``tck`` 100.000 ns)
and stops if ``clk`` is not at the period asked for. It was seen to stop on
two bad inputs: ``PERIOD_MODE=shift`` (``FLW-0502 clk has a period of
40.000000 ns in shift, expected 10.0``) and a copy of ``func.sdc`` whose
``create_clock`` line no longer matched (``FLW-0501 ... defines clk 0
times, expected once``). Each of the four sessions took under 20 s.

Sign-off's own timing agrees. On a copy of ``2add613`` with design.json's
``clk`` and ``func.sdc``'s period at 10.0 ns, and the release build's
``6_final.odb``, ``signoff run --only parasitics,slack,clocks,sdc`` (187 s)
gave::

  PASS  parasitics   3 of 3 items passed, 122 s
  FAIL  slack        56 of 60 items passed, 122 s
    fail setup/func/slow_1p08V_125C: -1.0027 ns (at least 0), u_core.u_readout.send_lane[0]_reg/Q to u_core.u_readout.slot_data[11]_reg/D; 3 of 11425 endpoints miss, by 1.726 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.43848 ns (at least 0), u_spi_slave.u_sync_cs_n.stage2_reg/Q to spi_miso; 1 of 20 endpoints miss, by 0.4385 ns in all
    fail setup/bist/slow_1p08V_125C: (the same three endpoints)
    fail output_setup/bist/slow_1p08V_125C: (the same endpoint)
  PASS  clocks       39 of 39 items passed, 186 s
  PASS  sdc          34 of 34 items passed, 186 s
  figures: period_ns=10 setup_slack_ns=-1.0027 hold_slack_ns=0.045213

Results by mode and corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Failing endpoints
     - Worst slack (ns)
     - Total (ns)
     - Endpoints from 0 to +1.0 ns
   * - func, slow, setup
     - 4
     - -1.003
     - -2.164
     - 17
   * - bist, slow, setup
     - 4
     - -1.003
     - -2.164
     - 17
   * - func, fast, hold
     - 0
     - +0.072
     - 0
     - 5,993
   * - bist, fast, hold
     - 0
     - +0.072
     - 0
     - 5,993

The ``bist`` tables equal the ``func`` ones line for line. Hold does not
depend on the core period, and its worst endpoint (+0.072 ns, bank to bank)
is release 2.0's. Sign-off's hold figure of +0.045 ns comes from the
``shift`` mode, which the 10 ns period does not touch.

Path classes at the slow corner
-------------------------------

A class is the unit that launches and the unit that captures, with the ten
banks counted as one unit and ports named by port or bus.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ns)
     - Total (ns)
     - From 0 to +1.0 ns
   * - readout to readout
     - 3
     - -1.003
     - -1.726
     - 7
   * - spi_slave to port ``spi_miso``
     - 1
     - -0.438
     - -0.438
     - 0
   * - ev_frontend to port ``ev_afull``
     - 0
     - +0.623
     - 0
     - 1
   * - port ``ro_ready`` to readout
     - 0
     - +0.761
     - 0
     - 8
   * - dispatcher to dispatcher
     - 0
     - +0.944
     - 0
     - 1

Every failing endpoint::

  readout -> readout
     -1.003  u_core.u_readout.send_lane[0]_reg/Q -> u_core.u_readout.slot_data[11]_reg/D
     -0.516  u_core.u_readout.send_lane[0]_reg/Q -> u_core.u_readout.slot_data[14]_reg/D
     -0.207  u_core.u_readout.send_lane[0]_reg/Q -> u_core.u_readout.slot_data[15]_reg/D
  spi_slave -> port spi_miso
     -0.438  u_spi_slave.u_sync_cs_n.stage2_reg/Q -> spi_miso

Readout lane selection
~~~~~~~~~~~~~~~~~~~~~~

The worst path leaves ``send_lane[0]`` in the readout, fans out across the
die to bank 0's lane selection, and comes back through the bank selection to
the slot register, which is the crossing twice in one cycle that the plan
names (runs/lane_select.rst places bank 0's lane selection 3.46 mm from the
slot register). The launching register's clock arrives at 3.072 ns and the
slot register's, behind its clock gate, at 3.152 ns::

  Fanout  Cap     Slew   Delay    Time
     1    0.009   0.085  0.351   3.424 ^ u_core.u_readout.send_lane[0]_reg/Q (sg13g2_sdfrbpq_1)
     4    0.275   0.877  0.669   4.093 ^ fanout11936/X (sg13g2_buf_2)
     4    0.118   0.749  0.991   5.084 ^ fanout11846/X (sg13g2_buf_1)
     8    0.035   0.231  0.482   5.565 ^ fanout11841/X (sg13g2_buf_1)
     1    0.004   0.134  0.185   5.750 v _30115_/Y (sg13g2_a21oi_1)
     1    0.177   2.270  1.791   7.541 ^ _30116_/Y (sg13g2_a22oi_1)
     1    0.005   0.111  0.533   8.073 ^ _20923_/Y (sg13g2_nand2b_1)
     1    0.167   2.251  1.819   9.893 v _20925_/Y (sg13g2_nand3_1)
     1    0.103   1.134  1.568  11.460 ^ _20926_/Y (sg13g2_nand3_1)
     1    0.083   0.119  0.464  11.924 ^ wire10154/X (sg13g2_buf_8)
     1    0.095   1.294  1.098  13.022 v _20933_/Y (sg13g2_nand3_1)
     1    0.091   0.123  0.489  13.512 v wire13607/X (sg13g2_buf_8)
     1    0.005   0.066  0.119  13.631 ^ _20937_/Y (sg13g2_nand2_1)
                                13.631 ^ u_core.u_readout.slot_data[11]_reg/D
                                12.628   data required time
                                -1.003   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Fanout
     - Routed (um)
   * - ``send_lane[0]`` (bank 0's copy)
     - sg13g2_sdfrbpq_1
     - 1
     - 33
   * - net11936
     - sg13g2_buf_2
     - 4
     - 1,534
   * - net11846
     - sg13g2_buf_1
     - 4
     - 737
   * - net11841
     - sg13g2_buf_1
     - 8
     - 71
   * - ``bank_data[11]``
     - sg13g2_a22oi_1
     - 1
     - 766
   * - _02660_
     - sg13g2_nand3_1
     - 1
     - 694
   * - _02661_
     - sg13g2_nand3_1
     - 1
     - 528
   * - net10154
     - sg13g2_buf_8
     - 1
     - 745
   * - _02668_
     - sg13g2_nand3_1
     - 1
     - 431
   * - net13607
     - sg13g2_buf_8
     - 1
     - 464

The outbound half (``send_lane`` to the lane selection) takes 2.3 ns over
2.3 mm of fanout buffers. The return half takes 7.9 ns over 3.6 mm, of which
6.3 ns are four single-drive gates (``a22oi_1``, three ``nand3_1``), each
driving 430 to 770 um of wire with edges of 1.1 to 2.3 ns. At 11.111 ns
timing repair brought this path from -0.671 to +0.174 ns and stopped at its
0.05 ns margin, so the weak drivers stayed where the margin was met.

``spi_miso``
~~~~~~~~~~~~

The failing path is the pad's enable, not its data. ``cs_n_synced`` leaves
the second stage of the ``spi_cs_n`` synchronizer, which the tree clocks early
as a port register (2.722 ns), drives six loads over 907 um, and reaches the
4 mA tri-state pad, which takes 6.03 ns into the board's 5 pF::

     6    0.141   0.890  0.927   3.649 ^ u_spi_slave.u_sync_cs_n.stage2_reg/Q (sg13g2_sdfrbpq_1)
     2    0.205   0.185  0.456   4.104 ^ max_cap11694/X (sg13g2_buf_8)
     2    5.162   7.004  6.034  10.138 v u_pad_spi_miso/pad (sg13g2_IOPadTriOut4mA)
                                 9.700   data required time
                                -0.438   slack (VIOLATED)

The data path, from ``transmit_shift[31]`` to the pin, arrives at 9.59 ns
and keeps +0.11 ns at 10 ns (+1.22 ns at 11.111 ns). The design review's
estimate of about -0.3 ns took release 1.1's register-to-pin time; the
enable misses by more because its register drives six loads over 907 um.

SRAM read paths and clock leads
-------------------------------

The read slack is the worst setup slack through each SRAM's ``A_DOUT`` pins
at 10 ns. The read path's lead is the capture register's mean clock arrival
less the SRAM's; the tree's lead is the SRAM's against the earliest register
that drives it, as the tree stage holds it (window 1.00 to 1.15 ns, from
``scripts/clock_tree_report.tcl`` in the same run, which does not depend on
the period). The input hold is the worst hold slack into any SRAM input at
the fast corner.

.. list-table::
   :header-rows: 1

   * - Bank
     - Read slack (ns)
     - SRAM clock (ns)
     - Capture clock (ns)
     - Read path's lead (ns)
     - Tree's lead (ns)
     - Input hold, fast (ns)
   * - 0
     - +1.159
     - 1.783
     - 3.175
     - 1.392
     - 1.033
     - +0.136
   * - 1
     - +1.133
     - 1.781
     - 3.122
     - 1.342
     - 1.040
     - +0.164
   * - 2
     - +1.120
     - 1.815
     - 3.194
     - 1.379
     - 1.058
     - +0.163
   * - 3
     - +1.149
     - 1.845
     - 3.200
     - 1.355
     - 1.058
     - +0.176
   * - 4
     - +1.248
     - 1.760
     - 3.241
     - 1.482
     - 1.080
     - +0.154
   * - 5
     - +1.185
     - 1.787
     - 3.259
     - 1.472
     - 0.988
     - +0.125
   * - 6
     - +1.309
     - 1.735
     - 3.328
     - 1.593
     - 1.061
     - +0.162
   * - 7
     - +1.376
     - 1.747
     - 3.410
     - 1.663
     - 1.123
     - +0.215
   * - 8
     - +1.313
     - 1.847
     - 3.376
     - 1.529
     - 1.059
     - +0.199
   * - 9
     - +1.252
     - 1.766
     - 3.250
     - 1.484
     - 1.108
     - +0.255

Every bank keeps at least +1.12 ns of read slack at 10 ns, above the plan's
estimate of about +0.75 ns, because the capture registers sit 0.3 to 0.6 ns
later in the tree than the earliest driving register. Bank 5, the one bank
outside the tree's lead window, keeps +1.185 ns. The worst input hold is
bank 5's ``A_BIST_ADDR[0]``, +0.125 ns.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Bits
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``ev_data[26:0]``
     - ev_clk
     - 27
     - +5.738
     - +1.667
   * - ``ev_valid``
     - ev_clk
     - 1
     - +5.944
     - +1.809
   * - ``ev_afull``
     - ev_clk
     - 1
     - +0.623
     - +1.752
   * - ``ro_data[15:0]``
     - ro_clk
     - 16
     - +5.752
     - +0.180
   * - ``ro_valid``
     - ro_clk
     - 1
     - +6.543
     - +0.390
   * - ``ro_ready``
     - ro_clk
     - 1
     - +0.761
     - +1.739
   * - ``spi_miso``
     - clk
     - 1
     - -0.438
     - +1.879
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - clk (bound 10 ns)
     - 3
     - +8.172, +8.362, +8.362
     - not checked (false path)
   * - ``rst_n``
     - clk (bound 10 ns)
     - 1
     - +7.091
     - not checked (false path)
   * - ``jtag_tms``, ``jtag_tdi``
     - tck
     - 2
     - +38.411, +38.437
     - +49.730, +49.816
   * - ``jtag_tdo``
     - tck
     - 1
     - +19.841
     - +51.724
   * - ``jtag_trst_n``
     - tck (bound 10 ns)
     - 1
     - +8.136
     - not checked (false path)

The readout outputs keep about 5.8 ns of setup at 20 ns, as the review
expected. ``ro_ready`` loses the 2.2 ns that the shorter readout period takes
from its input budget and keeps +0.761 ns. ``ev_afull`` is timed on
``ev_clk`` and reads the same +0.623 ns at either core period.

Proposed fixes for release 3.0
------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
     - Why
   * - readout to readout (3 failing, -1.003 ns, 7 more within 1 ns)
     - RTL register. Each bank registers its selected 16-bit lane beside
       its capture register, so that ``send_lane`` to the lane register and
       the lane register to the slot register are separate hops.
     - The path crosses the channel twice in one cycle, 2.3 mm out and
       3.6 mm back. With the return half launched from a lane register
       clocked at about 3.1 ns, and that register driving ``bank_data`` as
       slowly as the ``a22oi_1`` does now (1.8 ns), the same wires and gates
       reach the slot register at about 11.0 ns against 12.6 ns required,
       about +1.6 ns before any sizing (estimate from this path's
       segments). Sizing the four single-drive gates and buffering
       their wires could also reach zero, but would leave the readout as
       the die's worst path with its margin set by placement, and the bench
       now accepts the extra cycle of latency.
   * - spi_slave to port ``spi_miso`` (1 failing, -0.438 ns)
     - Constraint from the SPI interface's own budget, on the enable alone.
       The path from ``cs_n_synced`` to the pad enable takes a multicycle
       of 2 core cycles (setup 2, hold 1). The data path from
       ``transmit_shift[31]`` keeps its single cycle.
     - The master samples ``spi_miso`` first at the 9th rising ``spi_sclk``,
       at least 845 ns after ``spi_cs_n`` falls, and ``spi_cs_n`` stays
       high or low for at least 45 ns (four or more core cycles), so the
       enable never changes in two consecutive cycles. That needs a proof
       or an assertion on ``cs_n_synced``. The pin is then driven and
       released within four core cycles and the pad's delay of a
       ``spi_cs_n`` edge, which the integration notes must state in place
       of "about three". The data path must stay at one
       cycle, because the specification's 43 ns valid time after rising
       ``spi_sclk`` is three core cycles of synchronization plus the path:
       30 + 9.59 = 39.6 ns at 10 ns, and 33.3 + 9.59 = 42.9 ns at
       11.111 ns. A register-to-pin time above 9.67 ns would miss 43 ns at
       the 90 MHz grade while passing at 10 ns, which makes this port the
       one budget that is not in nanoseconds alone.
   * - ev_frontend to port ``ev_afull`` (+0.623 ns)
     - None needed. Keep the almost-full register at its pad.
     - Timed on ``ev_clk``, unchanged by the core period.
   * - port ``ro_ready`` to readout (+0.761 ns, 8 within 1 ns)
     - Placement. Keep ``ro_ready``'s capture registers at the east pads.
     - The 20 ns readout period takes 2.2 ns from its input budget; a new
       layout must not move those registers inward.
   * - dispatcher to dispatcher (+0.944 ns)
     - None needed. Watch it at placement.
     - Local path with margin; timing repair serves it.
   * - SRAM read (+1.120 ns worst, bank 2)
     - None needed. The tree stage keeps every bank inside its lead window.
     - The read path's lead is 1.34 to 1.66 ns, so bank 5's short tree lead
       (0.988 ns) still leaves +1.185 ns.

What failed or went unchecked
-----------------------------

- Four endpoints fail setup at 10 ns, as listed. This is release 2.0 at a
  period it was not built for, and no fix was made here.
- Only ``func`` and ``bist`` were timed. ``shift`` runs its clocks at 40 ns
  and does not change with the core period.
- The report does not time the typical corner. Sign-off's cross-check run
  did, and reads +3.621 ns of setup there on the same readout path.
- The report prints the parasitics' annotation count (531 drivers without
  parasitics, the spare and dummy-load outputs and the pad-side nets) and does
  not judge it. Sign-off's parasitics check passed on the same layout in the
  cross-check run.
- The 3.0 register's gain on the readout path is an estimate from this
  path's segments, not a timed netlist.
