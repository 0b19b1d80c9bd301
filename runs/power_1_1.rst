Release 1.1 workload power baseline
===================================

Release 2.0 must bring the power of the sustained workload, without macros and
pads, to at most 85% of release 1.1's, at the typical corner on the final
netlist with extracted parasitics (Ezhou-HIST architecture, section Release
2.0: area and power recovery). This record gives release 1.1's figure. It was
measured once on release 1.1's signed-off build (commit ``0c63d36``, the build
that passed sign-off as ``ezhou_hist-eco``), because a checkout of the new
head can't rebuild release 1.1. Release 2.0 is measured by the same script
with the same bench, test, seed and window rule.

The figure is 19.410 mW, of which the clock network takes 10.222 mW. Release
2.0 must therefore reach 16.50 mW or less.

How the figure is taken
-----------------------

``scripts/power_final.sh`` runs the bench's ``+test=workload`` (seed 1, core
clock at 11.111 ns, event clock at 20 ns) on the final netlist in Verilator,
with the kit's cell and SRAM models and the pad models of ``tests/power``. The
window runs from the 256th offered event to the last offer, the span over which
the bench measures its 50 Mevents/s, so pipeline fill, the readout and the
frame changes are left out. The whole design is dumped to a VCD over that
window.

OpenROAD then reads the typical views (1.20 V, 25 C), the database, sign-off's
typical SPEF and the ``func`` constraints (5 pF board loads, ``sg13g2_buf_8``
drivers, case analysis), and annotates every pin from the dump with
``read_vcd``. Two steps keep every pin on the dump's activity:

* The clocks are deleted after the dump is read. OpenSTA otherwise gives a
  clock-network pin that its activity search does not reach the clock's own
  rate, and the search never starts from a clock port, so 3,144 pins of the
  ungated branches kept the SDC period in a trial.
* The SRAM's typical view is read from a copy written in the output folder,
  in which the arc from ``A_CLK`` to ``A_DOUT`` is combinational instead of
  ``rising_edge``. The search does not cross a clock-to-output arc of a cell
  that has no register model, so the 640 read data pins and the 640 capture
  register inputs behind them kept no activity in a trial. The arc keeps its
  delay and slew tables.

The groups are the script's own, assigned per instance before the clocks are
deleted, the first match winning:

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power that lands there
   * - Macros
     - LEF class BLOCK (the ten SRAMs)
     - The macros' own power and the switching of their read data nets
   * - Pads
     - LEF class PAD and COVER (pad cells, pad fillers, corners, bond pads)
     - The pads' own power and the switching of their core-side outputs,
       including the clock pads' drive of the tree's root nets
   * - Physical-only cells
     - CORE SPACER (fill and decap), CORE ANTENNACELL, CORE WELLTAP, ENDCAP
     - Leakage only
   * - Clock network
     - Every other cell with an output pin on which a clock of ``func``
       arrives: clock-tree buffers and inverters with the tree's dummy loads,
       clock gates, the test clock mux, the divider's output buffer
     - The cells' own power and the switching of the nets they drive, which
       includes the clock wires and the input capacitance of every sink's
       clock pin
   * - Registers
     - The remaining flip-flops and latches (``all_registers``)
     - The cells' own power, including the internal power of their clock
       pins, and the switching of their outputs
   * - Combinational
     - The rest, tie cells, repair and delay buffers and spare gates included
     - The cells' own power and the switching of their outputs

A register's clock pin therefore counts twice over: its internal energy in
registers, and the charge of its input capacitance in the clock network. The
divider register is a register, since ``ro_div_clk`` is defined on the buffer
after it.

Fill, decap, pad filler, corner and bond pad cells are not in the Verilog
netlist that the flow writes. The power step reads the database, so fill and
decap cells count there by their typical Liberty leakage (0.40 nW for each
``sg13g2_decap_4`` and 0.79 nW for each ``sg13g2_decap_8``, none for fill). The
907 antenna diodes are in the netlist and simulate with the kit's model. Should
a netlist list cells that no model defines, the script writes empty models for
them in its output folder as long as they connect no pin, and stops otherwise.
The 396 pad fillers, corners and bond pads have no Liberty view and no power.

