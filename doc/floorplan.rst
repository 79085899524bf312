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

The core is sized at 62% utilization of the synthesized standard cells and the macros, with a height
of six times its width. The figures below are those of the current synthesis; the outline is derived
again at each synthesis and fixed at RTL freeze.

.. table:: Outline derivation

   =====================================  ===================  ==========================================
   Quantity                               Value                Derivation
   =====================================  ===================  ==========================================
   Standard cells after synthesis         12,111 um2           93,597 cells, LEF sizes
   Macros                                 30,835 um2           14 x 16.72 x 84 plus 4 x 33.25 x 84
   Core area at 62%                       69,267 um2           (12,111 + 30,835) / 0.62
   Core height                            107.46 um            sqrt(69,267 / 6) = 107.45, to a row pair
   Core width                             644.76 um            6 x height, to a site
   Starting utilization                   62.0%                42,945 / (644.76 x 107.46)
   North channel                          22.38 um             107.46 - 84 - 1.08 halo
   Core margin                            2.16 um              8 rows and 45 M4 tracks
   Die                                    649.08 x 111.78 um   core plus the margin on each side
   =====================================  ===================  ==========================================

The margin is a whole number of rows and of M4 tracks, so the macros sit flush with the south edge of
the core with their pins on track. The channel may shrink to 16 um before the core is held taller
than the utilization gives.

3 Macro row
===========

The widths of the logic columns share what the macros leave of the core length in proportion to the
synthesized area of the units that each column holds, with at least 8 um of logic beyond the 1.08 um
halos. The table lists the row from west to east at the current synthesis.

.. table:: Macro row, west to east

   ========  ==========================================  ==========  ================================
   x (um)    Slot                                        Width (um)  Orientation or contents
   ========  ==========================================  ==========  ================================
   2.16      column west and lane 0                      23.32       APB, resets, lane 0
   25.49     ``g_lane[0].u_lane.u_model_ram``            16.72       R0, pins west
   42.23     ``g_lane[1].u_lane.u_model_ram``            16.72       MY, pins east
   58.95     column lanes 1 and 2                        19.45       lanes 1 and 2
   78.41     ``g_lane[2].u_lane.u_model_ram``            16.72       R0, pins west
   95.15     ``g_lane[3].u_lane.u_model_ram``            16.72       MY, pins east
   111.87    column lane 3                               10.81       lane 3
   122.69    ``u_moments.u_pair0_lo``                    33.25       MY, pins east
   155.94    column moment pair 0                        19.43       pair 0 read-modify-write
   175.39    ``u_moments.u_pair0_hi``                    33.25       R0, pins west
   208.64    column centre                               61.55       select, neighbor, new models,
                                                                     sequencer, field in and out
   270.22    ``u_moments.u_pair1_lo``                    33.25       MY, pins east
   303.47    column moment pair 1                        19.43       pair 1 read-modify-write
   322.92    ``u_moments.u_pair1_hi``                    33.25       R0, pins west
   356.17    column lane 4                               10.81       lane 4
   366.98    ``g_lane[4].u_lane.u_model_ram``            16.72       R0, pins west
   383.72    ``g_lane[5].u_lane.u_model_ram``            16.72       MY, pins east
   400.44    column lanes 5 and 6                        19.52       lanes 5 and 6
   420.01    ``g_lane[6].u_lane.u_model_ram``            16.72       R0, pins west
   436.75    ``g_lane[7].u_lane.u_model_ram``            16.72       MY, pins east
   453.47    column lane 7                               10.79       lane 7
   464.29    ``u_window.u_bank0``                        16.72       MY, pins east
   481.01    column window banks 0 and 1                 36.22       candidates, window
   517.27    ``u_window.u_bank1``                        16.72       R0, pins west
   534.01    ``u_window.u_bank2``                        16.72       MY, pins east
   550.73    column window banks 2 and 3                 10.16       window
   560.90    ``u_window.u_bank3``                        16.72       R0, pins west
   577.64    ``u_projector.u_hist0``                     16.72       MY, pins east
   594.36    column projector                            18.49       projector
   612.85    ``u_projector.u_hist1``                     16.72       R0, pins west
   629.57    column east                                 17.35       label-map queue, DMA pins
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
   M8       mesh                1.6          21.6        M8 to M9 at a 0.114 um cut pitch
   M9       mesh and pins       1.6          21.6
   =======  ==================  ===========  ==========  ========================================

The cut pitches between M6 and M7 and between M8 and M9 avoid the via spacing faults that the default
arrays give on ASAP7. Signals use M2 to M7, clocks M4 to M7.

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

7 Checks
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
