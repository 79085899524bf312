.. ---------------------------------------------------------------
.. eco-2.rst  second ECO on the frozen layout and its sign-off
.. ---------------------------------------------------------------

=================================================================
ECO run 2, timing-driven replacement, SRAM taps and later clocks
=================================================================

1 Causes of the miss of ECO sign-off run 2
==========================================

ECO sign-off run 2 (layout of commit ``bf70252``) missed setup at SS in the functional mode by 92.2 ps on
87 of 46,850 endpoints. ``scripts/eco_path_causes.tcl`` read the worst path of each failing endpoint,
stage by stage, from that run's database and parasitics, and the path between the same startpoint and
endpoint from the database of the frozen design (sign-off run 6). ``scripts/eco_path_causes.py`` then split
each endpoint's slack change into the causes below. Both databases were built again for this from their
commits (``make eco`` at ``bf70252`` gave the recorded -109.8 ps in the flow) and judged by
``signoff run --only parasitics,slack`` with an output folder of its own, which gave the figures of the
two sign-off runs exactly.

.. table:: Causes of the slack change

   =============  ==============================================================================
   Cause          Delay counted
   =============  ==============================================================================
   clock          change of the launch and capture clock arrivals
   rebuilt        stages of a rebuilt cell against the one banned cell that it replaces
   resized        own delay change of a banned cell that took a larger size, and of a frozen cell
                  that a repair resized
   pin load       delay change of an unchanged driver from the larger input pins on its net
   wire           delay change of an unchanged driver and its wire from the net's new length and
                  the late wire values
   repair         buffers that the repairs inserted on the path
   residual       the rest: slew changes passed along and paths whose stages differ
   =============  ==============================================================================

The scripts reproduced the sign-off's figures on both databases before splitting them:

.. code-block:: text

   ECO check: worst -92.2 ps, 87 endpoints below 0, TNS -3504.7 ps
   frozen check: worst 43.4 ps, 0 endpoints below 0

The table gives the mean of each cause over the endpoints of each group, grouped as in ``runs/eco-1.rst``,
section 3. A negative figure is slack lost. The change is the ECO's slack less the frozen slack of the same
path, and the causes add up to it.

.. table:: Mean slack change of the failing endpoints by cause (ps)

   =============================  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======
   Start of the worst path        Ends   Worst    Change   Clock    Rebuilt  Resized  Pin      Wire     Repair   Resid-
                                                                                      load                       ual
   =============================  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======
   lane 7 model SRAM              51     -92.2    -180.9   +33.6    -15.9    -10.0    +1.0     -33.3    -170.5   +14.2
   lane 7 ``a4_x_high_s8``        13     -70.6    -200.8   -2.1     +0.0     +91.9    -0.3     -91.6    -200.6   +1.8
   candidate unit ``label_s1``    10     -68.2    -214.0   +3.9     -19.1    +41.4    -27.2    -52.7    -145.6   -14.8
   sequencer ``digit``            5      -24.8    -101.3   +2.2     -22.1    -1.7     -6.5     +8.8     -138.5   +56.5
   lane 3 model SRAM              3      -40.9    -110.5   +21.1    -11.2    -10.4    -0.7     -19.4    -124.4   +34.6
   neighbor stage                 2      -70.9    -113.1   +0.5     -32.4    +4.7     +5.8     +6.8     -15.1    -83.3
   three other starts             3      -50.4    -154.0   +7.7     -21.6    -5.0     +0.3     -35.9    -127.0   +27.6
   =============================  =====  =======  =======  =======  =======  =======  =======  =======  =======  =======

