.. ---------------------------------------------------------------
.. interface.rst  ports, words, registers and reset behaviour
.. ---------------------------------------------------------------

==========================================
Dogwhelk-SGT interface specification
==========================================

1 Overview
==========

Dogwhelk-SGT receives a motion field of one vector per 4x4 block, labels every block with one of 256
segments and returns the labeled field, one word per block in raster order. The label map of the
previous field arrives from the DMA on ``lmi``, and the new map leaves on ``lmo``, both at a resolution
of one label per 16x16 grid cell. Software programs thresholds and the field size over APB and reads
status and event counters there. The processing that relates the outputs to the inputs is defined in
the specification (Dogwhelk-SGT specification, section 4), which this document refers to for every
computed value.

2 Ports
=======

The block has the ports listed below. Every stream follows the valid/ready rule: a transfer completes
on a rising clock edge at which both valid and ready are 1, and a sender holds valid and data stable
until its transfer completes. Both directions of every stream and the APB outputs are registered
directly behind their pins.

.. table:: Ports

   ===============  =====  =====  ======  ===========================================================
   Port             Dir    Width  Clock   Function
   ===============  =====  =====  ======  ===========================================================
   clk              in     1              core clock, 1.10 GHz
   rst_n            in     1      async   core reset, active low
   mf_valid         in     1      clk     motion field word valid
   mf_ready         out    1      clk     motion field word accepted
   mf_data          in     64     clk     motion field word (section 3.1)
   lf_valid         out    1      clk     labeled field word valid
   lf_ready         in     1      clk     labeled field word accepted
   lf_data          out    40     clk     labeled field word (section 3.2)
   lmi_valid        in     1      clk     label map word from the DMA valid
   lmi_ready        out    1      clk     label map word from the DMA accepted
   lmi_data         in     128    clk     label map word (section 3.3)
   lmo_valid        out    1      clk     label map word to the DMA valid
   lmo_ready        in     1      clk     label map word to the DMA accepted
   lmo_data         out    128    clk     label map word (section 3.3)
   pclk             in     1              APB clock, 100 MHz, asynchronous to clk
   presetn          in     1      async   APB reset, active low
   apb_psel         in     1      pclk    APB select
   apb_penable      in     1      pclk    APB enable
   apb_pwrite       in     1      pclk    APB write
   apb_paddr        in     12     pclk    APB byte address
   apb_pwdata       in     32     pclk    APB write data
   apb_prdata       out    32     pclk    APB read data
   apb_pready       out    1      pclk    APB ready
   apb_pslverr      out    1      pclk    APB error
   scan_en          in     1              scan shift enable, 0 in functional mode
   scan_in          in     16             scan chain inputs
   scan_out         out    16             scan chain outputs, 0 while scan_en is 0
   ===============  =====  =====  ======  ===========================================================

``clk`` and ``pclk`` need no phase relation. ``clk`` must run at least twice as fast as ``pclk`` from
the start of a configuration write until 12 ``clk`` cycles after its transfer ends, and from the fall of
``presetn`` until the end of the first APB access after ``presetn`` rises. Otherwise either clock may
stop.

3 Stream words
==============

3.1 Motion field word
---------------------

One word carries the vector of one block. Words arrive in raster order, row by row, ``WIDTH`` words a
row and ``HEIGHT`` rows a field, with the field size of section 4. The block position is counted by the
tracker. The word after the last block of a pass, and the first word after a core reset, is block (0, 0).

.. table:: Motion field word ``mf_data``

   =======  ==========  =============================================================================
   Bits     Field       Meaning
   =======  ==========  =============================================================================
   15:0     vx          horizontal vector in quarter pixels, signed; clamped to -2048 to 2047
   31:16    vy          vertical vector in quarter pixels, signed; clamped to -2048 to 2047
   39:32    match       match cost of the estimator, unsigned
   40       sof         1 on the first block of a field
   41       pass        0 for the first pass over a field, 1 for the second
   42       dir         0 for forward fields, 1 for backward fields
   63:43    tag         passed unchanged to the labeled field word
   =======  ==========  =============================================================================

