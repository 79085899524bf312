.. ---------------------------------------------------------------
.. model.rst  reference model and test cases
.. ---------------------------------------------------------------

=====================================
Dogwhelk-SGT reference model
=====================================

1 Model
=======

The reference model is a timing-free Python description of the tracker's processing. It computes
every ``lf`` and ``lmo`` word and the event counters exactly as the RTL must, from the register
values, the motion field and the label map of each pass. It follows the Dogwhelk-SGT specification,
section 4, with one function for each step, and it uses Python integers throughout, so no
intermediate value is rounded or wrapped. The model needs only the Python 3.11 standard library.

An object of class ``Tracker`` holds the state after a core reset: null models in the current set
and in both histories, zero counters and empty split and merge tables. Its method ``run_pass`` takes
the registers as a dictionary of offsets and values, the ``W`` x ``H`` motion field words and the
``lmi`` words of one pass. It returns the ``lf`` words, the ``lmo`` words and a record of the pass,
and it leaves the tracker in the state that the next pass starts from.

The functions of the model are listed below against the steps of the specification.

.. table:: Model functions

   ==========================  ===============  ==========================================================
   Function                    Specification    Step
   ==========================  ===============  ==========================================================
   ``load_history``            4.3              current models from the history, tables cleared
   ``project``                 4.4              window from the ``lmi`` map, drops counted
   ``decided_map``             4.5              decided rows packed into ``lmo`` words
   ``candidates``              4.6              up to eight labels, split children in the second pass
   ``lane_model``              4.7              current model or new-label entry of a candidate
   ``score_lane``              4.7              cost and residual of one lane
   ``select``                  4.8              two cheapest lanes
   ``decide``                  4.9, 4.10        accept, continue, allocate, refuse or leave unlabeled
   ``label_field``             4.9, 4.11        decisions in raster order, moments of each pair
   ``refit``, ``fit``          4.11             models from the moments, split candidates
   ``merge``                   4.12             merge table and merge map
   ``split``                   4.13             children and split table
   ``build_free_list``         4.10             eight lowest free labels
   ==========================  ===============  ==========================================================

The moments are summed separately for the two pairs (even and odd block columns), and every sum is
checked against its field width in the moment word before the refit adds the pairs.

2 Test cases
============

2.1 Files
---------

Every case lives in its own folder under ``tests/cases`` and holds the files below. All values are
hexadecimal, one word a line, as ``$readmemh`` reads them. A case starts from a core reset, the
testbench applies the register writes and then writes ``START`` itself.

.. table:: Case files

   ================  ======  ==============================================================================
   File              Digits  Contents
   ================  ======  ==============================================================================
   ``counts.hex``    8       words in ``mf.hex``, ``lmi.hex``, ``lf.hex``, ``lmo.hex``, ``regs.hex``, passes
   ``regs.hex``      11      APB writes before ``START``, each the address in bits 43:32 and the data below
   ``mf.hex``        16      motion field words of all passes in order
   ``lmi.hex``       32      label map words sent by the DMA, all passes in order
   ``lf.hex``        10      expected labeled field words
   ``lmo.hex``       32      expected label map words to the DMA
   ``counters.hex``  8       ``PASSES`` to ``LIVE`` (0x040 to 0x068) after the refit of the last pass
   ``README.txt``            one line saying that the folder is generated and must not be edited
   ================  ======  ==============================================================================

The generator emulates the DMA. A pass with ``pass`` = 0 receives the ``lmo`` map of the last
second pass of the same direction earlier in the case, or zeros when there is none. A pass with
``pass`` = 1 receives the ``lmo`` map of the first pass just before it.

Cases mosaic and window depart from this rule. They write the ``lmi`` map of each pass themselves,
because the tracker must accept any map that the DMA sends, and a map drawn at random reaches more
window words and candidate orders than one that the tracker wrote. Only the last pass of case window
follows the rule.

2.2 Scenes
----------

Each field is painted from a background, which may carry an affine vector field, and rectangles
with a translation. Some scenes add vector noise, blocks whose match cost reaches ``MATCH_LIMIT``,
vectors beyond the clamp range and blocks with a wrong ``sof`` bit. Both passes of a field carry the
same vectors, and only the ``pass`` bit and the tag differ. Every random choice is drawn from a
generator seeded with the case name, so the files are reproduced exactly.

