.. ---------------------------------------------------------------
.. throughput-1.rst  sustained workload and the projector rate
.. ---------------------------------------------------------------

=======================================
Throughput run 1, sustained workload
=======================================

1 Measurement
=============

The workload run used to time a first pass, whose label map is empty, so its figure (996 blocks per 1000
cycles in sign-off run 4) left out the wait at the start of a pass while the projector builds its lead of
16 source grid rows. From commit ``62234d6`` the run plays a forward field of two passes and the first pass
of the next forward field, 96 x 1080 blocks each, and ``FIGURE blocks_per_kcycle`` counts the blocks of the
two passes with a full map against the cycles from the first offer of block (0, 0) to the last block. The
field has the full 8K height, so the lead takes the share of a pass that it takes at 8K. At 96 blocks no
block waits for its decided row, which a field of 80 blocks does at every grid row (950.1) and one of 88
blocks four times a row (974.7).

.. code-block:: text

   signoff run signoff/sgt.toml --only bench -j 4 --out build/throughput/bench
   FIGURE blocks_per_kcycle 986

2 Cause
=======

With pass bit 0 the projector issued one source cell every four cycles, because one multiplier formed the
four products of a model in turn, and its queue allowed four cells in its nine-step pipeline. It also took
the history port only after the sequencer had copied the models and built the free list, about 520 cycles
into the pass. The cycles lost at the start of each pass are given below, for the RTL at freeze.

.. table:: Cycles of the workload passes before the change

   ======  =====  =======  =============
   Pass    Map    Cycles   Lost at start
   ======  =====  =======  =============
   0       empty  104,211  531
   1       full   104,277  597
   2       full   106,029  2,349
   ======  =====  =======  =============

Scaled to the 8K width the lead of a pass with pass bit 0 was 31,533 cycles, and two passes of an 8K field
gave 990.6. The figure of the bench, 986.0, is under the specification's 990 and is a failing figure.

3 Fix
=====

Commit ``3db5408`` gives each product its own two-stage multiplier, with the operand registers in front,
and a queue of ten places, so that a cell issues every cycle while consecutive projections stay in one
window word. The sequencer raises ``hist_free`` with the last history word of the model copy, and the
projector reads the history from the next cycle, while admission still waits for ``proj_start``. The
plan's change was reviewed by a second reader before it was built into the frozen layout (Dogwhelk-SGT
design review, section 2, findings P1 to P3). The outputs are the same bit for bit, so every case file
stands.

.. table:: Figures before and after the change

   ==============================================  ==========  ==========
   Figure                                          Before      After
   ==============================================  ==========  ==========
   Workload, two full-map passes, 96 x 1080        986.0       992.6
   Cycles lost at the start of pass 2 (96 wide)    2,349       949
   Lead with pass bit 0 at 1920 wide               31,546      8,452
   Two passes of an 8K field (derived)             990.6       996.1
   Synthesized cells                               92,469      94,620
   Projector cells (registers)                     6,125       7,887
                                                   (1,354)     (1,864)
   Mutants, all modules and control logic          29 and 16   29 and 18
   ==============================================  ==========  ==========

The lead at 1920 blocks was measured on a 1920 x 72 field made by the case generator outside the
repository, which is too large for the bench's word arrays at full height. The frame budget at 120 Hz is
derived in the specification, section 6.

4 Not run
=========

Routing, sign-off timing, equivalence and gate-level simulation of the new RTL were left to the next
layout and sign-off run (route-5 and signoff-6).
