.. ---------------------------------------------------------------
.. ci-1.rst  landing checks from a clean checkout, run times
.. ---------------------------------------------------------------

=====================================
CI trials 1 to 4, clean checkouts
=====================================

1 Run
=====

The landing checks ran from a fresh clone of the repository, with an empty ``HOME`` and only ``PATH``,
``FLOW_HOME`` and ``PDK_ROOT`` set, through ``.ci/run``. The flow runs at full size on 8 threads, through
placement and then through detailed routing. Trial 1 ran at commit ``9bac3c0`` beside the first 38 minutes
of sign-off run 3 (4 cores), trial 2 at commit ``e9384ab`` beside its last 16 minutes (DRC and
mutants), trial 3 at commit ``6f0eb38`` beside the first 20 minutes of sign-off run 4, and trial 4 at
commit ``4fbe50a`` with nothing else running. Trial 4 was not the fastest, so the times vary by some
15% from run to run on this machine, and the jobs beside trials 1 to 3 did not slow them measurably.

2 Results
=========

Trial 1 took 2,301 s and failed one step: the job of the RTL against the synthesized netlist ended
without an answer after 1,104 s, because it found no relation between the registers. The job of the
synthesized netlist against the final one was proved in 6 s. The verdict lines are kept with the tools.

Synthesis now reads the RTL with the bits of unpacked arrays named one by one, and the reference of the
RTL was still written with the default names, so 1,487 registers had no partner. The reference is now
written with the same names, and trial 2 passed every step in 1,138 s (19 minutes), inside the aim of
30 minutes. Trial 3, on the route stage that sets the SRAM clock taps after routing, passed every step
in 1,206 s, and trial 4, whose route check also holds the SRAM clock leads, in 1,329 s (22 minutes).

.. table:: Step times

   ================================================  ============  ============  ============  ============
   Step                                              Trial 1 (s)   Trial 2 (s)   Trial 3 (s)   Trial 4 (s)
   ================================================  ============  ============  ============  ============
   tools present                                     0             0             0             1
   reference model and cases                         21            20            22            27
   sign-off: lock, design, bench, coverage           54            50            51            62
   sign-off: mutants                                 378           361           372           379
   four-state run after reset, and its fault         2             2             1             2
   flow through placement, floorplan check           135           127           110           143
   sign-off: early on the placed design              297           251           232           269
   flow through detailed routing, route check        272           191           261           288
   last netlist equal to the RTL                     1,117 (fail)  114           128           127
   equivalence fails on a changed gate               10            9             12            12
   scan flush and its fault                          15            13            17            19
   Total                                             2,301         1,138         1,206         1,329
   ================================================  ============  ============  ============  ============

The route check of trials 1 and 2 gave the figures of route run 3 exactly: setup +33.0 ps and hold
+24.5 ps at SS, setup +234.8 ps and hold +10.0 ps at FF, no router marker and no unrouted net. Trial 3
gave those of route run 4: setup +32.9 ps at SS, the rest unchanged, and so did trial 4, with all 18
SRAM clock leads in their window. Trial 3's scan flush is recorded in ``scan-2.rst``.

3 Trials on the projector change
================================

Two more trials ran ``.ci/run`` from a clean clone with an empty ``HOME``, beside a whole sign-off run
of the ECO. Trial 5, at commit ``a49048e``, failed one step in 728 s: the model's test of case
``stalls`` still expected two fields, where the case has had a forward and two backward fields since
the bench's second backward field was added.

.. code-block:: text

   FAIL test_case_stalls
   AssertionError: field order [(0, 0), (0, 1), (1, 0), (1, 1), (1, 0), (1, 1)]

The test now expects the three fields of the case, and trial 6, at commit ``bdb09d0``, passed every
step in 714 s (12 minutes), as the lines below give.

.. table:: Step times of trial 6

   ================================================  ============
   Step                                              Trial 6 (s)
   ================================================  ============
   tools present                                     0
   reference model and cases                         12
   sign-off: lock, design, bench, coverage           25
   sign-off: mutants                                 238
   four-state run after reset, and its fault         1
   flow through placement, floorplan check           63
   sign-off: early on the placed design              131
   flow through detailed routing, route check        127
   last netlist equal to the RTL                     93
   equivalence fails on a changed gate               7
   scan flush and its fault                          7
   late-kit set-up fails on a spoiled kit            10
   Total                                             714
   ================================================  ============

The route check gave the figures of route run 6: setup +35.6 ps and hold +26.2 ps at SS, setup
+237.9 ps and hold +9.5 ps at FF, no router marker, and the four SRAM clock leads of the pending list.
The scan flush passed on all 16 chains, 15 in ``clk`` of 1,456 or 1,457 flip-flops and one in ``pclk``
of 169.

Trial 7, at commit ``6cb1c68`` with the ECO records and the hand-off views in place, passed every step in
850 s with nothing else running beside it.
Trial 8, at commit ``d5361d9`` with the shared report of the layout checks and the route check's
configuration name, passed every step in 926 s.
Trial 9, at commit ``23349c8``, passed every step in 845 s while the release run (``runs/release-1.rst``)
ran its first sign-off beside it on four jobs.
Trial 10, at commit ``a2fa7a6`` with the records of release 1.0, passed every step in 797 s.
Trial 11, at commit ``a3a2cc2`` with the signed-off ECO and its records, passed all 15 steps in 782 s
while the release run of release 1.1 (``runs/release-2.rst``) built the frozen layout and started its
first sign-off beside it.
Trial 12, at commit ``b997a09`` with route run 7 and the ECO of ECO sign-off run 5, passed all 15 steps in
1,018 s. The route stage now takes the SRAM taps again on the routed wires, and the step of the flow
through detailed routing took 420 s (127 s in trial 6). Its route check gave the figures of route run 7
from the clean checkout: all 18 leads in the window, setup +9.3 ps at SS and hold +2.4 ps at FF.
Trial 13, at commit ``deddcbd`` with the shared legalization of the ECO route stage, passed all 15 steps
in 1,215 s.
Trial 14, at commit ``2df752f`` with the records of release 1.2, passed all 15 steps in 1,262 s.
Trial 15, at commit ``4fd76a8`` with the exact refit, the START acknowledge and route run 11, passed all 15
steps in 3,119 s, over the aim of 30 minutes. The step of the flow through detailed routing took 2,268 s,
most of it in the first pass of the SRAM tap search, which changed nine taps on this placement (one in
route run 7); the mutant step took 324 s. The route DEF came out byte for byte as in route run 11, with
setup +23.6 ps at SS and hold +12.5 ps at FF. The sign-off and ECO runs of the working checkout ran beside
it on four jobs.
Trial 16, at commit ``e359cd6`` with the clock rule of the interface specification, passed all 15 steps
in 2,991 s with no other job on the machine, again over the aim. The flow through detailed routing took
2,165 s, of which the first pass of the SRAM tap search took 27 minutes by the times of its output files,
and the mutant step 320 s. The route DEF came out byte for byte as in route run 11, with the same
setup and hold as trial 15.