The replacement cells themselves cost little on these paths. Rebuilt and resized stages together took 22
to 28 ps in five of the seven groups, and gained where a repair had given a frozen cell a larger size (lane 7
``a4_x_high_s8`` and the candidate unit). The worst single replacement was AOI322xp5 as AO322x2 and an
inverter, 12 stages on the failing paths at 49.5 ps each. The clock gave 34 ps back on the lane 7 SRAM
paths. Most of the loss was in the repair and wire causes: the failing paths run through 7.0 cells that
the repairs inserted (2.5 buffers, 4.1 restructured gates and 0.4 slew buffers, 220 ps in all) where the
frozen paths had 1.9 cells that the repairs took out (56 ps), and the unchanged drivers lost 20 to 90 ps
on longer wires. Both follow from the spread of the changed cells, which lengthened the nets that the
repairs then buffered and restructured at global route.

The next attempts therefore aimed at the spread and at the repair's freedom around these paths: narrower
templates off the critical paths to cut the area growth, a faster template where the added stage sat on
a late path, room for the changed cells, frozen cells near the late paths left free to the repair, and the
lane 7 SRAM clock tap and later capture clocks for the clock side.

1.1 Approximations
------------------

The delay change of an unchanged driver is shared between pin load and wire in proportion to the growth
of its net's pin and wire capacitance, and only growth counts. This is linear: it leaves the change of the
driver's input slew and the shielding of far pins by wire resistance in the wire part. A stage is matched
to the frozen path by its instance name, so a path that the repairs rebuffered keeps the new buffers in
the repair part and any stage without a partner in the residual. The late wire values are part of the
wire cause, because the frozen paths were read on the frozen design's own extraction rules.

2 Attempts
==========

The edit, the repair and the routing were changed in the steps below, each judged at placement and global
route before detailed routing. The figures are the flow's own setup slack at SS in the functional mode on
the late wire values: after the incremental placement that spreads the changed cells, at the end of the
setup repair at global route, after the legalization that follows it, on the first extraction after
detailed routing, after the repair rounds on extracted wires, and at the end of the route step.

.. table:: Attempts on the frozen layout of route run 6, setup at SS (ps)

   ==============================  =========  =========  =========  =========  =========  =========  ========
   Attempt                         Spread     Repair at  After      First      Rounds     End        Router
                                              global     legali-    extrac-                          viola-
                                              route      zation     tion                             tions
   ==============================  =========  =========  =========  =========  =========  =========  ========
   ECO run 1 as delivered          -1,081.7   -146.8     -196.9     -232.3     -134.7     -109.8     0
   (ECO sign-off run 2)
   1 Timing-driven templates       -917.1     -134.3     -172.3     -236.1     -116.5     -125.6     2
   2 Room for changed cells, 2.5%  -741.6     -207.9     -218.6     stopped    \-         \-         \-
   of a row segment within 3 um
   3 Room as above, 4% within      -862.1     not run    not run    not run    \-         \-         \-
   6 um
   4 Templates, SRAM taps and      -937.5     -16.2      -325.3     -215.5     stopped    \-         \-
   later capture clocks
   5 As 4, frozen cells under      -937.5     -2.3       -213.5     -255.6     stopped    \-         \-
   150 ps free
   6 As 5, low-slack shifted       -937.5     not read   -212.4     -265.0     -182.3,    +22.4      0
   cells kept, markers opened                                                  +22.4
   7 As 6, tap slew limit          -887.0     -68.3      -53.4      -16.1      -14.2,     +11.5      0
   (ECO sign-off run 3)                                                        -14.0,
                                                                               -14.3
   8 As 7, tap input slew judged   -885.4     -88.2      -559.6     -876.0     stopped    \-         \-
   in the edit
   9 As 7, tap input slew judged   -887.0     -68.3      -53.4      -16.1      as 7       +11.9      0
   on the final wires (delivered,
   ECO sign-off run 4)
   ==============================  =========  =========  =========  =========  =========  =========  ========

