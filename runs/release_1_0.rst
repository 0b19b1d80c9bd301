===========
Release 1.0
===========

Release 1.0 is commit ``e8f8584``. Its design was built at ``1e321e1``, and
the release commit adds only sign-off's renewed record. It was signed off by
one ``make signoff`` from a clean checkout of ``e8f8584``, with ``build/`` a
link to a cache folder and every stage at 14 threads::

  make signoff THREADS=14 SIGNOFF_FLAGS=--release

Sign-off's verdict::

  SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

How the build was made
======================

The checkout's build folder was not empty. It held the databases of closure
pass 2, built from an empty folder at ``aed980a``. The content stamps of the
stages up to the antenna stage equalled their inputs at the release commit,
so make built the finishing stage and everything after it (runs/closure.rst,
section Pass 3), in 5,059 s at 14 threads. No run from an empty build folder
has been made at the release commit.

An earlier ``make signoff``, on closure pass 3a's build at ``c5a8c4f``,
asked for ``--release --record``. Sign-off refuses to write the record in a
release run::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so make went on to the project's own checks without a sign-off run. The
``make signoff`` at ``1e321e1``, with ``--release`` alone, passed every check
but the record, whose setup slack came from closure pass 2::

  SIGNOFF FAIL ezhou_hist (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
        fail setup_slack_ns: 0.87586, recorded as 0.53425 (within 0.222)

``signoff run --only slack,placement --record`` on the same build then wrote
the slack and area figures again (``runs/signoff.csv``), which made commit
``e8f8584``. The build did not change, since no stage reads the record.

Checks
======

The release run at ``e8f8584``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Items
     - Time (s)
   * - lock
     - pass
     - 2 of 2
     - 0
   * - design
     - pass
     - 14 of 14
     - 1
   * - bench
     - pass
     - 16 of 16
     - 74
   * - coverage
     - pass
     - 3 of 3
     - 238
   * - mutants
     - pass
     - 2 of 2
     - 1130
   * - gatesim
     - pass
     - 22 of 22
     - 526
   * - size
     - pass
     - 2 of 2
     - 5
   * - equiv
     - pass
     - 6 of 6
     - 31
   * - rtl
     - pass
     - 6 of 6
     - 1283
   * - structure
     - pass
     - 6 of 6
     - 20
   * - crossings
     - pass
     - 13 of 13
     - 72
   * - frozen
     - not applicable
     - -
     - 0
   * - placement
     - pass
     - 3 of 3
     - 82
   * - macros
     - pass
     - 11 of 11
     - 519
   * - grid
     - pass
     - 11 of 11
     - 486
   * - routing
     - pass
     - 6 of 6
     - 2910
   * - antenna
     - pass
     - 1 of 1
     - 124
   * - power
     - pass
     - 5 of 5
     - 1139
   * - ir
     - pass
     - 2 of 2
     - 2027
   * - drc
     - pass
     - 3 of 3
     - 3821
   * - lvs
     - pass
     - 25 of 25
     - 2322
   * - corners
     - pass
     - 15 of 15
     - 235
   * - parasitics
     - pass
     - 3 of 3
     - 221
   * - slack
     - pass
     - 60 of 60
     - 231
   * - clocks
     - pass
     - 39 of 39
     - 273
   * - electrical
     - pass
     - 28 of 28
     - 229
   * - sdc
     - pass
     - 34 of 34
     - 278
   * - constrained
     - pass
     - 26 of 26
     - 273
   * - exceptions
     - pass
     - 3 of 3
     - 275
   * - rebuilt
     - not applicable
     - -
     - 0
   * - levels
     - not applicable
     - -
     - 0
   * - goals
     - pass
     - 6 of 6
     - 0
   * - faults
     - not applicable
     - -
     - 0
   * - record
     - pass
     - 20 of 20
     - 0

Not applicable: ``frozen`` (no ECO of a frozen design), ``rebuilt`` (no
committed view to compare), ``levels`` (one flat level) and ``faults`` (no
project-specific fault listed). The kit's extra DRC rules are left out, as
sign-off leaves them out of a release of over 10,000 cells.

The project's own checks
========================

In the same ``make signoff`` on the release build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Finish check (``scripts/check_finish.tcl``)
     - pass: utilization 52.6%, 590 spare cells in 59 clusters (1.95% of
       30,228 logic instances), every row point within 239 um of a spare
       cluster, 0 row gaps of 4 sites or more without decap, 0 empty row
       sites; its self-test failed on a database with a cluster removed
   * - Scan shift (``scripts/scan_shift.sh``)
     - pass: 16 chains of 87 to 327 flip-flops, all clocks together and each
       alone; its self-test failed on chains 1 and 13 and passed the other 14
   * - Four-state reset check (``scripts/fourstate.sh``)
     - pass; its self-test caught both planted faults
   * - Power comparison (``scripts/power_compare.sh``)
     - pass: BIST 120.60 mW against a workload upper bound of 29.77 mW; its
       self-test failed with the windows swapped

The make ended with status 0. The same checks had passed with the same
figures in the ``make signoff`` at ``1e321e1`` on the same build.

Hand-off
========

On the release build, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``make views``, ``make check-views``
     - pass: 59 checks, every mode and corner's SDC with the SPEF at
       sign-off's worst setup and hold to the picosecond; the self-test
       failed on every damaged view
     - under 5 minutes together
   * - ``make pad-map``
     - pass: every port on its edge, 5 VDD and 5 VSS pads, each edge with
       both; ``doc/pad_map.rst`` written again, unchanged
     - under a minute
   * - ``make ir-report``, ``make ir-report-selftest``
     - pass: VDD 15.90 mV (1.32%), VSS 14.30 mV (1.19%) at 1.25 times the
       BIST load, against 24 mV; the self-test failed at a limit of 0.1% and
       without the VSS voltage file
     - 285 s and 444 s for the two rails
   * - ``make gls``
     - pass: 6 timed runs match their references (``bist``, ``jtag`` and
       ``jtag`` with stuck cells, at the slow and fast corners)
     - 2,610 s at three processes

Run times
=========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Finishing stage (three repair passes, fill, seal ring, GDS)
     - 5,059 s at 14 threads
   * - Sign-off run, release
     - about 64 minutes at 14 threads (the longest check, drc, 3,821 s)
   * - Own checks
     - about 4 minutes (the power comparison's dumps were up to date)
