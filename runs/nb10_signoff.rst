nb10_signoff: ten banks to GDS and the full sign-off run
=======================================================

RTL freeze commit 16a3820 (the MBIST register change of review finding R19),
ten banks, through every flow stage to a filled GDS with its seal ring, then
``make signoff``. Two passes were run. The first showed what the flow left
open; the second carries its fixes.

Pass 1 (commit e3dcaff)
-----------------------

Synthesis to the clock tree took 16 minutes at 8 threads. After the tree,
func setup at the slow corner was +0.129 ns and hold at the fast corner
+0.100 ns. Shift setup, with chain 0's ports now timed against ``tck``, was
+2.252 ns.

Global routing had no overflow (3.43 m). Detailed routing at 11 threads
converged in 34 minutes with no violation::

  [INFO DRT-0199]   Number of violations = 9326.     (iteration 0)
  [INFO DRT-0199]   Number of violations = 996.
  [INFO DRT-0199]   Number of violations = 0.
  route: detailed route in 2043 s

The routed check found 31 nets over the antenna rules. One round of diode
repair and detailed routing (27 minutes) left 5, and the antenna ECO stage,
which puts a diode in place of the nearest decap cell beside each gate, left
2. Filling the die took 2 minutes.

The sign-off run was stopped by the kernel's out-of-memory killer after 28
minutes, while the decks, static IR and the routing trace were running. Its
own process had reached 13 GB beside a dry-run DRC and the next flow run. The
checks that had ended gave:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - lock, design, size, bench, coverage, sdc, exceptions
     - Passed
   * - equiv, crossings, gatesim, placement, corners, clocks, grid, macros, power
     - Passed on the design. Each failed only on its stale row in
       ``signoff/pending``, which sign-off asks to remove.
   * - structure, constrained
     - 118 spare flip-flops had no clock. The spares were added after the
       tree, and their clock pins were left open.
   * - electrical
     - 144 pins over the 2.507 ns slew limit at the slow corner (worst 3.126
       ns) and 56 over 300 fF (worst 468 fF), on the nets from bank 4's
       read capture registers to the readout buffers. Repair ran only at
       placement, and the routed nets were longer.
   * - slack
     - Setup passed in every mode and corner. Hold missed on 3 endpoints:
       ``ev_data[11]`` to a scan input in shift at the slow corner (-0.047
       ns) and ``ro_valid`` against ``ro_clk`` in func and bist at the fast
       corner (-0.013 ns). The repair after the tree had kept 0.1 ns of
       margin.
   * - antenna
     - 2 nets over the ratio of 200 on Metal2 (302.8 and 355.6).
   * - parasitics
     - One net of 15 antenna diodes had partial parasitics.
   * - routing, ir, drc, lvs, rtl, mutants and the rest
     - Not reached.

Fixes for pass 2
----------------

- The spare clusters are placed at the start of the clock tree stage, and
  their flip-flops hang on the core clock, so the tree clocks them.
- The routing stage repairs slew and capacitance on the global routes with
  20% margins, with the case analysis lifted for a second repair as at
  placement, and routes the moved cells again incrementally. On pass 2 this
  added 141 buffers and resized 11 cells.
- Hold repair after the tree keeps 0.2 ns of margin. On pass 2 hold after the
  tree was +0.195 ns at the fast corner in func and +0.192 ns in shift.
- The antenna ECO runs up to three rounds and prefers a decap cell in the
  gate's own row.

Pass 2 (commit fd0240d)
-----------------------

The spare clusters came to 590 cells in 59 clusters, 1.98% of the logic
instances, and the tree clocked their flip-flops. After the tree, func setup
at the slow corner was +0.258 ns, hold +0.195 ns at the fast corner in func
and +0.192 ns in shift. The hold margin of 0.2 ns cost 4,045 hold buffers
against 717 in pass 1, 3,272 of them in the shift session at the fast corner,
where every scan hop between neighbouring flops took one.

