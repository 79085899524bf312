.. ---------------------------------------------------------------
.. eco-start.rst  frozen layout on the late kit release
.. ---------------------------------------------------------------

==============================================
ECO start, frozen layout on the late release
==============================================

1 Run
=====

The late kit views and the starting point of the ECO were made at commit ``2870e8b`` from a cleared
``build/late/``, on 4 threads. ``make late-kit`` took 10 s, ``make late-kit-fault`` 19 s and
``make late-start`` 58 s, of which each mode's layout run took 28 to 29 s. The starting point is the
frozen routed and filled database of route run 4, read as it stands.

The set-up found 46 banned names in each flavour: 45 logic cells and ``FILLERxp5``. Of the logic cells,
20 have a permitted larger size of the same function and 25 have none. The fault case stopped the
script with each of its three messages and no output:

.. code-block:: text

   late_kit: missing kit file build/late/fault/missing/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz
   late_kit: layer M5 not found in build/late/fault/layer/platforms/asap7/setRC.tcl
   late_kit: build/late/fault/row/platforms/asap7/rcx_patterns.rules line 1333: cannot parse table row
   '0.048 6.64545e-05 1.10833e-05' (expected distance, coupling, fringe and resistance)

The fault loop itself was also run once on an unspoiled platform, where the script passed and the loop
stopped with ``late-kit-fault: row passed`` and exit status 1.

2 Banned instances
==================

The frozen layout holds 47,005 banned instances among its 103,429 logic cells. The table below counts
them by cell kind and flavour, with the action that the resize table gives each kind.

.. table:: Banned instances by cell kind

   ==============  =======  =======  =======  =======  ==============
   Cell            R        L        SL       Total    Action
   ==============  =======  =======  =======  =======  ==============
   OAI22xp33       10,250   92       143      10,485   OAI22x1
   INVxp33         5,781    100      739      6,620    INVxp67
   NOR2xp33        1,804    595      782      3,181    NOR2xp67
   AOI22xp33       2,658    35       56       2,749    AOI22x1
   NAND2xp5        1,116    1,162    313      2,591    NAND2xp67
   OAI22xp5        1,492    376      70       1,938    OAI22x1
   OAI21xp33       1,414    221      153      1,788    OAI21x1
   OAI221xp5       1,411    282      54       1,747    remap
   XNOR2xp5        1,192    510      36       1,738    XNOR2x1
   NAND2xp33       1,098    170      229      1,497    NAND2xp67
   OAI322xp33      1,160    30       121      1,311    remap
   AOI322xp5       297      860      52       1,209    remap
   AOI21xp33       961      156      85       1,202    AOI21x1
   XOR2xp5         701      313      28       1,042    XOR2x1
   OAI21xp5        437      463      102      1,002    OAI21x1
   AOI22xp5        768      157      39       964      AOI22x1
   AOI221xp5       682      132      28       842      AOI221x1
   AOI21xp5        244      390      171      805      AOI21x1
   NOR3xp33        321      100      135      556      NOR3x1
   AOI32xp33       415      19       50       484      remap
   MAJIxp5         137      183      129      449      remap
   NAND3xp33       214      96       114      424      NAND3x1
   A2O1A1Ixp33     238      38       110      386      remap
   AOI211xp5       206      86       23       315      AOI211x1
   OAI211xp5       176      96       38       310      remap
   O2A1O1Ixp33     194      24       58       276      remap
   OAI32xp33       221      11       31       263      remap
   OAI31xp33       132      16       50       198      OAI31xp67
   AOI31xp33       94       16       54       164      AOI31xp67
   OAI321xp33      36       14       37       87       remap
   AOI321xp33      19       14       34       67       remap
   OAI331xp33      50       1        8        59       remap
   AOI222xp33      39       5        11       55       remap
   OAI311xp33      18       10       18       46       remap
   OAI33xp33       42       0        3        45       remap
   AOI33xp33       28       2        7        37       remap
   AOI311xp33      8        0        25       33       remap
   AOI331xp33      15       1        1        17       remap
   O2A1O1Ixp5      9        3        1        13       remap
   OAI332xp33      4        1        1        6        remap
   AOI332xp33      1        1        0        2        remap
   OAI222xp33      1        1        0        2        remap
   Total           36,084   6,782    4,139    47,005
   ==============  =======  =======  =======  =======  ==============

