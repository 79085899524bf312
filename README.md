# Dogwhelk-SGT

Dogwhelk-SGT is the temporal segment tracker of an 8K frame-rate-conversion SoC. It labels every
4x4 block of the motion estimator's vector field with one of 256 segments at one block per cycle,
fits a six-parameter affine model to each segment between passes, and splits and merges segments
on their residual statistics. The block is one flat level, `sgt` (top `sgt_top`), with eight
candidate lanes, 18 fakeram SRAMs and about 96,000 synthesized cells, on ASAP7 at 1.10 GHz (SS,
0.63 V, 100 C).

![Routed sgt_top](doc/figures/routed.png)

## Status

The RTL is frozen at commit `60c1853`. The outline was derived from its synthesis at 62% starting
utilization and 6:1 and is fixed from then on: core 644.76 x 107.46 um (69,286 um2), die 649.08 x
111.78 um (72,554 um2), with the derivation in `doc/floorplan.rst`. Any later RTL change names in its
commit the report, review finding or failing test that calls for it.

The design is not signed off. The first whole run of the sign-off command on the routed GDS ended
SIGNOFF FAIL with 25 checks passed and four failed: static IR drop, the register-by-register
comparison of the final netlist with the RTL, one electrical item that has since been mended, and
the record of figures, which needs a passing whole run. Each open item stands in `signoff/pending`
with its figure and cause. The late-kit ECO has not been started.

The table gives each target of the specification against the measured result. Unless a row says
otherwise, the figures come from sign-off run 1 (`runs/signoff-1.rst`), made on the layout of the
flow at commit `f36cf2f` with the RTL of commit `5d19e46`. Timing rests on the typical-only SRAM
views with 10% derates, so its SRAM paths are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, eight lanes | >= 990 blocks per 1000 cycles | 996 | testbench `test=workload` in sign-off run 1 |
| Core clock, setup at SS | 1.10 GHz, no negative slack | +30.6 ps (func), +650 ps (shift) | sign-off run 1 |
| Hold at SS and FF | no negative slack | +9.6 ps at FF, +18.5 ps at SS | sign-off run 1 |
| Port budgets and port skew | 330, 450 ps and 4.0 ns; 30 ps | met; port skew 23.5 ps | sign-off run 1 |
| SLVT share | <= 25% of cells | 11.4% | routed design, `runs/route-1.rst` |
| Outline | 6:1 at 62% starting utilization | core 648.0 x 108.0 um, 67.1% after repair | sign-off run 1 |
| Routing layers | signals M1 to M7, M8 and M9 power | met; 0 overflow | `runs/route-1.rst` |
| Router DRC | none | 0 in sign-off; 6 at macro abutments by the router (listed) | `runs/route-1.rst` |
| DRC, LVS | kit's deck, no new class | pass, pass | sign-off run 1 |
| Static IR drop | <= 3% per rail | 6.14% (VSS), 5.46% (VDD): open | sign-off run 1 |
| Equivalence, final netlist and RTL | proved | proved in two steps through the synthesized netlist; sign-off's `rtl` check open | `runs/equivalence-1.rst`, sign-off run 1 |
| Testbench, coverage | all runs pass, 90% | 12 of 12; 99.5% lines, 99.1% branches | sign-off run 1 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 16 of 20 | sign-off run 1 |
| Cells | about 78,000 (estimate) | 95,930 synthesized, 107,938 placed | sign-off run 1 |
| Power at the workload | not bounded | 141.3 mW, 97.8 mW of it in the SRAMs | sign-off run 1 |

The synthesized count lies 23% over the plan's estimate of 78,000 cells at eight lanes. Four lanes
would come nearer the estimate but halve the throughput below what 8K at 120 Hz needs, so the
planned size is taken as about 96,000 cells; the locked ceiling is 156,000.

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
    make final             # clock tree, routing, fill and GDS
    make cases             # regenerate tests/cases from the reference model
    make ci                # the landing checks (the test command)

`make ci` runs the model's own checks, `signoff run signoff/sgt.toml --only lock,design,bench,coverage`,
the mutant check, a four-state run in which no control output may be unknown after reset, the flow
through placement with the floorplan check and the early sign-off of the placed DEF, the flow through
detailed routing with its route check, the equivalence proof of the last netlist and a scan flush
through all 16 chains, each project check with its fault case. It ends with a line of the form `N passed, N failed`.
