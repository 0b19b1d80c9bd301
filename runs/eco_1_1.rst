Release 1.1 ECO
===============

Spare-cell count
----------------

Release 1.1 adds ``STATUS.SATURATED`` and raises the ID and IDCODE to
0x2E201001 with the RTL patch ``eco/rtl.patch``. Before any layout work, the
patch's new logic was mapped onto the nine spare cell types, the nets that the
base netlist already computes were found, and the cells needed were counted
against the free spare cells within reach. The base was release 1.0 rebuilt in
``build/ezhou_hist``: its synthesized netlist ``1_synth.v`` for the nets and its
clock-tree database ``5_cts.odb`` for placement, net names after repair and the
spare clusters. The routed and final databases did not exist yet.

``5_cts.odb`` holds 59 clusters of ten spare cells, each with one
``sg13g2_nand2_2``, ``nand2_1``, ``nor2_2``, ``nor2_1``, ``inv_2``,
``inv_1``, ``buf_4`` and ``mux2_1`` and two ``dfrbpq_1``. All 590 are free
(every input on a spare tie net, every output open), every spare flop is a sink
of a ``clk`` leaf, and a cluster's cells lie within 43 um of its centre. Reach
is the specification's 300 um from a cluster's centre to the point where its
cells connect. The register block also takes cluster 23 at 349 um, which lies
84 um from the TAP register that it serves too.

