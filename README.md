# Ezhou-HIST

Ezhou-HIST is a standalone PET sinogram histogrammer in IHP SG13G2. A
coincidence processor sends one 27-bit event per 50 MHz cycle on the west
edge. The 90 MHz core maps each event to a sinogram bin and adds one (prompt)
or subtracts one (delayed) from a 16-bit signed saturating counter in one of
ten 2048x64 SRAM banks (81,920 bins). Between frames the banks are swept,
cleared and sent out on a 16-bit valid/ready port on the east edge with a
forwarded 45 MHz clock. Configuration is over SPI, memory test through MBIST
and a JTAG TAP. The die is one flat level, `ezhou_hist`, in a 79-pad ring.

![Placed layout](runs/placed.png)

The picture is the placed ten-bank design of run `nb10_cts`: two strips of five
SRAMs against the north and south core edges, the logic in the channel between
them, and the 79-pad ring.

## Targets and measured results

Status: **not signed off.** RTL freeze is declared at commit `16a3820` (see
below). The ten-bank design has been taken to a routed, filled GDS with its
seal ring, and a first full sign-off run (run `nb10_signoff`, pass 1, commit
`e3dcaff`) reached a verdict on the function, netlist, timing, electrical,
grid, macro, power and antenna checks before the kernel stopped it for memory
while the decks, static IR and the routing trace were running. Its misses are
fixed in the flow at commit `3a7f163`, and the second pass is the run of
record for routing, IR, DRC and LVS. Each figure names the run that made it;
the function figures come from sign-off's function checks at commit `16a3820`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event rate, spread bins | at least 50.0 Mevents/s | 50.00 | bench `workload` |
| Core-side rate across banks | at least 1.0 update per core cycle | 1.00 | bench `core_rate` |
| Single-bank rate | at most 2.0 core cycles per update | 2.00 | bench `single_bank` |
| Bench runs on RTL | all pass | 11 of 11 | sign-off `bench` |
| Coverage, lines / branches | 90% / 90% | 99.1% / 95.8% | sign-off `coverage` |
| Mutants caught, all / control | 85% / 70% | 100% (30 of 30) / 95% (19 of 20) | sign-off `mutants` |
| Gate-level runs, equivalence, crossings | pass | pass | `nb10_signoff` pass 1 |
| Setup, slow corner, extracted: func and bist / shift | at least 0 | +0.457 ns / +2.653 ns | `nb10_signoff` pass 1 |
| Hold, every mode and corner, extracted | at least 0 | **-0.047 ns (shift, slow) and -0.013 ns (ro_valid, fast)** | `nb10_signoff` pass 1 |
| Shift setup on the TAP chain | at least 0 | met (-6.93 ns before chain 0 was timed against `tck`) | `nb10_signoff` pass 1 |
| Slew and capacitance | Liberty limits | **144 slew and 56 capacitance misses** | `nb10_signoff` pass 1 |
| Antennas | none | **2 nets (ratio 302.8 and 355.6 of 200)** | `nb10_signoff` pass 1 |
| Detailed routing | no violation | 0 router violations | `nb10_signoff` pass 1 |
| Utilization | 53% | 53.1% (finished), 52.3% (placed) | `nb10_signoff` pass 1 |
| Die area | from 53% and the west pad row | 15,912,834 um2 (4,683 x 3,398 um) | frozen netlist |
| Spare cells | about 2%, 300 um | 649 cells, 2.03%, 59 clusters, 238 um | `nb10_signoff` pass 1, finish check |
| Decap | every row gap of 4 sites or more | 0 gaps left | `nb10_signoff` pass 1, finish check |
| Power, BIST against workload (typical Liberty estimate) | BIST the heavier | 120.6 mW against at most 29.8 mW | `scripts/power_compare.sh` |
| Static IR, DRC, LVS | sign-off limits | not reached | - |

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
constraints, and the flow from synthesis to a filled GDS, with the floorplan
check, the scan shift simulation and coverage in CI.

Open: the second full sign-off pass, which carries the fixes for pass 1's
misses (spare flip-flop clocks, slew and capacitance on routed nets, hold
margin, antennas) and is the first to reach static IR, DRC and LVS. Each open
sign-off item stands in `signoff/pending` with its figure or reason once that
pass has reported.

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
