.. ---------------------------------------------------------------
.. scan-1.rst  scan shift flush of every chain
.. ---------------------------------------------------------------

=====================================
Scan flush run 1, final netlist
=====================================

1 Run
=====

The gate netlist is written from the final DEF of the flow, with tap, filler and decap cells left out, and
holds 107,707 cells and SRAMs. The chains are traced in it from each ``scan_in`` bit through buffers and
inverters to the gate of its ``scan_out``, which gives each chain's length and polarity. The netlist then runs
in the simulator in four states from X, with the kit's cell models and their specify blocks off. ``scan_en``
is held at 1 and both clocks run at 10 ns in step.

Every chain receives the pattern 0011 repeated, with one bit flipped at cycle 17 plus the chain number. Each
``scan_out`` must still be unknown one cycle before the chain's length and must then show 64 bits of the
pattern, inverted where the chain has an odd number of inversions.

The DEF had the checksum prefix ``358a8f4dad30`` and the repository stood at commit ``dfc2176``.

.. code-block:: text

   make scan-flush scan-flush-fault

2 Results
=========

All 16 chains pass, and their lengths add up to the 21,497 scan flip-flops of the netlist. The results are
listed by chain.

=========  =======  ======  =========  ======
Chain      Clock    Length  Polarity   Result
=========  =======  ======  =========  ======
0          clk      1422    true       pass
1          clk      1423    inverted   pass
2          clk      1422    true       pass
3          clk      1423    inverted   pass
4          clk      1423    inverted   pass
5          clk      1422    true       pass
6          clk      1423    inverted   pass
7          clk      1422    true       pass
8          clk      1423    inverted   pass
9          clk      1423    inverted   pass
10         clk      1422    true       pass
11         clk      1423    inverted   pass
12         clk      1422    true       pass
13         clk      1423    inverted   pass
14         clk      1423    inverted   pass
15         pclk     158     true       pass
=========  =======  ======  =========  ======

The whole target took 6.7 s from an empty build folder, of which the simulation of 1,488 shift cycles took
about 2.4 s on 4 threads.

3 Fault
=======

The fault target cuts chain 5 in a copy of the netlist by tying the scan input of its 701st flip-flop low,
and runs the same bench with the lengths of the intact netlist. Chain 5 then fails with 31 of 64 bits wrong
and a known output one cycle early, the other 15 chains pass, and the simulator exits with an error. The
chain trace of the cut copy also stops at chain 5 after 700 flip-flops. The target took 4.9 s.
