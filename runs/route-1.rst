.. ---------------------------------------------------------------
.. route-1.rst  clock tree, routing, fill and GDS at full size
.. ---------------------------------------------------------------

=====================================
Route run 1, placed design to GDS
=====================================

1 Run
=====

The flow ran from the RTL of commit ``5d19e46`` through synthesis, the floorplan and placement, and on
from the placed database through the clock tree (``make cts``), routing (``make route``), fill
(``make final``) and the GDS merge (``make gds``), on 8 threads. Setup is repaired at SS and hold at SS
and FF with both corners loaded in one session, after the SDC has been read again behind the tree, so
that the port delays follow the clock arrival. The figures below are those of the last build of this
run, which carries the scan-output buffers and the 80 ps SRAM clock aim of section 2.

2 Clock tree
============

The tree of ``clk`` starts at the north pin and is built with a skew bound of 25 ps on LVT buffers,
with the trunk estimated on M5. The 18 SRAM clock pins are taken off the net before the tree is built.
Afterwards each SRAM gets a buffer of its own on a free-running tree net, chosen among the nets within
150 um and placed at the net's driver, halfway or at the pin, whichever brings the pin nearest 80 ps
ahead of the mean arrival at the registers that drive the SRAM. The tree of ``pclk`` stays in the west
column. The figures of the tree builder are at SS on estimated wires.

.. table:: Clock trees

   ========  ========  ==========  ===========  ===========  ============
   Clock     Sinks     Buffers     Latency      Skew (ps)    Leaf slew
                                   (ps)                      (ps)
   ========  ========  ==========  ===========  ===========  ============
   ``clk``   21,343    1,525       341 to 356   15.0         38.1
   ``pclk``  177       25          239 to 246   7.6          30.2
   ========  ========  ==========  ===========  ===========  ============

The leads of the SRAM clock pins over their registers at SS are given below, after the repairs of the
clock tree stage on estimated wires, and on the extracted wires of the routed design.

.. table:: SRAM clock lead at SS

   ===================================  ====================  ==================
   SRAMs                                After the tree (ps)   Routed (ps)
   ===================================  ====================  ==================
   Model SRAMs, lanes 0 to 7            69.4 to 82.1          66.7 to 105.7
   Moment pairs, four macros            77.8 to 83.1          76.2 to 82.0
   History SRAMs                        70.4 to 70.9          75.0 to 75.8
   Window banks                         72.0 to 98.7          92.1 to 101.7
   ===================================  ====================  ==================

Three pins end above 100 ps once routed: lane 3 (105.7), bank 1 (101.7) and bank 3 (101.1). Timing
repair after the taps moves the registers' arrivals by up to 24 ps, which the aim cannot foresee. Hold
into every SRAM is met at FF, so the window was not narrowed further.

3 Global route and congestion
=============================

Signals route on M2 to M7 and clocks on M4 to M7. The first routes overflow 33,858 gcell edges; the
rounds that follow take this to 887, 76, 13, 5, 3 and then none, so detailed routing starts with no
overflow. The global route stops the flow if any overflow is left.

The congestion reports of the rounds put every overflowing edge on a horizontal edge at a macro side:
x = 173.8 to 174.4 um at the pin edge of ``u_pair0_hi``, 207.5 um at its back edge beside the centre
column, 306.1 um at the pin edge of ``u_pair1_lo`` and 553.5 um at window bank 2. The SRAMs obstruct M1
to M4, so over a macro M6 is the only horizontal layer, and each moment-pair pin edge holds about 780 M4
pins in 84 um. Every bus between the centre and the west lanes crosses both moment pairs on M6, and the
pin escapes of the moment columns meet it at the macro edges. The tightest gcell, at the pin edge of
``u_pair0_hi``, asks for 122% of what detailed routing fills with ease, and 9.4% of the die asks for
more than 100%.

Three remedies were tried at global route on the same clock-tree database, without timing weights. The
table compares the overflow left at the end, the tightest gcell and the share of the die over 100%.

.. table:: Global-route trials

   ===================================================  ===========  ==========  ==============
   Setting                                              Overflow     Tightest    Die over 100%
                                                        (edges)      gcell
   ===================================================  ===========  ==========  ==============
   None                                                 0            121%        9.8%
   Adjustment 0.1 on M2 to M7                           1            122%        8.6%
   Adjustment 0.5 on M2 and M4, 3.5 um strips at the    0            122%        9.6%
   moment-pair pin edges
   Adjustment 0.15 on M6                                11           117%        4.4%
   ===================================================  ===========  ==========  ==============

