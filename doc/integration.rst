.. ---------------------------------------------------------------
.. integration.rst  chip integration notes of sgt_top
.. ---------------------------------------------------------------

==================================
Dogwhelk-SGT integration notes
==================================

The tracker is one hard block, ``sgt_top``, with a die of 649.08 x 111.78 um on ASAP7. It abuts the
motion estimator on its north edge and the interpolator on its south edge, exchanges label maps with
the DMA on its east edge and takes APB and scan on its west edge. The block has one supply and two
clocks. Coordinates in this document are in um from the lower left corner of the die.

Unless a measured figure names another run, it comes from ECO sign-off run 6, the whole sign-off run of
the late-kit ECO database that the hand-off views are written from (layout of commit ``8922a62``), which
gave SIGNOFF PASS. Timing through the
SRAMs, the power and the static drop rest on typical-only SRAM views and are estimates (section 9).

1 Supply connection
===================

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. Its supply pins are the M9 straps of its
grid, which run over the full core height, from y = 2.151 to 109.629 um. M8 carries the mesh beneath
them at the same pitch. The straps are listed below, with their centres taken from the routed DEF by
``flow/feed_points.py`` and the width and pitch from ``flow/pdn.tcl``.

.. table:: Supply pins

   =====  =====  ======  ==========  ==========  ================  ===============
   Net    Layer  Straps  Width (um)  Pitch (um)  First centre x    Last centre x
   =====  =====  ======  ==========  ==========  ================  ===============
   VDD    M9     60      1.6         10.8        5.16              642.36
   VSS    M9     60      1.6         10.8        7.76              644.96
   =====  =====  ======  ==========  ==========  ================  ===============

The static drop was judged with the chip's supply joining every M9 strap of each net at two rows, a
quarter and three quarters of the core height up, y = 29.02 um and y = 82.75 um. The sign-off
configuration lists these 120 points a net as its sources. The chip must join every strap at both rows
at least. With one feed point a strap the block's own drop roughly doubles (grid run 1), and with one
point in the middle of each of the 30 straps of the earlier grid, sign-off run 1 read 5.46% on VDD and
6.14% on VSS. The layer of the joint is not specified.

The specification allows 3% of the supply per rail, with 2.0 mW for each 256x128 SRAM and 3.5 mW for
each 256x256 SRAM (Dogwhelk-SGT specification, section 7). The measured drop is given below.

.. table:: Static drop of the block

   =====  ===========  ========  =====  =================================
   Rail   Drop         mV        Limit  Left for the chip grid up to the
                                        feed rows
   =====  ===========  ========  =====  =================================
   VDD    1.95%        13.6      3%     1.05% (7.4 mV)
   VSS    1.50%        10.5      3%     1.50% (10.5 mV)
   =====  ===========  ========  =====  =================================

The worst drop on VDD lies at a clock buffer at (168.9, 60.2) um, and on VSS at the same buffer at
(168.9, 59.9) um. The drop of the chip's grid up to the feed rows adds to the block's own. The 3% is shared between
the levels, so the chip must take the block's share off its own budget for the rail. The last column
assumes that the chip holds the same 3% from its bumps to the cells of the block. Power at the sustained
workload was 145.2 mW at TT, 97.9 mW of it in the SRAMs. Electromigration of the straps and of the feed
joints is not measured.

2 Clocks
========

The block has two clock ports. Scan shift uses the same two ports, so there is no separate test clock.
The clocks are listed below with their pins.

.. table:: Clocks

   =====  ====================  ===========  ==================  =================================
   Port   Pin                   Functional   Scan shift          Relation
   =====  ====================  ===========  ==================  =================================
   clk    north, M5, x 324.444  1.10 GHz     100 MHz (10 ns)     core clock, 15 scan chains
                                (909 ps)
   pclk   west, M4, y 46.332    100 MHz      100 MHz (10 ns)     APB, asynchronous to clk,
                                (10 ns)                          one scan chain
   =====  ====================  ===========  ==================  =================================

The block was timed with 21 ps of setup and 8 ps of hold uncertainty on both clocks and needs no phase
relation between them. ``clk`` must run at least twice as fast as ``pclk`` from the start of a
configuration write until 12 ``clk`` cycles after its transfer ends, and from the fall of ``presetn``
until the end of the first APB access after ``presetn`` rises. Otherwise either clock may stop
(Dogwhelk-SGT interface specification, section 2). Every crossing passes a two-flop synchronizer or is
qualified by one, and is bounded to 900 ps.