``pass`` and ``dir`` are taken from block (0, 0) and hold for the whole pass. When ``sof`` is 1 on
another block, or 0 on block (0, 0), the counter ``SOF_ERRORS`` counts the event and nothing else
changes.

3.2 Labeled field word
----------------------

One word leaves for every block, in the order the blocks arrived.

.. table:: Labeled field word ``lf_data``

   =======  ==========  =============================================================================
   Bits     Field       Meaning
   =======  ==========  =============================================================================
   7:0      label       segment label of the block, 0 to 255
   15:8     cost        effective cost of the cheaper candidate, 255 when no candidate is valid
   18:16    kind        how the label was decided (table below)
   39:19    tag         tag of the motion field word
   =======  ==========  =============================================================================

The decision kinds are listed below.

.. table:: Decision kinds

   ====  ===============  ==================================================================
   Kind  Name             Meaning
   ====  ===============  ==================================================================
   0     accept_best      the cheapest candidate was accepted
   1     accept_second    the second candidate was accepted
   2     continued        both rejected, the left block's new label was continued
   3     allocated        both rejected, a new label was allocated
   4     refused          both rejected, no allocation possible, the cheaper candidate taken
   5     unlabeled        both rejected, no allocation possible and no valid candidate: label 0
   ====  ===============  ==================================================================

3.3 Label map words
-------------------

A label map holds one label for each 16x16 grid cell. ``GW`` = ceil(``WIDTH``/4) cells a row and ``GH`` =
ceil(``HEIGHT``/4) rows. Each grid row starts a new word and takes ``NW`` = ceil(``GW``/16) words, so a map
is ``GH`` x ``NW`` words in raster order. Cell ``16w + k`` of a row sits in bits ``8k+7:8k`` of word ``w``.
Label 0 marks an empty cell.

``lmi`` carries the map that the projector reads for the current pass, ``GH`` x ``NW`` words for every
pass. For a pass with ``pass`` = 0 it is the map of the last field of the same direction (section 4.3);
for ``pass`` = 1 it is the map written on ``lmo`` by the first pass of the same field. The DMA sends a map
of zeros when no earlier map exists. Labels in cells beyond ``GW`` are ignored.

``lmo`` carries the decided map of the current pass, ``GH`` x ``NW`` words. Cell (gx, gy) holds the label
of block (4gx, min(4gy+3, HEIGHT-1)). Cells beyond ``GW`` are 0.

4 Registers
===========

The APB slave decodes ``apb_paddr[11:2]``; ``apb_paddr[1:0]`` are ignored. Every transfer takes at
least the two APB cycles. Reads of core registers add wait states for the crossing into the ``clk``
domain, and the access after one can wait for that crossing to settle. An access ends after at most 5
wait states at the nominal clocks, and at most 7 while ``clk`` runs at least twice as fast as ``pclk``,
unless a reset acts during it or during the access before it. An access to an address not listed, a
write to a read-only register and a write of an unsupported value end with ``apb_pslverr`` = 1, read
data 0 and no change. A read of a core register while ``STATUS`` bit 3 is set, which lasts up to 5
``pclk`` cycles after ``rst_n`` rises, ends with ``apb_pslverr`` = 1 and read data 0.

The registers are listed below. Bits not named read 0 and are ignored on writes.

