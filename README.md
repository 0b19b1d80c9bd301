# Ezhou-HIST

Ezhou-HIST is a standalone PET sinogram histogrammer in IHP SG13G2. A
coincidence processor sends one 27-bit event per 50 MHz cycle on the west
edge. The 90 MHz core maps each event to a sinogram bin and adds one (prompt)
or subtracts one (delayed) from a 16-bit signed saturating counter in one of
ten 2048x64 SRAM banks (81,920 bins). Between frames the banks are swept,
cleared and sent out on a 16-bit valid/ready port on the east edge with a
forwarded 45 MHz clock. Configuration is over SPI, memory test through MBIST
and a JTAG TAP. The die is one flat level, `ezhou_hist`, in a 79-pad ring.

![Finished layout of release 2.2](runs/final_2_2.png)

The picture is the finished layout of release 2.2, the design that the head
builds, drawn from its release build with `make picture-final`'s script: two
strips of five SRAMs under their Metal5 straps, the bank logic at the SRAM pin
edges, the dispatcher, readout and control in the channel, the clock tree and
the spare clusters over the rows, and the 79-pad ring. Decap and fill are left
out of the picture. The layouts of releases 1.0, 2.0 and 2.1 are
runs/final.png, runs/final_2_0.png and runs/final_2_1.png.

## Status

**Signed off: release 2.2, commit `74c59c0`.** Release 2.2 is a new layout
of release 2.1's design in which the VDD and VSS core rings are 5.0 um apart
instead of 3.0 um, so that their 10 um wide TopMetal2 sides keep the kit's
recommended space beside a wide line (TM2.bR: 5.0 um beside a line wider than
5.0 um over a run of more than 50.0 um). Sign-off's drc check also runs an
own deck, `rules/topmetal2.drc`, which checks that rule as the kit's rule
table states it, since the kit's deck gives no marker where both lines are
wide; releases 1.0 to 2.1 break the rule (Known issues). The RTL,
constraints, pads, core and macro placement are release 2.1's. Its release
run was `make signoff THREADS=14 SIGNOFF_FLAGS=--release` in a clean checkout
of `74c59c0`, on the build made from the same files in the working checkout
(section Release 2.2). The make ended with status 0, and its two verdict
lines are

    SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 5295 s   (signoff/ezhou_hist_extra.toml, --only drc)

with `own/topmetal2` among the main run's 4 drc items (1 rule ran, no
marker). The project's own checks passed in the same make beside the extra
rules, which are PARTIAL by design, since that run has only its drc check;
both runs noted 914 Pad.fR markers inside the kit's bond pad and I/O cells
and counted none.
The figures in the Release 2.2 table come from that build and run, and
runs/release_2_2.rst gives the finding, the changes, the build and the run.

**Signed off: release 2.1, commit `c951bef`.** Its core rings break the kit's
recommended TM2.bR, and releases 1.0 to 2.0 draw the same rings (Known
issues).
Release 2.1 is a new layout
of release 2.0's design with four corrections: the event sampled at the edge
at which the port opens is ignored and counted as a drop, a TAP poll never
shows an earlier BIST run's result (a start is answered once the arbiter has
refused it, with a new `REFUSED` bit, or once its run has cleared
`BIST_DONE`), the `spi_miso` valid time is held by an output delay of 1.14 ns
against `clk` and met, and the MBIST enable's hop into the banks is timed at
the core clock. Its release run was `make signoff THREADS=14
SIGNOFF_FLAGS=--release` in a clean checkout of `c951bef`, on the release
build made in that checkout (section Release 2.1). The make ended with status
0, and its two verdict lines are

    SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 5629 s   (signoff/ezhou_hist_extra.toml, --only drc)

The project's own checks passed in the same make beside the extra rules
(finish check, four-state check, scan shift on every chain, the timing budget
check, the power comparison and the workload power, each with its
self-test). Sign-off took 3,271 s, and the own checks (about 2,150 s) ran beside the
extra rules (5,629 s), which are PARTIAL by design, since that run has only
its drc check; sign-off noted 914 Pad.fR markers inside the kit's bond pad
and I/O cells and counted none. The figures in this
README's Release 2.1 table come from that build and run, and
runs/release_2_1.rst gives the changes, the build and the run.

**Signed off: release 2.0, commit `2add613`.** Release 2.0 is a new layout of
every layer with release 1.1's function, which recovers standard-cell area
and power (tie cells shared among nearby constant pins, clock buffers sized
to their loads, unloaded drivers removed, antenna diodes placed only where
the detailed routes need them), with a flow in which the routes after the
first whole-die detailed route route only the nets that they change (in
held rounds, with every other wire held, wherever a round changes 50 nets or
fewer; timing repair and the finishing stage's first pass change more and
use the die's incremental route), and a fill that passes the kit's extra DRC
rules. Its
release run was `make signoff THREADS=14 SIGNOFF_FLAGS=--release` in a clean
checkout of `2add613`, right after `make finish THREADS=14` had built every
stage there from an empty folder (5,827 s). The make ended with status 0,
and its two verdict lines are

    SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4381 s   (signoff/ezhou_hist_extra.toml, --only drc)

The project's own checks passed in the same make (finish check, four-state
check, scan shift on every chain, the power comparison and the workload
power, each with its self-test). From the empty folder to the end of the
extra rules took 15,194 s (4 h 13 min): build 5,827 s, sign-off 3,057 s, own
checks 1,933 s, extra rules 4,381 s. The extra-rules run is PARTIAL by
design, since it runs only its drc check; sign-off noted 914 Pad.fR markers
inside the kit's bond pad and I/O cells and counted none. The figures in
this README's Release 2.0 table come from that build and run; its targets,
figures and open items are listed under Release 2.0 below, and
runs/release_2_0.rst (section Release build and release run) gives the run.

