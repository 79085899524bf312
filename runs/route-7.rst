.. ---------------------------------------------------------------
.. route-7.rst  frozen flow with SRAM taps taken on routed wires
.. ---------------------------------------------------------------

==================================================
Route run 7, SRAM clock taps on the routed wires
==================================================

1 Cause
=======

Four of the 18 SRAM clock leads of route run 6 lay outside the plan's window of 60 to 100 ps: lane 1
179.6 ps, lane 7 39.9 ps, projector history 0 114.6 ps and window bank 1 43.5 ps. The clock tree stage
chooses each tap on the placement estimate, and the repairs and routing that follow move the arrivals. The
tap of lane 1 hung on the root net with a wire of 144 um to its SRAM, which the tree stage priced at
placement and which came out far faster once routed, so its SRAM was clocked 180 ps ahead of the registers
that drive it. The threshold flavour that the route stage gave each tap outside the window trims only about
25 ps.

2 Fix
=====

The route stage now takes the taps outside the window again on the extracted wires, with the tap search
that the ECO already used (``flow/sram_taps.tcl``, shared by both flows since this run), before the
flavour trim. A tap may change its tree net, size and place; only its own nets are routed again, and the
stage then extracts once more. It runs twice, because a moved tap came out up to 30 ps off its estimate.
``ROUTED_TAPS`` selects it and is 1 by default; 0 gives the route stage of release 1.1.

Three changes to the search came from the first trials on this layout:

* Taking lane 1's tap off the root net sped up the other loads of that net, which pushed the lead of
  moment pair 0 (hi) from 96.5 to 113 ps, so no try of lane 1 kept every other lead in the window. A try
  that moves other leads out by 15 ps at most is now taken where no other reaches the window, and those
  leads are taken again in the next round.
* A tap that moved along its tree net kept the estimate of its first place, since the estimate was renewed
  only when the set of changed nets changed. The place is now part of that key.
* A later SRAM clock leaves its reads less time. Lane 1's read path into its first multiplier stage needs
  the early clock that the 180 ps lead gave it: every try of lane 1 in the window left its reads under the
  35.6 ps of setup slack that the design had, and the first trial that took the nearest try reached +13.7
  ps at SS. A try that leaves the reads under the design's slack is now taken only where no other try
  reaches the window, and then the one with the most read slack, 3 ps inside the window.

A trial that also refused any try leaving the design less hold at FF, or less setup at SS, than it had
(each try priced on the whole design) found no try for 4 of the first 6 taps that it took up, and was
stopped. Each try estimates the changed tree nets from the placement, and those nets feed hundreds of
registers, so the whole-design hold of a try fell by up to 14 ps for reasons of the estimate alone. That
rule was dropped.

3 Result
========

``make route`` on 8 threads rebuilt the route stage in 386 s (57 s before), of which the two passes of
the tap search took 232 and 86 s. The first pass changed 11 taps, moved one (lane 1) and routed 13 nets
again; the second changed lane 1's size once more. The route check passed with every lead in the window,
0 router violations and 0 electrical misses.

.. code-block:: text

   sram clock tap g_lane[1].u_lane.u_model_ram.u_macro: BUFx4f_ASAP7_75t_SL on clknet_3_0_0_clk taken,
       other leads out by 9.2 ps at most, reads left 9.8 ps of setup at SS
   sram clock taps changed 11, moved 1, nets to route again 13, 232 s
   sram clock taps changed 1, moved 0, nets to route again 2, 86 s
   PASS sram_leads: 18 SRAM clock leads within 60 to 100 ps

The table below gives the leads on the flow's extraction at SS, in ps.

.. table:: SRAM clock leads of the frozen layout

   ==============================  ============  ============
   SRAM                            Route run 6   Route run 7
   ==============================  ============  ============
   Lane 0 model                    83.7          93.9
   Lane 1 model                    179.6         95.5
   Lane 2 model                    91.7          86.9
   Lane 3 model                    86.9          75.6
   Lane 4 model                    94.1          89.8
   Lane 5 model                    94.5          82.2
   Lane 6 model                    98.2          79.8
   Lane 7 model                    39.9          74.7
   Moment pair 0, hi               96.5          76.2
   Moment pair 0, lo               77.4          77.7
   Moment pair 1, hi               90.9          60.5
   Moment pair 1, lo               77.8          85.5
   Projector history 0             114.6         76.8
   Projector history 1             86.7          86.2
   Window bank 0                   91.5          86.8
   Window bank 1                   43.5          84.4
   Window bank 2                   75.8          74.6
   Window bank 3                   70.7          69.6
   ==============================  ============  ============

The flow's figures of the route stage follow.

.. table:: Figures of the route stage

   ==========================  ===============  ===============
   Figure                      Route run 6      Route run 7
   ==========================  ===============  ===============
   Setup at SS (ps)            +35.6            +9.3
   Hold at FF (ps)             +9.5             +2.4
   SRAM leads in window        14 of 18         18 of 18
   Router violations           0                0
   Electrical misses           0                0
   SLVT share of logic cells   11.9%            11.9%
   ==========================  ===============  ===============

Setup now ends at lane 1's read path (SRAM read data to ``a1_x_low_s8``), which lost the 84 ps of early
clock that its lead of 180 ps gave it. Hold at FF now ends on a scan path between two registers of lane 5,
whose leaf nets lie under the tree net that lane 7's new tap joined: the capture clock arrives 38 ps after
the launch clock there. Both still meet, but neither is as good as in route run 6. No lead in the
window gives lane 1's reads the slack they had. A later clock for the registers that capture those reads
was not tried, and hold buffers on the scan path would change more than the clock.