.. list-table::
   :header-rows: 1
   :widths: 13 22 35 30

   * - Location
     - Cells needed
     - Base nets reused
     - Clusters within reach (distance), free cells
   * - Bank 0
     - ``mux2_1``, ``nand2_1``, ``nor2_1``, ``dfrbpq_1``
     - the add stage's two limit compares (inverted), ``op_data[0]``
       (prompt), the write gate's enable, ``op_zero`` inverted, a reset
       branch, a ``clk`` leaf
     - 41 (154 um), 40 (271), 51 (292), ten each
   * - Bank 1
     - as bank 0
     - as bank 0
     - 42 (134), 52 (285), 43 (293), ten each
   * - Bank 2
     - as bank 0
     - as bank 0
     - 44 (97), 54 (271), ten each
   * - Bank 3
     - as bank 0
     - as bank 0
     - 46 (92), 56 (265), ten each
   * - Bank 4
     - as bank 0
     - as bank 0
     - 48 (153), 47 (272), 58 (291), ten each
   * - Bank 5
     - as bank 0
     - as bank 0
     - 1 (162), 11 (177), 0 (269), ten each
   * - Bank 6
     - as bank 0
     - as bank 0
     - 2 (177), 13 (179), 3 (252), ten each
   * - Bank 7
     - as bank 0
     - as bank 0
     - 4 (94), 15 (216), ten each
   * - Bank 8
     - as bank 0
     - as bank 0
     - 6 (35), 17 (273), 16 (276), ten each
   * - Bank 9
     - as bank 0
     - as bank 0
     - 8 (141), 18 (187), 7 (289), ten each
   * - Flag merge, along the channel
     - 5 ``nor2_2``, 1 ``nand2_2``, 2 ``buf_4``
     - none, the ten flags only
     - 42, 2, 24, 47, 7, 27, 26, one cell of each
   * - Register block
     - 4 ``nand2``, 3 ``nor2``, 2 ``inv``, 1 ``mux2_1``, 1 ``dfrbpq_1``
     - RUN's rise, the STATUS write strobe (inverted), ``write_data[11]``,
       the STATUS read select, the read data's bit 11, a reset branch, a
       ``clk`` leaf
     - 22 (90), ten; 23 (349), ten
   * - ID register
     - 1 ``nor2_2``, 1 ``inv_1`` (bit 29), no cell for bit 28
     - the ID read select, the read data's bit 29, a tie-low net
     - 22 (90), 23 (228 from the bit's logic)
   * - JTAG IDCODE
     - 1 ``mux2_1`` (bit 29), no cell for bit 28
     - the TAP's capture of IDCODE, ``dr_shift[29]``'s next state, a
       tie-low net
     - 23 (117), ten
   * - Total
     - 62: 12 ``mux2_1``, 15 ``nand2``, 19 ``nor2``, 3 ``inv``, 2 ``buf_4``,
       11 ``dfrbpq_1``
     - no new compare, decode or strobe
     - 19 of the 59 clusters

The change fits a metal-only ECO. It takes 62 of the 590 free spare cells, and
each location's cells come from clusters within reach that hold them free. No
decap, fill or other base cell moves. The two bit-28 changes are rewires of one
input pin each to a tie-low net.

Yosys maps the same new logic, written against the reused nets as inputs, onto
a Liberty cut down to the nine spare types: 4 cells a bank (``mux2_1``,
``nand2_1``, ``nor2_1``, ``dfrbpq_1``), 18 for the merge and the register
block (9 ``nor2_1``, 4 ``nand2_1``, 3 ``inv_1``, 1 ``mux2_1``, 1
``dfrbpq_1``) and 4 for the two bit-29 ORs. The hand mapping below takes one
cell fewer in each (17, plus two repeaters that yosys does not place, and 3).
It feeds RUN's rise uninverted into the clear, and it builds one OR from a
mux2 whose select is also one of its data inputs.

Mapping
-------

The layout ECO follows this plan. Net names are those of ``1_synth.v``, which
``5_cts.odb`` keeps on the driver side. Repair has put fanout buffers behind
some of them, so each new pin connects to the named net at its driver. The
reset branches are repair nets of ``5_cts.odb`` with at most 6 loads, and
must be found again in the final database.

Each bank b takes four cells of its own cluster:

* ``mux2_1``: A0 = limit compare at -32768 (inverted), A1 = limit compare at
  +32767 (inverted), S = ``op_data[0]``. The output is the inverted clamp.
* ``nand2_1``: A = ``u_write_gate.enable``, B = ``op_zero`` inverted.
* ``nor2_1``: A = the mux's output, B = the nand's output, Y to the flop's D.
* ``dfrbpq_1``, renamed ``u_core.gen_bank[b].u_bank.saturate_flag_reg``:
  RESET_B from the reset branch, CLK already on its leaf. Q is the bank's
  flag, ``f0`` to ``f9`` below.

.. list-table::
   :header-rows: 1

   * - Bank
     - Cluster
     - Compare +32767, inverted (driver)
     - Compare -32768, inverted (driver)
     - ``op_zero`` inverted (driver)
     - Reset branch
   * - 0
     - 41
     - ``_10746_`` (``_30516_``)
     - ``_10725_`` (``_30494_``)
     - ``_10742_`` (``_30511_``)
     - ``net10809``
   * - 1
     - 42
     - ``_11608_`` (``_31434_``)
     - ``_11587_`` (``_31412_``)
     - ``_11604_`` (``_31429_``)
     - ``net10888``
   * - 2
     - 44
     - ``_12470_`` (``_31972_``)
     - ``_12449_`` (``_31950_``)
     - ``_12466_`` (``_31967_``)
     - ``net10894``
   * - 3
     - 46
     - ``_13332_`` (``_33270_``)
     - ``_13311_`` (``_33248_``)
     - ``_13328_`` (``_33265_``)
     - ``net10915``
   * - 4
     - 48
     - ``_14194_`` (``_34188_``)
     - ``_14173_`` (``_34166_``)
     - ``_14190_`` (``_34183_``)
     - ``net10942``
   * - 5
     - 1
     - ``_15056_`` (``_35106_``)
     - ``_15035_`` (``_35084_``)
     - ``_15052_`` (``_35101_``)
     - ``net10765``
   * - 6
     - 2
     - ``_15918_`` (``_36024_``)
     - ``_15897_`` (``_36002_``)
     - ``_15914_`` (``_36019_``)
     - ``net10770``
   * - 7
     - 4
     - ``_16780_`` (``_36942_``)
     - ``_16759_`` (``_36920_``)
     - ``_16776_`` (``_36937_``)
     - ``net10898``
   * - 8
     - 6
     - ``_17642_`` (``_37860_``)
     - ``_17621_`` (``_37838_``)
     - ``_17638_`` (``_37855_``)
     - ``net10922``
   * - 9
     - 8
     - ``_18504_`` (``_38778_``)
     - ``_18483_`` (``_38756_``)
     - ``_18500_`` (``_38773_``)
     - ``net10926``

``op_data[0]`` and ``u_write_gate.enable`` keep their RTL names under
``u_core.gen_bank[b].u_bank.``. The write gate's enable is the clock gate's
GATE net, read slot and valid operation, so the flag needs no decode of its
own.

The flags merge along the channel towards the register block. Each gate's
cluster and the wire to its load are:

.. list-table::
   :header-rows: 1

   * - Cell
     - Cluster
     - Function
     - Wire to its load
   * - ``nor2_2``
     - 42
     - ``n01 = !(f0 | f1)``
     - 741 um to 22
   * - ``nor2_2``
     - 2
     - ``n56 = !(f5 | f6)``
     - 575 um to 22
   * - ``nor2_2``
     - 24
     - ``n27 = !(f2 | f7)``
     - 424 um to 23
   * - ``nor2_2``
     - 47
     - ``n34 = !(f3 | f4)``
     - 738 um to 27
   * - ``nor2_2``
     - 7
     - ``n89 = !(f8 | f9)``
     - 579 um to 27
   * - ``nand2_2``
     - 27
     - ``pe = !(n34 & n89)``
     - 425 um to 26
   * - ``buf_4``
     - 26, then 24
     - repeats ``pe``
     - 849 um to 24, then 424 um to 23

The register block takes clusters 22 and 23, 423 um apart, so ``pw``,
``hold_n`` and ``next`` each cross between them once:

.. list-table::
   :header-rows: 1

   * - Cell
     - Cluster
     - Pins
   * - ``nand2_2``
     - 22
     - ``pw = !(n01 & n56)``
   * - ``nor2_1``
     - 23
     - ``n3 = !(pw | pe)``
   * - ``nand2_1``
     - 23
     - ``any = !(n3 & n27)``, the OR of the ten flags
   * - ``inv_2``
     - 23
     - ``any_n = !any``
   * - ``inv_1``
     - 22
     - ``wd11_n = !u_regs.write_data[11]``
   * - ``nor2_1``
     - 22
     - ``w1c = !(_04800_ | wd11_n)``, with ``_04800_`` the inverted STATUS
       write strobe
   * - ``nor2_2``
     - 22
     - ``clear_n = !(_04803_ | w1c)``, with ``_04803_`` RUN's rise
   * - ``nand2_1``
     - 22
     - ``hold_n = !(sticky & clear_n)``
   * - ``nand2_2``
     - 23
     - ``next = !(hold_n & any_n)`` to the flop's D
   * - ``dfrbpq_1``
     - 22
     - renamed ``u_regs.saturated_sticky_reg``, RESET_B from ``net10781``,
       Q is ``sticky``
   * - ``mux2_1``
     - 22
     - A0 = ``_05113_`` (read data bit 11), A1 = ``sticky``, S = ``_05116_``
       (read address is STATUS), X to pin B2 of ``_24142_`` in place of
       ``_05113_``

The ID register and the IDCODE change at their bits 28 and 29:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Pins
   * - ID bit 28 to 0
     - none
     - pin B1 of ``_24019_`` moves from ``_05007_`` (read address is ID) to a
       tie-low net
   * - ID bit 29 to 1
     - ``nor2_2``, ``inv_1`` in 23
     - ``!(_05001_ | _05007_)``, inverted, to pin B2 of ``_24012_`` in place of
       ``_05001_`` (read data bit 29)
   * - IDCODE bit 28 to 0
     - none
     - pin B1 of ``_23270_`` moves from ``_04416_`` (Capture-DR with IDCODE)
       to a tie-low net
   * - IDCODE bit 29 to 1
     - ``mux2_1`` in 23
     - A0 = ``_00983_``, A1 = S = ``_04416_``, X to D of
       ``u_jtag_tap.dr_shift[29]_reg`` in place of ``_00983_``

The mux with its select also on A1 gives ``_00983_ | _04416_``. After the
change ``_04416_`` has 8 loads, the kit's fanout limit. Every other reused net
gains one load and stays at or below 8.

How the count was made
----------------------

The nets were found by simulating the combinational logic of ``1_synth.v``
from the kit's Liberty functions, bit-parallel over 6,000 patterns of its
register outputs, and comparing every net with the functions that the patch
needs (a net or its inverse). The patterns draw each counter lane from
+32767, -32768, their neighbours one bit away and random values, and the SPI
address registers mostly from the mapped addresses. Each net found was then
looked up in ``5_cts.odb`` for its driver, loads and place. The same
simulation then checked the plan: with the bit-28 pins moved to a tie-low net
and the planned gates inserted, the next state of each bank's flag, of
``transmit_shift[11]``, ``[28]`` and ``[29]`` and of ``dr_shift[28]`` and
``[29]`` equals the patched RTL's function on every pattern::

  plan_check: bank 9 saturate_flag D                       matches
  plan_check: STATUS read, transmit_shift[11] D            matches
  plan_check: ID bit 29, transmit_shift[29] D              matches
  plan_check: IDCODE bit 29, dr_shift[29] D                matches
  plan_check: base netlist differs from ID 0x2E201001 (expected DIFFERS) DIFFERS

The last line is the control: the unchanged netlist must differ from the new
ID, and does. These simulation and mapping scripts were scratch work outside
the repository, and the cut-down Liberty was not kept, since it is a copy of
kit data. This is no proof of equivalence. Sign-off's equivalence check of the
ECO netlist against the resynthesized patch is still to come.

Flag hop and DRAINED
--------------------

The hop lengths are in the specification, section Saturation flag. The
longest path, from bank 4's flag through ``n34``, ``pe``, both repeaters and
the register block's gates, was timed in OpenSTA at the slow corner (1.08 V,
125 C) with 5% late derate and 0.3 ns uncertainty, with wires of about the
planned lengths. Each wire was a lumped load at the project's fitted
0.155 fF/um, and the wires' own delay, about 0.1 ns in all, was added by
hand::

  4.847   data arrival time   (nor2_1, nand2_1 on the long wires)
  3.363   data arrival time   (nor2_2, nand2_2 on the long wires)
  7.254   slack (MET)

