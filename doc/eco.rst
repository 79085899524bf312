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

The run eco-start gave the figures below. The frozen layout holds 47,005 banned instances, 36,084 in R,
6,782 in L and 4,139 in SL. Of these, 40,101 take a larger size and 6,904, of 22 cell kinds, have no
permitted cell of the same function and must be remapped. The late rules cost the design the slack
given below, in ps, with every check still met.

.. table:: Worst slack of the frozen layout on both rules (ps)

   =====  ======  ======  ======  ======  ======
   Mode   Corner  Check   Frozen  Late    Change
   =====  ======  ======  ======  ======  ======
   func   SS      setup   +32.9   +28.0   -4.9
   func   FF      hold    +10.0   +10.1   +0.1
   shift  SS      setup   +657.9  +653.0  -4.9
   shift  FF      hold    +10.0   +10.1   +0.1
   =====  ======  ======  ======  ======  ======

These are the flow's own extraction and timer. Sign-off extracts the layout itself and gave +30.2 ps of
setup at SS for the frozen design, so the cost of the late rules is to be read as a difference. The
twenty worst setup endpoints of the functional mode lose 3.0 to 8.5 ps, the most on a lane's error path
and on the sequencer's product (8.5 and 8.3 ps). The twenty worst hold endpoints at FF move by 0.3 ps at
most, and no slew or capacitance limit fails on the late rules.