A new object takes a single label when it starts on the last block row of a grid row and on a grid
column. Its first row is then carried down by the decided row, which is why most rectangles sit at
such positions. Without a label map the first field of a case spends four new labels on its first
four block rows, and most scenes keep their objects below them.

2.3 Mosaic and window
---------------------

Case mosaic first gives labels 1 to 160 a home cell each. Every cell has a translation of its own,
at least 20 quarter pixels from those of its neighbours and small enough that a projection leaves
the label in place. In every pass eight cells without a label allocate on their last block row,
the other blocks of unlabeled cells being unreliable. Split children of the labels 1 to 8 take a
cell of their own in the second pass of each field, with a vector up to 3 quarter pixels from
their parent's. In the last cell of a grid row an allocation is followed 15 and 16 blocks later by
two blocks of the next grid row, whose cell holds the new label in the map and whose vectors are
those of the allocating block. These blocks see the label scored with its current model and then
with its new-label entry (specification, section 4.7).

The last two fields then scatter the live labels at random over the map, so that most blocks have
eight valid lanes. Each block's vector is the prediction of one of its candidates drawn at random,
within 4 quarter pixels in each component, or lies halfway between two candidates, so that their
costs tie, or lies 520 to 1000 quarter pixels from a candidate, so that costs of 128 and more are
compared. In the first of these passes 24 cells take exact vector slopes of 1 to 3 quarter pixels a
block, and slopes of 2 and 3 saturate in the refit. Two cells of the first row allocate labels with
vectors beyond 1024, and eighteen twin labels, which had translations within 3 quarter pixels of one
vector, are refitted to that vector, so the merge scan stops at its sixteenth merge with two equal
models left. The projection of the last field moves the labels by these models.

Case window draws a label at random for nearly every cell of a 260 x 144 field, and every block
takes the vector of its cell's label. Its 36 grid rows use every slot of every window bank, and its
map rows take five words. The second field projects the map of the first by models that move labels
by up to 16 grid rows.

2.4 Cases
---------

The cases are listed below with their size on disk and what each must show.

.. table:: Cases

   ==========  =============  ======  ======  =========  ===================================================
   Case        Field          Fields  Passes  Size (kB)  Shows
   ==========  =============  ======  ======  =========  ===================================================
   workload    96 x 1080      2       3       8,609      throughput from full maps at the 8K height, four
                                                         objects and the background moving by whole grid
                                                         rows; the second field has its first pass only
   stalls      37 x 29        3       6       180        odd width, directions 0 then 1, three moving objects
                                                         in each field, two ``sof`` errors, clamped vectors
   objects     64 x 48        2       4       339        a 24-block new object under one label, entry
                                                         exhaustion at 8 allocations, refused and unreliable
                                                         blocks
   labels      1024 x 1       17      34      987        all 255 labels live, refusal for lack of a free label
   range       24 x 80        3       6       331        labels carried 14 grid rows down and up, 15-row
                                                         projections dropped inside the field
   splitmerge  40 x 32        1       2       71         one split whose child labels the noisy segment in
                                                         the second pass, merges of equal models
   mosaic      67 x 48        9       18      1,611      every lane decides, labels above 127, cost
                                                         ties, saturated slopes, eight split children in
                                                         one refit, sixteen merges, new-entry distance
   window      260 x 144      2       3       3,106      every window slot filled with random labels, map
                                                         rows of five words, projections up to 16 rows
   small       5 x 3          1       2       2          quick run before and after resets
   refit       128 x 64       2       4       905        a 24 x 16 block segment away from the field's centre
                                                         with exactly affine vectors, refitted to its
                                                         least-squares model and scored alike in the next pass
   ==========  =============  ======  ======  =========  ===================================================

The generator prints one line for each case. The lines of the committed cases are listed below
(counters after the last refit).

