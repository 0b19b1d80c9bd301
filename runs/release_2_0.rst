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

Changed-net routing build
-------------------------

This build ran from an empty folder at the pinned thread counts, with the
routing of changed nets (``flow/reroute.tcl``). Synthesis to the routing
stage ran at commit ``0530dfc``. The antenna stage's first attempt there
crashed the global router in a scratch copy, and the stage and the finishing
stage then ran by hand through ``flow/stamp.sh``, the antenna stage at commit
``d566a64`` and the finishing stage at ``1008dca``, with the fixes below. The stamps of the routing and timing repair stages
therefore hold ``0530dfc``'s routing scripts, and ``make`` at a later commit
runs them again. This build is a measurement, not the release build.

Stage times at the pinned thread counts, from ``logs/runtimes.txt``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time
     - Commit of its scripts
   * - Synthesis, floorplan, grid
     - 22 s
     - ``0530dfc``
   * - Placement, tree
     - 183 s, 107 s
     - ``0530dfc``
   * - First detailed route (``6_1_detailed_route``)
     - 1,257 s
     - ``0530dfc``
   * - Routing stage's antenna step (``6_route``)
     - 3,162 s
     - ``0530dfc``
   * - Timing repair
     - 1,242 s
     - ``0530dfc``
   * - Antenna stage
     - 2,411 s
     - ``d566a64``
   * - Finishing stage
     - not complete at this record
     - ``1008dca``

The routing, timing repair and antenna stages took 8,072 s, against the
trial's 6,806 s for the same stages with the whole-die router, because the
antenna steps placed 531 diodes in six rounds (377 and 154), where the
trial's global route placed 696 at once, and 38 nets stayed over the rules. Sign-off, the workload power and the own checks have not
run on this build.

Diodes on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trial's routing stage placed 696 diodes on the global routes with a 30%
margin. On its detailed routes, 550 of them could be taken off with every
net still inside the antenna rules, and with every diode off 133 nets broke
the rules::

  diodes: dbg, 550 of 696 diodes not needed by their nets' wires
  NODIODE without any diode: 133

Removing the 550 would have meant routing their 150 nets again. A held-wire
round of those 150 nets covered 9,725 bins of 20 um (3.9 mm2), took 6
minutes for each router iteration and still had 1,208 markers after the
third, where the die's first detailed route takes 20 minutes. The global
route's diode repair was therefore taken out, and the routing stage places
diodes only where the detailed routes break the rules, in a step of its own
(``flow/route_antenna.tcl``).

Routing of changed nets
~~~~~~~~~~~~~~~~~~~~~~~

Each round writes the database, and a scratch session keeps only the cells
and wires near the changed nets, holds every other wire as special wiring,
routes the changed nets and the diodes' branches, and hands back the wiring
of every net that no marker names. After the last round, every held wire must
still have its entries and checksum, and every routed net must join all of
its pins. More than 50 whole nets, or markers left after 6 rounds, go to the
die's own detailed route instead.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Changed
     - Rounds and method
     - Time
   * - Routing stage, antenna round 1
     - 182 nets over the rules, 272 diodes
     - 6 held rounds, then the die's router for 1 net
     - 1,985 s (553 s of it for that 1 net)
   * - Routing stage, antenna rounds 2 and 3
     - 55 and 50 diodes
     - 3 and 3 held rounds
     - 503 s, 586 s
   * - Timing repair, last session
     - 127 new and 4 resized cells, 263 nets
     - the die's router (over 50 nets)
     - 1,134 s
   * - Antenna stage, round 1 (at ``d566a64``)
     - 57 nets over the rules, 76 diodes
     - 4 held rounds
     - 796 s

