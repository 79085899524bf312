.. ---------------------------------------------------------------
.. signoff-7.rst  whole sign-off run on the route run 7 layout
.. ---------------------------------------------------------------

==================================================
Sign-off run 7, SRAM taps on routed wires
==================================================

1 Run
=====

The whole sign-off ran on the layout of route run 7: the RTL of commit ``3db5408`` and the flow of commit
``2af365e``, whose route stage takes the SRAM clock taps again on the extracted wires
(``runs/route-7.rst``). The command was ``signoff run signoff/sgt.toml -j 4 --record`` and took about 61
minutes. The verdict line was:

.. code-block:: text

   SIGNOFF PASS sgt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout was built before the tap search took its last change, which keeps the left edge of a tap that
a swap of size would otherwise move. That happens only to a tap flipped in x, and every tap of this layout
stands in N or FS: ``make gds`` at ``2af365e`` in a separate checkout gave the same route and final DEF
byte for byte.

2 Timing
========

The table gives the worst slack of each mode at each corner, with parasitics extracted from the final
layout and the command's 5% derates. Total negative slack is 0 everywhere.

.. table:: Worst slack by mode and corner

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ps)   Hold (ps)
   ======  ======  ===========  ==========
   func    SS      +12.4        +19.8
   func    TT      +196.1       +15.0
   func    FF      +243.9       +2.9
   shift   SS      +649.8       +19.8
   shift   TT      +734.2       +15.0
   shift   FF      +781.6       +2.9
   ======  ======  ===========  ==========

.. code-block:: text

   setup/func/SS          pass 0.012446 ns (at least 0), g_lane[1].u_lane.u_model_ram.u_macro/rd_out[25] to g_lane[1].u_lane.a1_x_low_s8[17]$_DFF_P_/D
   hold/func/FF           pass 0.002912 ns (at least 0), g_lane[5].u_lane.a5_y_high_s8[2]$_DFF_P_/QN to g_lane[5].u_lane.a5_y_low_s8[4]$_DFF_
   port_skew/func/SS/clk  pass 0.023373 ns (at most 0.04545), u_projector.map_entry[0][92]$_DFFE_PP_/CLK at 0.3091, mean 0.3325; 0 of 609 port registers over

3 Before and after
==================

The table compares sign-off run 6, on the layout of route run 6, with this run.

.. table:: Sign-off runs 6 and 7

   ==================================  ================  ================
   Figure                              Run 6             Run 7
   ==================================  ================  ================
   Setup, func, SS                     +43.4 ps          +12.4 ps
   Setup, func, FF                     +246.5 ps         +243.9 ps
   Hold, func, SS                      +25.9 ps          +19.8 ps
   Hold, func and shift, FF            +9.2 ps           +2.9 ps
   Port skew, clk, SS                  23.8 ps           23.4 ps
   Worst slew, SS                      0.290 ns          0.290 ns
   Static IR drop, VDD and VSS         1.53%, 1.08%      1.53%, 1.08%
   Power at the workload, TT           142.1 mW          142.1 mW
   Line and branch coverage            99.5%, 99.1%      99.5%, 99.1%
   Mutants caught, all and control     29 of 30,         29 of 30,
                                       18 of 20          18 of 20
   SRAM clock leads in 60 to 100 ps    14 of 18          18 of 18
   ==================================  ================  ================

Setup and hold both pass but are worse than in run 6, for the causes that ``runs/route-7.rst`` gives:
lane 1's reads lost the early clock of its 180 ps lead, and a tap's load on a shared tree net moved the
clocks of two lane 5 registers on a scan path apart. Sign-off read setup 3 ps and hold 0.5 ps better than
the flow.

4 Not run or not judged
=======================

Antenna was not applicable, since the kit has no antenna rules, and neither were frozen, rebuilt, levels,
faults or the comparison of the record. DRC ran on 156 of the 780 windows of the die, and 110,688
markers in 16 rules that stock blocks break too were not judged. The SRAMs are black boxes in DRC and
LVS, and the SRAMs' timing views and power are typical only, so their paths, the power and the IR drop are
estimates. The ``rtl`` check rests 1,815 of its 68,602 compare points on 20,000 random cycles rather than
a proof. ``signoff run --release`` was not run.
