.. ---------------------------------------------------------------
.. eco.rst  late kit release and its ECO on sgt_top
.. ---------------------------------------------------------------

==========================================
Dogwhelk-SGT late kit release ECO
==========================================

1 Late release
==============

The frozen design of ``sgt_top`` is signed off on the ASAP7 kit as installed. The kit's late release
changes it in two ways, and the design takes the release as an ECO on its routed database. The release
bans every cell of drive strength xp33 and xp5 in the R, L and SL flavours, the one-site filler
``FILLERxp5`` included. It also raises the capacitance of the signal wires by 10% on M1 to M3 and by 6%
on M4 to M7, with resistance unchanged. M8 and M9 carry only the supply and keep their values.

``make late-kit`` runs ``flow/late_kit.py``, which reads the installed kit and writes the views of the
release into ``build/late/``. Nothing of the kit is copied into the repository, and the script reads and
checks every input before it writes the first file. It runs again only when the content of the kit
files it reads, of the script or of the flow's settings changes. The views are listed in the table below.

.. table:: Views of the late release

   ==================  ==================================================================================
   File                Contents
   ==================  ==================================================================================
   ``banned.tsv``      banned cell, flavour, drive, width in sites, and whether Liberty describes it
   ``resize.tsv``      banned cell, its permitted larger size of the same function or ``none``, and the
                       widths of both in sites
   ``rcx_late.rules``  the platform's extraction rules with the late capacitance
   ``layer_rc.tcl``    the platform's layer RC of M1 to M7 with the late capacitance, sourced after the
                       platform's own
   ``late_kit.txt``    counts by flavour and the scaling factors found in both RC views
   ==================  ==================================================================================

2 Banned cells
==============

The banned list is read from the kit's cell LEFs of the three flavours and from its NLDM Liberty of the
five cell groups (AO, INVBUF, OA, SEQ and SIMPLE) at SS and FF. The LEFs are the kit's own files, not the
flow's run-time copies, which leave out ``FILLERxp5``. The drive strength is the part of the cell name
between the lowercase ``x`` that ends the function's name and any letters before the flavour suffix
(``p33`` in ``NOR2xp33``, ``5p33`` in ``CKINVDCx5p33``), and a cell is banned when it is ``p33`` or ``p5``.

The script stops when the two views disagree. Every Liberty cell must have a LEF macro with the same
signal pins and directions, and a LEF macro without a Liberty cell must have no signal pin. The SS and
FF Liberty must hold the same cells with the same pins and functions. The result is the same in all
three flavours, as the table below shows.

.. table:: Banned cells in each flavour

   =========  ======  ========  ============  ==============
   Flavour    Logic   Physical  Larger size   Remap needed
   =========  ======  ========  ============  ==============
   R          45      1         20            25
   L          45      1         20            25
   SL         45      1         20            25
   =========  ======  ========  ============  ==============

A banned logic cell takes a permitted cell of the same flavour with the same pins and directions, the
same Boolean function on every output and a larger drive. Functions are compared as truth tables over
the input pins, so two Liberty expressions of one function match. Of the candidates, the smallest drive
is taken, then the narrowest cell. The 20 cells that have such a size are listed below with their widths
in sites, which are the same in every flavour. ``AOI21xp33`` skips ``AOI21xp5``, which is banned too.

.. table:: Resized cells

   ===============  ===============  ===========
   Banned           Replacement      Sites
   ===============  ===============  ===========
   INVxp33          INVxp67          3 to 3
   NAND2xp33        NAND2xp67        4 to 6
   NAND2xp5         NAND2xp67        4 to 6
   NOR2xp33         NOR2xp67         4 to 6
   NAND3xp33        NAND3x1          5 to 11
   NOR3xp33         NOR3x1           5 to 11
   AOI21xp33        AOI21x1          5 to 8
   AOI21xp5         AOI21x1          5 to 8
   OAI21xp33        OAI21x1          5 to 8
   OAI21xp5         OAI21x1          5 to 8
   AOI22xp33        AOI22x1          6 to 10
   AOI22xp5         AOI22x1          6 to 10
   OAI22xp33        OAI22x1          6 to 10
   OAI22xp5         OAI22x1          6 to 10
   AOI31xp33        AOI31xp67        6 to 13
   OAI31xp33        OAI31xp67        6 to 13
   AOI211xp5        AOI211x1         6 to 12
   AOI221xp5        AOI221x1         7 to 14
   XNOR2xp5         XNOR2x1          9 to 12
   XOR2xp5          XOR2x1           9 to 12
   ===============  ===============  ===========

