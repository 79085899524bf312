.. ---------------------------------------------------------------
.. timing-a.rst  lane and projector paths fixed in the RTL
.. ---------------------------------------------------------------

==============================================
Timing run A, lane and projector paths in RTL
==============================================

1 Run
=====

The lane, projector, selection and neighbor paths of Placement run 2 were taken back to the RTL. Each
variant ran through synthesis, the floorplan and placement under make on 4 threads, with the flow and
the other units of commit ``2457c82``, which ends placement with setup repair. Timing is at the slow
corner in the functional mode, with the scan flip-flops, the clock gate, 5% derates (10% on the SRAMs),
21 ps of uncertainty and ideal clocks. The base is that tree with the lane and projector of commit
``3e52b35``, and the result is the tree of commit ``e03767a``.

The table compares the base with the result on placement seed 1.

.. table:: Placed timing before and after

   ==============================  ==============  ==============
   Figure                          Before          After
   ==============================  ==============  ==============
   Synthesis estimate              87 ps late      34 ps late
   Latest path of the estimate     lane read       moment sum
   Setup WNS                       -92.2 ps        +16.5 ps
   Setup TNS                       -11,049 ps      0 ps
   Failing endpoints               396             0
   Hold WNS (ideal clocks)         +39.8 ps        +40.8 ps
   Cells                           87,769          93,597
   Registers                       19,173          20,104
   Cell area                       11,526 um2      12,111 um2
   Core                            641.5 x 106.9   644.8 x 107.5
   ==============================  ==============  ==============

2 Paths before
==============

The worst placed path of each unit in the base is listed below. The lanes fail in stage 7, where the
model word leaves its SRAM 240 ps after the clock.

.. table:: Worst path by unit, base

   ===============  =========  ==================================================
   Unit             Slack      Path
                    (ps)
   ===============  =========  ==================================================
   ``g_lane[0]``    -92.2      ``u_model_ram`` ``rd_out[48]`` to ``offset_y_s8``
   ``g_lane[3]``    -75.8      ``rd_out`` to ``offset_y_s8``
   ``g_lane[4]``    -75.3      ``rd_out[85]`` to ``py_low_s8``
   ``u_neighbor``   -54.6      ``valid_s15`` to ``continue_new_s15``
   other lanes      -58.5      ``offset_x_s8``, ``py_low_s8``, ``py_high_s8``
   ``u_projector``  -13.7      ``operand_b`` to ``partial_low``
   ``u_select``     +69.1      ``group_s13``
   ===============  =========  ==================================================

3 Diagnosis
===========

Synthesis gave the lane read path as its latest path, 87 ps late. Synthesis trades all spare time for
area up to the period it can reach, so the whole design was built for about 996 ps, and every unit came
out about equally late. At that point stage 7 of a lane held the SRAM read, the bypass select under
``hit_s7``, two 16 x 6 products and their 23-bit sum, and the 17-bit difference ``v - a0``. Stage 8 took
a 32-bit sum of three terms and stage 9 chained a negation, two additions and the saturation.

The projector paths showed in the runs without setup repair. At a placement density of 0.70 it missed
by 121.4 ps from ``partial_low`` to ``sum_y``, where the two partial products and the pending product
were added in two carry chains in a row. Once the sums were one tree, ``final_gx`` to ``queue_count``
missed by 99.9 ps, because the destination was formed before it was compared. ``lmi_valid``, which
arrives 450 ps into the cycle, enabled both 128-bit entries of the map queue and missed by 69.8 ps into
``accept_row``.

The neighbor path is not a fault of its structure. Synthesized alone, with its inputs 100 ps after the
clock, the unit met 650 ps and missed 550 ps by 55 ps. A distance test built from four signed sums
gained 16 ps there for 26% more area and was not kept. The selection network met in every run.

4 Fixes
=======

Three commits changed the RTL. The lane keeps its input at S5 and its score at S10, and the projector
its step numbers.