**Before release 3.0 (100 MHz speed grade, not begun).** The head builds
release 2.1's design. Two pieces of the speed job are ready, both made on
release 2.0:

- The testbench measures the same thing at any core period from 10.0 to
  11.111 ns (commit `77a535f`): sign-off's bench passes all twelve runs at
  both periods with 50.00 Mevents/s, 1.00 update a cycle and 2.00 cycles an
  update in one bank, coverage and the default mutant draw (30 of 30, 20 of
  20) pass at both, and the readout holds follow `ro_valid`, so 3.0's added
  readout latency is accepted (runs/bench_period.rst). A second mutant
  draw (`--seed 2`) is also caught in full at both periods.
- Release 2.0's finished database timed with `clk` at 10.0 ns (`make
  period-report`, runs/period_10ns_2_0.rst): four endpoints fail setup, the
  readout's lane selection (3, worst -1.003 ns, total -1.726 ns; an RTL
  lane register in each bank is proposed) and the `spi_miso` pad enable
  (-0.438 ns; a two-cycle path on the enable alone, read from the SPI
  interface's own budget, is proposed). Hold passes (+0.072 ns), every SRAM
  read keeps +1.12 ns or more, and sign-off's own slack check on a 10 ns
  copy gives the same four endpoints.

Sign-off's gate-level check of the new bench passed on release 2.0's
netlists at 11.111 and 10.0 ns (24 of 24 each). Open before 3.0: `make gls`
was not run on the new bench, whose `jtag_faults` replay now covers a full
sweep (about three times its former simulated time), and the 3.0 plan's
findings S2 to S5 (design review, section Release 3.0 plan) are for the
speed job.

**Signed off: release 1.1, commit `0c63d36`**, a metal-only change of
release 1.0 that adds `STATUS.SATURATED` and raises the ID and IDCODE to
0x2E201001. Its release run was `make eco-signoff THREADS=14
ECO_SIGNOFF_FLAGS=--release` from a clean checkout of `0c63d36`, with
`build/` a link to the cache folder in which release 1.0 was rebuilt and the
ECO built. Its verdict line is

    SIGNOFF PASS ezhou_hist-eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks on the ECO database passed in the same make (finish
check with the spare cells counted, four-state check on the patched RTL, scan
shift on the 16 chains).

**Release 1.0, commit `e8f8584`, stays signed off.** It was rebuilt from an
empty folder at its pinned thread counts, and `make signoff THREADS=14
SIGNOFF_FLAGS=--release` from a clean checkout of `250b675` passed on the
rebuild, with the project's own checks and their self-tests:

    SIGNOFF PASS ezhou_hist: 30 passed; not applicable: frozen, rebuilt, levels, faults

One `make signoff THREADS=14 SIGNOFF_FLAGS=--release` from a clean checkout
of `440f84d` (a documentation commit after release 1.1's release commit, with
every stage up to date by its stamps) passed both configurations and the
project's own checks on both, with the two verdict lines above, in about 100
minutes. runs/release_1_0.rst gives release 1.0's first release run,
runs/rebuild_1_0.rst its rebuild, and runs/eco_1_1.rst release 1.1.

### Known issues

- `ezhou_hist:drc:rule/TM2.bR`, the kit's recommended TopMetal2 space beside
  a wide line: releases 1.0, 1.1, 2.0 and 2.1 draw the VDD and VSS core
  rings 10 um wide and 3.0 um apart, so the rings' bottom and top sides on
  TopMetal2 are two pairs of wide lines 3.0 um apart over 3,980 um, where the
  rule asks 5.0 um: 2 markers, centred at (2341.44, 354.44) and
  (2341.44, 3043.78) um. Those releases' sign-off runs did not find them:
  sign-off runs the kit's deck with its recommended rules, and the deck
  checks this one only from a line to the wide parts, which gives no marker
  where both lines are wide. The own deck finds both on release 2.1's
  power grid; releases 1.0 to 2.0 have the same floorplan and ring settings
  and were not checked. Release 2.2 meets the rule (runs/release_2_2.rst).

### Building the releases

Each release is built from its own commit, with `build/` empty or a link to
an empty folder:

| Release | Commit | Command |
|---|---|---|
| 1.0 | `e8f8584` | `make route-eco THREADS=10`, then `make signoff THREADS=14`, which builds the finishing stage at 14 threads and runs sign-off (the commit pins no thread count) |
| 1.1 | `0c63d36` | `make signoff THREADS=14` (release 1.0's stages at their pinned counts, the ECO, and both sign-off runs one after the other) |
| 2.0 | `2add613` | `make signoff THREADS=14 SIGNOFF_FLAGS=--release` (every stage at its pinned count, sign-off, the own checks, then the extra rules; 15,194 s from empty) |
| 2.1 | `c951bef` | `make signoff THREADS=14 SIGNOFF_FLAGS=--release` (every stage at its pinned count, sign-off, then the own checks beside the extra rules) |
| 2.2 | `74c59c0` | `make signoff THREADS=14 SIGNOFF_FLAGS=--release` (every stage at its pinned count, sign-off with the own TopMetal2 deck, then the own checks beside the extra rules) |

## Targets and measured results, release 1.0

The figures are those of release 1.0's release run at `e8f8584` unless a row
names another run. The rebuild's release run at `250b675` gave the same
setup and hold slack, power, wire length, vias and IR drop.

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
| DRC, the kit's extra rules | no marker | 117 filler-space markers (M2Fil.b to M5Fil.b) in the fill, mended in release 1.1; 914 Pad.fR markers inside the kit's pad cells, noted and not counted | extra-rules run on the rebuild, runs/rebuild_1_0.rst |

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
and the timed gate-level runs. On the rebuilt base, the hand-off views now
carry the readout port's arcs and pass their read-back check (69 items), the
timed gate-level runs include the readout round trip at the slow and fast
corners (8 of 8 match), and the lane placement report is written (R-RO11,
R-RO12; runs/views.rst, runs/gls.rst, runs/lane_select.rst).
Release 2.0 is signed off at `2add613` with its own hand-off on the release
build: views read back (69 of 69), the pad map equal to release 1.0's, the IR
report at 1.25 times the BIST load, timed gate-level runs at both corners
(8 of 8) and the lane report (section Release 2.0 below).
Release 2.1 is signed off at `c951bef`: the event port's opening edge, the
TAP's BIST answer with its new `REFUSED` bit, the `spi_miso` valid time held
by an output delay and met, and the MBIST enable's hop timed at the core
clock, each with a test that failed on release 2.0 (section Release 2.1
below). Its hand-off views, pad map, IR report and timed gate-level runs were
not made again.
Release 2.2 is signed off at `74c59c0`: release 2.1's design with the core
rings 5.0 um apart, which meets the kit's recommended TopMetal2 space beside
a wide line (TM2.bR), and sign-off's drc check runs an own deck for that
rule, with a self-test in CI and in the own checks (section Release 2.2
below). Its hand-off views, pad map, IR report at 1.25 times the BIST load
and timed gate-level runs were not made again.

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

- Release 1.0 was rebuilt from an empty build folder with every stage at the
  thread count that built it, which the Makefile now pins (10 up to the
  antenna stage, 14 for the finishing stage) and each stage's stamp records
  (runs/rebuild_1_0.rst). The released databases are no longer held, so the
  rebuild is the reference of release 1.1 (`eco/base.sha256`, checked by
  `make check-base` at `0c63d36`). A second rebuild from an empty folder, to show that the
  checksums repeat, has not been made, and the router tile that stalls in the
  finishing stage is placed only as a likelihood.
- The kit's extra DRC rules stay out of both release configurations. Run once
  on the rebuilt base's GDS (`signoff/ezhou_hist_extra.toml`, 5,188 s), they
  found 117 markers of the filler space rules M2Fil.b to M5Fil.b in the
  core, which release 1.1's redone fill takes out, and sign-off noted 914
  Pad.fR markers inside the kit's own bond pad and I/O cells, which the design
  cannot change (runs/rebuild_1_0.rst, section Extra DRC rules).
- The readout review's findings R-RO6 and R-RO9 stay open. R-RO1, R-RO3 and
  R-RO10 have bench cases, which pass on release 1.0's RTL, so release 1.0
  has no erratum from them.
- An event counted in exactly the core cycle in which a CTRL write raises
  `RUN` is lost from the new frame's counters, where the interface counts it
  in the new frame. At the pins this cannot be told from a rise one cycle
  later, since an SPI write has no fixed cycle against the core, so no bench
  case can fail on it (runs/eco_1_1.rst, section Bench). Release 1.1 keeps
  it, and the head's RTL counts such an event in the new frame.
- Known weaknesses: one tie cell per flip-flop without a reset; OpenSTA's SRAM
  power comes from a typical-only model; the spare flip-flops keep `RESET_B`
  tied low; the die holds the clock tree builder's 151 dummy loads, buffers
  and inverters that drive nothing (an earlier text named `clk_early_0_0`,
  which drives the divider's early branch, runs/baseline_1_1.rst); the
  finishing stage's diode code repeats the antenna stage's; and the finishing
  stage stops after three repair passes, each a detailed route of the whole
  die, so a design that needed a fourth would leave its last pins to
  sign-off.

## Release 2.2

Release 2.2 is a new layout of release 2.1's design with the VDD and VSS
core rings 5.0 um apart instead of 3.0 um, and no other change of the design
(runs/release_2_2.rst). The inner ring keeps its offset from the core, so the
core, rows, straps and macro placement are release 2.1's. Two changes of the
flow and checks came with it: sign-off runs the own deck
`rules/topmetal2.drc` (TM2.bR as the kit's rule table states it, held to five
small layouts by `make topmetal2-selftest`), and the routing of changed nets
in held rounds gives pins anchored at one place a single branch, since this
build's first antenna round put two diodes on one Metal2 island and the
global router refused their two anchors at one place (GRT-0080).

The figures below come from the build and the release run at `74c59c0`.

| Target | Specification or plan | Release 2.1 | Release 2.2 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks (record 20 of 20) | release run |
| TopMetal2 space beside a wide line (TM2.bR) | 5.0 um | 2 markers (rings 3.0 um apart), not found by sign-off's deck | no marker (`own/topmetal2`, 1 rule ran) | release run (drc) |
| Bench runs on RTL | all pass | 17 of 17 | 17 of 17 | release run (bench) |
| Coverage, lines / branches | 90% / 90% | 99.1% / 96.0% | 99.1% / 96.0% | release run |
| Mutants caught, all / control | 85% / 70% | 100% / 100% | 100% / 100% (30 of 30, 20 of 20) | release run |
| Gate-level runs in sign-off | pass | 24 of 24 | 24 of 24 | release run (gatesim) |
| Setup / hold, extracted, every mode and corner | at least 0 | +0.079 / +0.025 ns | +0.084 / +0.024 ns (setup on `spi_miso`; hold on `ro_data[3]` in func at the fast corner) | release run |
| Standard-cell area (`cell_area_um2`) | at most 550,000 um2 | 526,140 um2 | 526,170 um2 | release run (goals) |
| Wire length | recorded | 2,359,780 um | 2,333,100 um | release run |
| Power, BIST workload, typical (sign-off) | BIST the heavier | 126.2 mW (clock 7.2 mW) | 126.2 mW (clock 7.2 mW) | release run |
| Routing, antennas, DRC (main rules, density, own deck), LVS | no marker, pass | 0, 0, 0, pass | 0, 0, 0, pass (25 of 25) | release run |
| Static IR drop at the BIST load | at most 1.6% | 1.02% (12.2 mV) | 1.02% (12.3 mV) | release run |
| Scan shift, four-state check, budget check, power comparison and workload power, finish check, reroute and TopMetal2 deck self-tests | pass | pass | pass: 0 gaps, 811 tie cells, 470 spares within 259 um; 16 chains; budgets met; BIST 120.69 mW against a workload bound of 29.87 mW; workload 15.566 mW without macros and pads (80.2% of 1.1's 19.410 mW); each self-test | release run's own checks |
| DRC, the kit's extra rules | no counted marker | 0 counted, 5,629 s | 0 counted (914 Pad.fR inside the kit's pad cells noted, not counted), 5,295 s beside the own checks | `signoff/ezhou_hist_extra.toml` in the release run |

Not redone for 2.2 (release 2.0's stand, and none is a check of the
release): the hand-off views and their read-back, the pad map (the pads are
unchanged), the IR report at 1.25 times the BIST load, the timed gate-level
runs of `make gls`, the lane report, the clock-tree report and the cell-kind
and cause reports.

Open for 2.2:

- The items open for 2.1 below hold for 2.2.
- The release build was made in the working checkout as the commits landed
  (runs/release_2_2.rst, section Build); every stage's stamp matches the
  release commit's files, and the release run's make found every stage up
  to date, but no build from an empty folder at that commit was made.
- The own deck checks TM2.bR alone of the kit's recommended rules. The
  others are Pad.fR, which sign-off notes inside the kit's bond pad and I/O
  cells, and rules of the npn and MIM devices, which the design does not
  use; sign-off runs them in the kit's deck.

## Release 2.1

Release 2.1 is a new layout of release 2.0's design with four corrections
and no other change of function (design review, section Release 2.1
corrections; runs/release_2_1.rst):

| Item | Release 2.0 | Release 2.1 | Test that failed on 2.0 and passes on 2.1 |
|---|---|---|---|
| C1, event port opening edge | the event sampled at the opening edge was taken and counted | judged by the state before its edge, so it is ignored and counted in `CNT_PORT_DROP` | bench `frame_tail`: `RUN set 0.0 ns after an event clock edge: CNT_EVENTS is 6, expected 5` |
| C2, TAP BIST answer | a poll right after a start showed the previous run's `BIST_DONE`; a refused start looked finished | the acknowledge returns once the arbiter refuses (new `REFUSED`, DR bit 5) or the run has cleared `BIST_DONE`; the host polls for `BIST_DONE` or `REFUSED` | bench `jtag`: `the poll from the second start's Update-DR reads 0x3ff1a, BIST_DONE 1, REFUSED 0`; `readout`: a refused TAP start must show `REFUSED` |
| C3, `spi_miso` valid time | output delay 0, so up to 10.81 ns from `clk` to the pin | output delay 1.14 ns (9.67 ns); the pad enable from a register of its own; both launching registers clocked 0.6 ns ahead of the mean, listed as clocked apart | `scripts/check_budgets.sh` (CI and own checks): release 2.0's constraints give `required 10.811 ns against clk, budget 9.667 ns` |
| C4, MBIST enable hop | case analysis made it a constant in `func` and `bist` | no case value; timed at one `clk` period in both modes | `scripts/check_budgets.sh`: release 2.0's constraints give `the MBIST enable hop to u_core.gen_bank[0].u_bank.slice_enable_reg is not timed for setup` |

