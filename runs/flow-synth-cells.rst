.. ---------------------------------------------------------------
.. flow-synth-cells.rst  synthesized cells of sgt_top by unit
.. ---------------------------------------------------------------

=====================================
Synthesis at full size, cells by unit
=====================================

1 Run
=====

``sgt_top`` was synthesized at full size from the RTL of commit ``f47a21f``, with ``LANES`` = 8 as the
RTL sets it, at the slow corner (SS, 0.63 V, 100 C) on LVT and RVT cells and against
``constraints/sgt_func.sdc``. Every register keeps its name and polarity, and the units keep their
borders so that each cell of the flat netlist carries the name of its unit. The run took 37 s on 8
threads.

2 Cells by unit
===============

The table counts the standard cells of the flat netlist by instance prefix, beside the estimate of the
architecture plan. The wrappers' cells are counted in the units that hold them, and the plan's 500 for
them is in its total.

.. table:: Cells by unit

   =======================================  ========  ========  ==========  ============  ======
   Unit                                        Cells      Plan   Registers    Area (um2)   SRAMs
   =======================================  ========  ========  ==========  ============  ======
   ``sgt_reset_sync`` (``u_reset_core``)           3                     3           0.9       0
   ``sgt_reset_sync`` (``u_reset_apb``)            3                     3           0.9       0
   ``sgt_field_in``                            1,629     1,500         487         227.3       0
   ``sgt_projector``                           5,763     4,500       1,351         764.4       2
   ``sgt_window``                              3,082     1,500         858         422.8       4
   ``sgt_candidates``                         11,802     2,500       2,046       1,419.1       0
   ``sgt_select``                              1,332     2,500         386         191.6       0
   ``sgt_neighbor``                            1,191     1,500         204         141.3       0
   ``sgt_new_models``                          1,624     1,500         440         210.3       0
   ``sgt_moments``                            12,214    11,000       2,900       1,627.9       4
   ``sgt_sequencer``                          12,353     6,000       2,657       1,597.3       0
   ``sgt_field_out``                           5,915     2,500       2,010         903.7       0
   ``sgt_apb_regs``                            2,754     2,500         654         350.2       0
   ``sgt_lane`` (``g_lane[0]``)                3,017     5,000         352         364.7       1
   ``sgt_lane`` (``g_lane[1]``)                2,921     5,000         352         358.9       1
   ``sgt_lane`` (``g_lane[2]``)                2,921     5,000         352         359.7       1
   ``sgt_lane`` (``g_lane[3]``)                2,899     5,000         352         357.9       1
   ``sgt_lane`` (``g_lane[4]``)                2,898     5,000         352         357.8       1
   ``sgt_lane`` (``g_lane[5]``)                2,939     5,000         352         360.3       1
   ``sgt_lane`` (``g_lane[6]``)                2,872     5,000         352         357.4       1
   ``sgt_lane`` (``g_lane[7]``)                2,881     5,000         352         357.1       1
   ``sgt_top`` (transport, delay line)         4,756                 2,358         794.1       0
   Total                                      87,769    78,000      19,173      11,525.7      18
   =======================================  ========  ========  ==========  ============  ======

3 Findings
==========

The design has 87,769 standard cells, 12.5% over the plan's 78,000 and 0.56 of the sign-off ceiling of
156,000. The lanes come out at 2,900 cells each against 5,000, while the candidate unit (4.7 times), the
sequencer and the window (2.1 times each) and ``sgt_field_out`` (2.4 times) are far over their
estimates. A fifth of the cells are registers, 19,173 in all, and the top level holds 2,358
of them in the transport stages and the block delay line. Standard cells take 11,526 um2, or 0.131 um2
a cell against the plan's 0.12, which sets the outline derived in the floorplan document (Dogwhelk-SGT
floorplan, section 2).

Synthesis estimates that the clock is missed by 87 ps, on the path from the model SRAM of lane 7 into
``offset_y_s8``; the placed timing is in the record of the first placement run.
