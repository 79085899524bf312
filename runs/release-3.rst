.. ---------------------------------------------------------------
.. release-3.rst  release 1.2 and the release bars
.. ---------------------------------------------------------------

==========================================
Release 1.2 and the release bars
==========================================

1 Run
=====

Release 1.2 is commit ``deddcbd``. It was cloned into an empty folder, with ``build/`` absent, and
``make signoff`` ran there with an empty environment except for the search path and an empty home
folder, as the landing checks run. It started at 05:12 UTC on 24 December 2026 and ended at 07:49,
after 9,426 s (2 h 37 min). The sampled DRC runs of section 5 ran beside it until 07:18, on four
cores. Each step and its time are given below, from the clock times of the files that it wrote.

.. table:: Steps of ``make signoff``

   ======================================================  ===========  ===============================
   Step                                                    Time         Result
   ======================================================  ===========  ===============================
   frozen flow, RTL to the merged GDS                      12 min       route run 7 rebuilt
   ``signoff run signoff/sgt.toml -j 4``                   64 min       SIGNOFF PASS
   floorplan, route, equivalence, scan flush and           3 min        all pass
   four-state checks of the frozen design
   late-kit set-up and ECO on the frozen database          17 min       ECO layout of ``036ad3b``
                                                                        rebuilt
   hand-off views                                          1 min        13 files
   ``signoff run signoff/sgt_eco.toml -j 4``               58 min       SIGNOFF PASS
   ECO check, ECO route check, ECO equivalence, pin and    2 min        all pass
   model checks
   ======================================================  ===========  ===============================

Both layouts came out byte for byte as in the working build: the frozen route and final DEF of route run
7, and the ECO route and final DEF of ECO sign-off run 5.

2 Verdicts
==========

The two verdict lines were:

.. code-block:: text

   SIGNOFF PASS sgt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgt_eco: 30 passed; not applicable: lock, antenna, levels, faults

Both configurations are signed off. The frozen design gave the figures of sign-off run 7 (setup at SS
+12.4 ps, hold at FF +2.9 ps) and the ECO those of ECO sign-off run 5 (setup at SS +12.9 ps, hold at FF
+0.6 ps). Both record checks passed against ``runs/signoff.csv`` without ``--record``, and the ECO's
``rebuilt`` check held the committed views to the ones that the release built. The project's own checks
all passed, with these main lines on the ECO:

.. code-block:: text

   PASS moved_share: 1971 of 44716 unreplaced instances moved, 4.41% (at most 5%)
   OPEN moved_share_unbanned: 8699 of 56716 unbanned instances moved, counting the resized ones as
        unreplaced, 15.34% (at most 5%), listed as eco-moved-share
   PASS sram_leads: 18 SRAM clock leads within 60 to 100 ps
   MODEL PASS: 0 misses at a margin of 4.0 ps

The equivalence checker proved the ECO's netlist equal to the synthesized netlist in 85 s. The ECO check
passes with the unbanned reading over the limit only because ``signoff/pending`` lists it, so the ECO
meets the movement limit by the check's reading alone.

The ``lock`` check had nothing to compare in the clean checkout, because the folder beside it holds no
lock. In the working checkout of the same commit it passed in both release runs of section 3.

3 Release bars
==============

``signoff run --release`` ran once on each configuration in the working checkout of ``deddcbd``, whose
layouts equal those of the release byte for byte, each with ``-j 4`` and its own ``--out``, and one after
the other. The verdict lines were:

.. code-block:: text

   SIGNOFF PASS sgt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgt_eco: 31 passed; not applicable: antenna, levels, faults

The frozen run took 62 minutes and the ECO run 53. Against the ordinary runs of record, the release bars
added one judged check, ``record``, which held the runs' 18 and 20 main figures to ``runs/signoff.csv``
(all within 2%, as the layouts are the same). Sign-off run 7 and ECO sign-off run 5 wrote those figures with ``--record``, so
their record check had nothing to compare. Every other check gave the same items, results and notes as
in the ordinary run, with the default draw of DRC windows (156 of the 780 windows of the die), of the RTL
comparison's 20,000 random cycles and of mutants. ``faults`` stayed not applicable, since neither
configuration lists a planted fault, and the project's own fault cases run in ``make`` instead. The
release bars found nothing to fix.

The only row of ``signoff/pending``, ``eco-moved-share``, has the key of the project's own ECO check,
which the command does not judge, and it did not stop either release run. The earlier records said that
the release bars need an empty pending list. With only the project's own row listed they ran, so those
records were wrong on this point. The ECO's moved share by the unbanned reading stays open all the same
(section 6).

4 Views
=======

``make handoff`` rebuilt the 13 views of ``doc/handoff.rst`` in ``build/handoff/`` from the ECO database of
the release. The abstract, the three timing models and the pin order file are byte for byte the ones
committed in ``views/``, and the ECO run's ``rebuilt`` check passed on them. GDS, netlists, SPEF and SDC
are built and not committed.

5 DRC on further windows
========================

The DRC deck runs on a sample of 156 of the die's 780 windows, and ``--seed`` draws another sample. Five
more draws ran with ``signoff run --only drc --seed N -j 4``, each with its own ``--out``. Each found no
marker outside the 16 rules that stock blocks break too.

.. table:: DRC on other draws of windows

   ===================  ======  ===========  ===========  =========================
   Layout               Seed    Windows      Markers      Stock-rule markers
                                                          (not judged)
   ===================  ======  ===========  ===========  =========================
   frozen, route run 7  1       156 of 780   0            110,688
   frozen, route run 7  2       156 of 780   0            112,928
   frozen, route run 7  3       156 of 780   0            111,561
   ECO, run 5           1       156 of 780   0            139,056
   ECO, run 5           2       156 of 780   0            140,249
   ECO, run 5           3       156 of 780   0            138,610
   ECO, run 5           4       156 of 780   0            147,075
   ===================  ======  ===========  ===========  =========================

Seed 1 is the default draw of every sign-off run. The draws of different seeds can overlap, and the number
of distinct windows that they cover together was not counted, so the deck has still not run on the whole
die of either layout.

6 Open and weak
===============

The items below are open or weak at release 1.2, each with its best figure.

.. table:: Open items at release 1.2

   ==============================  ===============================================  =========================
   Item                            Reason                                           Best figure
   ==============================  ===============================================  =========================
   ECO moved share, unbanned       The repairs resize 12,000 unbanned cells and     15.34% (8,699 of 56,716);
   reading                         move 6,728 of them; four trials of holding       4.41% by the check's
                                   them in place did not close (``eco-3``)          reading
   Frozen setup and hold           Lane 1's reads lost the early clock of their     +12.4 ps setup at SS,
                                   180 ps lead (``route-7``)                        +2.9 ps hold at FF
   ECO hold at FF                  ``lmi_data`` into the projector's map register,  +0.6 ps
                                   against a port budget that the new taps moved
   DRC coverage                    The deck runs on sampled windows                 156 of 780 windows per
                                                                                    draw, 3 draws frozen and
                                                                                    4 ECO
   RTL comparison                  Some compare points rest on random cycles        1,824 of 68,638 points
   Mutant survivors                No port shows them, argued in                    29 of 30 and 18 of 20
                                   ``runs/mutants-2.rst``
   SRAM views                      Typical only, so their paths, power and IR drop  estimates
                                   are estimates
   ==============================  ===============================================  =========================
