Lane selection placement
========================

Each bank selects the lane named by ``send_lane`` beside its capture register
and presents 16 bits, so 160 wires cross the channel to the readout's bank
selection (specification, section Readout path). The design review noted
that synthesis may merge the lane and bank selections, and that the 160 wires
hold only if each bank's lane selection stays beside its capture register.
This record shows where those cells stand.

How the report is made
----------------------

``make lane-report`` runs ``scripts/lane_report.tcl`` on the finished
database and writes ``reports/lane_select.txt`` in the build folder. The
script walks back from the data inputs of the readout's slot register
(``u_core.u_readout.slot_data[15:0]``) to the first sequential cells, and
marks the cells of that cone that each bank's 64 capture flops reach. A cell
that one bank reaches and ``send_bank`` does not is part of that bank's lane
selection. Every cell that ``send_bank`` reaches, or that several banks reach,
is part of the bank selection. Buffers and inverters that one bank alone
reaches are counted as repeaters on its wires, not as selection cells. A
crossing wire is an output of the bank's capture flops or selection cells
that reaches the bank selection or the slot register, followed through the
bank's own repeaters, so a buffered wire counts once. The capture flops' other
loads (the update pipeline and the BIST comparator) lie outside the cone.

Distances are Manhattan distances in um between the centres of the bounding
boxes of the cells' outlines. The gap is the Manhattan distance between the
two boxes, 0 where they touch or overlap. The script sets no limit. It stops
with an error when it finds no capture flops, slot register or ``send_bank``
register.

Results
-------

The final database has not been built yet, so ``make lane-report`` has not
run. The report below was made on the clock tree database of the build of
commit ``bc3479f`` (``build/ezhou_hist/5_cts.odb``, SHA-256 ``585e4c03...``),
in which placement is final apart from the repair buffers of later stages::

  LANE_DB=build/ezhou_hist/5_cts.odb BUILD_DIR=<scratch> BLOCK_DIR=blocks/ezhou_hist THREADS=2 \
    openroad -no_init -no_splash -exit scripts/lane_report.tcl

.. list-table::
   :header-rows: 1

   * - Bank
     - Capture flops, box (um)
     - Selection cells, box (um)
     - Centres (um)
     - Gap (um)
     - Repeaters
     - Crossing wires
     - Selection to slot register (um)
   * - 0
     - 64, (379, 2370) to (1159, 2381)
     - 80, (801, 2332) to (1009, 2370)
     - 160.4
     - 0.0
     - 0
     - 16
     - 2758.2
   * - 1
     - 64, (1169, 2366) to (1948, 2381)
     - 80, (1417, 2336) to (1769, 2374)
     - 53.5
     - 0.0
     - 1
     - 16
     - 2073.9
   * - 2
     - 64, (1958, 2370) to (2738, 2381)
     - 80, (2200, 2344) to (2568, 2374)
     - 52.8
     - 0.0
     - 0
     - 16
     - 1286.9
   * - 3
     - 64, (2748, 2370) to (3528, 2381)
     - 80, (2858, 2340) to (3138, 2370)
     - 160.2
     - 0.0
     - 0
     - 16
     - 1376.2
   * - 4
     - 64, (3537, 2366) to (4313, 2381)
     - 80, (3658, 2328) to (3808, 2374)
     - 214.7
     - 0.0
     - 15
     - 16
     - 2107.1
   * - 5
     - 64, (379, 1017) to (1160, 1028)
     - 80, (803, 1028) to (987, 1077)
     - 155.8
     - 0.0
     - 31
     - 16
     - 2029.3
   * - 6
     - 64, (1169, 1017) to (1949, 1028)
     - 80, (1441, 1028) to (1747, 1062)
     - 58.0
     - 0.0
     - 1
     - 16
     - 1337.8
   * - 7
     - 64, (1958, 1017) to (2738, 1028)
     - 80, (2185, 1024) to (2566, 1062)
     - 48.1
     - 0.0
     - 0
     - 16
     - 558.5
   * - 8
     - 64, (2748, 1017) to (3528, 1024)
     - 80, (2931, 1028) to (3267, 1062)
     - 63.2
     - 3.8
     - 0
     - 16
     - 741.8
   * - 9
     - 64, (3537, 1017) to (4313, 1028)
     - 80, (3674, 1028) to (3808, 1074)
     - 212.4
     - 0.0
     - 0
     - 16
     - 1377.9