The other 25 logic cells have no permitted cell of the same function and are remapped by the ECO to
other permitted gates. They are listed below by family.

.. table:: Cells without a permitted size

   ==========  =======================================================================================
   Family      Cells
   ==========  =======================================================================================
   AOI         AOI222xp33, AOI311xp33, AOI321xp33, AOI322xp5, AOI32xp33, AOI331xp33, AOI332xp33,
               AOI333xp33, AOI33xp33
   OAI         OAI211xp5, OAI221xp5, OAI222xp33, OAI311xp33, OAI321xp33, OAI322xp33, OAI32xp33,
               OAI331xp33, OAI332xp33, OAI333xp33, OAI33xp33
   Other       A2O1A1Ixp33, O2A1O1Ixp33, O2A1O1Ixp5, HAxp5, MAJIxp5
   ==========  =======================================================================================

``FILLERxp5`` has no function and is listed with ``none``. The fill step never
needs it, because placement leaves no gap of one site.

A reader can check the list against the kit by counting the macros whose names carry ``xp33`` or
``xp5`` as the drive in one cell LEF (46), and one row of the resize table by comparing the ``function``
attributes and pins of both cells in the SIMPLE or AO Liberty.

3 Extraction rules
==================

The platform's extraction rules are in the OpenRCX format. ``LayerCount`` gives the number of routing
layers (10), and ``Metal N`` is the N-th routing layer of the technology LEF, so M1 to M7 are
``Metal 1`` to ``Metal 7``. Each metal has tables of five kinds, each table headed by
``DIST count N width W`` and followed by N rows of four columns, which the table below explains.

.. table:: Columns of a rules table row

   ======  ========================  ===================================================================
   Column  Quantity                  Late release
   ======  ========================  ===================================================================
   1       spacing to the neighbour  unchanged
   2       coupling capacitance      scaled
   3       fringe capacitance        scaled (in DIAGUNDER tables, the diagonal coupling to the layer above)
   4       resistance                unchanged
   ======  ========================  ===================================================================

OVER, UNDER, OVERUNDER and DIAGUNDER tables hold capacitance and take the factor of their own metal,
which is the metal of the wire that the table describes (``Metal 4 OVER 1`` is an M4 wire over M1).
RESOVER tables hold resistance against two spacings and are copied unchanged, as are M8, M9 and Pad.
Scaled values are written with six significant digits, so each ratio lies within 5 parts per million
of its factor. The count of scaled tables and values is given below for the installed kit.

.. table:: Scaled capacitance values of the rules

   =====  ======  ======  ======
   Layer  Factor  Tables  Values
   =====  ======  ======  ======
   M1     1.10    19      185
   M2     1.10    26      331
   M3     1.10    31      416
   M4     1.06    34      514
   M5     1.06    35      546
   M6     1.06    34      562
   M7     1.06    31      496
   =====  ======  ======  ======

A reader can check one row by comparing the two files at the same table. The second row of
``Metal 4 OVER 0`` reads ``0.048 6.64545e-05 1.10833e-05 0.00901823`` in the platform's rules and
``0.048 7.04418e-05 1.17483e-05 0.00901823`` in ``rcx_late.rules``, a ratio of 1.06 on the middle two
columns.

4 Layer RC
==========

The flow's estimates after placement and global routing use the platform's ``set_layer_rc`` and
``set_wire_rc`` values. ``layer_rc.tcl`` repeats them with the late capacitance and the platform's
resistance, and is sourced after the platform's file so that its values win. Via resistance is not
repeated and stays in force. The per-layer values scale exactly as the rules do. The wire RC of signal
and clock nets spans several layers, so it takes the mean factor of the layers that the flow's settings
give those nets (M2 to M7 for signals, M4 to M7 for clocks). The values are listed below, in fF/um.

