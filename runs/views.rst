Hand-off views
==============

The hand-off views are written by ``make views`` into ``$(BUILD_DIR)/views`` from the
finished database, and ``make check-views`` reads them back. The figures below were produced
on the previous run's database at commit fd0240d, a frozen copy of that run's build folder,
and compared with that run's sign-off report. You can point the targets at such a copy
without rebuilding the stages::

   make -o finish views BUILD_DIR=<copy>/build/ezhou_hist SIGNOFF_DIR=<copy>/build/signoff/ezhou_hist \
     VIEWS_DIR=<out>/views VIEWS_WORK=<out>/work
   make -o finish -o views check-views ...
   make -o finish -o views check-views-selftest ...

On release 1.0
--------------

On the release build (commit ``1e321e1``, released at ``e8f8584``)
``make check-views`` printed 59 PASS lines and no FAIL, and
``make check-views-selftest`` failed on every damaged view as it must. The
SDC and SPEF of each mode gave sign-off's own worst slacks to the
picosecond (closure pass 2's figures, of the earlier build, were equal in the
same way):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func and bist, slow
     - 0.876
     - 0.198
   * - func and bist, fast
     - 4.232
     - 0.058
   * - shift, slow
     - 2.565
     - 0.070
   * - shift, fast
     - 3.120
     - 0.037

The check notes that the three timing models carry no arc for 19 signal ports
(``ro_data``, ``ro_valid``, ``ro_ready`` and ``test_mode``), as below. The
sections from Views on were made on the previous run's database.

On the rebuilt base
-------------------

The views were written and read back on the finished rebuild of release 1.0,
``build/ezhou_hist/6_final.odb`` of the build of commit ``bc3479f`` (SHA-256
``84eb413f133d...``), with the view scripts of commit ``ab80ccb``. Every
base stage's stamp was up to date, so make ran no stage. ``VIEWS_DIR`` and
``VIEWS_WORK`` pointed at a folder outside ``build/ezhou_hist``, which stayed
as built. Release 1.0's sign-off report of the rebuild does not exist yet, so
``SIGNOFF_DIR`` pointed at a run of sign-off's ``parasitics`` and ``slack``
checks alone on the same database (both passed, 111 s at 3 cores)::

  signoff run signoff/ezhou_hist.toml --only parasitics,slack -j 3 --out build/signoff/<run>
  make views check-views check-views-selftest THREADS=4 VIEWS_DIR=<out>/views \
    VIEWS_WORK=<out>/views_work SIGNOFF_DIR=build/signoff/<run>

The three targets took 257 s together. ``make check-views`` printed 69 PASS
lines and no FAIL, and ``make check-views-selftest`` failed on every damaged
view as it must (15 FAIL lines). The slacks are release 1.0's to the
picosecond:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, views and sign-off (ns)
     - Hold, views and sign-off (ns)
   * - func and bist, slow
     - 0.876
     - 0.198
   * - func and bist, fast
     - 4.232
     - 0.058
   * - shift, slow
     - 2.565
     - 0.070
   * - shift, fast
     - 3.120
     - 0.037

The SPEF totals equal sign-off's (384.99, 343.74 and 302.49 pF at the slow,
typical and fast corners), the netlist links with 31,991 instances and the
physical netlist with 439,255. The readout items passed at every corner, with
the data after ``ro_clk`` by 1.698 to 3.109 ns (slow), 0.846 to 1.898 ns
(typical) and 0.430 to 1.212 ns (fast). Only ``test_mode`` is left without an
arc in the models.

The 69th item is new. ``signoff/database`` compares the SHA-256 of the
database in sign-off's report with that of ``VIEWS_DB``, since a rebuilt
database leaves an older report in place. Pointed at a sign-off report of the
ECO database, the same views fail it, and fail the capacitance items as well,
since the ECO adds 4.6 pF (1.2%)::

  FAIL signoff/database: the report in build/signoff/eco_timing was made on another database (6320e6d8a475), not on build/ezhou_hist/6_final.odb (84eb413f133d)
  FAIL spef/slow_1p08V_125C/capacitance: 384.99 pF against sign-off's 389.58 pF (within 1%)
  check_views: 65 passed, 4 failed

