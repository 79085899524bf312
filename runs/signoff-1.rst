.. ---------------------------------------------------------------
.. signoff-1.rst  first whole sign-off run of the level sgt
.. ---------------------------------------------------------------

==================================
Sign-off run 1, first routed GDS
==================================

1 Run
=====

The whole sign-off ran on the first routed design of Route run 1 (the synthesized netlist, the final
DEF and the merged GDS of the RTL of commit ``5d19e46``), with ``signoff run signoff/sgt.toml -j 4``.
It took 62 minutes beside other jobs. The verdict was:

.. code-block:: text

   SIGNOFF FAIL sgt (not signed off): 25 passed; failed: rtl, ir, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The main figures of the run are given below.

.. table:: Figures

   ===============================  ==================  ==========================================
   Figure                           Value               Note
   ===============================  ==================  ==========================================
   Setup slack, func, SS            +30.6 ps            TT +159.3, FF +229.0
   Hold slack, func                 +9.6 ps             at FF; SS +18.5, TT +15.2
   Setup slack, shift, SS           +650.2 ps
   Hold slack, shift                +9.6 ps             at FF
   Clock latency and skew           326 ps, 43 ps       ``clk`` at SS
   Port skew                        23.5 ps             within 5% of the period or 30 ps
   Clock slew at registers          29.4 ps             at TT, against 60 ps
   Router violations                0                   sign-off's own checker on the wires
   DRC                              0                   159 of 792 windows; 95,518 stock markers
   Power                            141.3 mW            97.8 mW of it in the SRAMs
   IR drop                          6.14%               VSS; VDD 5.46%
   Synthesized cells                95,930              placed 107,938 with the repairs
   Utilization                      67.1%               cells, taps and macros over the core
   Throughput                       996 per 1000        blocks per 1000 cycles at eight lanes
   ===============================  ==================  ==========================================

2 Failing checks
================

Four checks failed. The table gives each with its figure; the causes follow.

.. table:: Failing checks

   ==============  ===================================================  ====================
   Check           Figure                                               State
   ==============  ===================================================  ====================
   electrical      16 ``scan_out`` ports meet logic with no buffer      mended
   ir              5.463% on VDD and 6.140% on VSS, against 3%          open
   rtl             1,893 of 21,105 registers differ from the RTL        open
   record          ``runs/signoff.csv`` has no row for ``sgt``          open
   ==============  ===================================================  ====================

**electrical.** Each ``scan_out`` is the last flip-flop of its chain ANDed with ``scan_en``. Port
buffering at placement passes over an output that case analysis holds constant, so the AND gates drove
the pins directly. The clock tree stage now puts a ``BUFx2`` at each scan output pin. A run of the
electrical, slack, clocks and routing checks on the rebuilt layout passed all four, with +36.1 ps of
setup at SS and +9.5 ps of hold at FF.

**ir.** The supplies are fed at one point in the middle of each of the 30 M9 straps of each net, where
the parent grid joins the block's pins. The worst drop, 38.2 mV on VDD and 43.0 mV on VSS, lies at a
clock buffer at (404.6, 18.1) um in the lane 5 and 6 column, next to the south edge. The current there
runs about 40 um down the 1.6 um M9 and M8 straps, which stand 21.6 um apart. A run of the ir check alone
with three feed points a strap, at y = 20.16, 56.16 and 92.16 um, gave 1.84% (12.9 mV) on the worse
net, so the figure follows the feed model more than the grid. The committed configuration keeps one
point a strap until the bump plan of the parent is known.

**rtl.** The equivalence check of the final netlist against the synthesized one passed, so layout kept
the function, and the gap lies between synthesis and the RTL. Registers of unpacked arrays and structures
come out of synthesis under other names: 414 registers of the netlist (``blk_s[10][0]`` and on, the
``u_candidates.kept_s3`` and ``child_s3`` arrays, ``u_select.group_s13``) and 192 of the RTL have no
partner, so the cones that read them compare against free inputs. Of the points left, 1,575 differ,
1,705 are undecided and 318 are unmatched.

**record.** The record check compares the run with ``runs/signoff.csv``, which holds no row for the
level until a whole run is made with ``--record``.

3 Passing checks of note
========================

Crossings passed once the three APB request levels into ``clk``, the seven core status levels into
``pclk``, and the three held words (``regs`` into ``cfg``, ``core_sel`` into ``fetch_sel``, ``core_data``
into ``apb_prdata``) were listed with their synchronizers. Structure passed once the two APB byte-address
bits, which the word-wide register file does not decode, were allowed as unread inputs. Slack passed in
both modes at all three corners, and the clocks check passed its port skew at every corner. The router
reported 6 violations of its own at the back-to-back macro pairs (Route run 1, section 4), which the
sign-off's routing and DRC checks do not count. Five mutants survived of the 50 drawn, within the bars.

4 Not run or not judged
=======================

Antenna was not applicable, since the kit has no antenna rules, and neither were frozen, rebuilt,
levels or faults. DRC ran on 159 of the 792 windows of the die. The SRAMs are black boxes in DRC and
LVS, and their timing views and power are typical only, so their paths, the power and the IR drop are
estimates. The IR drop was not run again after the scan-output buffers were added.
