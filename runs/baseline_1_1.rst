Release 1.1 baseline: cells by kind and clock tree
==================================================

Release 2.0 recovers standard-cell area and power from release 1.1 without
changing its function. This record reads release 1.1's finished database
once and sorts every standard cell by the kind of work it does, so that each
saving of 2.0 can be set against a counted figure. It also measures 1.1's
clock tree at the slow corner with sign-off's own parasitics, against the
budgets that the clock tree stage was built to.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - sha256
   * - ``build/eco/7_eco.odb`` (release 1.1)
     - ``74d554dcdffc8af6c52a0b9df6f5318ab48ca5791ccd500fa7dfb806d91a95c4``
   * - ``build/signoff/ezhou_hist-eco/parasitics/slow_1p08V_125C.spef``
     - ``4ae99d8dd960eea69e573ce0c56732d7573bf741d741485d9320d1f439e159d6``
   * - ``build/signoff/ezhou_hist-eco/report.json``
     - ``a0f3a4b3c351aaf63d7dd0c62b443243a52acd2368b1ba4335e14e7b6d6ad005``
   * - ``build/ezhou_hist/6_final.odb`` (release 1.0, finish check only)
     - ``84eb413f133d274e8492e167083fc07968131763f792efc46b1574fe7d0acb1b``

The stage databases of the release 1.0 build in ``build/ezhou_hist`` (placement
to ``6_final.odb``) were read only to find the stage that added each cell.

The reports were made at commit ``58b6897``, whose make targets still build
release 1.1's change, from the project's root. ``-o eco`` keeps make from
rebuilding the release:

.. code-block:: sh

   make -o eco eco-cell-kinds
   make -o eco eco-clock-tree-report

Each takes under a minute and about 1 GB, and writes its report under
``build/eco/reports``. ``make cell-kinds`` and ``make clock-tree-report`` give
the same reports on the base's own ``6_final.odb``.

How cells are sorted
--------------------

``scripts/cell_kinds.tcl`` holds the rules, and both ``scripts/cell_counts.tcl``
and the finish check read it. A cell's master decides first (macro, pad, fill,
decap, tap, antenna diode, tie). Spare cells and their ties go by the names that
``flow/spares.tcl`` gives them. Every other cell that the netlist brought
(``_N_`` or an RTL name under ``u_``) counts as logic. A cell that a tool added
is a clock cell if it stands on the clock network, which is traced from every
register and SRAM clock pin back to the pads and the divider and then forward
again, and otherwise a repair cell by the name that the resizer or the flow gave
it. A name that no rule knows lands in an ``unclassified`` line. There were none.