.. table:: Layer RC capacitance

   =========================  ============  ============  ======
   Layer                      Platform      Late          Ratio
   =========================  ============  ============  ======
   M1                         1.00000E-10   1.10000E-10   1.1000
   M2                         1.84542E-01   2.02996E-01   1.1000
   M3                         1.53955E-01   1.69351E-01   1.1000
   M4                         1.89434E-01   2.00800E-01   1.0600
   M5                         1.71593E-01   1.81889E-01   1.0600
   M6                         1.76146E-01   1.86715E-01   1.0600
   M7                         1.47030E-01   1.55852E-01   1.0600
   Signal wires (M2 to M7)    1.73323E-01   1.86033E-01   1.0733
   Clock wires (M4 to M7)     1.44549E-01   1.53222E-01   1.0600
   =========================  ============  ============  ======

The platform sets M1 to a token value of 1e-10, and the late file raises it like the other layers. Timing
of a routed layout rests on extraction alone, so these values move estimates only.

5 Faults of the set-up
======================

The script stops with a message that names the file and, where there is one, the line, and it writes
nothing. ``make late-kit-fault`` runs it on three copies of the platform in ``build/late/fault/``, each
with one fault, and passes only if each run fails with the message below and leaves no output folder.

.. table:: Fault cases of the set-up

   =========  ======================================================  =====================================
   Case       Fault                                                   Message
   =========  ======================================================  =====================================
   missing    the LVT FF Liberty of the OA group is absent            ``missing kit file ...``
   layer      the platform's layer RC has no line for M5              ``layer M5 not found in ...``
   row        a row of ``Metal 4 OVER 0`` has lost its fourth column  ``... line 1333: cannot parse table
                                                                      row ...``
   =========  ======================================================  =====================================

6 Starting point
================

``make late-start`` takes the frozen routed database as it stands and runs ``flow/late_start.tcl`` once
per mode. Each run loads both corners as the route stage does, with that mode's constraints and their
derates (5% on cells and wires, 10% on the SRAMs). It extracts the layout with the late rules and then
with the platform's rules, and times it on each through a SPEF that replaces every net's values. The
worst endpoints of the late rules are then looked up on the frozen rules. The run also lists every
banned instance with the net that it drives, and ``flow/late_start.py`` turns the lists into tables.

An instance is counted in the unit of the net that it drives, since most gates carry flat names while
their nets keep the RTL signal's unit. A net of the top level, which includes the nets that repairs
named, gives way to the unit of the instance name. What remains in ``sgt_top`` is the glue between the
units and the buffers of repairs.

The run eco-start, on the frozen layout of route run 6, gave the figures below. The frozen layout holds
49,045 banned instances, 36,669 in R, 5,058 in L and 7,318 in SL. Of these, 41,821 take a larger size
and 7,224, of 22 cell kinds, have no permitted cell of the same function and must be remapped. The late
rules cost the design the slack given below, in ps, with every check still met.

.. table:: Worst slack of the frozen layout on both rules (ps)

   =====  ======  ======  ======  ======  ======
   Mode   Corner  Check   Frozen  Late    Change
   =====  ======  ======  ======  ======  ======
   func   SS      setup   +35.6   +27.4   -8.2
   func   FF      hold    +9.5    +9.7    +0.2
   shift  SS      setup   +645.1  +639.7  -5.4
   shift  FF      hold    +9.5    +9.7    +0.2
   =====  ======  ======  ======  ======  ======

These are the flow's own extraction and timer. Sign-off extracts the layout itself and gave +43.4 ps of
setup at SS for the frozen design (sign-off run 6), so the cost of the late rules is to be read as a
difference. Among the ten worst setup endpoints of the functional mode the loss runs from 4.3 to
12.8 ps, the most on a lane's error term, and the worst hold endpoints at FF move by 0.2 ps at most. No
slew or capacitance limit fails on the late rules.

7 ECO stage
===========

