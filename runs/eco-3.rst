.. ---------------------------------------------------------------
.. eco-3.rst  ECO on the frozen layout of route run 7
.. ---------------------------------------------------------------

==================================================================
ECO run 3, taps on the final wires and the moved share read twice
==================================================================

1 Starting point
================

The ECO of release 1.1 was built again from its commit on the frozen layout of route run 6 and judged by
the ECO check, which now prints a second figure, ``moved_share_unbanned``. That figure counts every frozen
cell of a permitted master as unbanned, whatever master a repair gave it, and counts it as moved when it is
off its frozen place or orientation.

.. code-block:: text

   PASS moved_share: 2010 of 44267 unreplaced instances moved, 4.54% (at most 5%)
   INFO unbanned: 12464 frozen cells of permitted masters were resized by a repair (6737 to another flavour
        of their size, 4455 to another width), 6394 of them also changed place; 845 were removed
   INFO unbanned: 15319 of 57576 unbanned frozen cells were touched (moved, resized or removed)
   MISS moved_share_unbanned: 8404 of 56731 unbanned instances moved, counting the resized ones as
        unreplaced, 14.81% (at most 5%)

Of the 6,394 resized cells that moved, 3,654 went to another row, 2,594 shifted within their row (1,862 by
four sites or less) and 145 were flipped cells that grew from their right edge, which a swap of master keeps
in place. The repairs move the cells that they resize on purpose, so most of the moves are not a side
effect of legalization.

2 Moved share by both readings
==============================

Each trial below ran the repair at global route of the ECO route step on the edit of the release 1.1
layout, and is judged by the setup slack at SS after the first repair pass, where release 1.1 stood at
-53.4 ps before its routed rounds and reached +11.9 ps in the end. Under the unbanned rule every unbanned
cell is held to its frozen place through each legalization unless a budget names it.

.. table:: Trials of the unbanned rule

   =====  ======================================================  ============  =========================
   Trial  Rule                                                    Setup at SS   Limited by
                                                                  after pass 1
   =====  ======================================================  ============  =========================
   1      every displaced unbanned cell back on its frozen        -1,680.9 ps   the restored cells took
          place, a grown cell kept at its frozen width (frozen                  the room of the new
          size in a faster flavour) where its growth met a                      cells, and the legalizer
          held cell, 4.5% kept moved by least slack                            carried 1,158 of them
                                                                                over 12 rows (45 um)
   2      a free set of the 4.5% unbanned cells of least         -229.8 ps     the repairs could not
          slack; every other unbanned cell locked through                       size the other 55,000
          every repair                                                          unbanned cells
   3      trial 2 and a pass of threshold swaps only on every    -185.2 ps     SLVT 26.6% of the cells,
          cell                                                                  over the limit of 25%
   4      trial 2, and the unbanned cells under 100 ps of        -100.8 ps     the first detailed route
          slack resized in place, kept at their frozen width                    left 48 violations (41
          where the growth does not fit                                        shorts on M6) where
                                                                                global routing asked
                                                                                150% near (172, 23) um;
                                                                                extraction refused it
   =====  ======================================================  ============  =========================

Trial 1 first failed its own legalization (265 overlaps and 240 one-site gaps): a cell flipped in x keeps
its right edge through a swap of master, so a cell given back its frozen width moved off its frozen place.
Its frozen place is now set again after each such swap. Trials 2 to 4 moved under 2.2% of the unbanned
cells at their first legalization (trial 4: 1,246 of 57,409), but only trial 4 came near the timing of
release 1.1, and it did not route. The region near (172, 23) um, in the columns of lanes 0 and 1, was already over the
routing capacity after the edit, and under the rule of release 1.1 the repairs relieve it by moving
frozen cells there.

Trial 4 was run again, whole, on the frozen layout of route run 7 (``make eco ECO_KEEP=unbanned`` at
commit ``036ad3b``). It moved 1,210 of 57,474 unbanned cells at its first legalization, put 3,949 back and
kept 1,307 at their frozen width, and stood at -174.6 ps after the first repair pass. Its first detailed
route left 64 violations (50 shorts) in the same columns, between x = 150 and 175 um, where global
routing asked for 152% of the tracks, and extraction refused the layout with 93 faults.

Trial 4 stands in ``flow/eco_keep_unbanned.tcl`` and is chosen by ``make eco ECO_KEEP=unbanned``. The ECO
of this run keeps the rule of release 1.1 (``ECO_KEEP=frozen``, ``flow/eco_keep_frozen.tcl``), and the
unbanned reading stays open.

3 Routed repair and the budget
==============================

On the frozen layout of route run 7, the rule of release 1.1 ended at 5.14% by the check's own reading
(2,297 of 44,721). The repair rounds had kept 2,025 frozen cells moved, within their budget of 4.5%, and the
layout tool's own repair of the routed layout then shifted 270 more. Locking the held cells while that
repair ran, and holding them to the rule once more after it, left setup at SS at -4.6 and then -9.0 ps in
the flow. The budget of the rounds is now 4.0%, which leaves the routed repair its room, and the check
judges the final share.

4 SRAM clock taps
=================

After the repair rounds, the ECO route step now takes every tap whose lead is outside the window, or
whose input slew is over 250 ps, with the tap search of the frozen route stage (``runs/route-7.rst``), in
two passes. Before, it took only the taps over the slew limit, last, and trimmed the leads by threshold
flavour, which left lane 1 at 174.5 ps and window bank 2 at 101.5 ps in ECO sign-off run 4. Three trials
of this step failed or lost timing before it held:

* Taken last, after the routed repair, the new taps of moment pair 1 moved the clocks of that pair's
  registers and setup at SS fell from +12.9 to -4.1 ps, with no repair after it. The taps now come before
  the routed repair, which then works on their loads.
* A try at a place that the legalizer could not use left the tap with the orientation of the row it had
  tried, and the tap, put back on its place, no longer fitted its row; the placement check stopped the
  step twice. The tap's orientation now goes back with its place.
* A tap flipped in x keeps its right edge through a swap of size, so a smaller size left a one-site gap.
  A tap now keeps its left edge through every try. Neither change alters the frozen layout, whose route
  stage ``make gds`` rebuilt byte for byte with them.

The floor of the reads is the design's setup slack at SS after the rounds, or the repair's margin of
20 ps where the design has less, since the routed repair still follows.

5 Result
========

``make eco`` at commit ``036ad3b`` built the ECO on the frozen layout of route run 7 (``ECO_KEEP=frozen``).
The repair rounds ended at -31.5 ps, the taps at -46.9 ps before the routed repair, and the routed repair
at +12.7 ps in the flow. The route check passed with every lead in the window, 0 router violations and 0
electrical misses. The ECO check, on the same layout:

.. code-block:: text

   PASS moved_share: 1971 of 44716 unreplaced instances moved, 4.41% (at most 5%)
   INFO unbanned: 12000 frozen cells of permitted masters were resized by a repair (6724 to another flavour
        of their size, 3979 to another width), 6728 of them also changed place; 860 were removed
   INFO unbanned: 14831 of 57576 unbanned frozen cells were touched (moved, resized or removed)
   MISS moved_share_unbanned: 8699 of 56716 unbanned instances moved, counting the resized ones as
        unreplaced, 15.34% (at most 5%)

The views were rebuilt from this database (``make handoff``, ``make views``); the pin check passed, the
model check found its largest difference at 3.23 ps against a margin of 4 ps, and the equivalence checker
proved the netlist equal to the RTL with scan held off. ECO sign-off run 5 (``signoff run
signoff/sgt_eco.toml -j 4 --record``, about 61 minutes) gave:

.. code-block:: text

   SIGNOFF PASS sgt_eco: 30 passed; not applicable: antenna, levels, faults, record
   setup/func/SS  pass 0.012867 ns (at least 0), g_lane[3].u_lane.u_model_ram.u_macro/rd_out[21] to g_lane[3].u_lane.a1_x_low_s8[20]$_DFF_P_/D
   hold/func/FF   pass 0.000608 ns (at least 0), lmi_data[106] to u_projector.map_entry[1][106]$_DFFE_PP_/D

The table compares ECO sign-off run 4, the ECO of release 1.1 on route run 6, with this run.

.. table:: ECO sign-off runs 4 and 5

   ==================================  ======================  ======================
   Figure                              Run 4                   Run 5
   ==================================  ======================  ======================
   Setup, func, SS                     +15.7 ps                +12.9 ps
   Setup, func, TT and FF              +171.2, +239.2 ps       +171.7, +238.7 ps
   Hold, func, SS, TT and FF           +22.7, +17.6, +10.8 ps  +12.3, +12.1, +0.6 ps
   Port skew, clk, SS                  33.3 ps                 31.9 ps
   Worst slew, SS                      0.276 ns                0.281 ns
   Static IR drop, VDD and VSS         1.64%, 1.18%            1.71%, 1.15%
   Power at the workload, TT           146.5 mW                146.9 mW
   Cell area                           18,321 um2              18,362 um2
   SLVT share of logic cells           22.8% of 119,167        21.2% of 120,250
   SRAM clock leads in 60 to 100 ps    16 of 18 (lane 1 174.5, 18 of 18 (62.1 to 97.3)
                                       bank 2 101.5 ps)
   Moved share, check's reading        4.54% (2,010)           4.41% (1,971)
   Moved share, unbanned reading       14.81% (8,404)          15.34% (8,699)
   Unbanned cells touched              15,319 of 57,576        14,831 of 57,576
   ==================================  ======================  ======================

The leads of this layout on the flow's extraction, in ps, are lane 0 to 7 80.9, 97.3, 92.9, 62.1, 95.1,
82.2, 79.3 and 75.4; moment pairs 0 (hi, lo) 74.6 and 89.7 and 1 (hi, lo) 96.7 and 88.3; projector
history 0 and 1 79.0 and 95.9; window banks 0 to 3 87.4, 90.7, 93.0 and 82.2.

Hold at FF now ends on an input of the label map from the DMA, ``lmi_data[106]``, into the projector's map
register, with 0.6 ps of slack, where run 4 ended at 10.8 ps inside the design. The port's budget counts
from the mean arrival at the port registers, which the new taps' loads moved. It meets, with little to
spare.

6 Open and not run
==================

The unbanned reading of the moved share stays over the limit and stands in ``signoff/pending`` as
``eco-moved-share``. ``signoff run --release`` was not run on either configuration: the pending list is
not empty, and each run would take over an hour. ``make signoff`` from a clean checkout was not run for
this layout, so no release is made from it. DRC ran on 156 of the 780 windows of the die, as in every run.
