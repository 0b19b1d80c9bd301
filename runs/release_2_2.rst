Release 2.2
===========

Release 2.2 is a new layout of release 2.1's design in which the VDD and VSS
core rings keep the kit's recommended TopMetal2 space beside a wide line
(TM2.bR). The RTL, constraints, pads, pad map, outline, core, macro
placement, clocks, modes, ID and IDCODE are release 2.1's.

Finding
-------

The rule table of the kit gives 5.0 um as the least TopMetal2 space where at
least one of two lines is wider than 5.0 um and the two run side by side for
more than 50.0 um (TM2.bR, a recommended rule, not checked inside inductor
regions). Up to release 2.1 the power grid drew the VDD and VSS core rings
10 um wide and 3.0 um apart on TopMetal1 and TopMetal2, and TopMetal2 carries
the rings' horizontal sides. Each of the bottom and top sides is a pair of
10 um lines 3.0 um apart over 3,980 um: two markers, centred at
(2341.44, 354.44) and (2341.44, 3043.78) um, named
``ezhou_hist:drc:rule/TM2.bR`` by the run that found them on ``fb5ee81``.
TopMetal1 has no such rule in the kit's table.

Sign-off's drc check did not show them. The kit's deck checks TM2.bR as the
space from any TopMetal2 shape to the parts wider than 5.0 um, a two-layer
check that gives no marker where both lines are wide. Run by the kit's own
``run_drc.py --table topmetal2`` on a layout of two 10 um lines 3 um apart
over 200 um, it reported no violation and logged ``Executing rule TM2.bR``.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Change
   * - ``flow/pdn.tcl``
     - The rings are 5.0 um apart (``ring_spacing``), on both top metals.
       The inner ring keeps its 4.5 um offset from the core, so the core,
       rows, straps and placement area are unchanged; the outer ring moves
       2 um outward and the pad stubs end 2 um sooner.
   * - ``rules/topmetal2.drc``
     - An own deck that sign-off's drc check runs (``[decks] own``, items
       ``own/topmetal2/RULE``): the space from any TopMetal2 line to a part
       wider than 5.0 um, as the kit's deck has it, and the space between
       two such parts, both over a run of more than 50.0 um.
   * - ``scripts/topmetal2_selftest.py``, ``make topmetal2-selftest``
     - Holds the deck to five small layouts (in ``make ci`` and the own
       checks).
   * - ``flow/reroute.tcl``
     - Pins anchored at the same box on one net share a branch (below).

Own deck
--------

``make topmetal2-selftest`` gave::

  topmetal2-selftest: wide_beside_wide_3um: 1 TM2.bR marker(s), as expected
  topmetal2-selftest: narrow_beside_wide_3um: 1 TM2.bR marker(s), as expected
  topmetal2-selftest: wide_beside_wide_5um: 0 TM2.bR marker(s), as expected
  topmetal2-selftest: wide_beside_wide_3um_short_run: 0 TM2.bR marker(s), as expected
  topmetal2-selftest: narrow_beside_narrow_3um: 0 TM2.bR marker(s), as expected
  topmetal2-selftest: passed, 5 of 5 cases

With the wide-beside-wide part taken out of the deck, which leaves the kit's
form of the rule, the first case gave 0 markers and the self-test failed
(``FAILED, 1 of 5 cases``).

On release 2.1's power grid (``make pdn`` at ``c951bef``, the database
written as DEF and read by KLayout with the platform's LEF files, so with the
top level's wires and no cell layouts) the deck found the two markers of the
finding::

  edge-pair: (351.58,352.94;4331.3,352.94)|(4327.3,355.94;355.58,355.94)
  edge-pair: (355.58,3042.28;4327.3,3042.28)|(4331.3,3045.28;351.58,3045.28)

The kit's ``run_drc.py --table topmetal2`` on the same layout found none. On
release 2.2's power grid, written the same way, the deck found none. The
deck gave no marker on any of the kit's I/O, corner and pad filler cells
that the ring uses, each run as the top cell of the kit's I/O GDS.
Releases 1.0, 1.1 and 2.0 have the same floorplan and ring settings as 2.1
(read from their commits); their layouts were not checked.

Flow fault on the way
---------------------

The first build stopped in the routing stage's antenna round::

  diodes: ANTENNA_ROUTE_3 for fanout12683/A at (1611.36, 1179.36) um, 2.5 um from its Metal2 island at (1611.36, 1180.98) um, rule broken on Metal4
  diodes: ANTENNA_ROUTE_4 for fanout12665/A at (1609.92, 1179.36) um, 2.5 um from its Metal2 island at (1611.36, 1180.98) um, rule broken on Metal4
  [WARNING GRT-0031] At least 2 pins in position (1611.26um, 1180.88um), layer Metal2, port reroute_branch_4_anchor.
  [ERROR GRT-0080] Invalid pin placement.