The ``_2`` drivers keep every slew under 0.8 ns against the kit's 2.5 ns, so
the plan uses them on the long wires. About 3.5 ns of the 10.6 ns that the
STATUS register allows leaves the hop one cycle without a register on the way,
and the RTL has none.

``DRAINED`` was watched in a simulation of the patched RTL with the bench
(its expected ID changed as below), through a probe outside the repository that counts edges from an update in
any bank's add stage (the cycle that loads the flag) to each rise of
``DRAINED``. The fewest were 5 edges, in the ``frame_tail`` and ``reset_ev``
runs, so the flag register is set 4 edges and ``SATURATED`` 3 edges before
``DRAINED`` rises, as the pipeline depths give. In ``single_bank`` the probe
also saw each of the 400 flag cycles followed by ``SATURATED`` at the next
edge, and in no run did a flag come while ``DRAINED`` was 1. No bench run
clamps in the last update of a frame, so the 5 edges were seen on updates that
did not clamp.

Bench on the patched RTL
------------------------

``make eco-src`` copied ``rtl/``, ``tb/`` and ``tests/cases`` into
``build/eco/src`` and applied the patch, and ``make eco-lint`` read the copy
as synthesis does::

  eco-src: applying eco/rtl.patch
  eco-lint: the patched RTL reads without errors

``make eco-src`` fails when a patch has an offset, fuzz or a reject. Three
damaged copies of the patch (a moved hunk, a changed context line and a
misspelt port) were tried: the first two stopped ``eco-src`` and the third
stopped ``eco-lint``.

The base bench was run on the patched copy by sign-off, from a throwaway
configuration outside the repository with the base configuration's structure,
``eco/design.json`` as its design and the copy's SRAM model::

  signoff run eco_rtl.toml --only lock,design,bench --out build/signoff/eco_rtl
  FAIL  bench        12 of 16 items passed, 30 s

The four runs that fail (``spi``, ``reset_rst_n``, ``bist`` and ``jtag``)
each stop at their first ID or IDCODE check, which expects 0x1E201001 and reads
0x2E201001. That is the intended change, and the bench patch must bring the
bench's expected ID to 0x2E201001. The three throughput figures were 50, 1 and
2, as in release 1.0. With only the bench's expected ID changed, in a second
throwaway copy, every run passed::

  PASS  bench        16 of 16 items passed, 29 s

Both runs were repeated after the bench gained the readout review's three
cases, with the same results in 36 s and 35 s.

The base bench has no case of ``SATURATED`` itself: its ``single_bank`` run
clamps counters at both limits but never reads the bit.

Not checked
-----------

* The kit's extra DRC rules have not run on release 1.1's GDS. The fill pairs
  that they found in release 1.0 are taken out by ``eco/fill_layers.py``,
  whose own space check leaves none.
* The spare flops are not scan flops, so the eleven new registers stay off the
  scan chains, and a scan test neither loads nor observes them.
* The flag hop's delay was estimated here before layout. The extracted paths
  are in the section Worst paths through the new logic.

Bench
-----

The bench patch ``eco/tb.patch`` applies to the base bench after
``eco/rtl.patch`` in ``make eco-src``, and was written from the Ezhou-HIST
interface, sections Saturation flag, Requests that meet and Resets. It sets the
bench's expected ID and IDCODE to 0x2E201001, which the ``spi``,
``reset_rst_n``, ``bist`` and ``jtag`` runs check, and adds a twelfth run,
``saturation``, which ``eco/design_json.py`` appends to the ECO design
description. Its steps are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Step
     - Checked
   * - Lane 0 of word 0 in banks 0 and 6 driven to +32767 and in banks 1 and
       5 to -32768, 131,070 updates without a clamp
     - ``SATURATED`` stays 0, frame counters against the model
   * - One clamp in each of the four banks, with a W1C clear before each
     - ``SATURATED`` is set by each bank's clamp alone
   * - STATUS written with bit 11 at 0, then at 1
     - The first write keeps the bit, the second clears it
   * - A clamp, then five delayed events to the same counter
     - The counter ends at 32762 and ``SATURATED`` stays 1 after the frame
   * - A rise of ``RUN``, then five prompt events back to +32767
     - The rise clears the bit and the updates leave it clear
   * - A W1C write, and separately a rise of ``RUN``, against the arrival of
       a clamp's flag
     - The last write cycle that leaves the bit set is the same for both,
       and the cycle before it also leaves it set
   * - STATUS reads around the flag of a frame's last update, which clamps
     - No read shows ``DRAINED`` without ``SATURATED``, and ``DRAINED``
       appears at least three edges after ``SATURATED``
   * - Readout of word 0 with the four counters at their limits, a clear,
       and BIST
     - ``SATURATED`` stays 0, the readouts match the model, BIST passes

