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
or setting. Placement now ends with setup repair, by sizing, buffering and rebuilt gates, and a second
legalization, and layout repair no longer uses xp33 cells. This run repeats run 1 on the same RTL
(commit ``f47a21f``), floorplan and seed, with the same derates, uncertainty, scan flip-flops and clock
gate, at the slow corner in the functional mode. The placement stage took 33 s on 8 threads.

.. table:: Placed timing by repair

   ==============================  ===========  ==================  ===========
   Figure                          No repair    Sizing, buffering   Full repair
                                   (run 1)      without pin swaps   (this run)
   ==============================  ===========  ==================  ===========
   Setup WNS (ps)                  -210.8       -92.2               -18.2
   Setup TNS (ps)                  -32,366      -11,049             -88.9
   Failing endpoints               851          396                 11
   Hold WNS, ideal clocks (ps)     +40.4        +39.8               +40.3
   Design area (um2)               44,840       44,860              45,099
   Placed utilization              65.4%        65.4%               65.8%
   ==============================  ===========  ==================  ===========

The full repair resized 39,526 cells, 19,074 of them from RVT to LVT, took out 2,107 buffers and put in
2,286; SLVT stays barred until the clock tree. Over seeds 1 to 3 it gave a WNS of -18.2, +4.4 and
-39.5 ps, against -92.2, -116.1 and -103.3 ps without pin swaps. The goal of -45 ps is met on all
three. The rebuilt gates keep every register, so the equivalence checker still pairs the netlists
register by register, but it has more logic to prove between them.

The floorplan check passes, and the early sign-off of the placed DEF gives its best verdict, partial,
with lock, taps, constraints, exceptions and the SDC's limits passing.

2 Failing endpoints by unit
===========================

Every unit with a failing endpoint is listed, worst first; 454 endpoints have less than 45 ps of slack.

.. table:: Failing endpoints by unit

   ================  =========  ==========  ==========
   End unit          Endpoints  Worst (ps)  TNS (ps)
   ================  =========  ==========  ==========
   ``u_moments``             5       -18.2       -67.8
   ``g_lane[4]``             2        -9.4        -9.8
   ``g_lane[5]``             2        -4.8        -7.4
   ``g_lane[6]``             2        -2.4        -3.9
   ================  =========  ==========  ==========

3 Worst paths
=============

The table gives the worst path of each pair of start and end words, worst first, failing or not, with
the number of cells on the path.

.. table:: Worst 20 paths after setup repair

   ========  =====  ===============  ================================================  ==========================
   Slack     Cells  Unit             Start                                             End
   (ps)
   ========  =====  ===============  ================================================  ==========================
   -18.2     24     ``u_moments``    ``terms_s18[23]``                                 ``sum_s19[0][371]``
   -9.4      19     ``g_lane[4]``    ``u_model_ram`` ``rd_out[84]``                    ``py_low_s8[20]``
   -4.8      17     ``g_lane[5]``    ``u_model_ram`` ``rd_out[72]``                    ``py_high_s8[20]``
   -0.4      16     ``g_lane[4]``    ``u_model_ram`` ``rd_out[35]``                    ``px_low_s8[16]``
   9.6       18     ``g_lane[7]``    ``u_model_ram`` ``rd_out[33]``                    ``px_high_s8[16]``
   11.2      19     ``u_sequencer``  ``digit[1]``                                      ``product[42]``
   12.3      17     ``g_lane[5]``    ``u_model_ram`` ``rd_out[48]``                    ``offset_y_s8[14]``
   15.3      21     top to moments   ``blk_s[14][44]``                                 ``u_xvy.high[15]``
   16.4      19     ``g_lane[1]``    ``u_model_ram`` ``rd_out[0]``                     ``offset_x_s8[16]``
   17.6      19     ``g_lane[5]``    ``px_high_s8[5]``                                 ``error_x_s9[16]``
   18.1      26     ``u_neighbor``   ``decision[19]``                                  ``continue_old_s15``
   19.3      20     ``g_lane[0]``    ``py_low_s8[13]``                                 ``error_y_s9[16]``
   23.3      15     top to out       ``lf_ready``                                      ``lf_count[5]``
   24.4      22     ``u_sequencer``  ``divider_count[1]``                              ``remainder[72]``
   24.5      22     ``u_sequencer``  ``n[4]``                                          ``step[4]``
   25.9      19     top to moments   ``blk_s[14][58]``                                 ``u_xvx.high[15]``
   27.5      16     top to moments   ``blk_s[14][64]``                                 ``u_xy.low[17]``
   27.9      21     ``g_lane[4]``    ``px_low_s8[6]``                                  ``error_x_s9[16]``
   28.2      20     ``u_sequencer``  ``step[3]``                                       ``digit[1]``
   29.9      19     ``u_sequencer``  ``n[4]``                                          ``fit_live``
   ========  =====  ===============  ================================================  ==========================

"Top to moments" paths start in the block delay line of ``sgt_top`` and end in ``sgt_moments``; "top to
out" is the ready input ``lf_ready`` into the queue count of ``sgt_field_out``.

4 Diagnosis
===========

The worst paths are the sum of the moment terms into ``sum_s19`` (24 cells) and the lanes' stage 8,
from the model SRAM into the products ``px`` and ``py`` (16 to 19 cells after the 240 ps of the SRAM
read). The lanes' logic still lies one column nearer the centre than its SRAM, 43 to 54 um from the SRAM
pins (Placement run 1, full size, section 3), which costs these paths their wire. The neighbor accept
loop, the sequencer's multiplier and divider and the block delay line into the moment products follow
within 30 ps. The ready input ``lf_ready`` meets its 558 ps with 23 ps to spare. With 18 ps missed
over 11 endpoints the RTL is within the goal; the clock tree and its skew are still to come.

5 Open
======

The figures rest on ideal clocks, estimated wires and the typical-only SRAM views, and are estimates.
Shift mode and hold at the fast corner were not judged at placement.