``make eco`` takes the frozen routed database as it stands and writes every result into ``build/eco/``.
It has four steps, each rerun only when the content of its inputs changes.

.. table:: Steps of the ECO

   ============  =======================  ==========================================================
   Step          Script                   Work
   ============  =======================  ==========================================================
   plan          ``flow/eco_plan.py``     replacement of each banned cell, from the set-up's tables
   edit          ``flow/eco_edit.tcl``    fill out, banned cells resized or rebuilt, changed cells
                                          placed, their nets unrouted
   route         ``flow/eco_route.tcl``   repair and routing on the late wire values
   fill and GDS  ``flow/finish.tcl``,     the frozen flow's fill and merge
                 ``flow/gds_merge.py``
   ============  =======================  ==========================================================

7.1 Replacement plan
--------------------

A banned cell with a permitted larger size of the same function takes the smallest one in its own flavour
(section 2). Each of the other 25 is rebuilt from two or three permitted gates of its own flavour. Most of
them have several templates, each of which passes a different group of inputs through one gate only, 165
templates in all. The plan step evaluates every template over all input values against the Liberty
functions of the cell it replaces, in all three flavours, and writes no plan if one output differs. The
step was seen to fail once, on a copy whose A2O1A1I template ended in a NOR in place of the NAND (24
differences).

The table gives the first template of each cell, which is the narrowest or the one with the fewest stages,
and the number of templates.

.. table:: Templates of the rebuilt cells

   ==============================================  ==============================================  =========
   Banned cells                                    First template                                  Templates
   ==============================================  ==============================================  =========
   AOI222, AOI322, AOI32, AOI331, AOI332, AOI333,  the AO gate of the same inputs, then INVxp67     1 to 5
   AOI33
   OAI222, OAI331, OAI332, OAI333, OAI33           the OA gate of the same inputs, then INVxp67     1 to 3
   MAJIxp5                                         MAJx2, then INVxp67                             4
   A2O1A1Ixp33                                     AO21x1, then NAND2xp67 with C                   2
   O2A1O1Ixp33, O2A1O1Ixp5                         OA21x2, then NOR2xp67 with C                    2
   AOI311xp33                                      AND3x1, then NOR3x1 with B and C                2
   AOI321xp33                                      AO32x1, then NOR2xp67 with C                    2
   OAI211xp5                                       OR2x2, then NAND3x1 with B and C                2
   OAI221xp5                                       OA22x2, then NAND2xp67 with C                   3
   OAI311xp33                                      OR3x1, then NAND3x1 with B1 and C1              2
   OAI321xp33                                      OR3x1 and OR2x2, then NAND3x1 with C            3
   OAI322xp33                                      OR3x1 and OA22x2, then NAND2xp67                4
   OAI32xp33                                       OR3x1, then OAI21x1 with B1 and B2              2
   HAxp5                                           NAND2xp67 for CON and XNOR2x1 for SN            1
   ==============================================  ==============================================  =========

The other templates avoid the added inverter by taking the inversion into a complex gate (MAJIxp5 as an
OR2 into AOI22, AOI33 as an AND3 into AOI31) and so give a different input group the single stage. The edit
chooses among them on the frozen design's arrivals (section 7.2). A template output that drives nothing
gets no gate.

7.2 Edit
--------

The edit removes the fill, the decap and the three-site taps of the fill, lists every other cell with its
master, place and orientation, and then works in the order below.

1. SRAM clock taps. The leads are read on the frozen layout's wires, extracted with the late rules. An SRAM
   whose clock lead lies outside 60 to 100 ps, or whose tap drives its clock pin at more than 280 ps of
   slew, gets its tap buffer moved to another free-running tree net or place or given another size or
   flavour, aiming at 90 ps (``flow/sram_taps.tcl``, the search of the frozen route stage). A try is kept
   only if it keeps hold at FF into the SRAM and from its reads, keeps the other SRAMs' leads in the
   window and drives the SRAM clock pin at no more than 280 ps of slew. Where no try does, the one that
   moves other leads out by 15 ps at most is taken, and those are taken again. Up to four rounds are run,
   since a later tap can move an earlier lead. The taps are taken again on the final wires at the end of
   the route step (section 7.3).
