.. ---------------------------------------------------------------
.. floorplan.rst  outline, macro row, pins, grid and scan of sgt_top
.. ---------------------------------------------------------------

===========================
Dogwhelk-SGT floorplan
===========================

1 Floorplan
===========

The block is one flat level on a 6:1 core. The 18 SRAMs stand in one row along the south edge of the
core, each in R0 or MY so that its M4 pins and supply stripes keep their preferred direction. A channel
about 20 um tall runs the full length above them and carries the motion-field broadcast, the candidate
labels, the cost convergence and the model write bus with their transport registers. Between the macros,
logic columns face the pin edges, and macros whose facing edges hold no pins abut back to back.

The row follows the data flow from west to east: the APB end, lanes 0 to 3 beside their model SRAMs,
the two moment pairs around the selection and sequencer column, lanes 4 to 7, and the window, history
and DMA end. The plan is computed by ``flow/floorplan.py`` from the synthesized netlist and applied by
``flow/floorplan.tcl``, which finds every macro and port by name and stops on any that has no place.
The picture shows the placed design, with the density of the cells over the macro row.

.. image:: figures/placed.png
   :width: 100%

2 Outline
=========

The outline was derived from the synthesized standard cells and macros at 62% utilization and a core
six times as long as it is tall, and was fixed at RTL freeze with the figures below. Later syntheses
keep this outline.

.. table:: Outline at RTL freeze

   =====================================  ===================  ==========================================
   Quantity                               Value                Derivation
   =====================================  ===================  ==========================================
   Standard cells after synthesis         12,325 um2           92,469 cells, LEF sizes
   Macros                                 30,835 um2           14 x 16.72 x 84 plus 4 x 33.25 x 84
   Core area at 62%                       69,613 um2           (12,325 + 30,835) / 0.62
   Core height                            107.46 um            sqrt(69,613 / 6) = 107.71, to a row pair
   Core width                             644.76 um            6 x height, to a site
   Core                                   69,286 um2           644.76 x 107.46
   Starting utilization                   62.3%                43,160 / 69,286
   North channel                          22.38 um             107.46 - 84 - 1.08 halo
   Core margin                            2.16 um              8 rows and 45 M4 tracks
   Die                                    649.08 x 111.78 um   core plus the margin on each side
   Die area                               72,554 um2           649.08 x 111.78
   =====================================  ===================  ==========================================

The margin is a whole number of rows and of M4 tracks, so the macros sit flush with the south edge of
the core with their pins on track. The channel may shrink to 16 um before the core is held taller
than the utilization gives.

3 Macro row
===========

The widths of the logic columns share what the macros leave of the core length in proportion to the
synthesized area of the units that each column holds, with at least 8 um of logic beyond the 1.08 um
halos. Macros that stand back to back keep at least 0.024 um between them before the site snap, so the
supply stripes at the edge of one keep the wide-metal spacing to the next. The table lists the row from
west to east at RTL freeze.

