# Dogwhelk-SGT

Dogwhelk-SGT is the temporal segment tracker of an 8K frame-rate-conversion SoC. It labels every
4x4 block of the motion estimator's vector field with one of 256 segments at one block per cycle,
fits a six-parameter affine model to each segment between passes, and splits and merges segments
on their residual statistics. The block is one flat level, `sgt` (top `sgt_top`), with eight
candidate lanes, 18 fakeram SRAMs and 98,760 synthesized cells, on ASAP7 at 1.10 GHz (SS, 0.63 V,
100 C). The frozen design was taken through the kit's late release as an ECO on its routed database.

![Routed sgt_top after the late-kit ECO](doc/figures/routed_eco.png)

The ECO layout of `make eco` at commit `8922a62` on the frozen layout of route run 11, drawn from its DEF
with the cells and the M2 to M4 wiring; the M5 to M9 layers and the supply nets are left out so that the
macro row along the south edge and the logic columns between the macros can be read.

## Status

Both configurations are signed off on the current design, and no release has been made from it. The refit
now fits each segment's affine model on exactly centred sums, and START is taken by an acknowledge that a
core reset leaves alone; both changes were laid out again from synthesis. The frozen design gave SIGNOFF
PASS in sign-off run 8 on the layout of route run 11 (RTL of commits `9ad9b1a` and `2ca009e`, flow of
commit `8922a62`, `runs/signoff-8.rst`). The late-kit ECO of commit `8922a62` on that layout gave SIGNOFF
PASS in ECO sign-off run 6 (`runs/eco-4.rst`). `make signoff` from a clean checkout and `signoff run
--release` were not run on these layouts, so release 1.2 below, made on the design before these changes,
is the last release.

All 18 SRAM clock leads lie in the plan's window of 60 to 100 ps in both layouts (64.0 to 90.2 ps frozen,
64.4 to 97.3 ps ECO). The ECO replaces every banned instance of the frozen layout, keeps the outline,
macros, pins and pin order, and closes setup at SS with +14.1 ps. The ECO check, the ECO's route check, its
equivalence proof and the pin check passed on the same database, and the hand-off views are built from it.
The pin plan of the new netlist puts the `lf` pins on the south edge 0.768 um further east than release
1.2 did.

What is open or weak, with the best figure of each (all in `signoff/pending`):

- The moved share is 3.98% (2,131 of 53,608) by the ECO check's first reading, in which a frozen cell
  that a repair resized counts as replaced. Counted as unreplaced, the 10,294 such cells take the share
  to 10.15% (6,488 of 63,902), over the limit, so the ECO meets the movement limit by the first reading
  only (`eco-moved-share`). Four earlier trials of holding every unbanned cell in place did not close
  (`runs/eco-3.rst`, `doc/eco.rst`, section 8) and were not repeated on this layout.
- The hand-off timing model at SS states the setup of `lmi_valid` 12.9 ps below the full design, so the
  model check fails on two arcs; its cause was not found (`check-model`, `doc/handoff.rst`, section 5.1).
- The outline stays as fixed at RTL freeze, and the exact refit's wider sequencer fills it to 63.4% at the
  start against the plan's 62% (`floorplan-utilization`). The layouts closed at 68% placed utilization.
- The sign-off's DRC runs on 156 of the 780 windows of the die, and the whole die has not been checked.
  The RTL comparison rests 1,816 of 69,898 compare points on random cycles rather than a proof.
