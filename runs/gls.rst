Timed gate-level runs
=====================

``make gls`` runs the testbench's ``bist`` and ``jtag`` tests on the final
scan-inserted netlist (``6_final.v``) with SDF delays from the extracted
parasitics, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners. The
core clock runs at 90 MHz (``+period_ns=11.111``). JTAG runs at 10 MHz, which
the testbench fixes with ``TCK_PERIOD_NS = 100.0`` and no plusarg. A third
run repeats ``jtag`` with stuck cells in banks 0, 5, 8 and 9
(``+sram_fault_banks=321``), where BIST must flag exactly those banks. The
``bist`` test expects a clean BIST and fails on any stuck cell, so the fault run
uses the ``jtag`` test, as sign-off's gate-level check does. The target runs
outside CI and took 52 minutes at three processes. ``make gls-selftest``
shows that the comparison fails on a run that misses timing. A fourth run,
``readout``, has since been added at both corners (section Readout run).

The figures below come from the frozen copy of the run at commit fd0240d,
through ``scripts/gls/run.sh`` with ``GLS_DIR``, ``GLS_ODB`` and
``GLS_NETLIST`` pointing at it.

On release 1.0
--------------

``make gls`` ran on the release build (commit ``1e321e1``) at three processes
in 2,610 s (44 minutes), beside the sign-off run. Every run passed: the
reference ended with ``BENCH PASS`` in Verilator, and every sample of the
SDF-annotated replay in Icarus matched it::

  gls: PASS, 6 timed runs match their references

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Samples, all matching
     - Replay (s)
   * - ``bist``
     - slow / fast
     - 88,545
     - 1,171 / 1,055
   * - ``jtag``
     - slow / fast
     - 72,385
     - 1,116 / 970
   * - ``jtag``, stuck cells in banks 0, 5, 8 and 9
     - slow / fast
     - 72,385
     - 1,246 / 1,127

On closure pass 2 (commit ``aed980a``) the same six runs had passed with the
same sample counts, in 87 minutes at two processes.

On the release build the SDF of each corner held 80,492 unconditional
IOPATH entries, 27,368 under COND and about 54,000 INTERCONNECT entries over
0.5 ps (18,435 at the slow corner and 17,360 at the fast one were left out
below it), with 84,944 timing checks. Icarus honoured the unconditional IOPATH delays (all but 2,
the tri-state pads' enable paths) and the INTERCONNECT delays (all but the
40 from an input port to its pad). It ignored every COND path (27,368) and
every timing check (5,107 TIMINGCHECK blocks), so a setup or hold violation
shows only where a flip-flop takes a wrong value. The sections from How a run
works on were made on an earlier run's database.

On the rebuilt base
-------------------

``make gls THREADS=4`` ran on the finished rebuild of release 1.0
(``build/ezhou_hist/6_final.odb`` and ``6_final.v`` of the build of commit
``bc3479f``, SHA-256 ``84eb413f133d...`` and ``9b0ff29f3649...``) with the
scripts of commit ``221cda7``, and ``GLS_DIR`` outside the base's build
folder. Every base stage's stamp was up to date, so make ran no stage. All
eight runs passed in 1,868 s (31 minutes) at four processes::

  gls: PASS, 8 timed runs match their references

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Samples, all matching
     - Annotation (s)
     - Replay (s)
   * - ``bist``
     - slow / fast
     - 88,545
     - 212 / 253
     - 797 / 878
   * - ``jtag``
     - slow / fast
     - 72,385
     - 211 / 294
     - 765 / 930
   * - ``jtag``, stuck cells in banks 0, 5, 8 and 9
     - slow / fast
     - 72,385
     - 217 / 285
     - 788 / 861
   * - ``readout``, up to the short sweep with 50% stalls
     - slow / fast
     - 13,035
     - 215 / 302
     - 303 / 400

