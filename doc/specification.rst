.. ---------------------------------------------------------------
.. specification.rst  Dogwhelk-SGT design specification
.. ---------------------------------------------------------------

=================================
Dogwhelk-SGT specification
=================================

1 Design
========

Dogwhelk-SGT is the temporal segment tracker of an 8K frame-rate-conversion SoC. It labels every 4x4
block of the motion estimator's vector field with one of 256 segments at one block per cycle, on
ASAP7 at 1.10 GHz (SS, 0.63 V, 100 C). Each segment carries a six-parameter affine model. The block is
one flat level ``sgt`` with top module ``sgt_top``, of about 78,000 cells and 18 SRAMs.

The sizing parameter ``LANES`` is 8. Eight candidates are scored for every block, one in each lane.
A value of 4 scores them in two cycles and accepts half a block per cycle; only 8 is built.

The ports, stream words and registers are given in the interface specification (Dogwhelk-SGT interface
specification). This document defines the processing that relates them, the memories and the
physical plan.

2 Clocks, resets and modes
==========================

The design has two clocks and two sign-off modes.

.. table:: Clocks and modes

   =========  ===========  ============  ====================================================
   Name       Kind         Value         Notes
   =========  ===========  ============  ====================================================
   clk        clock port   0.909 ns      core clock, enters at the centre of the north edge
   pclk       clock port   10.0 ns       APB clock, asynchronous to clk, west edge
   rst_n      reset port   active low    synchronized in the clk domain
   presetn    reset port   active low    synchronized in the pclk domain
   func       mode         clk, pclk     scan_en held 0
   shift      mode         10 ns both    scan_en held 1
   =========  ===========  ============  ====================================================

ASAP7 has no scan flip-flop with an asynchronous reset, so every register has a synchronous reset
from its domain's reset synchronizer, which samples the reset pin in both directions. The
synchronizer has two outputs one cycle apart. The earlier one clears the ready and valid registers of
the domain's ports, and the later one resets the logic behind them. A transfer that completes on the
edge at which the ready register clears is therefore taken by logic that is not yet in reset, and no
transfer completes while that logic is in reset. No port output is combined with the reset pin.

3 Interfaces
============

The interface specification gives every port and register. Each budget below counts from the mean
clock arrival at the registers, every input is driven by ``BUFx2_ASAP7_75t_R`` and every output sees
5 fF.

.. table:: Port budgets

   =====================  =====  =======  ==============  ==============================
   Interface              Width  Side     Budget (func)   Timing
   =====================  =====  =======  ==============  ==============================
   motion field in        64     north    330 ps          registered behind the pins
   labeled field out      40     south    330 ps          registered behind the pins
   label map from DMA     128    east     450 ps          registered behind the pins
   label map to DMA       128    east     450 ps          registered behind the pins
   APB                    32     west     4.0 ns          pclk
   scan                   16     west     4.0 ns          shift mode only
   =====================  =====  =======  ==============  ==============================

``lf_ready`` and ``lmo_ready`` drive the load enable of their output register and the queue pointer
directly, which leaves 558 ps and 438 ps for them. ``mf_ready`` and ``lmi_ready`` are single registers.

4 Processing
============

4.1 Coordinates and notation
----------------------------

A field is ``W`` x ``H`` blocks (``WIDTH``, ``HEIGHT``). Block (bx, by) lies in grid cell
(bx >> 2, by >> 2). ``GW`` = (W + 3) >> 2 and ``GH`` = (H + 3) >> 2. Coordinates are taken from the
field centre. A block has x = bx - (W >> 1) and y = by - (H >> 1). A grid cell is represented by its
centre block, xc = 4gx + 2 - (W >> 1) and yc = 4gy + 2 - (H >> 1). All values fit 11-bit signed
numbers.

In the formulas, ``>>`` on a signed value is an arithmetic shift (floor), ``|v|`` is the absolute value,
``tdiv(a, b)`` divides and truncates toward zero, ``sat16`` clamps to -32768 to 32767, and
``min(255, v)`` saturates.

The vector of a block is (vx, vy), the ``mf_data`` fields clamped to -2048 to 2047 quarter pixels. Its
match cost is ``match``. A block is reliable when ``match`` < ``MATCH_LIMIT``.

4.2 Models
----------

A model has the parameters a0 to a5 (signed 16 bits), a residual term ``res`` and a history term
``hist`` (unsigned 8 bits), and a flag ``live``. Its predicted vector at a position (x, y) is

    px = a0 + ((a1*x + a2*y) >> 14)

    py = a3 + ((a4*x + a5*y) >> 14)