The view scripts now read ``VIEWS_DB`` and ``VIEWS_GDS`` (by default
``$(BUILD_DIR)/6_final.odb`` and ``6_final.gds``), which the release 1.1
targets point at the ECO database.

On the ECO database
-------------------

``make eco-views eco-check-views eco-check-views-selftest`` runs the same
targets on release 1.1's database with ``VIEWS_DB``, ``VIEWS_GDS``,
``VIEWS_DIR`` and ``VIEWS_WORK`` pointed at ``build/eco`` and ``SIGNOFF_DIR``
at the ECO sign-off folder (``ECO_SIGNOFF_DIR``, by default
``build/signoff/ezhou_hist-eco``). They ran on ``build/eco/7_eco.odb`` of
``make eco`` at commit ``d30f1a0`` (SHA-256 ``74d554dcdffc...``, GDS
``6577e8c99db3...``) with the hand-off targets of commit ``54e5844``. The ECO
sign-off run had not reached timing, so ``ECO_SIGNOFF_DIR`` pointed at a run of
the ECO configuration's ``parasitics``, ``slack`` and ``power`` checks alone on
the same database (all passed, 212 s at 3 cores)::

  signoff run signoff/ezhou_hist_eco.toml --only parasitics,slack,power -j 3 --out build/signoff/<run>
  make -o eco eco-views eco-check-views eco-check-views-selftest ECO_SIGNOFF_DIR=build/signoff/<run>

``-o eco`` kept make from checking the ECO's stages, which were being built
again at the time. ``make eco-check-views`` printed 69 PASS lines and no FAIL,
and the self-test failed on every damaged view (15 FAIL lines). Every worst
slack equals the base's in the table above, to the picosecond. The ECO's
wiring adds 4.82 pF at the slow corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - SPEF total, base (pF)
     - SPEF total, ECO, views and sign-off (pF)
   * - slow
     - 384.99
     - 389.81
   * - typical
     - 343.74
     - 348.05
   * - fast
     - 302.49
     - 306.28

The netlists link as the base's do (31,991 and 439,255 instances, 65 ports on
79 bond pads), with 741 unloaded outputs against the base's 802 since the
spare cells that the ECO connects now drive loads. The readout arcs agree at
every corner, with the data after ``ro_clk`` by 1.697 to 3.109 ns at the slow
corner, the shortest 1 ps below the base's.

The views were first written while ``make eco`` was writing a newer database,
and read a mix of the two. That run was discarded and repeated on the finished
database above.

After the fill fix (runs/eco_1_1.rst, section Fill spacing) the same database
came with a new GDS (``8ffb04032eb1...``). ``make -o eco eco-check-views``
then ran against release 1.1's release report at ``0c63d36``, whose inputs
also list release 1.0's database as the frozen start. The ``signoff/database``
item read both digests together and failed on the right database::

  FAIL signoff/database: the report in build/signoff/ezhou_hist-eco was made on another database (74d554dcdffc), not on build/eco/7_eco.odb (74d554dcdffc)

It now reads the entry of ``VIEWS_DB`` and falls back to every database in the
report only when that entry is missing. The rerun passed 69 of 69 items, with
the views' GDS equal to ``7_eco.gds``. Note that the item passes for release
1.0's database against release 1.1's report, since that report read it as the
frozen start. The capacitance items still fail such a pair. Pointed at
another database file that the report does not name
(``build/eco/7_2_eco_route.odb``), the item fails::

  FAIL signoff/database: the report in build/signoff/ezhou_hist-eco was made on another database (74d554dcdffc), not on build/eco/7_2_eco_route.odb (74d554dcdffc)

