.. ---------------------------------------------------------------
.. route-2.rst  frozen RTL from synthesis to GDS
.. ---------------------------------------------------------------

=====================================
Route run 2, frozen RTL to GDS
=====================================

1 Run
=====

The flow ran from the RTL of commit ``60c1853`` through synthesis, floorplan, placement, clock tree,
routing, fill and the GDS merge on 8 threads, with the scripts of commit ``8e3292f``. The whole flow took
262 s: synthesis 29, floorplan 6, placement 24, clock tree 43, routing 37, fill 1 and the GDS merge 122.
Three changes against route run 1 came from sign-off run 1:

- Synthesis names the bits of unpacked arrays and takes open values as the sign-off's RTL reader does,
  and leaves out the rewrites that are hardest to prove, for the register-by-register comparison. Eleven
  arrays that synthesis flagged as readable in two ways are packed arrays in the RTL.
- Back-to-back macros stand at least 0.024 um apart before the site snap (six router markers in run 1).
- M8 and M9 straps stand at 10.8 um, with two feed rows (``grid-1.rst``).

2 Results
=========

The table gives the figures of the flow's own reports after detailed routing, on extracted wires.

.. table:: Routed design, flow figures

   =====================================  ========================================
   Figure                                 Value
   =====================================  ========================================
   Synthesized cells                      92,487 (run 1: 95,930)
   Logic cells after routing              103,463, 7.3% SLVT (floorplan check)
   Setup WNS, SS and FF                   +25.9 ps, +227.1 ps
   Hold WNS, SS and FF                    +26.8 ps, +10.2 ps
   TNS                                    0
   Global-route overflow                  0 (79,803 tracks at the first routes)
   Router markers                         0
   Design area                            46,013 um2, 66% of the core
   =====================================  ========================================

Placement uses LVT and RVT alone; SLVT comes in with the repairs after the clock tree.

3 SRAM clock taps
=================

The synthesis of the frozen RTL gave a faster clock tree (about 330 ps of insertion against 380), and
with the taps of run 1 (aim 80 ps, nets within 150 um) lane 0 at the west end got a lead of only
24 ps: no tree net near it arrived early enough. Several changes to the tap search were tried, each
judged on the leads after routing:

.. table:: Tap search variants, leads after routing

   ===============================================  ===========  =========================  ==============
   Variant                                          In window    Outside 60 to 100 ps       Hold SS / FF
                                                    (of 18)                                 (ps)
   ===============================================  ===========  =========================  ==============
   aim 75 +-5, nets within 150 um, then 400 um      16           113.6, 56.2                +26.8 / +10.2
   as above, buffer near the driver, second pass    14           109.3 to 139.1 (4)         +22.7 / +9.1
   taps at sink pins of tree nets, second pass      12           -1.1 to 113.4 (6)          +5.1 / +9.4
   driver taps, second pass                         15           32.6, 50.3, 101.1          +12.6 / +9.5
   three passes on legal places                     15           10.1, 31.7, 116.2          +26.0 / +9.8
   as above, repair without its last steps          15           11.1, 36.2, 116.1          +24.7 / +9.9
   tuned again after each repair, also at routing   14           -18.2 to 105.5 (4)         -14.5 / -3.7
   ===============================================  ===========  =========================  ==============

Each later variant was worse than the first. The placement estimate of a new clock wire was up to
90 ps slower than its routed delay, and repair after the tree and after global routing moves the clock
arrivals by 20 to 40 ps, so tuning on the estimates cannot hold a 40 ps window. Tuning again after the
repairs broke hold. The first variant was kept: 16 of 18 leads lie in the window, lane 0 (113.6 ps) and
moment pair 0 high (56.2 ps) do not, and both stand in ``signoff/pending``. Setup and hold into both
SRAMs are met in the flow at both corners. Tuning the taps on the routed database, where the leads are
known, is the fix that remains.