a0 and a3 are in quarter pixels, and a1, a2, a4 and a5 in 2^-14 quarter pixels per block. The null
model has all parameters 0, ``res`` = 255, ``hist`` = 0 and ``live`` = 0. A label is free when its model
is not live. Label 0 is never live, never a candidate and never allocated. It marks an empty map cell
and an unlabeled block.

The tracker keeps the current models, one copy in each lane, and a history of models for each
direction (``dir``), which holds the models at the end of the last field of that direction.

4.3 Passes and fields
---------------------

Every field is processed in two passes, each a complete motion field on ``mf`` with its own map on
``lmi``. A pass starts with block (0, 0) and ends when its last block has been decided. The ``pass`` and
``dir`` bits of block (0, 0) select the steps around the pass.

.. table:: Steps of a pass

   ==========  ===========================================================  ========================================================
   pass bit    Before the pass                                              After the pass
   ==========  ===========================================================  ========================================================
   0           current models = history[dir]; split table and merge map     refit (4.11), merge (4.12), split (4.13), free list
               cleared; free list built (4.10); projection with models      (4.10)
   1           projection with zero displacement and the merge map          refit (4.11), free list (4.10); history[dir] = current
                                                                            models; split table and merge map cleared
   ==========  ===========================================================  ========================================================

The configuration registers are read once for each pass, when it starts, which is after the refit of
the pass before. The refit after a pass uses the configuration of that pass.

4.4 Projection
--------------

The projector builds the window ``P``, a grid-resolution map of the current field. Every cell starts
empty (0). The source cells of the ``lmi`` map are taken in raster order, and each cell (gx, gy) with a
label s other than 0 is placed as follows.

- pass bit 0: with m = history[dir][s], px and py are m's prediction at (xc, yc), dgx = (px + 32) >> 6
  and dgy = (py + 32) >> 6. The label placed is s.
- pass bit 1: dgx = dgy = 0, and the label placed is merge[s] (4.12).

The destination is (gx + dgx, gy + dgy). When it lies outside the field or |dgy| > 14, the projection
is dropped and ``DROPPED`` counts it. Otherwise the destination cell takes the label, and a later
source cell in raster order overwrites an earlier one.

The window holds 32 grid rows. Labeling of grid row gy needs rows gy - 1 to gy + 1, so it starts only
when every source row up to gy + 15 has been projected, or the last source row of the field has. While
row gy is labeled the projector works on source row gy + 16, whose destinations lie in rows gy + 2
to gy + 30. The 32 live rows are gy - 1 to gy + 30, so the contents seen by the candidates equal the
complete projection, whatever the stalls.

At the start of a pass no block reads the window, so the projector has every bank cycle. With pass bit 1
it issues one source cell a cycle and gathers the projections into a window word, which it writes with
one read-modify-write while the cells of the next word are issued. Before source row s it clears the
slots up to row s + 14 that hold projections, one word a cycle. A lead row, one of the source rows 0 to
min(15, GH - 1), therefore takes about GW cycles for its cells, NW for one cleared row and 12 to drain
the queue, write the last word and change rows, and row 0 also clears rows 0 to 14. Averaged over the
lead that is about GW + 2*NW + 12 cycles a row, which stays below 2*GW + 16 at every width.

With pass bit 0 the projector also issues one source cell a cycle while the projections of consecutive
cells stay in one window word. A projection that leaves the open word costs a read-modify-write of at
least four cycles, and the queue absorbs only two of them, so a map whose labeled cells alternate between
two destination rows still takes four cycles a cell. Each of the four products of a model has its own
multiplier, and a projection reaches the queue seven cycles after its cell is issued,
six cycles later than with pass bit 1, so a lead row takes about six cycles more to drain. The queue
has ten places, and a cell is issued only while fewer than ten cells are in flight or queued.

The first block of a pass with pass bit 1 must therefore be admitted within 2*GW + 16 cycles per lead
row plus 32 cycles after ``lmi_ready`` rises. Cycles in which ``lmi_ready`` is high and ``lmi_valid``
low, or ``lf_valid`` or ``lmo_valid`` is high and its ready low, are not counted. With pass bit 0 the
lead also waits for the models, and no bound is set.

4.5 Decided rows
----------------

