.. ---------------------------------------------------------------
.. flow-place-1.rst  first placement of sgt_top at full size
.. ---------------------------------------------------------------

=================================
Placement run 1, full size
=================================

1 Run
=====

The flow ran from the RTL of commit ``f47a21f`` through synthesis, the floorplan and placement, on 8
threads. The floorplan placed the 18 macros, the pins, the taps and the grid, and swapped 19,144
flip-flops for scan flip-flops; 29 synchronizer first stages kept their plain cells. Placement ran
timing-driven global placement, stitched the 16 chains by location, buffered the ports and repaired
slew and load (652 buffers, 823 cells resized), and legalized with no one-site gaps. Timing is at the
slow corner in the functional mode, with the scan flip-flops, the clock gate, 5% derates, 10% on the
SRAMs, 21 ps of uncertainty, ideal clocks and wires estimated from the placement.

.. table:: Results

   ===============================  ===================  ===========================================
   Figure                           Value                Note
   ===============================  ===================  ===========================================
   Setup WNS                        -210.8 ps            lane 4, ``hit_s7`` to ``offset_y_s8``
   Setup TNS                        -32,366 ps           851 failing endpoints
   Hold WNS                         +40.4 ps             ideal clocks
   Placed utilization               65.4%                cells, taps and macros over the core
   Design area                      44,840 um2           macros 30,835 um2
   Floorplan check                  pass                 every figure met
   Early sign-off                   partial              lock, taps, sdc, constrained, exceptions
   Synthesis, floorplan, placement  37 s, 7 s, 21 s      wall time of each stage
   ===============================  ===================  ===========================================

The goal at placement is a WNS no worse than -45 ps (5% of the period). It is missed by 166 ps, and
every failing path lies inside one unit.

2 Density and timing weights
============================

The first placements at a target density of 0.70 spread the dense multipliers of the lanes into the
empty channel of the west half: on one draw a lane's product path carried 7 to 8 fF on xp33 drivers and
missed by 443 ps, while another draw of the same netlist missed by 244 ps. Three settings were compared
on the netlist of this run, each over several seeds.

.. table:: Placed setup slack by setting

   ====================================  ======  =========  ===========
   Density and timing weights            Seed    WNS (ps)   TNS (ns)
   ====================================  ======  =========  ===========
   0.70, default weights                 1       -473.3     -38.3
   0.70, default weights                 2       -244.1     -54.4
   0.80, default weights                 1       -235.1     -39.3
   0.85, default weights                 1       -185.7     -33.6
   0.85, default weights                 2       -232.1     -36.6
   0.85, default weights                 3       -166.6     -27.8
   0.85, weights up to 10 on 20%         1       -210.8     -32.4
   0.85, weights up to 10 on 20%         2       -203.2     -33.1
   0.85, weights up to 10 on 20%         3       -194.6     -30.8
   ====================================  ======  =========  ===========

The flow now places at 0.85 with net weights up to 10 on the latest 20% of the nets, which gave the
steadiest slack over the three seeds. A global route of the chosen placement, outside the flow, showed
the same overflow as at 0.70 (492 edges over capacity, 411 of them on M6, the one free horizontal layer
over the macros) and a WNS of -341 ps on the routed estimates. The tightest spots are the pin edges of
the moment pairs at the south edge of the core, which the routing stage must watch.

3 Units held to their columns
=============================

Without guidance the placer puts each lane's logic one column nearer the centre than its SRAM: the
median cell of lane 0 lies at x = 68 um against the pin edge of its SRAM at 25 um, and that of lane 4 at
311 um against 365 um. The APB registers sit at x = 243 um, beside the units that read their
configuration, 240 um from the APB pins. Two runs held units to their columns and the channel above
them with inclusive placement regions, on the same netlist and seed.

.. table:: Placed setup slack with placement regions

   ===================================  =========  ===========  ==========
   Units held to their columns          WNS (ps)   TNS (ns)     Endpoints
   ===================================  =========  ===========  ==========
   none                                 -210.8     -32.4        851
   the lanes                            -1379.6    -46.0        810
   every unit but the glue              -1192.7    -392.8       2632
   ===================================  =========  ===========  ==========

Held lanes pulled the sequencer apart between the eight model SRAMs and the history SRAMs at the east
end, and its own paths grew to 2.2 ns on xp33 cells driving 29 fF. Held units also split the moment
accumulator between its two columns. The flow therefore leaves placement free. The sequencer writes
every model SRAM and both history SRAMs over the full length of the row without a transport register,
and the lanes can stay beside their SRAMs only once that bus is registered along the channel.

4 Failing endpoints by unit
===========================

Every unit with a failing endpoint is listed, worst first.