Attempt 1 made the plan timing-driven (``flow/eco_plan.py`` and the edit). Each rebuilt cell now has up to
five templates, 165 in all, each checked over every input value against the cell it replaces in all three
flavours. A rebuilt cell with less than 100 ps of setup slack at SS takes the template whose output comes
earliest from its inputs' arrivals, at 15 ps for each inverting stage, and every other cell takes the
narrowest. Three passes then time the edited design and let each rebuilt cell under 20 ps choose again. With
every changed cell on its own place the placement estimate went from -127.6 ps (TNS -23.8 ns) to -110.9 ps
(TNS -5.5 ns), and the spread from -1,081.7 to -917.1 ps. The later stages gained less, and the routed
repair kept a round with a better TNS and a worse WNS, so the end was 16 ps worse than before.

Attempts 2 and 3 made room for the critical changed cells before the spread by shifting unreplaced cells
beside them. The spread gained up to 175 ps over attempt 1, but 841 and 1,383 frozen cells were shifted
before any repair, which used up the moved budget, and attempt 2 lost 74 ps at global route against
attempt 1. Both were
stopped and the code taken out.

Attempt 4 added the SRAM clock taps to the edit and later clocks for failing capture registers after the
first route (``flow/eco_sram_taps.tcl``, ``flow/eco_skew.tcl``). The repair at global route reached
-16.2 ps, but the legalization sent 335 frozen cells that the repair had shifted back to free places, and
setup fell to -325.3 ps. After the first route the extraction refused the layout (77 shorts at router
markers on wires with no cell pin near them), and the run was stopped.

Attempt 5 freed the frozen cells on paths under 150 ps of slack in the setup repair, in place of 50 ps, and
reached -2.3 ps at global route, but lost the gain in the same legalization. Attempt 6 let a shifted frozen
cell under that slack compete for the moved budget in place of going back, and opened the wire-only
markers by mirroring the cells of their nets within 1 um. It closed at +22.4 ps with no router violation,
but the lane 1 SRAM tap, a BUFx2, drove its clock pin at 338 ps of slew against the limit of 320. Attempt 7
gave the taps a slew limit of 280 ps at the SRAM pin. It closed at +11.5 ps in the flow, and ECO sign-off
run 3 passed setup at SS with +17.6 ps but failed the slew limit at the input of the window bank 2 tap,
which hangs at the end of a 310 um tree wire (section 4). The flow's own timer read 286 ps there.

Attempt 8 judged the tap's input slew in the edit as well, at 250 ps on the flow's timer. The edit moved
the bank 2 tap to another tree net with its lead in the window, but the repair took another course from
there: the legalization after it sent 1,060 frozen cells back, and setup at the first extraction was
-876 ps, so the run was stopped. Attempt 9 keeps the edit of attempt 7 and takes the taps over 250 ps of
input slew again on the final wires, at the end of the route step, where only the taps' own nets are
routed again. It is the delivered ECO.

The trial on the layout of sign-off run 4 that came to -8.8 ps had left free the frozen cells whose names
hold brackets, among them the registers of every bus. Its database was not kept, so which of its freed
cells mattered was not found out. The delivered ECO frees cells by slack instead: every frozen cell on a
path under 150 ps of setup slack at SS may move in the setup repair, and those that stay shifted are
chosen by their slack within 4.5% of the unreplaced cells.

3 Delivered ECO
===============

``make eco`` at commit ``10e8155`` (8 threads) took the frozen routed database of route run 6. The plan and
edit took 156 s, the repair and routing 321 s and the GDS merge 128 s. The SRAM tap step of the edit
brought 4 of the 5 leads outside the window into it.

.. code-block:: text

   sram clock tap g_lane[7].u_lane.u_model_ram.u_macro round 1: lead 40.0 to 89.1 ps, BUFx6f_ASAP7_75t_SL on clknet_4_4_0_clk
   sram clock tap u_window.u_bank1.u_macro round 1: lead 52.3 to 93.7 ps, BUFx6f_ASAP7_75t_SL on clknet_3_2_0_clk
   sram clock tap g_lane[1].u_lane.u_model_ram.u_macro: no try reaches the window and keeps hold and the other leads
   changed cells on their own places, placement estimate: setup at SS -110.9 ps
   corner slow setup worst slack -887.0

