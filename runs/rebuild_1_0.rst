========================================
Release 1.0 rebuilt from an empty folder
========================================

A metal-only ECO is valid only on the base layers that were released, so
release 1.1 starts from release 1.0's database rebuilt by make from committed
files. The released build folder is no longer held on this machine, so its
database cannot be compared with the rebuild. The rebuilt base, once finished,
is the reference of the ECO: its DEF checksum and its GDS, compared layer by
layer in KLayout (``scripts/xor/gds_xor.sh``), since the GDS writer stores the
time of writing.

How it is built
===============

The detailed router's result depends on its thread count, which no stamp
recorded until now. The Makefile pins each base stage to the count that built
release 1.0, 10 threads up to the antenna stage (closure pass 2) and 14 for
the finishing stage, and a ``THREADS=`` on the command line no longer changes
it. The stage runner writes the count beside each content stamp, and a cached
stage built at another count, or at an unrecorded one, is built again. The
content stamps themselves are unchanged, since the count is not one of a
stage's inputs.

The build was started from an empty folder with ``make finish THREADS=4``, so
that the pins could be seen to hold::

  1_synth: running at 10 threads, log in build/ezhou_hist/logs/1_synth.log

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
     - Result
   * - Synthesis
     - 10
     - 21
     -
   * - Floorplan, power grid
     - 10
     - 8, 9
     -
   * - Placement
     - 10
     - 315
     -
   * - Clock tree with five repair sessions
     - 10
     - 138
     -
   * - Route
     - 10
     - 3,420
     - 0 router violations, one antenna round of 1,484 s
   * - Timing repair on the extracted routes
     - 10
     - 2,039
     -
   * - Antenna stage
     - 10
     - 4,550
     - rounds of 31, 5 and 2 nets, 65 diodes, 2 nets left to the finishing
       stage, 0 router violations
   * - Finishing stage
     - 14
     - 6,602
     - pass 1: 54 drivers, 230 nets routed again in 3,241 s; pass 2: 1
       driver and 5 antenna nets, 11 nets in 2,092 s; pass 3: 1 driver
       (``fanout13749``) and 2 antenna nets; 0 drivers over a limit and 0
       antenna nets left, as in the release build

The antenna rounds repeat those of a from-empty build of commit ``12a7cea`` at
14 threads, which also went through rounds of 31, 5 and 2 nets and left 2 nets
after 65 diodes.

The finishing stage's first detailed route
==========================================

The third guides-tiles iteration of the first pass's detailed route stood at
40% with 42 violations from 19:27 on, with 2 of its 14 threads busy and the
others idle. Both busy threads were inside the router's rule checker as it set
up its tile (``gdb -p``, ``thread apply all bt``)::

  #5  drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper(drt::gcNet*, drt::gcPin*) ()
  #6  drt::FlexGCWorker::Impl::init(drt::frDesign const*) ()
  #7  drt::FlexDRWorker::init(drt::frDesign const*) ()
  #8  drt::FlexDRWorker::main(drt::frDesign*) ()

From 19:37 one thread alone held the iteration at 50% until 19:59, when it
went to 100% with 2 violations left, which the fourth iteration cleared. The
pass took 3,241 s, against 2,509 s in the release build and 6,266 s in the
14-thread build of ``12a7cea``, whose tile sat for about an hour. The pass
itself matched the release build's: 54 drivers strengthened, no antenna net,
230 nets routed again, then 1 driver and 5 antenna nets (11 nets in 2,092 s,
against 1,076 s), then ``fanout13749`` and 2 antenna nets in the third pass.
The stalled tile's time therefore varies from run to run at the same thread
count, while the result does not, as far as these counts show.

The installed OpenROAD carries no debug information, so the tile's box and the
net whose pin polygons it was walking could not be read directly. A scan of
the busy thread's stack for strings behind its pointers found one net name,
``_11185_``, a two-pin net at (800.6 to 810.7, 2366.3) um under the west end
of bank 0's SRAM (which spans 370 to 1155 um in x from 2401 um up). That the
tile lies there is a likelihood, not a reading. The ECO's own routing
(``eco/route.sh``) runs in a scratch copy that keeps only the cells and wires
near its nets, so its tiles are not those of the base's whole-die route.

Reference
=========

``make base-reference`` on the finished rebuild wrote ``eco/base.sha256``::

  e8a41be6aaa3867cb241eb93993e1789832f98d610527f4410ab6d1d95cf7b06  6_final.def
  9b0ff29f3649d23fb7f8bc811aad7df2e18c6e2ecd6d1e3b468452b11a96c1d8  6_final.v
  b90f7a8751246cec4e20ca9e1aab51709b82b361ff96c29b1f9f9e073a4ce15d  6_final_normal.gds

``6_final_normal.gds`` is the GDS written again without time stamps. The
ECO's netlist stage runs only after ``make check-base`` finds these checksums
again, so a later rebuild that differs from this base stops the ECO, and
``scripts/xor/gds_xor.sh`` then shows on which layers it differs.

Extra DRC rules
===============

Sign-off's drc check ran once with the kit's extra rules on the finished
base's GDS, from a configuration of its own name, in the background at 4
processes::

  signoff run signoff/ezhou_hist_extra.toml -j 4 --only drc --out build/signoff/extra_drc
  FAIL  drc          3 of 7 items passed, 5188 s
        fail rule/M2Fil.b: 57 of 'Min. Metal2:filler space = 0.42' at (957.54, 1137.41) in ezhou_hist, ...
        fail rule/M3Fil.b: 53 of 'Min. Metal3:filler space = 0.42' at (810.73, 1619.06) in ezhou_hist, ...
        fail rule/M4Fil.b: 5 of 'Min. Metal4:filler space = 0.42' at (891.82, 2359.25) in ezhou_hist, ...
        fail rule/M5Fil.b: 2 of 'Min. Metal5:filler space = 0.42' at (3783.64, 1074.26) in ezhou_hist, (2533.68, 2338.98) in ezhou_hist
        note: not counted: 914 markers inside black boxes, where a bond pad meets its I/O cell
        (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

A first start of the same run, in the session before, stopped with that
session after 46 minutes and is not counted. The deck's ten parts ran in 290 to
4,735 s each; the longest held 13 GB.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
     - Cause and fix
   * - M2Fil.b, M3Fil.b, M4Fil.b, M5Fil.b (filler space 0.42 um)
     - 57, 53, 5, 2
     - Metal fill in the core
     - The base fill leaves a few fill squares closer than 0.42 um to each
       other. The ECO redoes the fill of Metal1 to Metal5 and takes such
       pairs out (runs/eco_1_1.rst, section Fill spacing).
   * - Pad.fR (recommended metal exit length from a pad, 7 um) on Metal2 to TopMetal2
     - 492, 79, 79, 79, 79, 106
     - Inside the kit's ``bondpad_70x70`` where it meets its I/O cell, on
       every pad
     - Both cells are the kit's own and are placed as the kit's pad ring
       requires, so the design cannot change their metal. Sign-off notes
       them and does not count them.

Pad.kR and Pad.d1R, which the kit's full deck found on clipped windows of a
trial GDS in release 1.0, gave no marker here. Sign-off reads the kit's pad,
I/O and SRAM cells as black boxes, so rules inside them are not judged, and
the Pad.fR markers are listed only as a note. Every other rule of the extra
parts passed outside those cells.

Not yet done
============

A second rebuild from an empty folder to show that the checksums repeat, a
whole sign-off run on the rebuilt base, and the region and nets of the stalled
tile (a likelihood only, above).
