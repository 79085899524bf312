.. ---------------------------------------------------------------
.. eco-1.rst  late-kit ECO on the frozen layout and its sign-off
.. ---------------------------------------------------------------

==============================================
ECO run 1, late kit on the route run 6 layout
==============================================

1 Run
=====

``make eco`` at commit ``a9fe803`` took the frozen routed database of route run 6 (sign-off run 6) on 8
threads: the plan and edit took 15 s, the repair and routing 759 s, fill 1 s and the GDS merge 138 s.
The whole sign-off of the ECO then ran as ``signoff run signoff/sgt_eco.toml -j 4`` (ECO sign-off run 1,
60 minutes), with the late extraction rules at SS, TT and FF, the frozen table on the frozen DEF and the
hand-off views of ``make handoff`` held by the rebuilt check. Its verdict line was:

.. code-block:: text

   SIGNOFF FAIL sgt_eco (not signed off): 29 passed; failed: slack, record; not applicable: antenna, levels, faults

Setup at SS missed by 109.4 ps on 114 of 46,850 endpoints, and the record check failed because
``runs/signoff.csv`` held no row of the ECO yet. Every other check passed. The project's ECO check, the
pin and model checks and the equivalence proof passed on the same database.

The repair at high effort (section 3) then went into the flow at commit ``bf70252``, and ECO sign-off
run 2 judged that layout with ``--record``. It took 60 minutes, and its verdict line was:

.. code-block:: text

   SIGNOFF OPEN sgt_eco (not signed off): 29 passed; open: slack; not applicable: antenna, levels, faults, record

Setup at SS misses by 92.2 ps on 87 endpoints, which ``signoff/pending`` lists, and every other check
passes, the frozen table and the rebuilt views included. The run recorded the ECO's figures in
``runs/signoff.csv``. The ECO check (4.00% moved, no banned instance), the pin and model checks and the
equivalence proof (``make eco-equivalence``, both jobs EQUIVALENT) passed on this database. Its route
check reports the setup miss and the SRAM leads as open under their pending rows and passes otherwise.

2 Edit
======

The frozen layout held 49,045 banned instances of 117 cells. The edit resized 41,821 of them to a larger
permitted cell of the same function and rebuilt 7,224 from 15,876 permitted gates by the templates of the
ECO notes, section 7.1, and left no banned instance. It took out 104,781 fill, decap and fill-tap cells
and placed them again at the end without ``FILLERxp5``. The changed cells raised the design area from
46,437 to 49,120 um2 (67% to 71% of the core) before repair, and the incremental placement of the
changed cells, with every other cell locked, moved them by 2.5 um at the median, 11 um at the 90th
percentile and up to 84 um. On global-route parasitics the edited layout missed setup at SS by 1,082 ps.
With every changed cell on its own place, before any legalization, the placement estimate gave -128 ps,
so about 130 ps of the miss comes from the new cells themselves and the rest from their new places.

3 Repair and routing
====================

The repair runs at global routing, after the first detailed route and in rounds on the extracted wires,
as the ECO notes, section 7.3, give them. The table gives each attempt on this frozen layout, with the
flow's own extraction on the late rules. The moved share is that of the project's ECO check.

.. table:: Attempts on the layout of route run 6

   ====================================================  ============  =========  ==========  ========
   Attempt                                               Setup SS      Hold FF    Moved       Router
                                                         (ps)          (ps)       share       DRC
   ====================================================  ============  =========  ==========  ========
   Frozen cells under 50 ps of slack free, default       -146.4        +10.8      3.6% (1)    26
   price of slack against area
   Price of 20% area for 1% of the period                -158.9        not read   3.87%       37
   Price of 30%, with the ends within reach closed       -123.7        +11.2      3.82%       0
   As above, with the layout tool's routed repair        -119.8        +11.4      4.17%       0
   (ECO sign-off run 1)
   As above, at high repair effort (ECO sign-off run     -109.8        +9.7       4.00%       0
   2, delivered)
   Changed cells first into free sites within 40 sites   -2,414 at     not run    not run     not run
   and two rows of their own place                       global route
   ====================================================  ============  =========  ==========  ========

