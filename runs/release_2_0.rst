Release 2.0
===========

Release 2.0 lays out every layer again with release 1.1's function and takes
out the standard-cell area and power that release 1.1 spends without
function. The baseline is release 1.1's signed-off database, measured once in
the records Release 1.1 baseline (cells by kind and clock tree) and Release
1.1 workload power baseline. This record follows the 2.0 head from its first
trial build to its release.

Baseline
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release 1.1)
     - Value
     - Source
   * - Standard-cell area (``cell_area_um2``)
     - 593,225.3 um2
     - sign-off, and the cell-kind report
   * - Tie cells
     - 5,153 (37,398 um2), 177 of them in spare clusters
     - cell-kind report
   * - Clock-tree buffers
     - 1,217, every one ``sg13g2_buf_16`` (55,203 um2)
     - cell-kind report
   * - Unloaded drivers
     - 151 dummy loads of the tree builder
     - finish check
   * - Repair cells
     - 4,015 (37,164 um2), 3,279 of them for fanout
     - cell-kind report
   * - Antenna diodes
     - 907, 805 placed on the global routes
     - cell-kind report
   * - Workload power without macros and pads, typical
     - 19.410 mW, clock network 10.222 mW
     - ``make power-final``
   * - Mean ``clk`` insertion at the slow corner, spread of register arrivals
     - 2.471 ns, 0.719 ns (early registers aside)
     - clock-tree report

Changes of the head
-------------------

The RTL is release 1.0's with release 1.1's patch folded in, so the
saturation flags are ordinary registers and go on the 16 scan chains. The
register block now counts an event, drop or update of the cycle in which
``RUN`` rises in the new frame, as the interface states (Ezhou-HIST interface,
section Frame counters). With the write at core cycle 41 of the bench's
``frame_tail`` case, which meets the count strobe, release 1.1 reads 0 events
and 1 update in the new frame, and the head reads 1 event and 1 update. The
locked bench passes 17 of 17 items, with 100% of the mutants caught.

Tie cells are shared after global placement (``flow/ties.tcl``). The
constant pins of each kind, SRAM pin edges included, are cut across their
longer side into groups of at most 8 pins within 150 um (half perimeter), and
each group hangs on one new tie cell at its centre. On release 1.0's placed
database this gives 667 cells for 4,976 pins, 598 of them with 8 loads and
the widest tie net 148 um.

The clock tree's builder and split buffers are sized to their loads once the
tree is built (``flow/cts.tcl``). From the deepest level up, each takes the
smallest of ``buf_4`` and ``buf_8`` that keeps the edges at its loads within
0.12 ns at the slow corner and adds at most 0.04 ns to its stage. A first
trial without the stage budget made 1,135 buffers ``buf_4`` and raised the
mean ``clk`` insertion by 0.85 ns over the same tree in 16x buffers; with the
budget the rise is 0.64 ns. Trunk, early, SRAM, divider and port repeaters
drive long wires and stay ``buf_16``. The tree is built without the builder's
dummy loads, and early repeaters that no branch needed are removed.

The fill keeps its shapes apart within each of its iterations (Fill spacing at
its cause), and ``make signoff`` runs the kit's extra rules after the main
sign-off run.

Trial build
-----------

The trial builds the head's flow in a folder of its own at the pinned thread
counts. Placement and tree are those of commit ``101a08c``; the later stages
follow at ``f0ce123``, with the same stage scripts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage figure
     - Release 1.0's rebuild
     - Trial
   * - Placed HPWL, utilization
     - 1,911,903 um, 52%
     - 1,898,432 um, 52%
   * - Tie cells after placement
     - 4,976
     - 677
   * - Scan chains
     - 16, 87 to 327 flops (4,856 in all)
     - 16, 87 to 328 flops (4,867 in all)
   * - Clock buffers sized (``buf_4`` / ``buf_8`` / ``buf_16``)
     - 0 / 5 / 1,253
     - 235 / 941 / 45
   * - Mean ``clk`` insertion after the tree, slow, placement parasitics
     - 2.56 ns
     - 3.08 ns
   * - Hold buffers of the tree stage
     - 192
     - 261
   * - Setup after the tree stage, slow, func
     - +0.752 ns
     - +0.105 ns
   * - Diodes on the global routes
     - 805
     - 696
   * - Detailed route, antenna round
     - 0 violations, 9 nets mended
     - 0 violations, 9 nets mended in 1,048 s
   * - Routed wire, route stage time
     - 2.34 m, 3,420 s
     - 2.34 m, 2,375 s
   * - Setup / hold after the route stage, extracted
     - +0.822 / +0.135 ns
     - -0.040 / -0.032 ns

The tree stage's worst setup path in the trial is the readout's lane
selection into ``slot_data``, a data path with 1.3 to 1.9 ns edges, 0.13 ns of
clock skew between its ends. The timing repair stage on the extracted routes
took it from -0.669 ns to +0.175 ns by resizing 3 cells.

The later stages still ran the whole-die router in every pass: timing repair
1,296 s (196 new and 3 resized cells, 350 nets), the antenna stage 3,135 s
(three rounds of 28, 7 and 4 nets, each 900 to 1,300 s) and the finishing stage
3,378 s at 14 threads. The finished trial database was then read by the
finish check and by a sign-off run of four checks alone::

  signoff run signoff/ezhou_hist.toml --only parasitics,slack,power,electrical -j 6 --out build/signoff/trial_timing
  PASS  parasitics   3 of 3 items passed, 93 s
  PASS  electrical   28 of 28 items passed, 93 s
  PASS  slack        60 of 60 items passed, 94 s
  PASS  power        5 of 5 items passed, 129 s
  figures: power_mw=126.07 period_ns=11.111 setup_slack_ns=0.45796 hold_slack_ns=0.043858

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Finished figure
     - Release 1.1
     - Trial
   * - Standard-cell area (finish check)
     - 593,225 um2
     - 530,469 um2
   * - Tie cells, spare clusters' included
     - 5,153
     - 818 (141 spare)
   * - Clock-tree cells
     - 1,217 buffers, 55,203 um2
     - 1,224 cells, 27,784 um2
   * - Repair cells
     - 4,015, 37,164 um2
     - 4,052, 37,730 um2
   * - Antenna diodes
     - 907
     - 768
   * - Unloaded drivers
     - 151
     - 0
   * - Spare cells, reach
     - 590 in 59 clusters, 240 um
     - 470 in 47 clusters (1.82%), 259 um
   * - Utilization
     - 52.6%
     - 52.0%
   * - Setup / hold, extracted, worst of every mode and corner
     - +0.876 / +0.037 ns
     - +0.458 / +0.044 ns
   * - Power, BIST workload, typical (sign-off)
     - 130.7 mW
     - 126.1 mW

What was not run on the trial: the full sign-off run (bench on the netlist,
equivalence, crossings, routing, antennas, IR, DRC, LVS and the rest), the
kit's extra rules, ``make power-final`` (which needs the sign-off run's
typical parasitics at its default path), the scan shift and four-state
checks, and the hand-off targets. The repair cells are not yet read for causes
that no report gives, and the diodes placed on the global routes are not yet
pruned. The trial is not a release.