Standard cells by kind
----------------------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Kind
     - Cells
     - Area (um2)
   * - Logic from the netlist (clock gates and the readout clock's cells included)
     - 19,869
     - 445,380.8
   * - Clock tree buffers
     - 1,217
     - 55,203.1
   * - Repair cells
     - 4,015
     - 37,164.4
   * - Tie cells
     - 4,976
     - 36,113.8
   * - Spare cluster cells and their ties
     - 767
     - 11,882.5
   * - Antenna diodes
     - 907
     - 4,937.0
   * - Clock tree dummy loads (no load of their own)
     - 151
     - 2,543.8
   * - Standard cells
     - 31,902
     - 593,225.3

The total equals sign-off's ``placed_cells`` (31,902) and ``cell_area_um2``
(593,225.3 um2) to 0.1 um2, so no cell is counted twice or missed. Decap
(383,212 cells, 4,740,044 um2) and fill (23,656 cells, 76,695 um2) lie
outside this total, as do the 10 SRAM macros (4,916,336 um2), the 79 I/O pads
and the 396 pad-ring corners, fillers and bond pads. IHP needs no tap cells.

Release 1.0's database gives the same table. The ECO changed only connections,
and 62 of the 590 spare cells drive a load in 1.1.

Tie cells
---------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 16 20

   * - Pin held
     - Cells
     - Pins
     - Area (um2)
     - Farthest pin (um)
   * - Flip-flop ``RESET_B``
     - 3,682
     - 3,682
     - 26,722.5
     - 49.1
   * - SRAM ``A_BM``
     - 640
     - 640
     - 4,644.9
     - 37.5
   * - SRAM ``A_BIST_BM``
     - 640
     - 640
     - 4,644.9
     - 39.1
   * - SRAM ``A_DLY``
     - 10
     - 10
     - 72.6
     - 33.9
   * - Other logic (``D`` of the four reset synchronizers' first stages)
     - 4
     - 4
     - 29.0
     - 6.2
   * - Spare cell inputs (spare clusters)
     - 175
     - 930
     - 1,270.1
     - 57.4
   * - Spare tie that also holds two netlist ``a21oi`` inputs (``spare_23_tie_0``)
     - 1
     - 3
     - 7.3
     - 253.9
   * - Spare tie without a load (``spare_22_tie_1``, emptied by the ECO)
     - 1
     - 0
     - 7.3
     - -

The database holds 5,153 tie cells (37,398 um2), 4,976 of them outside the
spare clusters, each holding exactly one pin. No flip-flop has a ``SET_B`` pin
on a tie, no SRAM pin other than ``A_BM``, ``A_BIST_BM`` and ``A_DLY`` is
tied, and no constant pin is on a supply or undriven net. In release 1.0 each
spare tie holds 8 pins (118 cells) or 2 (59). The ECO reconnected spare inputs,
so in 1.1 89 hold 8 pins, 11 hold 6, 61 hold 2 and 16 hold between 0 and 7.

At 8 pins a net, the core's ties could fall to about 461 for the resets, 170
for the SRAMs (17 for each macro's 129 pins) and 4 for the synchronizers, 812
with the spare clusters' 177. The estimate of about 5,600 tie cells and
41,000 um2 (Ezhou-HIST architecture, section Release 2.0: area and power
recovery) overstates 1.1 by about 450 cells.

Clock network
-------------

The trace finds 4,994 clock pins below four roots (the ``clk``, ``ev_clk`` and
``jtag_tck`` pads and the readout divider's output): 4,974 register pins and
both clock pins of each SRAM, which share one net. Sign-off's clock check counts
4,984, one for each SRAM. The trace finds 1,506 cells on clock nets:

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 24

   * - Origin
     - Master
     - Cells
     - Output reaches
   * - Tree builder (``clkbuf_*``), leaves and register root included
     - ``sg13g2_buf_16``
     - 1,126
     - clock pins
   * - Flow's branches: fanout splits 42, SRAM 32, early output registers 7,
       divider 3, forwarded clock 3, trunk 2, early nets 2
     - ``sg13g2_buf_16``
     - 91
     - clock pins or pad
   * - Tree builder dummy loads (``clkload*``)
     - 39 ``buf_16``, 5 ``buf_8``, 92 ``inv_1``, 2 ``inv_2``, 13 ``inv_4``
     - 151
     - nothing
   * - Netlist clock gates
     - ``sg13g2_slgcp_1``
     - 133
     - clock pins
   * - Netlist: ``u_ro_div_buf`` (``buf_2``), the test clock mux (``mux2_2``),
       the TAP's falling-edge inverter ``_23585_`` (``inv_1``)
     - as listed
     - 3
     - clock pins or pad
   * - On the divider's output, driving data: ``divider_loads_0`` (``buf_8``)
       and the toggle inverter ``_19505_``
     - as listed
     - 2
     - data pins

Every one of the 1,217 clock buffers that the tree builder and the flow placed
is ``sg13g2_buf_16``, 55,203.1 um2, which is 1,217 times the cell's 45.36 um2.
The exceptions on the clock network are the 151 dummy loads, whose names fall
outside the architecture's count of 1,217, and the four kinds of netlist cell
above. Most core clock registers sit 12 or 13 stages below the pad (trunk,
tree, clock gates and leaves), the event clock's 4, the ``tck`` registers 3 (6
behind the TAP's inverter) and the readout registers 4 below the divider.

Of the buffers, 860 drive register or SRAM clock pins directly:

========  ======  =========  ======  =========  ======  ======  ======  ======
Pins      1       2          3       4          5       6       7       8
========  ======  =========  ======  =========  ======  ======  ======  ======
Buffers   6       22         5       255        149     7       206     210
Farthest  21 um   181 um     292 um  359 um     260 um  214 um  148 um  294 um
========  ======  =========  ======  =========  ======  ======  ======  ======

The farthest pin is measured from the buffer's output pin, so a cluster of
200 um diameter can reach further from an off-centre buffer.

Cells without a load
--------------------

151 buffers and inverters drive nothing, spare cells aside, and all of them
are the tree builder's dummy loads (``CTS-0207 Dummy loads inserted`` in
``5_cts.log``). The clock buffer ``clk_early_0_0`` is not among them. It drives
``clk_divider_0``, the first of the three repeaters that clock the divider
early (``cts: clk_divider from clk_early_0_net_0 over 3 repeaters`` in
``5_cts.log``), so the architecture's statement that it has no load does not
hold for this database. ``clock_tree_synthesis -dont_use_dummy_load`` leaves
the dummy loads out.

Repair cells by cause
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 12 24

   * - Cause (name)
     - Reading
     - Cells
     - Area (um2)
     - Stage that added them
   * - fanout (``fanout*``)
     - fanout limit of 8
     - 3,279
     - 24,352.9
     - placement 3,170, routed repair 109
   * - wire (``wire*``)
     - split wire: length, capacitance or slew
     - 388
     - 6,994.5
     - placement 293, global route 94, routed repair 1
   * - hold (``hold*``)
     - hold repair
     - 238
     - 3,886.4
     - tree, fast func 104 and fast shift 88; routed, fast func 2, fast shift 39,
       slow shift 5
   * - capacitance (``max_cap*``)
     - capacitance at a branch point
     - 32
     - 754.8
     - placement 26, global route 6
   * - slew (``load_slew*``)
     - slew at a branch point
     - 34
     - 493.5
     - placement 12, global route 20, routed repair 2
   * - finish_drive (``finish_drive_*``)
     - finishing stage, slew or capacitance on extracted routes
     - 14
     - 330.2
     - finishing stage
   * - readout_delay (``readout_delay*``)
     - readout output hold ahead of the pads
     - 13
     - 212.3
     - routed repair, fast func
   * - scan_input (``scan_in_buffer_*``)
     - chain head, off the ``ev_data`` pad
     - 16
     - 116.1
     - placement (scan stitching)
   * - divider_loads (``divider_loads_*``)
     - divider's data loads off the divided clock
     - 1
     - 23.6
     - clock tree stage
   * - All
     -
     - 4,015
     - 37,164.4
     -

No setup repair buffer survives (``rebuffer*``, ``split*``, ``clone*``): setup
repair only resized cells and swapped pins. 910 of the placement's fanout
buffers sit on the four nets behind the ``func`` case analysis (scan enable,
``test_mode`` and the BIST selects), which placement repairs with the case
lifted (``Inserted 910 buffers in 4 nets`` in ``4_place.log``). No
``max_length*``, ``input*``, ``output*`` or ``buffer*`` cell exists.

Three names are ambiguous. A ``wire*`` buffer splits a wire for its length, its
capacitance or the slew at its end, and the name does not say which. A
``max_cap*``, ``load_slew*`` or ``max_length*`` buffer carries the last of those
three causes found at its branch point, and the others may have held too. A
``fanout*`` buffer's own net is repaired again for slew and capacitance, yet
its name gives only the fanout. The stage column comes from the first stage
database that holds the name, which would be wrong for a name that a later
stage removed and used again.

The architecture's 3,728 repair buffers are ``fanout``, ``wire``, ``max_cap``,
``readout_delay`` and ``scan_in_buffer`` cells, the earlier script's rule, which
gives 3,728 cells and 32,431 um2 on this database (its 32,414 um2 came
from an earlier build). This table adds the 238 hold buffers, 34 ``load_slew``,
14 ``finish_drive`` and ``divider_loads_0``, which the earlier script counted as
hold or logic.

Antenna diodes and spare cells
------------------------------

The database holds 907 antenna diodes (4,937 um2): 805 placed on the global
routes and 28 after the first detailed route (both named ``ANTENNA_N`` by the
routing stage), 65 by the antenna stage (``ANTENNA_ECO_N``) and 9 by the
finishing stage (``FINISH_ANTENNA_N``). The architecture's 898 leaves out the
last 9. The names tell the stage apart except within the routing stage.

The spare clusters are 59 clusters of 10 cells and 3 tie cells, 767 cells and
11,882.5 um2.

Clock tree at the slow corner
-----------------------------

``scripts/clock_tree_report.tcl`` loads the slow corner alone in ``func`` mode,
with ``constraints/func.sdc`` read as the flow reads it, and sign-off's
parasitics, which annotate every loaded net. A pin's insertion delay is the
middle of its early and late arrival with the SDC's 5% derates, which is how
sign-off takes a clock's mean arrival. The means agree with sign-off's
``clock_arrival_*_func_slow_1p08V_125C_ns`` figures to 1 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 11 11 11 13

   * - Clock
     - Pins
     - Count
     - Least (ns)
     - Largest (ns)
     - Mean (ns)
     - Spread (ns)
   * - ``clk``
     - registers
     - 4,343
     - 1.053
     - 2.897
     - 2.471
     - 1.843
   * - ``clk``
     - registers, early ones aside
     - 4,340
     - 2.178
     - 2.897
     - 2.472
     - 0.719
   * - ``clk``
     - SRAM ``A_CLK``
     - 10
     - 1.094
     - 1.442
     - 1.213
     -
   * - ``ro_div_clk``
     - registers
     - 20
     - 2.464
     - 2.483
     - 2.473
     - 0.019
   * - ``ev_clk``
     - registers
     - 524
     - 0.649
     - 1.055
     - 1.042
     - 0.406
   * - ``ev_clk``
     - registers, early one aside
     - 523
     - 1.033
     - 1.055
     - 1.043
     - 0.022
   * - ``tck``
     - registers
     - 87
     - 1.085
     - 2.041
     - 1.113
     - 0.956
   * - ``ro_clk``
     - ``u_pad_ro_clk/c2p``
     - 1
     - 2.251
     - 2.251
     - 2.251
     -

The spread of the ``clk`` registers, 1.843 ns, equals sign-off's
``clock_skew_ns``. It is set by the registers clocked early on purpose: the
divider at 1.053 ns and the two ``spi_miso`` registers at 2.050 and 2.092 ns.
Without them the core clock spreads over 0.719 ns, from spare flops at 2.178
ns to bank 2's capture registers at 2.897 ns. ``report_clock_skew`` reads
2.069 ns for ``clk`` because it sets a late register arrival (2.906 ns) against
the early SRAM clock (1.047 ns) and adds the 0.3 ns uncertainty. The ``tck``
spread comes from the two falling-edge TDO registers behind their inverter
(2.041 ns). The slowest register clock edge is 0.067 ns, against the 0.15 ns
at which the tree stage buffers a pin.

SRAM clock lead. The tree stage hangs each SRAM's clock 1.00 ns ahead of the
earliest register that drives the SRAM, and at most 0.15 ns more. With
sign-off's parasitics, 7 of the 10 stay in that window:

=====  =========  ===================  =========  =================  ====================
Bank   SRAM (ns)  Earliest drive (ns)  Lead (ns)  Lead on mean (ns)  Lead on capture (ns)
=====  =========  ===================  =========  =================  ====================
0      1.117      2.195                1.079      1.421              1.624
1      1.105      2.222                1.117      1.401              1.520
2      1.156      2.228                1.072      1.355              1.736
3      1.216      2.238                1.022      1.267              1.469
4      1.317      2.253                0.936      1.165              1.293
5      1.213      2.204                0.990      1.274              1.472
6      1.094      2.206                1.111      1.421              1.611
7      1.259      2.271                1.011      1.269              1.455
8      1.212      2.242                1.030      1.275              1.436
9      1.442      2.269                0.828      1.010              1.180
=====  =========  ===================  =========  =================  ====================

Banks 4, 5 and 9 fall short of the 1.00 ns lead by 0.064, 0.010 and 0.172 ns.
Each SRAM has 201 driving registers, BIST registers included. The worst hold
slack into an SRAM input is still +0.281 ns (bank 9, ``A_BIST_ADDR[1]``), and
the worst setup slack from the read data +2.003 ns (bank 9's capture register),
so the shortfall costs no timing at this corner.

Early output registers. Their target is 0.25 ns ahead of their clock's mean,
within the 0.5 ns that ``blocks/ezhou_hist/clock.tcl`` allows:

==============  ==========================================  ===========  =========  ==========
Port            Register                                    Arrival      Lead       Setup slack
==============  ==========================================  ===========  =========  ==========
``ev_afull``    ``u_ev_frontend.ev_afull_reg``              0.649 ns     0.393 ns   +0.876 ns
``spi_miso``    ``u_spi_slave.transmit_shift[31]_reg``      2.050 ns     0.422 ns   +1.282 ns
``spi_miso``    ``u_spi_slave.u_sync_cs_n.stage2_reg``      2.092 ns     0.380 ns   +1.282 ns
==============  ==========================================  ===========  =========  ==========

All three lead by more than the target and stay within the limit. The
``ev_afull`` path is the design's worst setup path at this corner, so 2.0 must
keep this register's lead when it resizes the event tree. The readout registers
on ``ro_div_clk`` (2.473 ns) stand 0.060 ns ahead of the 21 ``clk`` registers
that feed them (2.533 ns).

Finish check
------------

``scripts/check_finish.tcl`` gains four items that read the same rules: the tie
count (at most ``tie_limit`` = 1,000, spare ties included), the pins on each tie
net (at most ``tie_fanout_limit`` = 8), constant pins of logic cells and SRAMs
on a supply or undriven net, and buffers or inverters without a load (spare
cells aside). On both released databases the first and the last fail, as
expected of designs built before these targets:

.. code-block:: text

   FAIL tie_count: 5153 tie cells, 177 of them in spare clusters, limit 1000; ...
   PASS tie_fanout: 0 tie cells hold more than 8 pins
   PASS tie_rail: 0 constant pins of logic cells or SRAMs on a supply or undriven net
   FAIL unloaded: 151 buffers and inverters drive nothing, spare cells aside

The earlier items still pass on both (utilization 52.6%, spare coverage 240 um
on 1.1 and 239 um on 1.0, decap and row fill). ``make check-finish-selftest-items``
damages a copy of whatever database it is given once for each item (a cluster
removed, a buffer without a load, a tie net of 9 pins, a ``RESET_B`` moved to
``VDD``, tie cells added past the limit) and requires the item to fail and name
the damage. You give it a database with ``FINISH_DB`` and a folder for the
copies with ``FINISH_SELFTEST``. It passed on both databases:

.. code-block:: text

   FAIL spare_coverage: largest distance from a row point to a spare cell 416 um, limit 300 um, ...
   FAIL unloaded: 152 buffers and inverters drive nothing, spare cells aside
   FAIL tie_fanout: 1 tie cells hold more than 8 pins
   FAIL tie_rail: 1 constant pins of logic cells or SRAMs on a supply or undriven net
   FAIL tie_count: 5154 tie cells, 177 of them in spare clusters, limit 1000; ...
   check-finish-selftest-items: passed, each item failed on its own damaged copy

The existing ``make check-finish-selftest`` also passed on release 1.1. On
1.1 the removed cluster 27 drove the ECO's net ``eco_flags_east``, so that copy
also fails ``tie_rail`` for the undriven pin ``spare_26_3/A``.

Left out
--------

- The clock tree was measured at the slow corner in ``func`` mode only. The
  typical and fast corners and the other modes were not run. Each needs a
  session of its own with its corner's parasitics (``CLOCK_CORNER``,
  ``CLOCK_SPEF``).
- Tie distances are straight pin-to-pin (Manhattan) distances, not routed
  lengths.
- The SRAM lead window is the tree stage's own target on estimated parasitics.
  It is not a sign-off limit.
- Power was not measured here.
- The unloaded item makes no exception for the tree builder's dummy loads, so a
  database passes it only if its tree was built without them.
- ``own-checks`` and ``eco-own-checks`` run the finish check, so both now fail
  on releases 1.0 and 1.1. They pass only on a database that meets the new
  items.
