.. ---------------------------------------------------------------
.. flow-synth-cells.rst  synthesized cells of sgt_top by unit
.. ---------------------------------------------------------------

=====================================
Synthesis at full size, cells by unit
=====================================

1 Run
=====

``sgt_top`` was synthesized at full size from the RTL of commit ``e03767a``, with ``LANES`` = 8 as the
RTL sets it, at the slow corner (SS, 0.63 V, 100 C) on LVT and RVT cells and against
``constraints/sgt_func.sdc``. Every register keeps its name and polarity, and the units keep their
borders so that each cell of the flat netlist carries the name of its unit. The run took 24 s on 8
threads.

2 Cells by unit
===============

The table counts the standard cells of the flat netlist by instance prefix, beside the estimates made
before the RTL was written. The wrappers' cells are counted in the units that hold them, and the 500
estimated for them are in the total.

.. table:: Cells by unit

   =======================================  ========  ========  ==========  ============  ======
   Unit                                        Cells      Plan   Registers    Area (um2)   SRAMs
   =======================================  ========  ========  ==========  ============  ======
   ``sgt_reset_sync`` (``u_reset_core``)           3                     3           0.9       0
   ``sgt_reset_sync`` (``u_reset_apb``)            3                     3           0.9       0
   ``sgt_field_in``                            1,661     1,500         487         227.8       0
   ``sgt_projector``                           6,102     4,500       1,354         787.1       2
   ``sgt_window``                              3,083     1,500         858         422.7       4
   ``sgt_candidates``                         11,976     2,500       2,046       1,430.5       0
   ``sgt_select``                              1,441     2,500         386         195.1       0
   ``sgt_neighbor``                            1,304     1,500         204         150.4       0
   ``sgt_new_models``                          1,626     1,500         440         210.4       0
   ``sgt_moments``                            12,827    11,000       2,900       1,664.8       4
   ``sgt_sequencer``                          12,863     6,000       2,657       1,624.1       0
   ``sgt_field_out``                           5,959     2,500       2,010         910.3       0
   ``sgt_apb_regs``                            2,845     2,500         654         354.2       0
   ``sgt_lane`` (``g_lane[0]``)                3,374     5,000         468         416.1       1
   ``sgt_lane`` (``g_lane[1]``)                3,384     5,000         468         416.9       1
   ``sgt_lane`` (``g_lane[2]``)                3,397     5,000         468         416.6       1
   ``sgt_lane`` (``g_lane[3]``)                3,377     5,000         468         417.0       1
   ``sgt_lane`` (``g_lane[4]``)                3,410     5,000         468         417.1       1
   ``sgt_lane`` (``g_lane[5]``)                3,399     5,000         468         417.3       1
   ``sgt_lane`` (``g_lane[6]``)                3,409     5,000         468         419.8       1
   ``sgt_lane`` (``g_lane[7]``)                3,385     5,000         468         416.1       1
   ``sgt_top`` (transport, delay line)         4,769                 2,358         794.5       0
   Total                                      93,597    78,000      20,104      12,110.7      18
   =======================================  ========  ========  ==========  ============  ======

3 Findings
==========

The design has 93,597 standard cells, 20% over the estimated 78,000 and 0.60 of the sign-off ceiling of
156,000. The lanes come out at 3,400 cells each against 5,000, while the candidate unit (4.8 times), the
sequencer and the window (2.1 times each) and ``sgt_field_out`` (2.4 times) are far over their
estimates. A fifth of the cells are registers, 20,104 in all, and the top level holds 2,358 of them in
the transport stages and the block delay line. Standard cells take 12,111 um2, or 0.129 um2 a cell
against the estimated 0.12, which sets the outline derived in the floorplan document (Dogwhelk-SGT
floorplan, section 2).

Synthesis estimates that the clock is missed by 34 ps, on the moment sum from ``terms_s18`` into
``sum_s19``. After placement and setup repair the same netlist has a WNS of +26.3 ps with no failing
endpoint.
