.. ---------------------------------------------------------------
.. route-8.rst  frozen flow on the refit and START repair
.. ---------------------------------------------------------------

==========================================================
Route runs 8 to 11, the refit and START repair laid out
==========================================================

1 Change
========

The refit now forms its centred sums exactly (specification, section 4.11), and START is taken by a core
acknowledge that a core reset leaves alone (interface specification, sections 4 and 6). Both changes go
into the frozen design, which is laid out again from synthesis with the same floorplan, grid, clock tree
and tap rules. The sequencer grows from a 44-bit to a 64-bit multiply-accumulate with a 128-bit
accumulator and a 124-bit divider, and synthesis gives 98,760 cells where it gave 94,620, 16,775 of them
in the sequencer. Placement met setup at SS with 18.8 ps on the sequencer's product and 28.0 ps on its
accumulator, so the new datapath is not where the design ends.

2 Runs
======

Route run 8, on the first RTL of the change, ended at -10.5 ps of setup at SS on the flow's extraction,
with every lead in the window. Both failing paths were lane 0's reads (SRAM read data to
``a1_x_high_s8`` and ``a4_x_high_s8``). The tap of lane 0 had hung on the root net with a lead of 199.4 ps,
and the route stage took it again at 92.0 ps, which took away the early clock that its reads had at global
route (+40.4 ps). The capture register ``a1_x_high_s8[19]`` is clocked at 307.9 ps, against 356.8 ps for
the registers that drive the SRAM.

.. code-block:: text

   -10.5  g_lane[0].u_lane.u_model_ram.u_macro/rd_out[18]  g_lane[0].u_lane.a1_x_high_s8[19]
    -2.6  g_lane[0].u_lane.u_model_ram.u_macro/rd_out[74]  g_lane[0].u_lane.a4_x_high_s8[19]

The route stage had no setup repair after the tap changes. Route run 9 added one on the extracted wires
(``repair_timing -setup`` inside an incremental global route, with only the changed nets routed again),
and reached +21.2 ps of setup at SS, but hold at FF fell from +10.2 to -13.3 ps because the repair sped up
short paths. Route run 10 followed the setup repair with a hold repair at a margin of 10 ps and gave +18.8
ps after it, but the flavour trim of the taps, which came after the repair, changed lane 6's tap from SLVT
to LVT and left its reads +0.2 ps at SS. ``signoff run --only slack`` on that layout read +5.1 ps of setup
and +4.7 ps of hold. Route run 11 runs the repair after the last change of the taps.

Between runs 8 and 10 the RTL changed twice in the START logic (one flop and one gate), which moved the
placement: the first pass of the tap search changed one tap in run 8, twelve in run 9 and nine in runs
10 and 11, where a second pass changed four more. That first pass took 1,556 s in run 10 and 1,712 s
in run 11, against 232 s in route run 7, which makes the route stage about 40 minutes on 8 threads.

3 Result
========

Route run 11 passed the route check with 0 router violations, 0 electrical misses and every lead in the
window.

.. code-block:: text

   sram clock taps changed 9, moved 3, nets to route again 15, 1712 s
   sram clock taps changed 4, moved 2, nets to route again 9, 236 s
   setup repair on extracted wires: setup at SS 23.6 ps
   PASS sram_leads: 18 SRAM clock leads within 60 to 100 ps
   ROUTE PASS: 0 misses

The flow's figures of the four runs follow, on the flow's extraction at SS and FF.

.. table:: Figures of the route stage

   ==========================  ===========  ===========  ===========  ===========  ===========
   Figure                      Run 7        Run 8        Run 9        Run 10       Run 11
   ==========================  ===========  ===========  ===========  ===========  ===========
   Setup at SS (ps)            +9.3         -10.5        +21.2        +0.2         +23.6
   Hold at FF (ps)             +2.4         +9.4         -13.3        +12.5        +12.5
   SRAM leads in window        18 of 18     18 of 18     18 of 18     18 of 18     18 of 18
   Taps changed, first pass    11           1            12           9            9
   Router violations           0            0            0            0            0
   Design area (um2)           46,437       not kept     47,231       47,195       47,196
   ==========================  ===========  ===========  ===========  ===========  ===========

The leads of route run 11 lie between 64.0 ps (window bank 3) and 90.2 ps (lane 5). Route run 11 is the
layout of sign-off run 8.