That file holds the same bytes as ``7_eco.odb``, since the finishing stage
writes the database unchanged, so the item judges the path that the report
names as well as the digest.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ezhou_hist.gds``
     - Copy of ``6_final.gds`` with seal ring and fill
   * - ``ezhou_hist.lef``
     - Die abstract (``write_abstract_lef -bloat_occupied_layers``), 65 pins on the 79 bond pads
   * - ``ezhou_hist.v``
     - Scan-inserted netlist without fill, decap, pad fillers, corners and bond pads (37046 instances)
   * - ``ezhou_hist_physical.v``
     - The same with every physical cell and the supply connections (433487 instances)
   * - ``ezhou_hist_<corner>.spef``
     - OpenRCX with the kit's rules, at slow, typical and fast
   * - ``ezhou_hist_<corner>.lib``
     - ``write_timing_model`` at slow, typical and fast, one corner a session
   * - ``ezhou_hist_<mode>.sdc``
     - Constraints of func, shift and bist on the final netlist, clocks propagated

The kit ships one nominal rules file, so one extraction serves every corner. The slow file
carries the capacitance times 1.12 and the fast file times 0.88, which is how sign-off derives
its corners from the same rules. The typical file is identical to sign-off's apart from its
date line, and the totals match sign-off's wire capacitance figures.

The timing models are made from a copy of the func constraints under ``$(VIEWS_WORK)`` without
the board's ``set_driving_cell`` and ``set_load``, with the corner's SPEF read. Each corner
needs its own session. With slow and fast loaded together, ``write_timing_model -scene fast``
wrote the slow corner's delays and its nominal conditions::

   two corners, -scene fast:  nom_voltage 1.08, nom_temperature 125, ev_afull clk-to-out 4.43 ns at 1 pF
   fast corner alone:         nom_voltage 1.32, nom_temperature -40, ev_afull clk-to-out 1.79 ns at 1 pF

``make views`` took 115 s with a peak of 0.8 GB. The extraction itself ran for 10 s.

Read-back
---------

``make check-views`` took 102 s with a peak of 1.1 GB and printed 59 PASS lines and no FAIL.
It links the abstract and the physical netlist with the kit's LEFs, and the netlist at each
corner, with no missing master. It compares every port with its pin shapes in the abstract
and with the pins of each model, reads each model's nominal voltage and temperature against
its corner, and compares the SPEF totals with sign-off's::

   PASS link/physical: 433487 instances and 65 ports, no missing master
   PASS lef/pins: 65 ports, each on its bond pads on TopMetal2 (79 pads)
   PASS liberty/fast_1p32V_m40C: every one of 65 ports, at 1.32 V -40 C, 2 reader warnings
   PASS spef/slow_1p08V_125C/capacitance: 484.45 pF against sign-off's 484.45 pF (within 1%)
   PASS annotation/func/slow_1p08V_125C: every driven net annotated, aside from 746 unloaded outputs and 61 port-to-pad nets

``report_parasitic_annotation`` lists 807 drivers without parasitics. The check accepts
only outputs that drive no load (spare cells, clock tree loads, one unloaded ``clk_early``
buffer) and the nets from a port to its pad, which the pad ring joins by its own shapes and
OpenRCX leaves out. Any other driver fails the item.

