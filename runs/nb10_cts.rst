nb10_cts: ten banks through the clock tree
==========================================

Commit 568309f, ten banks, the redesigned floorplan with the north and south
signal pads centred on a strip gap, synthesis, floorplan, grid, scan stitching,
global placement and the clock tree at 6 threads.

Placement
---------

Core 3,942.72 x 2,657.34 um, die 4,683 x 3,398 um. The floorplan check
passed every item::

  PASS utilization: 52.2% (cells 557600 um2, macros 4916336 um2, core 10477148 um2), target 53% +/- 2 points
  PASS scan_chains: 16 chains, plan 16; 5485 of 5485 scan flops on them, 0 listed off

Placed HPWL was 2,371,628 um. The placed worst setup slack in func at the slow
corner, with the scan data pins bounded as in the mode constraints, was
+0.345 ns. The stage's own report also printed -13.495 ns under the label "as
constrained", but that figure removed every exception on the scan data pins,
the constraints' own bound included, so it timed the scan hops from the event
pads as ordinary paths. The report now gives only the figure with the
constraints as written.

An earlier placement of the ten-bank netlist reached only +0.015 ns, and
-2.4 ns at the stock density, because the addresser divided the whole bin by
ten in its last stage (7.73 ns of logic). Splitting the division across the
stages brought that stage to 4.66 ns.

Clock tree
----------

The tree was built at the slow corner, then repaired one corner and one mode a
session. Figures are from the stage's reports, before routing:

.. list-table::
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - func and bist setup WNS (ns)
     - +0.307
     - +3.21
     - +4.24
   * - func and bist hold WNS (ns)
     - +0.268
     - +0.154
     - +0.100
   * - shift setup WNS (ns)
     - -6.93
     - -6.90
     - -6.87
   * - shift hold WNS (ns)
     - +0.123
     - +0.154
     - +0.100
   * - readout outputs setup / hold against ro_clk (ns)
     - +8.32 / +1.21
     - +9.20 / +0.66
     - +9.78 / +0.37

The SRAM clocks lead the earliest register that drives them by 0.84 to
1.21 ns at the slow corner (banks 8 and 9, at the south strip's east end,
0.92 and 0.84 ns). The worst SRAM input hold is +0.268 ns at the slow corner
and +0.102 ns at the fast corner. The SRAM read path has +1.93 ns. Repair
added 691 hold buffers, 444 of them on shift paths at the fast corner.

The trial tree on the eight-bank database had shown -2.53 ns of hold on the
readout registers and -6.61 ns on the readout outputs. Most of it came from
timing several corners in one session, where the divided clock took the slow
corner's latency at the fast one. Judged one corner at a time, the same paths
read -0.10 and -1.19 ns. The rest was real: the divider sat on a late leaf of
the clk tree, and the tree builder's clone of the divided clock's buffer left
the ro_clk pad behind 1.7 mm of unbuffered wire with a 2.5 ns edge. The divider
is now clocked early, the buffer is never cloned, and ro_clk has its own
repeater chain.

Open after this run: shift setup misses by 6.9 ns on the TAP chain, whose head
is a falling-edge flop of tck fed from the ev_data[0] pad, while that pad's
input delay is referenced to clk and ev_clk only.
