.. ---------------------------------------------------------------
.. equivalence-1.rst  equivalence of the last netlist with the RTL
.. ---------------------------------------------------------------

============================================
Equivalence run 1, final netlist against RTL
============================================

1 Run
=====

The equivalence checker proves the last netlist of the flow equal to the RTL in the functional mode. The
netlist is written from the final DEF with its tap, filler and decap cells left out, and ``scan_en`` is held
at 0. The scan outputs are taken off the reference and off copies of both netlists, because in the functional
mode they are gated to 0 and the RTL ties them there. Both clocks count, and both resets are held low for
eight ticks at the start. The 18 SRAMs are compared at their pins.

The run was made in a clean checkout of commit ``f36cf2f`` with the equivalence files added, on 4 threads.
It rebuilt synthesis, floorplan, placement, clock tree, routing and fill there, so that netlist and RTL come
from one source. The first attempt read the shared build folder while another flow run replaced its DEF, and
compared a placed netlist of an older RTL with the current one. Its difference is not counted, and every
later job took netlist and RTL from one checkout.

.. code-block:: text

   make THREADS=4 ci-equivalence ci-equivalence-fault

2 Method
========

One job of the RTL against the placed netlist gave no answer. The checker ran out of its budget while it
searched for a relation between the registers, once after 1,248 s and once after 720 s with the synthesized
netlist given as a hint. The same job against the synthesized netlist is proved in about two minutes, so
the proof now takes two jobs, and together they give the claim that was asked for.

The jobs are listed in the order in which they run.

=============  ===========================  ===========================  =========================================
Job            Golden                       Candidate                    Registers
=============  ===========================  ===========================  =========================================
Layout         synthesized netlist          final netlist                paired one to one by name, from power-up
Synthesis      reference of the RTL         synthesized netlist          matched by behaviour after both resets
=============  ===========================  ===========================  =========================================

Layout keeps every register under the name that synthesis gave it (21,521 flip-flop bits in both
netlists), and the layout job holds each pair equal from the first cycle. The synthesis job lets every
power-up state of the netlist stand for one of the RTL. The RTL holds 845 register bits that nothing reads,
which synthesis removed, and these are the only registers without a partner. The reference holds two
unknown values, from a constant and from an index past the end of a vector. They are left free, so the
netlist has to agree whatever they hold.

3 Results
=========

The final netlist is equal to the RTL. The table gives both jobs on the placed netlist and on the routed one.

=====================  ========  ============  ================  ============
Netlist                Cells     Layout job    Synthesis job     Make target
=====================  ========  ============  ================  ============
Placed                 104,226   proved, 4 s   proved, 125 s     3 min 36 s
Final (routed, fill)   107,938   proved, 4 s   proved, 113 s     2 min 8 s
=====================  ========  ============  ================  ============

Cells are the logic cells of the netlist, without the 18 SRAMs. The make target time of the placed netlist
includes synthesis, floorplan and placement on 4 threads, and that of the final netlist covers both landing
targets with the flow already built. A run with clock tree, routing and fill took 4 min 35 s in all, of which
the proof took 145 s. The synthesis job peaked at 2,966 MB on the final netlist.

4 Fault case
============

The proof must fail on a bad netlist. ``make ci-equivalence-fault`` turns the first ``NAND2xp5`` of
``u_field_in`` in the final netlist into a ``NOR2xp33`` of the same threshold (instance ``_1805_``) and
runs both jobs again. It passes only when the checker shows a difference. The layout job showed one in 5 s,
at the data pin of ``pass_cfg[0]`` in the first cycle and at 15 more points of ``u_field_in``, and it named
the changed cell as the suspect.

The synthesis job was also given a synthesized netlist with the same kind of change (instance ``_1825_``).
It failed as well, but with no answer after 839 s instead of a shown difference. This holds no false pass,
because only a proof passes, but it is slower than the layout job by far. The landing check therefore plants
its fault after synthesis, where the layout job finds it in seconds.

5 Open items
============

The following points were not proved by this run:

* The scan shift mode, with ``scan_en`` at 1, and the scan chains. The scan flush simulation covers them.
* Glitches on clocks and resets and the crossings between ``clk`` and ``pclk``. The checker's rule on them
  is off with two clocks, and the sign-off's crossing check covers the crossings.
* The values of ``scan_out`` in the functional mode, which the proof does not compare.
* The contents of the SRAMs, which are compared only at their pins.
* One job from the RTL straight to the final netlist, which gave no answer within 20 minutes.

The landing checks run through placement only, so ``make ci-equivalence`` builds clock tree, routing and fill
itself where no other step has. The final DEF can be replaced by another through ``EQ_DEF``, or the netlist
through ``EQ_NETLIST``.