The figures below come from the release build in a clean checkout and its
release run at `c951bef`, unless a row names another run.

| Target | Specification or plan | Release 2.0 | Release 2.1 | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks (record included) | release run |
| Bench runs on RTL | all pass | 17 of 17 | 17 of 17, run sum 32.6 s | release run (bench) |
| Event rate, core-side rate, single-bank rate | 50.0 / 1.0 / 2.0 | 50.00 / 1.00 / 2.00 | 50.00 / 1.00 / 2.00 | release run (bench) |
| Coverage, lines / branches | 90% / 90% | 99.1% / 95.9% | 99.1% / 96.0% | release run |
| Mutants caught, all / control | 85% / 70% | 100% / 100% | 100% / 100% | release run |
| Gate-level runs in sign-off | pass | 24 of 24 | 24 of 24 | release run (gatesim) |
| `spi_miso` from the `clk` edge to the pin, slow, 5 pF | at most 9.67 ns | 9.59 ns, held by no constraint | data 9.592 ns (+0.079 ns), enable 9.347 ns (+0.324 ns) | sign-off's extraction of the release build |
| MBIST enable hop into the banks | timed at the core clock | not timed in `func` or `bist` | timed in both at one `clk` period | budget check in the release run's own checks |
| Setup / hold, extracted, every mode and corner | at least 0 | +0.108 / +0.045 ns | +0.079 / +0.025 ns (setup on `spi_miso`; hold in func at the fast corner) | release run |
| Standard-cell area (`cell_area_um2`) | at most 550,000 um2 | 526,871 um2 | 526,140 um2 | release run (goals) |
| Power, BIST workload, typical (sign-off) | BIST the heavier | 126.0 mW | 126.2 mW (clock 7.2 mW) | release run |
| Routing, antennas, DRC (main rules and density), LVS | no marker, pass | 0, 0, 0, pass | 0, 0, 0, pass (25 of 25) | release run |
| Static IR drop at the BIST load | at most 1.6% | 1.02% | 1.02% (12.2 mV) | release run |
| Scan shift, four-state check, budget check, power comparison and workload power, finish check | pass | pass | pass: 0 gaps, 811 tie cells, 470 spares within 259 um; 16 chains; 24 budget items; BIST 120.69 mW against a workload bound of 29.87 mW; workload 15.568 mW without macros and pads (80.2% of 1.1's 19.410 mW); each self-test | release run's own checks |
| DRC, the kit's extra rules | no counted marker | 0 counted | 0 counted (914 Pad.fR inside the kit's pad cells noted, not counted), 5,629 s beside the own checks | `signoff/ezhou_hist_extra.toml` in the release run |

