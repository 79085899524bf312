.. ---------------------------------------------------------------
.. route-4.rst  SRAM clock taps set on extracted wires
.. ---------------------------------------------------------------

==============================================
Route run 4, SRAM clock leads after routing
==============================================

1 Run
=====

The route stage of commit ``6f0eb38`` ran on the clock tree database of route run 3 (RTL of commit
``60c1853``), on 8 threads, followed by fill and the GDS merge. Routing took 154 s, fill 2 s and the merge
203 s. Everything up to the extraction after detailed routing is that of route run 3 and gave the same
figures.

2 Cause
=======

The clock tree stage gives each SRAM a tap buffer of its own and searches the tree nets for the one at
which the SRAM's clock pin leads the registers that drive it by 75 ps, on placement estimates. Repair and
routing then move the arrivals, and after routing in route run 3 two of the 18 SRAMs lay outside the
window of 60 to 100 ps that the fakeram hold window of 50 ps calls for:

.. code-block:: text

   sram                                  pin_ps  registers_ps  lead_ps
   g_lane[0].u_lane.u_model_ram.u_macro  203.8   315.3         111.6
   u_moments.u_pair0_hi.u_macro          271.1   326.0         54.9

The tap of lane 0 sits at the west end, 240 um up the tree, where the arrivals differ most from the
estimate.

3 Fix
=====

On the extracted wires the route stage now takes every tap whose SRAM lies outside the window and tries
the L, R and SL flavours of the tap's own size. The three flavours share one layout, so the wires and the
extracted values stay as they are, and the timer gives the new lead at once. The flavour with the lead
nearest 75 ps is kept. A probe on the database of route run 3 gave the leads below, with the sizes that
would need new wires for comparison.

.. table:: Lead of the two taps by cell, SS

   ===================  =============  ==============
   Tap cell             Lane 0 (ps)    pair0_hi (ps)
   ===================  =============  ==============
   BUFx6f L (before)    111.6          54.9
   BUFx6f R             88.5           37.8
   BUFx6f SL            124.6          65.0
   BUFx4f L             100.1          43.2
   BUFx4f R             73.7           22.9
   ===================  =============  ==============

Lane 0 takes ``BUFx6f`` R and pair0_hi ``BUFx6f`` SL. In the same probe the worst hold into lane 0's
SRAM at FF fell from +44.3 to +34.3 ps and the worst setup from its outputs at SS from +74.1 to +51.0 ps,
while hold into pair0_hi at FF rose from +22.2 to +25.9 ps.

4 Results
=========

All 18 SRAM clock pins now lead their registers by 65.0 to 88.5 ps. The other figures are those of route
run 3 to within a tenth of a picosecond.

.. table:: Routed design, flow figures

   =====================================  ==============================================
   Figure                                 Value
   =====================================  ==============================================
   Setup WNS, SS and FF                   +32.9 ps, +234.8 ps
   Hold WNS, SS and FF                    +24.5 ps, +10.0 ps
   TNS                                    0
   Global-route overflow                  0
   Router markers                         0
   Slew and capacitance misses            0, with scan_en free
   Design area                            46,007 um2, 66% of the core
   Logic cells                            103,429, 8.0% SLVT (floorplan check on the final DEF)
   SRAM clock leads in 60 to 100 ps       18 of 18, 65.0 to 88.5 ps
   =====================================  ==============================================