2. Template choice. The frozen design is timed with the placement estimate on the late wire values. A
   rebuilt cell with less than 100 ps of setup slack at SS takes the template whose output comes earliest,
   from its inputs' arrivals and 15 ps for each inverting stage between each input and the output. Every
   other rebuilt cell takes the narrowest template, to keep the area growth small.
3. Resizing and rebuilding. The banned cells with a larger size take it, and the others are rebuilt by the
   chosen templates.
4. Choice again. The edited design is timed with every changed cell on its own place, and a rebuilt cell
   with less than 20 ps of setup slack may choose again, in up to three passes.
5. Spreading. Every unchanged cell is locked. Most row segments between locked cells cannot hold their
   cells at the new sizes (12,442 of 20,674 segments on the layout of sign-off run 4), so the legalizer
   alone carried about 15,000 cells over twelve rows and more, up to 62 um, and left a setup miss of
   1.8 ns and 12% of the die over the routing capacity. The changed cells are therefore first spread by an
   incremental global placement at the frozen placement's density (0.85), with every unchanged cell fixed,
   and then legalized. The nets of every changed cell are unrouted.

The setup slack at SS with every changed cell on its own place, before the spread, measures the cost of the
replacement cells alone. It was -127.6 ps with a single template for each cell and the smallest larger size
for every cell, and is -110.9 ps with the choice above (``runs/eco-2.rst``).

7.3 Repair and routing
----------------------

The route step repairs and routes on the late layer RC and extracts with the late rules, with every
banned cell in every flavour kept out of the repairs and the plan's threshold rules otherwise as in the
frozen flow. The layout tool places each new buffer and larger size by shifting the cells beside it, and
a shift of a frozen cell counts against the limit of 5%, so the step keeps the frozen cells in place as
follows.

- The setup repair may resize and shift only the frozen cells on paths with less than 150 ps of setup
  slack at SS. Every other unreplaced frozen cell is locked while it runs. At 50 ps the repair at global
  route stopped at -16 ps, and with the cells around the late paths free as well it reached -2 ps.
- Before each legalization a shifted frozen cell whose frozen place is free again goes back there, unless
  it lies on a path with less than 150 ps of slack, since the repair may have moved it on purpose. The
  others, and the cells whose frozen place is taken, stay shifted by order of the least slack of the cell
  and of the cells in its way, up to 4.0% of the unreplaced cells, and the rest go back. Every unshifted
  frozen cell is then locked, so that only new, resized, rebuilt and shifted cells move.
- After the first detailed route, a register that misses setup at SS, other than a port register, gets a
  clock buffer of its own where the paths that it launches and the hold at its inputs can spare the delay,
  aiming at 10 ps of setup slack (``flow/eco_skew.tcl``). The buffer is a changed cell.
- A router marker beside a cell's pin is cleared by mirroring the cell after every detailed route,
  because extraction refuses a layout with shorts. The markers left at the first ECO route stood at
  frozen flip-flops, so a frozen cell is mirrored too, and counts as moved. A marker between wires alone
  that outlives a route of its nets is opened by mirroring the cells of those nets within 1 um of it.
- After the first detailed route, repair rounds on the extracted wires run until the flow's setup slack
  at SS reaches 20 ps or three rounds have run. Each round routes only the nets that it changed.
