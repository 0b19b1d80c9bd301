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

Status: **not signed off.** The ten-bank design has been taken through the
clock tree (run `nb10_cts`, commit `568309f`), and its global route shows no
overflow. Detailed routing, fill, GDS and the full sign-off run have not been
done on it. Each figure names the run that made it; the function figures come
from sign-off's function checks in CI at commit `568309f`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event rate, spread bins | at least 50.0 Mevents/s | 50.00 | bench `workload` |
| Core-side rate across banks | at least 1.0 update per core cycle | 1.00 | bench `core_rate` |
| Single-bank rate | at most 2.0 core cycles per update | 2.00 | bench `single_bank` |
| Bench runs on RTL | all pass, under 40 s together | 11 of 11, 25.2 s | sign-off `bench` |
| Coverage, lines / branches | 90% / 90% | 99.1% / 95.8% | sign-off `coverage` |
| Mutants caught, all / control | 85% / 70% | 100% (30 of 30) / 95% (19 of 20) | sign-off `mutants` |
| Logic cells (plan about 31,000) | nearest of 6, 8, 10 banks | 20,229 at 10 banks | Trial synthesis and bank count |
| Placed setup, func, slow corner | WNS at least -0.55 ns | +0.345 ns | `nb10_cts` (placement) |
| Setup after the tree, func and bist, slow | at least 0 | +0.307 ns | `nb10_cts` |
| Hold after the tree, func and bist, fast | at least 0 | +0.100 ns | `nb10_cts` |
| Setup after the tree, shift, slow | at least 0 | **-6.93 ns (open)** | `nb10_cts` |
| SRAM clock lead on its bank's registers | about 1 ns | 0.84 to 1.21 ns | `nb10_cts` |
| Utilization | 53% | 52.2% (placed, within the check's 2 points) | `nb10_cts` |
| Die area | from 53% and the west pad row | 15,912,834 um2 (4,683 x 3,398 um) | floorplan of `nb10_cts` |
| Spare cells | about 2%, 300 um | 658 cells, 2.06%, 47 clusters | `route_nb10` |
| Global route overflow | 0 | 0 | `route_nb10` |
| Power, BIST against workload (typical Liberty estimate) | BIST the heavier | 120.6 mW against at most 29.8 mW | `scripts/power_compare.sh` |
| Routing, DRC, LVS, antennas, static IR, sign-off timing | sign-off limits | not run | - |

## What is closed and what is open

Closed: the specification and interface, the design review with its
findings R1 to R21 (R19 still open), the bank-loop model check, the full RTL at
ten banks, the self-checking bench with the three throughput goals met, the
mode constraints, and the flow through the clock tree with its floorplan check
and the scan shift simulation, both in CI.

Open: detailed routing, fill, seal ring, GDS and the full sign-off run; shift
mode setup on the TAP chain (-6.93 ns); the MBIST data register's view of banks
8 and 9 (review finding R19); RTL freeze has not been declared. Each open
sign-off item stands in `signoff/pending` with its figure or reason.

## Building

The project needs these installed tools: Yosys (with `read_slang`), OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command (`scripts/ci.sh`): sign-off's function checks on the RTL (bench, goals, coverage, mutants), the flow through global placement with the floorplan check and its self-test, sign-off's early check on the placed database, the scan shift simulation and the four-state reset check |
| `make place` | Synthesis, floorplan, power grid, scan replacement, global placement and scan stitching |
| `make cts`, `make route`, `make finish` | Clock tree, routing, and fill, seal ring and GDS |
| `make model` | The bank-loop model check (outside CI) |
| `make signoff` | Every level from a clean checkout to GDS, then the full sign-off run |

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