.. table:: Case summary

   ==========  ======  ===============================  ===========================================================
   Case        Blocks  Kinds 0 to 5                     Counters (allocated, continued, refused, unlabeled,
                                                        unreliable, dropped, splits, merges, sof errors, live)
   ==========  ======  ===============================  ===========================================================
   workload    311040  296461, 7550, 613, 16, 6400, 0   16, 613, 6400, 0, 0, 26, 0, 7, 0, 6
   stalls      6438    5812, 151, 428, 42, 5, 0         42, 428, 5, 0, 162, 17, 0, 7, 3, 8
   objects     12288   11805, 0, 305, 20, 158, 0        20, 305, 150, 0, 104, 0, 0, 2, 0, 6
   labels      34816   17908, 0, 765, 255, 12, 15876    255, 765, 15888, 15876, 0, 0, 0, 0, 0, 255
   range       11520   11376, 0, 134, 10, 0, 0          10, 134, 0, 0, 0, 8, 0, 3, 0, 5
   splitmerge  2560    2372, 0, 181, 7, 0, 0            7, 181, 0, 0, 0, 0, 1, 4, 0, 3
   mosaic      57888   24470, 113, 356, 144, 30801,     144, 356, 6825, 2004, 29060, 49, 64, 16, 0, 88
                       2004
   window      112320  49578, 2116, 23, 16, 60555, 32   16, 23, 57134, 32, 3461, 382, 1, 0, 0, 213
   small       30      15, 0, 9, 6, 0, 0                6, 9, 0, 0, 0, 0, 0, 2, 0, 1
   refit       32768   32160, 0, 600, 8, 0, 0           8, 600, 0, 0, 0, 0, 0, 3, 0, 2
   ==========  ======  ===============================  ===========================================================

Cases small and objects are shorter than the projector lead of 15 grid rows.

3 Regeneration and checks
=========================

The cases are rebuilt from the repository's root with ``python3 tests/gen_cases.py``, which rewrites
every case folder and prints the summary lines. Names of cases given on the command line rebuild
only those, ``--out DIR`` writes elsewhere, and ``--passes`` adds a line for every pass with its
kinds, free labels, drops, merges and splits.

``python3 tests/test_model.py`` runs the model's own checks and then checks every committed case. A
case check reads the files, replays the case through the model and compares every word and counter,
holds ``lmi`` to the map rule (except in cases mosaic and window), and tests what the case must
show. For case mosaic the replay keeps the score of every lane. It requires that each of the eight
lanes gives the decided label at least 100 times, labels above 127, costs and residuals of 128 and
more among them, cost ties that start in lanes 4 to 7, every count of valid lanes from 0 to 8,
saturated slopes, offsets of 1024 and more, and at least two allocations whose label is scored at
cost 255 fifteen blocks later and with its entry sixteen blocks later.
With ``--case NAME FOLDER`` it checks one folder, for example an altered copy under
``build/model``, against the purpose of case ``NAME``.

4 Readings of the specification
===============================

Where the specification leaves a choice open, the model takes the readings below.

.. table:: Readings taken by the model

   ====  ======================================================================================
   No.   Reading
   ====  ======================================================================================
   M1    Split candidates are chosen from the moments alone (n >= 1, n >= ``SPLIT_COUNT`` and the
         mean squared residual). A label that the refit nulls for ``MIN_COUNT`` still takes one of
         the eight places and is then skipped as not live.
   M2    ``LIVE`` counts the live labels after all steps that follow a pass, so after a first pass
         it includes the split children and excludes the merged labels.
   M3    A source label whose history model is not live is projected by the null model, so it
         stays in its cell and is counted as kept.
   M4    Cells of ``lmi`` beyond ``GW`` are ignored and are not counted in ``DROPPED``.
   M5    A split child may take a label that the merge of the same refit has just freed. The merge
         map still maps that label to its target when the second pass projects its map.
   M6    After a core reset the free list holds labels 1 to 8, which matters only if the first
         pass after the reset has ``pass`` = 1.
   M7    An unreliable block may continue the left block's new label. It counts in ``CONTINUED``
         and ``UNRELIABLE`` and adds no moments.
   M8    The merge scan uses the live state as it stands when label j is reached, so a label merged
         earlier in the scan is never a merge target.
   ====  ======================================================================================