- Two mutants survive within the bars (18 and 100, the sequencer's clock gate held open): no port shows
  them, and `runs/mutants-2.rst` gives the written argument.
- The SRAMs have typical-only timing and power views, so their paths, the power and the IR drop are
  estimates, and the block's timing models carry the same caveat.
- The landing checks take 50 minutes, over the aim of 30, because the first pass of the route stage's
  search of the SRAM clock taps takes 27 of the 36 minutes of the flow through detailed routing on this
  placement (`runs/ci-1.rst`, trials 15 and 16).

The ECO's scripts all run, unchanged, at commit `8922a62` on the new layout; none of them is left out of
the build.

## Release 1.2

Release 1.2 is commit `deddcbd`, before the exact refit and the START acknowledge. From a clean checkout of it, with an empty build folder and home,
`make signoff` rebuilt both layouts to GDS, ran the sign-off command on both and the project's own
checks, and built the hand-off views, in 2 h 37 min (`runs/release-3.rst`). Both layouts and the
committed views came out byte for byte as signed off in sign-off run 7 and ECO sign-off run 5.
`signoff run --release` ran on both configurations in a checkout of the same commit, on the same layouts.
The four verdicts were:

| Run | Verdict |
|---|---|
| `make signoff`, frozen design | `SIGNOFF PASS sgt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults` |
| `make signoff`, ECO | `SIGNOFF PASS sgt_eco: 30 passed; not applicable: lock, antenna, levels, faults` |
| `signoff run --release`, frozen design | `SIGNOFF PASS sgt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` |
| `signoff run --release`, ECO | `SIGNOFF PASS sgt_eco: 31 passed; not applicable: antenna, levels, faults` |

The release bars added the `record` check, which held each run's main figures to `runs/signoff.csv`, and
found nothing to fix. The ECO's moved share by the unbanned reading stays open, as above.

## Release 1.1

Release 1.1 is commit `a3a2cc2`. From a clean checkout of it, with an empty build folder and home,
`make signoff` rebuilt both layouts to GDS, ran the sign-off command on both and the project's own
checks, and built the hand-off views, in 2 h 21 min (`runs/release-2.rst`). Its two verdicts were:

    SIGNOFF PASS sgt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sgt_eco: 30 passed; not applicable: lock, antenna, levels, faults

It reproduced the figures of sign-off run 6 and ECO sign-off run 4 and rebuilt the committed views byte
for byte. `signoff run --release` was not run at that release.

## Release 1.0

Release 1.0 is commit `410fa3d`. From a clean checkout of it, `make signoff` rebuilt both layouts to GDS,
ran the sign-off command on both and the project's own checks, and built the hand-off views, in
2 h 39 min (`runs/release-1.rst`). It gave SIGNOFF PASS on the frozen design and SIGNOFF OPEN on the ECO
of that time, whose setup at SS missed by 92.2 ps (ECO sign-off run 2, `runs/eco-1.rst`).

## Targets

The table gives each target of the specification against the measured result, for the frozen design
(sign-off run 8, layout of commit `8922a62`) and for the ECO (ECO sign-off run 6, layout of commit
`8922a62`). Timing, power and IR drop rest on the typical-only SRAM views with 10% derates and are
estimates on the SRAM paths.

| Target | Specification | Frozen design: sign-off run 8 | ECO: ECO sign-off run 6 | Source |
|---|---|---|---|---|
| Throughput, eight lanes | >= 990 blocks per 1000 cycles | 992.6 (two full-map passes of 96 x 1080 blocks); 996.1 derived for an 8K field | same RTL | bench `test=workload` in both sign-off runs, `runs/throughput-1.rst` |
| 8K at 120 Hz | 90% load | 91.1% with the run's refits, 95.2% with 255 live labels | same RTL | specification, section 6.4, from the same run |
| Refit time | every refit within 150,000 cycles | 118,838 cycles at most (255 live labels with slopes) | same RTL | specification, section 6.3; sequencer bench |
| Core clock, setup | 1.10 GHz, no negative slack | func +17.0 ps SS, +168.4 TT, +235.7 FF; shift +663.6 SS; TNS 0 | func +14.1 ps SS, +165.8 TT, +222.6 FF; shift +649.9 SS; TNS 0 | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| Hold at SS, TT and FF | no negative slack | +28.7, +19.3, +4.7 ps (func and shift) | +28.1, +17.0, +2.1 ps | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| Port budgets and port skew | 330, 450 ps and 4.0 ns; 45 ps | met; port skew 18.6 ps at SS | met; port skew 34.6 ps at SS | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| Slew, capacitance | Liberty limits | 0 pins over; worst slew 0.300 ns against 0.32 | 0 pins over; worst slew 0.304 ns | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| SLVT share | <= 25% of cells | 12.0% of 115,874 logic cells | 18.0% of 125,944 logic cells | floorplan check on each final DEF |
| Outline, macros, pins | 6:1 at 62%; kept by the ECO | 6.0:1; 63.4% at the start (open, see above), 68% after repair | kept; pins and order kept | ECO sign-off run 6 `frozen` and the ECO check, `runs/eco-4.rst` |
| Banned cells | none in the ECO | 51,239 instances of 119 cells | 0 | ECO check, `runs/eco-4.rst` |
| Moved instances | <= 5% of those not replaced | - | 3.98% (2,131 of 53,608) with resized frozen cells counted as replaced; 10.15% (6,488 of 63,902) with them counted as unreplaced, open | ECO check, `runs/eco-4.rst` |
| Routing layers | signals M1 to M7, M8 and M9 power | met | met | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| Router DRC | none | 0 | 0 | route checks and both sign-off runs, `runs/route-8.rst`, `runs/eco-4.rst` |
| DRC, LVS | kit's deck, no new class | pass, pass (DRC on 156 of 780 windows) | pass, pass (DRC on 156 of 780 windows) | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| Static IR drop | <= 3% per rail | 1.84% (VDD), 1.35% (VSS) | 1.95% (VDD), 1.50% (VSS) | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| Equivalence, final netlist and RTL | proved | proved | proved | both sign-off runs (`rtl`, `equiv`); `make equivalence` and `make eco-equivalence` at `8922a62` |
| SRAM clock lead | 60 to 100 ps | 18 of 18 (64.0 to 90.2 ps) | 18 of 18 (64.4 to 97.3 ps) | route checks of route run 11 and of the ECO, `runs/route-8.rst`, `runs/eco-4.rst` |
| Testbench, coverage | all runs pass, 90% | 12 of 12; 99.5% lines, 99.1% branches | 12 of 12; 99.5% lines, 99.1% branches | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20; 29 of 30 and 19 of 20 on the testbench of `5619b28` | 29 of 30 and 19 of 20 | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| Cells | about 78,000 (estimate) | 98,760 synthesized; 115,874 cells placed | same netlist; 125,944 logic cells placed | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| Power at the workload | not bounded | 141.7 mW at TT | 145.2 mW at TT | `runs/signoff-8.rst`, `runs/eco-4.rst` |
| CI run time | about 30 minutes | 50 minutes (trial 16 at `e359cd6`), over the aim; 36 of them in the flow through detailed routing | not in CI | `runs/ci-1.rst` |

The synthesized count lies 27% over the plan's estimate of 78,000 cells at eight lanes. Four lanes
would come nearer the estimate but halve the throughput below what 8K at 120 Hz needs, so the planned
size is taken as the eight-lane design; the locked ceiling is 156,000.

## Hand-off views

`make handoff` builds the views of the ECO database into `build/handoff/`, and `make views` copies the
abstract, the timing models and the pin order file into `views/`, which the ECO's sign-off
configuration holds to the rebuilt ones. `doc/handoff.rst` describes them and `doc/integration.rst`
gives the notes for chip integration. The views below are built from the signed-off ECO database of
commit `8922a62`.

| View | File | Committed |
|---|---|---|
| GDS, merged as sign-off reads it | `sgt_top.gds` | no |
| Verilog netlist, and one with fill, taps and decap for LVS | `sgt_top.v`, `sgt_top_physical.v` | no |
| LEF abstract, M9 straps as supply pins | `sgt_top.lef` | `views/` |
| Liberty timing models at SS, TT and FF | `sgt_top_SS.lib`, `sgt_top_TT.lib`, `sgt_top_FF.lib` | `views/` |
| SPEF on the late-kit extraction rules | `sgt_top_SS.spef`, `_TT`, `_FF` | no |
| SDC of each mode | `sgt_func.sdc`, `sgt_shift.sdc` | no |
| Pin order: edge, order, layer and place of every port | `sgt_top.pins` | `views/` |

`make check-pins` holds the layout and the abstract to the pin order file, and passed on the ECO of
`8922a62`. `make check-model` compares the models at SS and FF with the full design on the same parasitics,
within a margin of 4 ps. It fails there on the two setup arcs of `lmi_valid` at SS, which the model states
12.9 and 8.7 ps below the design (every other arc within 3.1 ps), so a top that reads the SS model must
allow 13 ps more setup at `lmi_valid` (`runs/eco-4.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model (Python) |
| `tests/` | generated test cases and their generator, unit benches, checks of the flow |
| `constraints/` | SDC by mode: `sgt_func.sdc`, `sgt_shift.sdc` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, fill, GDS, late-kit, ECO and hand-off scripts |
| `tools/` | the make includes and scripts that name the tools, with their versions |
| `signoff/` | sign-off configurations of the frozen design and the ECO, the specification's limits and the pending list |
| `views/` | committed hand-off views of the ECO database |
| `doc/` | specification, interface, floorplan, model, test plan, design review, ECO, hand-off and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The tools are listed in `tools/README.rst`: synthesis, the router, the simulator and the
equivalence checker, OpenROAD and KLayout for pictures and the GDS merge, and the installed
`signoff` command, which is the project's sign-off. Verilator and Python 3 are needed as well.

    make gds               # the frozen design from RTL to the merged GDS in build/sgt
    make late-kit          # the late release's banned cells and wire values, derived from the kit
    make eco               # the late-kit ECO on the frozen routed database, in build/eco
    make handoff           # the hand-off views of the ECO database, in build/handoff
    make signoff           # both databases, both sign-off runs, the project's own checks and the views
    make cases             # regenerate tests/cases from the reference model
    make ci                # the landing checks (the test command)

`make ci` runs the model's own checks, `signoff run signoff/sgt.toml --only lock,design,bench,coverage`,
the mutant check, a four-state run in which no control output may be unknown after reset, the flow
through placement with the floorplan check and the early sign-off of the placed DEF, the flow through
detailed routing with its route check, the equivalence proof of the last netlist, a scan flush through
all 16 chains and the late-kit set-up's fault case, each project check with its fault case. It ends
with a line of the form `N passed, N failed`. The ECO stage takes about 30 minutes and would take the
landing checks past an hour, so it is kept out of them and runs in `make signoff`. `make signoff`
runs outside the landing checks and, by the times of its steps on the current design, takes about four hours: the frozen flow to GDS and `signoff run
signoff/sgt.toml` with the floorplan, route, equivalence, scan and four-state checks, then the ECO, the
hand-off views, `signoff run signoff/sgt_eco.toml`, the ECO check, the ECO's route check, its
equivalence proof and the pin and model checks.
