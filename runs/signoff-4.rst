.. ---------------------------------------------------------------
.. signoff-4.rst  whole sign-off run on the route run 4 layout
.. ---------------------------------------------------------------

==============================================
Sign-off run 4, frozen RTL, route run 4 layout
==============================================

1 Run
=====

The whole sign-off ran on the layout of route run 4: the RTL of commit ``60c1853`` and the flow scripts
of commit ``6f0eb38``, whose route stage sets the two SRAM clock taps that lay outside the lead window.
The command was ``signoff run signoff/sgt.toml -j 4 --record``, and it took 100 minutes, of which the DRC
windows took about the last 25. The verdict line was:

.. code-block:: text

   SIGNOFF PASS sgt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This run is the sign-off of the frozen design, and ``runs/signoff.csv`` holds its figures. The
project's own checks passed on the same layout in CI trial 3 (``ci-1.rst``, ``scan-2.rst``), and the
floorplan check passed on its final DEF with 8.0% SLVT.

2 Timing
========

The table gives the worst slack of each mode at each corner, with parasitics extracted from the final
layout and the command's 5% derates.

.. table:: Worst slack by mode and corner

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ps)   Hold (ps)
   ======  ======  ===========  ==========
   func    SS      +30.2        +24.7
   func    TT      +176.7       +15.8
   func    FF      +230.0       +9.5
   shift   SS      +659.6       +24.7
   shift   TT      +740.6       +15.8
   shift   FF      +785.7       +9.5
   ======  ======  ===========  ==========

Total negative slack is 0 in every mode and corner. The later clock of lane 0's model SRAM moved the
worst setup path at SS to its read data, as the probe of route run 4 foretold, and the earlier clock of
pair0_hi took the worst hold path at FF off that macro's inputs:

.. code-block:: text

   setup/func/SS | pass | 0.030218 ns (at least 0), g_lane[0].u_lane.u_model_ram.u_macro/rd_out[77] to g_lane[0].u_lane.a4_x_low_s8[21]$_DFF_P_/D
   hold/func/FF  | pass | 0.009497 ns (at least 0), u_moments.xy_y_s15[1]$_DFF_P_/QN to u_moments.xy_x_s15[2]$_DFF_P_/SI

3 Before and after
==================

The table compares the figures that differ from sign-off run 3. Every other figure of that run's table
is the same here: clock tree, port skew, electrical limits, routing, DRC, IR drop (1.67% on VDD, 1.10%
on VSS), power, coverage and mutants.

.. table:: Sign-off runs 3 and 4

   ==================================  ================  ================
   Figure                              Run 3             Run 4
   ==================================  ================  ================
   Setup, func, SS                     +33.1 ps          +30.2 ps
   Setup, func, FF                     +230.6 ps         +230.0 ps
   Hold, func and shift, FF            +8.8 ps           +9.5 ps
   SRAM clock leads in 60 to 100 ps    16 of 18          18 of 18
   ==================================  ================  ================

4 Not run or not judged
=======================

As in sign-off run 3, antenna was not applicable, since the kit has no antenna rules, and neither were
frozen, rebuilt, levels, faults or the comparison of the record. DRC ran on 156 of the 780 windows. The
SRAMs are black boxes in DRC and LVS, the kit has no LVS deck, and the SRAMs' timing views and power are
typical only, so their paths, the power and the IR drop are estimates. The ``rtl`` check rests 1,709 of
its 67,069 compare points on 20,000 random cycles. The five mutant survivors are those of sign-off run 3,
answered in ``mutants-1.rst``, with the difference for ``ram_we[0]`` still not explained.
