=============================
Closure of the sign-off misses
=============================

Pass 2 of ``make signoff`` on the ten-bank design (commit ``fd0240d``, run
``nb10_signoff``) failed three checks: electrical, slack and routing. This
record takes each class from that run through the closure passes to the
release run, with sign-off's own lines, the cause, the fix and the figures
before and after.

Routing: the top layer
======================

Pass 2::

  top_layer  fail  61 nets above Metal5: clk on TopMetal2 at 1947.000 3293.000 um,
             ev_afull on TopMetal2 at 105.000 1738.000 um, ...

The item counts port pins too, and a pad-ring die's ports are its bond pads
on TopMetal2. The specification's limits were corrected: the top layer is now
TopMetal2, and two goals hold signal and clock wire on TopMetal1 and
TopMetal2 at zero. Pass 2 already measured both at 0 um. No design change
was made for this class.

Electrical: slew and capacitance
================================

Pass 2::

  slew/func/slow_1p08V_125C         fail  95 pins over; worst _22692_/A 3.173 ns (at most 2.507)
  capacitance/func/slow_1p08V_125C  fail  59 pins over; worst
        u_core.gen_bank[4].u_bank.capture[18]_reg/Q 464.4 fF (at most 300)

Two causes were found. First, the flow's wire parasitics came from the
platform's per-layer values, which put Metal5 at less than half of its
extracted capacitance (runs/rc_correlation.rst). The capture nets ran 1.5 mm
on Metal5, so the repair on the global routes saw 157 fF where sign-off
extracted 456 fF. Second, every bank sent its whole 64-bit capture word
across the channel to ten word buffers near the channel's centre, 640 long
nets in all.

The fixes, in the order of the flow:

* The layer values were fitted to the extraction (``blocks/ezhou_hist/rc.tcl``).
* Each bank now selects the 16-bit lane beside its capture register, so 160
  nets cross the channel and the 640 word-buffer flip-flops are gone
  (specification, section Readout path). The bench passed unchanged (16 of
  16), with coverage at 99.1% of lines and 95.8% of branches and mutants at
  100% and 95% (control), as before. The changed plan was read against the
  requirements, and the findings R-RO1 to R-RO15 are in the design review.
* A repair stage on the routed database (``make timing-eco``) extracts the
  routes with the kit's rules, scales the capacitance to each corner as
  sign-off does, and repairs slew, capacitance and setup at the slow corner
  and hold at both corners, one corner and mode a session. Only new and
  resized cells move, and only their nets are routed again, in one detailed
  route at the end.

On pass 2's own routed database (run ``eco_trial``) the stage's sessions
reproduced sign-off's figures exactly: setup -0.036 ns in func at the slow
corner, hold -0.008 ns at the fast corner and -0.056 ns in shift at the slow
corner. That trial also showed two traps. OpenRCX rewrites the wires it reads,
and the detailed router then stopped on them (DRT-1010: unsupported
non-orthogonal wire), so the stage extracts in a session of its own. And each
detailed route of the whole die takes about 25 minutes however few nets
change, so the four sessions only place their cells and the last one routes
every changed net once.

In the closure run the routed stage found, before repair::

  func, slow:   worst setup slack 0.547 ns, worst hold slack 0.209 ns
                [INFO RSZ-0034] Found 29 slew violations.
                [INFO RSZ-0035] Found 48 fanout violations.
                [INFO RSZ-0038] Inserted 95 buffers in 77 nets.
  func, fast:   worst hold slack -0.001 ns (2 hold buffers, 13 readout delay cells)
  shift, fast:  worst hold slack -0.006 ns (39 hold buffers)
  shift, slow:  worst hold slack -0.110 ns (5 hold buffers)
  routed:       171 new cells, 289 nets routed again, 0 router violations in 1,610 s
  after, shift, slow: worst setup slack 2.565 ns, worst hold slack 0.067 ns

Closure pass 1 (commit ``cd72dc8``) then showed two faults of the routed
stage at sign-off. Every netlist reader stopped on the readout delay cells,
whose cells and nets had been given one name (``readout_delay_13780``), and
the fanout buffers that ``repair_design`` had added on the BIST slice nets
were ``sg13g2_buf_1`` cells driving up to 1.0 pF. ``repair_design`` times the
new branches of a net it buffers without wires (EST-0027, no estimated
parasitics), so it saw them light. The finishing stage now renames any net
that shares a cell's name and swaps each buffer that the extraction shows
over a limit for ``sg13g2_buf_8`` in place (20 buffers, 39 nets routed again
in 2,285 s).

Slack
=====