The script fails when any of these does not hold:

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - Release 1.1
   * - The netlist's instances, masters and nets equal the database's
     - Every one, cells without a signal pin aside
     - 31,991 instances and 31,057 nets equal, 407,264 cells only physical
   * - Loaded nets without parasitics
     - 0.5% of the nets
     - 0 of 31,061 (741 drivers without parasitics are open outputs or pad-to-port nets)
   * - Window
     - At least 100 us, and the dump spans it within 1%
     - 314.88 us, dump from 86,470.0 ns over 314,880.0 ns
   * - Pins that the dump annotates under the scope
     - At least half of the signal pins
     - 103,620 annotated
   * - ``clk`` rate at its port against the bench's period
     - Within 1%
     - 0.99991
   * - Clock-network pins without the dump's activity
     - 0.1%
     - 0 of 7,860
   * - Signal pins without the dump's activity
     - 0.5%
     - 0 of 102,880
   * - The groups' sum against OpenSTA's design total
     - 0.1%
     - 24.5332 against 24.5320 mW

Result
------

The run's summary::

  power_final: Workload power at the typical corner (1.20 V, 25 C) over 314.9 us
  power_final: group (mW)                cells   internal  switching    leakage      total   share
  power_final: clock network              1504      6.350      3.870     0.0019     10.222   41.7%
  power_final: registers                  4974      7.286      0.168     0.0034      7.457   30.4%
  power_final: combinational             24517      0.382      1.052     0.0028      1.437    5.9%
  power_final: physical-only cells      407775      0.000      0.000     0.2940      0.294    1.2%
  power_final: without macros, pads     438770     14.017      5.090     0.3021     19.410   79.1%
  power_final: macros (SRAMs)               10      1.718      0.003     0.0158      1.737    7.1%
  power_final: pads                        475      0.786      2.601     0.0000      3.387   13.8%
  power_final: total                    439255     16.521      7.694     0.3180     24.533  100.0%
  power_final: SRAM clock pins by counted accesses: 13.888 mW, against 1.737 mW for the macros above

In the window the bench accepted 15,744 events in 15,744 event-clock cycles
(``FIGURE event_rate_mevents 50.00``). The largest parts of the 19.410 mW:

.. list-table::
   :header-rows: 1

   * - Cells
     - Group
     - Count
     - Power (mW)
   * - ``sg13g2_buf_16``
     - clock network
     - 1,256
     - 9.942
   * - ``sg13g2_sdfrbpq_1``
     - registers
     - 4,798
     - 6.805
   * - ``sg13g2_dfrbpq_1``
     - registers
     - 118
     - 0.570
   * - ``sg13g2_buf_1``
     - combinational
     - 3,219
     - 0.558
   * - ``sg13g2_decap_8``
     - physical-only
     - 359,870
     - 0.285
   * - ``sg13g2_slgcp_1``
     - clock network
     - 133
     - 0.222

The 16x clock buffers alone draw 51% of the figure. The clock network's 1,504
cells are 1,256 ``sg13g2_buf_16``, 133 clock gates, 108 inverters, six smaller
buffers and the test clock mux. Among them are the tree's 151 dummy loads
(``clkload*``, 39 of them 16x buffers), whose outputs are open.

Sign-off's own power run of release 1.1 is the all-macro BIST run, not this
workload, and its groups are sign-off's. It is given for the method only:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Sign-off, BIST run
     - This run, functional workload
   * - ``power_mw`` (total)
     - 130.735
     - 24.533
   * - ``internal_power_mw``
     - 122.172
     - 16.521
   * - ``switching_power_mw``
     - 8.246
     - 7.694
   * - ``leakage_power_mw``
     - 0.318
     - 0.318
   * - ``clock_power_mw``
     - 11.662
     - 10.222
   * - ``sequential_power_mw``
     - 8.042
     - 7.457
   * - ``combinational_power_mw``
     - 1.852
     - 1.437, and 0.294 in physical-only cells
   * - ``macro_power_mw``
     - 105.760
     - 1.737
   * - ``pad_power_mw``
     - 3.419
     - 3.387
   * - Window (``workload_ns``)
     - 432,853 ns
     - 314,880 ns
   * - ``workload_energy_nj``
     - 56,589
     - 7,725

Inputs and tools
----------------

The database's checksum equals the one in release 1.1's sign-off report. The
activity's checksum leaves out a ``$date`` block of the dump. Verilator 5.046
writes none, so here it equals the file's own checksum.