Not redone for 2.1 (release 2.0's stand, and none is a check of the
release): the hand-off views and their read-back, the pad map (the pads are
unchanged), the IR report at 1.25 times the BIST load, the timed gate-level
runs of `make gls`, the lane report, the clock-tree report and the cell-kind
and cause reports.

Open for 2.1:

- `EV_RESET` needs a running `ev_clk`; the interface (Resets) states this
  limit and what a stopped `ev_clk` does to the last sampled event. A stopped
  `ev_clk` is outside the rating. No bench case holds it.
- The ID and IDCODE stay 0x2E201001, so a host cannot tell release 2.1 from
  1.1 or 2.0 by reading them.
- The MBIST data register's fail bits (17:8 and 4) are not masked while a
  start is outstanding; the host rule reads them only with `BIST_DONE` at 1.
- The bench checks the drops around the end of `EV_RESET` within a range,
  since the interface gives no edge for it.
- The release build was made in steps in one checkout as the commits landed
  (runs/release_2_1.rst, section Layout); every stage's stamp matches the
  release commit's files, but no build from an empty folder at that commit
  was made.
- The items still open for 2.0 below (repair buffers not judged for
  removal, diodes kept in sets, bank 5's SRAM clock lead, the finishing
  stage's three passes, the die's incremental route for the large changes)
  hold for 2.1's flow as well; their 2.0 figures were not measured again.