.. table:: Macro row, west to east

   ========  ==========================================  ==========  ================================
   x (um)    Slot                                        Width (um)  Orientation or contents
   ========  ==========================================  ==========  ================================
   2.16      column west and lane 0                      23.01       APB, resets, lane 0
   25.22     ``g_lane[0].u_lane.u_model_ram``            16.72       R0, pins west
   42.01     ``g_lane[1].u_lane.u_model_ram``            16.72       MY, pins east
   58.73     column lanes 1 and 2                        18.84       lanes 1 and 2
   77.60     ``g_lane[2].u_lane.u_model_ram``            16.72       R0, pins west
   94.39     ``g_lane[3].u_lane.u_model_ram``            16.72       MY, pins east
   111.11    column lane 3                               10.47       lane 3
   121.61    ``u_moments.u_pair0_lo``                    33.25       MY, pins east
   154.86    column moment pair 0                        18.50       pair 0 read-modify-write
   173.39    ``u_moments.u_pair0_hi``                    33.25       R0, pins west
   206.64    column centre                               65.40       select, neighbor, new models,
                                                                     sequencer, field in and out
   272.05    ``u_moments.u_pair1_lo``                    33.25       MY, pins east
   305.30    column moment pair 1                        18.50       pair 1 read-modify-write
   323.84    ``u_moments.u_pair1_hi``                    33.25       R0, pins west
   357.09    column lane 4                               10.51       lane 4
   367.63    ``g_lane[4].u_lane.u_model_ram``            16.72       R0, pins west
   384.43    ``g_lane[5].u_lane.u_model_ram``            16.72       MY, pins east
   401.15    column lanes 5 and 6                        18.83       lanes 5 and 6
   420.01    ``g_lane[6].u_lane.u_model_ram``            16.72       R0, pins west
   436.81    ``g_lane[7].u_lane.u_model_ram``            16.72       MY, pins east
   453.53    column lane 7                               10.52       lane 7
   464.08    ``u_window.u_bank0``                        16.72       MY, pins east
   480.80    column window banks 0 and 1                 36.30       candidates, window
   517.10    ``u_window.u_bank1``                        16.72       R0, pins west
   533.90    ``u_window.u_bank2``                        16.72       MY, pins east
   550.62    column window banks 2 and 3                 10.16       window
   560.79    ``u_window.u_bank3``                        16.72       R0, pins west
   577.58    ``u_projector.u_hist0``                     16.72       MY, pins east
   594.30    column projector                            18.76       projector
   613.12    ``u_projector.u_hist1``                     16.72       R0, pins west
   629.84    column east                                 17.08       label-map queue, DMA pins
   ========  ==========================================  ==========  ================================

Each macro instance is the ``u_macro`` inside the wrapper named in the table. Rows are cut 1.08 um around
every macro, and every row piece starts and ends in a tap cell, so the narrow columns keep their taps.

4 Pins
======

Pins sit on tracks at the die edge, each interface contiguous and in bit order. The north and south
pins are on M5 and the east and west pins on M4.

.. table:: Pin sides

   ==================================================  ========  ============================================
   Ports                                               Side      Place
   ==================================================  ========  ============================================
   ``mf_valid``, ``mf_data``, ``mf_ready``             north     centred on the die, 4 tracks apart
   ``clk``, ``rst_n``                                  north     at the centre of the die
   ``lf_valid``, ``lf_data``, ``lf_ready``             south     under the centre column
   ``lmi_*``, ``lmo_*``                                east      spread over the core height
   ``apb_*``, ``pclk``, ``presetn``                    west      spread over the core height
   ``scan_en``, ``scan_in``, ``scan_out``              west      above the APB pins, in and out paired
   ==================================================  ========  ============================================

5 Power grid
============

The grid joins the M1 and M2 rails to a mesh on M8 and M9, whose M9 straps are the supply pins of the
block. Over every SRAM, M5 straps cross its M4 supply stripes and join the M6 straps of the core grid.
The layers are listed below.

.. table:: Grid layers

   =======  ==================  ===========  ==========  ========================================
   Layer    Use                 Width (um)   Pitch (um)  Vias
   =======  ==================  ===========  ==========  ========================================
   M1, M2   rails on the rows   0.018        0.54        M1 to M2, M2 to M5
   M5       core straps         0.12         5.4         M5 to M6
   M5       SRAM straps         0.12         2.7         M4 to M5, M5 to M6
   M6       straps              0.288        5.4         M6 to M7 at a 0.34 by 0.08 um cut pitch
   M7       straps              0.544        10.8        M7 to M8
   M8       mesh                1.6          10.8        M8 to M9 at a 0.114 um cut pitch
   M9       mesh and pins       1.6          10.8
   =======  ==================  ===========  ==========  ========================================