.. list-table::
   :header-rows: 1

   * - Input
     - SHA-256
   * - Final netlist ``build/eco/7_eco.v``
     - ``a65efb0213a00bca10c1c3e360bdbcbd744d91c0eba04d374d0a4fc8b00f4013``
   * - Database ``build/eco/7_eco.odb``
     - ``74d554dcdffc8af6c52a0b9df6f5318ab48ca5791ccd500fa7dfb806d91a95c4``
   * - Typical parasitics ``build/signoff/ezhou_hist-eco/parasitics/typ_1p20V_25C.spef``
     - ``523dd6cbdd2780566698eca207fc19ddc05cddf77f66b9fb588aba75910bd3b1``
   * - Activity, the workload window's dump (813,613,484 bytes)
     - ``d07883e05493c368ddf74fa816f6529a62a99727253a3fee90d9fdef29299abf``
   * - Constraints ``constraints/func.sdc``
     - ``5750518c27b96ae7b95b6c6aa006e8b62c5870f80aee29b389c84db2c0e46282``
   * - Bench ``build/eco/src/tb/ezhou_hist_tb.sv``
     - ``8c8a25d4189f51a29e32529fae9929197d95c35a0de25ed1717a6b3431e7a081``
   * - Package ``build/eco/src/rtl/ezhou_pkg.sv``
     - ``c50dd291463c92eaebfec9cda0f2f4788df1835558e022d7aa35a61495c4c2fb``
   * - Harness ``tests/power/power_harness.sv``
     - ``8c062324733a74191c38156ff01e75d70e3f9ff04153a2b48e78b48613947307``

The tools were OpenROAD 26Q2 (with its OpenSTA) and Verilator 5.046. The views
were the flow platform's ``sg13g2_stdcell_typ_1p20V_25C.lib`` (revision 0.1.3)
and ``sg13g2_io_typ_1p2V_3p3V_25C.lib`` (revision 0.0.1), and the kit's
``RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib`` (revision 1.0.4) with the
read arc changed as above, the typical views that the flow's setup names.

Running it
----------

You can repeat the baseline from release 1.1's build folder. The empty
reference keeps release 1.1 from being held to 85% of itself::

  make power-final POWER_FINAL_NETLIST=build/eco/7_eco.v POWER_FINAL_ODB=build/eco/7_eco.odb \
    POWER_FINAL_SPEF=build/signoff/ezhou_hist-eco/parasitics/typ_1p20V_25C.spef \
    POWER_FINAL_SOURCE_ROOT=build/eco/src POWER_FINAL_REFERENCE_MW= POWER_FINAL_DIR=DIR

On release 2.0, ``make power-final`` reads ``build/ezhou_hist/6_final.v`` and
``6_final.odb``, the SPEF of sign-off's run of ``ezhou_hist``, and the head's
bench, and fails when the figure without macros and pads exceeds 85% of
19.410 mW. With that reference, release 1.1 reads 100.0% and fails, as it
should. ``make power-final-selftest`` runs the same steps and then requires
three bad inputs to fail.

Two runs from empty folders gave the same activity checksum, the same group
lines to six decimals and the same table by master. At four threads the first
took 494 s: 30 s for the checksums, the netlist check and the grouping, 181 s
for the Verilator build, 79 s to find the window, 107 s for the dump, 42 s for
its checks and checksum, and 55 s for the power step. The second took 463 s.
Verilator allocated 1.5 GB for the build and the power step peaked at 1.1 GB.
The dump takes 780 MB in the output folder. A copy of the netlist with a pad
filler, a corner and a decap cell of the database added got two empty models
and gave the same activity checksum and figures.

The self-test took about 160 s on the first run's dump. Each bad input failed on its
own check::

  power_final:   MATCH   clkbuf_0__00236_ is sg13g2_buf_8 in the netlist and sg13g2_buf_16 in the database
  power_final:   CHECK FAIL scope: the dump gives 61 pins under the scope power_harness/bench, fewer than half of the design's 102880
  power_final:   CHECK FAIL parasitics: 15498 loaded nets have no parasitics, over the limit of 155
  power_final: selftest PASS, the swapped netlist, the wrong scope and the truncated parasitics each fail

What was left out
-----------------

* Glitch power. The simulation has no delays, so each net makes only its
  functional transitions.
* One seed, one window and the typical corner only. The readout sweep, frame
  changes, SPI and JTAG traffic are outside the window.
* The SRAMs' own power is an estimate. OpenSTA weighs each clock condition of
  the SRAM by the duty of each enable alone, which undercounts accesses when
  the enables rise together, so the macro group reads 1.737 mW where the
  counted clock edges give 13.888 mW. Macros are outside the target.
* The pads' power rests on the 5 pF board loads of the constraints. Pads are
  outside the target.
* Nets from a pad to its port join by abutment and carry no parasitics.