The repair at global route, the legalization, three rounds on the extracted wires, the routed repair and
the tap step on the final wires then gave:

.. code-block:: text

   frozen cells moved 1982: 0 back to free places, 0 back in the way, 1973 left moved and 15 mirrored of 44269
   repair round 3: setup at SS -14.3 ps
   routed repair: setup at SS 11.5 ps
   sram clock tap u_window.u_bank2.u_macro: lead 85.3 to 91.9 ps, BUFx6f_ASAP7_75t_L on clknet_2_0_0_clk to BUFx4f_ASAP7_75t_L on clknet_2_1_0_clk
   sram clock taps on the final wires: setup at SS 11.9 ps
   corner slow hold  worst slack 18.9
   corner fast hold  worst slack 11.1

The bank 2 tap's input slew on the flow's timer went from 286 to 186 ps. The route check passed with no
router violation and no pin over its slew or capacitance limit. The ECO check passed:

.. code-block:: text

   PASS moved_share: 2010 of 44267 unreplaced instances moved, 4.54% (at most 5%)
   INFO other_reading: 12464 permitted frozen cells were resized by a repair, 6394 of them also changed place; counted as unreplaced, 8404 of 56731 moved, 14.81%
   ECO PASS: 0 misses

By the check's reading, a frozen cell that a repair or the tap step resized takes another master and
counts as replaced, and 4.54% of the unreplaced cells moved. Counted as unreplaced instead, the 12,464
frozen cells that were resized add 6,394 moved cells, and the share is 14.81%, over the limit. The plan
rebuilt 7,224 banned cells from 15,629 permitted gates, 1,801 of them by arrival and 5,423 by the narrowest
template. The floorplan check gives 22.8% of the 119,167 logic cells as SLVT, against 11.9% in the frozen
design and the limit of 25%.

The SRAM clock leads of the route check are in the window for 16 of the 18 macros. Lane 1's model SRAM
leads by 174.5 ps, because every tap that reached the window broke another macro's lead on the same clock
net or the slew limit. The window bank 2 SRAM leads by 101.5 ps on its new tree net, where the tap search
estimated 91.9 ps.

The equivalence proof of the ECO netlist (``make eco-equivalence``), the pin check and the model check
passed on this database. The largest difference between a timing model and the full design is 1.85 ps at
SS and 1.13 ps at FF, against the margin of 4 ps.

4 Sign-off
==========

ECO sign-off run 3 judged the layout of attempt 7 (commit ``822651e``) as ``signoff run
signoff/sgt_eco.toml -j 4 --record``, in 65 minutes. Setup at SS passed with +17.6 ps, and so did every
other check but the slew limit at the input of one SRAM clock tap:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst sram_clock_tap20216/A 0.3234 ns (at most 0.32)
   SIGNOFF FAIL sgt_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record

The tap feeds the window bank 2 SRAM from a tree net that runs 310 um along the channel from its buffer,
as it does in the frozen design. The sign-off read 289.8 ps there in sign-off run 6, 306.0 ps in ECO
sign-off run 2 and 323.4 ps in run 3, as the late wire values and the new routing of the net added wire
capacitance (50.7, 55.4 and 56.2 fF), where the flow's timer read 286 ps. No other tap input was above
240 ps. Attempt 9 took that tap again on the final wires.

ECO sign-off run 4 judged the delivered layout (commit ``10e8155``, views of ``6916d11``) with
``--record``, in 67 minutes, and gave:

.. code-block:: text

   setup/func/SS  pass  0.015736 ns (at least 0), g_lane[7].u_lane.u_model_ram.u_macro/rd_out[80] to g_lane[7].u_lane.a5_y_low_s8[9]$_DFF_P_/D
   slew/func/SS   pass  0 pins over; worst u_apb_regs._3750_/A1 0.2756 ns (at most 0.32)
   SIGNOFF PASS sgt_eco: 30 passed; not applicable: antenna, levels, faults, record