.. table:: Register map

   =======  ===============  ===========  =========================================================  ==========
   Offset   Name             Kind         Fields                                                     Reset
   =======  ===============  ===========  =========================================================  ==========
   0x000    ID               RO           [31:16] 0x5347, [15:8] revision 0x01, [7:0] LANES          0x53470108
   0x004    CONTROL          WO, reads 0  [0] START: write 1 to open the streams                     0
   0x008    STATUS           RO           [6:0] state of the core and of ``START`` (table below)     0x00000008
   0x00C    FIELD_SIZE       RW           [10:0] WIDTH, 1 to 1920; [26:16] HEIGHT, 1 to 1080         0x04380780
   0x010    LABEL            RW           [7:0] ACCEPT, [15:8] PENALTY, [27:16] NEW_DISTANCE         0x00100840
   0x014    CONFIDENCE       RW           [7:0] MATCH_LIMIT                                          0x000000FF
   0x018    REFIT            RW           [15:0] MIN_COUNT                                           0x00000004
   0x01C    SPLIT            RW           [7:0] SPLIT_RESIDUAL, [31:16] SPLIT_COUNT                  0x004000FF
   0x020    MERGE            RW           [15:0] MERGE_DISTANCE                                      0x00000000
   0x040    PASSES           RO           passes completed                                           0
   0x044    ALLOCATED        RO           blocks of kind 3                                           0
   0x048    CONTINUED        RO           blocks of kind 2                                           0
   0x04C    REFUSED          RO           reliable blocks that wanted a new label and got none       0
   0x050    UNLABELED        RO           blocks of kind 5                                           0
   0x054    UNRELIABLE       RO           blocks whose match cost reaches MATCH_LIMIT                0
   0x058    DROPPED          RO           projections dropped (outside the field or range)           0
   0x05C    SPLITS           RO           segments split                                             0
   0x060    MERGES           RO           segments merged                                            0
   0x064    SOF_ERRORS       RO           blocks whose sof bit disagrees with their position         0
   0x068    LIVE             RO           [8:0] live labels after the last refit                     0
   =======  ===============  ===========  =========================================================  ==========

The bits of ``STATUS`` are listed below.

.. table:: STATUS bits

   ===  ===============  ==========================================================================
   Bit  Name             Meaning
   ===  ===============  ==========================================================================
   0    running          the streams are open
   1    sweeping         the reset sweep is running
   2    refitting        refit, merge, split, free list and history copy running
   3    core in reset    the core is in reset
   4    pass             ``pass`` of the current pass, or of the last pass while none runs, and 0
                         after a core reset
   5    dir              ``dir`` of the current pass, or of the last pass while none runs, and 0
                         after a core reset
   6    start pending    a ``START`` waits, with the streams closed, to be taken by the core
   ===  ===============  ==========================================================================

The registers from 0x000 to 0x020 are held in the ``pclk`` domain. ``STATUS`` is read from synchronized
copies of the core's state and is never refused. The counters from 0x040 to 0x068 are core
registers. They count modulo 2^32 from the end of a core reset and are not cleared by an APB reset.
``PASSES`` counts when the last block of a pass is decided. ``MERGES``, ``SPLITS`` and ``LIVE`` change
during the steps after the pass and are final when ``STATUS`` bit 2 falls. A read returns the value of
the counter at one cycle between the start of the access and its end, so a count that changes during
the read may be seen before or after the change.

A write of ``WIDTH`` or ``HEIGHT`` outside its range is refused as an unsupported value. A write to a
configuration register takes effect in the core within 12 ``clk`` cycles after the APB transfer ends,
and the core also takes a copy of the whole configuration when its reset ends. A pass uses the
configuration that the core holds when the pass starts, after the steps following the pass before
(``STATUS`` bit 2 low) and once its block (0, 0) has been taken. A write that takes effect before then
applies to that pass, a later one to the next.

``START`` opens the three input streams. The core takes a ``START`` only while it is out of reset and
its sweep has ended. While ``STATUS`` shows the streams closed, a ``START`` is shown as ``start pending``
from the end of its write until the second ``pclk`` edge after the core takes it. A ``START`` written
while one is pending is the same ``START``. One written while the streams are open is taken, changes
nothing and is not shown. Once the sweep has ended, a ``START`` opens closed streams and ``mf_ready``
rises within 5 ``clk`` cycles after its transfer ends. A ``START`` is needed after every core reset,
with the outcomes of section 6.

5 Operation and flow control
============================

The tracker takes one block per cycle at most. ``mf_ready`` is low while the streams are closed or
two words wait behind the pins. A word waits while the tracker holds no credit in the output
queues for another block, while the projector has not built its lead for the next grid row
(specification, section 4.4), between passes until the next pass starts, and on cycles whose parity
differs from the parity of the next block's column (specification, section 4.9). Up to two words of the
next pass are therefore taken while the sequencer refits, and they are held until the pass starts.

A block is admitted when it leaves the two words behind the pins for the pipeline, at the earliest on
the ``clk`` edge after its ``mf`` transfer. The pipeline has a fixed depth, so while no earlier ``lf``
word waits, the ``lf`` word of a block is valid from the 18th ``clk`` edge after its admission.