Twenty of the 42 kinds present have a larger permitted size, and they cover 40,101 instances. The other
22 kinds, 6,904 instances, have no permitted cell of the same function and must be remapped.
``OAI221xp5``, ``OAI322xp33`` and ``AOI322xp5`` make up more than half of those.

Each instance is counted in the unit of the net that it drives, and a net of the top level gives way
to the unit of the instance name. The table below gives the count by unit.

.. table:: Banned instances by unit

   ====================================  =======  =======  =======
   Unit                                  Resize   Remap    Total
   ====================================  =======  =======  =======
   sgt_field_in (u_field_in)             668      85       753
   sgt_projector (u_projector)           3,067    312      3,379
   sgt_window (u_window)                 1,079    19       1,098
   sgt_candidates (u_candidates)         6,403    1,515    7,918
   sgt_select (u_select)                 455      173      628
   sgt_neighbor (u_neighbor)             546      119      665
   sgt_new_models (u_new_models)         608      76       684
   sgt_moments (u_moments)               3,844    489      4,333
   sgt_sequencer (u_sequencer)           6,005    824      6,829
   sgt_field_out (u_field_out)           2,799    174      2,973
   sgt_apb_regs (u_apb_regs)             1,450    129      1,579
   sgt_lane (g_lane[0].u_lane)           1,281    358      1,639
   sgt_lane (g_lane[1].u_lane)           1,323    360      1,683
   sgt_lane (g_lane[2].u_lane)           1,294    357      1,651
   sgt_lane (g_lane[3].u_lane)           1,263    355      1,618
   sgt_lane (g_lane[4].u_lane)           1,297    355      1,652
   sgt_lane (g_lane[5].u_lane)           1,275    378      1,653
   sgt_lane (g_lane[6].u_lane)           1,284    352      1,636
   sgt_lane (g_lane[7].u_lane)           1,316    355      1,671
   sgt_top (glue, ports)                 2,844    119      2,963
   Total                                 40,101   6,904    47,005
   ====================================  =======  =======  =======

The 2,963 instances left in ``sgt_top`` are the glue between the units and the buffers and remapped
gates of the repairs, whose nets the flow named.

3 Timing on the late rules
==========================

Each mode was timed at SS and FF on the late rules and then on the platform's rules, with the same
corners and derates as the route stage. The table gives the worst slack of every check.

.. table:: Worst slack of the frozen layout (ps)

   =====  ======  ======  ========  ======  ======  ================
   Mode   Corner  Check   Frozen    Late    Change  Failing, late
   =====  ======  ======  ========  ======  ======  ================
   func   SS      setup   +32.9     +28.0   -4.9    0
   func   SS      hold    +24.5     +24.4   -0.1    0
   func   FF      setup   +234.7    +231.8  -2.9    0
   func   FF      hold    +10.0     +10.1   +0.1    0
   shift  SS      setup   +657.9    +653.0  -4.9    0
   shift  SS      hold    +24.5     +24.4   -0.1    0
   shift  FF      setup   +785.2    +783.0  -2.2    0
   shift  FF      hold    +10.0     +10.1   +0.1    0
   =====  ======  ======  ========  ======  ======  ================

The run's own lines for the functional mode were:

.. code-block:: text

   late   corner slow setup worst 28.0 ps, tns 0.0 ps, 0 failing endpoints
   late   corner fast hold  worst 10.1 ps, tns 0.0 ps, 0 failing endpoints
   late electrical misses 0
   frozen corner slow setup worst 32.9 ps, tns 0.0 ps, 0 failing endpoints
   frozen corner fast hold  worst 10.0 ps, tns 0.0 ps, 0 failing endpoints
   frozen electrical misses 0

The frozen figures equal those of route run 4, which shows that reading the second SPEF replaced all
values of the first. The extraction kept 968,355 couplings on the late rules against 924,965 on the
platform's, because more of them exceed the coupling threshold.

The late rules cost 4.9 ps of setup at SS in both modes. The worst functional endpoint stays the
``lf_ready`` input into the output queue's count, and the paths that lose most are the long wires of
the lanes and the sequencer, as the worst endpoints below show.

