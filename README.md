# Ezhou-HIST

Ezhou-HIST is a standalone PET sinogram histogrammer in IHP SG13G2. A
coincidence processor sends one 27-bit event per 50 MHz cycle on the west
edge. The 90 MHz core maps each event to a sinogram bin and adds one (prompt)
or subtracts one (delayed) from a 16-bit signed saturating counter in one of
ten 2048x64 SRAM banks (81,920 bins). Between frames the banks are swept,
cleared and sent out on a 16-bit valid/ready port on the east edge with a
forwarded 45 MHz clock. Configuration is over SPI, memory test through MBIST
and a JTAG TAP. The die is one flat level, `ezhou_hist`, in a 79-pad ring.

![Finished layout](runs/final.png)

The picture is the finished layout of release 1.0: two strips of five SRAMs
under their Metal5 straps, the logic at the SRAM pin edges and in the
channel, the clock trunk and spare clusters over the rows, and the 79-pad
ring. Decap and fill are left out of the picture.

## Status

**Signed off: release 1.0, commit `e8f8584`.** The release run was
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit,
with `build/` a link to a cache folder and every stage at 14 threads. Its
verdict line is

    SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

The design was built at commit `1e321e1`, and the release commit adds only
sign-off's renewed record to it, so every stage's content stamp equals its
inputs at `e8f8584`. The build folder was not empty: the stages up to the
antenna stage are those of closure pass 2 (built from an empty folder at
`aed980a`), whose inputs are unchanged, and make rebuilt the finishing stage
and everything after it. The project's own checks passed in the
same `make signoff` (finish check, scan shift, four-state check and power
comparison, each with its self-test). runs/release_1_0.rst gives every
check's result and run time, and runs/closure.rst takes each miss of the
earlier runs to this one. The figures below are those of the release run
unless a row names another run.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event rate, spread bins | at least 50.0 Mevents/s | 50.00 | release 1.0, bench `workload` |
| Core-side rate across banks | at least 1.0 update per core cycle | 1.00 | release 1.0, bench `core_rate` |
| Single-bank rate | at most 2.0 core cycles per update | 2.00 | release 1.0, bench `single_bank` |
| Bench runs on RTL | all pass | 16 of 16 items | release 1.0 |
| Coverage, lines / branches | 90% / 90% | 99.1% / 95.8% | release 1.0 |
| Mutants caught, all / control | 85% / 70% | 100% / 100% | release 1.0 |
| Equivalence, structure, crossings, corners, parasitics | pass | pass | release 1.0 |
| Constraints (sdc, constrained, exceptions) | pass | pass | release 1.0 |
| Gate-level runs and RTL comparison on the final netlist | pass | pass (22 of 22 gate-level items) | release 1.0 |
| Setup, extracted, slow corner: func and bist / shift | at least 0 | +0.876 ns / +2.565 ns | release 1.0 |
| Hold, extracted, worst of every mode and corner | at least 0 | +0.037 ns (shift, fast); +0.058 ns (func, fast) | release 1.0 |
| Readout outputs against `ro_clk` | setup and hold at least 0 | hold at least +0.188 ns (fast); setup of every output at least +0.876 ns (slow, `ev_afull` the worst) | release 1.0 |
| Slew, capacitance and fanout | Liberty and SDC limits | 0 pins over at every corner | release 1.0 |
| Clock skew at port registers | 2% of the period or 0.3 ns of the mean | worst 0.928 ns against 3 ns (`tck`, shift, slow); the `ro_clk` divider register is listed as clocked apart | release 1.0 |
| Antennas | none | 0 nets | release 1.0 |
| Detailed routing | no violation, signal wire on Metal2 to Metal5 | 0 router violations, 2.40 m of wire, 212,827 vias, 0 um on TopMetal1 and TopMetal2 | release 1.0 |
| DRC, the kit's main rules and density | no marker | 0 (the bond pads' Pad.fR markers against their I/O cells are noted by sign-off, not counted) | release 1.0 |
| LVS | pass | pass (25 of 25) | release 1.0 |
| Static IR drop at the BIST workload | at most 1.6% | 1.06% (12.7 mV) | release 1.0 |
| Static IR drop at 1.25 times the BIST load, supply pads only | at most 2% (24 mV) per rail | VDD 15.9 mV (1.32%), VSS 14.3 mV (1.19%) | `make ir-report` on release 1.0, runs/ir_report.rst |
| Power, BIST workload, typical corner | BIST the heavier | 130.7 mW (macros 105.8 mW) | release 1.0 |
| Power, BIST against workload (typical Liberty estimate) | BIST the heavier | BIST 120.6 mW against at most 29.8 mW for the workload | `scripts/power_compare.sh` in release 1.0 |
| Power grid, macros, placement | pass | pass | release 1.0 |
| Utilization | 53% | 52.6% | release 1.0, finish check |
| Die area | at most 15,913,000 um2 | 15,912,834 um2 (4,683 x 3,398 um) | release 1.0 |
| Logic cells | plan about 20,400, ceiling 41,000 | 19,870 | release 1.0 |
| Spare cells | about 2%, every row point within 300 um | 590 cells in 59 clusters, 1.95% of 30,228 logic instances, every row point within 239 um | release 1.0, finish check |
| Decap | every row gap of 4 sites or more | 0 gaps left | release 1.0, finish check |
| Hold buffers | as few as the margins need | 238 (4,045 in `nb10_signoff` pass 2) | closure pass 2, runs/closure.rst; the finishing stage adds none |
| Scan shift through every chain of the final database | pass | pass, 16 chains of 87 to 327 flip-flops | `scripts/scan_shift.sh` in release 1.0 |
| Four-state reset check | no unknown control output | pass | `scripts/fourstate.sh` in release 1.0 |
| Timed gate-level BIST and JTAG, slow and fast SDF | every sample matches | 6 of 6 runs match (BIST, JTAG, JTAG with stuck cells; slow and fast); timing checks and COND delays ignored by Icarus | `make gls` on release 1.0, runs/gls.rst |
| Hand-off views read back | pass | 59 checks pass; each mode's SDC with the SPEF gives sign-off's worst setup and hold to the picosecond | `make check-views` on release 1.0, runs/views.rst |
| DRC, the kit's extra rules | no marker | not run (see below) | - |