The meeting steps need a clamp whose flag arrives at a cycle that the bench
controls. The event clock is then derived from the core clock at half its rate,
the clamping event waits in the pad capture register after the last tail edge
with the event clock stopped, and the clock is released at a fixed core cycle.
The SPI write starts a chosen number of core cycles after the same even cycle,
so each step moves the write by exactly one edge against the arrival. The pins
do not show the arrival edge, so the bench bisects for the last write cycle that
leaves the bit set and requires the W1C write and the rise of ``RUN`` to agree.
A probe outside the repository, bound into the register block of a scratch
build, printed both edges: at write cycle 53 the write is taken one edge before
the flag's arrival, at 54 on the arrival edge and at 55 one edge after. The
bench read 1, 1 and 0 there for both writes, which are the outcomes of the
collision table. The STATUS reads step in the same way, and showed
``SATURATED`` from the read at cycle 47 and ``DRAINED`` from 50, three edges,
which is the interface's least distance::

  saturation: W1C write: SATURATED stays set up to the write at cycle 54 and clears from cycle 55 on
  saturation: RUN rise: SATURATED stays set up to the write at cycle 54 and clears from cycle 55 on
  saturation: STATUS shows SATURATED from the read at cycle 47 and DRAINED from 50

Sign-off ran the bench on the patched copy with the release 1.1
configuration, and then coverage and mutants with ``-j 4``::

  signoff run signoff/ezhou_hist_eco.toml --only lock,design,bench --out build/signoff/eco_bench
  PASS  bench        17 of 17 items passed, 44 s
  signoff run signoff/ezhou_hist_eco.toml --only coverage,mutants -j 4 --out build/signoff/eco_bench_mutants
  PASS  coverage     3 of 3 items passed, 94 s
  PASS  mutants      2 of 2 items passed, 241 s

Coverage was 99.12% of lines (792 of 799) and 95.87% of branches (395 of
412), against 90% each. The misses are those of the base bench, in the TAP's
pause states and one event-domain reset branch. The twelve runs simulated for
25.0 s in all, on a machine that also ran the base layout build.

The first mutant run, with clamps in banks 0 and 1 only, left one survivor: bit
13 of the constant in ``counter == 16'h8000`` in bank 5, which no run reached::

  note: survivor 20 (all): bank.sv:276: bit 13 of a constant inverted in 'counter == 16'h8000', in the logic of u_core.gen_bank[5].u_bank.clamp

A version that took every bank to a limit caught it, but its saturation run
simulated for 5.1 ms. The kept version takes the first two banks of each strip
to opposite limits. The flags of the two strips merge on separate paths, so
each strip now clamps at both limits. The other six banks' limit compares are
still not reached, because each limit costs 32,768 updates of one counter and
the whole bench must stay under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Limit
     - Banks 0, 1
     - All banks
     - Banks 0, 1, 5, 6
   * - Mutants caught, all
     - 85%
     - 29 of 30
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control
     - 70%
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Saturation run, simulated
     -
     - 2.09 ms
     - 5.10 ms
     - 2.86 ms

The three throughput figures stay at 50, 1 and 2.

Each new check was seen to fail on a bad input. The patched bench against the
frozen RTL, in a scratch copy, fails in the saturation run and at every ID
check::

  saturation: a clamp at 32767 in bank 0: STATUS 0x00000001, SATURATED expected 1
  spi: first access in test mode: register 0x00 reads 0x1e201001, expected 0x2e201001
  jtag: IDCODE after Test-Logic-Reset: IDCODE scan reads 0x1e201001, expected 0x2e201001
  reset_rst_n: first access after rst_n: register 0x00 reads 0x1e201001, expected 0x2e201001
  bist: first access after rst_n in mid-BIST: register 0x00 reads 0x1e201001, expected 0x2e201001

Seven faults were planted, one at a time, in scratch copies of the patched RTL,
and the saturation run failed on each:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Fault
     - First failure
   * - A rise of ``RUN`` does not clear the flag
     - ``RUN risen: STATUS 0x00000801, SATURATED expected 0``
   * - A sweep's zero write can set the flag
     - ``readout of bins at the limits: STATUS 0x00000802, SATURATED expected 0``
   * - A STATUS write clears the flag whatever bit 11 holds
     - ``STATUS written with bit 11 at 0: STATUS 0x00000001, SATURATED expected 1``
   * - A W1C write wins over an arriving flag, a rise of ``RUN`` does not
     - ``a W1C write keeps SATURATED up to cycle 53, a rise of RUN up to cycle 54``
   * - Two more register stages on the merged flag
     - ``DRAINED rises 1 edges after the last flag's arrival, at least 3 expected``
   * - Only prompt events clamp
     - ``a clamp at -32768 in bank 1: STATUS 0x00000001, SATURATED expected 1``
   * - A prompt at +32766 counts as a clamp
     - ``four bins at their limits without a clamp: STATUS 0x00000802, SATURATED expected 0``

A fault that made both writes win over an arriving flag would move both
searches by one cycle alike, and the pins cannot tell it from a write path one
cycle shorter. The bench does not catch such a fault, and only the probe above
shows where the edges fall.

The base bench's ``frame_tail`` run gained a case for the 1.0 text that an
event counted in the cycle in which ``RUN`` rises is counted in the new frame
(Ezhou-HIST interface, section Frame counters). With the event clock running
freely, the ports cannot make that collision. After the write that clears
``RUN``, the tail and a full FIFO, skid buffer and queue, all to one bank at two
cycles an update, drain in about 100 core cycles, while the write that sets
``RUN`` again needs 40 rising edges of ``spi_sclk``, at least 360 core cycles
later. The case therefore holds an event in the last tail cycle with the event
clock stopped, releases it at a fixed cycle, and moves the write that raises
``RUN`` one core cycle a step. Bisection finds the
adjacent pair of steps between which the event leaves the new frame's
``CNT_EVENTS``, and one step of that pair counts it in the rise cycle. A probe
showed that on the frozen RTL this is the second step, cycle 41, where the rise
meets the count strobe and the new frame reads 0 events and 1 update. The
register block gives the rise priority over the three increments, so a count
in that cycle is lost. Seen from the pins, this is a rise taken one edge later,
and the interface states no cycle count from the SPI write to the register
block, so the case passes on the frozen RTL and no pending row is needed::

  signoff run signoff/ezhou_hist.toml --only lock,design,bench --out build/signoff/eco_bench_base
  PASS  bench        16 of 16 items passed, 35 s

