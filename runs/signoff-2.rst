.. ---------------------------------------------------------------
.. signoff-2.rst  second whole sign-off run, route run 2 layout
.. ---------------------------------------------------------------

=================================================
Sign-off run 2, frozen RTL, route run 2 layout
=================================================

1 Run
=====

The whole sign-off ran with ``signoff run signoff/sgt.toml -j 4 --record`` on the layout of route run 2
(RTL of commit ``60c1853``, flow scripts of commit ``8e3292f``). The machine that held the build folder
was replaced before the report folder was read in full, so this record gives only what was read from the
run's log while it ran and the figures that ``--record`` wrote. The verdict line was not read. The run
therefore counts as failed, and it is not quoted elsewhere as a sign-off result.

The checks below were read from the log.

.. table:: Checks read from the log

   ================================================================  ==========
   Check                                                             Result
   ================================================================  ==========
   lock, size, placement, design, structure, grid, crossings         pass
   equiv, lvs, coverage, power, macros                               pass
   electrical                                                        fail
   rtl, ir, drc, slack, clocks, gatesim, mutants, bench, the rest    not read
   ================================================================  ==========

The figures that the run wrote to ``runs/signoff.csv`` were setup slack +31.9 ps at SS and hold slack
+10.1 ps at FF in the functional mode, 140.6 mW at the workload, 92,469 synthesized cells and 996 blocks
per 1000 cycles at eight lanes.

2 Electrical
============

Slew failed at SS in both modes, with 16 pins over 0.32 ns and the worst at 0.3356 ns:

.. code-block:: text

   fail slew/func/SS: 16 pins over; worst rebuffer19029/A 0.3356 ns (at most 0.32), rebuffer19028/A 0.3356 ns

The pins lie in the buffer tree of ``scan_en``: one ``INVx1`` drives eleven ``INVx3`` inputs, about 22 fF.
Both modes hold ``scan_en`` by case analysis, and the repair of the flow passes over nets behind a
constant, so the tree was repaired only at placement, where the port's own net is repaired on request.
The flow's report of slew violators after routing took the same case analysis and listed nothing.

The fix is in route run 3: the electrical repair frees ``scan_en`` while it runs, and repeats on the
extracted wires after detailed routing.
