.. ---------------------------------------------------------------
.. testbench.rst  test plan of the top-level testbench
.. ---------------------------------------------------------------

==================================
Dogwhelk-SGT testbench test plan
==================================

1 Testbench
===========

The testbench ``sgt_tb`` drives ``sgt_top`` at its ports only. It plays a test case into the motion
field, the label map from the DMA and the APB port, takes the labeled field and the label map to the
DMA, and compares every word it takes, and the event counters at the end, with the values in the case
files. It was written from the interface specification (Dogwhelk-SGT interface specification) and from
the flow control and throughput sections of the design specification (Dogwhelk-SGT specification,
sections 4.15 and 6), without reference to the RTL.

The case files come from the reference model through ``tests/gen_cases.py`` and are read with
``$readmemh`` from ``tests/cases/<case>/``. The label map on ``lmi`` is played as the case gives it.
Most cases follow the DMA's rule for each pass, and cases mosaic and window hand the tracker maps of
their own. Expected counter values are those of ``counters.hex``.

Each run is one plusargs entry, with ``+period_ns`` added last. The bench overrides no parameter, uses no
hierarchical reference into the design, no DPI and writes no file. Its last line is ``BENCH PASS``, or
``BENCH FAIL`` followed by an ``$error``.

2 Stimulus and sampling
=======================

The bench changes every input on the falling edge of its clock, and the design changes its outputs on
the rising edge. Every sample is therefore taken at a falling edge, where both sides are stable, and the
same bench gives the same transfers in RTL and in netlists with clock trees.

The clocks and resets are listed below.

.. table:: Clocks and resets of the bench

   ==========  ===============================================================================
   Signal      Drive
   ==========  ===============================================================================
   clk         ``+period_ns`` (0.909 ns), split 454 ps high and 455 ps low at 1 ps precision
   pclk        10 ns, first rising edge at 2.731 ns, asynchronous to clk
   rst_n       low from time 0, released 0.37 clk periods after a rising edge
   presetn     low from time 0, released 2.3 ns after the fourth pclk rising edge
   scan_en     0, with every ``scan_in`` bit 0
   ==========  ===============================================================================

Eleven clk periods miss 10 ns by 1 ps, so the two clocks sweep slowly through every phase and no edge
pair stays aligned.

A source offers the next word only after the previous one was taken, and holds valid and data until
then. A gap is inserted between words, and a sink lowers ready for a gap at any time. Each of the four
streams draws its gaps from its own generator, seeded from ``+seed`` and the stream. The gap settings
are given below.

.. table:: Gap settings

   ==========  ================  ========================  ===============================
   Setting     Gap start         Long gaps                 Runs
   ==========  ================  ========================  ===============================
   none        never             never                     workload, registers
   moderate    24 in 256 cycles  16 in 256 gaps, 2 to 32   objects, labels, range,
                                 cycles                    splitmerge, mosaic, window,
                                                           core_reset, apb_reset
   heavy       72 in 256 cycles  24 in 256 gaps, 2 to 32   stalls
                                 cycles
   ==========  ================  ========================  ===============================

The stalls runs add one hold on each stream, placed by the seed in the second quarter of its words.
The holds are listed below. The ``lmo`` hold outlasts several label-map rows, so the map queue fills
and the field must stop without losing a word. The run prints how many cycles of that hold the motion
field waited.

.. table:: Holds of the stalls runs

   ==========  ==========  ============================================
   Stream      Cycles      Held signal
   ==========  ==========  ============================================
   mf          300         ``mf_valid`` low before one word
   lmi         600         ``lmi_valid`` low before one word
   lf          400         ``lf_ready`` low
   lmo         2000        ``lmo_ready`` low
   ==========  ==========  ============================================

The APB master runs the two-phase protocol and waits for ``apb_pready`` for at most 64 pclk cycles. A
transfer that never ends is a failure.

3 Runs
======

The bench has the twelve runs below. Each starts from both resets and, except where stated, applies the
case's register writes, writes ``START`` and plays the whole case, checking every ``lf`` and ``lmo``
word and then the eleven counters.