The decided row D[gy] holds, for every grid column gx, the label of block (4gx, min(4gy + 3, H - 1)).
It is complete when block row min(4gy + 3, H - 1) has been decided, and it is written to ``lmo`` as
``NW`` words. Blocks of grid row gy + 1 read D[gy]. A block is admitted only when the word of D[gy]
that holds its grid column is written, which matters only for narrow fields.

4.6 Candidates
--------------

The candidates of block (bx, by) in grid cell (gx, gy) are taken from the window and the decided row
above, at the positions below, in this order:

    P[gy][gx], D[gy-1][gx], P[gy][gx-1], P[gy][gx+1], P[gy-1][gx], P[gy+1][gx],
    P[gy-1][gx-1], P[gy-1][gx+1], P[gy+1][gx-1], P[gy+1][gx+1]

A position outside the field, and a label 0, give nothing. The first eight distinct labels are kept in
order. During a pass with pass bit 1, the child of every kept label that is a split parent (4.13) is
then appended, in the order of its parent, while fewer than eight labels are kept and the child is
not yet among them. Candidate i goes to lane i. Lanes without a candidate are invalid.

4.7 Lanes
---------

Lane i scores its candidate label c with the current model of c, or with the new-label entry of c when
c was allocated in this pass by a block at least 16 blocks earlier in raster order (4.10). A block
closer to the allocation than that scores c with the current model. The distance is counted in
blocks, not cycles, because the entry is written at the decision, and a block 16 places later cannot
have reached its lanes by then, whatever the gaps in the stream:

    err  = |vx - px| + |vy - py|      at the block's (x, y)

    cost = min(255, (err >> 2) + res + hist)

The lane also gives r = min(255, err >> 2), the block's residual under that label.

4.8 Selection
-------------

The selection network keeps the two cheapest lanes. Lanes are ordered by cost, then by lane index,
with every invalid lane after every valid one. The first is (c0, l0, r0, v0) and the second
(c1, l1, r1, v1), where v is the valid flag. v1 implies v0.

4.9 Neighbor decision
---------------------

The left block is block (bx - 1, by). For bx = 0 there is none. L is its label and K its kind. The
decision for a block is the first rule below that applies.

    e0 = c0 + (l0 == L ? 0 : PENALTY), e1 = c1 + (l1 == L ? 0 : PENALTY)   (no left block: both pay)

    the cheaper candidate is l1 when v1 and e1 < e0, else l0; its effective cost is e

1. Accept: v0 and e <= ``ACCEPT``. The label is the cheaper candidate, kind 0 for l0 and 1 for l1, and
   the residual is its r.
2. Continue: there is a left block, K is 2 or 3, and d <= ``NEW_DISTANCE``, with d = |vx - ax| + |vy - ay|
   for the vector (ax, ay) of the block that allocated L. The label is L, kind 2, residual
   min(255, d >> 2).
3. Allocate: the block is reliable and a new-label entry and a free label are left. The label is the
   next label of the free list, kind 3, residual 0. The block's vector becomes the new model.
4. Refuse: v0. The label is the cheaper candidate, kind 4, residual its r.
5. Unlabeled: label 0, kind 5.

The cost field of the labeled field word is min(255, e) when v0, else 255. ``ALLOCATED``, ``CONTINUED``
and ``UNLABELED`` count kinds 3, 2 and 5, ``REFUSED`` counts reliable blocks of kinds 4 and 5, and
``UNRELIABLE`` counts blocks that are not reliable.

The decision closes in one cycle, because the next block needs its label and kind. Both comparisons
of e0 and e1 with each other and with ``ACCEPT`` are formed a stage earlier for the cases l0 == L and
l0 != L, l1 == L and l1 != L, and so is d for the two possible vectors of the allocating block. The
loop holds two 8-bit label compares, a 4-to-1 select and the label multiplexer.

4.10 New labels and the free list
---------------------------------

The free list of a pass holds the eight lowest free labels above 0, in rising order, or fewer when
fewer are free. A pass has eight new-label entries. Allocation number k (0 to 7) takes entry k and
label k of the free list, and holds the translation model a0 = vx, a3 = vy, all other parameters 0,
``res`` = ``hist`` = 0. An allocation is possible while k is below both 8 and the length of the free list.
The lanes score these labels with their entries until the refit writes them.

4.11 Moments and refit
----------------------

Every block of kinds 0 to 4 that is reliable adds to the moments of its label: the count n and the sums
of x, y, x^2, xy, y^2, vx, vy, x*vx, y*vx, x*vy, y*vy, r and r^2. Blocks of kind 5 and unreliable blocks
add nothing. The moments are exact integers (section 5 gives the widths).

