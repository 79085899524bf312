.. ---------------------------------------------------------------
.. signoff-8.rst  whole sign-off run on the route run 11 layout
.. ---------------------------------------------------------------

=====================================================
Sign-off run 8, exact refit and START acknowledge
=====================================================

1 Run
=====

The whole sign-off ran on the layout of route run 11: the RTL of commits ``9ad9b1a`` (exact refit) and
``2ca009e`` (START acknowledge) and the flow of commit ``8922a62``, whose route stage repairs setup and
hold on the extracted wires after the last tap change (``runs/route-8.rst``). The testbench and cases were
those of ``2ca009e``. The command was ``signoff run signoff/sgt.toml -j 4 --record`` and took about 77
minutes. The verdict line was:

.. code-block:: text

   SIGNOFF PASS sgt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Timing
========

The table gives the worst slack of each mode at each corner, with parasitics extracted from the final
layout and the command's 5% derates. Total negative slack is 0 everywhere.

.. table:: Worst slack by mode and corner

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ps)   Hold (ps)
   ======  ======  ===========  ==========
   func    SS      +17.0        +28.7
   func    TT      +168.4       +19.3
   func    FF      +235.7       +4.7
   shift   SS      +663.6       +28.7
   shift   TT      +739.4       +19.3
   shift   FF      +781.8       +4.7
   ======  ======  ===========  ==========

.. code-block:: text

   setup/func/SS          pass 0.017032 ns (at least 0), g_lane[0].u_lane.u_model_ram.u_macro/rd_out[16] to g_lane[0].u_lane.a1_x_high_s8[16]$_DFF_P_/D
   hold/func/FF           pass 0.004656 ns (at least 0), lane_seq_wdata[52]$_DFF_P_/QN to g_lane[0].u_lane.u_model_ram.u_macro/wd_in[52]
   port_skew/func/SS/clk  pass 0.018559 ns (at most 0.04545), u_projector.map_count[1]$_SDFF_PP0_/CLK at 0.3702, mean 0.3516; 0 of 609 port registers over

3 Before and after
==================

The table compares sign-off run 7, on the layout of route run 7, with this run.

.. table:: Sign-off runs 7 and 8

   ==================================  ================  ================
   Figure                              Run 7             Run 8
   ==================================  ================  ================
   Synthesized cells                   94,620            98,760
   Setup, func, SS                     +12.4 ps          +17.0 ps
   Setup, func, FF                     +243.9 ps         +235.7 ps
   Hold, func, SS                      +19.8 ps          +28.7 ps
   Hold, func and shift, FF            +2.9 ps           +4.7 ps
   Port skew, clk, SS                  23.4 ps           18.6 ps
   Worst slew, SS                      0.290 ns          0.300 ns
   Static IR drop, VDD and VSS         1.53%, 1.08%      1.84%, 1.35%
   Power at the workload, TT           142.1 mW          141.7 mW
   Line and branch coverage            99.5%, 99.1%      99.5%, 99.1%
   Mutants caught, all and control     29 of 30,         28 of 30,
                                       18 of 20          19 of 20
   SRAM clock leads in 60 to 100 ps    18 of 18          18 of 18
   Bench runs                          12 of 12          12 of 12
   ==================================  ================  ================

Setup at SS still ends on lane 0's SRAM reads, now with 17.0 ps, where the flow read 23.6 ps. Hold at FF
ends on a write-data input of lane 0's model SRAM, the fakeram's 50 ps hold window. The drop rose with the
larger sequencer; it stays under the 3% limit.

The mutants that survived were 15 (``u_reset_apb_core.rst_port`` stuck at 0, the new clk-side copy of the
APB reset), 18 (the test enable of the sequencer's clock gate inverted) and 100 (``datapath_on`` held
during the child phase). Survivor 15 showed that no run put an APB reset after the core had taken a
``START``; the ``START`` runs now do, and ``runs/eco-4.rst`` gives the mutant run on that testbench.
Survivors 18 and 100 are the same changes as mutants 18 and 99 of ``runs/mutants-2.rst``, which gives the
argument for each: both hold the sequencer's datapath clock gate open where it would be closed, which
changes no port.

4 Not run or not judged
=======================

Antenna was not applicable, since the kit has no antenna rules, and neither were frozen, rebuilt, levels,
faults or the comparison of the record. DRC ran on 156 of the 780 windows of the die, and 110,623
markers in 16 rules that stock blocks break too were not judged. The SRAMs are black boxes in DRC and
LVS, and the SRAMs' timing views and power are typical only, so their paths, the power and the IR drop are
estimates. The ``rtl`` check rests 1,816 of its 69,898 compare points on 20,000 random cycles rather than
a proof. ``signoff run --release`` was not run.