.. table:: Runs

   =====================  ==========  ======================================================  ====================
   Run                    Case        Checks beyond the words and counters                    Specification
   =====================  ==========  ======================================================  ====================
   test=workload          workload    no gaps; 96 x 1080 blocks, a field of two passes and    design 6, interface
                                      the first pass of the next, the last two from full      4, 5
                                      maps; prints the cycles of every pass and refit,
                                      ``FIGURE blocks_per_kcycle`` over the full-map passes
                                      and ``FIGURE lanes``; gives the activity for power
   test=stalls seed=1     stalls      heavy gaps and one long hold on all four streams; odd   design 4.15,
                                      width, a forward and two backward fields of two passes  interface 5
   test=stalls seed=2     stalls      as above with other gap sequences                       design 4.15
   test=objects           objects     wide new object, new-label entry exhaustion,            design 4.9, 4.10
                                      unreliable blocks
   test=labels            labels      label-number exhaustion after all 255 labels are live   design 4.10
   test=range             range       projection at 14 and 15 grid rows, short field          design 4.4
   test=splitmerge        splitmerge  split with the child used in pass 1, merge              design 4.12, 4.13
   test=mosaic            mosaic      up to eight distinct candidates a block, every lane     design 4.6 to 4.8,
                                      deciding, labels above 127, cost ties, saturated        4.10 to 4.13
                                      models, eight split children in one refit, sixteen
                                      merges, new-entry distance of 15 and 16 blocks
   test=window            window      random labels in every window slot, map rows of five    design 4.4, 4.6, 5
                                      words, 36 grid rows so that the slots wrap, projection
                                      by up to 16 grid rows
   test=core_reset        stalls,     core reset alone in mid-traffic (section 4 below),      interface 4, 6;
                          refit,      then case refit from its start, then the ``START``      specification 4.11
                          small       runs of section 4
   test=apb_reset         stalls      APB reset alone in mid-traffic during an access         interface 4, 6
   test=registers         small       register map, reset values, refused writes, second      interface 4
                                      ``START`` while open
   =====================  ==========  ======================================================  ====================

The workload run times every pass in clk cycles from its start to its last ``mf`` transfer, both
included. The first ``mf`` words of a pass can be taken before the refit ahead of it has ended, while
its map is taken only once the pass has started, so the start is the later of its first ``mf`` and its
first ``lmi`` transfer. For every pass the run prints the labeled cells of its map, its blocks
(``WIDTH`` x ``HEIGHT``, read back over APB) and cycles, the cycles lost before its third ``mf`` word
and after it, and the cycles from its last block to the start of the next pass.
``blocks_per_kcycle`` is the blocks per 1000 cycles over the passes whose map has a label in every
cell, and the run fails when fewer than two passes qualify. In the committed case these are passes 1
and 2, and pass 0 is printed for comparison. The field has the full 8K height, and it is 96 blocks wide
because a field narrower than about 92 blocks waits for its decided row at the start of every grid row,
which an 8K field never does (Dogwhelk-SGT specification, section 6). ``lanes`` is ``ID[7:0]``.

The counters are read once ``PASSES`` has reached the case's number of passes and ``STATUS.refitting``
has been seen low at least 16 pclk cycles later. A run then waits 64 clk cycles, so that a word beyond
the expected ones fails it.

After every ``START`` the run reads ``STATUS`` until it shows running, for at most 32 reads, because
the first reads can come before ``START`` has crossed into the core and back. From then on until the
next core reset, every read of ``STATUS`` must show running and not the core in reset. This covers the
reads made while a run waits for ``lf`` words, the reads before the counters, and the reads after the
APB reset and after a second ``START``.

4 Reset runs
============

The core reset run plays case stalls with moderate gaps. When three eighths of its ``lf`` words are
taken, which is in the middle of the second pass, ``rst_n`` falls 0.31 periods after a clk edge while
pclk runs and the APB master goes on with reads of ``STATUS``. The run then checks the steps below in order.