A planted fault that keeps the old frame's count when an event is counted in the
rise cycle fails it::

  frame_tail: RUN written at cycle 41, event released at 400: new frame counts 4 event, 1 update, 0 drop
  BENCH FAIL frame_tail: the new frame counts 4 events, 1 updates and 0 drops of one held event

Continuous integration now runs ``make eco-src`` and the release 1.1 bench
after the base function step. That step alone passed in 44 s, and with the bench
patch left out of the copy it failed with exit code 1 on the four ID checks and
the unknown saturation run.

The patched bench later ran at gate level on the ECO layout, in sign-off's
gatesim check (24 of 24 items) and in ``make eco-gls`` (section Hand-off on
the ECO database), and ``make ci`` passed on a clean checkout of ``0c63d36``
(6 passed, 0 failed).

Layout method
-------------

``make eco`` runs three stages in ``build/eco`` at a pinned 8 threads, each
with its own content stamp, on the base's ``6_final.odb``.

* ``eco/eco.tcl`` makes the netlist change of the section Mapping. It finds
  every base net by name, checks that the named cell still drives it, and
  takes each spare only while its inputs sit on the cluster's tie net and its
  output is open. Reset branches are traced through the buffer tree to
  ``core_rst_n``, since registers without a reset have their ``RESET_B`` on a
  tie cell. The flags and the sticky bit take the names of the patched RTL's
  register outputs (``u_core.bank_saturated[b]``, ``u_regs.saturated_sticky``),
  by which equivalence matches them. No cell is added, removed or moved, and no
  touched net has more than 8 loads.
* ``eco/route.sh`` routes the touched nets, and nothing else, on Metal2 and
  Metal3. A round lays their global routes with every other wire held, then
  routes them in a scratch copy of the database that keeps only the cells,
  wires and supply shapes within 10 um of those routes, with every wire there
  held as special wiring, and copies their wiring back from the copy's DEF.
  The detailed router spends its time in every tile of the die whatever it
  routes, so the empty copy is what makes a round short. A marker between a
  routed net and a held wire frees that wire in the next round.
* ``eco/finish.tcl`` checks the antenna rules, streams the GDS and fills it as
  the base flow does, and ``eco/fill_layers.py`` then puts back release 1.0's
  fill on every layer whose drawn shapes did not change and lists the masks
  that did.