The references ended as on the release build (``BIST passed, automatic clear
done`` at 610.263 us, failing banks 0x321 at 595.969 us in the fault run, and
the readout's short sweep at 187.744 us with the four lanes of every bank told
apart). The SDF held the release build's counts: 80,492 unconditional IOPATH
entries, 27,368 under COND and 84,944 timing checks, with 53,449 (slow) and
54,524 (fast) INTERCONNECT entries over 0.5 ps. The SRAM read delay was
9.0375 ns at the slow corner and 3.3028 ns at the fast one. Icarus ignored the
same parts as before (every COND path, the 5,107 TIMINGCHECK blocks, the
40 input-port wires and the 2 tri-state enable paths), and found every
instance. Annotation took 211 to 302 s here against about 600 s in the
release build, on the same number of entries.

The self-test was not run again on this netlist.

``scripts/gls/run.sh`` now takes the testbench, the SRAM model and the package
from ``GLS_SOURCE_ROOT`` (by default the checkout), and names the SPEF after
the database, so that the release 1.1 target can run the patched bench on the
ECO netlist.

On the ECO database
-------------------

``make eco-gls`` runs the same script on release 1.1's netlist, with the SDF
from the parasitics of the ECO database and the reference built from the
patched bench and package in ``build/eco/src``, whose runs check the new ID
and IDCODE (0x2E201001). It ran on ``build/eco/7_eco.odb`` and ``7_eco.v`` of
``make eco`` at commit ``d30f1a0`` (SHA-256 ``74d554dcdffc...`` and
``a65efb0213a0...``) with the target of commit ``54e5844``, at three
processes because the IR analysis held the fourth. All eight runs passed in
1,973 s::

  make -o eco -o eco-src THREADS=3 eco-gls
  gls: PASS, 8 timed runs match their references

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Samples, all matching
     - Annotation (s)
     - Replay (s)
   * - ``bist``
     - slow / fast
     - 88,545
     - 224 / 271
     - 747 / 782
   * - ``jtag``
     - slow / fast
     - 72,385
     - 219 / 302
     - 719 / 845
   * - ``jtag``, stuck cells in banks 0, 5, 8 and 9
     - slow / fast
     - 72,385
     - 222 / 240
     - 826 / 671
   * - ``readout``, up to the short sweep with 50% stalls
     - slow / fast
     - 13,035
     - 337 / 208
     - 443 / 278

The sample counts and the references' lines are those of the base. The SDF
holds the base's cell and IOPATH counts, since the ECO connects spare cells
that the base already holds, with 53,440 (slow) and 54,518 (fast)
INTERCONNECT entries over 0.5 ps. The extraction left 741 drivers without
parasitics against the base's 802, all open outputs or port nets, as the
connected spare cells now drive loads. Icarus ignored the same parts as on
the base.

``make eco-gls-selftest`` passed on the same netlist in 620 s at one process.
The slow replay of ``bist`` recorded at a 4 ns core clock differed where it
must::

  gls: selftest.slow: afull         2978 samples, 2 edges in the reference, 1 in the replay, largest shift 0 samples, 1 differ
  gls: selftest.slow: miso           480 samples in the reference,     480 in the replay, 3 differ
  gls: selftest.slow:   #196 at 21.138 us: expected 0, got 1
  gls: selftest PASS, the slow corner fails at a 4.0 ns core clock

On the release 2.0 build
------------------------

``make gls THREADS=4`` ran the same eight runs on release 2.0's final
netlist, with the SDF from the release run's parasitics and the reference
from the head's bench and RTL, on a copy of the release build (a clean
checkout of ``2add613``, built from empty). All eight matched in 2,793 s at
four processes::

  make gls THREADS=4
  gls: PASS, 8 timed runs match their references

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Samples, all matching
     - Annotation (s)
     - Replay (s)
   * - ``bist``
     - slow / fast
     - 88,545
     - 348 / 404
     - 1,273 / 1,495
   * - ``jtag``
     - slow / fast
     - 72,385
     - 334 / 344
     - 1,221 / 1,330
   * - ``jtag``, stuck cells in banks 0, 5, 8 and 9
     - slow / fast
     - 72,385
     - 391 / 288
     - 1,343 / 1,249
   * - ``readout``, up to the short sweep with 50% stalls
     - slow / fast
     - 13,035
     - 350 / 380
     - 499 / 533