.. table:: Steps of the core reset run

   ====  =====================================================================================
   Step  Check
   ====  =====================================================================================
   1     every ``lf`` and ``lmo`` word taken before the reset equals the case's word of that index
   2     ``STATUS`` shows the core in reset, and not running
   3     reads of ``PASSES``, ``ALLOCATED`` and ``LIVE`` end with ``apb_pslverr`` = 1 and data 0
   4     the registers of case refit are written and ``START`` is written, and ``STATUS`` then
         shows ``start pending`` with the core still in reset
   5     ``rst_n`` rises 0.23 periods after a clk edge, and in that same cycle the sources offer
         the first ``mf`` and ``lmi`` words of case refit
   6     those words wait and then complete, and case refit matches exactly, counters included
   7     ``STATUS`` shows neither ``start pending`` nor the core in reset at the end
   ====  =====================================================================================

The APB reset run plays case stalls. When a third of its ``lf`` words are taken, a read of ``ALLOCATED``
is started and ``presetn`` falls 1.7 ns into its access phase. The master drops the access on the
fourth falling pclk edge after that and raises ``presetn`` 2.9 ns after the tenth. A read of ``LABEL`` is
started 0.4 ns later, so that its setup phase falls in the first pclk cycle after the reset. It must
end with its reset value after at least one wait state. ``ID`` and the six configuration registers must
then read their reset values, ``STATUS`` must show the core running and not in reset, and the case must
match exactly, counters included. A read that ended before the reset acted is reported and is not a
failure.

The core reset run goes on with the ``START`` runs, which begin with the streams open and idle and use
case small. They can also be run alone as ``test=start_reset``, which first plays case small from both
resets. A ``START`` write is placed by its setup edge, counted in clk periods from the fall of
``rst_n``, and it ends one pclk period later. The steps are listed below.

.. table:: Steps of the START runs

   ====  =====================================================================================
   Step  Check
   ====  =====================================================================================
   1     for each setup edge of 6, 9, 12, 13, 14, 16, 20 and 26 periods, a core reset without
         ``START`` first places a ``STATUS`` read on the edge at which that write would end, to
         show whether ``STATUS`` still shows running there, and ``START`` reopens the streams
         after the sweep
   2     the ``START`` write of that setup edge ends without error, and ``STATUS`` shows the
         core in reset within four reads, with ``start pending``
   3     ``rst_n`` rises 100 cycles after the write ends, ``mf_ready`` rises within 1,500 cycles
         with no other ``START``, ``STATUS`` shows running and, four pclk cycles later, no
         ``start pending``
   4     case small plays through and matches, counters included
   5     with ``rst_n`` low, ``START`` is written and ``STATUS`` shows ``start pending`` with the
         core in reset; ``presetn`` is then low for six pclk cycles, after which ``STATUS`` shows
         the core in reset and no ``start pending``
   6     after ``rst_n`` rises, ``mf_ready`` stays low for 1,600 cycles, and ``STATUS`` shows the
         streams closed, the core out of reset and no ``start pending``; the registers of case
         small and ``START`` are then written, and ``mf_ready`` rises within 200 cycles
   7     after a sweep, ``START`` is written, and ``rst_n`` falls 0.5 periods after the edge at
         which ``mf_ready`` rises, for 20 cycles; ``mf_ready`` stays low for 1,600 cycles after
         ``rst_n`` rises, and ``STATUS`` shows the streams closed, the core out of reset and no
         ``start pending``; this step is repeated with the fall 0.95 periods after that edge
   8     with the streams closed by step 7 and its ``START`` taken, ``presetn`` is low for six
         pclk cycles; ``mf_ready`` stays low for 1,600 cycles after it, and ``STATUS`` shows the
         streams closed, the core out of reset and no ``start pending``
   9     a new ``START`` opens the streams, and case small plays from block (0, 0) and matches,
         counters included
   ====  =====================================================================================

The run prints as ``NOTE`` lines the cycles from the rise of ``rst_n`` to the rise of ``mf_ready`` with a
``START`` pending, and the cycles from the end of every ``START`` transfer written after a sweep to the
rise of ``mf_ready``.

5 Assertions
============