The ``clk`` tree starts at its north pin. The port budgets of section 5 count from the mean clock
arrival at the registers behind the ports, given below for both clocks, and every such register lies
within 34.6 ps of that mean at SS against the limit of 45.45 ps (5% of the period). The chip's tree must
balance its registers at the neighbors' ports against the ``clk`` pin with this insertion behind it.

.. table:: Mean clock arrival at the port registers

   =====  ========  ========  ========
   Clock  SS (ps)   TT (ps)   FF (ps)
   =====  ========  ========  ========
   clk    344.5     253.4     203.6
   pclk   287.4     219.6     181.1
   =====  ========  ========  ========

3 Resets and start
==================

Each domain has its own reset pin, active low: ``rst_n`` for ``clk`` and ``presetn`` for ``pclk``. Both
are asserted asynchronously and pass a synchronizer that samples the pin in both directions, so every
register is reset synchronously and the clock of a domain must run while its reset is low. ``clk`` must
also run while ``presetn`` is low, at least twice as fast as ``pclk``, and on until the end of the first
APB access after ``presetn`` rises (section 2). ``rst_n`` and ``presetn`` must each stay low across at
least three rising edges of their own clock. Each reset pin reaches only its synchronizer and is bounded
to 900 ps from the pin.

A reset of one domain alone leaves the other running. Its outcome at the ports is given below
(Dogwhelk-SGT interface specification, section 6).

.. table:: Outcome of each reset

   ============================  =======================================  ====================================
   Port or state                 ``rst_n`` low                            ``presetn`` low
   ============================  =======================================  ====================================
   ``mf_ready``, ``lmi_ready``   low from the third ``clk`` edge until    unchanged
                                 the sweep has ended and ``START`` taken
   ``lf_valid``, ``lmo_valid``   low from the fourth ``clk`` edge,        unchanged
                                 queued words discarded
   ``apb_pready``                unchanged, core registers read with      low from the third ``pclk`` edge
                                 ``apb_pslverr`` = 1                      until the third after release
   configuration registers       unchanged, copied into the core when     reset values, the core keeps its
                                 the reset ends                           last copy
   event counters                cleared                                  unchanged
   SRAM contents                 swept within 520 cycles after release    unchanged
   ============================  =======================================  ====================================

After every core reset the sequencer writes every address of all 18 SRAMs with null models, zero moments
and an empty window, and the ready outputs stay low until that sweep has ended and ``START`` has been
taken. A configuration write copies the whole register set into the core, so after an APB reset alone all
six configuration registers must be written again before the next pass, and so must a ``START`` that the
core had not taken. The registers used to start the block are listed below.

.. table:: Registers of the start sequence

   ======  ===========  ==========================================================================
   Offset  Register     Fields
   ======  ===========  ==========================================================================
   0x004   CONTROL      [0] START, write 1 to open the streams
   0x008   STATUS       [0] running, [1] sweeping, [3] core in reset, [6] start pending
   0x00C   FIELD_SIZE   [10:0] WIDTH, [26:16] HEIGHT
   ======  ===========  ==========================================================================

After a core reset, software takes these steps in order.

1. Drive ``rst_n`` low and hold it there with ``clk`` running. The stream outputs fall as in the table above.
2. Restart the estimator, the DMA and the interpolator at a field boundary.
3. Write the configuration registers. Writes take effect in the core within 12 ``clk`` cycles, and the
   core also copies the whole configuration when its reset ends.
4. Write 1 to ``START``. A write while the core is in reset or sweeping is held and shown as ``start
   pending``, and a write while the streams are open changes nothing.
5. Release ``rst_n``. The sweep ends within 520 cycles, then ``mf_ready`` rises, and ``lmi_ready``
   follows within a few cycles of block (0, 0). ``STATUS`` shows ``running``.

The next ``mf`` word is block (0, 0) of a new field, and the next ``lmi`` word is the first word of its
map. A transfer offered in the first cycle after ``rst_n`` rises waits until ``START`` opens the streams
and then completes. An APB access that starts in the first cycle after ``presetn`` rises is held with wait
states and completes normally. ``STATUS`` is never refused, and a read of a core register while ``STATUS``
bit 3 is set, which lasts up to 5 ``pclk`` cycles after ``rst_n`` rises, ends with ``apb_pslverr`` = 1 and
read data 0.