Pass 2::

  setup/func/slow_1p08V_125C        fail  -0.036063 ns, u_core.u_readout.send_bank[0]_reg/Q
        to u_core.u_readout.slot_data[0]_reg/D; 1 of 12692 endpoints miss
  output_hold/func/fast_1p32V_m40C  fail  -0.007989 ns, u_core.u_readout.ro_valid_reg/Q to ro_valid
  hold/shift/slow_1p08V_125C        fail  -0.056154 ns, ev_data[11] to
        u_core.gen_bank[0].u_bank.write_data[21]_reg/SCD

Setup. The endpoint was the select of the 640-to-16 selection. With the lane
selected at each bank, ``send_bank`` selects among 160 inputs, a quarter of
the fanout. The new critical path is the round trip of ``send_lane`` from the
readout to every bank and back. It read -0.214 ns after placement and met
setup after the clock tree's repair.

Scan input hold. The hold repair does not buffer a net driven by a pad cell,
so ``ev_data[11]``, which drove a chain head and six functional loads, stayed
unbuffered. Each chain head now takes its scan input from a buffer of its
own, placed beside the head when the chains are stitched, which the hold
repair can delay. All 16 scan inputs have one.

Output hold. The repair on the global routes inserted a buffer between the
``ro_valid`` register and its pad after the last hold repair, which sped the
data up. The routed repair stage now times the readout outputs against
``ro_clk`` with one corner loaded and puts delay cells ahead of each output
pad until it keeps 0.2 ns of hold at the fast corner.

Hold buffers and area
=====================