.. table:: Failing endpoints by unit

   ================  =========  ==========  ==========
   End unit          Endpoints  Worst (ps)  TNS (ps)
   ================  =========  ==========  ==========
   ``g_lane[4]``            51      -210.8     -2965.0
   ``u_moments``           136      -154.1     -7807.6
   ``g_lane[0]``            67      -153.8     -2594.8
   ``u_projector``          18      -148.1     -1025.8
   ``g_lane[3]``            69      -110.9     -3187.3
   ``g_lane[5]``            47       -80.6     -1836.8
   ``g_lane[7]``            47       -77.8     -1550.3
   ``u_sequencer``         276       -77.1     -6788.6
   ``g_lane[2]``            52       -75.6     -1929.3
   ``g_lane[6]``            39       -75.1     -1240.9
   ``u_neighbor``            2       -74.2      -142.7
   ``g_lane[1]``            47       -63.0     -1297.1
   ================  =========  ==========  ==========

5 Worst paths
=============

The table gives the worst path of each pair of start and end words, worst first, with the number of
cells on the path. All 20 start and end in the same unit.

.. table:: Worst 20 paths

   ========  =====  ===============  ================================================  ================================================
   Slack     Cells  Unit             Start                                             End
   (ps)
   ========  =====  ===============  ================================================  ================================================
   -210.8    18     ``g_lane[4]``    ``hit_s7``                                        ``offset_y_s8[14]``
   -154.1    22     ``u_moments``    ``terms_s18[65]``                                 ``sum_s19[0][349]``
   -153.8    22     ``g_lane[0]``    ``u_model_ram`` ``rd_out[48]``                    ``offset_y_s8[16]``
   -148.1    24     ``u_projector``  ``cell_pending[3]``                               ``words_taken[4]``
   -138.3    24     ``u_projector``  ``cell_pending[3]``                               ``lmi_ready``
   -110.9    19     ``g_lane[3]``    ``y_s7[3]``                                       ``px_low_s8[20]``
   -98.2     18     ``g_lane[3]``    ``error_y_s9[0]``                                 ``score[8]``
   -94.0     22     ``u_projector``  ``cell_pending[3]``                               ``map_count[1]``
   -87.4     21     ``g_lane[0]``    ``u_model_ram`` ``rd_out[0]``                     ``offset_x_s8[15]``
   -86.5     23     ``u_moments``    ``operand_s18[0][52]``                            ``sum_s19[0][82]``
   -85.4     19     ``g_lane[4]``    ``u_model_ram`` ``rd_out[69]``                    ``py_low_s8[22]``
   -80.6     16     ``g_lane[5]``    ``y_s7[4]``                                       ``py_low_s8[22]``
   -77.8     18     ``g_lane[7]``    ``x_s7[3]``                                       ``px_low_s8[21]``
   -77.1     18     ``u_sequencer``  ``multiplicand[17]``                              ``product[41]``
   -75.6     17     ``g_lane[2]``    ``u_model_ram`` ``rd_out[22]``                    ``px_low_s8[18]``
   -75.2     15     ``u_sequencer``  ``lane_live``                                     ``ev_split``
   -74.9     19     ``g_lane[7]``    ``x_s7[3]``                                       ``py_low_s8[22]``
   -74.2     27     ``u_neighbor``   ``valid_s15``                                     ``continue_new_s15``
   -71.5     17     ``g_lane[5]``    ``u_model_ram`` ``rd_out[75]``                    ``py_high_s8[20]``
   -70.6     18     ``g_lane[4]``    ``u_model_ram`` ``rd_out[17]``                    ``px_high_s8[19]``
   ========  =====  ===============  ================================================  ================================================

6 Diagnosis
===========

The lanes fail in stage 8, where the model word (from the SRAM, 240 ps after the clock, or from the
new-model bypass under ``hit_s7``) and the block position meet in the products of ``px``, ``py`` and
the offsets. The SRAM read, the bypass select and a sum of two 16 x 11 products do not fit one period,
and the next stage, from ``error`` into ``score``, misses by up to 98 ps as well. In
``sgt_moments`` the sum of the moment terms into ``sum_s19`` is 22 to 24 cells deep. In the projector
the logic from ``cell_pending`` to ``words_taken``, ``map_count`` and the ready output ``lmi_ready`` is
22 to 24 cells deep. The sequencer's multiplier and its split test from ``lane_live``
miss by 75 to 77 ps. In ``sgt_neighbor`` the accept loop from ``valid_s15`` to ``continue_new_s15`` is
27 cells deep and misses by 74 ps; it is the one-cycle loop, whose four outcomes should be
ready a stage earlier. These paths are for the RTL: placement cannot close 17 to 27 cells in 909 ps.

7 Open
======

Clock tree, routing and timing repair are not run yet, so these figures rest on ideal clocks and on the
typical-only SRAM views, and are estimates. The shift mode and hold at the fast corner were not
judged in this run.