The last lines of the report::

  lane_report: lane selection cells by type: sg13g2_a22oi_1 160, sg13g2_nand2b_1 320, sg13g2_a21oi_1 320
  lane_report: 320 shared cells of the bank selection at (1516, 1032) to (3215, 2370)
  lane_report: 160 wires cross from 10 banks to the readout

Synthesis kept the two selections apart. Every bank has its own lane
selection of 80 cells, five for each of its 16 bits, and exactly 16 wires
leave it, 160 in all. Each selection box lies within 50 um of its capture
row, inside the 780 um span of the flops along the SRAM's pin edge, and its
centre is 48 to 215 um from theirs. The long hop is the one after the lane
selection, 560 to 2,760 um to the slot register, and that is where the
repeaters are: 15 on bank 4's wires and 31 on bank 5's.

The same script on that build's placed database (``4_place.odb``) gave the
same counts, with boxes within 4 um of these and 319 shared cells, so the
clock tree stage's repair moved the selection cells by a few um at most.
On the routed database (``6_route.odb``, before the routed timing repair)
the selection boxes were those of the clock tree database and the capture
boxes within 4 um of theirs, again with 16 crossing wires a bank. The routing stage's repair had added
repeaters on the crossing wires of banks 0 (2), 4 (23), 6 (12) and 9 (2), and
the bank selection had grown to 343 cells.

On the finished base
--------------------

``make lane-report`` ran on the finished rebuild of release 1.0
(``build/ezhou_hist/6_final.odb`` of the build of commit ``bc3479f``,
SHA-256 ``84eb413f133d...``) with the script of commit ``ab80ccb``, in 6 s,
with ``LANE_REPORT`` outside the base's build folder::

  lane_report: lane selection cells by type: sg13g2_a22oi_1 160, sg13g2_nand2b_1 320, sg13g2_a21oi_1 320
  lane_report: 348 shared cells of the bank selection at (1516, 1032) to (3215, 2385)
  lane_report: 160 wires cross from 10 banks to the readout

Every bank still has its own lane selection of 80 cells and exactly 16
crossing wires, 160 in all. The selection and capture boxes lie within 4 um
of those on the clock tree database (only bank 0's selection box grew, by
4 um), each selection's distance to the slot register within 2 um, and bank
8 keeps its 3.8 um gap. The routing stages' repair added repeaters on the
crossing wires and cells to the bank selection:

.. list-table::
   :header-rows: 1

   * - Bank
     - Repeaters, clock tree database
     - Repeaters, finished base
     - Centres (um), finished base
   * - 0
     - 0
     - 6
     - 156.6
   * - 4
     - 15
     - 23
     - 216.6
   * - 5
     - 31
     - 31
     - 155.8
   * - 6
     - 1
     - 14
     - 58.0
   * - 9
     - 0
     - 3
     - 214.3

Banks 1, 2, 3, 7 and 8 are as on the clock tree database (1, 0, 0, 0 and 0
repeaters). The bank selection has 348 shared cells, against 320 on the
clock tree database and 343 on the routed one.

On the ECO database
-------------------

``make eco-lane-report`` runs the same script on release 1.1's database and
writes ``build/eco/reports/lane_select.txt``. On ``build/eco/7_eco.odb`` of
``make eco`` at commit ``d30f1a0`` (SHA-256 ``74d554dcdffc...``), with the
target of commit ``54e5844``, the report equals the finished base's line for
line apart from the database line and the thread count, so the ECO leaves the
lane and bank selections, their repeaters and the 160 crossing wires as they
were.

Not checked
-----------

- The routed length and layers of the crossing wires, which this report does
  not read.