Each run's annotation ignored 28,633 COND IOPATH entries and 5,094 timing
check blocks, as Icarus does, and found no instance missing and no parse
error; 46 INTERCONNECT entries named no net of the netlist and 2 IOPATH
entries no arc of their cell (40 and 2 in release 1.0's run in section Results below).
``make gls-selftest`` on the same build passed in 422 s: its slow replay
at a 4.0 ns core clock differed in 2 of 6 channels, as it must::

  gls: selftest PASS, the slow corner fails at a 4.0 ns core clock

How a run works
---------------

Icarus Verilog 13 annotates SDF but cannot compile the testbench: it stops on
the unpacked struct of the event log, queues of structs, functions with output
arguments and the unpacked string array parameter. Verilator 5.046 runs the
testbench but ignores ``$sdf_annotate`` and specify blocks. Each run is
therefore split in two, and ``tb/ezhou_hist_tb.sv`` stays as it is:

1. The reference. The testbench runs on the zero-delay final netlist in
   Verilator, with the kit's cell models converted as for the power
   comparison. It must end with ``BENCH PASS``. A top of its own
   (``scripts/gls/record.sv``) instantiates the testbench, writes every change
   of the chip's inputs with its time in picoseconds, and samples the outputs
   where the board takes them.
2. The replay. Icarus drives the recorded inputs into the SDF-annotated
   netlist (``scripts/gls/replay.sv``) and takes the same samples.
   ``scripts/gls/compare.pl`` compares the two lists from the end of the
   power-on reset (0.583 us) to the last input change.

.. list-table::
   :header-rows: 1

   * - Output
     - Sampled
     - Compared
   * - ``spi_miso``
     - at each rising ``spi_sclk`` with ``spi_cs_n`` low
     - every sample
   * - ``jtag_tdo``
     - at each rising ``jtag_tck``
     - every sample
   * - ``spi_miso``, ``jtag_tdo`` released
     - 0.4 ns after the testbench pulls the line low and after it lets go
     - every sample
   * - ``ro_data``
     - each transfer, ``ro_valid`` and ``ro_ready`` high at a rising ``ro_clk``
     - order and value
   * - ``ev_afull``
     - at each falling ``ev_clk``
     - edges in order, each within two ``ev_clk`` cycles

``ev_afull`` follows the core through two synchronizers, so with delays an edge
can come one or two event clock cycles away from the zero-delay one. The events
that the port took show in the counters and the readout, which are compared
exactly. A matching replay means that the timed netlist gave the testbench the
same SPI reads (counters, STATUS, BIST_RESULT), the same TAP scans (IDCODE,
BYPASS and the MBIST register with its failing-bank flags) and the same readout
words as the reference, where the testbench checked them.

Note that the replay cannot react to the chip. The board's inputs keep their
zero-delay times, so a timed netlist that resolved a crossing a cycle later
than the reference and needed another STATUS poll would fail the comparison
rather than wait.

SDF
---

``scripts/gls/extract.tcl`` extracts the final database with OpenRCX, the
kit's rules and the via resistances of sign-off (Cont 22, Via1 to Via4 20,
TopVia1 4, TopVia2 2.2 ohm). On the frozen database it took 13 s, and its SPEF
is identical to sign-off's ``typ_1p20V_25C.spef`` apart from the date.
``scripts/gls/write_sdf.tcl`` then loads one corner a session (the stdcell, pad
and SRAM Liberty of ``blocks/ezhou_hist/setup.tcl``), reads the netlist and the
SPEF, sets the ``sg13g2_buf_8`` driver and 5 pF load of
``constraints/common.tcl``, and writes the SDF with ``-divider .`` and no
compression. The reset-to-output arcs of the flops are enabled first, since
OpenSTA leaves them out by default and wrote 0 ns for all 5,614 of them. The
807 drivers without parasitics are open outputs (spare cells, clock tree loads)
and the pad-to-port nets. Note that the same SPEF serves both corners, while
sign-off's timing scales the capacitance by 1.12 at the slow corner and 0.88 at
the fast one.

