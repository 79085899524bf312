.. ---------------------------------------------------------------
.. flow-place-2.rst  placement with setup repair, full size
.. ---------------------------------------------------------------

==========================================
Placement run 2, setup repair at placement
==========================================

1 Run
=====

The first placement run left paths in which one weak driver carried 15 to 30 fF of wire: a scan
flip-flop of size 1 or an xp33 inverter that global placement had put in as a buffer. Such a cell adds
300 to 800 ps to a path of a few gates, and it moved the worst path from unit to unit with every seed
or setting. Placement now ends with setup repair by sizing and buffering, without pin swaps, followed
by a second legalization, and layout repair no longer uses xp33 cells. This run repeats run 1 on the
same RTL (commit ``f47a21f``), floorplan and seed, with the same derates, uncertainty, scan flip-flops
and clock gate, at the slow corner in the functional mode. The placement stage took 31 s on 8
threads.

.. table:: Placed timing before and after setup repair

   ==============================  ==============  ==============
   Figure                          Run 1           Run 2
   ==============================  ==============  ==============
   Setup WNS                       -210.8 ps       -92.2 ps
   Setup TNS                       -32,366 ps      -11,049 ps
   Failing endpoints               851             396
   Hold WNS (ideal clocks)         +40.4 ps        +39.8 ps
   Placed utilization              65.4%           65.4%
   Floorplan check                 pass            pass
   ==============================  ==============  ==============

Repair took out 2,045 buffers, put in 2,089, and resized 29,651 cells, 15,084 of them from RVT to LVT;
SLVT stays barred until the clock tree. Seeds 2 and 3 gave -116.1 ps and -103.3 ps of WNS and -17.8 ns
and -11.9 ns of TNS. The goal of -45 ps is missed by 47 ps.

2 Failing endpoints by unit
===========================

Every unit with a failing endpoint is listed, worst first.

.. table:: Failing endpoints by unit

   ================  =========  ==========  ==========
   End unit          Endpoints  Worst (ps)  TNS (ps)
   ================  =========  ==========  ==========
   ``g_lane[0]``            42       -92.2     -1298.3
   ``g_lane[3]``            51       -75.8     -1669.1
   ``g_lane[4]``            48       -75.3     -1605.8
   ``u_moments``            51       -59.4     -1225.4
   ``g_lane[2]``            47       -58.5     -1283.9
   ``u_neighbor``            2       -54.6       -91.3
   ``g_lane[6]``            34       -51.9      -919.1
   ``g_lane[7]``            33       -51.7      -821.0
   ``g_lane[1]``            37       -50.8      -961.0
   ``g_lane[5]``            36       -49.1      -966.6
   ``u_sequencer``          13       -45.2      -179.9
   ``u_projector``           2       -13.7       -27.4
   ================  =========  ==========  ==========

3 Worst paths
=============

The table gives the worst path of each pair of start and end words, worst first, with the number of
cells on the path. Every failing path starts and ends in one unit.

.. table:: Worst paths after setup repair

   ========  =====  ===============  ================================================  ==========================
   Slack     Cells  Unit             Start                                             End
   (ps)
   ========  =====  ===============  ================================================  ==========================
   -92.2     21     ``g_lane[0]``    ``u_model_ram`` ``rd_out[48]``                    ``offset_y_s8[15]``
   -78.9     21     ``g_lane[0]``    ``u_model_ram`` ``rd_out[0]``                     ``offset_x_s8[15]``
   -75.3     19     ``g_lane[4]``    ``u_model_ram`` ``rd_out[85]``                    ``py_low_s8[22]``
   -59.4     27     ``u_moments``    ``terms_s18[93]``                                 ``sum_s19[0][201]``
   -54.6     26     ``u_neighbor``   ``valid_s15``                                     ``continue_new_s15``
   -51.7     16     ``g_lane[7]``    ``u_model_ram`` ``rd_out[78]``                    ``py_high_s8[20]``
   -51.1     16     ``g_lane[3]``    ``u_model_ram`` ``rd_out[37]``                    ``px_low_s8[18]``
   -46.0     19     ``g_lane[3]``    ``u_model_ram`` ``rd_out[33]``                    ``px_high_s8[20]``
   -45.2     20     ``u_sequencer``  ``multiplicand[1]``                               ``product[41]``
   -36.7     25     ``u_neighbor``   ``decision[17]``                                  ``continue_old_s15``
   -25.3     19     ``g_lane[2]``    ``px_low_s8[7]``                                  ``error_x_s9[16]``
   -15.7     22     ``u_sequencer``  ``digit[1]``                                      ``product[50]``
   -13.7     19     ``u_projector``  ``operand_b[2]``                                  ``partial_low[21]``
   -6.7      24     ``u_moments``    ``u_rr.product[7]``                               ``sum_s19[0][497]``
   -4.9      21     ``g_lane[4]``    ``px_high_s8[0]``                                 ``error_x_s9[16]``
   -1.1      21     ``u_sequencer``  ``n[3]``                                          ``remainder[72]``
   ========  =====  ===============  ================================================  ==========================

Only 16 pairs of words fail, so the table holds 16 rows.

4 Diagnosis
===========

What is left is logic depth. Every lane misses from its model SRAM into stage 8, where the read word
meets the bypass select and the products of ``px`` and ``py``: 16 to 21 cells after the 240 ps of the
SRAM read. Lane 0, whose logic lies 43 um from the pins of its SRAM (Placement run 1, full size, section 3), is
the worst.
The moment sum into ``sum_s19`` is 24 to 27 cells deep, the neighbor accept loop 25 to 26 cells, and
the sequencer's multiplier 20 to 22. These paths are for the RTL.

5 Open
======

The figures rest on ideal clocks, estimated wires and the typical-only SRAM views, and are estimates.
Shift mode and hold at the fast corner were not judged at placement.