4 Stream protocols
==================

The four streams use one valid/ready rule. A transfer completes on a rising ``clk`` edge at which valid
and ready are both 1, and the sender holds valid and data stable until its transfer completes. The
streams are listed below (Dogwhelk-SGT interface specification, sections 2 and 3).

.. table:: Streams

   ======  ============  ====  ===========  ==================================================
   Stream  Peer          Bits  Direction    Words
   ======  ============  ====  ===========  ==================================================
   mf      estimator     64    in, north    one vector per block, raster order
   lf      interpolator  40    out, south   one label word per block, in arrival order
   lmi     DMA           128   in, east     map of the previous field, 16 labels a word
   lmo     DMA           128   out, east    decided map of the current pass, 16 labels a word
   ======  ============  ====  ===========  ==================================================

Every stream is registered behind its pins, except ``lf_ready`` and ``lmo_ready``, which drive the load
enable of their output register and the queue pointer directly. The worst setup path of sign-off run 3
started at ``lf_ready``.

The tracker takes at most one block a cycle. ``mf_ready`` is low while two words wait behind the pins. A
word waits while the output queues hold no credit, while the projector builds its lead for the next grid
row, between passes until the next pass starts, and on cycles whose parity differs from that of the next
block's column. Up to two words of the next pass are therefore taken while the sequencer refits, and they
are held until the pass starts, then until the models are loaded and the projector has read 16 source
grid rows of the map. In the specification's case of the 8K width this held the estimator for 7,834 and
8,452 cycles at the start of a pass with a full map, and no bound is set for a pass with pass bit 0
(Dogwhelk-SGT specification, sections 4.4 and 6.1).

The order between transfers on different streams is otherwise free, with one rule for the estimator and
three for the DMA (Dogwhelk-SGT interface specification, section 5). ``lmi_ready`` rises only once block
(0, 0) has started a pass, so the estimator sends without waiting for ``lmi`` transfers. The first block
of a pass waits for 16 grid rows of ``lmi``, so the DMA must deliver that many rows without waiting for
any ``lmo`` word of the pass. For a pass with pass bit 1, ``lmi`` carries the map that ``lmo`` wrote in the
first pass of the same field, and the whole map of a pass must arrive for the pass to end. The window
holds 32 grid rows, and the projector takes more of the map only as decided rows leave on ``lmo``, so
the DMA takes ``lmo`` words without waiting for further ``lmi`` transfers of the pass. ``lf_ready`` and
``lmo_ready`` may be low for any time within these rules, and the field then stops without loss.

The block does not resynchronize on the ``sof`` bit, which only counts in ``SOF_ERRORS``. A neighbor
that is reset alone in mid-field therefore leaves the tracker in mid-field, and the interface
specification defines no recovery other than a core reset of the tracker. The order of restart after a
reset of either side is the sequence of section 3. The tracker is reset first, so that its ready and
valid outputs are low, and the estimator, the DMA and the interpolator restart at a field boundary
before ``START`` is written.

5 Port budgets
==============

Each budget is the external delay of the SDC, counted from the clock at the register nearest the
block's mean ``clk`` or ``pclk`` arrival. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output
sees 5 fF, in both modes. The minimum delays are 0 in both directions. The budgets are listed below.

.. table:: Port budgets, functional mode

   ===================  ======================================  =====  =========  ==============  =====
   Interface            Ports                                   Clock  Max delay  Share of the    Side
                                                                                  period
   ===================  ======================================  =====  =========  ==============  =====
   motion field in      ``mf_valid``, ``mf_data`` in,           clk    330 ps     36.3%           north
                        ``mf_ready`` out
   labeled field out    ``lf_valid``, ``lf_data`` out,          clk    330 ps     36.3%           south
                        ``lf_ready`` in
   label map from DMA   ``lmi_valid``, ``lmi_data`` in,         clk    450 ps     49.5%           east
                        ``lmi_ready`` out
   label map to DMA     ``lmo_valid``, ``lmo_data`` out,        clk    450 ps     49.5%           east
                        ``lmo_ready`` in
   APB                  ``apb_*`` in and out                    pclk   4.0 ns     40%             west
   scan inputs          ``scan_in[14:0]``                       clk    330 ps     36.3%           west
   scan input           ``scan_in[15]``                         pclk   330 ps     3.3%            west
   ===================  ======================================  =====  =========  ==============  =====