Icarus needs a copy of the SDF, which ``scripts/gls/sdf_for_icarus.pl`` writes:

- Icarus splits instance paths at every dot, escaped or not. The dots inside
  the flat netlist's escaped names become slashes in the SDF copy and in the
  simulation copy of the netlist.
- Its SDF reader stops on a single ``&`` in a COND and on a bus bit in an
  IOPATH. Each ``&`` becomes ``&&``, so that Icarus still reads and reports
  every COND, and the ten SRAM cells are left out.
- INTERCONNECT entries below 0.5 ps are left out, which are 0 at the 1 ps
  resolution anyway. Annotation takes about 10 minutes, nearly all of it in
  INTERCONNECT look-ups, which scan the 77,000 nets and instances of the flat
  top level for every entry.

Icarus rounds each path delay to the time precision of the module that holds
it, which is 10 ps in the kit's files, so the run compiles copies of the kit's
cell and pad models with ``timescale 1ns/1ps``. The slow runs take the SDF's
maximum values (``-Tmax``) and the fast runs the minimum ones (``-Tmin``).

The simulator's messages were counted in every replay log (vvp ``-sdf-warn``).
They were the same in all six runs:

.. list-table::
   :header-rows: 1

   * - SDF part
     - In the SDF (slow / fast)
     - Honoured by Icarus
     - Ignored, with the message
   * - IOPATH without condition
     - 87,101
     - 87,099
     - 2, ``Unable to match ModPath c2p_en -> pad`` on the two tri-state pads,
       whose kit model has no enable path
   * - IOPATH under COND
     - 28,827
     - none
     - 28,827, ``COND not supported``. The unconditional IOPATH of the same arc
       is applied instead.
   * - INTERCONNECT
     - 78,776
     - 55,309 / 56,806
     - 40, ``Could not find intermodpath`` (with ``Could not find net``),
       from each input port to its pad. They hold the board driver's 0.11 to
       0.14 ns. 23,427 / 21,930 below 0.5 ps were left out beforehand.
   * - TIMINGCHECK
     - 95,922 / 95,924 checks in 5,757 blocks
     - none
     - 5,757, ``TIMINGCHECK not supported``, one per block
   * - SRAM cells
     - 10, with 640 IOPATH and 11,380 checks
     - see below
     - left out of the copy

At compile time Icarus also drops 68 ``ifnone`` edge paths of the flop models
(``sorry: ifnone with an edge-sensitive path``), whose conditional paths carry
the clock-to-output delay, and warns 108 times that timing checks are not
supported. The models' ``$setuphold``, ``$recrem`` and ``$width`` checks do not
run, and their delayed signals are copies of the pins. A setup or hold
violation therefore shows only when a flop takes a wrong value because its data
changed on the wrong side of the clock edge.

The SRAM model (``tb/sram_model.sv``) changes its read data at the clock edge.
``scripts/gls/sram_timed.sv`` wraps a renamed copy of it and delays the data
by the SDF's clock-to-output time, the largest at the slow corner (9.037 ns)
and the smallest at the fast one (3.303 ns), so that the read paths are timed.
A slow replay of ``bist`` with no read delay, on an earlier build with the
kit's 10 ps models, also matched up to 620 us, past the BIST result, so the
delay is not what makes the runs pass. The model has no setup or hold at its
inputs.

Results
-------

All six replays match their references, so ``make gls`` passes. Each reference
took about 20 s. A replay took 23 to 28 minutes, of which annotation took about
10, and the whole target 52 minutes at three processes.