(1) The route step's own count; that layout was rebuilt before the ECO check read it.

At the layout tool's default price the repair on the extracted wires stopped at -146 ps, with
17,000 um2 of the core still free, because each further step cost more area than its slack was worth:

.. code-block:: text

   [INFO RSZ-9933] Room was not short (16881 um^2 free, 90.7 % of the cells): further steps gained
   less than they cost (rows marked x).

A higher price alone moved the worst path but not its slack. Closing the endpoints within reach took the
worst slack to -123.7 ps and cleared the router markers, because the markers of the first attempts
stood at frozen flip-flops, which the route step now mirrors. The layout tool's own routed repair then
took back one of its three rounds, which gained 4 ps but left new router violations, and kept the
other two. The last attempt placed about four in five of the changed cells into free sites beside their
own places before the incremental placement, which then packed the rest around them: the legalized
wire length rose by 14% against 6%, global routing left 17,619 tracks of overflow against 1,159, and
setup at global route missed by 2,414 ps, so the run was stopped and the change taken back.

Earlier attempts on the layouts of sign-off run 4 and route run 5, before the ECO run that this record
gives, are summed up below from their logs. They set the rules that the route step now follows.

.. table:: Earlier attempts

   ===========  ====================================================  ===========================================
   Layout       Attempt                                               Result
   ===========  ====================================================  ===========================================
   sign-off 4   changed cells legalized alone, every other cell       -1,784 ps at global route, 15,547 cells
                locked                                                moved over 12 rows, stopped in detailed
                                                                      routing at 171,000 violations
   sign-off 4   incremental placement, repair with every cell free    +33.7 ps at SS, 0 router violations, but
                                                                      7.20% moved (over the limit)
   sign-off 4   as above, every shifted frozen cell put back          -302 ps after routing
   sign-off 4   repair first with frozen cells locked, then free,     +0.8 ps in the flow, -8.8 ps in sign-off on
                shifted cells back except 4% on the worst paths       one endpoint, 4.17% moved
   route 5      the same with every frozen cell found by its name     -510 ps, the locked repair did nothing and
                                                                      the legalizer left overlaps
   route 5      free repair, 4% kept, three passes                    -268 to -716 ps at global route, the
                                                                      router did not converge
   ===========  ====================================================  ===========================================

The fourth attempt on the layout of sign-off run 4 came nearest. Its lookup of frozen cells by name
missed the names that hold brackets, so it locked fewer frozen cells than its rule meant. With the lookup
mended, on the layout of route run 5, the same rules lost 500 ps.

The worst paths run from the read data of the lanes' model SRAMs through the adders of the model
terms, lane 7 first, whose SRAM clock leads its registers by only 47 ps (the window is 60 to 100 ps).
The full adders, which have one size only, now drive the larger inputs of the resized cells over the
wires that the spread placement lengthened:

.. code-block:: text

   setup/func/SS  fail -0.10941 ns (at least 0), g_lane[7].u_lane.u_model_ram.u_macro/rd_out[17] to
                  g_lane[7].u_lane.a1_x_low_s8[21]$_DFF_P_/D; 114 of 46850 endpoints miss, by 4.287 ns in all

ECO sign-off run 2, after the repair at high effort, reports the same endpoint:

.. code-block:: text

   setup/func/SS  fail -0.092178 ns (at least 0), g_lane[7].u_lane.u_model_ram.u_macro/rd_out[23] to
                  g_lane[7].u_lane.a1_x_low_s8[21]$_DFF_P_/D; 87 of 46850 endpoints miss, by 3.505 ns in all

The endpoints that miss in ECO sign-off run 2 are grouped below by the start of their worst path, read
from the run's endpoint table at SS. On that path the lane 7 SRAM is clocked at 358 ps and its capture
register at 347 ps, so the SRAM lags that register by 11 ps. The ECO's route check gives the SRAM's lead
over the mean register arrival as 45.8 ps, against the plan's window of 60 to 100 ps. The SRAM's own
inputs keep 350 ps of setup slack, so an earlier tap would cost them nothing.