Spare-cell coverage is measured on every point of the standard-cell rows, not
on every core point. The rows end at the SRAM strips, and a point on a strip's
outer edge lies about 627 um from the nearest row, where no spare cluster can
stand (design review, finding R21).

The planned size is about 20,400 logic cells at ten banks. The plan's first
figure of 31,000 came from the cell estimates of its unit table, which the
first synthesis showed far above the RTL (20,229 logic cells at ten banks), so
the plan and the locked ceiling (41,000, twice the corrected size) were moved
to the synthesized count.

## What is closed and what is open

Closed: the specification and interface, the design review with its findings
R1 to R21 and the readout review's R-RO1 to R-RO15 (some open, as listed
there), the bank-loop model check, the RTL at ten banks, the self-checking
bench with the three throughput goals met and no surviving mutant, the mode
constraints, the flow from synthesis to a filled GDS with a seal ring, and
sign-off of release 1.0 with every check passed, the project's own checks,
the hand-off views, the pad map, the IR report at 1.25 times the BIST load
and the timed gate-level runs.

Listed in the sign-off configuration, with their reasons:

- The `ro_clk` divider register (`u_clock_ctrl.divider_reg`) is a register
  clocked apart for pin timing. It takes the core clock ahead of the other
  registers by the divided clock's own insertion, so that the readout port
  registers on `ro_div_clk` sit at the core clock's mean arrival. In shift,
  where `ro_clk` is timed as data on `clk`, it is a port register 1.418 ns
  ahead of the mean, over the 1.2 ns that the other port registers are held
  to (runs/closure.rst, section Pass 3).
- The output pads under the board's 5 pF are held to their delay tables'
  range, not to the Liberty's default capacitance and transition limits.

Open:

- No `make signoff` from an empty build folder has been made at the release
  commit. The release build reused closure pass 2's databases up to the
  antenna stage. Each base stage now runs at the thread count that built
  release 1.0 (10 up to the antenna stage, 14 for the finishing stage),
  whatever `THREADS=` says, and a cached stage built at another count is
  rebuilt. A rebuild from an empty folder at those counts is under way
  (runs/rebuild_1_0.rst). The released databases are no longer held, so the
  rebuilt base becomes the reference of the ECO.