- After the rounds, every tap whose lead lies outside the window, or that sees more than 250 ps of slew
  at its input, is taken again by the tap search of section 7.2, in two passes, and only its own nets are
  routed again. The window bank 2 tap, at the end of a 310 um tree wire, read 323 ps there in sign-off
  against the limit of 320. A tap that leaves its SRAM's reads less setup slack at SS than the design has
  (and than the repair's margin of 20 ps where the design has less) is taken only where no other tap
  reaches the window, and then the one with the most read slack. Judged in the edit instead, a change of
  a tap's input turned the course of the repair and lost 860 ps at the first extraction; judged after
  the routed repair below, the new taps' loads moved the clocks of moment pair 1 and lost 16 ps.
- The layout tool's own repair of a routed layout then runs up to four rounds of its own on the late
  rules. Its legalization shifts frozen cells outside the budget of the rounds (270 in one trial, 0.6% of
  the unreplaced cells), which is why that budget is 4.0%. Locking the held cells while it ran, or
  putting them back after it, left setup at SS at -4.6 and -9.0 ps (``runs/eco-3.rst``). A cell that it
  leaves off the rows is legalized with every other cell locked.
- The repairs price slack higher against cell area than the layout tool's default and also close the
  endpoints within reach where the worst cannot meet (``tools/eco.mk``). At the default the repair on
  extracted wires stopped at -146 ps with 17,000 um2 of the core free.
- Last, an SRAM clock tap whose lead has left the window after the repairs takes the threshold flavour of
  its own size with the lead nearest 90 ps, which changes no wire.

The trials that led to these rules, and their results, are recorded in ``runs/eco-1.rst``,
``runs/eco-2.rst`` and ``runs/eco-3.rst``.

8 Moved share
=============

The limit is counted over the logic cells of the frozen layout: combinational cells, registers, buffers
and inverters, clock-tree buffers and gates, and tie cells (LEF class CORE, CORE TIEHIGH and CORE
TIELOW). Fill, decap, taps and the three-site taps of the fill are left out, and so are the 18 macros,
which the ECO check holds in place on their own. An instance is replaced when the ECO layout has no
instance of its name or gives it another master, and moved when it keeps its name and master but not its
place or orientation. The share is the moved count over the unreplaced count.

This is the stricter reading. None of the left-out instances can count as moved, since the taps are
fixed, fill and decap are placed anew and the macros are held, so counting them would only add about
118,000 unmoved instances to about 50,000 unreplaced logic cells and cut the share to about a third.

A frozen cell that a repair gives another size or threshold flavour takes another master, so it counts
as replaced. Read the other way, every frozen cell of a permitted master is unbanned whatever master it
ends with, and counts as moved when it leaves its frozen place or orientation. The check prints both
readings and fails on either over 5%, unless the pending list names the second as ``eco-moved-share``.
It also counts the unbanned cells that the repairs touched at all (moved, resized or removed).

Under the rule of this section's first reading the repairs resize 10,000 to 12,000 unbanned cells, and
move 4,000 to 6,500 of them on purpose, so the second reading stands between 10% and 15%. A rule that holds every unbanned
cell in place unless a budget names it (``make eco ECO_KEEP=unbanned``, ``flow/eco_keep_unbanned.tcl``)
kept the moved share under 5% at global route in four trials, but none of them closed: restoring every
shifted cell pushed the new cells 45 um away, locking all but the 4.5% of least slack left setup at SS
230 ps short at global route, a threshold swap on every cell took SLVT to 26.6%, and resizing in place
left the first detailed route with 48 violations in a region that global routing filled to 150%
(``runs/eco-3.rst``).

``scripts/check_eco.py`` measures the share, and the sign-off's ``frozen`` figures are recorded beside it.
The command's ``cells_moved`` counts every start cell that moved, the resized and rebuilt ones included,
so it is not the share of the specification.

9 Result
========

The ECO of commit ``8922a62`` on the frozen layout of route run 11 holds no banned instance. It resized or
rebuilt every banned instance of the frozen layout, and it moved 2,131 of 53,608 unreplaced logic cells
(3.98%). It keeps the outline, the macros, the pins and their order, and the equivalence checker proves
its netlist equal to the RTL with scan held off. Its whole sign-off run (ECO sign-off run 6,
``runs/eco-4.rst``) gave SIGNOFF PASS, with setup at SS +14.1 ps and hold at FF +2.1 ps in the functional
mode, so the ECO is signed off. The slew and capacitance limits, the port skew (34.6 ps at SS), the static
drop and the SLVT share (18.0% of the logic cells) are met, and all 18 SRAM clock leads lie in the window
(64.4 to 97.3 ps). The moved share meets the limit by the first reading of section 8 only: by the
unbanned reading it is 10.15% (6,488 of 63,902), which stands open in ``signoff/pending``.