The held rounds left every held wire as it was (26,513 of 26,513 in the
antenna stage's first round). The die's router for one net took 553 s and
moved the wires of 176 other nets.

Two faults of the first runs were fixed at their cause:

- In the antenna stage's second round at ``0530dfc``, the global router of
  the scratch copy stopped with signal 11 in ``CalculatePartialSlack`` after
  its copy overflowed. The scratch copy's global route now runs without the
  timing-driven cost and leaves overflow to the detailed router
  (``dd1ce6c``).
- A branch to an SRAM data pin kept one marker, against the SRAM's own pin
  shape, through four rounds without failing its anchor, so the die's router
  took it: 553 s in the routing stage and 964 s in the antenna stage's first
  attempt. A branch that markers name in two rounds now has its base net
  routed whole in a held round (``d566a64``). In the antenna stage's first
  round this took 796 s where the first attempt had taken 1,809 s.
- The finishing stage's first pass at ``d566a64`` strengthened 79 drivers
  and gave its 135 nets to the die's router, and the pin check stopped the
  stage on 16 new buffer outputs left without a wire. The die's incremental
  global route only routes nets changed after its start, and these were made
  before it. Their pins are now connected again inside it (``1008dca``), and
  the finishing stage ran again from the antenna stage's database.

More diodes do not mend the rest. After the routing stage's three rounds
(377 diodes), 41 nets still broke the rules, and the antenna stage's first and
second rounds both left 38. A diode protects its gate only where its branch
joins the gate's wire on the layer over the rule or below. Every rule broken
here is Metal2's cumulative ratio, and a diode beside its gate in the same row
is joined along the row on Metal3, whose preferred direction is horizontal.
Net ``_02719_`` (1.25 mm from ``_20988_`` to ``_20990_/A``, ratio 1,031
against 200) has three diodes within 6 um of its gate, and all three reach
the gate's Metal2 through Metal3. This is open: a diode is to stand in the
next row at its gate's x, so that its branch is a straight Metal2 wire, and
branch rounds are to route on Metal2 alone.

Diode trim
~~~~~~~~~~

A diode without a cause can also go without routing its net again. The
trim (``flow/diode_trim.tcl``) takes each diode's pin off its net and keeps
the diode only where the net then breaks the rules or its other pins come
apart. Otherwise it removes the wire shapes that ended at the diode, up to the
first junction or pin, puts back any whose removal would leave metal under its
layer's minimum area, writes the wire again and reads it back against the old
one less those shapes. On the trial's detailed route (696 diodes from the
global route):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Trimmed
   * - Diodes removed, nets changed
     - 526 of 696, 142 nets, in 9 to 12 s
   * - Shapes removed
     - 830 vias, 361 segments, 238 patches
   * - Nets over the antenna rules
     - 9 before, 9 after
   * - Nets with a pin apart
     - 0
   * - Router DRC (``drt::check_drc``) over the whole trimmed die
     - 1 marker, the same Min Width marker as before the trim

The trim stops the flow when a net comes apart or breaks the rules. A test
script outside the repository showed it stopping on three faults put into
its helpers: one extra segment taken off (a pin apart), one failed antenna
check hidden (a net over the rules), and a shape id swapped (the wire read
back wrong). With the trim, the global route's diode repair is back,
and the routing stage's antenna step trims the diodes without a cause before
it places new ones. No full build has run with it yet.

Diodes under the Metal2 island
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``a6fd210`` the routing stage's antenna step trimmed 526 of the global
route's 696 diodes and left 9 nets over the rules, and its three rounds took
them to 2 and then 1. The one left, ``u_core.gen_bank[6].u_bank.u_queue.push_data[10]``,
runs 347 um on Metal2 straight into the scan input ``SCD`` of
``u_ev_frontend.gen_drop_gray_sync[15].u_sync.stage1_reg`` (cumulative ratio
314 against 200). Its three diodes took the nearest decap cells in the rows
beside the pin, 7 to 10 um off in x, and were joined through Metal3, so its
Metal2 island never saw them.