``lmi_ready`` rises within 4 ``clk`` cycles after a pass starts and is then high while the projector can
take a word. The whole map of a pass must be delivered for the pass to end, since the last grid rows
of the projection gate the last block rows.

``lf_ready`` may be low for any time, and ``lmo_ready`` for any time that does not wait on ``lmi``. A
low ``lf_ready`` stops the field after the queued words are used up. ``lmo`` words are queued so that a
low ``lmo_ready`` also stops the field without loss. The order between transfers on different streams
is otherwise free, except that the estimator sends block (0, 0) of a pass without waiting for ``lmi``
transfers, and the DMA delivers the first 16 grid rows of the map of a pass, or all of a shorter map,
without waiting for ``lmo`` words.

6 Resets
========

Each domain has its own reset, and a reset of one domain alone leaves the other running. Both resets
are asserted asynchronously at the pins and are synchronized before they act, so every output changes
only on an edge of its own clock. ``rst_n`` and ``presetn`` must each stay low across at least three
rising edges of their own clock.

.. table:: Outcome of a reset of one domain alone

   =================  ================================================================  ==============================================================
   Port or register   ``rst_n`` low alone                                               ``presetn`` low alone
   =================  ================================================================  ==============================================================
   mf_ready,          low from the third ``clk`` edge after ``rst_n`` falls until the   unchanged
   lmi_ready          core takes a ``START`` after the sweep. With a ``START`` held,
                      ``mf_ready`` rises within 530 ``clk`` cycles after ``rst_n``
                      rises, and ``lmi_ready`` once a pass has started (section 5)
   lf_valid,          low from the fourth ``clk`` edge after ``rst_n`` falls; queued    unchanged
   lmo_valid          and in-flight words are discarded
   apb_pready         unchanged; reads of core registers end with ``apb_pslverr``       low from the third ``pclk`` edge after ``presetn`` falls until
                                                                                        the third edge after it rises; a transfer in progress is dropped
   ID to MERGE        unchanged                                                         back to their reset values; the core keeps its last copy of
                                                                                        the configuration
   STATUS             bit 3 set while the core is in reset; bits 1 and 0 follow         reset; rebuilt within 4 ``pclk`` cycles
   START              one that the core took before the reset acts is not taken         one not taken by the third ``clk`` edge after ``presetn`` falls
                      again, and the streams stay closed after the sweep until the      is withdrawn and ``start pending`` reads 0, so closed streams
                      next ``START``. One written during the reset or the sweep, or     stay closed until ``START`` is written again. One taken by
                      not yet taken when the reset acts, is held and opens the          then stays taken
                      streams when the sweep ends
   counters           0                                                                 unchanged
   models, maps,      swept to null models, zero moments and an empty window within     unchanged
   moments            520 cycles after the core leaves reset
   =================  ================================================================  ==============================================================

A transfer that completes before a ready output falls is taken, and a core reset then discards it
with the rest of the field. No transfer completes while the logic behind its port is in reset. With
the sweep ended, a ``START`` whose transfer ends one ``clk`` cycle or more before ``rst_n`` or
``presetn`` falls has been taken when that reset acts, and one that ends one ``clk`` cycle or more after
it has not. Between the two, either can happen.

After a core reset the next ``mf`` word is taken as block (0, 0) of a new field and the next ``lmi`` word
as the first word of its map. Software must therefore restart the estimator, the DMA and the
interpolator at a field boundary before it writes ``START``. A stream transfer offered in the first
cycle after ``rst_n`` rises waits until ``START`` opens the streams and then completes.

An APB access that starts in the first cycle after ``presetn`` rises is held with wait states until the
slave has left reset and then completes normally.

7 Supply
========

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. Their pins are the M9 straps of the
grid, 1.6 um wide at a pitch of 10.8 um, 60 straps of each net over the full core height, with VDD
straps from x = 5.16 um and VSS straps from x = 7.76 um. The block uses M8 and M9 for its supply alone, and the parent must route no
signal over it on those layers.

The block's own static drop stays within its share of 3% of the supply when the parent joins every M9
strap of each net at two rows, y = 29.02 um and y = 82.75 um, and holds those points at the supply. The
drop of the parent's grid up to those points is the parent's share.
