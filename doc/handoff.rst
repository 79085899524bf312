.. ---------------------------------------------------------------
.. handoff.rst  hand-off views of sgt_top and their checks
.. ---------------------------------------------------------------

==============================
Dogwhelk-SGT hand-off views
==============================

1 Views
=======

Chip integration receives ``sgt_top`` as a set of views of one routed database, the late-kit ECO's
(``build/eco/finish/final.odb`` with its DEF and GDS). ``make handoff`` writes them into
``build/handoff/`` from committed scripts, and each layout session runs on 4 threads. The views are
listed below with the script that writes each.

.. table:: Hand-off views in ``build/handoff/``

   ==========================  ===================================================  ==============================
   File                        Contents                                             Written by
   ==========================  ===================================================  ==============================
   ``sgt_top.gds``             the merged GDS that sign-off reads, with the SRAMs   copy of the ECO's GDS
                               as empty cells
   ``sgt_top.v``               gate netlist without taps, fill and decap            ``flow/handoff_views.tcl``
   ``sgt_top_physical.v``      gate netlist with taps, fill, decap and the supply   ``flow/handoff_views.tcl``
                               connections, for LVS
   ``sgt_top.lef``             abstract: signal pins, the M9 straps as ``VDD`` and  ``flow/handoff_views.tcl``
                               ``VSS`` pins, each used layer one obstruction
   ``sgt_top_SS.lib`` (TT,     Liberty timing model of the functional mode          ``flow/handoff_model.tcl``
   FF)
   ``sgt_top_SS.spef`` (TT,    parasitics on the late-kit extraction rules          ``flow/handoff_views.tcl``
   FF)
   ``sgt_func.sdc``,           the constraints of both modes, copies                copy of ``constraints/``
   ``sgt_shift.sdc``
   ``sgt_top.pins``            pin order file (section 4)                           ``flow/pin_order.py``
   ==========================  ===================================================  ==============================

The abstract's supply pins are the 60 ``VDD`` and 60 ``VSS`` straps on M9, 1.6 um wide, over the full
core height (y = 2.151 to 109.629 um), marked ``USE POWER`` and ``USE GROUND``. The abstract writer gives
them from the database, so no step adds them. Every signal pin is a 0.024 um wide shape on M4 (east and
west edges) or M5 (north and south edges) at the die edge. Every layer that the block uses is one
obstruction over the whole die, since the chip routes nothing over the block on M1 to M7 and joins the
supply only at the M9 straps.

The views stand at three corners. The kit has one set of extraction rules, so the three SPEF files hold
one extraction on the late rules (``build/late/rcx_late.rules``) and are the same file. The SRAM
Liberty views are typical only and serve every corner.

.. table:: Corners of the views

   ======  =========  ===========  ===================================  ========================
   Corner  Supply     Temperature  Cell Liberty                         Extraction
   ======  =========  ===========  ===================================  ========================
   SS      0.63 V     100 C        ASAP7 NLDM SS, R, L and SL flavours  late rules, one SPEF
   TT      0.70 V     25 C         ASAP7 NLDM TT, R, L and SL flavours  late rules, one SPEF
   FF      0.77 V     0 C          ASAP7 NLDM FF, R, L and SL flavours  late rules, one SPEF
   ======  =========  ===========  ===================================  ========================

2 Building
==========

``make handoff`` reads the database, the DEF and the GDS named by ``HANDOFF_ODB``, ``HANDOFF_DEF`` and
``HANDOFF_GDS``, the rules named by ``HANDOFF_RULES`` and the floorplan plan named by ``HANDOFF_PLAN``.
By default these are the ECO's files, the late-kit rules and the frozen floorplan's ``plan.json``, and
the rule depends on them, so a stale ECO is rebuilt first. Naming other files on the command line makes
them the prerequisites instead, which writes the views of another database without starting any flow:

.. code-block:: text

   make handoff HANDOFF_ODB=build/sgt/finish/final.odb HANDOFF_DEF=build/sgt/final.def \
                HANDOFF_GDS=build/sgt/final.gds

One session writes both netlists, the abstract and the extraction. Each Liberty model is written in a
session of its own, which loads only its corner's libraries, because with several corners loaded the
fast model takes the slow clock to output. The abstract and the models name the script that wrote them
on their first line. On the frozen database the whole target took about 30 s, and two runs wrote the
same files byte for byte. ``make views`` copies the abstract, the three models and the pin order file
into ``views/``, where they are committed.

3 Timing model
==============

The model is the layout tool's model writer applied to the routed design with its SPEF, one corner at a
time, under the functional SDC without its ``set_driving_cell`` lines, because the driver's delay would
otherwise enter every arc. The scan shift mode has no model. The arcs are listed below.

.. table:: Arcs of the model

   ===================  =====================================  ================================================
   Arc                  Ports                                  Tables
   ===================  =====================================  ================================================
   setup, hold          every timed input, against ``clk`` or  clock pin slew by data pin slew
                        ``pclk``
   clock to output      every timed output; late in the plain  clock pin slew by output load
                        group, early in the group with an
                        ``sdf_cond``
   period, pulse        ``clk`` and ``pclk``                   minimum period, pulse width, clock tree latency
   width, tree
   ===================  =====================================  ================================================