The strips at the pin edges change nothing, and the two layer adjustments leave overflow, which would
stop the flow; the M6 adjustment spreads the crowding but leaves 11 edges over. Detailed routing closes
on the plain route, so the flow sets no adjustment. The pin edges are what the floorplan leaves, and a wider moment column is the remedy if
a later netlist no longer routes.

4 Repair and detailed route
===========================

At global-route parasitics the repair buffered 91 nets for slew, added 349 buffers for setup and 1,240
hold buffers, and the changed nets were routed again. Detailed routing went from 14,913 violations in
its first round to none in its eighth, and then reported 6 at its final check, one at each pair of
macros that stand back to back (``g_lane[0]`` and ``g_lane[1]``, lanes 2 and 3, 4 and 5, 6 and 7,
window banks 1 and 2, bank 3 and ``u_hist0``). The floorplan snaps the second macro of a pair to the
site grid, which leaves a gap of 0.020 um. The first macro's M4 supply stripes are 0.096 um wide and
end 0.048 um from its edge, so they stand 0.068 um from the neighbour's M4 obstruction, against the
0.072 um that wide metal needs. A gap of at least 0.024 um between the macros clears it. The sign-off's
routing and DRC checks pass, since they judge wires and drawn layers and not the two abstracts; the
route check lists the class under ``route-drc-Metal_Spacing-M4``.

5 Timing
========

The table gives the worst slack in the functional mode at each step. The clock-tree and global-route
figures rest on estimated wires, the routed ones on the flow's extraction, and the last row is the
sign-off's own extraction and timing. All rest on the typical-only SRAM views and are estimates
there.

.. table:: Worst slack by step

   ==========================  ===========  ==========  ===========  ==========  =========
   Step                        SS setup     SS hold     FF setup     FF hold     TNS
                               (ps)         (ps)        (ps)         (ps)        (ps)
   ==========================  ===========  ==========  ===========  ==========  =========
   Placement (ideal clocks)    +8.6         +36.9       n/a          n/a         0
   Clock tree, repaired        +9.1         +16.7       +190.2       +10.1       0
   Global route, repaired      +17.1        +26.6       +228.4       +10.0       0
   Routed, extracted           +26.9        +27.8       +233.5       +10.0       0
   Sign-off                    +36.1        n/a         n/a          +9.5        0
   ==========================  ===========  ==========  ===========  ==========  =========

In the first whole sign-off run the shift mode had +650 ps of setup at SS and +9.6 ps of hold at FF.
SLVT cells make up 11.4% of the 107,689 logic cells, against 25% allowed.

6 Fill and GDS
==============

Fill uses the decap cells, the two-site ``FILLER`` and the three-site ``TAPCELL_WITH_FILLER`` of each
threshold, so no ``FILLERxp5`` is placed; placement leaves no one-site gap. The table counts the fill.

.. table:: Fill cells

   ===============================  ==========
   Cell                             Count
   ===============================  ==========
   ``DECAPx10``                     54,469
   ``DECAPx6``, ``x4``, ``x2``      14,819
   ``DECAPx1``                      6,001
   ``FILLER``                       17,168
   ``TAPCELL_WITH_FILLER``          15,565
   ===============================  ==========

The GDS is the final DEF streamed with the platform's layer map, with every kit cell replaced by its
layout and kept as an instance, and the top's pin shapes copied from the pin datatype to drawn metal for
the DRC deck. The SRAMs stay empty and are taken as black boxes.

7 Run times
===========

The stage times below are wall times on 8 threads.

.. table:: Stage times

   ==============================  ===========
   Stage                           Time (s)
   ==============================  ===========
   Synthesis                       31
   Floorplan                       7
   Placement                       36
   Clock tree and repair           45
   Global route, repair, detailed  52
   route and extraction
   Fill and final DEF              1
   GDS merge                       153
   ==============================  ===========

``make ci-route`` from a clean build, synthesis to the route check, took 154 s, and its fault case
``make ci-route-fault``, which plants a short on M3, an unrouted net and a setup miss of 12.5 ps in a
copy of the stage reports, fails on all three.

8 Open
======

The six macro-abutment violations need the floorplan to leave at least 0.024 um between back-to-back
macros. Three SRAM clock pins lead their registers by 101 to 106 ps. Shift-mode timing was judged only
by the sign-off run, and the global-route trials ran without timing weights.
