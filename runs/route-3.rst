.. ---------------------------------------------------------------
.. route-3.rst  slew repair on scan_en and on extracted wires
.. ---------------------------------------------------------------

==================================================
Route run 3, slew repair after sign-off run 2
==================================================

1 Run
=====

The flow ran from the RTL of commit ``60c1853`` to GDS on 8 threads with the route stage of commit
``9bac3c0``. Synthesis, floorplan, placement and the clock tree are those of route run 2 and gave the
same results. The stage times were 36 s for synthesis, 10 for the floorplan, 45 for placement, 61 for the
clock tree, 129 for routing, 1 for fill and 207 for the GDS merge, 489 s in all. The route stage now runs
the router twice and takes about a minute longer than in route run 2.

2 Cause
=======

Sign-off run 2 failed its slew check at SS in both modes on 16 pins of the ``scan_en`` buffer tree, the
worst at 0.3356 ns against 0.32 ns. One ``INVx1`` drives eleven ``INVx3`` inputs there, 17 to 22 fF with
the wire. Case analysis holds ``scan_en`` in both modes, the repair passes over nets behind a constant,
and the flow's list of slew violators took the same case analysis, so the flow saw no miss.

A first change repaired slews at global route with a 10% margin and ran the repair a second time after the
setup repair. The run of the slack and electrical checks on that layout still failed on 12 pins of the same
tree (0.3314 ns), since the margin does not reach a tree that the repair never looks at. With ``scan_en``
freed, the flow read 33 pins over the limit on extracted wires, and one of them was a timed net: a 106 um
wire from a ``BUFx3`` read 183 ps of slew on the estimate of global routing and 334 ps once extracted.

3 Fix
=====

The route stage now frees ``scan_en`` while it repairs slews and capacitance, at global route and again
after the first detailed route on the extracted wires. The second repair changes only the nets that break
a limit, and the router then wires those nets again. The setup repair at global route keeps a 20 ps
margin, which aims at the 30 ps of setup slack at SS that the plan keeps for the ECO.

With that margin the router left two end-of-line markers on M2 at the pin of one flip-flop
(``u_moments.sum_s19[0][353]``), in every round, and its message asked for room at the pin. The stage now
mirrors a cell named in a marker within its row, which moves its pins and keeps its footprint, and routes
its nets again. Mirroring that flip-flop cleared both markers.

4 Results
=========

The table compares the layouts on the way, each with the flow's figures after detailed routing on
extracted wires. The slew column counts pins over 0.32 ns at SS with ``scan_en`` free, and the sign-off
column gives the slew item of a run of the slack and electrical checks where one was made.

.. table:: Layouts before and after

   ==========================================  =========  =========  ==========  =============  ========================
   Layout                                      Setup SS   Hold FF    Router      Slew misses    Sign-off slew at SS
                                               (ps)       (ps)       markers     (flow)
   ==========================================  =========  =========  ==========  =============  ========================
   Route run 2                                 +25.9      +10.2      0           not counted    16 pins, 0.3356 ns
   Slew margin 10% at global route             +18.6      +10.3      0           not counted    12 pins, 0.3314 ns
   As above, setup margin 20 ps                +41.4      +9.5       2           33             not run
   Route run 3: scan_en free, second repair    +33.0      +10.0      0           0              sign-off run 3
   on extracted wires, mirrored cell
   ==========================================  =========  =========  ==========  =============  ========================

The routed design of run 3 has the following figures.

.. table:: Routed design, flow figures

   =====================================  ==============================================
   Figure                                 Value
   =====================================  ==============================================
   Setup WNS, SS and FF                   +33.0 ps, +234.8 ps
   Hold WNS, SS and FF                    +24.5 ps, +10.0 ps
   TNS                                    0
   Global-route overflow                  0 (79,803 tracks at the first routes)
   Router markers                         0 (2 before the mirrored cell)
   Slew and capacitance misses            0, with scan_en free
   Design area                            46,007 um2, 66% of the core
   Logic cells                            103,429, 8.0% SLVT (floorplan check on the final DEF)
   SRAM clock leads in 60 to 100 ps       16 of 18; lane 0 at 111.6 ps, pair 0 high at 54.9 ps
   =====================================  ==============================================

The cells of the final DEF fall into the kinds below.

.. table:: Cells by kind, final DEF

   ===================  ==========
   Kind                 Count
   ===================  ==========
   Logic                52,313
   Flip-flops           21,521
   Inverters            20,931
   Buffers              5,259
   Hold buffers         2,150
   Clock buffers        935
   Ties                 319
   Clock gate           1
   SRAMs                18
   Taps                 9,905
   Fill and decap       108,572
   ===================  ==========

5 Open
======

The two SRAM clock leads outside the window are those of route run 2; route run 4 brings them into it. The mirror of a cell
at a marker was seen on one flip-flop only; a marker that it cannot clear is left in the route check.
