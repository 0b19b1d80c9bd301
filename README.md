# Ezhou-HIST

Ezhou-HIST is a standalone PET sinogram histogrammer in IHP SG13G2. A
coincidence processor sends one 27-bit event per 50 MHz cycle on the west
edge. The 90 MHz core maps each event to a sinogram bin and adds one (prompt)
or subtracts one (delayed) from a 16-bit signed saturating counter in one of
ten 2048x64 SRAM banks (81,920 bins). Between frames the banks are swept,
cleared and sent out on a 16-bit valid/ready port on the east edge with a
forwarded 45 MHz clock. Configuration is over SPI, memory test through MBIST
and a JTAG TAP. The die is one flat level, `ezhou_hist`, in a 79-pad ring.

## Targets and measured results

Status: **not signed off.** RTL freeze is declared at commit `16a3820` (see
below). The ten-bank design has been taken to a routed, filled GDS with its
seal ring, and `make signoff` has run on it twice (run `nb10_signoff`). Pass
1 (commit `e3dcaff`) was stopped by the kernel for memory before the decks.
Pass 2 (commit `fd0240d`, with pass 1's fixes) is the run of record; the
figures below are its own unless a row names another run; the project's own
checks ran after it in the same `make signoff`. Each miss stands in
`signoff/pending` with its figure and cause. The function figures come from
sign-off's function checks at commit `16a3820`, and pass 2's bench and
coverage agree.

![Finished layout](runs/final.png)

The picture is pass 2's finished layout: two strips of five SRAMs under their
Metal5 straps, the logic gathered at the SRAM pin edges and around the
addresser in the channel, the clock trunk and spare clusters spread over the
rows, and the 79-pad ring. Decap and fill are left out of the picture.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event rate, spread bins | at least 50.0 Mevents/s | 50.00 | bench `workload` |
| Core-side rate across banks | at least 1.0 update per core cycle | 1.00 | bench `core_rate` |
| Single-bank rate | at most 2.0 core cycles per update | 2.00 | bench `single_bank` |
| Bench runs on RTL | all pass | 11 of 11 | sign-off `bench` |
| Coverage, lines / branches | 90% / 90% | 99.1% / 95.8% | sign-off `coverage` |
| Mutants caught, all / control | 85% / 70% | 100% (30 of 30) / 95% (19 of 20) | sign-off `mutants` at `16a3820` |
| Equivalence, structure, crossings, corners, parasitics | pass | pass | `nb10_signoff` pass 2 |
| Constraints (sdc, constrained, exceptions), clocks | pass | pass | `nb10_signoff` pass 2 |
| Gate-level runs and RTL comparison on the final netlist | pass | pass (22 of 22 gate-level items) | `nb10_signoff` pass 2 |
| Setup, slow corner, extracted: func and bist / shift | at least 0 | **-0.036 ns** (1 endpoint) / +2.580 ns | `nb10_signoff` pass 2 |
| Hold, extracted, worst of every mode and corner | at least 0 | **-0.056 ns** (shift, slow, 1 endpoint); **-0.008 ns** (`ro_valid` output, fast) | `nb10_signoff` pass 2 |
| Slew and capacitance | Liberty limits | **95 slew and 59 capacitance misses** (worst 3.173 ns, 464 fF) | `nb10_signoff` pass 2 |
| Antennas | none | 0 | `nb10_signoff` pass 2 |
| Detailed routing | no violation, Metal2 to Metal5 | 0 router violations, 2.85 m of signal wire, none above Metal5; **61 port pins on the bond pads' TopMetal2 counted above Metal5** | `nb10_signoff` pass 2 |
| DRC, the kit's main rules and density | no marker | 0 (the bond pads' Pad.fR markers against their I/O cells are noted by sign-off, not counted) | `nb10_signoff` pass 2 |
| LVS | pass | pass (25 of 25) | `nb10_signoff` pass 2 |
| Static IR drop at the BIST workload | at most 1.6% (2% at 1.25 times the heavier load) | 1.06% (12.7 mV) | `nb10_signoff` pass 2 |
| Power, BIST workload, typical corner | BIST the heavier | 131.0 mW (macros 105.8 mW) | `nb10_signoff` pass 2 |
| Power grid, macros, placement | pass | pass | `nb10_signoff` pass 2 |
| Utilization | 53% | 53.7% finished, 52.3% placed | `nb10_signoff` pass 2, finish check |
| Die area | from 53% and the west pad row | 15,912,834 um2 (4,683 x 3,398 um) | frozen netlist |
| Logic cells | plan about 31,000, ceiling 62,000 | 20,386 | `nb10_signoff` pass 2 |
| Spare cells | about 2%, 300 um | 590 cells in 59 clusters, every row point within 238 um; 1.98% of the logic when placed, 1.66% after the tree's hold buffers | `nb10_signoff` pass 2, finish check |
| Decap | every row gap of 4 sites or more | 0 gaps left | `nb10_signoff` pass 2, finish check |
| Power, BIST against workload (typical Liberty estimate) | BIST the heavier | 120.7 mW against at most 29.9 mW | `scripts/power_compare.sh`, run again on its own at `6e51214` |
| DRC, the kit's extra rules | no marker | not run (see below) | - |