Each mode's SDC with the slow and fast SPEF gives sign-off's worst slacks. The tolerance is
2% of the 11.111 ns period (0.222 ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views (ns)
     - Setup, sign-off (ns)
     - Hold, views (ns)
     - Hold, sign-off (ns)
   * - func
     - slow
     - -0.036
     - -0.036
     - 0.202
     - 0.202
   * - func
     - fast
     - 4.157
     - 4.157
     - -0.008
     - -0.008
   * - shift
     - slow
     - 2.580
     - 2.580
     - -0.056
     - -0.056
   * - shift
     - fast
     - 3.143
     - 3.143
     - 0.072
     - 0.072
   * - bist
     - slow
     - -0.036
     - -0.036
     - 0.202
     - 0.202
   * - bist
     - fast
     - 4.157
     - 4.157
     - -0.008
     - -0.008

The misses are those of the run itself (func setup at slow, readout output hold at fast,
shift hold at slow), not faults of the views.

``make check-views-selftest`` damages a copy of the views (clk pin taken out of the abstract,
spi_miso out of the fast model, the first net out of the slow SPEF, the typical model given
the slow conditions, clk tightened to 10 ns in the func SDC, the shift SDC deleted). The check
then exits with 14 FAIL lines, among them::

   FAIL file/ezhou_hist_shift.sdc: missing or empty in .../selftest/views
   FAIL lef/pins: 1 faults, first: clk has no pin
   FAIL liberty/typ_1p20V_25C: nominal 1.08 V 125.0 C for a 1.20 V 25 C corner
   FAIL liberty/fast_1p32V_m40C: 1 ports missing, first: spi_miso
   FAIL annotation/func/slow_1p08V_125C: 1 driven nets without parasitics (first _22222_/Y), ...
   FAIL setup/func/slow_1p08V_125C: worst -1.147 ns against sign-off's -0.036 ns (within 0.222 ns)
   check-views-selftest: passed, the check failed on every damaged view

Readout arcs
------------

Release 1.0's models have no arcs for the readout port (see the first item
below). ``scripts/views/liberty.tcl`` now adds them in each model's own
session, after ``write_timing_model`` has written the file, and leaves the
writer's arcs as they are. Each arc counts from the rising edge of ``clk`` at
its pin, with the derates removed as the writer removes them:

- ``ro_clk``, ``ro_valid`` and ``ro_data`` get a ``rising_edge`` arc from
  ``clk``. Its tables are taken at the loads of the writer's own output
  tables (1 to 15 pF), each the latest arrival of the port's rise or fall
  less the time of the divided clock's edge that launched it, with a full
  timing update at each load, since OpenSTA keeps a divided clock's source
  latency from the last full update.
- ``ro_ready`` gets ``setup_rising`` and ``hold_rising`` at ``clk``. A virtual
  clock at the divided period launches it with no latency, and each margin is
  the data delay less the capture clock's latency plus the flop's setup, or
  the reverse plus its hold, the largest over the port flops. That is the
  writer's own reading of an input's margins: the same reading of
  ``ev_valid`` against ``ev_clk`` gave the writer's four values to the
  picosecond.

``check_views.sh`` has a session for each corner (``readout/<corner>``). It
reads the model with OpenSTA and fails when the reader keeps no
clock-to-output arc from ``clk`` on any of the 18 outputs, or no setup or
hold at ``clk`` on ``ro_ready``. It then times the view netlist with the
corner's SPEF and the func SDC without the board's driver and the derates,
and compares every arc at the SDC's 5 pF load with the full design: each
output's arrival from its own setup path against ``ro_clk``, the rise of
``ro_clk`` from the capture side of those paths, its fall from the port's
arrival and the margins of ``ro_ready`` as above. The tolerance is the other
checks' 2% of the core period. ``make check-views`` therefore prints 68
result lines in place of 59.

The final database of the build of commit ``bc3479f`` did not exist yet, so
``make views`` has not run with these arcs. The view scripts were run by hand
on that build's clock tree database (``5_cts.odb``), with ``BUILD_DIR``
pointing at a folder in which ``6_final.odb`` links to it. ``extract.tcl``
has nothing to extract before routing, so the three SPEF files came from
``estimate_parasitics -placement`` with the block's layer RC, one estimate for
all corners. The readout items passed at every corner::

  PASS readout/slow_1p08V_125C: 40 arcs from clk to 19 ports agree within 0.222 ns, worst 0.003 ns on ro_clk cell_rise at 5.0000 pF; data after ro_clk by 1.393 to 2.802 ns
  PASS readout/typ_1p20V_25C: 40 arcs from clk to 19 ports agree within 0.222 ns, worst 0.002 ns on ro_clk cell_rise at 5.0000 pF; data after ro_clk by 0.694 to 1.833 ns
  PASS readout/fast_1p32V_m40C: 40 arcs from clk to 19 ports agree within 0.222 ns, worst 0.002 ns on ro_clk cell_rise at 5.0000 pF; data after ro_clk by 0.364 to 1.203 ns

