.. ---------------------------------------------------------------
.. model-1.rst  first hand-off views and timing model check
.. ---------------------------------------------------------------

==============================================
Model check run 1, frozen database
==============================================

1 Run
=====

The hand-off views and their checks were made on copies of the frozen routed database
(``build/sgt/finish/final.odb`` with its DEF and GDS) and on the late-kit views of ``make late-kit``. The
ECO database did not exist yet, so every figure below is of the frozen layout on the late extraction
rules. The conventions of the check were settled on the database that ``make gds`` built at commit
``3e15e90``, and the run was then repeated on the one built at commit ``9361237``, whose clock tree moves
17 port registers. The figures below are from ``9361237``, and those of ``3e15e90`` lie within 0.05 ps of
them. The copies were named on the command line (``HANDOFF_ODB``, ``HANDOFF_DEF``, ``HANDOFF_GDS``,
``HANDOFF_RULES``, ``HANDOFF_PLAN``), and ``make -n`` showed that no flow stage would run. Each layout
session ran on 4 threads.

``make handoff`` took 27 to 36 s from an empty folder, the longest beside an ECO run, and on each database
two runs wrote the same 13 files byte for byte. ``make check-model`` took 8 to 12 s, of which each
corner's session took about 4 s.
``make views`` copied the abstract, the models and the pin order file into ``views/``.

2 Check conventions
===================

The first comparison timed the full design without derates and read the output arcs at the SDC's 5 fF.
Setup then differed by up to 109 ps (``apb_paddr[4]`` at SS), about 5% of its data and clock paths. The
model writer keeps the SDC's derates in setup and hold and leaves them out of the clock-to-output arcs,
which the top derates as cell delays, so the check now keeps the derates for the inputs and removes them
for the outputs. Hold then still differed by up to 58 ps, because the hold time had been read with the
sign of the report's margin, which is the hold time negated. The output arcs came out 0.5 to 6.2 ps
short. The model indexes the total load of the net, which includes the output pin's own 0.18 to 0.64 fF,
and the check now reads it at 5 fF plus that capacitance. The largest differences at SS on the database
of ``3e15e90``, before and after, are given below.

.. table:: Largest difference at SS, model less design

   ================  =====================  ====================
   Arc               First reading (ps)     Final (ps)
   ================  =====================  ====================
   setup             +109.0                 +1.90
   hold              +49.0                  -1.78
   clock to output   -5.69                  +0.95
   (late)
   clock to output   -6.21                  -0.52
   (early)
   ================  =====================  ====================

3 Results
=========

Every port arc of the design has its arc in the model at both corners, and the model has no other.
The largest difference of each kind is given below. Setup and hold peak on ``apb_pwdata[11]``, whose
port net is driven through the SDC's driver with a slew of 61 ps at SS, where the model assumes a ramp at
the pin.

.. table:: Model against the full design, database of ``9361237``

   ======  ===============  =====  ==========  ===================
   Corner  Arc              Arcs   Largest     Port and edge
                                   (ps)
   ======  ===============  =====  ==========  ===================
   SS      setup            518    +1.89       apb_pwdata[11] fall
   SS      hold             514    -1.76       apb_pwdata[11] fall
   SS      clock to output  412    +0.96       apb_prdata[26] rise
           (late)
   SS      clock to output  412    -0.55       apb_prdata[7] rise
           (early)
   FF      setup            518    +1.16       apb_pwdata[11] fall
   FF      hold             514    -1.05       apb_pwdata[11] fall
   FF      clock to output  412    +0.48       apb_prdata[20] rise
           (late)
   FF      clock to output  412    -0.58       lf_data[23] fall
           (early)
   ======  ===============  =====  ==========  ===================

.. code-block:: text

   INFO SS setup       518 arcs, largest difference  +1.89 ps at apb_pwdata[11] fall (model 308.68, design 306.79)
   INFO FF hold        514 arcs, largest difference  -1.05 ps at apb_pwdata[11] fall (model -63.24, design -62.18)
   MODEL PASS: 0 misses at a margin of 4.0 ps

The fault case failed as it must, with the dropped arc and the arc delayed by 12 ps:

.. code-block:: text

   MISS SS output_max lf_valid rise (clk): model 586.6 ps, design 574.3 ps, difference +12.3 ps
   MISS SS setup mf_data[5] rise (clk): in the design, not in the model (-11.4 ps)
   MODEL FAIL: 4 misses at a margin of 4.0 ps

The pin check passed on the DEF and the abstract, and its fault case reported the swapped pair in both
and the missing ``VSS`` pin:

.. code-block:: text

   PASS def.pins: 486 signal pins (north 68, south 42, east 260, west 116), each on its planned edge, order and layer
   PASS lef.supply: M9 straps of the DEF's special nets (VDD 60, VSS 60), each a shape of its supply pin
   MISS lef.supply: M9 straps of the DEF's special nets (VDD 60, VSS 60); no VSS pin

4 ECO database
==============

``make handoff`` and ``make check-model`` then ran on the ECO database of commit ``bf70252``, the layout
of ECO sign-off run 2 (``eco-1.rst``), and ``make views`` copied its abstract, models and pin order file
into ``views/``. The
abstract now marks every used layer as one obstruction over the whole block, which takes it from 4.3 MB
to 81 kB. The pin check passed, and the model check passed at both corners with the largest differences
below.

.. table:: Largest difference on the ECO database, model less design

   ======  ==============  ====================================  ==========
   Corner  Arc             Port                                  Diff (ps)
   ======  ==============  ====================================  ==========
   SS      setup           ``lmo_ready`` fall                    -2.95
   SS      hold            ``apb_pwdata[11]`` fall               -1.84
   SS      clk to output   ``apb_prdata[1]`` rise (late)         +1.05
   FF      setup           ``apb_paddr[3]`` fall                 +1.19
   FF      hold            ``apb_pwdata[11]`` fall               -1.06
   FF      clk to output   ``lf_data[10]`` fall (early)          -0.58
   ======  ==============  ====================================  ==========

ECO sign-off run 1 held the committed views to the rebuilt ones and passed its rebuilt check.

5 Not run
=========

The TT model is written but not checked. An LVS run on the physical netlist and a top-level run with the
model were not made. The scan shift mode has no model.
