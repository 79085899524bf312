.. ---------------------------------------------------------------
.. signoff-5.rst  whole sign-off run on the layout of run 4
.. ---------------------------------------------------------------

====================================
Sign-off run 5, stopped
====================================

1 Run
=====

Sign-off run 5 repeated the whole run of the frozen design on the layout of sign-off run 4, with the
locked limits that now hold the frozen outline as a goal (die area at most 72,555 um2) and without
``--record``, so that the record check would compare it with ``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/sgt.toml -j 4

2 Result
========

The run was stopped after 66 minutes, before its mutant, DRC, goal, fault and record checks had run,
and gave no verdict. About 45 minutes in, the layout under ``build/sgt`` was rebuilt from a working copy
of the RTL that was being changed for the projector rate (``runs/throughput-1.rst``), so every check that
started after that point read another netlist. The checks that had ended before it passed, as the lines
below show. They are not a sign-off of the layout, and the frozen design was signed off again on the
rebuilt layout of the new RTL in sign-off run 6.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  crossings    8 of 8 items passed, 501 s
   PASS  bench        16 of 16 items passed, 1301 s
   PASS  coverage     3 of 3 items passed, 1447 s
   PASS  electrical   13 of 13 items passed, 1621 s
   PASS  slack        36 of 36 items passed, 1640 s
   PASS  power        4 of 4 items passed, 1658 s
   PASS  ir           2 of 2 items passed, 2120 s
   PASS  routing      6 of 6 items passed, 2663 s

3 Not run
=========

Mutants, DRC, goals, faults and record did not run. The bench check read the testbench of the hour
before the sustained workload landed, so its figure is the first-pass one. The layout stages now run
only from a clean working copy of the RTL, and changes to the RTL are built in a folder of their own.
