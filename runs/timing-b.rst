.. ---------------------------------------------------------------
.. timing-b.rst  sequencer, moment and lane bus paths fixed in the RTL
.. ---------------------------------------------------------------

=========================================================
Timing run B, sequencer, moment and lane bus paths in RTL
=========================================================

1 Run
=====

The paths of the sequencer, the moment accumulator and the sequencer's lane bus were taken back to the
RTL. Every variant ran through synthesis, the floorplan and placement under make on 4 threads, with
placement seed 1, at the slow corner in the functional mode, with the scan flip-flops, the clock gate,
5% derates (10% on the SRAMs), 21 ps of uncertainty and ideal clocks.

The fixes were measured one at a time on the tree of commit ``6bb7f02``, in which placement ends without
setup repair, with only the sequencer, the moment unit and the top level changed. The last two fixes came
after the lane unit of commit ``9ebe330``. The result, which commit ``5d19e46`` holds, was then placed
once more on the tree of commit ``24d0d2e``, whose placement repairs setup and may rebuild gates, against
the same tree without these changes.

.. table:: Placed timing on commit ``24d0d2e`` before and after

   ==============================  ==============  ==============
   Figure                          Before          After
   ==============================  ==============  ==============
   Synthesis estimate              34 ps late      85 ps late
   Latest path of the estimate     moment sum      moment sum
   Setup WNS                       +26.3 ps        +8.6 ps
   Failing endpoints               0               0
   Endpoints within 45 ps          103             322
   Worst sequencer path            +29.8 ps        +23.3 ps
   Worst moment path               +34.4 ps        +8.6 ps
   Worst model macro write data    +143.7 ps       +546.2 ps
   Cells                           93,615          95,948
   Registers                       20,104          21,520
   ==============================  ==============  ==============

Both trees meet the goal of -45 ps at placement. After the change the worst path is a moment sum at +8.6
ps, against +34.4 ps before, and more endpoints lie within 45 ps, so this comparison alone shows no gain
in the moment unit. Section 5 explains why single runs do not rank these variants.

2 Paths before
==============

The placement of the netlist of 02:51 (commit ``f47a21f``) gave these paths in the units concerned.

.. table:: Paths before

   ========  =====  ==================================================  ==========================================
   Slack     Cells  Start                                               End
   (ps)
   ========  =====  ==================================================  ==========================================
   -473.3    17     ``u_sequencer.fetch_valid[3]``                      ``u_sequencer.accumulator[18]``
   -132.4    20     ``u_sequencer.candidate_pending[0]``                ``u_sequencer.free_list[16]``
   -130.9    24     ``u_moments.terms_s18[153]``                        ``u_moments.sum_s19[1][122]``
   -115.1    12     ``u_sequencer.write_model_q[11]``                   lane 0 model macro ``wd_in[11]``
   -60.1     24     ``u_moments.operand_s18[1][52]``                    ``u_moments.sum_s19[1][82]``
   -39.9            ``u_sequencer.n``                                   ``u_sequencer.step``
   -30.2            ``u_sequencer.slope_sum``                           ``u_sequencer.distance_match``
   ========  =====  ==================================================  ==========================================

The accumulator path spent 130 ps buffering ``fetch_valid[3]`` to the 176 operand multiplexers in front
of the 88-bit adder, and then 770 ps in its last four cells, three of them driving 7 to 9 fF of wire at
200 to 350 ps of slew. The free-list path ran from the candidate flags through the priority choice of the
next child into the write enables of all 64 free-list bits, with 170 ps of inverters on one long wire.
The moment sums were mostly a ripple of full adders over 31 to 42 bits, behind a terms register that both
pairs share, although their columns lie 150 um apart. The write data of the model macros came from one
register in the sequencer that drove all eight lanes over 600 um of the row.

The same RTL, placed again on commit ``6bb7f02``, put the accumulator path at -55.2 ps and the free-list
path at -41.4 ps (section 4), so much of the first figures came from the placement of that run.

3 Fixes
=======

Each fix keeps the stage numbers of the unit contract and every stream output.

Lane bus. The top level registers the sequencer's enable, write enable, address and write data once more
beside each lane, so that every model macro input comes from a register next to it, and registers the
read data of lane 0, the only lane read back, beside that lane. The sequencer takes its lane read data
two cycles later: a read is taken at the fourth edge and used in the fifth cycle (``READ_DEPTH``). Writes
need no change, because all accesses of a lane pass the same registers in order.

Accumulator. The result is chosen after the adders instead of before them, so that the selects no longer
lie on the carry path. A fetch loads the sum of the two pair fields from an adder of its own, and the
multiply-accumulate forms the upper half of its 88-bit sum for both carries out of the lower half.

Free list. A free label is entered in the free list or the split table one cycle after it is read. The
choice between a child and the free list still happens in the read cycle, so the candidate flags are
cleared in time for the next label, and the scan waits for the last entry before it ends.

Moment sums. The low 16 bits of every field are added in the read cycle, behind the read data and the
forwarding multiplexer, and only the upper bits and a carry are left for the sum cycle. The write is
still sampled four edges after the decision, so the forwarding and the pair parity stay as they were.
Each pair takes its own copy of the terms, zero unless the block updates that pair, and the residual
square is formed in one cycle from the decision.