Since ``6a0801e`` a diode goes under the gate's own Metal2 island: the
island is what joins the gate pin through Metal1, Via1 and Metal2 (and the
layers up to the one over the rule, minimum-area patches left out), and the
diode takes the decap cell whose pin comes nearest to any of the island's
Metal2 shapes, an offset across the rows counting four times over. Its
branch is anchored at that point of the island and routed on Metal1 and
Metal2. The scan net's diode now stands 258 um below the pin, 0.5 um from
the long wire. From the same first detailed route (the same database at 4
threads, outside the build):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routing stage's antenna step
     - Diode beside the pin (``a6fd210``)
     - Diode under the island (``6a0801e``)
   * - Nets over the rules, by round
     - 9, 2, 1, 1 left
     - 9, 0
   * - Diodes added, rounds
     - 13 in 3
     - 10 in 1
   * - Routing time of the rounds
     - 588 s
     - 291 s

The first test of the island anchor stopped on the pin check (``FLW 314``):
one anchor stood on a minimum-area patch, which the wire's paths do not join,
so the branch met metal but not the net. Patches are now left out of the
island.

First sign-off of a finished 2.0 build
--------------------------------------

A build at ``a6fd210`` to ``bc8c6d2`` (the first detailed route at
``a6fd210``, the later stages at ``6a0801e`` and the finishing stage at
``bc8c6d2``, each stamp matching its commit's scripts) reached a finished GDS
with no driver over a limit and no net over the antenna rules, and passed the
finish check (526,849 um2 of standard cells, 818 tie cells). Its
``signoff run signoff/ezhou_hist.toml -j 14 --record`` ended::

  SIGNOFF FAIL ezhou_hist (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, rebuilt, levels, faults, record

Every marker lay on a net that the finishing stage's first pass made and
routed in a held round (``6_final_pass1_new``):

- LVS: ``finish_drive_net_13824`` shorted to ``u_core.gen_bank[0].u_bank.capture[28]``
  on Metal3 at (939.845, 2367.960) um (also the routing check's Short);
- routing check and DRC: Metal2 spacing (M2.b) between
  ``finish_drive_net_13829`` and ``u_core.gen_bank[2].u_bank.capture_clk`` at
  (2354.46, 2379.07) um, and Metal3 spacing (M3.b) between ``_14228_`` and
  ``finish_drive_net_13820`` at (3795.67, 2323.52) um.

Each held net's shape at those points is a minimum-area patch (a Metal3 patch
of ``capture[28]``, a Metal2 patch of ``capture_clk``, a Metal3 patch of
``_14228_``). The held rounds turned every held wire into special wiring by
walking its paths, and a wire's paths leave its patches out, so the scratch
router saw no metal there and reported no marker. Since ``cef1444`` the
patches of every held wire are held too (52,689 on this die, read in 2 s).
The figures that this run wrote to ``runs/signoff.csv`` were not committed.

The design was built again from the routing stage at ``cef1444`` (routing
stage 431 s, one antenna round of 10 diodes; timing repair 1,287 s; antenna
stage 467 s, one round of 30 diodes; finishing stage 1,819 s), and its
record run failed on the same three markers at the same points. The scratch
copy first cuts every held wire that leaves the region back to its shapes
inside it, and that cut rebuilt each wire from its paths, so the patches of
a long held wire were gone before the patch holding of ``cef1444`` could see
them: ``capture[28]`` runs from 685 um to 940 um in x and was cut. Since
``03f18e4`` the cut keeps every patch that meets the region.

A third build from the routing stage at ``03f18e4`` took 184 s for the
routing stage (one round of 10 diodes; its held round 71 s, where the same
round took 112 s with the patches dropped, since the cut edges no longer
raise Min Area markers between held wires), 1,034 s for timing repair, 392 s
for the antenna stage (one round of 32 diodes) and 2,063 s for the finishing
stage, with no driver over a limit and no net over the antenna rules. Its
finish check failed one item::

  FAIL decap_coverage: 2658314 decap sites, 1 row gaps of 4 sites or more without decap or a cell, first: 4 sites at (1757.76, 1470.42)

The finishing stage's diode ``FINISH_ANTENNA_2`` took the left 3 sites of a
7-site decap cell, and the 4 sites to its right got a plain fill cell. The
diode code read the decap cell's edges from its box after destroying the
cell; since ``455c37f`` it reads them before. Its record run
(``signoff run signoff/ezhou_hist.toml -j 14 --record``, 49 minutes) passed,
routing, DRC and LVS included::

  SIGNOFF PASS ezhou_hist: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup slack +0.108 ns, hold slack +0.045 ns, 526,870 um2 of standard
cells and 126.05 mW on the BIST workload, and its figures are committed in
``runs/signoff.csv``. This build is not the release: its finish check failed
as above, and ``455c37f`` changes the diode code that its routing, antenna
and finishing stages ran, so the next build differs from it. The clock tree
report, the cell kinds, the workload power, the extra rules and the hand-off
were not run on it.
The workload power of this build (``make power-final`` on its netlist and the
run's typical parasitics) was 15.382 mW without macros and pads, 79.2% of
release 1.1's 19.410 mW; the rebuilt design is measured again below.

Release build and release run
-----------------------------

The release build ran from an empty folder in a clean clone of ``2add613``
(whose build inputs are those of ``455c37f``) with no ``build/`` link, at the
pinned thread counts. ``make finish THREADS=14`` built every stage, and
``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` followed in the same
checkout with no other command between them, so that the second found every
stage up to date and went straight to sign-off, the project's own checks and
the extra rules. Stage times from ``logs/runtimes.txt``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Stage
     - Time
     - What it did
   * - Synthesis, floorplan, grid
     - 24 s
     -
   * - Placement, tree
     - 233 s, 145 s
     - same databases as the ``03f18e4`` build, byte for byte
   * - First detailed route (``6_1_detailed_route``)
     - 1,267 s
     - same database as the ``03f18e4`` build
   * - Routing stage (``6_route``)
     - 195 s
     - 526 of 696 global-route diodes trimmed; 9 nets over the rules, 10
       diodes in one held round of 134 s
   * - Timing repair
     - 1,147 s
     - slow ``func``: one endpoint at -0.671 ns, +0.174 ns after 3 upsizes
       and 4 pin swaps; 19, 69 and 2 hold cells in fast ``func``, fast and
       slow ``shift``
   * - Antenna stage
     - 422 s
     - 26 nets over the rules, 32 diodes in one held round of 218 s
   * - Finishing stage (14 threads)
     - 2,394 s
     - pass 1: 57 drivers, 97 nets by the die's router (910 s) and 14 new
       nets held (505 s); pass 2: 1 driver, 2 nets over the antenna rules
       (401 s); pass 3: 1 driver, 1 net (89 s); then 0 and 0
   * - All stages, from empty to the finished GDS
     - 5,827 s
     - ``make finish`` wall time 5,827 s

The placement, tree and first detailed route repeated the ``03f18e4``
build's databases exactly (``4_place.odb``, ``5_cts.odb`` and
``6_1_detailed_route.odb`` have the same checksums), as the pinned thread
counts intend. The finishing stage used all three of its passes; the check
after the third found no driver over a limit and no net over the antenna
rules.

The release run's sign-off ran from 06:00 to 06:51 (3,057 s at 14 threads)
and ended::

  signoff run signoff/ezhou_hist.toml -j 14 --release
  SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 20 of 20 items against the ``03f18e4`` build's
record run (``runs/signoff.csv``), with the same figures: setup +0.108 ns,
hold +0.045 ns, 526,870.9 um2, 126.05 mW, 2.360 m of wire. No new record run
was made, since the release build repeated the recorded one within the
record's margin; the record stands as committed in ``2add613``.

The project's own checks in the same make all passed in 1,933 s: the finish
check (below), its self-test and item self-tests, the reroute self-test, the
four-state check and its self-test, the scan shift of all 16 chains (87 to
328 flip-flops) and its self-test, the power comparison and its self-test,
the fill self-test, and ``make power-final`` (15.383 mW, 79.3% of release
1.1's 19.410 mW) with its self-test. The kit's extra rules then ran in their
own configuration (``signoff run signoff/ezhou_hist_extra.toml -j 4 --only
drc``) and passed::

  PASS  drc          3 of 3 items passed, 4381 s
        note: not counted: 914 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  SIGNOFF PARTIAL ezhou_hist-extra (not signed off): 1 passed; not run: lock, design, ...

The run is PARTIAL because it runs the drc check alone; the 914 notes are
those of release 1.1's run inside the kit's pad cells. The make ended with
status 0 after 9,367 s, so the release from an empty folder took 15,194 s
(4 h 13 min) at the pinned thread counts, inside the 6 hours:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Time
     - Threads
   * - ``make finish``, every stage from empty
     - 5,827 s
     - 10, the finishing stage 14
   * - Sign-off, ``--release``
     - 3,057 s
     - 14
   * - Own checks with their self-tests
     - 1,933 s
     - 1
   * - Extra rules, drc alone
     - 4,381 s
     - 4
   * - All
     - 15,194 s
     -

Release 2.0 is this run: sign-off PASS with ``--release``, the extra rules
passing and every project check passing, after one build from an empty
folder and one ``make signoff`` in a clean checkout of ``2add613``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finish check item
     - Release build
   * - Utilization
     - 52.0% (526,871 um2 of cells), target 53% +/- 2 points
   * - Spare cells
     - 470 in 47 clusters, 1.82% of 25,764 logic instances, every row
       point within 259 um, none used
   * - Decap coverage, row fill
     - 0 gaps of 4 sites or more without decap, 0 empty sites
   * - Tie cells
     - 818, 141 of them in spare clusters; none over 8 pins, no constant pin
       on a rail
   * - Unloaded buffers and inverters
     - 0

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures come from its baseline records (Release 1.1 baseline:
cells by kind and clock tree; Release 1.1 workload power baseline) and its
release run. Release 2.0's come from the release build: ``make cell-kinds``,
``make clock-tree-report`` (slow corner, sign-off's parasitics) and ``make
power-final`` on its ``6_final.odb``, and the release run's sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Standard cells, area (``cell_area_um2``)
     - 31,902 cells, 593,225.3 um2
     - 26,590 cells, 526,870.9 um2 (-11.2%)
   * - Logic from the netlist
     - 19,869 cells, 445,380.8 um2
     - 19,891 cells, 446,395.0 um2
   * - Clock-tree cells
     - 1,217 ``buf_16``, 55,203.1 um2
     - 1,224: 235 ``buf_4``, 941 ``buf_8``, 48 ``buf_16``; 27,783.9 um2
   * - Clock-tree dummy loads, other unloaded drivers
     - 151, 0
     - 0, 0
   * - Tie cells, spare clusters' included
     - 5,153 (177 spare), 37,398 um2
     - 818 (141 spare), 5,937 um2; 593 of the 677 core ties hold 8 pins
   * - Repair cells
     - 4,015, 37,164.4 um2
     - 3,972, 37,142.6 um2
   * - of which fanout / wire / hold
     - 3,279 / 388 / 238
     - 3,193 / 338 / 337
   * - of which capacitance / slew / finishing / readout delay / scan input / divider loads
     - 32 / 34 / 14 / 13 / 16 / 1
     - 27 / 29 / 15 / 16 / 16 / 1
   * - Antenna diodes
     - 907, 4,937.0 um2
     - 215, 1,170.3 um2 (170 kept of the global route's 696, 10 after the
       first detailed route, 32 in the antenna stage, 3 in the finishing
       stage)
   * - Spare clusters
     - 59 clusters, 767 cells with ties, 11,882.5 um2, every row point within
       240 um
     - 47 clusters, 611 cells with ties, 9,465.7 um2, every row point within
       259 um
   * - ``clk`` insertion at the slow corner: mean, spread of the register
       arrivals (early registers aside)
     - 2.471 ns, 0.719 ns
     - 3.035 ns, 0.690 ns
   * - SRAM ``A_CLK`` mean, SRAM clocks inside the 1.00 to 1.15 ns lead
     - 1.213 ns, 7 of 10
     - 1.786 ns, 9 of 10 (bank 5 leads by 0.988 ns)
   * - ``ev_clk`` insertion mean and spread
     - 1.042 ns, 0.406 ns
     - 1.170 ns, 0.464 ns
   * - Slowest register clock edge, slow
     - 0.067 ns
     - 0.143 ns (the tree stage buffers a pin at 0.15 ns)
   * - Workload power, typical: clock network
     - 10.222 mW
     - 6.298 mW
   * - registers / combinational / physical-only cells
     - 7.457 / 1.437 / 0.294 mW
     - 7.361 / 1.425 / 0.299 mW
   * - without macros and pads (target at most 85% of 1.1's)
     - 19.410 mW
     - 15.383 mW, 79.3%
   * - macros / pads / total
     - 1.737 / 3.387 / 24.533 mW
     - 1.736 / 3.385 / 20.504 mW
   * - Sign-off power, BIST run, typical (``power_mw``, ``clock_power_mw``)
     - 130.735 mW, 11.662 mW
     - 126.048 mW, 7.126 mW
   * - Setup / hold, extracted, worst of every mode and corner
     - +0.876 / +0.037 ns
     - +0.108 / +0.045 ns
   * - Wire, vias
     - 2.42 m, 213,544
     - 2.36 m, 210,233
   * - Static IR drop at the BIST load (sign-off)
     - 1.06% (12.7 mV)
     - 1.02% (12.3 mV)
   * - Static IR drop at 1.25 times the BIST load, supply pads only
     - VDD 15.90 mV (1.32%), VSS 14.30 mV (1.19%) at 159.1 mW
     - VDD 15.40 mV (1.28%), VSS 13.91 mV (1.16%) at 153.3 mW
   * - From an empty folder to the finished GDS, at the pinned thread counts
     - 17,102 s (release 1.0's rebuild), then release 1.1's change
     - 5,827 s

Setup slack is 0.77 ns below release 1.1's. The worst setup path of the
release build, at the slow corner in ``func``, is the readout's lane
selection, from ``u_core.u_readout.send_lane[0]_reg`` to
``u_core.u_readout.slot_data[11]_reg``: 10.2 ns of data through fanout
buffers and weak gates on long wires (an ``sg13g2_a22oi_1`` driving 177 fF
with a 2.27 ns edge, an ``sg13g2_nand3_1`` driving 167 fF). After the first
detailed route it stood at -0.671 ns on the flow's extraction; timing repair
resized 3 cells and swapped 4 pins, which brought it to +0.174 ns, past its
0.05 ns margin, and sign-off reads +0.108 ns. The same path led the trial
(-0.669 ns to +0.175 ns). The earlier finished builds at ``bc8c6d2`` and
``cef1444`` read +0.437 ns at sign-off from the same first detailed route;
why their later held rounds left this path faster was not read. Release
1.1's worst path was ``ev_afull`` at +0.876 ns; the readout path was not
its worst, and its figure in release 1.1 was not read.

At the fast corner (``make clock-tree-report`` with ``CLOCK_CORNER=fast`` and
sign-off's fast parasitics) the mean ``clk`` insertion is 1.216 ns with a
spread of 0.263 ns (early registers aside), the SRAM clocks lead their
earliest driving registers by 0.357 to 0.435 ns, and the worst hold slack
into an SRAM input is +0.125 ns (bank 5, ``A_BIST_ADDR[0]``). The report
measures the lead against the slow corner's window at both corners, so all
ten read as outside it at the fast corner; the window is a slow-corner
figure.

Hand-off on the release build
-----------------------------

Run in the project's root with ``build/`` holding a copy of the release
build's folder and its sign-off run, after the release run's sign-off step,
at the commit of the release build:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Target
     - Result
     - Time
   * - ``make views``, ``make check-views``
     - views written; 69 passed, 0 failed (each mode's SDC with the SPEF
       against sign-off's slack, the readout arcs within 0.222 ns)
     - 112 s, 274 s
   * - ``make check-views-selftest``
     - passed: the check failed on every damaged view (a missing hold path,
       a net without parasitics, a readout arc off by 0.5 ns)
     - 222 s
   * - ``make ir-report``, ``make ir-report-selftest``
     - VDD 15.40 mV, VSS 13.91 mV against 24 mV (runs/ir_report_2_0.rst,
       runs/ir_map_2_0.png); the self-test failed the report at a 0.1%
       limit and on a missing voltage file
     - 835 s, 52 s
   * - ``make pad-map``, ``make pad-map-selftest``
     - 79 pads, 34 west, 12 north, 23 east, 10 south, 5 VDD and 5 VSS;
       ``doc/pad_map.rst`` written again equal to the committed one, which is
       release 1.0's; both moved pads of the self-test made it fail
     - 6 s, 15 s
   * - ``make lane-report``
     - 160 wires from the 10 banks' lane selection to the readout slot
       register, 64.9 um to 3,461.4 um
     - 10 s
   * - ``make power-final``, ``make power-final-selftest``
     - 15.383 mW, 79.3% of 19.410 mW; the swapped netlist, wrong scope and
       truncated parasitics each failed
     - 1,171 s, 206 s
   * - ``make gls``, ``make gls-selftest``
     - 8 timed runs (BIST, JTAG, JTAG with stuck cells, readout; slow and
       fast SDF) match their references (runs/gls.rst, section On the release
       2.0 build); ``make gls-selftest`` passed: the slow replay failed at a
       4.0 ns core clock (2 of 6 channels differ)
     - 2,793 s, 422 s
   * - ``make diode-causes``
     - 215 diodes, 149 needed by a gate on their net's wires, 66 whose net
       passes with that one diode off; 25 of the 32 nets with several diodes
       break the rules with all of them off
     - 23 s
   * - ``make picture-final``
     - runs/final_2_0.png
     - 10 s

The lane report's longest wires explain the worst setup path: the lane
selection of bank 0 sits 3.46 mm from the readout's slot register, and the
path crosses the die on ``sg13g2_a22oi_1`` and ``sg13g2_nand3_1`` outputs.

What failed or went unchecked
-----------------------------

- No repair buffer was removed. The cell-kind report gives every repair cell
  a cause by its name (3,972 cells, none unclassified). ``make
  fanout-causes`` (``scripts/fanout_causes.tcl``) counts, for each fanout
  buffer, the loads that its driver would have with that buffer alone taken
  out. On the release database 782 of the 3,193 would leave their driver
  within the fanout limit of 8 (the first two that it lists drive from
  ``test_mode_in`` and ``scan_en``, whose nets placement repairs with the
  case analysis lifted), and 2,411 would not. Whether the 782 could go together, and their
  slew, capacitance and timing without them, were not judged, and none was
  taken out. The target stopped with ``FLW 402`` on ``3_pdn.odb``, which has
  no fanout buffer.
- 66 of the 215 diodes have no cause alone: their net passes the antenna
  rules with that one diode off. Of the 32 nets with several diodes, 25
  break the rules with all of them off, so the diodes stay as sets; which
  subset each net needs was not searched.
- Bank 5's SRAM clock leads its earliest driving register by 0.988 ns at the
  slow corner, 0.012 ns short of the tree stage's 1.00 ns (release 1.1: three
  banks short, by up to 0.172 ns). Its hold into the SRAM is +0.490 ns slow
  and +0.125 ns fast, so the shortfall costs no timing.
- Why the earlier 2.0 builds read +0.437 ns of setup slack and the release
  build +0.108 ns on the same path from the same first detailed route was
  not read.
- Timing repair changed 240 nets and the finishing stage's first pass 97,
  over the held rounds' limit of 50 whole nets, so both went to the die's
  own incremental detailed route, which routes the changed nets but may move
  other wires (routing one net so in an earlier build moved 176 others). Every other route of the
  release build (the routing stage's and antenna stage's rounds, the
  finishing stage's new nets and its second and third passes) ran in held
  rounds with every other wire unchanged. Held rounds for the two large
  changes were not tried at this size.
- The finishing stage needed all three of its passes; it stops after three,
  so a fourth would have left its last pins to sign-off.
- The hand-off ran on a copy of the release build in another folder, not in
  the release checkout; the stamps of every stage matched there.