After each pass the sequencer refits every label from 1 to 255 and clears its moments. A label with
n = 0 or n < ``MIN_COUNT`` gets the null model. Otherwise

    Dxx = n*Sxx - Sx*Sx, Dyy = n*Syy - Sy*Sy, Dxy = n*Sxy - Sx*Sy

    Cxu = n*Sxvx - Sx*Svx, Cyu = n*Syvx - Sy*Svx, Cxv = n*Sxvy - Sx*Svy, Cyv = n*Syvy - Sy*Svy

    det = Dxx*Dyy - Dxy*Dxy

    a1 = sat16(tdiv((Cxu*Dyy - Cyu*Dxy) * 2^14, det)), a2 = sat16(tdiv((Cyu*Dxx - Cxu*Dxy) * 2^14, det))

    a4 = sat16(tdiv((Cxv*Dyy - Cyv*Dxy) * 2^14, det)), a5 = sat16(tdiv((Cyv*Dxx - Cxv*Dxy) * 2^14, det))

    a0 = sat16(tdiv(Svx*2^14 - a1*Sx - a2*Sy, n*2^14)), a3 = sat16(tdiv(Svy*2^14 - a4*Sx - a5*Sy, n*2^14))

    mvx = tdiv(Svx, n), mvy = tdiv(Svy, n)

    res = min(255, tdiv(Sr, n))

    hist = min(255, (|a0 - h.a0| + |a3 - h.a3|) >> 2) when h = history[dir][label] is live, else 0

and the model is live. When det <= 0 (all blocks of the segment on one line or one point), a1, a2, a4
and a5 are 0 and a0 and a3 follow from the formulas above. The mean vector (mvx, mvy) is used only by
a split child (4.13).

The centred sums are formed exactly, as n times their value, because a truncated mean leaves an error
of up to |Sx| or |Sy| in each, which for a small segment far from the field centre outweighs its spread.

The registers of the refit, the merge and the split run on a gated copy of ``clk``. The gate is open
while the sequencer builds the free list before a pass with pass bit 0, and from the end of every pass
until its refit, merge and split are done. It is closed during a core reset, the reset sweep, the
history copy and the pass itself. It only saves power, because each register behind it is loaded in its
phase before it is read there.

4.12 Merge
----------

After a pass with pass bit 0, labels j from 2 to 255 are taken in rising order. A live j merges into
the lowest live label i < j whose distance

    |a0i - a0j| + |a3i - a3j| + ((|a1i - a1j| + |a2i - a2j| + |a4i - a4j| + |a5i - a5j|) >> 4)

is at most ``MERGE_DISTANCE``. Then j merges into i: the pair (j, i) enters the merge table, j gets the
null model, and ``MERGES`` counts it. The table holds 16 pairs, and the scan stops at the sixteenth
merge. merge[s] is i for a pair (s, i) in the table and s for every other label.

4.13 Split
----------

During the refit after a pass with pass bit 0, the first eight labels in rising order whose refit
gives n >= ``SPLIT_COUNT`` and a mean squared residual tdiv(Srr, n) >= ``SPLIT_RESIDUAL``^2 are split
candidates, provided their refit gives a live model.
After the merge, each candidate that was not merged into another label takes the lowest free label c
as its child, while one is free. The child
gets the translation model a0 = sat16(mvx), a3 = sat16(mvy) of its parent's refit, all other
parameters 0, ``res`` = ``hist`` = 0, live. The pair enters the split table of the second pass (4.6) and
``SPLITS`` counts it.

4.14 Reset sweep
----------------

After every core reset the sequencer writes every address of all 18 macros: null models in the lanes
and the histories, zero moments and an empty window. The lanes, the moments, the window and the first
history are written together over 256 cycles, and the second history follows, because the two
histories share one port of the projector. The sweep ends within 520 cycles after the core leaves
reset. Every address of every macro is written exactly once by the sweep, and no macro is written
from the core reset until the sweep starts. All ready outputs stay low until the sweep has ended and
``START`` has been taken.

4.15 Fixed depth and memory ordering
------------------------------------

