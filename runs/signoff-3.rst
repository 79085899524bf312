.. ---------------------------------------------------------------
.. signoff-3.rst  whole sign-off run on the route run 3 layout
.. ---------------------------------------------------------------

==============================================
Sign-off run 3, frozen RTL, route run 3 layout
==============================================

1 Run
=====

The whole sign-off ran on the layout of route run 3: the RTL of commit ``60c1853``, the flow scripts of
commit ``9bac3c0``, the synthesized netlist, the final DEF and the merged GDS. The command was
``signoff run signoff/sgt.toml -j 4 --record``, and it took 97 minutes, of which the DRC windows took the
last 22. The verdict line was:

.. code-block:: text

   SIGNOFF PASS sgt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Route run 4 then brought the last two SRAM clock leads into their window, and sign-off run 4 on that
layout is the sign-off of the frozen design. The project's own checks on the same layout passed as well:
the floorplan check, the route check, the equivalence proof of the final netlist and the scan flush of all
16 chains (CI trial 2 in ``ci-1.rst``, which rebuilt the same layout from a clean checkout with equal
flow figures).

2 Timing
========

The table gives the worst slack of each mode at each corner, with parasitics extracted from the final
layout and the command's 5% derates.

.. table:: Worst slack by mode and corner

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ps)   Hold (ps)
   ======  ======  ===========  ==========
   func    SS      +33.1        +24.7
   func    TT      +176.7       +15.8
   func    FF      +230.6       +8.8
   shift   SS      +659.6       +24.7
   shift   TT      +740.6       +15.8
   shift   FF      +785.7       +8.8
   ======  ======  ===========  ==========

Total negative slack is 0 in every mode and corner. The worst setup path at SS runs from the ``lf_ready``
input to ``u_field_out.lf_count[4]``, within its 330 ps budget, and the worst hold path at FF ends at a
data pin of the moment macro ``u_pair0_hi``:

.. code-block:: text

   setup/func/SS | pass | 0.033081 ns (at least 0), lf_ready to u_field_out.lf_count[4]$_SDFF_PP0_/D
   hold/func/FF  | pass | 0.008788 ns (at least 0), u_moments.sum_s19[0][266]$_DFF_P_/QN to u_moments.u_pair0_hi.u_macro/wd_in[10]
   port_skew/func/SS/clk | pass | 0.022804 ns (at most 0.04545), u_field_in.write_slot$_SDFF_PP0_/CLK at 0.273, mean 0.2958

The ``clk`` tree has 296 ps of mean insertion at SS and 48 ps of skew, with 36 ps of slew at the registers
at TT. Paths through the SRAMs rest on their typical-only views with 10% derates and are estimates.

3 Other figures
===============

The main figures of the other checks are listed below.

.. table:: Figures of sign-off run 3

   ===============================  ===============================================================
   Figure                           Value
   ===============================  ===============================================================
   Die, core                        649.08 x 111.78 um (72,554 um2), 644.76 x 107.46 um (69,286 um2)
   Cells                            92,469 synthesized, 103,429 placed logic cells, 21,521 registers
   Utilization                      67.4%, cells, taps and macros over the core
   Slew at SS                       0 pins over 0.32 ns, worst 0.2746 ns (``rebuffer19383/A``)
   Capacitance                      0 pins over, worst 13.95 fF against 23.04
   Routing                          0 opens of 111,271 nets, 0 shorts, 0 rule violations, none above M7
   DRC                              0 markers in 156 of 780 windows; 111,302 stock markers in 16 rules
   LVS                              pass, metal and vias traced to the cells' pins
   IR drop                          1.67% on VDD (11.7 mV), 1.10% on VSS (7.7 mV), at 120 feed points
   Power at the workload            140.6 mW at TT, 97.8 mW of it in the SRAMs
   Throughput                       996 blocks per 1000 cycles at eight lanes
   Coverage                         99.5% of lines, 99.1% of branches
   Mutants                          29 of 30 (all modules), 16 of 20 (control logic)
   Gate-level simulation            12 runs on each netlist, from three random starts and all ones
   ===============================  ===============================================================

The worst drop lies at the clock buffer ``clkbuf_6_15__f_clk`` at (611.4, 61.8) um, near the east end, with
the supplies fed at two rows of every M9 strap. Against sign-off run 1 (6.14% with one feed point in the
middle of each of 30 straps) the grid has twice the M8 and M9 straps and the feed rows of ``grid-1.rst``.

4 Changes since sign-off run 2
==============================

Sign-off run 2 failed its slew check on the ``scan_en`` buffer tree; route run 3 repairs slews with
``scan_en`` free and again on extracted wires. The ``rtl`` check, which failed in sign-off run 1 on
registers named apart by synthesis, passes here: 1,709 of its 67,069 compare points rest on 20,000 random
cycles rather than a proof, which the command notes and passes.

5 Not run or not judged
=======================

Antenna was not applicable, since the kit has no antenna rules, and neither were frozen, rebuilt, levels,
faults or the comparison of the record, which this run wrote. DRC ran on 156 of the 780 windows of the die.
The SRAMs are black boxes in DRC and LVS, the kit has no LVS deck, and the SRAMs' timing views and power
are typical only, so their paths, the power and the IR drop are estimates. The five mutant survivors are
those answered in ``mutants-1.rst``: the sequencer's clock-gate test enable and ``datapath_on`` keep a gate
open and change no output, the reset value of ``sweep_we`` is written over by the sweep, ``same_word`` stuck
at 0 slows only the projector's lead, and ``ram_we[0]`` of the projector stuck at 1 survives in the
command's netlist of the mutant although a copy applied to the RTL fails three cases; that difference is
still not explained.