- The kit's extra DRC rules are left out of the sign-off configuration, as a
  release leaves them out at this size. On a placed trial GDS of this die two
  of their six parts ran for over two and a half hours each, so they have not
  been run on the final GDS. The kit's full deck, run by hand on two clipped
  windows of about 1 mm of that trial GDS, found recommended-rule markers
  inside the platform's `bondpad_70x70` on every pad: Pad.kR (144, the
  TopVia2 array under the opening) and Pad.d1R (about 3, the opening within
  11.2 um of the I/O cell's active area). `signoff/ezhou_hist_extra.toml`
  holds the configuration of their run on the finished base, which has not
  run yet.
- The hand-off Liberty of release 1.0 has no arcs for the readout port. The
  view writer now adds them (clock-to-output of `ro_clk`, `ro_valid` and
  `ro_data` from `clk`, setup and hold of `ro_ready`), and `make
  check-views` compares each with the full design, but only on intermediate
  databases of the rebuild so far (runs/views.rst).
- The readout review's findings R-RO6 and R-RO9 stay open. R-RO1, R-RO3 and
  R-RO10 now have bench cases, which pass on release 1.0's RTL, so release
  1.0 has no erratum from them. R-RO11 (lane placement report) and R-RO12
  (timed readout run) have their scripts, run so far on intermediate
  databases of the rebuild only.
- An event counted in exactly the core cycle in which a CTRL write raises
  `RUN` is lost from the new frame's counters, where the interface counts it
  in the new frame. At the pins this cannot be told from a rise one cycle
  later, since an SPI write has no fixed cycle against the core, so no bench
  case can fail on it (runs/eco_1_1.rst, section Bench).
- Known weaknesses: one tie cell per flip-flop without a reset; OpenSTA's SRAM
  power comes from a typical-only model; the spare flip-flops keep `RESET_B`
  tied low; the die holds one unloaded clock buffer (`clk_early_0_0`); the
  finishing stage's diode code repeats the antenna stage's; and the finishing
  stage stops after three repair passes, each a detailed route of the whole
  die, so a design that needed a fourth would leave its last pins to
  sign-off.

## Release 1.1, in progress

Release 1.1 adds `STATUS.SATURATED` (bit 11, W1C), set when an update of
histogramming clamps a counter, and raises the ID and IDCODE to 0x2E201001.
It is a metal-only ECO on release 1.0's spare cells: the frozen RTL and base
scripts stay as they are, `eco/rtl.patch` and `eco/tb.patch` are applied to a
copy under `build/eco/src`, and `make eco` changes the base database.
Its sign-off configuration is `signoff/ezhou_hist_eco.toml`, which includes
the same locked limits, a `[frozen]` table (base layers, ports, pins, pin
order, outline, clock tree, TopMetal1 and TopMetal2 with their vias) and goals
of no cell added, removed, moved or resized.

Done so far (runs/eco_1_1.rst):

- The function in the interface and specification, with the flag's two
  registers and its timing against W1C writes, rises of `RUN` and `DRAINED`.
- The RTL and bench patches. The patched bench passes all 12 runs on the
  patched RTL, and its saturation run fails on release 1.0's RTL and on seven
  planted faults. Coverage 99.1% of lines and 95.9% of branches, mutants 30
  of 30 and 20 of 20.
- The count: 62 of the 590 free spare cells in 19 clusters, reusing the base
  netlist's limit compares, write enable, STATUS strobe, read select and RUN
  rise, so the change fits a metal-only ECO.
- `make eco`, tried on the rebuilt base's routed database (before its timing
  repair): the changed netlist passes sign-off's equivalence, frozen and
  routing checks, with that database as the frozen start. The 161 touched
  nets, and 7 held nets over spare pins, are routed on Metal2 and Metal3
  alone, with every other wire held, in two rounds of about 12 minutes at 3
  threads. The finish check counts 62 spare cells used and 528 free, and the
  scan shift simulation passes on the trial database.

- `make eco` on the finished base: 62 spare cells, 168 nets routed in two
  rounds, 0 antenna nets, and sign-off's structure, equivalence, antenna and
  frozen checks pass (cells added, removed, moved and resized all 0). Nine
  masks change, Metal1 to Metal5 with Via1 to Via4, the upper ones only where
  rerouted base nets lose their old segments (runs/eco_1_1.rst).