The cut pitches between M6 and M7 and between M8 and M9 avoid the via spacing faults that the default
arrays give on ASAP7. Signals use M2 to M7, clocks M4 to M7. M8 and M9 carry no signals, so their
straps stand at the M7 pitch, 60 straps of each net.

The static drop is judged with the parent's supply joining every M9 strap at two rows across the block,
a quarter and three quarters of the core height up (y = 29.02 and 82.75 um). The parent must feed the
block at least there: with one point a strap the block's own drop roughly doubles.

6 Scan
======

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same size and threshold, whose SE pin
joins ``scan_en``, and every clock gate takes ``scan_en`` on its SE pin. A flip-flop whose D cone starts
at another clock or at a reset pin is a synchronizer's first stage and keeps its plain cell, so no chain
holds or ends on one. After the first global placement the chains are stitched by location: the
flip-flops of each clock are sorted into horizontal strips of equal count, 15 for ``clk`` and one for
``pclk``, and each chain runs east through the lower half of its strip and back west through the upper
half. Both ends of every chain thus lie at the west pins. Each ``scan_out`` is the last QN of its chain
ANDed with ``scan_en``, so it stays low in functional mode. Placement buffers ``scan_en`` as a tree.

7 Clock trees
=============

The tree of ``clk`` is built from its north-centre pin with LVT buffers from ``BUFx4`` to ``BUFx12f``, a
skew bound of 25 ps, and the trunk estimated on M5, where it is routed. The tree of ``pclk`` serves the
APB slave at the west end. Sign-off run 4 measured 296 ps of mean insertion at SS and 48 ps of skew for
``clk``, with every port register within 23 ps of the mean.

The 18 SRAM clock pins are taken off the net while the tree is built, because the tree builder would
otherwise give them a macro tree of their own. Each SRAM then gets one ``BUFx6f`` tap on a free-running
net of the tree, chosen so that its clock pin leads the registers that drive its inputs by 75 ps, in the
middle of the 60 to 100 ps window that the 50 ps hold window of the fakeram calls for. The tree stage
prices each tap wire from the placement, and a long one comes out far faster once routed (a tap wire of
144 um put one SRAM 180 ps ahead of its registers), so the route stage takes every tap outside the window
again on the extracted wires. A tap may change its tree net, size and place, only its own nets are routed
again, and the search runs twice because a moved tap can come out 30 ps off its estimate. A tap that
leaves its SRAM's reads less setup slack than the design had is taken only where no other tap reaches the
window. The route stage then gives each tap still outside the window the threshold flavour of its size
(L, R or SL) with the lead nearest 75 ps, which changes no wire. A later SRAM clock leaves its reads less
time, so setup and then hold are repaired once more on the extracted wires after the last change of the
taps. In route run 11 the leads lie between 64.0 and 90.2 ps. The route check of the landing checks fails on a lead outside the window.

8 Checks
========

``make check-floorplan`` holds the placed DEF and the flow settings to the targets of this document and
of the specification, and prints one line for each figure. The fault case ``make check-floorplan-fault``
moves ``lf_valid`` to the north edge and expects the check to fail on the pin sides.

.. table:: Floorplan check

   ========================  ===================================================================
   Figure                    Target
   ========================  ===================================================================
   utilization               62% of the core from the synthesized cells and macros, within 1%
   aspect                    core width 6 times its height, within 1%
   macros                    R0 or MY, flush south in one row, in the planned order
   pin columns               at least 8 um of logic beyond the halos at every pin edge
   back to back              macros without pins between them abut
   keep-outs                 no cell inside a macro halo
   pins                      every signal pin on its side; north group and south group centred
   layers                    signals on M1 to M7; M8 and M9 for the supplies, pins on M9
   SLVT                      at most 25% of the cells
   one-site gaps             none between placed cells
   scan                      16 chains, 15 in ``clk`` and one in ``pclk``, every scan pin on the
                             ``scan_en`` tree, no chain ending on a synchronizer's first stage
   ========================  ===================================================================