## Release 2.0

Release 2.0 lays out every layer again with release 1.1's function, register
map, ID and IDCODE, pads, pad map, outline, macro placement, clocks and
modes. Its RTL is release 1.0's with release 1.1's patch folded in, plus one
change in the register block: an event, drop or update counted in the cycle in
which `RUN` rises now counts in the new frame, as the interface states. The
bench is release 1.1's, locked, and the flow recovers what release 1.1 spends
without function (runs/baseline_1_1.rst, runs/power_1_1.rst):

| Where | Release 1.1 | Release 2.0 flow |
|---|---|---|
| Tie cells | 5,153 (37,398 um2), one per constant pin, 177 of them in spare clusters | shared after global placement by at most 8 pins within 150 um (`flow/ties.tcl`) |
| Clock buffers | 1,217 `sg13g2_buf_16`, 55,203 um2 | sized to their loads, `buf_4` or `buf_8` within a 0.12 ns edge and 0.04 ns a stage (`flow/cts.tcl`) |
| Unloaded clock drivers | 151 dummy loads of the tree builder | the tree is built without dummy loads; early repeaters without a load are removed |
| Antenna diodes | 907, 805 of them placed on the global routes | placed on the global routes, then those that the detailed routes do not need are trimmed off without routing (526 of 696), and new ones go under their gate's Metal2 island: 215 in the release build, 0 nets over the rules (runs/release_2_0.rst) |
| Fill | 117 filler-space markers in release 1.0's fill, mended after the fact in 1.1 | fixed in the fill step (runs/fill_2_0.rst) |