In the functional mode the scan inputs reach only scan pins, which ``scan_en`` = 0 leaves untimed, and
every ``scan_out`` is held at 0. In the scan shift mode every port has 4.0 ns of its 10 ns period (40%)
in both directions. ``scan_en`` is a constant of each mode and has no budget. All port budgets were
met in ECO sign-off run 6, with 34.6 ps of port skew at SS. The SS timing model states the setup of
``lmi_valid`` 13 ps below the full design, so a top that reads it must allow that much more
(Dogwhelk-SGT hand-off views, section 5.1).

6 Pin order
===========

The signal pins stand on tracks at the die edge, each interface contiguous and in bit order, with bit 0
of every bus at its lowest position. Positions are pin centres along the edge, x on the north and south
edges and y on the east and west edges. Each pin is 0.024 um wide and 0.084 um deep in the floorplan DEF.

The table below was generated by ``flow/pin_table.py`` from ``build/sgt/floorplan/plan.json``, the pin plan
of ``flow/floorplan.py`` for the current RTL (98,760 synthesized cells, as in route run 11).

.. table:: Pin order by bus

   ====================  =====  =====  ====  ==========  =========  ==========
   Port                  Edge   Layer  Pins  First (um)  Last (um)  Pitch (um)
   ====================  =====  =====  ====  ==========  =========  ==========
   ``mf_data[31:0]``     north  M5     32    318.108     324.060    0.192
   ``mf_valid``          north  M5     1     324.252     324.252
   ``clk``               north  M5     1     324.444     324.444
   ``rst_n``             north  M5     1     324.636     324.636
   ``mf_ready``          north  M5     1     324.828     324.828
   ``mf_data[63:32]``    north  M5     32    325.020     330.972    0.192
   ``lf_data[39:0]``     south  M5     40    233.916     241.404    0.192
   ``lf_valid``          south  M5     1     241.596     241.596
   ``lf_ready``          south  M5     1     241.788     241.788
   ``lmi_valid``         east   M4     1     6.156       6.156
   ``lmi_data[127:0]``   east   M4     128   6.540       55.308     0.384
   ``lmi_ready``         east   M4     1     55.692      55.692
   ``lmo_valid``         east   M4     1     56.076      56.076
   ``lmo_data[127:0]``   east   M4     128   56.460      105.228    0.384
   ``lmo_ready``         east   M4     1     105.612     105.612
   ``apb_psel``          west   M4     1     3.468       3.468
   ``apb_penable``       west   M4     1     4.380       4.380
   ``apb_pwrite``        west   M4     1     5.292       5.292
   ``apb_paddr[11:0]``   west   M4     12    6.204       16.236     0.912
   ``apb_pwdata[31:0]``  west   M4     32    17.148      45.420     0.912
   ``pclk``              west   M4     1     46.332      46.332
   ``presetn``           west   M4     1     47.244      47.244
   ``apb_prdata[31:0]``  west   M4     32    48.156      76.428     0.912
   ``apb_pready``        west   M4     1     77.340      77.340
   ``apb_pslverr``       west   M4     1     78.252      78.252
   ``scan_en``           west   M4     1     79.164      79.164
   ``scan_in[15:0]``     west   M4     16    80.076      107.436    1.824
   ``scan_out[15:0]``    west   M4     16    80.988      108.348    1.824
   ====================  =====  =====  ====  ==========  =========  ==========

The scan inputs and outputs alternate, ``scan_in[n]`` directly below ``scan_out[n]``. The north, east and
west groups depend only on the frozen outline. The south group is centred under the centre column of the
macro row, whose edges follow the synthesized area of the units, so it stands about 2.2 um further west
than on the layout of route run 4 (centre column from x = 206.64 um in the Dogwhelk-SGT floorplan,
section 3). ``make handoff`` writes the complete order of every pin of the delivered database to
``sgt_top.pins``, and that file governs where it differs from this table.

7 Keep-outs and routing
=======================

The block uses every metal layer over its die, as the table below shows. The chip routes nothing over
the block on M1 to M7, which carry the block's signals, and no signal on M8 or M9, which carry its supply
(Dogwhelk-SGT interface specification, section 7). The only connections that the chip makes inside the
die are the signal pins at the edges and the supply joints on the M9 straps at the feed rows.