The hold margin of 0.2 ns in every mode cost 4,045 hold buffers in pass 2,
3,272 of them on scan hops in shift at the fast corner. With the fitted
parasitics and the routed repair behind it, the tree stage now keeps 0.1 ns
in func and 0.05 ns in shift, and the routed stage 0.05 ns in both. The
counts come from ``scripts/cell_counts.tcl`` on each finished database (hold
buffers by the repair's ``hold`` prefix):

.. list-table::
   :header-rows: 1

   * - Cells
     - Pass 2 (``fd0240d``)
     - Closure pass 2 (``aed980a``)
   * - Hold buffers
     - 4,045 (66,053 um2)
     - 238 (3,886 um2), 192 after the tree
   * - Logic cells
     - 26,264 (530,601 um2)
     - 25,031 (484,517 um2)
   * - Repair buffers, readout delays and scan-input buffers
     - 3,766 (33,118 um2)
     - 3,728 (32,414 um2)
   * - Clock buffers
     - 1,406 (63,754 um2)
     - 1,217 (55,203 um2)
   * - Antenna diodes
     - 709
     - 898
   * - Spare cells with their tie cells
     - 767
     - 767

The 590 spare gates and flip-flops stand in 59 clusters, 1.95% of the 30,214
logic instances of the finished database (1.66% in pass 2, after its hold
buffers), and every row point lies within 239 um of one (finish check).

Pass 3: the last three misses
=============================

Closure pass 2 (commit ``aed980a``) left three checks open: 30 slew misses at
the slow corner, 2 antenna nets and one port register's clock skew in shift.
Pass 3 changes only the finishing stage, the sign-off configuration and the
bench, so the stages up to the antenna stage kept pass 2's databases, whose
content stamps equal their inputs at the new commit.

The bench's ``reset_ev`` run also gained a scenario for the one control
mutant that survived pass 2 (``fifo_empty`` stuck at 1 in the frame
controller's drain condition). The FIFO's empty flag decides that condition
only during an ``EV_RESET`` flush, so the run now writes ``EV_RESET`` and
``BIST`` together while the core clock is held and 16 events fill the FIFO,
and BIST must not start before the flush has emptied it. The bench then
failed on a copy of the RTL with that mutation (``BENCH FAIL reset_ev: BIST
started 14 core cycles into the flush of 16 events``) and passed on the RTL,
and sign-off's mutants check caught 20 of 20 control mutants.

Slew. The finishing stage's own extraction listed every one of the 30 pins
before its repair, with sign-off's figures to 0.01 ns::

  _20945_/A2                                            2.51    2.86   -0.35 (VIOLATED)
  u_core.gen_bank[1].u_bank.u_memory.u_sram/A_DIN[54]    0.60    0.70   -0.10 (VIOLATED)
  u_core.gen_bank[0].u_bank.u_memory.u_sram/A_ADDR[2]    0.60    0.62   -0.03 (VIOLATED)

Their drivers are of three kinds, and the stage now strengthens each driver
over a limit, whatever its cell:

.. list-table::
   :header-rows: 1

   * - Driver
     - Load
     - Change
   * - ``sg13g2_a22oi_1`` lane selection (6 nets)
     - one gate across the channel
     - ``sg13g2_buf_8`` beside the driver, taking its load
   * - ``sg13g2_sdfrbpq_1`` write-data flip-flop (20)
     - SRAM ``A_DIN``, limit 0.595 ns
     - ``sg13g2_sdfrbpq_2`` in place
   * - ``sg13g2_o21ai_1`` address gate (8)
     - SRAM ``A_ADDR``
     - ``sg13g2_buf_8`` beside the driver
   * - ``sg13g2_buf_1`` fanout buffer (20)
     - BIST slice and bank inputs (one of them for an antenna on its input)
     - ``sg13g2_buf_8`` in place, as in pass 2

The library has no stronger ``a22oi`` or ``o21ai``, so those drivers keep
their cell and hand their load to a buffer. SRAM inputs are judged at 97% of
the SRAM's 0.595 ns limit, since their nets are routed again, which added 6
flip-flops and 4 address gates at 0.578 to 0.591 ns. Every changed cell is
legalized with the rest held, and its nets (230) routed again in one detailed
route.

Antennas. Pass 2's two antenna nets were nets that the finishing stage had
routed again after the antenna stage's last round. The finishing stage now
repairs in passes. Each pass after the first extracts the routes that the
previous one left, strengthens the drivers that they put over a limit, puts a
diode beside each gate still over the antenna rules, and routes the touched
nets once, for at most three passes. An SRAM input stands outside the rows, so
its diode takes the decap cell nearest to the pin.

A first run of the new stage, with one pass of drivers and one round of
diodes after it (commit ``c5a8c4f``), showed why a single
pass is not enough. Its routing of the 230 touched nets put 5 nets over the
antenna rules, one of them into an SRAM ``A_DIN`` input, and after the diodes
sign-off's electrical check (run on that build alone) found two pins that the
routing had moved over a limit::

  slew/func/slow_1p08V_125C         fail  1 pins over; worst
        u_core.gen_bank[1].u_bank.u_memory.u_sram/A_DIN[13] 0.6263 ns (at most 0.5952)
  capacitance/func/slow_1p08V_125C  fail  1 pins over; worst fanout13749/X 327.8 fF (at most 300)

The same partial run passed slack in every mode and corner (setup +0.876 ns
at the slow corner, hold +0.037 ns in shift at the fast corner), clocks and
antennas.

In the release build (commit ``1e321e1``) the stage ran three passes at 14
threads, 5,059 s in all, and its own extraction then showed no driver over a
limit and no antenna net::

  finish: pass 1, 54 drivers to strengthen, 0 nets over the antenna rules
  finish: pass1, 230 nets routed again in 2509 s
  finish: pass 2, 1 drivers to strengthen, 5 nets over the antenna rules
  finish: pass2, 11 nets routed again in 1076 s
  finish: pass 3, 1 drivers to strengthen, 2 nets over the antenna rules
  finish: pass3, 3 nets routed again in 1035 s
  finish: 0 drivers left over a limit, or into SRAM inputs near theirs, at the slow corner after 3 passes
  finish: 0 nets over the antenna rules

Pass 2 strengthened the ``write_data[13]`` flip-flop of bank 1 and put 6
diodes beside the 5 antenna nets, and pass 3 made ``fanout13749`` a
``sg13g2_buf_8`` and put 3 diodes on two fanout nets of the BIST slice
address (``net13742``, ``net13750``), whose long branches into several banks
broke the rule again at other gates each time they were routed. Each pass
needs one detailed route of the whole die, about 17 minutes however few nets
change, so the limit of three passes is also a limit on the stage's time.
Had a fourth pass been needed, the stage would have reported the pins left
and sign-off would have failed on them.

Port skew. The ``ro_clk`` divider register is clocked ahead of the core
clock's other registers by design. The clock tree stage hangs it on an early
tap so that its output, through the divided clock's buffer, test clock mux
and tree, reaches the readout port registers on ``ro_div_clk`` at the core
clock's mean arrival. In pass 2 those registers sat within 0.010 ns of that
mean at the slow corner. The divider is a port register only in shift, where
``ro_clk`` is timed as data on ``clk``, and there it stands 1.418 ns ahead of
the mean, over the 1.2 ns bound. Bounding its lead would put the readout port
registers about 0.22 ns after their core clock partners, which moves the
readout port's timing and the crossing's hold, for a bound that the register
misses only by its intended offset. The register is therefore listed as a
register clocked apart for pin timing (``[[timing.offset]]``) with that
reason, and sign-off then holds every other port register to the mean. On
pass 2's own build the clocks check passed with the listing, the worst port
register then ``u_jtag_tap.tdo_en_reg`` at 0.928 ns against 3 ns on ``tck``.

Closure pass 2
==============

Closure pass 2, commit ``aed980a``, ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout with ``build/`` a link to an empty cache folder, every
stage at 10 threads. The checkout began at ``59175d4``. The make was stopped
after the route stage, and again during closure pass 1's sign-off, the
checkout moved on to the fixes of the later stages, and the make started
again. The finishing stage therefore ran twice, and every stage's last run
had inputs equal to those of ``aed980a``, as its content stamp records.
Sign-off's verdict::

  SIGNOFF FAIL ezhou_hist (not signed off): 26 passed; failed: antenna, clocks,
  electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Pass 2 of ``nb10_signoff`` and closure pass 2, from sign-off's report
   :header-rows: 1

   * - Figure
     - Pass 2 (``fd0240d``)
     - Closure pass 2 (``aed980a``)
   * - Setup slack, func and bist, slow
     - -0.036 ns
     - +0.534 ns
   * - Setup slack, shift, slow
     - +2.580 ns
     - +2.565 ns
   * - Hold slack, worst of every mode and corner
     - -0.056 ns (shift, slow)
     - +0.036 ns (shift, fast)
   * - Output hold, ``ro_valid``, fast
     - -0.008 ns
     - +0.268 ns (every readout output at least +0.188 ns)
   * - Slew misses, slow
     - 95 (worst 3.173 ns against 2.507)
     - 30 (worst 2.856 ns against 2.507)
   * - Capacitance misses, slow
     - 59 (worst 464 fF against 300)
     - 0
   * - Antenna nets
     - 0
     - 2
   * - Port skew, shift, slow
     - 1.160 ns
     - 1.419 ns (limit 1.2)
   * - Top layer and wire on TopMetal1 and TopMetal2
     - 61 pad pins counted above Metal5, 0 um
     - pass, 0 um
   * - Signal wire, vias
     - 2.85 m, 240,899
     - 2.40 m, 212,714
   * - Utilization
     - 53.7%
     - 52.6%
   * - Power, BIST workload, typical
     - 131.0 mW
     - 130.7 mW
   * - Static IR drop
     - 1.06% (12.7 mV)
     - 1.06% (12.7 mV)

The project's own checks in the same ``make signoff``: the finish check
(utilization 52.6%, 590 spares in 59 clusters, every row point within
239 um, decap in every gap of 4 sites or more), the scan shift simulation
(16 chains of 87 to 327 flip-flops, together and one clock at a time) and the
four-state check passed, and each self-test failed on its broken input.
The power comparison did not run to a figure in that ``make signoff``: the
workload dump ended on a change of the harness's real time stamp, and
OpenSTA's VCD reader stopped on it (``Error: stoll``). The script now drops
real-valued changes from its dumps (commit ``c2b94e0``), and run again on the
same build it passed, with its self-test: BIST 120.60 mW against a workload
upper bound of 29.77 mW.

Release 1.0
===========

The release build (commit ``1e321e1``, released at ``e8f8584``) passed every
check. The first release run failed only the record, since its setup slack of
+0.876 ns lay 0.342 ns above the +0.534 ns that closure pass 2 had recorded,
beyond the record's tolerance of 2% of the period::

  FAIL  record       19 of 20 items passed, 0 s
        fail setup_slack_ns: 0.87586, recorded as 0.53425 (within 0.222)

The record's slack and area figures were then written again from the same
build (``signoff run --only slack,placement --record``), and the release run
at ``e8f8584`` gave::

  SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Closure pass 2 and release 1.0, from sign-off's report
   :header-rows: 1

   * - Figure
     - Closure pass 2 (``aed980a``)
     - Release 1.0 (``e8f8584``)
   * - Setup slack, func and bist, slow
     - +0.534 ns
     - +0.876 ns (an output, ``ev_afull``); +1.167 ns inside the core
   * - Hold slack, worst of every mode and corner
     - +0.036 ns (shift, fast)
     - +0.037 ns (shift, fast)
   * - Slew and capacitance misses, slow
     - 30 and 0
     - 0 and 0
   * - Antenna nets
     - 2
     - 0
   * - Port skew, worst port register held to the mean
     - 1.419 ns (shift, slow, the divider; limit 1.2)
     - 0.928 ns (``tck``, limit 3), the divider listed
   * - Signal wire, vias
     - 2.40 m, 212,714
     - 2.40 m, 212,827
   * - Cell area, utilization
     - 592,792 um2, 52.6%
     - 593,225 um2, 52.6%
   * - Power, BIST workload, typical
     - 130.7 mW
     - 130.7 mW
   * - Static IR drop
     - 1.06% (12.7 mV)
     - 1.06% (12.7 mV)

Inside the core the setup slack grew from +0.534 to +1.167 ns, because the
buffers after the lanes' ``sg13g2_a22oi_1`` cells cut the slowest lane wires'
delay. The worst setup is now the ``ev_afull`` output against its port budget.

What stays open
===============

Nothing of sign-off. The kit's extra DRC rules are not run, as the README
lists, and the readout review's open findings stand in the design review.