The ECO is signed off. The run wrote its figures to ``runs/signoff.csv`` under ``sgt_eco``, in place of
those of ECO sign-off run 2. The route check, the ECO check, the equivalence proof and the pin and model
checks passed on the same database (section 3).

5 Before and after
==================

The table compares the frozen design of sign-off run 6 with the ECO of ECO sign-off runs 2 and 3. All are
the sign-off command's figures, the frozen design on the platform's extraction rules and the ECO on the
late rules.

.. table:: Frozen design and ECO

   ==================================  ================  ================  ================
   Figure                              Frozen, run 6     ECO, run 2        ECO, run 4
   ==================================  ================  ================  ================
   Banned instances                    49,045            0                 0
   Rebuilt, with their gates           -                 7,224 (15,876)    7,224 (15,629)
   Moved share (ECO check)             -                 4.00%             4.54%
   Moved share, resized frozen cells   -                 17.1% (bound)     14.81%
   counted as unreplaced
   Setup, func, SS (ps)                +43.4             -92.2             +15.7
   Setup TNS, func, SS (ns)            0                 -3.505            0
   Setup, func, TT and FF (ps)         +198.8, +246.5    +98.7, +199.9     +171.2, +239.2
   Setup, shift, SS (ps)               +649.8            +652.8            +651.6
   Hold, SS, TT and FF (ps)            +25.9, +16.1,     +23.3, +16.8,     +22.7, +17.6,
                                       +9.2              +9.3              +10.8
   Port skew, clk, SS (ps)             23.8              27.6              33.3
   Worst slew, SS (ns, limit 0.32)     0.290             0.306             0.276
   Router violations                   0                 0                 0
   Sign-off DRC, judged markers        0                 0                 0
   Static IR drop, VDD and VSS         1.53%, 1.08%      1.67%, 1.12%      1.64%, 1.18%
   SLVT share of logic cells           11.9%             19.0%             22.8%
   Cell area (um2, without SRAMs)      15,314            18,368            18,321
   Power at the workload, TT (mW)      142.1             146.3             146.5
   SRAM clock leads in 60 to 100 ps    14 of 18          14 of 18          16 of 18
   ==================================  ================  ================  ================

Hold is the same in both modes. The cell area is the sign-off command's, the SLVT share that of the
floorplan check on each final DEF, and the leads those of each layout's route check. The ECO spends most
of the frozen design's setup slack at SS and 11 points of SLVT share, and its port skew rose by 9.5 ps,
within the limit of 45.45 ps.

6 Not run or not judged
=======================

The ECO sign-off runs judged the layouts of attempts 7 and 9 only. The attempts before them were judged by
the flow's own extraction on the late rules, which read setup at SS 6 to 17 ps below the sign-off in
these runs. Attempts 2, 3, 4, 5 and 8 were stopped before the end of the route step, and attempt 3 did not
reach global routing. The room code of attempts 2 and 3 is not kept in the flow.

The frozen cells that the trial on the layout of sign-off run 4 freed were not listed, because its
database was not kept, so the slack rule of section 2 stands in for that finding rather than following
from it. Re-mapping the rebuilt cones by the synthesis tool restricted to permitted cells was not tried:
the timing-driven templates reached -110.9 ps against -127.6 ps before placement, and the rest of the miss
lay in the repairs and the wire.

DRC ran on the sign-off's sample of the die's windows, and markers in rules that stock blocks break too
were not judged. The SRAMs are black boxes in DRC and LVS, and their timing and power views are typical
only, so their paths, the power and the IR drop are estimates. The ``rtl`` check rests part of its
compare points on random cycles. The moved share meets the limit only by the ECO check's reading, in
which a frozen cell that a repair resized counts as replaced. Two SRAM clock leads stay outside the plan's
window, as ``signoff/pending`` lists under ``sram-clock-lead``.