.. list-table::
   :header-rows: 1

   * - Run
     - Reference (Verilator, zero delay)
     - Corner
     - Replay
     - Annotation (s)
     - Replay (s)
   * - ``bist``
     - ``BIST passed, automatic clear done`` at 610.263 us, ``BENCH PASS``
     - slow
     - all 88,545 samples match
     - 603
     - 1575
   * - ``bist``
     -
     - fast
     - all 88,545 samples match
     - 653
     - 1535
   * - ``jtag``
     - ``BIST through the TAP reports failing banks 0x0`` at 595.969 us,
       ``BENCH PASS``
     - slow
     - all 72,385 samples match
     - 590
     - 1619
   * - ``jtag``
     -
     - fast
     - all 72,385 samples match
     - 579
     - 1394
   * - ``jtag`` with ``+sram_fault_banks=321``
     - ``BIST through the TAP reports failing banks 0x321`` at 595.969 us,
       ``BENCH PASS``
     - slow
     - all 72,385 samples match
     - 624
     - 1641
   * - ``jtag`` with ``+sram_fault_banks=321``
     -
     - fast
     - all 72,385 samples match
     - 583
     - 1442

The summary of a replay reads, for example (abridged)::

  gls: bist.slow: vvp exit 0, 1575 s, annotation 603 s, sram_read_ns=9.0370
  gls: bist.slow: 28827 COND and 0 CONDELSE IOPATH ignored, 5757 TIMINGCHECK blocks ignored, 40 INTERCONNECT not found, 2 IOPATH unmatched, 0 instances not found, 0 parse errors
  gls: bist.slow: afull        58529 samples, 5 edges in the reference, 5 in the replay, largest shift 1 samples, 0 differ
  gls: bist.slow: miso          7360 samples in the reference,    7360 in the replay, 0 differ
  gls: bist.slow: tdo          11706 samples in the reference,   11706 in the replay, 0 differ
  gls: bist.slow: ro            9800 samples in the reference,    9800 in the replay, 0 differ
  gls: bist.slow: PASS

The fault flags are among the compared samples. The slow replay of the fault
run, compared against the reference without faults, differs in 16 SPI and
265 TDO samples.

Sign-off's untimed runs
-----------------------

Sign-off's own gate-level check ran the same tests on the final netlist without
delays (Verilator, flattened netlist) at commit fd0240d, each with all flops at
one and with seeds 1 to 3. It has no ``jtag`` run without faults. These are
its result lines, from the frozen copy's ``gatesim/final`` logs:

.. list-table::
   :header-rows: 1

   * - Log
     - Result lines
     - Wall time (s)
   * - ``run.test=bist.ones.log``
     - ``[  610.263 us] bist: BIST passed, automatic clear done``,
       ``[ 1175.166 us] bist: done``, ``BENCH PASS``
     - 55.4
   * - ``run.test=bist.seed1.log`` to ``seed3``
     - ``[  610.263 us] bist: BIST passed, automatic clear done``,
       ``[ 1174.166 us] bist: done``, ``BENCH PASS``
     - 52.2, 52.9, 55.5
   * - ``run.test=jtag,sram_fault_banks=321.ones.log``
     - ``[  595.969 us] jtag: BIST through the TAP reports failing banks
       0x321``, ``[ 1058.265 us] jtag: done``, ``BENCH PASS``
     - 43.3
   * - ``run.test=jtag,sram_fault_banks=321.seed1.log`` to ``seed3``
     - the same three lines
     - 50.1, 46.4, 49.5

Readout run
-----------

BIST does not reach the lane selection, so only a functional readout drives
the lane round trip at speed: ``send_lane`` from the readout to each bank's
lane selection beside its capture register, and the selected 16-bit lane back
to the readout's bank selection and slot register in the same core cycle. The
``readout`` run replays the testbench's ``readout`` test at both corners.

The reference runs the whole test, and the replay stops at the testbench's
line for the short sweep with 50% stalls. Up to there the test has filled the
histogram with 1,500 events, read word 0 alone and then words 0 to 7 with
``ro_ready`` stalls, so the compared samples hold 360 counters, all four lanes
of every bank in eight words. ``GLS_READOUT_STOP`` names another line of the
test if a longer run is wanted.

A wrong lane changes a sample only where the two lanes hold different counts.
Before the replays, ``scripts/gls/lanes.pl`` therefore checks that in the
reference's samples every pair of lanes of every bank differs in at least one
word, and the target fails otherwise. On the samples up to the sweep of word 0
alone it fails, as it must::

  lanes: bank 1: lanes 0/1 0/2 1/2 are equal in all 1 words
  ...
  lanes: 10 of 10 banks have lanes that the samples cannot tell apart