The equivalence check compares the ECO's netlist with the patched RTL's
synthesis. Yosys numbers the registers it cannot name (four copies of the
addresser's segment), and a second synthesis numbers them differently, so such
a register would meet another of the same number. ``eco/align_names.py`` gives
each numbered flip-flop of the patched synthesis the base's number of the
flip-flop with the same named D input, and ``make eco-synth`` writes that
netlist as ``build/eco/1_synth.v``.

The eleven new registers stand on spare flip-flops, which are plain
``sg13g2_dfrbpq_1`` cells and on no scan chain. A scan test neither loads nor
observes them:

.. list-table::
   :header-rows: 1

   * - Register
     - Spare flip-flop
     - Reset branch (on the trial database)
   * - ``u_core.bank_saturated[0]`` to ``[4]``
     - ``spare_41_5``, ``spare_42_5``, ``spare_44_5``, ``spare_46_5``,
       ``spare_48_5``
     - ``net10812``, ``net10885``, ``net10894``, ``net10915``, ``net10942``
   * - ``u_core.bank_saturated[5]`` to ``[9]``
     - ``spare_1_5``, ``spare_2_5``, ``spare_4_5``, ``spare_6_5``,
       ``spare_8_5``
     - ``net10765``, ``net10770``, ``net10875``, ``net10904``, ``net10926``
   * - ``u_regs.saturated_sticky``
     - ``spare_22_5``
     - ``net10779``

Layout trial
------------

The method was tried on ``build/ezhou_hist/6_route.odb``, the rebuild's routed
database ahead of its timing repair, since the finished base did not exist
yet. The netlist change touched 161 nets. The route took two rounds at 3
threads, 26 minutes in all::

  eco_route: 161 nets to route in 1682 bins of 20.0 um
  eco_route: 365887 cells and 15439 wires away from the region left out of the scratch copy
  eco_route: detailed route in 719 s
  eco_route: round 1 left 14 markers on routed nets, 7 held nets join them
  eco_route: detailed route in 696 s
  eco_route: 0 markers on routed nets
  eco_route: round 2 left no marker on the 168 routed nets

The markers of the first round were shorts and spacing on Metal2 over spare
cells' pins, where release 1.0 had routed other nets across the open outputs
and inputs. The seven nets that crossed them were routed again in the second
round. One of them is the clock leaf ``clknet_leaf_57_clk_trunk_net_1_regs``
over the inverter of the ID's bit 29 in cluster 23. Its cells and sinks are
unchanged.

A first run of the same trial counted only 9 of the 14 markers and stopped
after its second round with 5 left. The route script read each marker's
sources as a Tcl list, which drops the backslashes of names such as
``u_core.bank_saturated\[2\]``, so markers against those nets were taken for
held wires alone. Sign-off's routing check on that result showed the missed
spacing between ``net11206`` and ``u_core.bank_saturated[2]``. The sources are
now read by pattern.

In the scratch copy the router also counts about 8,500 markers between held
wires alone, nearly all Min Area on held wires that are split into separate
special shapes. They lie on no routed net, cost each iteration about a minute
and are left to sign-off's own routing check, which passes.

A first attempt that held every wire on the whole die, without the scratch
copy, took 25 minutes for its first router iteration at 4 threads, as long as
the base's whole-die route, and was stopped.

Sign-off on the trial database, with a configuration of the ECO's that points
at it and at ``6_route.odb`` as the frozen start::

  PASS  equiv        6 of 6 items passed, 18 s
  PASS  frozen       10 of 10 items passed, 90 s
  PASS  routing      6 of 6 items passed, 2725 s
  FAIL  antenna      0 of 1 items passed, 54 s
        fail nets: 2 nets break an antenna rule: net10996 on Metal2 at
        u_core.gen_bank[2].u_bank.update_in_data[4]_reg/D (ratio 437.83, at most 200.00),
        net11761 on Metal3 at u_core.gen_bank[5].u_bank.sweep_in_word[8]_reg/D

Both antenna nets were already in the base's ``6_route.odb`` antenna report and
are repaired by the base's antenna stage. Neither is a net that the ECO
routed. The routing check's two tilings gave the same router markers on the
trial database as on ``6_route.odb`` itself (13 and 11, all on nets that the
ECO did not touch), and sign-off passes both. The finish check on the trial database lists the cells used::

  PASS spare_use: 62 spare cells used (12 sg13g2_mux2_1, 11 sg13g2_dfrbpq_1, 12 sg13g2_nand2_1,
       12 sg13g2_nor2_1, 7 sg13g2_nor2_2, 3 sg13g2_nand2_2, 2 sg13g2_inv_1, 1 sg13g2_inv_2, 2 sg13g2_buf_4), 528 free
  PASS spare_count: 528 free spare cells, 1.76% of 30043 logic instances, target 1.5% to 2.5%
  PASS spare_coverage: largest distance from a row point to a spare cell 240 um, limit 300 um

The scan shift simulation passes on the trial database (16 chains), and the
four-state check passes on the patched RTL with its harness patched for the
new ID (``eco/tests.patch``), while the base harness fails it on the two ID
reads.


ECO on the finished base
------------------------

First run
~~~~~~~~~

Once the rebuild finished, ``make eco`` ran on its ``6_final.odb`` at 8
threads, at commit ``4310c5b``: the netlist change in 28 s, the route in 552 s
and the antenna check, GDS, fill and layer comparison in 489 s. The route took
the same two rounds as the trial, 161 nets and then the same 7 held nets, with
0 markers on the 168 routed nets, and no net broke the antenna rules. Each
base net that gained a load was routed again whole on Metal2 and Metal3, so
nine masks changed (Metal1 to Metal5, Via1 to Via4), the upper ones by the
loss of those nets' old segments.

Sign-off's structure, equivalence, antenna and frozen checks passed, and so did
setup, hold and clocks, but the electrical check failed on one new slew miss::

  FAIL  electrical   25 of 28 items passed, 161 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst
        u_core.gen_bank[6].u_bank.u_memory.u_sram/A_DIN[4] 0.598 ns (at most 0.5952)

The net ``u_core.gen_bank[6].u_bank.u_memory.din[4]`` was not routed again,
and its load rose from 57.1 fF in the base to 69.7 fF. Its wires run 260 um on
Metal3 from the write-data register to the SRAM pin. The ECO had routed the
reset branch ``net10770`` again whole, because spare flop ``spare_2_5`` joined
it, and the new route ran beside ``din[4]`` on the next Metal3 track for
167.5 um. A comparison of the two DEF files, net by net, found no other
routed net within a track of it for more than 5 um.

Branch routing
~~~~~~~~~~~~~~

Of the 161 nets that the netlist change touches, 65 are base nets that only
gain a pin (the limit compares, write enables, select bits, reset branches and
register-block nets that the new cells read), 62 are new, 28 are tie nets that
lose a spare input and 6 both lose and gain a pin. A base net that only gains
a pin now keeps its released wiring, and the router adds a branch to it. In the
scratch copy the branch is a net of its own, made of the new pin and the base
net's pin nearest to it (the anchor), while the base net's wiring stays held.
The branch is copied back onto the base net's wire, to which it connects
through the anchor's pin shape.

The router sees the base via on the anchor as another net's shape. An overlap
of metal, or a branch via exactly on the base via, merges into the one net and
is left out of the marker count. Any other marker between the two (mostly a
branch via that overlaps part of the base via at a neighbouring access point)
would be a real cut or spacing error on the merged net, so such a branch is
tried again from the next nearest base pin, and after three anchors its base
net is routed whole.

``make eco`` at commit ``d30f1a0``, 8 threads::

  eco_route: round 1 left 62 markers on routed nets, 11 held nets join them, 40 branches take another anchor or their whole base net
  eco_route: round 2 left 24 markers on routed nets, 3 held nets join them, 20 branches take another anchor or their whole base net
  eco_route: round 3 left 19 markers on routed nets, 2 held nets join them, 13 branches take another anchor or their whole base net
  eco_route: wiring of 177 nets copied into build/eco/7_2_eco_route.odb, 52 of them as branches
  eco_route: round 4 left no marker on the 177 routed nets

.. figure:: eco_1_1.png

   The 177 nets that the ECO routes (red, whole nets, so a branched net shows
   its kept base wiring too) and the 62 spare cells it uses (black), on the
   die of release 1.0. The long wires in the channel are the flags' merge to
   the register block. Written by ``make eco-picture`` (``eco/picture.py``)
   from the ECO's DEF.

Each round's detailed route took 240 to 285 s. 52 of the 65 nets kept their
wiring (25 on their first anchor, 20 on the second, 7 on the third), and 13
were routed whole. ``net10770`` kept its wiring with a branch from its second
anchor, and the load of ``din[4]`` went back to 57.4 fF, so its slew reads
0.497 ns against 0.494 ns in the base.

The upper layers still change. Eight routed nets had wiring on Metal4 or
Metal5 in the base: the two nets of the bit-28 rewires (``_04416_``,
``_05007_``), which lose a pin as well, four nets routed whole after three
anchors (``_16776_``, ``net10765``, ``net10812``, ``net10904``), bank 7's
``op_data[0]`` and the held net ``net11099``, freed over a spare pin::

  drawn changed     Metal1 8/0: 200 shapes, 11.385 um2
  drawn changed     Metal2 10/0: 959 shapes, 1958.766 um2
  drawn changed     Via1 19/0: 202 shapes, 6.906 um2
  drawn changed     Via2 29/0: 1240 shapes, 44.697 um2
  drawn changed     Metal3 30/0: 586 shapes, 3404.939 um2
  drawn changed     Via3 49/0: 25 shapes, 0.902 um2
  drawn changed     Metal4 50/0: 12 shapes, 69.352 um2
  drawn changed     Via4 66/0: 5 shapes, 0.180 um2
  drawn changed     Metal5 67/0: 2 shapes, 40.916 um2
  masks changed     Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

Against the first run, Via3 to Metal5 lose 25 shapes in place of 57, 12 in
place of 39, 5 in place of 28 and 2 in place of 13. Those four masks would stay
as released only if the eight nets kept their upper segments, which would
need a trimmed base wire for a net that loses a pin and branches that reach a
wire rather than a pin. That is not done, so nine masks change.

Fill spacing
~~~~~~~~~~~~

The kit's extra rules on release 1.0's GDS (runs/rebuild_1_0.rst, section
Extra DRC rules) found fill shapes closer than the filler space of 0.42 um
(rules M2Fil.b to M5Fil.b) in 117 places in the core. The base fill asks for
0.6 um between fill shapes, yet its shifted passes of small squares leave a
few closer, for example two 1 um squares of Metal2 fill 0.215 um apart at
(819.8, 1633.7) um. The cause inside the fill step was not traced. The ECO redoes the fill of Metal1 to
Metal5, which would repeat the markers, so ``eco/fill_layers.py`` now takes
out every fill polygon of a redone layer that takes part in a pair under
0.42 um, and stops if any pair is left::

  fill space        Metal1 8/22: 0 pairs under 0.42 um, 0 polygons taken out (0.0 um2), 0 pairs left
  fill space        Metal2 10/22: 59 pairs under 0.42 um, 96 polygons taken out (243.0 um2), 0 pairs left
  fill space        Metal3 30/22: 53 pairs under 0.42 um, 84 polygons taken out (276.0 um2), 0 pairs left
  fill space        Metal4 50/22: 5 pairs under 0.42 um, 10 polygons taken out (70.0 um2), 0 pairs left
  fill space        Metal5 67/22: 2 pairs under 0.42 um, 4 polygons taken out (10.0 um2), 0 pairs left

The base fill script stays as it is, since it is part of the frozen base. The
kit's extra rules later passed on the ECO's GDS with no counted marker
(section Extra DRC rules).

Worst paths through the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-paths`` times the func mode at the slow and at the fast corner
with sign-off's extracted parasitics of the ECO database, and reports the
worst paths through the output of any used spare cell, into the sticky bit and
from the ten flag registers to it. Its design-wide worst setup at the slow
corner and hold at the fast corner equal sign-off's (+0.876 ns and
+0.058 ns), so the session agrees with sign-off's timing::

  eco_paths: 62 output pins of the used spare cells, slow corner, func mode
  eco_paths: setup slack 3.016 ns from u_core.gen_bank[2].u_bank.forward_reg/Q to spare_44_5/D
  eco_paths: hold slack 0.598 ns from u_core.gen_bank[3].u_bank.op_zero_reg/Q to spare_46_5/D
  eco_paths: flag hop setup slack 6.968 ns from spare_48_5/Q
  eco_paths: 62 output pins of the used spare cells, fast corner, func mode
  eco_paths: setup slack 7.833 ns from u_core.gen_bank[2].u_bank.forward_reg/Q to spare_44_5/D
  eco_paths: hold slack 0.170 ns from u_core.gen_bank[3].u_bank.op_data[0]_reg/Q to spare_46_5/D
  eco_paths: flag hop hold slack 0.479 ns from spare_2_5/Q

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, fast
   * - Into a bank's flag register (worst of ten)
     - +3.016 ns (bank 2)
     - +0.170 ns (bank 3)
   * - Flag hop to ``STATUS.SATURATED``
     - +6.968 ns (bank 4)
     - +0.479 ns (bank 6)
   * - Into the sticky bit, any start
     - +6.162 ns (SPI chip-select synchronizer)
     - +0.479 ns
   * - STATUS read of bit 11 into the SPI shift register
     - +6.788 ns (SPI address bit)
     - +0.321 ns (sticky bit)
   * - Design, for comparison
     - +0.876 ns
     - +0.058 ns

