.. ---------------------------------------------------------------
.. route-5.rst  frozen flow on the RTL of the projector change
.. ---------------------------------------------------------------

==============================================
Route run 5, RTL with the projector rate fix
==============================================

1 Run
=====

``make gds`` at commit ``b1a9f7e`` rebuilt the frozen design from the RTL of commit ``3db5408``
(``runs/throughput-1.rst``) on 8 threads, with the flow scripts of the signed-off design and the frozen
outline. Synthesis gave 94,620 cells (92,469 before), and the starting utilization of the frozen core rose
from 62.3% to 62.7%.

2 Result
========

The route check passed in every item but the SRAM clock leads, as the lines below show.

.. code-block:: text

   PASS drc: 0 router violations
   PASS slack: setup at slow +21.1 ps
   PASS slack: hold at fast +10.2 ps
   MISS sram_leads: 4 of 18 outside 60 to 100 ps: g_lane[1].u_lane.u_model_ram.u_macro 180.6 ps,
        g_lane[7].u_lane.u_model_ram.u_macro 41.0 ps, u_projector.u_hist0.u_macro 113.5 ps,
        u_window.u_bank1.u_macro 45.9 ps

The clock tree stage had set every lead between 52.4 and 86.2 ps on placement estimates. The tap of lane 1
sits 245 um from its SRAM, and its output wire read 143 ps on the placement estimate and 57 ps extracted,
so its lead grew by 105 ps. The threshold flavour of the route stage trims about 25 ps and could not
bring the four back.

.. table:: Figures of the route stage

   ==========================  ===============  ===============
   Figure                      Route run 4      Route run 5
   ==========================  ===============  ===============
   Setup at SS (ps)            +32.9            +21.1
   Hold at FF (ps)             +10.0            +10.2
   Router violations           0                0
   Electrical misses           0                0
   SRAM leads in window        18 of 18         14 of 18
   SLVT share of logic cells   8.0%             12.4%
   Placed utilization          67.4%            68.0%
   ==========================  ===============  ===============

3 Attempts on the leads
=======================

Two changes to the route stage hung every tap outside the window on the free-running tree net whose
extracted arrival came nearest a 75 ps lead, with the tap placed at the SRAM pin and the new wire priced
at 0.23 ps per um, the rate that the extracted tap wires showed. On the first extraction the leads were
still far from their final values, and the search also took another SRAM's tap net. On the final
extraction, with that fixed, the new leads missed the estimate by up to 100 ps (3.0 ps for lane 1, -21.4 ps
for history 0 and -14.3 ps for window bank 1), because a long new branch slows the tree net that it hangs
on. Neither change was kept, and the four leads stand in ``signoff/pending`` as ``sram-clock-lead``. The
sign-off's setup and hold checks at the SRAM pins judge what the leads leave.