The checks below run in every run, at every falling edge of their clock, from the time the first reset
has acted. An edge count starts at the first edge after a reset pin changes.

.. table:: Assertions

   ========================================================================  ==========================================
   Check                                                                     Window
   ========================================================================  ==========================================
   ``mf_ready`` and ``lmi_ready`` low                                        from the third clk edge after ``rst_n``
                                                                             falls until 256 clk edges after it rises
                                                                             and ``START`` has been written
   ``lf_valid`` and ``lmo_valid`` low                                        from the fourth clk edge after ``rst_n``
                                                                             falls until ``mf_ready`` is first high
   ``apb_pready`` low                                                        from the third pclk edge after ``presetn``
                                                                             falls until the third edge after it rises
   ``lf`` and ``lmo`` valid and data held until taken                        while ``rst_n`` is high
   no unknown on ``mf_ready``, ``lmi_ready``, ``lf_valid``, ``lmo_valid``    after the fourth clk edge of the first
                                                                             core reset
   no unknown on ``apb_pready``                                              after the third pclk edge of the first
                                                                             APB reset
   ``scan_out`` is 0                                                         after the fourth clk edge of the first
                                                                             core reset
   ``mf_ready``, ``lmi_ready``, ``lf_valid`` and ``lmo_valid`` change only    after the fourth clk edge of the first
   at a rising clk edge                                                      core reset
   ``apb_pready`` and ``apb_pslverr`` change only at a rising pclk edge      after the third pclk edge of the first
                                                                             APB reset
   ========================================================================  ==========================================

A transfer can complete on the edge at which a ready output falls (Dogwhelk-SGT specification, section 2),
so the third edge after ``rst_n`` falls may still take an ``mf`` word and no later edge can. A ``START``
counts as written from the setup phase of its transfer, the earliest edge at which the slave may act on
it. A fall of ``rst_n``, and in the ``START`` runs a fall of ``presetn``, clears it, so that the ready
outputs must then stay low until the next ``START``. Because the ready outputs are low in these
windows, no transfer completes on ``mf``, ``lmi``, ``lf`` or ``lmo`` while its domain is in reset. A
ready output combined with a reset pin would change between edges, where a neighbor that is not in
reset can sample it half way; with ``mf_ready`` gated by ``rst_n`` in a copy of the RTL, the run
``core_reset`` fails on the edge check.

Two watchdogs end every run. One allows three cycles for each ``mf`` and ``lf`` word, two for each map word,
160,000 for each refit and 100,000 more. The other fails a run in which no stream moves for 200,000
cycles.

The lead of the projector is checked at the ports by the module ``sgt_checks`` in ``tb/sgt_checks.sv``,
which the bench instantiates on its own port nets. The module follows the field size that the core
holds, which is the last accepted write of ``FIELD_SIZE`` or the register's value when the core reset
ended, and counts the blocks of every field to find block (0, 0) and its pass bit. In a pass with pass
bit 1 it counts the clk cycles from the first edge with ``lmi_ready`` high to the first edge with
``mf_ready`` high, leaving out the cycles that the bound leaves out, and fails the run when the count
exceeds the bound (Dogwhelk-SGT specification, section 4.4). ``mf_ready`` rises there on the admission
of the first block only while both first words of the pass are held, so a pass that starts with
``mf_ready`` high cannot be measured and fails the run as well. Each lead is printed as a ``NOTE`` line.

6 Plusargs
==========

The bench reads the plusargs below.

.. table:: Plusargs

   ============  ===============================================================================
   Plusarg       Meaning
   ============  ===============================================================================
   test          name of the run (section 3)
   seed          seed of the gap generators, default 1
   period_ns     clk period, default 0.909
   cases         folder of the case folders, default ``tests/cases``
   ============  ===============================================================================

7 Not covered
=============

The bench does not read ``CONTROL``, whose read value the interface specification leaves open, and it
does not check the ``pass`` and ``dir`` bits of ``STATUS``. The ``START`` runs place no write that ends
before the core reset has acted. The bench does
not vary the configuration within a case, and it does not run the scan shift mode.
