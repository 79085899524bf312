.. ---------------------------------------------------------------
.. eco-4.rst  ECO on the frozen layout of route run 11
.. ---------------------------------------------------------------

==========================================================
ECO run 4, the late-kit ECO on the refit and START repair
==========================================================

1 Run
=====

The frozen design was laid out again for the exact refit and the START acknowledge (route run 11,
sign-off run 8), so the late-kit ECO was made again on that layout with the ECO scripts unchanged:
``make eco`` at commit ``8922a62``, ``ECO_KEEP=frozen``. No ECO script or patch of an earlier layout is
left out of this run; every one of them still runs at this commit. The ECO route stage took 1,577 s on 8
threads.

.. code-block:: text

   repair pass 1 at global route: setup at SS -363.6 ps
   repair round 1: setup at SS -334.6 ps
   repair round 2: setup at SS 17.6 ps
   repair round 3: setup at SS 20.0 ps
   sram clock taps changed 1, moved 0, nets to route again 3, 509 s
   sram clock taps on the routed wires, pass 2: setup at SS 10.6 ps
   routed repair: setup at SS 10.6 ps

The ECO's route check passed with every lead in the window (64.4 to 97.3 ps), 0 router violations, 0
electrical misses, and on the flow's extraction +10.6 ps of setup at SS and +10.2 ps of hold at FF.

2 ECO check
===========

The ECO check on the same layout:

.. code-block:: text

   PASS banned: no instance of the 138 banned cells
   INFO frozen_banned: 51239 instances of 119 banned cells in the frozen layout
   PASS moved_share: 2131 of 53608 unreplaced instances moved, 3.98% (at most 5%)
   INFO unbanned: 10294 frozen cells of permitted masters were resized by a repair (5611 to another flavour
        of their size, 3799 to another width), 4357 of them also changed place; 733 were removed
   INFO unbanned: 13158 of 64635 unbanned frozen cells were touched (moved, resized or removed)
   OPEN moved_share_unbanned: 6488 of 63902 unbanned instances moved, counting the resized ones as
        unreplaced, 10.15% (at most 5%), listed as eco-moved-share
   ECO PASS: 0 misses

The unbanned reading stays over the limit and stays in ``signoff/pending`` as ``eco-moved-share``, with
the new figure. None of the four trials of holding every unbanned cell in place (``runs/eco-3.rst``) was
repeated on this layout.

3 Hand-off views
================

``make handoff`` and ``make views`` rebuilt the views from this database. The pin check passed, and the
equivalence checker proved the ECO's netlist equal to the RTL with scan held off (``make
eco-equivalence``). The model check failed on two arcs:

.. code-block:: text

   INFO SS setup       520 arcs, largest difference -12.94 ps at lmi_valid fall (model 19.98, design 32.93)
   MISS SS setup lmi_valid fall (clk): model 20.0 ps, design 32.9 ps, difference -12.9 ps
   MISS SS setup lmi_valid rise (clk): model 12.0 ps, design 20.6 ps, difference -8.7 ps
   MODEL FAIL: 2 misses at a margin of 4.0 ps

Every other arc at SS and FF lies within 3.1 ps. In the full design the worst path from ``lmi_valid`` runs
through its input buffer (an ``HB1xp67``), a hold buffer and a high-fanout inverter into the projector's
``map_count``, with an input slew of 11.5 ps. The cause of the model's lower setup was not found, and the
item stands in ``signoff/pending`` as ``check-model``. A top that reads the model at SS must allow 13 ps
more setup on ``lmi_valid`` than the model states.

4 ECO sign-off run 6
====================

``signoff run signoff/sgt_eco.toml -j 4 --record`` on this database took about 75 minutes; its bench and
mutant groups read the testbench of commit ``5619b28``. The verdict line was:

.. code-block:: text

   SIGNOFF PASS sgt_eco: 30 passed; not applicable: antenna, levels, faults, record
   setup/func/SS  pass 0.014104 ns (at least 0), g_lane[4].u_lane.u_model_ram.u_macro/rd_out[81] to g_lane[4].u_lane.a5_y_high_s8[20]$_DFF_P_/D
   hold/func/FF   pass 0.002086 ns (at least 0), u_moments.sum_s19[0][356]$_DFF_P_/QN to u_moments.u_pair0_hi.u_macro/wd_in[100]

The table compares ECO sign-off run 5, the ECO on route run 7, with this run.

.. table:: ECO sign-off runs 5 and 6

   ==================================  =========================  =========================
   Figure                              Run 5                      Run 6
   ==================================  =========================  =========================
   Setup, func, SS                     +12.9 ps                   +14.1 ps
   Setup, func, TT and FF              +171.7, +238.7 ps          +165.8, +222.6 ps
   Hold, func, SS, TT and FF           +12.3, +12.1, +0.6 ps      +28.1, +17.0, +2.1 ps
   Port skew, clk, SS                  31.9 ps                    34.6 ps
   Worst slew, SS                      0.281 ns                   0.304 ns
   Static IR drop, VDD and VSS         1.71%, 1.15%               1.95%, 1.50%
   Power at the workload, TT           146.9 mW                   145.2 mW
   Cell area                           18,362 um2                 18,923 um2
   SLVT share of logic cells           21.2% of 120,250           18.0% of 125,944
   SRAM clock leads in 60 to 100 ps    18 of 18 (62.1 to 97.3)    18 of 18 (64.4 to 97.3)
   Moved share, check's reading        4.41% (1,971)              3.98% (2,131)
   Moved share, unbanned reading       15.34% (8,699)             10.15% (6,488)
   Mutants caught, all and control     29 of 30, 18 of 20         29 of 30, 19 of 20
   ==================================  =========================  =========================

Hold at FF now ends on a write-data input of moment pair 0 (hi), the fakeram's hold window, with 2.1 ps.
The two mutants that survive (18 and 100) are mutants 18 and 99 of ``runs/mutants-2.rst``.

5 Open and not run
==================

The unbanned reading of the moved share and the ``lmi_valid`` arcs of the SS model stay open in
``signoff/pending``. ``make signoff`` from a clean checkout and ``signoff run --release`` were not run for
this layout, so no release is made from it. DRC ran on 156 of the 780 windows of the die, and 133,517
markers in rules that stock blocks break too were not judged. The ``rtl`` check rests 1,823 of 69,898
compare points on random cycles.
