nb8_place: first placement of the 8-bank trial netlist
=======================================================

The full 8-bank netlist was taken through floorplan, power grid, scan
replacement and timing-driven global placement on the plan's first outline
(die 4,080 x 3,440 um, core 3,339.84 x 2,698.92 um, strips of four macros with
5 um gaps and a 100 um centre gap). Stage times at 4 threads: synthesis 28 s,
floorplan 8 s, grid 15 s, placement 237 to 282 s.

Timing met with margin. The worst path is the SRAM read data into the capture
register, as the plan expects::

  worst slack max 1.012
  tns max 0.000
  u_core.gen_bank[1].u_bank.capture[7]_reg/D (sg13g2_sdfrbpq_1)   10.48    9.46    1.01 (MET)
  ev_afull (output)                       6.50    4.50    2.00 (MET)
  ro_data[0] (output)                    11.92    7.93    3.99 (MET)

A trial global route outside the flow ended with no overflow, at 12.7% usage
on Metal2, 9.8% on Metal3 and about 2% on Metal4 and Metal5.

The floorplan check failed on one item, utilization::

  FAIL utilization: 48.9% (cells 471733 um2, macros 3933069 um2, core 9013961 um2), target 53% +/- 2 points

The cells take 0.472 mm2 after scan replacement and repair, below the
0.58 mm2 floor that remains with the strip ends at the core edge. 53% at this
width needs a core 2,474 um tall, while the west pads need 2,655 um. Together
with the size count in the run record Trial synthesis and bank count, this run led to ten banks in
two strips of five, flush with the core edges and without a centre gap.

A trial clock tree on this database (outside the recorded flow) met setup
(+1.18 ns on ``clk``, +0.25 ns on ``ro_div_clk``) but showed hold misses on
the readout port (-2.53 ns on the ``ro_div_clk`` registers and -6.61 ns at the
outputs against ``ro_clk``), and SRAM clocks only 0.6 to 0.9 ns ahead of their
banks' registers. Both are open for the clock tree stage.