The figures of the Release 2.0 column come from the release build (a clean
checkout of `2add613`, built from empty) and its release run unless a row
names another run; release 1.1's come from its release run and its baseline
records.

| Target | Specification or plan | Release 1.1 | Release 2.0 | Run |
|---|---|---|---|---|
| Bench runs on RTL, locked bench | all pass | 17 of 17 | 17 of 17 | release run (bench) |
| Event rate, core-side rate, single-bank rate | 50.0 / 1.0 / 2.0 | 50.00 / 1.00 / 2.00 | 50.00 / 1.00 / 2.00 | release run (bench) |
| Coverage, lines / branches | 90% / 90% | 99.1% / 95.9% | 99.1% / 95.9% | release run |
| Mutants caught, all / control | 85% / 70% | 100% / 100% | 100% / 100% | release run |
| Equivalence, structure, crossings, corners, parasitics, constraints | pass | pass | pass | release run |
| Gate-level runs in sign-off | pass | pass | 24 of 24 items | release run (gatesim) |
| Standard-cell area (`cell_area_um2`) | at most 550,000 um2 | 593,225 um2 | 526,871 um2 (-11.2%) | release run (goals) |
| Tie cells, spare clusters' included | at most 1,000 | 5,153 | 818 (141 spare), 593 of the 677 core ties at 8 pins | finish check in the release run; `make cell-kinds` |
| Clock-tree cells | sized to their loads | 1,217 `buf_16`, 55,203 um2 | 1,224 (235 `buf_4`, 941 `buf_8`, 48 `buf_16`), 27,784 um2 | `make cell-kinds` on the release build |
| Unloaded buffers and inverters | none, spares aside | 151 | 0 | finish check in the release run |
| Antenna diodes | only where a route needs one | 907 | 215 (149 needed alone, 66 kept in sets or with no cause alone) | `make cell-kinds`, `make diode-causes` |
| Workload power without macros and pads, typical | at most 85% of 1.1's (16.50 mW) | 19.410 mW (clock network 10.222 mW) | 15.383 mW, 79.3% (clock network 6.298 mW) | `make power-final` in the release run |
| Power, BIST workload, typical (sign-off) | BIST the heavier | 130.7 mW | 126.0 mW (clock 7.1 mW) | release run |
| Setup / hold, extracted, every mode and corner | at least 0 | +0.876 / +0.037 ns | +0.108 / +0.045 ns | release run |
| Slew, capacitance, fanout; clock skew at port registers | limits | 0 over; 39 of 39 | 0 over; 39 of 39 | release run (electrical, clocks) |
| Mean `clk` insertion, slow; register spread (early aside) | measured against 1.1 | 2.471 ns; 0.719 ns | 3.035 ns; 0.690 ns | `make clock-tree-report` |
| SRAM clock lead, slow | the tree stage's window, 1.00 to 1.15 ns ahead of the earliest driving register | 7 of 10 inside | 9 of 10 inside; bank 5 at 0.988 ns (hold into it +0.490 ns) | `make clock-tree-report` |
| Routing, antennas, DRC (main rules and density), LVS | no marker, pass | 0, 0, 0, pass | 0, 0, 0, pass (25 of 25) | release run |
| Static IR drop at the BIST load | at most 1.6% | 1.06% | 1.02% (12.3 mV) | release run |
| Static IR drop at 1.25 times the BIST load, supply pads only | at most 2% (24 mV) per rail | VDD 15.9 mV, VSS 14.3 mV | VDD 15.40 mV (1.28%), VSS 13.91 mV (1.16%) at 153.3 mW | `make ir-report`, runs/ir_report_2_0.rst |
| Utilization | 53% +/- 2 points | 52.6% | 52.0% | finish check |
| Spare cells | about 2%, every row point within 300 um | 590, 240 um | 470 in 47 clusters (1.82%), 259 um | finish check |
| Decap | every row gap of 4 sites or more | 0 gaps | 0 gaps | finish check |
| Scan shift through every chain; four-state reset check | pass | pass | pass, 16 chains of 87 to 328 flip-flops; pass | release run's own checks |
| DRC, the kit's extra rules | no counted marker | 0 counted | 0 counted (914 Pad.fR inside the kit's pad cells noted, not counted), 4,381 s | `signoff/ezhou_hist_extra.toml` in the release run |
| Timed gate-level BIST, JTAG and readout, slow and fast SDF | every sample matches | 8 of 8 | 8 of 8 runs match (2,793 s at 4 processes) | `make gls` on the release build, runs/gls.rst |
| Hand-off views read back | pass | 69 of 69 | 69 of 69 (self-test fails on every damaged view) | `make check-views` on the release build |
| Pad map | as release 1.0 | equal | equal: doc/pad_map.rst written again unchanged; self-test fails on both moved pads | `make pad-map` |
| From-empty build and sign-off | within 6 hours | - | 15,194 s: build 5,827 s, sign-off 3,057 s, own checks 1,933 s, extra rules 4,381 s | release build |

The layout at the top of this page is the release build's.

Still open for 2.0 (none of these fails a check of the release):