Merge distance and count checks. The four slope terms of the merge distance are summed in two steps,
which adds one cycle to each merge comparison. The count is compared with ``MIN_COUNT`` and
``SPLIT_COUNT`` as it is loaded, so the refit branch tests two flags.

Moment products. Each of the seven multipliers takes its own copy of its operands one stage after S14, so
no bit of the block drives all seven. The products are ready at S17, and the pair gating moves into the
read cycle. In two of the step runs the synthesis estimate had named this input fan-out as its latest
path.

Write data copies. The west lanes, the east lanes and the history macros each take their own copy of the
write data, and the history read data is registered before use, which adds one cycle to the history copy
at the start of a pass and to the history read of the refit. The single register had been placed near the
history macros at the east end, 450 um from lane 0.

The longest refit of the sequencer bench went from 90,600 to 91,872 cycles, against a limit of 150,000.

Every commit of this run passed the lint, the sequencer bench (4,171 checks, with a new case in which the
last label read is the only free one), the moment bench (2,052 checks) and the testbench through the
sign-off command (16 of 16 items, 996 blocks per 1000 cycles). The result also passed the four-state run.
Each bench was seen to fail on a faulty copy of its unit: a read depth of 4 (72 misses), no carry into
the upper accumulator half (987), the parent of a child taken after its flag had cleared (1), a scan that
ends before the last entry is written (the new case), a dropped carry into one moment field (17), the
wrong vector into one multiplier (39), terms left ungated by pair (an assertion), the history copy one
cycle early (5) and the refit's history read one cycle early (1,247).

4 Figures
=========

The table gives the worst placed slack of each group of endpoints after each step on commit ``6bb7f02``,
without setup repair, with the synthesis estimate of the same run. Steps 1 to 5 use the lane unit of that
commit, and the last column is the result on commit ``24d0d2e`` with setup repair.

.. table:: Worst slack by group of endpoints (ps)

   ==============================  =======  =======  =======  =======  =======  =======  =======
   Group                           Before   Lane     Accu-    Free     Moment   Merge    Result
                                            bus      mulator  list     sums     steps
   ==============================  =======  =======  =======  =======  =======  =======  =======
   Synthesis estimate, late by     87       193      14       50       136      185      85
   Setup WNS of the design         -210.8   -215.8   -156.0   -187.6   -266.3   -257.2   +8.6
   Accumulator                     -55.2    -4.9     +12.3    -7.0     -32.9    -120.8   +25.9
   Free list and split table       -41.4    +28.7    -19.3    +60.6    +40.3    +17.6    +80.8
   Model macro write data          -60.8    +499.8   +435.5   +495.8   +437.6   +484.0   +546.2
   Sequencer to lane registers              -33.7    -97.2    +16.2    -8.8     -6.7     +190.6
   Refit branch (``step``)         +15.2    +61.4    +59.4    +82.5    +93.3    +180.7   +130.4
   Merge distance sums             -29.2    -129.4   -32.3    +24.6    -23.3    -3.4     +49.9
   Sequencer multiplier            -77.1    -32.2    +0.3     +4.7     -50.0    -74.5    +25.4
   Moment sums                     -154.1   -195.4   -79.0    -149.6   -124.3   -147.9   +8.6
   Moment read cycle               +127.2   +282.4   +242.1   +242.6   -80.0    -98.3    +11.7
   Moment products                 -17.0    -60.1    +26.4    -61.9    -65.5    -72.2    +20.9
   ==============================  =======  =======  =======  =======  =======  =======  =======

Two runs on the lane unit of commit ``9ebe330`` decided the last two fixes. With the product operand
copies and without the write data copies, the synthesis estimate was 2 ps late and the products met by
3.7 ps. The tree of all units at that time, without setup repair, left the path from the write data
register to the lane 1 register at -109.9 ps, with the register 450 um east of lane 0. With the copies
the same path met by 158.9 ps under setup repair without gate rebuilding and by 190.6 ps in the result.

The read cycle of the moments is an SRAM read path. Its figures hold for ideal clocks, and the clock tree
will clock the moment macros 60 to 100 ps early, which adds as much to these paths and takes it from the
macro inputs.

5 Variance and what is left
===========================

Synthesis builds every path just fast enough for the period it can reach, and where the period is out of
reach it aims at the latest path it cannot shorten. That aim moved between 2 and 193 ps late from one
step to the next, with no other change than these units, and most paths of the design followed it, so
most rows of the table rise and fall with the first row. A single run therefore does not rank two
variants that differ by less than about 100 ps. The fixes were kept for their structure (fewer levels
behind a register, no select on a carry path, no register driving the whole row, every model macro input
from a register beside it), not for the figures of one run. In the last synthesis the four latest paths
of the estimate, 81 to 85 ps late, were the moment sum, a lane read, the moment read cycle and the
accumulator, and the first of them was built as a ripple of full adders.

Global placement does not hold the units to their columns. In the result the logic of lane 0 lies about
200 um east of its macro and that of lane 3 60 to 160 um east of its macro, the sequencer spreads over
216 to 480 um of the 645 um row, and the address and enable registers of the lane bus land between 243
and 376 um, near the lane logic that selects the macro address. The model macro inputs still meet by more
than 200 ps, but the rule that each SRAM input comes from a register beside it holds for the write data
alone until placement regions keep each lane beside its macro.

Not checked here: timing after the clock tree, with the early SRAM clocks, hold at the fast corner, and
the projector's side of the history port, which was left as it is because its paths meet.
