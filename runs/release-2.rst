.. ---------------------------------------------------------------
.. release-2.rst  release 1.1 from a clean checkout
.. ---------------------------------------------------------------

======================================
Release 1.1 from a clean checkout
======================================

1 Run
=====

Release 1.1 is commit ``a3a2cc2``. It was cloned into an empty folder, with ``build/`` absent, and
``make signoff`` ran there with an empty environment except for the search path and an empty home
folder, as the landing checks run. It started at 18:51 UTC on 23 December 2026 and ended at 21:12,
after 8,479 s (2 h 21 min). The landing checks of the same commit (trial 11 of ``runs/ci-1.rst``) ran
beside it during its first 13 minutes. Each step and its time are given below, from the clock times of
the files that it wrote.

.. table:: Steps of ``make signoff``

   ======================================================  ===========  ===============================
   Step                                                    Time         Result
   ======================================================  ===========  ===============================
   frozen flow, RTL to the merged GDS                      6 min        route run 6 rebuilt
   ``signoff run signoff/sgt.toml -j 4``                   59 min       SIGNOFF PASS
   floorplan, route, equivalence, scan flush and           2 min        all pass
   four-state checks of the frozen design
   late-kit set-up and ECO on the frozen database          11 min       ECO layout of ``10e8155``
                                                                        rebuilt
   hand-off views                                          1 min        13 files
   ``signoff run signoff/sgt_eco.toml -j 4``               60 min       SIGNOFF PASS
   ECO check, ECO route check, ECO equivalence, pin and    3 min        all pass
   model checks
   ======================================================  ===========  ===============================

2 Verdicts
==========

The two verdict lines were:

.. code-block:: text

   SIGNOFF PASS sgt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgt_eco: 30 passed; not applicable: lock, antenna, levels, faults

Both configurations are signed off. The frozen design gave the figures of sign-off run 6 (setup at SS
+43.4 ps, hold at FF +9.2 ps) and the ECO those of ECO sign-off run 4 (setup at SS +15.7 ps, hold at FF
+10.8 ps). The release rebuilt the ECO's DEF byte for byte, and both record checks passed against
``runs/signoff.csv`` without ``--record``. The project's own checks all passed, with these main lines on
the ECO:

.. code-block:: text

   PASS moved_share: 2010 of 44267 unreplaced instances moved, 4.54% (at most 5%)
   OPEN sram_leads: 2 of 18 outside 60 to 100 ps: g_lane[1].u_lane.u_model_ram.u_macro 174.5 ps, u_window.u_bank2.u_macro 101.5 ps, listed as sram-clock-lead
   MODEL PASS: 0 misses at a margin of 4.0 ps

The equivalence checker proved the ECO's netlist equal to the synthesized netlist in 112 s.

The ``lock`` check had nothing to compare in the clean checkout, because the folder beside it holds no
lock. ``signoff run --only lock`` on both configurations in the working checkout of the same commit
passed (``0 of 1 locked files are missing or changed``).

``signoff run --release`` was not run on either configuration. Its bars require an empty pending list,
and ``signoff/pending`` still holds the SRAM clock leads of both layouts (``sram-clock-lead``).

3 Views
=======

``make handoff`` rebuilt the 13 views of ``doc/handoff.rst`` in ``build/handoff/`` from the ECO database
of the release, whose DEF equals that of the working build byte for byte. The abstract, the three timing
models and the pin order file are byte for byte the ones committed in ``views/`` at ``6916d11``, and the
ECO run's ``rebuilt`` check passed on them. GDS, netlists, SPEF and SDC are built and not committed.

4 Open and weak
===============

The items below are open or weak at release 1.1, each with its best figure.

.. table:: Open items at release 1.1

   ==============================  ===============================================  =========================
   Item                            Reason                                           Best figure
   ==============================  ===============================================  =========================
   SRAM clock leads                The tap wires are priced from placement, and     14 of 18 (frozen) and
                                   no tap of lane 1 in the ECO kept the other       16 of 18 (ECO) in 60 to
                                   leads and the slew limit                         100 ps
   ECO moved share                 A frozen cell that a repair resized counts as    4.54%, or 14.81% counted
                                   replaced                                         as unreplaced
   DRC coverage                    The deck runs on sampled windows                 156 of 780 windows
   RTL comparison                  Some compare points rest on random cycles        1,818 of 68,602 points
   Mutant survivors                No port shows them, argued in                    29 of 30 and 18 of 20
                                   ``runs/mutants-2.rst``
   SRAM views                      Typical only, so their paths, power and IR drop  estimates
                                   are estimates
   ``signoff run --release``       Not run, as the pending list is not empty        not run
   ==============================  ===============================================  =========================