Global routing had no overflow. The repair on the global routes found 142
slew and 15 capacitance violations and added 141 buffers. Detailed routing
converged in 32 minutes with no violation, and its antenna round took the
antenna nets from 24 to 4. The antenna ECO needed two rounds (49 minutes of
routing): a diode beside the gate protected it only where the router joined
the diode below the layer over the rule, and one gate took a second diode.
No antenna violation and no router violation were left::

  antenna violations before (nets)   4
  repair rounds                      2
  diodes added                       10
  router violations after            0
  antenna violations after (nets)    0

Signal wire came to 2.85 m (Metal2 23%, Metal3 36%, Metal4 12%, Metal5 27%).

Sign-off took 95 minutes at 6 jobs, most of it in the density deck and the
main rules. The verdict was ``SIGNOFF FAIL ezhou_hist (not signed off): 26
passed; failed: routing, slack, electrical``; the pending list was empty at
this commit, and the three misses now stand there.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, bench, coverage, mutants,
       goals, gatesim (22 runs on the final netlist), crossings
     - Passed
   * - sdc, constrained, exceptions, clocks, corners, parasitics
     - Passed
   * - placement, macros, grid, antenna, power, ir, drc, lvs
     - Passed. Static IR drop 1.06% (12.7 mV) at the BIST workload's 131.0 mW,
       against 1.6%. DRC of the main rules and density found no counted
       marker; the bond pads' Pad.fR markers against their I/O cells are
       noted by sign-off. LVS passed 25 of 25 items.
   * - slack
     - Setup -0.036 ns in func and bist at the slow corner on one endpoint,
       ``u_core.u_readout.send_bank[0]_reg`` to ``slot_data[0]_reg``, the
       readout select path of review finding R18; setup in shift +2.580 ns.
       Hold -0.056 ns in shift at the slow corner, where the ``ev_data[11]``
       pad drives a chain head directly and the hold repair left its net
       unbuffered, and -0.008 ns on the ``ro_valid`` output at the fast
       corner.
   * - electrical
     - 95 pins over the slew limit (worst 3.173 ns against 2.507) and 59 over
       300 fF (worst 464 fF) at the slow corner, on bank 4's read capture
       registers into the readout buffers. On the worst net the flow
       estimates 0.29 pF of wire at placement, and sign-off's extraction
       gives 0.46 pF. The repair on the global routes, with its 20% margin,
       left them.
   * - routing
     - No router violation, and no signal wire above Metal5
       (``wire_length_TopMetal1_um`` and ``wire_length_TopMetal2_um`` are 0).
       The top-layer item counts the 61 signal ports, whose pins are the bond
       pads on TopMetal2.
   * - frozen, rebuilt, levels, faults, record
     - Not applicable. The run wrote ``runs/signoff.csv`` with ``--record``.

The project's own checks ran after it in the same ``make signoff``:

- Finish check: utilization 53.7%, 590 spare cells in 59 clusters of 10
  (1.66% of the 35,481 logic instances after the tree's hold buffers), every
  row point within 238 um of a spare, no row gap of four sites or more without
  decap. Its self-test failed on a database with one cluster removed (416 um),
  as it must.
- Scan shift simulation on the final database: all 16 chains shift their
  pattern with the expected lengths; the self-test fails on two cut chains.
- Four-state check on the RTL: no control output unknown after reset; the
  self-test catches both planted faults.
- Power comparison: the bench did not build. Verilator 5.046 read a comment
  in the power harness that begins with the word "verilator" as a pragma. The
  comment was reworded after the run (commit 6e51214), and the comparison,
  run again on its own, passed: BIST 120.66 mW against a workload bound of
  29.85 mW, and its self-test fails on swapped windows.

Still open after pass 2
-----------------------

- The electrical misses need the flow's wire estimate brought up to the
  extraction, or a repair round on the routed database from sign-off's
  parasitics.
- The shift hold miss needs a delay cell on each scan input pad net that
  feeds a chain head, since the hold repair did not buffer that net.
- The hold margin of 0.2 ns should apply to func alone; in shift it cost
  3,272 buffers.
- The kit's extra DRC rules have not run on the final GDS.
