.. ---------------------------------------------------------------
.. release-1.rst  release 1.0 from a clean checkout
.. ---------------------------------------------------------------

==============================================
Release 1.0
==============================================

1 Run
=====

Release 1.0 is commit ``410fa3d``. It was cloned into an empty folder, with ``build/`` absent, and
``make signoff`` ran there with an empty environment except for the search path and the kit and flow
locations, as the landing checks run. It started at 05:04 UTC on 23 December 2026 and ended at 07:43,
after 9,537 s (2 h 39 min). The landing checks of commit ``23349c8`` (trial 9 of ``runs/ci-1.rst``) ran
beside it during its first sign-off run. Each step and its time are given below, from the clock times
of the files that it wrote.

.. table:: Steps of ``make signoff``

   ======================================================  ===========  ===============================
   Step                                                    Time         Result
   ======================================================  ===========  ===============================
   frozen flow, RTL to the merged GDS                      5 min        route run 6 rebuilt
   ``signoff run signoff/sgt.toml -j 4``                   65 min       SIGNOFF PASS
   floorplan, route, equivalence, scan flush and           3 min        all pass
   four-state checks of the frozen design
   late-kit set-up and ECO on the frozen database          17 min       ECO layout of ``bf70252``
                                                                        rebuilt
   hand-off views                                          1 min        13 files
   ``signoff run signoff/sgt_eco.toml -j 4``               65 min       SIGNOFF OPEN
   ECO check, ECO route check, ECO equivalence, pin and    3 min        all pass
   model checks
   ======================================================  ===========  ===============================

2 Verdicts
==========

The two verdict lines were:

.. code-block:: text

   SIGNOFF PASS sgt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN sgt_eco (not signed off): 29 passed; open: slack; not applicable: lock, antenna, levels, faults

The frozen design is signed off. Every figure of the run equals that of sign-off run 6, and the record
check passed against ``runs/signoff.csv`` without ``--record``, so the file holds the release's figures.
Outside the lock and record checks the run reported 354 items and figures. Five of them differ from
sign-off run 6 only in a file path, and one is the bench's run time (13.7 s against 14.3 s).

The ECO is not signed off. Its only open item is setup at SS, -92.2 ps on 87 endpoints (TNS
-3.505 ns), which ``signoff/pending`` lists, and every other figure equals ECO sign-off run 2. The
release rebuilt the ECO's DEF byte for byte, and the record check passed against the ECO's rows of
``runs/signoff.csv``. Outside the lock and record checks the ECO run reported 373 items and figures.
Nine differ from ECO sign-off run 2, five in a file path, one in the bench's run time and three in the
counts of the ``rtl`` check, which are given below. That check read the same synthesized netlist and
the same DEF both times and passed both times. The cause of the difference was not looked into.

.. table:: Counts of the ``rtl`` check on the ECO

   ===============================================  ==================  ==================
   Count                                            ECO sign-off run 2  Release 1.0
   ===============================================  ==================  ==================
   registers                                        21,828              21,794
   next states proved                               20,012              19,979
   compare points on random cycles                  1,816 of 68,638     1,815 of 68,602
   ===============================================  ==================  ==================

The release's counts equal those of its own run on the frozen design.

The ``lock`` check had nothing to compare in the clean checkout, because the folder beside it holds no
lock. ``signoff run --only lock`` on both configurations in the working checkout of the same commit
passed (``0 of 1 locked files are missing or changed``).

``signoff run --release`` was not run on either configuration. Its bars require an empty pending list,
and ``signoff/pending`` still holds the ECO's setup miss and the SRAM clock leads.

3 Views
=======

``make handoff`` rebuilt the 13 views of ``doc/handoff.rst`` in ``build/handoff/`` from the ECO database
of the release. The abstract, the three timing models and the pin order file are byte for byte the ones
committed in ``views/``, and the ECO run's ``rebuilt`` check passed on them. GDS, netlists, SPEF and SDC
are built and not committed. The timing models keep the comparison of ``runs/model-1.rst`` (largest
difference 2.95 ps against the margin of 4 ps), which ``make check-model`` repeated in this run.

4 Own checks
============

Every check of the project passed in the release, with the figures of route run 6 and ECO sign-off run
2. The floorplan check reported no miss, the route checks gave the four SRAM clock leads of the pending
list as open, both equivalence proofs ended EQUIVALENT, the scan flush passed on all 16 chains and the
four-state run judged 802 core cycles. The main lines of the ECO's checks were:

.. code-block:: text

   PASS banned: no instance of the 138 banned cells
   PASS pin_order: order kept along every edge (68 north, 42 south, 260 east, 116 west)
   PASS moved_share: 1965 of 49113 unreplaced instances moved, 4.00% (at most 5%)
   OPEN sram_leads: 4 of 18 outside 60 to 100 ps: g_lane[1].u_lane.u_model_ram.u_macro 191.2 ps,
        g_lane[7].u_lane.u_model_ram.u_macro 45.8 ps, u_projector.u_hist0.u_macro 123.0 ps,
        u_window.u_bank1.u_macro 44.7 ps, listed as sram-clock-lead
   INFO SS setup       518 arcs, largest difference  -2.95 ps at lmo_ready fall (model -26.58, design -23.63)
   MODEL PASS: 0 misses at a margin of 4.0 ps

5 Open and weak
===============

The items below are open or weak at release 1.0, each with its best figure.

.. table:: Open items at release 1.0

   ==============================  ===============================================  =========================
   Item                            Reason                                           Best figure
   ==============================  ===============================================  =========================
   ECO setup at SS                 The resized and rebuilt cells load the lanes'    -92.2 ps on 87 endpoints
                                   SRAM read paths and spread over nearby rows,     (TNS -3.505 ns)
                                   and three approaches missed
                                   (``runs/eco-1.rst``)
   SRAM clock leads                The tap wires are priced from placement, and     14 of 18 in 60 to 100 ps
                                   four SRAMs lie outside the window
   ECO moved share                 A frozen cell that a repair resized counts as    4.00%, or 17.1% counted
                                   replaced                                         as moved
   DRC coverage                    The deck runs on sampled windows                 156 of 780 windows
   RTL comparison                  Some compare points rest on random cycles, and   1,815 of 68,602 points
                                   the counts moved between runs on equal inputs
   Mutant survivors                No port shows them, argued in                    29 of 30 and 18 of 20
                                   ``runs/mutants-2.rst``
   SRAM views                      Typical only, so their paths, power and IR drop  estimates
                                   are estimates
   ==============================  ===============================================  =========================
