# Dogwhelk-SGT

Dogwhelk-SGT is the temporal segment tracker of an 8K frame-rate-conversion SoC. It labels every
4x4 block of the motion estimator's vector field with one of 256 segments at one block per cycle,
fits a six-parameter affine model to each segment between passes, and splits and merges segments
on their residual statistics. The block is one flat level, `sgt` (top `sgt_top`), with eight
candidate lanes, 18 fakeram SRAMs and about 92,000 synthesized cells, on ASAP7 at 1.10 GHz (SS,
0.63 V, 100 C).

![Routed sgt_top](doc/figures/routed.png)

The routed layout of route run 4 (flow at commit `6f0eb38`), with the macro row along the south edge.

## Status

The RTL is frozen at commit `60c1853`. The outline was derived from its synthesis at 62% starting
utilization and 6:1 and is fixed from then on: core 644.76 x 107.46 um (69,286 um2), die 649.08 x
111.78 um (72,554 um2), with the derivation in `doc/floorplan.rst`. Any later RTL change names in its
commit the report, review finding or failing test that calls for it.

The frozen design is signed off. The whole run of the sign-off command on the routed GDS of the flow at
commit `6f0eb38` ended SIGNOFF PASS, with 28 checks passed and none failed (`runs/signoff-4.rst`). The
project's own checks pass on the same layout: floorplan and scan targets, the route check, the
equivalence proof of the final netlist and the scan flush of all 16 chains (`runs/ci-1.rst`, trial 3).
Every SRAM clock pin leads the registers that drive it by 65 to 89 ps, inside the plan's window of 60 to
100 ps, and `signoff/pending` lists nothing.

What is open: the late-kit ECO has not been started. The sign-off's DRC ran on 156 of the 780 windows of
the die, and its RTL comparison rests 1,709 of 67,069 compare points on random cycles rather than a
proof. Five mutants survive within the bars (`runs/mutants-1.rst`); for one of them, the projector's
`ram_we[0]` stuck at 1, the sign-off's netlist of the mutant passes while the same fault in the RTL
fails three cases, and that difference is not explained.

The table gives each target of the specification against the measured result. Unless a row says
otherwise, the figures come from sign-off run 4, made on the layout of the flow at commit `6f0eb38`
with the RTL of commit `60c1853`. Timing rests on the typical-only SRAM views with 10% derates, so its
SRAM paths, the power and the IR drop are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, eight lanes | >= 990 blocks per 1000 cycles | 996 | testbench `test=workload` in sign-off run 4 |
| Core clock, setup | 1.10 GHz, no negative slack | func +30.2 ps SS, +176.7 TT, +230.0 FF; shift +659.6 ps SS; TNS 0 | sign-off run 4 |
| Hold at SS, TT and FF | no negative slack | func and shift +24.7 ps SS, +15.8 TT, +9.5 FF | sign-off run 4 |
| Port budgets and port skew | 330, 450 ps and 4.0 ns; 45 ps | met; port skew 22.8 ps at SS | sign-off run 4 |
| Slew, capacitance | Liberty limits | 0 pins over; worst slew 0.275 ns against 0.32 | sign-off run 4 |
| SLVT share | <= 25% of cells | 8.0% of 103,429 logic cells | floorplan check on the final DEF, `runs/route-4.rst` |
| Outline | 6:1 at 62% starting utilization | 6.0:1 at 62.3%; 67.4% after repair | sign-off run 4 |
| Pin sides, macros, chains | as planned | met | floorplan check, `runs/route-4.rst`, `runs/scan-2.rst` |
| Routing layers | signals M1 to M7, M8 and M9 power | met; 0 global-route overflow | sign-off run 4, `runs/route-4.rst` |
| Router DRC | none | 0 in the router and in sign-off | `runs/route-4.rst`, sign-off run 4 |
| DRC, LVS | kit's deck, no new class | pass, pass | sign-off run 4 |
| Static IR drop | <= 3% per rail | 1.67% (VDD), 1.10% (VSS) | sign-off run 4 |
| Equivalence, final netlist and RTL | proved | proved (sign-off `rtl` and `equiv`; the project's two-job proof) | sign-off run 4, `runs/ci-1.rst` |
| SRAM clock lead | 60 to 100 ps | 18 of 18, 65.0 to 88.5 ps | `runs/route-4.rst` |
| Testbench, coverage | all runs pass, 90% | 12 of 12; 99.5% lines, 99.1% branches | sign-off run 4 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20 | sign-off run 4 |
| Cells | about 78,000 (estimate) | 92,469 synthesized, 103,429 placed | sign-off run 4 |
| Power at the workload | not bounded | 140.6 mW, 97.8 mW of it in the SRAMs | sign-off run 4 |
| CI run time | about 30 minutes | 19 to 22 minutes | `runs/ci-1.rst`, trials 2 to 4 at `e9384ab`, `6f0eb38` and `4fbe50a` |

The synthesized count lies 19% over the plan's estimate of 78,000 cells at eight lanes. Four lanes
would come nearer the estimate but halve the throughput below what 8K at 120 Hz needs, so the
planned size is taken as about 92,000 cells; the locked ceiling is 156,000.

A pass that starts with a full label map holds its first block while the projector builds its lead
of 15 grid rows. The throughput figure is measured on a first pass, whose map is empty, and does not
include that wait.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model (Python) |
| `tests/` | generated test cases and their generator, unit benches, checks of the flow |
| `constraints/` | SDC by mode: `sgt_func.sdc`, `sgt_shift.sdc` |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, fill and GDS scripts |
| `tools/` | the make include and scripts that name the tools, with their versions |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, floorplan, model, test plan and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The tools are listed in `tools/README.rst`: synthesis, the router, the simulator and the
equivalence checker, OpenROAD and KLayout for pictures and the GDS merge, and the installed
`signoff` command, which is the project's sign-off. Verilator and Python 3 are needed as well.

    make place             # synthesis, floorplan and placement into build/sgt
    make gds               # clock tree, routing, fill and the merged GDS
    make signoff           # GDS, the whole sign-off run and the project's own checks
    make cases             # regenerate tests/cases from the reference model
    make ci                # the landing checks (the test command)

`make ci` runs the model's own checks, `signoff run signoff/sgt.toml --only lock,design,bench,coverage`,
the mutant check, a four-state run in which no control output may be unknown after reset, the flow
through placement with the floorplan check and the early sign-off of the placed DEF, the flow through
detailed routing with its route check, the equivalence proof of the last netlist and a scan flush
through all 16 chains, each project check with its fault case. It ends with a line of the form `N passed, N failed`.
`make signoff` runs outside the landing checks and takes about two hours: the flow to GDS, `signoff run
signoff/sgt.toml` with all its checks, then the floorplan and route checks, the equivalence proof, the
scan flush and the four-state run.
