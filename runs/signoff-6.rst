.. ---------------------------------------------------------------
.. signoff-6.rst  whole sign-off run on the route run 6 layout
.. ---------------------------------------------------------------

=================================================
Sign-off run 6, projector change, route run 6
=================================================

1 Run
=====

The whole sign-off ran on the layout of route run 6: the RTL of commit ``3db5408`` (the projector rate
fix of throughput run 1) and the flow of commit ``9361237``, whose clock tree stage moves the port
registers that lie far from their mean arrival. The command was ``signoff run signoff/sgt.toml -j 4
--record`` and took 56 minutes. The RTL change after freeze moved the recorded figures, so the run
recorded them, and ``runs/signoff.csv`` now holds its figures. The verdict line was:

.. code-block:: text

   SIGNOFF PASS sgt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This run is the sign-off of the frozen design on the projector change. Sign-off run 5 on the layout of
route run 5 had failed the port skew of ``clk`` at SS (52.1 ps), which route run 6 mended.

2 Timing
========

The table gives the worst slack of each mode at each corner, with parasitics extracted from the final
layout and the command's 5% derates. Total negative slack is 0 everywhere.

.. table:: Worst slack by mode and corner

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ps)   Hold (ps)
   ======  ======  ===========  ==========
   func    SS      +43.4        +25.9
   func    TT      +198.8       +16.1
   func    FF      +246.5       +9.2
   shift   SS      +649.8       +25.9
   shift   TT      +734.2       +16.1
   shift   FF      +781.7       +9.2
   ======  ======  ===========  ==========

.. code-block:: text

   setup/func/SS          pass 0.043432 ns (at least 0), g_lane[3].u_lane.u_model_ram.u_macro/rd_out[93] to g_lane[3].u_lane.a5_y_high_s8[19]$_DFF_P_/D
   hold/func/FF           pass 0.009159 ns (at least 0), blk_s[302]$_DFF_P_/QN to u_neighbor.alloc_vx[4]$_DFF_P_/SI
   port_skew/func/SS/clk  pass 0.023772 ns (at most 0.04545), lane_seq_wdata[186]$_DFF_P_/CLK at 0.3188, mean 0.3426; 0 of 609 port registers over

3 Before and after
==================

The table compares sign-off run 4, of the design at freeze, with this run.

.. table:: Sign-off runs 4 and 6

   ==================================  ================  ================
   Figure                              Run 4             Run 6
   ==================================  ================  ================
   Throughput (blocks per 1000         996               992.6
   cycles, workload case)
   Synthesized cells                   92,469            94,620
   Setup, func, SS                     +30.2 ps          +43.4 ps
   Setup, func, FF                     +230.0 ps         +246.5 ps
   Hold, func and shift, FF            +9.5 ps           +9.2 ps
   Port skew, clk, SS                  22.8 ps           23.8 ps
   Worst slew, SS                      0.275 ns          0.290 ns
   Static IR drop, VDD and VSS         1.67%, 1.10%      1.53%, 1.08%
   Power at the workload, TT           140.6 mW          142.1 mW
   Line and branch coverage            99.5%, 99.1%      99.5%, 99.1%
   Mutants caught, all and control     29 of 30,         29 of 30,
                                       16 of 20          18 of 20
   SRAM clock leads in 60 to 100 ps    18 of 18          14 of 18
   ==================================  ================  ================

The throughput of this run is that of the workload case of 96 x 1080 blocks over three passes, two of
them on a full label map (``throughput-1.rst``), where run 4 measured a first pass on an empty map. The
mutant survivors are 18, 99 and 108, answered in ``mutants-2.rst``. The four SRAM clock leads outside the
plan's window stand in ``signoff/pending`` as ``sram-clock-lead``, and the command's setup and hold checks
at the SRAM pins pass.

4 Not run or not judged
=======================

Antenna was not applicable, since the kit has no antenna rules, and neither were frozen, rebuilt, levels,
faults or the comparison of the record. DRC ran on 156 of the 780 windows of the die, and 110,688
markers in 16 rules that stock blocks break too were not judged. The SRAMs are black boxes in DRC and
LVS, the kit has no LVS deck, and the SRAMs' timing views and power are typical only, so their paths, the
power and the IR drop are estimates. The ``rtl`` check rests 1,815 of its 68,602 compare points on
20,000 random cycles rather than a proof.