- Repair buffers are listed by cause (runs/release_2_0.rst, section Release
  2.0 against release 1.1) and none was removed. Every repair cell has a
  cause by its name, but `make fanout-causes` on the release database finds
  782 of the 3,193 fanout buffers whose driver would stay within the fanout
  limit of 8 if that one buffer alone were taken out; their slew, capacitance
  and timing without them were not judged, and none was taken out.
- 66 of the 215 diodes have no cause alone (their net passes with that one
  diode off); 25 of the 32 nets with several diodes break the rules with all
  of them off, so the diodes are kept as sets.
- The SRAM clock of bank 5 leads its earliest driving register by 0.988 ns,
  0.012 ns short of the tree stage's window (hold into it +0.490 ns slow,
  +0.125 ns fast).
- Setup slack is +0.108 ns where two earlier 2.0 builds from the same first
  detailed route read +0.437 ns; the worst path is the readout's lane
  selection across the die, which timing repair stops at its 0.05 ns margin.
- The finishing stage used all three of its repair passes in the release
  build; a design that needed a fourth would leave its last pins to
  sign-off.
- Timing repair changed 240 nets and the finishing stage's first pass 97,
  over the held rounds' limit of 50 whole nets, so both went to the die's
  own incremental detailed route, which routes the changed nets but may move
  other wires (routing one net so in an earlier build moved 176 others). Every other route of the
  release build (the routing stage's and antenna stage's rounds, the
  finishing stage's new nets and its second and third passes) ran in held
  rounds with every other wire unchanged. Held rounds for the two large
  changes were not tried at this size.
- The die's incremental global route in the finishing stage gives no guide to
  nets made before it starts; such nets are routed in held rounds instead.

## Release 1.1

Release 1.1 adds `STATUS.SATURATED` (bit 11, W1C), set when an update of
histogramming clamps a counter, and raises the ID and IDCODE to 0x2E201001
(version field 2). It is a metal-only ECO on release 1.0's spare cells. At its
release commit `0c63d36`, the frozen RTL and base scripts stay as they are,
`eco/rtl.patch`, `eco/tb.patch` and `eco/tests.patch` are applied to a copy
under `build/eco/src`, and `make eco` changes the finished base database in
`build/eco`. The head has folded the patches into `rtl/`, `tb/` and `tests/`,
and the ECO's scripts are no longer in it. Its sign-off
configuration, `signoff/ezhou_hist_eco.toml`, includes the same locked
limits, a `[frozen]` table (base layers, ports, pins, pin order, outline,
clock tree, TopMetal1 and TopMetal2 with their vias) and goals of no cell
added, removed, moved or resized.

The change takes 62 of the 590 spare cells in 19 clusters and reuses the base
netlist's limit compares, write enables, STATUS strobe, read select and RUN
rise. The router adds a branch to each base net that only gains a pin and
keeps the rest of its released wiring (52 of 65 such nets); the other touched
nets are routed whole on Metal2 and Metal3 in an emptied scratch copy with
every other wire held. Nine masks change, Metal1 to Metal5 and Via1 to Via4;
Via3 to Metal5 lose 44 shapes of eight rerouted base nets and gain none. The
redone fill of Metal1 to Metal5 leaves out the fill pairs under the kit's
filler space, which release 1.0's fill breaks in 117 places.

![Release 1.1 nets](runs/eco_1_1.png)

The picture shows the nets that release 1.1 routes (red) and the spare cells
it uses (black) on release 1.0's die.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench runs on the patched RTL | all pass | 17 of 17 items (12 runs, new `saturation` run) | release 1.1 |
| Event rate, core-side rate, single-bank rate | 50.0 / 1.0 / 2.0 | 50.00 / 1.00 / 2.00 | release 1.1, bench |
| Coverage, lines / branches | 90% / 90% | 99.1% / 95.9% | release 1.1 |
| Mutants caught, all / control | 85% / 70% | 100% / 100% | release 1.1 |
| Equivalence with the patched RTL's synthesis, structure, crossings, corners | pass | pass | release 1.1 |
| Frozen base: cells added, removed, moved, resized | 0 each | 0, 0, 0, 0; 176 nets rerouted | release 1.1, frozen |
| Masks changed | as few as possible, named | Metal1 to Metal5, Via1 to Via4 | `make eco`, runs/eco_1_1.rst |
| Setup, extracted, slow corner: func and bist / shift | at least 0 | +0.876 ns / +2.565 ns (release 1.0's paths) | release 1.1 |
| Hold, extracted, worst of every mode and corner | at least 0 | +0.037 ns (shift, fast); +0.058 ns (func, fast) | release 1.1 |
| Worst path through the new logic, setup slow / hold fast | at least 0 | +3.016 ns / +0.170 ns (into bank flags); flag hop +6.968 ns | `make eco-paths`, runs/eco_1_1.rst |
| Slew, capacitance and fanout | Liberty and SDC limits | 0 pins over at every corner | release 1.1 |
| Clock skew at port registers | 2% of the period or 0.3 ns of the mean | as release 1.0 (39 of 39 items) | release 1.1 |
| Antennas | none | 0 nets | release 1.1 |
| Detailed routing | no violation | 0 router violations, 2.42 m of wire, 213,544 vias | release 1.1 |
| DRC, the kit's main rules and density | no marker | 0 (main rules and density) | release 1.1 |
| LVS | pass | pass (25 of 25) | release 1.1 |
| Static IR drop at the BIST workload | at most 1.6% | 1.06% (12.7 mV) | release 1.1 |
| Static IR drop at 1.25 times the BIST load, supply pads only | at most 2% (24 mV) per rail | VDD 15.9 mV (1.32%), VSS 14.3 mV (1.19%) | `make eco-ir-report`, runs/ir_report_1_1.rst |
| Power, BIST workload, typical corner | BIST the heavier | 130.7 mW | release 1.1 |
| Spare cells | used ones counted, the rest within 300 um | 62 used, 528 free, every row point within 240 um | release 1.1, finish check |
| Scan shift through every chain | pass | pass, 16 chains (the 11 new registers are on no chain) | release 1.1, `scripts/scan_shift.sh` |
| Four-state reset check, patched RTL | no unknown control output | pass | release 1.1, `scripts/fourstate.sh` |
| Timed gate-level runs with the patched bench | every sample matches | 8 of 8 runs match at slow and fast | `make eco-gls`, runs/gls.rst |
| Hand-off views read back | pass | 69 of 69 items | `make eco-check-views`, runs/views.rst |
| Pad map | as release 1.0 | equal | `make eco-pad-map` |
| DRC, the kit's extra rules | no marker outside the kit's cells | 0 counted markers (914 Pad.fR inside the kit's pad cells noted, not counted), 5,184 s | extra-rules run on release 1.1's GDS, runs/eco_1_1.rst, section Extra DRC rules |

Open:

- Via3 to Metal5 change because eight base nets are routed whole (two lose a
  pin to the ID and IDCODE rewires, five found no clean anchor for a branch,
  one crosses a spare pin). A branch that reaches a wire rather than a pin, and
  a trimmed wire for a net that loses a pin, would keep them as released.
- The eleven new registers are plain spare flip-flops on no scan chain, so a
  scan test neither loads nor observes them.
- An antenna violation on a routed ECO net would stop `make eco`, since its
  mending by a jump to a higher layer is not written (none occurred).

## Building

The project needs these installed tools: Yosys (with `read_slang`), OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, Perl, GNU make, the
IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is
the project's sign-off. `make model` also needs Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make ci` | The test command (`scripts/ci.sh`): sign-off's function checks on the RTL (lock, bench, coverage, mutants), the flow through global placement with the floorplan check and its self-test, sign-off's early check on the placed database, the scan shift simulation, the timing budget check with its self-test, the four-state reset check and the TopMetal2 deck's self-test |
| `make place` | Synthesis, floorplan, power grid, scan replacement, global placement, scan stitching and shared tie cells |
| `make cts`, `make route` | Clock tree with the spare cells, buffers sized to their loads, and repair at one corner and mode a session; routing with repair on the global routes |
| `make timing-eco`, `make route-eco`, `make finish` | Repair on the extracted routes, the antenna ECO, and the finishing passes (drivers still over a limit on the extraction, diodes), fill, seal ring and GDS |
| `make signoff` | Every stage from a clean checkout to GDS, the full sign-off run, then the project's own checks with their self-tests beside the kit's extra DRC rules in a run of their own (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make power-final` | The workload's power on the final netlist with sign-off's typical parasitics, against release 1.1's baseline |
| `make cell-kinds`, `make clock-tree-report`, `make diode-causes`, `make fanout-causes` | Standard cells by kind, the clock tree's insertion, skew and leads at one corner, and the diodes and fanout buffers whose cause holds each alone |
| `make views`, `make check-views` | Hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, one SDC per mode) and their read-back check |
| `make pad-map`, `make ir-report`, `make gls` | The pad map, the IR report at 1.25 times the BIST load, and timed gate-level runs of BIST, JTAG and readout (outside CI) |
| `make model` | The bank-loop model check (outside CI) |
| `make lane-report` | Placement of each bank's lane selection against its capture registers |
| `make period-report` | A finished database timed at another core period (`PERIOD_NS`, default 10.0) on copies of it, of sign-off's parasitics and of the constraints: failing endpoints by path class, worst paths with routed lengths, SRAM read paths, ports and clock leads |
| `make base-reference` | Checksums of the finished design's DEF, netlist and time-stamp-free GDS |

`build/` holds every result and may be a link to a cache folder. Every stage
reruns only when the content of its inputs changes, or when it was built at
another thread count than the one the Makefile pins for it, so one `make
signoff` rebuilds every result from the committed files. Releases 1.0 and 1.1
are built from their own commits (section Building the releases).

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
| `mk/` | Make targets of the hand-off views, pad map, IR report, gate-level runs, lane report, power, cell kinds, fill and TopMetal2 deck self-tests and reference checksums |
| `rules/` | The own KLayout deck that sign-off's drc check runs: the kit's recommended TopMetal2 space beside a wide line (TM2.bR) as its rule table states it |
| `signoff/` | Sign-off configurations (main run and the extra DRC rules), their shared settings and the locked limits; the open-item list is `tb/pending` beside the locked bench |
| `doc/` | Specification, interface, design review, integration notes, pad map |
| `runs/` | Run table, run records, layout pictures, report excerpts |