Pass 2's verdict was `SIGNOFF FAIL ... 26 passed; failed: routing, slack,
electrical`, because the pending list was empty at its commit; those three
rows now stand in `signoff/pending`, so the same results read as open.
`runs/signoff.csv` holds its main figures, written by
`make signoff SIGNOFF_FLAGS=--record`.

## RTL freeze and outline

RTL freeze is declared at commit `16a3820`. After it, an RTL change needs a
reason from a report, a review finding or a failing test. The outline was
derived again from the frozen netlist. The core is 3,942.72 x 2,657.34 um:
its width is set by the two strips of five SRAMs and its height by the west
pad row, which holds the event bus and its supply pads. Standard cells with
taps and spares plus the macros cover 52.3% of that core at placement and
53.1% when finished (decap and fill excluded), so no smaller outline exists
that holds the pads and strips. The die is 4,683 x 3,398 um, and
die_area_um2 = 15,912,834.

## What is closed and what is open

Closed: the specification and interface, the design review with its findings
R1 to R21, the bank-loop model check, the full RTL at ten banks (frozen), the
self-checking bench with the three throughput goals met, the mode
constraints, the flow from synthesis to a filled GDS with a seal ring, and
coverage, the floorplan check and the scan shift simulation in CI.

Open, each in `signoff/pending`:

- Slew and capacitance on the nets from the banks to the readout buffers.
  The flow's wire estimate reads low against sign-off's extraction (0.29 pF
  against 0.46 pF on the worst net), so neither repair saw them. The next
  pass calibrates the flow's wire capacitance to the extraction or repairs
  from sign-off's parasitics on the routed database.
- Three timing endpoints: one readout setup path (-0.036 ns), one scan input
  whose pad net the hold repair left unbuffered (-0.056 ns in shift at the
  slow corner), and the `ro_valid` output hold (-0.008 ns).
- The routing check's top-layer item counts the 61 signal ports, whose pins
  are the bond pads on TopMetal2 as a pad-ring die needs. Sign-off's own
  figures put no signal wire above Metal5. The locked top layer states the
  requirement's routing layers, which do not cover the pads, so the item
  stays listed and the limit is raised as misstated.
- The kit's extra DRC rules are left out of the sign-off configuration, as a
  release leaves them out at this size. On a placed trial GDS of this die two
  of their six parts ran for over two and a half hours each, so they have not
  been run on the final GDS. The kit's full deck, run by hand on two clipped
  windows of about 1 mm of that trial GDS, found recommended-rule markers
  inside the platform's `bondpad_70x70` on every pad: Pad.kR (144, the
  TopVia2 array under the opening) and Pad.d1R (about 3, the opening within
  11.2 um of the I/O cell's active area). No flow change removes them.
- The shift-mode hold margin of 0.2 ns cost 3,272 hold buffers on the scan
  hops at the fast corner. A margin per mode would save most of them.
- The power comparison script did not build in pass 2's `make signoff`
  (Verilator 5.046 took a comment for a pragma). The comment was reworded,
  and the script, run again on its own, passed with its self-test.

The project's own checks in pass 2: the finish check (utilization, spare and
decap coverage), the scan shift simulation through all 16 chains of the final
database and the four-state reset check passed, and each self-test failed on
its broken input as it must.

## Building

The project needs these installed tools: Yosys (with `read_slang`), OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command (`scripts/ci.sh`): sign-off's function checks on the RTL (bench, goals, coverage, mutants), the flow through global placement with the floorplan check and its self-test, sign-off's early check on the placed database, the scan shift simulation and the four-state reset check |
| `make place` | Synthesis, floorplan, power grid, scan replacement, global placement and scan stitching |
| `make cts`, `make route`, `make route-eco`, `make finish` | Clock tree with the spare cells, routing with repair on the global routes, the antenna ECO on the routed database, and fill, seal ring and GDS |
| `make model` | The bank-loop model check (outside CI) |
| `make signoff` | Every level from a clean checkout to GDS, then the full sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |

`build/` holds every result and may be a link to a cache folder; every stage
reruns only when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f` lists them) |
| `tb/` | The self-checking top-level testbench |
| `model/` | Python reference model, vector generator, bank-loop Murphi model |
| `tests/cases/` | Vectors generated by `model/gen_vectors.py` |
| `constraints/` | One SDC per mode: `func`, `shift`, `bist` |
| `flow/` | The Tcl flow library, one script per stage |
| `blocks/ezhou_hist/` | The block's setup, floorplan and clock settings |
| `scripts/` | The project's own checks and utility scripts |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records, layout picture |
