Trial synthesis and bank count
==============================

The first synthesis of the full RTL sets ``NUM_BANKS``. The plan takes the
count that comes nearest to 31,000 logic cells, counted as sign-off's
``logic_cells`` of the synthesized netlist (buffers and ties aside, before
scan). Each setting was synthesized with ``flow/synth.tcl`` against the slow
Liberty (1.08 V, 125 C), from the RTL of the first complete integration.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - logic_cells
     - all cells
     - registers
     - cell area (um2)
     - tie cells (um2)
     - 53% floor with the planned strips (mm2)
   * - 6
     - 14,685
     - 18,475
     - 3,852
     - 314,666
     - 27,071
     - 0.592
   * - 8
     - 17,295
     - 22,029
     - 4,662
     - 377,835
     - 33,922
     - 0.705
   * - 10
     - 20,229
     - 25,918
     - 5,484
     - 444,634
     - 40,853
     - 0.818

A bank costs about 1,300 to 1,470 cells, against the 2,300 that the plan
estimated, and the addresser about 1,250 against 5,000. The count stays under
31,000 at every setting, so 10 banks is the nearest and is the one built. It is
still 35% short of the estimate. No logic was added to make up the difference.

The cell area falls short of the floor that 53% utilization needs with the
planned strips at every setting. After scan (about 15 um2 a register) and the
clock tree and repair (15 to 20%), 10 banks come to about 0.6 mm2, which is
below the 0.69 mm2 that remains even with the strip ends moved to the core
edge. So the macro arrangement is redesigned before the outline is fixed, as
the plan requires: see the specification, section Floorplan.
