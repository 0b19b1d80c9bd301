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
     - running
     - rounds of 31, 5 and 2 nets (1,705 s and 1,403 s for the first two)
   * - Finishing stage
     - 14
     - not yet run
     -

The antenna rounds repeat those of a from-empty build of the same commit at 14
threads, which also went through rounds of 31, 5 and 2 nets.

Not yet done
============

The finishing stage, the DEF checksum and XOR-ready GDS of the rebuilt base,
and the search for the detailed-route worker that stalled in the finishing
stage of the 14-thread build (about an hour at 50% of the third guides-tiles
iteration, in the rule checker's set-up of one tile).