- Timing on the ECO database: setup and hold are release 1.0's (+0.876 ns
  and +0.037 ns), so no path through the new logic is the worst. One SRAM
  input of bank 6 (`A_DIN[4]`) reads 0.598 ns against its 0.5952 ns slew
  limit since the ECO, an open miss.

Open: the slew miss above, routing, power, IR, DRC and LVS of the ECO
database, fewer changed masks, the ECO configuration's own run and its
record, its release run, the hand-off views, IR report and gate-level runs on
the ECO database, and gate-level runs of the patched bench. An antenna
violation on a routed ECO net would stop `make eco`, since its mending by a
jump to a higher layer is not written yet (the trial needed none). Release
1.1 is not signed off.

## Building

The project needs these installed tools: Yosys (with `read_slang`), OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, Perl, GNU make, the
IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is
the project's sign-off. `make model` also needs Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command (`scripts/ci.sh`): sign-off's function checks on the RTL (bench, coverage, mutants), release 1.1's bench on the patched copy, the flow through global placement with the floorplan check and its self-test, sign-off's early check on the placed database, the scan shift simulation and the four-state reset check |
| `make place` | Synthesis, floorplan, power grid, scan replacement, global placement and scan stitching |
| `make cts`, `make route` | Clock tree with the spare cells and repair at one corner and mode a session; routing with repair on the global routes |
| `make timing-eco`, `make route-eco`, `make finish` | Repair on the extracted routes, the antenna ECO, and the finishing passes (drivers still over a limit on the extraction, diodes), fill, seal ring and GDS |
| `make signoff` | Every stage from a clean checkout to GDS, then the full sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make views`, `make check-views` | Hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, one SDC per mode) and their read-back check |
| `make pad-map`, `make ir-report`, `make gls` | The pad map, the IR report at 1.25 times the BIST load, and timed gate-level runs of BIST, JTAG and readout (outside CI) |
| `make model` | The bank-loop model check (outside CI) |
| `make lane-report` | Placement of each bank's lane selection against its capture registers |
| `make base-reference`, `make check-base` | Checksums of the finished base's DEF, netlist and time-stamp-free GDS, and their comparison with `eco/base.sha256` |
| `make eco-src`, `make eco-synth` | Release 1.1's patched RTL, bench and four-state harness under `build/eco/src`, and the synthesis of the patched RTL that equivalence compares with |
| `make eco` | Release 1.1's metal-only ECO on the finished base: the netlist change on the spare cells, the touched nets routed with every other wire held, GDS with fill redone on the changed layers |
| `make eco-signoff` | Sign-off of `signoff/ezhou_hist_eco.toml` and the own checks on the ECO database; `make signoff` runs it after release 1.0's |

`build/` holds every result and may be a link to a cache folder. Every stage
reruns only when the content of its inputs changes, or when it was built at
another thread count than the one the Makefile pins for it, so one `make
signoff` rebuilds every result from the committed files.

Release 1.0 stays buildable at the head of the tree: its RTL, flow scripts,
block files and constraints are unchanged, so `make finish` and `signoff run
signoff/ezhou_hist.toml` build and judge release 1.0 at the thread counts
that built it. The release commit `e8f8584` pins no thread count, so a build
there needs `THREADS=10` up to the antenna stage and `THREADS=14` for the
finishing stage.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`rtl/files.f` lists them) |
| `tb/` | The self-checking top-level testbench |
| `model/` | Python reference model, vector generator, bank-loop Murphi model |
| `tests/` | Vectors, the four-state and power-comparison harnesses, scan tests |
| `constraints/` | One SDC per mode: `func`, `shift`, `bist` |
| `flow/` | The Tcl flow, one script per stage |
| `blocks/ezhou_hist/` | The block's setup, floorplan, clock and wire-parasitic settings |
| `scripts/` | The project's own checks, hand-off views, pad map, IR report and gate-level runs |
| `mk/` | Make targets of the hand-off views, pad map, IR report, gate-level runs, lane report, base reference and release 1.1 |
| `eco/` | Release 1.1: RTL, bench and harness patches, the ECO scripts and the design description of the patched copy |
| `signoff/` | Sign-off configurations of release 1.0 and 1.1, their shared settings, locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes, pad map |
| `runs/` | Run table, run records, layout pictures, report excerpts |