The flag hop's slack is 0.29 ns below the planned estimate of 7.254 ns
(section Flag hop and DRAINED). No path through the new logic is the worst at
either corner.


Sign-off
--------

The record was written by a run of the ECO configuration's own, at commit
``250b675``'s tree, on the checks that give the record's figures::

  signoff run signoff/ezhou_hist_eco.toml -j 14 --record --only lock,design,bench,size,placement,parasitics,slack,power,routing
  PASS  routing      6 of 6 items passed, 1768 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared

``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` then ran from a clean
checkout of ``250b675`` with ``build/`` a link to the cache folder, every
stage up to date by its stamps and thread counts. Release 1.0's run passed::

  1.0: SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two runs went side by side at 7 threads each, and about 40 minutes in the
kernel's out-of-memory killer stopped release 1.1's sign-off process, which
held 14 GB, after 22 of its checks had passed. Release 1.0's run and the
project's own checks on the base (finish check, four-state check, scan shift
and power comparison, each with its self-test) passed. ``make signoff`` now
runs the two configurations one after the other (commit ``376ffda``), and
release 1.1's release run was made again alone from a clean checkout of that
commit. Every check passed but the record, since the record run had left out
the constraint checks::

  SIGNOFF FAIL ezhou_hist-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
        fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

A record run of ``constrained`` and ``exceptions`` alone wrote the four
(``timed_endpoints=36717 exceptions=15 excepted_endpoints=20146
max_delays_ns=33``), which made commit ``0c63d36``, and the release run from a
clean checkout of that commit gave::

  make eco-signoff THREADS=14 ECO_SIGNOFF_FLAGS=--release
  SIGNOFF PASS ezhou_hist-eco: 31 passed; not applicable: rebuilt, levels, faults

One ``make signoff THREADS=14 SIGNOFF_FLAGS=--release`` from a clean
checkout of ``440f84d``, with the two configurations one after the other, then
passed both, with the project's own checks on both (finish check, four-state
check, scan shift and power comparison with their self-tests on the base, and
finish check, four-state check and scan shift on the ECO database)::

  SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ezhou_hist-eco: 31 passed; not applicable: rebuilt, levels, faults

Before and after
~~~~~~~~~~~~~~~~

Release 1.0's figures are those of its release run on the rebuild (commit
``250b675``), release 1.1's those of its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``ID`` and IDCODE
     - 0x1E201001
     - 0x2E201001
   * - ``STATUS`` bit 11
     - reads 0
     - ``SATURATED``
   * - Bench items on RTL
     - 16 of 16
     - 17 of 17
   * - Cells placed, logic cells
     - 31,902, 19,870
     - the same cells; 62 spare cells now in use
   * - Synthesized cells (sign-off's count of the RTL)
     - 24,922
     - 24,947
   * - Timed endpoints
     - 36,662
     - 36,717
   * - Setup, slow, func and bist / shift
     - +0.876 ns / +2.565 ns
     - +0.876 ns / +2.565 ns
   * - Hold, fast, shift / func
     - +0.037 ns / +0.058 ns
     - +0.037 ns / +0.058 ns
   * - Slew, capacitance, fanout
     - 0 pins over
     - 0 pins over
   * - Wire length, vias
     - 2.396 m, 212,827
     - 2.417 m, 213,544
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
   * - DRC (main rules, density), LVS
     - 0, pass
     - 0, pass
   * - Fill pairs under the filler space (extra rules)
     - 117
     - 0 (extra-rules run, section Extra DRC rules)
   * - Power, BIST workload, typical
     - 130.72 mW
     - 130.74 mW
   * - Static IR drop at the BIST workload (sign-off)
     - 1.06%
     - 1.06% (12.7 mV)
   * - Static IR drop at 1.25 times the load, VDD / VSS
     - 15.90 mV / 14.30 mV
     - 15.90 mV / 14.30 mV
   * - Free spare cells, largest distance to one
     - 590, 239 um
     - 528, 240 um

Hand-off on the ECO database
----------------------------

Release 1.1's hand-off runs release 1.0's own targets on the ECO database
(``mk/eco_handoff.mk``). Each ``eco-`` target runs the base target in a second
make with the database, GDS, netlist, sources and output folders pointed at
the ECO's, so the scripts and their checks are those of release 1.0. Each
depends on ``make eco``, and ``eco-gls`` also on ``make eco-src``.

.. list-table::
   :header-rows: 1

   * - Targets
     - Reads
     - Writes
     - Result
   * - ``eco-views``, ``eco-check-views``, ``eco-check-views-selftest``
     - ``7_eco.odb``, ``7_eco.gds``, the ECO sign-off report
     - ``build/eco/views``, ``build/eco/views_work``
     - 69 of 69 items pass, and the self-test fails every damaged view
       (Hand-off views, section On the ECO database)
   * - ``eco-ir-solutions``, ``eco-ir-report``, ``eco-ir-report-selftest``
     - ``7_eco.odb``, the ECO sign-off run's power table
     - ``build/eco/ir``, ``runs/ir_report_1_1.rst``, ``runs/ir_map_1_1.png``
     - pass on both rails, and the self-test fails as it must (Static IR
       drop of release 1.1 at the stated load)
   * - ``eco-pad-map``, ``eco-pad-map-selftest``
     - ``7_eco.odb``, ``doc/pad_map.rst``
     - ``build/eco/reports/pad_map.rst``
     - equal to release 1.0's pad map, and the comparison fails on a pad
       moved by 1 um
   * - ``eco-lane-report``
     - ``7_eco.odb``
     - ``build/eco/reports/lane_select.txt``
     - the base's report (Lane selection placement, section On the ECO
       database)
   * - ``eco-gls``, ``eco-gls-selftest``
     - ``7_eco.odb``, ``7_eco.v``, the patched bench and package in
       ``build/eco/src``
     - ``build/eco/gls``
     - 8 of 8 timed runs match, and the self-test fails at a 4 ns core
       clock (Timed gate-level runs, section On the ECO database)

Every figure of these records was made on one database,
``build/eco/7_eco.odb`` of ``make eco`` at commit ``d30f1a0`` (SHA-256
``74d554dcdffc8af6...``, netlist ``a65efb0213a0...``, GDS
``6577e8c99db3...``), with the targets of commit ``54e5844`` at four
processes at most. ``make`` ran with ``-o eco``, so that it did not check the
ECO's stages, which were being built again meanwhile. The ECO sign-off run had
not written its report, so the views check and the IR analysis took their
figures and power table from a run of the ECO configuration's ``parasitics``,
``slack`` and ``power`` checks alone on the same database::

  signoff run signoff/ezhou_hist_eco.toml --only parasitics,slack,power -j 3 --out build/signoff/<run>
  PASS  parasitics   3 of 3 items passed, 188 s
  PASS  slack        60 of 60 items passed, 188 s
  PASS  power        5 of 5 items passed, 210 s
  figures: power_mw=130.74 period_ns=11.111 setup_slack_ns=0.87586 hold_slack_ns=0.03659
  make -o eco eco-ir-report IR_POWER=build/signoff/<run>/power/instances.tsv

Its power table is byte for byte the one in the ECO sign-off folder's
``power/instances.tsv``, the default of ``eco-ir-report``, which was not run
with that default. The pad map of the ECO database differs from release 1.0's
in its two comment lines alone::

  eco-pad-map: build/eco/reports/pad_map.rst equals release 1.0's doc/pad_map.rst
  eco-pad-map-selftest: passed, the comparison failed on the moved pad

Note that every ``make eco`` writes a new database, and these results hold for
the one named above. The targets must run again on a newer one, and
``eco-check-views`` fails its ``signoff/database`` item when the sign-off
report is of another database. The hand-off of the base itself has no IR
report yet, because release 1.0's sign-off report of the rebuild, which holds
its power table, does not exist.

Extra DRC rules
---------------

The kit's extra rules ran once on release 1.1's GDS, the one that its release
runs read (SHA-256 ``8ffb04032eb1...``, database ``74d554dcdffc...``), alone on
the machine, from ``signoff/ezhou_hist_eco_extra.toml`` at commit ``a5ef297``::

  signoff run signoff/ezhou_hist_eco_extra.toml -j 4 --only drc --out build/signoff/eco_extra_drc
  PASS  drc          3 of 3 items passed, 5184 s
  figures: drc_violations=0

The run took 1 h 26 min of wall time and 15.4 GB at its peak. Sign-off ran 863
KLayout rules and density, found every shape of the database in the GDS, and
noted 914 markers inside the kit's black boxes where a bond pad meets its I/O
cell (Pad.fR on Metal2 to TopMetal2), which it does not count and the design
cannot change. Release 1.0's 117 filler-space markers are gone, so release
1.1 has no erratum from the extra rules.