.. table:: Failing endpoints of ECO sign-off run 2 by start of path

   ==========================================  ==========  ==========
   Start of the worst path                     Endpoints   Worst (ps)
   ==========================================  ==========  ==========
   lane 7 model SRAM                           51          -92.2
   lane 7 ``a4_x_high_s8``                     13          -70.6
   candidate unit ``label_s1``                 10          -68.2
   sequencer ``digit``                         5           -24.8
   lane 3 model SRAM                           3           -40.9
   neighbor stage ``valid_s15``, ``decision``  2           -70.9
   lane 7 ``y_s7``, lane 4 ``error_x_s9``,     3           -50.4
   lane 0 model SRAM
   ==========================================  ==========  ==========

Within the plan's window the lane 7 SRAM clock can come at most about 54 ps earlier (a lead of 100 ps),
which would leave its 51 endpoints near -38 ps, and 36 endpoints elsewhere would still miss by up to
70.9 ps. That change alone therefore does not close the ECO, and it was not tried as a fourth attempt.

4 Before and after
==================

The table compares the frozen design of sign-off run 6 with the ECO of ECO sign-off runs 1 and 2. All are
the sign-off command's figures, the frozen design on the platform's extraction rules and the ECO on the late
rules.

.. table:: Frozen design and ECO

   ==================================  ================  ================  ================
   Figure                              Frozen, run 6     ECO, run 1        ECO, run 2
   ==================================  ================  ================  ================
   Banned instances                    49,045            0                 0
   Resized to a larger size            -                 41,821            41,821
   Rebuilt, with their gates           -                 7,224 (15,876)    7,224 (15,876)
   Moved share (ECO check)             -                 4.17%             4.00%
   Setup, func, SS (ps)                +43.4             -109.4            -92.2
   Setup TNS, func, SS (ns)            0                 -4.287            -3.505
   Setup, func, TT and FF (ps)         +198.8, +246.5    +91.2, +197.0     +98.7, +199.9
   Setup, shift, SS (ps)               +649.8            +652.9            +652.8
   Hold, SS, TT and FF (ps)            +25.9, +16.1,     +27.8, +18.4,     +23.3, +16.8,
                                       +9.2              +10.8             +9.3
   Port skew, clk, SS (ps)             23.8              28.5              27.6
   Worst slew, SS (ns, limit 0.32)     0.290             0.292             0.306
   Router violations                   0                 0                 0
   Sign-off DRC, judged markers        0                 0                 0
   Static IR drop, VDD and VSS         1.53%, 1.08%      1.67%, 1.12%      1.67%, 1.12%
   SLVT share of logic cells           11.9%             18.9%             19.0%
   Cell area (um2, without SRAMs)      15,314            18,374            18,368
   Power at the workload, TT (mW)      142.1             146.3             146.3
   SRAM clock leads in 60 to 100 ps    14 of 18          14 of 18          14 of 18
   ==================================  ================  ================  ================

Hold is the same in both modes. The cell area is the sign-off command's, and the SLVT share is that of
the floorplan check on each final DEF.

5 Not run or not judged
=======================

No attempt on this layout closed setup, and the miss stands in ``signoff/pending`` with its best figure.
The attempt at high repair effort first ran on 6 threads and gave the same slack on the flow's 8 threads.
DRC ran on 156 of the 780 windows of the die, and 140,358 markers in 16 rules that stock blocks break
too were not judged. The SRAMs are black boxes in DRC and LVS, and their timing and power views are
typical only, so their paths, the power and the IR drop are estimates. The ``rtl`` check rests 1,816 of
its 68,638 compare points on 20,000 random cycles. The moved share counts a frozen cell that a repair
resized as replaced (7,783 cells); counted as moved, the share would be 17.1% (ECO notes, section 8).
