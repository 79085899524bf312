.. ---------------------------------------------------------------
.. mutants-1.rst  mutant check after the mosaic and window cases
.. ---------------------------------------------------------------

=====================================
Mutant run 1, new cases
=====================================

1 Run
=====

The sign-off's mutant check ran on the RTL and the testbench alone, with 6 threads:

.. code-block:: text

   signoff run signoff/sgt.toml --only mutants -j 6 --out build/mutants/signoff3

Before the change it failed the draw over all modules with 19 of 30 caught. Eight of its eleven
survivors needed a block with more distinct candidates than the cases gave, a label above 127 or a
window word that no case filled with labels that differ. One needed a refit with more than one split
candidate, one an allocated label in the map 15 blocks after its allocation, and one cannot be
caught (section 3). All cases then had one or two distinct candidates a block, small models and
labels below 128, so the upper lanes never decided a block.

Two cases were added, each with a run of its own (Dogwhelk-SGT reference model, section 2.3, and
Dogwhelk-SGT testbench test plan, section 3). Case mosaic builds 160 live labels with homes of their
own and then scatters them over the map, so that most blocks have eight valid lanes and every lane
decides blocks, with labels above 127, cost ties, costs of 128 and more, saturated slopes, eight split
children in one refit, a merge scan cut at sixteen merges, and allocations seen 15 and 16 blocks
later. Case window fills every slot of every window bank with random labels in a field five map
words wide. Both cases pass on the current RTL, and the twelve runs take 12.3 s together.

2 Results
=========

The check now passes both draws.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 396 s
   96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The figures before and after are given below.

.. table:: Caught mutants

   ==================  ============  ============  ===========================
   Draw                Before        After         Bar
   ==================  ============  ============  ===========================
   all modules         19 of 30      29 of 30      26 of 30
   control logic       15 of 20      16 of 20      14 of 20
   bench runs          10, 6.7 s     12, 12.3 s    12 runs, 40 s
   ==================  ============  ============  ===========================

The RTL changed for timing between the runs, with the same outputs, and the draw moved with the text
of its expressions. Eight survivors of the first draw appear again in the second and are caught. The
three in the lanes and their transport registers left the draw, so copies of them were applied to the
RTL under build/ and run against the new cases.

.. table:: Survivors of the first draw

   =============================================================  =============================================
   Mutant                                                         Outcome
   =============================================================  =============================================
   ``kept_before == k`` inverted, and stuck at 0                  caught by window and mosaic
   valid bit of the stage 13 sort key inverted                    caught by window and mosaic
   ``candidate_pending[k]`` stuck at 0                            caught by mosaic, eight split candidates
   window bank 1 address bit 6 stuck at 1                         caught by window
   label bit of ``copy_word[1]`` constant inverted                caught by window and mosaic
   ``index >= visible_from`` with index bit 0 stuck at 1          caught by mosaic, allocation seen 15 later
   lane 6 ``a3`` bit 14 inverted (copy)                           caught by mosaic and window
   stage 11 label, cost or residual bit 7, lanes 3, 4 (6 copies)  caught by mosaic and window
   lane 2 x error bit 4 stuck at 0 (copy)                         caught by window only, with one word
   sequencer clock gate test enable inverted                      survives (section 3)
   =============================================================  =============================================

The lane 2 copy clears bit 4 of the partial sum of the x error. It changes the floor of the error
only where the fraction of the slope products lies within 16 of a step, about once in 2,000 lane
evaluations, and the cost only where that moves the error across a multiple of 4. The mosaic case
shows about 200 such changes in lane 2, few of them in the lane that decides, so a fault of this kind
is caught by chance.

3 Survivors
===========

The survivor of the draw over all modules is the test enable of the sequencer's datapath clock gate,
inverted, which holds the gate open in functional mode. The gate only saves power. Each register it
clocks is loaded under a refit, merge or scan qualifier that the ungated logic drives, or is a
pipeline stage that is read only under such a qualifier, several cycles after its phase has started.
No output can change, so no test can catch it. The sign-off sets such a mutant aside where its
analysis ends, which it did not on this design.

Four survivors of the control draw remain, above the bar. Two change no output either:
``phase_next == PH_CHILD`` stuck at 1 in ``datapath_on`` keeps the same gate open, and the reset
value of ``sweep_we`` inverted writes empty window words during the core reset, which the sweep
then writes again. ``open_row == head_row`` stuck at 0 in ``same_word`` makes the projector write
every projection into a word with its own read-modify-write. The window ends the same, and only the
projector's lead takes longer, which no output and no stated limit shows. ``ram_we[0]`` stuck at 1 on
the projector's first history port survives in the sign-off's netlist of the mutant, while a copy of
it applied to the RTL, with that write enable held at 1 in both modes of the port, fails range,
mosaic and window, because the projector then writes the history that it reads. The difference between the two was
not followed further.

4 Not checked
=============

The sign-off's full runs, coverage and gate-level simulation were not run here. The checks of the
new cases were seen to fail on altered copies under build/mutants: a mosaic built without far and
tie vectors fails on the costs of 128 and more, one without the new label in the map below the
allocations fails on the 15 and 16 block distance, a window case 120 blocks tall fails on its height,
and a copy of the mosaic case with bit 7 of one label inverted in ``lf.hex`` ends its run with
BENCH FAIL.