The datapath is a free-running pipeline with no global stall. A block is admitted only when the
output queues hold a credit for every block in flight. The moment macros form two pairs, and pair p
takes the blocks with bx mod 2 = p. A block of column bx is admitted only on a cycle whose parity is
bx mod 2. The pipeline has a fixed depth, so two decisions for one pair are an even number of cycles
apart, the pair's reads fall on odd and its writes on even cycles, and a macro is never asked for two
accesses in one cycle. A block whose label matches the one update of its pair that is not yet written
takes the forwarded sum instead of the read data.

5 Memories
==========

Every macro sits behind a wrapper and is instantiated once per row of the table below.

.. table:: Memories

   =========  ===================  =====  ============  ==========================================================
   Group      Macro                Count  Size (um)     Contents and access
   =========  ===================  =====  ============  ==========================================================
   Window     fakeram_256x128      4      16.72 x 84    projected labels and two decided rows, 16 labels a word
   Models     fakeram_256x128      8      16.72 x 84    current models, one copy per lane, read every cycle
   History    fakeram_256x128      2      16.72 x 84    models at the end of the last field of each direction
   Moments    fakeram7_256x256     4      33.25 x 84    two pairs, each read as one 512-bit word
   =========  ===================  =====  ============  ==========================================================

Grid row gy lives in window slot k = gy mod 32, in bank k mod 4 at addresses (k >> 2) * 30 to
(k >> 2) * 30 + 29. The two decided rows take addresses 240 to 255, word w of buffer b in bank w mod 4
at address 240 + 8b + (w >> 2).

A history macro is written only by the sweep and by the step history[dir] = current models after a pass
with pass bit 1 (4.3), which writes labels 1 to 255 in rising order into the macro of that direction.
The history copy, the projector and the refit only read it.

A model word holds a0 to a5 in bits 95:0 (a0 lowest), ``res`` in 103:96, ``hist`` in 111:104 and ``live``
in bit 112. The moment word is given below. Each pair sees at most 2^20 blocks of a field of 1920 x 1080,
with |x| <= 960, |y| <= 540, |v| <= 2048 and r <= 255, so no sum can overflow.

.. table:: Moment word (bits from 0)

   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   n      Sx     Sy     Sxx    Sxy    Syy    Svx    Svy    Sxvx   Syvx   Sxvy   Syvy   Sr     Srr
   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   21     31     31     40     40     39     32     32     42     42     42     42     28     36
   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The 498 bits fill the two macros of a pair in this order, the low macro first.

6 Throughput
============

The tracker decides one block a cycle within a pass. An 8K field has 1920 x 1080 = 2,073,600 blocks,
and a frame at 120 Hz has a forward and a backward field of two passes each, so 8,294,400 block cycles
fall in the 9,166,667 cycles of a frame, a load of 90.5%. Further cycles are lost at the start of every
pass and in the refit between passes. Within a pass the tracker loses cycles only at the start of a
block row of odd width (the column parity) and where a field narrower than about 92 blocks waits for
its decided row.

6.1 Pass start
--------------

The first block of a pass waits until the projector has built its lead of 16 source rows (4.4). The
projector takes one cycle for a labeled cell in both passes while consecutive projections stay in one
window word (4.4), and empty cells take no projection time.

Before a pass with pass bit 0 the sequencer copies history[dir] into the lanes, which reads the history
for 256 cycles, and then builds the free list, about 520 cycles in all. No block is admitted before
both are done, so a pass with an empty map waits for them alone. The projector reads the history models
from the cycle after the copy has read its last word, while the free list is built. A history is
written only by the sweep and after a pass with pass bit 1 (section 5), and both end before the pass
starts, so the projector reads the same models as the copy.

The cycles lost at the start of each pass (the cycles of the pass less its blocks) are given below, as
measured by the testbench run ``test=workload`` on its field of 96 x 1080 blocks and on a workload case
of 1920 x 72 blocks from the case generator. That field holds the whole lead of 16 source rows at the
8K width, and a taller field loses no more at its start, so the last column stands for an 8K field.

.. table:: Cycles lost at the start of a pass

   ====================  =====  ==============  ===========  ===========
   Pass                  Map    Cycles a cell   96 x 1080    1920 x 72
   ====================  =====  ==============  ===========  ===========
   first after START     empty  0               531          553
   pass bit 1            full   1               597          7,834
   pass bit 0            full   1               949          8,452
   ====================  =====  ==============  ===========  ===========

Of these, 16 rows of one cycle a cell take 384 cycles at the width of 96 blocks and 7,680 at 1920. The
rest is the wait for the models, the clears and the drain of every lead row.

6.2 Sustained figure
--------------------