The final netlist does not exist yet, so ``make gls`` has not run with the
readout run. ``scripts/gls/run.sh`` was run with ``GLS_RUNS=readout`` and
two processes on the netlist of the clock tree database of the build of
commit ``bc3479f`` (``5_cts.odb``, written as the finishing stage writes
``6_final.v``), with an SDF from estimated parasitics (``GLS_SPEF`` set to the
SPEF of ``estimate_parasitics -placement`` with the block's layer RC), and
then on the netlist of the routed database (``6_route.odb``, before the
routed timing repair) with the script's own extraction. Both corners passed
on both, with the same lines on the routed netlist::

  gls:   readout: [  187.744 us] readout: short sweep with 50% stalls: 320 counters read out and match
  gls: [185 s] readout: replay up to 187.744 us, the end of 'short sweep with 50% stalls'
  gls:   readout: lanes: 360 counters in 9 words, the four lanes of each of 10 banks differ in some word
  gls: readout.slow: ro             360 samples in the reference,     360 in the replay, 0 differ
  gls: readout.slow: all 13035 samples match
  gls: readout.fast: all 13035 samples match
  gls: PASS, 2 timed runs match their references

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Samples, all matching
     - Annotation (s)
     - Replay (s)
   * - ``readout``, ``5_cts.odb``, estimated parasitics
     - slow / fast
     - 13,035
     - 271 / 306
     - 337 / 409
   * - ``readout``, ``6_route.odb``, extracted parasitics
     - slow / fast
     - 13,035
     - 540 / 529
     - 706 / 682

The estimated SPEF has fewer INTERCONNECT entries over 0.5 ps than an
extraction, so its annotation was quicker. The routed netlist's replays, at
about 12 minutes each, bring ``make gls`` from 44 to about 50 minutes at three
processes by estimate, since the target has not run with all eight replays.

Self-test
---------

The self-test records ``bist`` at a 4 ns core clock, which passes without
delays, and replays its first 60 us at the slow corner, where the replay must
differ. It took 13 minutes::

  gls: selftest.slow: afull         2978 samples, 2 edges in the reference, 1 in the replay, largest shift 0 samples, 1 differ
  gls: selftest.slow: miso           480 samples in the reference,     480 in the replay, 3 differ
  gls: selftest.slow:   #196 at 21.138 us: expected 0, got 1
  gls: selftest.slow: FAIL
  gls: selftest PASS, the slow corner fails at a 4.0 ns core clock

With the readout run added, the self-test was run again on the same
``5_cts.odb`` netlist and estimated SDF as the readout run above, and the
slow replay differed as before, in 8 minutes at two processes::

  gls: selftest.slow: miso           480 samples in the reference,     480 in the replay, 3 differ
  gls: selftest.slow:   #196 at 21.138 us: expected 0, got 1
  gls: selftest.slow: 2 of 6 channels differ
  gls: selftest PASS, the slow corner fails at a 4.0 ns core clock

The check that every driver feeding a cell has parasitics was run once on a
SPEF with ten nets removed, and ``write_sdf.tcl`` stopped with ``10 drivers
feed cells without parasitics``.

Not checked
-----------

- Setup, hold, recovery, removal and pulse width. Icarus ignores the SDF's
  timing checks and runs none of the models' own, so a path that misses by
  less than the setup or hold time passes here. Sign-off's timing covers them.
- State-dependent delays (COND), the enable delays of the ``spi_miso`` and
  ``jtag_tdo`` pads, the board driver's delay at the inputs and wires below
  0.5 ps.
- The SRAM beyond its clock-to-output time, as one value per corner.
- Capacitance scaled per corner, and on-chip variation. The SDF holds the
  nominal extraction and no derate.
- Other seeds, initial states and fault masks. The references use seed 1 and
  Verilator's default initial values, and the fault run one mask.
- Shift and the other testbench tests, which ``make gls`` does not run, and
  the ``readout`` test after its short sweeps.