The setup and hold arcs include the SDC's 5% derates and the delay arcs include none, because the top
derates a model's delay arcs as cell delays and none of its checks. Clock uncertainty is left to the top. The
reset inputs ``rst_n`` and ``presetn`` have a setup arc to their synchronizer's first stage and no hold
arc, and the SDC's 900 ps bound on them is not in the model, so the top must keep it. ``scan_en``,
``scan_out[*]``, ``apb_paddr[0]`` and ``apb_paddr[1]`` have no arc, because case analysis holds
``scan_en`` at 0 and the two address bits are not decoded. The model leaves out the bounds between
``clk`` and ``pclk``, which lie inside the block. The load index of an output is the total load on its
net, which includes the output pin's own capacitance of 0.18 to 0.64 fF.

4 Pin order file
================

``flow/pin_order.py`` writes ``sgt_top.pins`` from the pin plan of the floorplan stage
(``build/sgt/floorplan/plan.json``). Its first line names the script, and each further line describes
one port in the columns below, edge by edge (north, south, east, west).

.. table:: Columns of the pin order file

   ======  ===========================================================================
   Column  Content
   ======  ===========================================================================
   1       edge: ``north``, ``south``, ``east`` or ``west``
   2       order along the edge, from 1 at the west end (north and south) or the south
           end (east and west)
   3       layer
   4, 5    x and y of the pin's planned place on the die edge in um, from the lower
           left corner of the die
   6       port name
   ======  ===========================================================================

The file lists 486 ports: 68 on the north edge, 42 on the south, 260 on the east and 116 on the west. An
example line:

.. code-block:: text

   north     1 M5    318.108   111.780  mf_data[0]

5 Checks
========

Three checks hold the views to the design. They are listed below with their fault cases.

.. table:: Checks of the views

   =====================  ============================================  =================================================
   Check                  Holds                                         Fault case
   =====================  ============================================  =================================================
   sign-off, rebuilt      the committed views equal the ones built      sign-off's own
                          from the ECO (Liberty within 1% or 0.5 ps)
   ``make check-pins``    edge, order and layer of every signal pin of  ``make check-pins-fault``: a swapped pair of
                          the DEF and of the abstract against the pin   neighbouring pins in both, and an abstract
                          order file, and the abstract's supply pins    without its ``VSS`` pin
                          against the DEF's M9 straps
   ``make check-model``   every port arc of the full design at SS and   ``make check-model-fault``: one arc dropped and
                          FF against the model, within 4 ps             one delayed by 12 ps
   =====================  ============================================  =================================================

5.1 Model check
---------------

``flow/model_check.tcl`` times the full design at one corner in its own session, from the database and
that corner's SPEF, and ``scripts/check_model.py`` compares the result with the model. The session keeps
the SDC's drivers and loads, so that the ports have the slews of the SDC's driver. Each input launches
and each output is captured at the clock edge itself, with no reference pin and no uncertainty. The
derates stay for setup and hold and are removed for the clock to output, as the model states them. The
reset ports' 900 ps bound is left out, because the model states the setup check behind it.

For every port, edge and side the worst path is reported, and its arc is taken from the points of the
report. The setup requirement is the data delay from the pin plus the setup time, less the clock latency
from the clock pin. The hold requirement is that latency plus the hold time, less the data delay. The
clock to output is the arrival at the port less the arrival at the clock pin. The model's table is read at
the clock pin slew and the data pin slew of that path, or at the SDC's 5 fF plus the pin's capacitance,
linearly between the two closest index points. The check fails on an arc of the design that the model
lacks, on an arc of the model that the design lacks, and on a difference above the margin.

On the ECO of route run 11 the check fails on the two setup arcs of ``lmi_valid`` at SS, which the model
states 12.9 ps (fall) and 8.7 ps (rise) below the full design. Every other arc lies within 3.1 ps. The
cause was not found, so a top that reads the SS model must allow 13 ps more setup at ``lmi_valid`` than
the model states (``signoff/pending``, ``check-model``).

5.2 Margin
----------

The margin is 4 ps. It must pass the model's own error and stay small against the top's hold uncertainty
of 8 ps. The model's own error has three parts. The design's inputs are driven through the SDC's
``BUFx2`` and the port's wire, while the model states its arcs for a ramp of the same slew at the pin,
and on the slowest APB inputs (60 to 110 ps of slew at SS) that differs by up to 1.9 ps at SS and 1.2 ps
at FF. Reading the tables linearly between index points differs from a quadratic through the three
nearest points by up to 0.7 ps on the data slew axis and 0.2 ps on the clock slew axis. The reports give
times to four digits, 0.05 ps below 1 ns, and three of them enter each arc. The parts add up to 2.95 ps.
Rounded up to a whole picosecond, with one more kept for the ECO's changes to the port wires, this gives
4 ps, half the hold uncertainty.