.. table:: RTL changes

   ===========  =================  ======================================================================
   Commit       Unit               Change
   ===========  =================  ======================================================================
   ``9ebe330``  ``sgt_lane``       the eight products registered apart in S7, ``a0`` and ``a3`` only
                                   selected there, the error of each axis one sum in S8, the cost one
                                   sum of both magnitudes and four times the terms in S9
   ``73eafa6``  ``sgt_projector``  each displacement sum one adder tree, the rounding constant added
                                   while ``a0`` and ``a3`` wait, each range bound the sign of its own sum
   ``e03767a``  ``sgt_projector``  the free map entry written under ``map_open``, a copy of
                                   ``lmi_ready``, and ``lmi_valid`` choosing between the next ready with
                                   and without a transfer
   ===========  =================  ======================================================================

Each change passed the unit bench of its unit, Verilator's lint and the testbench under the sign-off
command (14 of 14 items, 996 blocks per 1000 cycles). Each bench failed on a copy with a fault in the
new logic: a dropped sign term in the lane residual (88 of 3,409 checks failed), a product shifted by 5
in place of 6 (261 failed), a dropped range bound in the projector (10 of 25 cases failed), a map entry
written on every cycle (24 of 25 failed) and the two ready terms swapped (25 of 25 failed).

5 Results
=========

The worst placed path of each unit after the change is listed below for three placement seeds. The lane
registers grew from 352 to 468 each.

.. table:: Worst slack by unit after the change (ps)

   ===============  ========  ========  ========
   Unit             Seed 1    Seed 2    Seed 3
   ===============  ========  ========  ========
   lanes            +22.6     met       -26.7
   ``u_projector``  +22.2     met       -6.8
   ``u_neighbor``   +23.9     met       +19.8
   ``u_select``     +154.3    met       +35.7
   design           +16.5     +29.6     -49.1
   ===============  ========  ========  ========

On seed 3 the worst path is in the moments unit (-49.1 ps). The worst lane path there is
``g_lane[0]`` from ``rd_out[27]`` to ``a1_x_low_s8``, an SRAM read path, which the clock tree will
shorten by the 60 to 100 ps by which the plan clocks the SRAMs early.

On the flow of commit ``24d0d2e``, whose placement repair also rebuilds gates, the result placed at
+26.3 ps on seed 1 with no failing endpoint, its worst path from ``rd_out[21]`` to ``a1_x_high_s8`` in
``g_lane[3]``.

The development runs, made on the flow of commit ``3e52b35`` before placement had setup repair, show
how far the outcome of synthesis moves with small changes. The table gives the estimate and the placed
result of each.

.. table:: Runs without setup repair at placement

   ======================================  =============  =======  =========  ========  ==========
   RTL                                     Estimate late  Effort   WNS (ps)   TNS (ns)  Endpoints
   ======================================  =============  =======  =========  ========  ==========
   base                                    87 ps          3        -210.8     -32.4     851
   lane                                    104 ps         2        -241.9     -57.3     1,054
   lane, projector sums                    103 ps         2        -231.0     -52.1     1,025
   lane, projector sums and range          72 ps          2        -321.1     -17.4     410
   lane, projector, map entry              34 ps          2        -162.8     -17.1     455
   ======================================  =============  =======  =========  ========  ==========

Synthesis picks one of two efforts by its own rating. The runs that took the lower one were 34 to
104 ps late in the estimate, and from the lane change on their latest path lay in the moments unit. In
these runs one lane at a time had its cells placed 100 to 190 um from its SRAM, in the column of the
selection network or of a moment pair, and missed by 124 to 242 ps on the read path. Placement run 1,
section 3, explains why the lanes are not held to their columns.

6 Open
======

The figures rest on ideal clocks and on the typical-only SRAM views, and are estimates. Routing, the
shift mode and hold at the fast corner were not judged, and the equivalence checker was not run on
these netlists. The lane bench at first passed a copy whose rounding constant in stage 8 was ``0x3ffe``
in place of ``0x3fff``, which alters the error only when the product sum is one below a multiple of
2^14. It now scores two models with such sums at x = 1, and that copy fails 3 of its checks. The core
grew by 3.2 um in width and 0.5 um in height with the cell area, before the outline is frozen.