The testbench reports ``blocks_per_kcycle``, the blocks per 1000 cycles over the passes whose map has a
label in every cell, each timed from its start to its last block with the source always valid and the
sink always ready (Dogwhelk-SGT testbench test plan, section 3). It also reports ``lanes`` from the
``ID`` register. The specification requires at least 990 blocks per 1000 cycles, scaled to eight lanes.

Run ``test=workload`` plays a forward field of 96 x 1080 blocks and the first pass of the next forward
field. Its passes 1 and 2 start from full maps and take 207,360 blocks in 208,906 cycles, which gives
992.6. Its first pass, whose map is empty, gives 994.9.

Because the field has the full height, the cells of the lead take the same share of a pass as at 8K,
4/1080 = 0.37%. The rest of the loss takes 20 times its 8K share in a field of 96 blocks, so the run
gives a lower figure than an 8K field. The two passes of an 8K field take 4,147,200 + 8,452 + 7,834 =
4,163,486 cycles for 4,147,200 blocks, which gives 996.1.

6.3 Refit
---------

The refit, merge and split after a pass take the cycles below, whatever the field size.

.. table:: Cycles between passes

   ====================================================================  ====================================
   Step                                                                  Cycles
   ====================================================================  ====================================
   refit of a label that is not live after it                            7
   refit of a live label whose blocks lie on one line                    217
   refit of a live label with slopes                                     314
   split test of a label with n >= ``SPLIT_COUNT`` after pass bit 0      8 more, until eight are candidates
   merge test of a live label j that merges into none                    j + 15
   merge test of a live label that merges into label i                   i + 15
   merge test of a label that is not live                                6
   free-list scan                                                        261, or 262 when label 255 is free
   split children                                                        8
   refit start, pipeline drain and hand-over                             10
   ====================================================================  ====================================

In run ``test=workload`` the refits take 5,935 cycles after pass 0 and 5,262 after pass 1, from the last
block of the pass to the start of the next. An 8K field may have every label live. With all 255 labels
live and fitted with slopes, each split-tested without becoming a candidate and none merged, the refit
after a pass with pass bit 0 takes 255 x (314 + 8) + (17 + 18 + ... + 270) + 261 + 8 + 10 = 118,838
cycles, and the one after a pass with pass bit 1 takes 255 x 314 + 261 + 10 = 80,341 cycles. Every
refit must end within 150,000 cycles.

6.4 Frame at 120 Hz
-------------------

One 8K frame of a forward and a backward field adds up as below, with the refits of the run and with
all 255 labels live.

.. table:: Cycles of an 8K frame at 120 Hz

   ===================================================  ===============  ===============
   Item                                                 Run's refits     255 live labels
   ===================================================  ===============  ===============
   blocks of four passes                                8,294,400        8,294,400
   pass starts, two with pass bit 0 and two with 1      32,572           32,572
   two refits after a pass with pass bit 0              11,870           237,676
   two refits after a pass with pass bit 1              10,524           160,682
   total                                                8,349,366        8,725,330
   load of the 9,166,667 cycles of a frame              91.1%            95.2%
   spare cycles for frame gaps                          817,301          441,337
   ===================================================  ===============  ===============

The requirements plan a load of 90% at one block a cycle. The blocks alone take 90.5%, and with the
pass starts and refits the load is 91.1% with the labels of the run and 95.2% with all labels live. A
frame then still closes with at least 441,337 cycles (4.8%) to spare.

7 Clock, power and timing plan
==============================

The ``clk`` tree starts at the north-centre pin and runs east and west along the north channel. SRAM
clock pins are clocked 60 to 100 ps before the registers that drive them, because the fakeram hold
window is 50 ps at every corner, and each SRAM input is driven from a register beside it. The ``pclk``
tree is local to the west end.

The grid has rails on M1 and M2, straps on M5 to M7 and a mesh on M8 and M9 whose M9 straps are the
block's supply pins. Static drop is at most 3% per rail with 2.0 mW for each 256x128 macro and 3.5 mW
for each 256x256 macro. Signals and clocks stay on M1 to M7.

Logic maps to LVT and RVT. SLVT is allowed for at most 25% of the cells and is kept for the neighbor
loop, the moment read-modify-write and the SRAM read paths.

8 Scan
======

There are 16 chains, 15 in ``clk`` and one in ``pclk``, each within one domain, stitched by location after
the first global placement. Clock gates use the ICG with its SE pin on ``scan_en``. No chain ends on a
synchronizer's first stage.
