.. ---------------------------------------------------------------
.. route-6.rst  frozen flow with port registers re-tapped
.. ---------------------------------------------------------------

==============================================
Route run 6, port registers on the clock tree
==============================================

1 Cause
=======

Sign-off run 5 on the layout of route run 5 failed one check, the port skew of ``clk`` at SS in the
functional mode: 52.1 ps against 5% of the period (45.45 ps). Seventeen of the 609 port registers, all in
the projector (``accept_row``, ``accept_word``, ``accept_end`` and ``map_count``), were clocked about 52 ps
after the mean of 343.1 ps. The flow's own timing of the routed layout showed the same 17 registers 60 to
67 ps late and every other port register within 8 ps of the mean. Their leaves hang below one branch of
the tree whose third and fourth levels are a BUFx4 and a BUFx8, each taking 68 to 78 ps, while the other
branches reach the same level in about 40 ps.

The clock tree stage had already placed them 62 to 66 ps late on its placement estimate, so the miss
came from the tree builder and not from routing. Its skew bound of 25 ps holds only on its own estimate of
all sinks, and the port budgets count from the mean of the port registers alone.

2 Fix
=====

The clock tree stage now takes the registers on the paths of the data ports (every input and output but
the clocks, the resets and scan) after the SRAM clock taps. A port register more than 25 ps from their
mean arrival joins the nearest free-running tree net whose registers arrive within 8 ps of the mean, and
the repair after the tree then prices the new arrival. A register behind a clock gate would stay, and none
was. The stage reported the lines below (three of the seventeen).

.. code-block:: text

   port registers 594, mean clock arrival 389.5 ps
   port register u_projector.accept_end$_SDFF_PP0_: +63.0 ps to +8.5 ps on clknet_leaf_669_clk
   port register u_projector.map_count\[1\]$_SDFF_PP0_: +65.7 ps to +7.3 ps on clknet_leaf_671_clk

3 Result
========

``make gds`` at commit ``9361237`` rebuilt the layout from the clock tree stage on 8 threads, and the
whole flow took about 5 minutes. The route check and the floorplan check on the final DEF passed, with
the SRAM clock leads still listed as pending. On the flow's extraction the port registers now lie
between -6.6 and +10.7 ps of their mean.

.. table:: Figures of the route stage

   ==========================  ===============  ===============
   Figure                      Route run 5      Route run 6
   ==========================  ===============  ===============
   Setup at SS (ps)            +21.1            +35.6
   Hold at FF (ps)             +10.2            +9.5
   Port registers from mean    -8.1 to +66.6    -6.6 to +10.7
   (ps, flow's timing)
   Router violations           0                0
   Electrical misses           0                0
   SRAM leads in window        14 of 18         14 of 18
   SLVT share of logic cells   12.4%            11.9%
   Design area (um2)           not given        46,437
   ==========================  ===============  ===============

The four leads outside the window are 179.6 ps (lane 1), 39.9 ps (lane 7), 114.6 ps (projector history 0)
and 43.5 ps (window bank 1), within 2.5 ps of route run 5, since the change moved no SRAM tap. Sign-off run
6 judged this layout.