.. table:: Worst setup endpoints on the late rules, func, SS (ps)

   ======  ======  ======  ============================================  ==========================================
   Late    Frozen  Change  Start                                         End
   ======  ======  ======  ============================================  ==========================================
   +28.0   +32.9   -4.9    lf_ready                                      u_field_out.lf_count[4]$_SDFF_PP0_/D
   +30.6   +37.0   -6.4    g_lane[6].u_lane.x_s7[2]$_DFF_P_/QN           g_lane[6].u_lane.a4_x_low_s8[21]$_DFF_P_/D
   +31.3   +39.8   -8.5    g_lane[6].u_lane.a4_x_high_s8[14]$_DFF_P_/QN  g_lane[6].u_lane.error_y_s9[15]$_DFF_P_/D
   +31.9   +36.7   -4.7    lf_ready                                      u_field_out.lf_count[5]$_SDFF_PP0_/D
   +35.4   +43.1   -7.7    g_lane[1].u_lane.a5_y_low_s8[19]$_DFF_P_/QN   g_lane[1].u_lane.error_y_s9[15]$_DFF_P_/D
   +35.7   +41.2   -5.5    g_lane[7].u_lane.a0_s8[5]$_DFF_P_/QN          g_lane[7].u_lane.error_x_s9[15]$_DFF_P_/D
   +36.1   +42.5   -6.3    g_lane[6].u_lane.x_s7[2]$_DFF_P_/QN           g_lane[6].u_lane.a4_x_low_s8[20]$_DFF_P_/D
   +36.8   +43.2   -6.3    g_lane[5].u_lane.y_s7[1]$_DFF_P_/QN           g_lane[5].u_lane.a5_y_low_s8[20]$_DFF_P_/D
   +36.9   +45.1   -8.3    u_sequencer.digit[1]$_DFF_P_/QN               u_sequencer.product[35]$_DFF_P_/D
   +36.9   +42.1   -5.2    u_moments.xvx_vx_s15[2]$_DFF_P_/QN            u_moments.u_xvx.low[17]$_DFF_P_/D
   ======  ======  ======  ============================================  ==========================================

Hold at FF is set by scan inputs in both modes, and its twenty worst endpoints moved by 0.3 ps at most.
In the shift mode the worst setup paths are the APB configuration crossings, which lose 2 to 5 ps against
their 900 ps bound. No slew, capacitance or fanout limit fails on either rules, with ``scan_en`` free.

4 Not covered
=============

The figures come from the flow's extraction and timer, not from the sign-off command, which gave the
frozen design +30.2 ps of setup at SS and +9.5 ps of hold at FF with its own extraction. The cost of the
late rules is therefore a difference between two flow runs. The fakeram views are typical only, so the
SRAM paths are estimates at both corners. The late layer RC was loaded and reported by the timing runs,
but no estimate was timed with it, since the layout is already routed.

5 Start on the layout of route run 6
====================================

The frozen layout changed after this run, with the projector rate fix and the clock taps of the port
registers (route run 6, sign-off run 6), so ``make late-start`` ran again at commit ``40cc921`` on the
new frozen database, on 4 threads in 42 s. It holds 49,045 banned instances among 106,621 logic cells,
36,669 in R, 5,058 in L and 7,318 in SL. Of these, 41,821 take a larger size and 7,224, of 22 cell
kinds, have no permitted cell of the same function, and every banned kind still has either. The late
rules cost the slack given below, with every check still met.

.. table:: Worst slack of the frozen layout of route run 6 (ps)

   =====  ======  ======  ========  ======  ======  ================
   Mode   Corner  Check   Frozen    Late    Change  Failing, late
   =====  ======  ======  ========  ======  ======  ================
   func   SS      setup   +35.6     +27.4   -8.2    0
   func   SS      hold    +26.2     +26.4   +0.2    0
   func   FF      setup   +237.8    +235.1  -2.7    0
   func   FF      hold    +9.5      +9.7    +0.2    0
   shift  SS      setup   +645.1    +639.7  -5.4    0
   shift  SS      hold    +26.2     +26.4   +0.2    0
   shift  FF      setup   +779.6    +777.1  -2.5    0
   shift  FF      hold    +9.5      +9.7    +0.2    0
   =====  ======  ======  ========  ======  ======  ================

The worst functional endpoint is now a moment adder (``u_moments.sum_s19[0][391]``, +27.4 ps), and the
path that loses most among the ten worst is a lane's error term (``g_lane[7].u_lane.error_y_s9[15]``,
-12.8 ps). No slew or capacitance limit fails on the late rules.