.. table:: Layers used by the block

   =======  =====================================================================
   Layer    Use in the block
   =======  =====================================================================
   M1       cell pins and supply rails on the rows
   M2, M3   signals, supply rails on M2
   M4       signals and clocks, east and west pins, SRAM pins and supply stripes
   M5       signals and clocks, north and south pins, supply straps at 5.4 um and
            at 2.7 um over the SRAMs
   M6, M7   signals and clocks, supply straps at 5.4 um (M6) and 10.8 um (M7)
   M8       supply mesh at 10.8 um
   M9       supply mesh and supply pins at 10.8 um
   =======  =====================================================================

Inside the die, the core lies 2.16 um in from every die edge, and the 18 SRAMs stand in one row flush with
the south edge of the core. Every SRAM has a halo of 1.08 um on each side, in which no cell is placed and
the rows are cut. The halos, the core margin and the SRAM obstructions lie inside the block and ask
nothing of the chip beyond the keep-out above.

8 Scan
======

The block holds 16 scan chains, 15 in ``clk`` and one in ``pclk``, each within one domain. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``. Shift mode holds ``scan_en`` at 1 with both clocks at 10 ns, and the
functional mode holds it at 0, in which every ``scan_out`` is 0. The scan flush runs both clocks in step,
and no other relation between them was simulated in shift. Capture with ``scan_en`` at 0 is timed by
the functional mode. No chain holds or ends on a synchronizer's first stage. The lengths and polarities
below were traced on the layout of route run 6 by the scan flush of the landing checks (CI trial 6),
where every chain passed the flush. The ECO keeps every flip-flop and the scan order.

.. table:: Scan chains

   ==========================  =====  ======
   Chains                      Clock  Length
   ==========================  =====  ======
   0, 3, 7, 11                 clk    1456
   1, 2, 4, 5, 6, 8, 9, 10,    clk    1457
   12, 13, 14
   15                          pclk   169
   ==========================  =====  ======

The chains hold 22,020 scan flip-flops, and the longest sets 1,457 shift cycles for a full load. Each
chain passes through the QN output of every ``SDFH`` flip-flop, so its polarity depends on the count of
flip-flops along it, which the flush's chain file gives.

9 Caveats
=========

The SRAMs have typical-only timing and power views. The constraints derate them by 10% in place of the
5% of the cells and wires, so the paths through the SRAMs, the power and the static drop of section 1
are estimates.

The hand-off views come from the database of the late-kit ECO, which is made on the frozen routed layout
of route run 11. The kit's late release bans every cell of drive strength xp33 and xp5 in the R, L and SL
flavours, ``FILLERxp5`` included, and raises wire capacitance by 10% on M1 to M3 and by 6% on M4 to M7,
with resistance unchanged. The ECO gave each of the 51,239 banned instances a larger cell of the same
function or rebuilt it from permitted gates, and moved 3.98% of the other logic cells. The sign-off
configuration of the ECO holds it to the outline, ports, pins and pin order of the frozen layout, and the
ECO check holds the SRAMs in place (Dogwhelk-SGT late kit release ECO, section 8).

The ECO is signed off. Its setup at SS is met with 14.1 ps on the lanes' SRAM read paths, and hold at FF
with 2.1 ps at a write-data input of a moment SRAM (ECO sign-off run 6). All 18 SRAM clock leads lie in the plan's
window of 60 to 100 ps, in the frozen layout and in the ECO.

The items below are open.

- The moved share meets the limit of 5% only when a frozen cell that a repair resized counts as
  replaced (3.98%). Counted as unreplaced, those cells take it to 10.15%, as ``signoff/pending`` lists.
- The SS timing model states the setup of ``lmi_valid`` up to 12.9 ps below the full design, and the
  model check fails on those two arcs; the cause was not found.
- The sign-off's DRC ran on 156 of the 780 windows of the die, with the SRAMs as black boxes in DRC and
  LVS. The kit has no antenna rules, so antennas are not checked.
- The sign-off's RTL comparison rests 1,823 of 69,898 compare points on random cycles rather than a
  proof.
- Two mutants survive within the bars (18 and 100, mutants 18 and 99 of mutant run 2). No port shows
  them, the sign-off refuses a bench that checks inside the design, and mutant run 2 gives the written
  argument for each.
