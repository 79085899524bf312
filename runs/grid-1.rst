.. ---------------------------------------------------------------
.. grid-1.rst  supply grid and feed points against static drop
.. ---------------------------------------------------------------

=============================================
Grid run 1, static drop of the supply grid
=============================================

1 Cause
=======

Sign-off run 1 failed static IR drop on both rails, fed at one point in the middle of each M9 strap:

.. code-block:: text

   FAIL  ir  drop/VDD  5.463 % (at most 3), 38.2 mV at clkbuf_5_8_0_clk (404.622, 18.09)
             drop/VSS  6.1396 % (at most 3), 43 mV at clkbuf_5_8_0_clk (404.622, 18.36)

The voltage map of that run (``ir/VDD.voltage.csv``) shows a drop of 20 to 38 mV at every cell pin,
rising from the ends of the core to the centre column, and hardly changing with the distance from the
feed row. The drop therefore came from spreading the current of 30 feed points a net through the upper
straps, and not from one weak place in the lower grid. The SRAMs draw 98 of the 141 mW, at their M4
stripes along the whole macro row.

2 Variants
==========

Variants of the grid and of the feed points were compared with the router's own static analysis on the
placed design of run 1, with every cell at an activity of 0.2 and each SRAM at its locked power plus
its read and write power (4.2 mW and 7.0 mW). This estimate read 3.16% where sign-off read 5.46% on the
same grid and feed, so only its ratios were used. The comparison was a one-off script on the placed
database and is not part of the flow. Sign-off read 1.84% for three points a strap, where
this estimate read 1.09%.

.. table:: Static drop by variant, VDD and VSS (flow estimate)

   ===============================  ==========================  ===========  ===========
   Grid                             Feed points                 VDD (%)      VSS (%)
   ===============================  ==========================  ===========  ===========
   as built, M8 and M9 at 21.6 um   middle of each strap        3.16         2.99
   as built                         each strap at its M8 row    3.08         2.82
   as built                         two rows a strap            1.77         1.57
   as built                         three rows a strap          1.09         1.09
   M8 at 10.8 um                    middle of each strap        2.61         2.70
   M8 at 10.8 um                    two rows a strap            1.46         1.29
   M7 at 5.4 um                     middle of each strap        2.69         2.50
   M8 and M9 2.0 um wide            two rows a strap            1.41         1.24
   M8 and M9 at 10.8 um             two rows a strap            1.10         0.97
   M8 and M9 at 10.8 um             rows at 1/4 and 3/4 height  0.91         0.92
   ===============================  ==========================  ===========  ===========

Denser straps alone gained a sixth; the number of feed points decided the result. M8 and M9 carry no
signals, so doubling their straps costs no routing. M7 straps at 5.4 um would have taken a quarter of an
M7 signal layer for a similar gain and were not used. Straps of 3.2 um were refused by the grid builder,
whose widest M8 and M9 strap is 2.0 um.

3 Fix
=====

The grid now has M8 and M9 straps of 1.6 um at 10.8 um, 60 a net, all of them supply pins. The feed
model is two rows of the parent's supply across the block, at a quarter and three quarters of the core
height (y = 29.02 and 82.75 um), which join every M9 strap they cross. ``flow/feed_points.py`` writes the
240 points into ``signoff/sgt.toml`` from the routed DEF. On the routed design of commit ``8e3292f`` the
flow estimate reads 0.96% on VDD and 0.83% on VSS; the sign-off figure is in ``signoff-2.rst``.

The feed rows are a condition on the parent: with only one point a strap the block's own drop would be
about twice the figure above.
