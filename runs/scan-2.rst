.. ---------------------------------------------------------------
.. scan-2.rst  scan shift flush on the route run 4 layout
.. ---------------------------------------------------------------

=====================================
Scan flush run 2, frozen RTL
=====================================

1 Run
=====

The scan flush of ``scan-1.rst`` ran again on the final DEF of route run 4, in CI trial 3 from a clean
checkout of commit ``6f0eb38`` (``make scan-flush scan-flush-fault``). The method is unchanged: the
chains are traced in the gate netlist written from the DEF, and every chain is flushed with its pattern
in the four-state simulator with ``scan_en`` held at 1.

2 Results
=========

All 16 chains pass, and their lengths add up to the 21,509 scan flip-flops that the floorplan check
counts on the same layout. The results are listed by chain.

.. table:: Chains of the route run 4 layout

   ==========  =======  ======  =========  ======
   Chain       Clock    Length  Polarity   Result
   ==========  =======  ======  =========  ======
   0, 3, 6     clk      1422    true       pass
   9, 12       clk      1422    true       pass
   1, 2, 4, 5  clk      1423    inverted   pass
   7, 8, 10    clk      1423    inverted   pass
   11, 13, 14  clk      1423    inverted   pass
   15          pclk     169     inverted   pass
   ==========  =======  ======  =========  ======

The flush took 10 s, and its fault case 7 s. The fault case cuts chain 5 in a copy of the netlist, and
the flush then fails that chain alone:

.. code-block:: text

   SCAN FAIL chain 5 length 1423 mismatches 31 early 1