The two gates are fanout buffers on one net (``net12785``) and one Metal2
island, so both diodes were anchored at the same box, and each anchored pin
was a branch of its own: two anchor ports at one place. From ``7da0446``
pins anchored at the same box on one net share a branch that names each of
their gates; where no two anchors share a box the branches are as before.
The reroute self-test gained the case (one branch for two diodes anchored at
one box), which fails with the former code (``FAILED, two diodes anchored at
one box found as one branch``) and passes with the new. The stage then
routed 15 branches for 16 diodes on 14 nets, all joined, with every held
wire unchanged.

Build
-----

The build ran in the working checkout as the commits landed, each stage
rebuilt when its inputs changed: synthesis to the first detailed route with
the new power grid at ``6dcefd5``, and the routing stage's antenna round,
timing repair, the antenna stage and the finishing stage at ``7da0446``.
Every stamp's input hashes equal the files of ``74c59c0``, and the release
run's make, in a clean checkout of ``74c59c0`` with ``build/`` a link to
that build, found every stage up to date. The antenna stage ran beside a
CI run at low priority, so its time is not that of a quiet machine.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Result
   * - Synthesis, floorplan, power grid
     - 38 s
     - die 4683 x 3398 um, core (370.08, 370.44) to (4312.80, 3027.78) um
   * - Placement
     - 273 s
     -
   * - Clock tree
     - 146 s
     -
   * - First detailed route
     - 1,560 s
     - detailed route 1,501 s
   * - Routing stage's antenna step
     - 324 s
     - 562 of 755 diodes trimmed, 14 nets over the rules, 16 diodes in 15
       branches
   * - Timing repair
     - 1,914 s
     - 65 new and 1 resized cells, 130 nets routed again
   * - Antenna stage
     - 999 s
     - 40 diodes in 2 rounds, 0 nets left
   * - Finishing stage (14 threads)
     - 1,841 s
     - pass 1: 54 drivers and 1 delay cell, 100 nets by the die's router;
       pass 2: 1 driver, 5 nets over the antenna rules, 3 nets and 6
       branches held; pass 3: none

Release run
-----------

``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` in a clean checkout of
``74c59c0``. Its drc check was the last to end, at 3,608 s, and sign-off
ended::

  PASS  drc          4 of 4 items passed, 3608 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

The drc check's items were ``own/topmetal2`` (1 rules ran), ``gds/wires``,
``gds/cells`` and ``deck`` (591 KLayout rules and density), with 0
markers; it noted 914 Pad.fR markers inside the kit's bond pad and I/O cells
and counted none. Its log of the kit's deck shows ``RECOMMENDED enabled:
true`` and ``Executing rule TM2.bR``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup, worst (``spi_miso`` output, slow)
     - +0.079 ns
     - +0.084 ns
   * - Setup, worst register to register (slow)
     -
     - +0.214 ns (``send_lane[1]_reg`` to ``slot_data[10]_reg``)
   * - Hold, worst (``ro_data[3]`` output, func, fast)
     - +0.025 ns
     - +0.024 ns
   * - Standard-cell area
     - 526,140 um2
     - 526,170 um2
   * - Wire length
     - 2,359,780 um
     - 2,333,100 um
   * - Power, BIST workload, typical
     - 126.2 mW
     - 126.2 mW (clock 7.2 mW)
   * - Static IR drop, VDD / VSS
     - 1.02%
     - 1.02% (12.3 mV) / 0.93% (11.2 mV)
   * - Finish check
     - pass
     - pass: utilization 51.9%, 470 spares (1.83%) within 259 um, 811 tie
       cells, 0 row gaps

The project's own checks ran in the same make beside the extra rules and
passed: the finish check above and its self-tests, the reroute self-test
with its new case, the four-state check, scan shift on the 16 chains, the
budget check on the ``spi_miso`` valid time and the MBIST enable hops, the
power comparison (BIST 120.69 mW against a workload bound of 29.87 mW), the
fill and TopMetal2 deck self-tests, and the workload power, 15.566 mW
without macros and pads, 80.2% of release 1.1's 19.410 mW (limit 85%). Each
self-test failed on its fault.

The kit's extra rules (``signoff/ezhou_hist_extra.toml``, ``--only drc``)
ran beside the own checks and ended::

  PASS  drc          3 of 3 items passed, 5295 s
  SIGNOFF PARTIAL ezhou_hist-extra (not signed off): 1 passed; not run: ...

PARTIAL by design, since that run has only its drc check; it noted the same
914 Pad.fR markers and counted none. The make ended with status 0.