The same steps on that build's routed database (``6_route.odb``, before the
routed timing repair), with ``extract.tcl``'s own extraction in place of the
estimate, gave::

  PASS readout/slow_1p08V_125C: 40 arcs from clk to 19 ports agree within 0.222 ns, worst 0.003 ns on ro_clk cell_rise at 5.0000 pF; data after ro_clk by 1.178 to 2.242 ns
  PASS readout/typ_1p20V_25C: 40 arcs from clk to 19 ports agree within 0.222 ns, worst 0.002 ns on ro_clk cell_rise at 5.0000 pF; data after ro_clk by 0.531 to 1.370 ns
  PASS readout/fast_1p32V_m40C: 40 arcs from clk to 19 ports agree within 0.222 ns, worst 0.002 ns on ro_clk cell_rise at 5.0000 pF; data after ro_clk by 0.232 to 0.884 ns

The items that compare with sign-off's report, and the GDS items, failed on
both databases, since neither has a sign-off run or a GDS. Each run printed
51 PASS and 17 FAIL lines, and ``check_views.sh`` took 70 s on the clock tree
database and 140 s on the routed one. The slow model written with the arcs was
compared group by group with one written by the previous script in the same
session setup: all 95 timing groups of the writer were there unchanged and 20
groups were added, all from ``clk`` on readout pins. The writer's two arcs of
``ro_clk`` against itself came out in either order in different sessions. The
rise of ``ro_clk`` at 1 pF from ``clk``, 4.757 ns, equals that of the writer's
own ``ro_clk`` arc.

The check fails on a model without the arcs (the previous script's slow
model)::

  FAIL readout/slow_1p08V_125C: 20 readout arcs missing, first: ro_clk from clk

``break_views.sh`` now also delays the rise of ``ro_clk`` from ``clk`` by
0.5 ns in the fast model, and ``make check-views-selftest`` requires the
readout item of that corner to fail. On the views of ``6_route.odb`` every
item that the self-test looks for failed, the readout item with::

  FAIL readout/fast_1p32V_m40C: 1 readout arcs disagree, first: ro_clk cell_rise at 5.0000 pF: 2.821 ns in the model, 2.319 ns in the full design (within 0.222 ns)

The setup item there failed for want of sign-off's figure rather than on the
tightened clock, so the self-test's condition as a whole was not shown on
these databases.

Limits and unchecked items
--------------------------

- Release 1.0's timing models have no arcs for ``ro_data``, ``ro_valid`` and ``ro_ready``.
  These ports are timed against the forwarded clock ``ro_clk``, and ``write_timing_model`` only
  relates arcs to clocks whose source is an input port. Its arcs on ``ro_clk`` relate the port
  to itself, and the Liberty reader drops them (two STA-1212 warnings per model). The check
  lists the ports without arcs as NOTE lines. ``test_mode`` has none because it is a constant.
  The section Readout arcs adds arcs from ``clk``.
- The readout arcs hold the latest arrival of each edge, as the writer's own arcs do, so a
  model gives no earliest arrival for hold within its corner.
- ``write_timing_model`` sets the OCV derates aside, so the models hold plain corner delays.
  The supply ports are ordinary input pins in the models.
- The abstract blocks every occupied layer over the die, TopMetal2 included, so the blockage
  covers the bond pad pins, as in the kit's own bond pad abstract.
- The typical corner is not compared with sign-off's slacks, since the check times slow and
  fast only. The GDS is compared byte for byte with ``6_final.gds`` and is not read.
- The view netlists were not simulated, and the views were not read by any tool other than
  OpenROAD.
