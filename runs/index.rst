.. ---------------------------------------------------------------
.. index.rst  table of the layout and sign-off runs
.. ---------------------------------------------------------------

=====================
Dogwhelk-SGT runs
=====================

1 Runs
======

Each run that decided something has a record in this folder. The table below gives the stage that
each run reached and its main figures, at the slow corner in the functional mode unless a column
says otherwise. Slack at placement is taken with ideal clocks and estimated wires; after the clock
tree it is taken with the tree, and after routing on extracted wires. Hold is at the fast corner from
the clock tree on.

.. table:: Runs

   ===================  ============  ==========  =============  ==========  ==========  =========  ==========  ========
   Record               Stage         Setup WNS   Setup TNS      Hold WNS    GR          Router     Design      Commit
                                      (ps)        (ps)           (ps)        overflow    DRC        area (um2)
   ===================  ============  ==========  =============  ==========  ==========  =========  ==========  ========
   flow-place-1         placement     -210.8      -32,366        +40.4       not run     not run    44,840      f47a21f
   flow-place-2         placement     -18.2       -88.9          +40.3       not run     not run    45,099      f47a21f
   timing-a             placement     +16.5       0              +40.8       not run     not run    not given   e03767a
   timing-b             placement     +8.6        0              not given   not run     not run    not given   5d19e46
   route-1              detailed      +26.9       0              +10.0       0           6          46,193      5d19e46
                        route
   signoff-1            sign-off      +30.6       0              +9.6        0           0          46,030      5d19e46
   route-2              detailed      +25.9       0              +10.2       0           0          46,013      8e3292f
                        route
   signoff-2            sign-off      +31.9       not read       +10.1       0           not read   not read    8e3292f
   route-3              detailed      +33.0       0              +10.0       0           0          46,007      9bac3c0
                        route
   signoff-3            sign-off      +33.1       0              +8.8        0           0          45,718      9bac3c0
   route-4              detailed      +32.9       0              +10.0       0           0          46,007      6f0eb38
                        route
   signoff-4            sign-off      +30.2       0              +9.5        0           0          45,718      6f0eb38
   eco-start            late RC       +28.0       0              +10.1       not run     not run    not given   2870e8b
   route-5              detailed      +21.1       0              +10.2       0           0          not given   b1a9f7e
                        route
   signoff-5            sign-off      not read    not read       not read    0           not read   not read    b1a9f7e
   route-6              detailed      +35.6       0              +9.5        0           0          46,437      9361237
                        route
   signoff-6            sign-off      +43.4       0              +9.2        0           0          46,149      9361237
   eco-1, ECO           sign-off      -109.4      -4,287         +10.8       not read    0          49,209      a9fe803
   sign-off run 1
   eco-1, ECO           sign-off      -92.2       -3,505         +9.3        not read    0          49,203      bf70252
   sign-off run 2
   release-1, frozen    sign-off      +43.4       0              +9.2        0           0          46,149      410fa3d
   release-1, ECO       sign-off      -92.2       -3,505         +9.3        not read    0          49,203      410fa3d
   eco-2, ECO           sign-off      +17.6       0              +10.8       not read    0          49,155      822651e
   sign-off run 3
   eco-2, ECO           sign-off      +15.7       0              +10.8       not read    0          49,155      10e8155
   sign-off run 4
   release-2, frozen    sign-off      +43.4       0              +9.2        0           0          46,149      a3a2cc2
   release-2, ECO       sign-off      +15.7       0              +10.8       not read    0          49,155      a3a2cc2
   route-7              detailed      +9.3        0              +2.4        0           0          46,437      2af365e
                        route
   signoff-7            sign-off      +12.4       0              +2.9        0           0          46,149      2af365e
   eco-3, ECO           sign-off      +12.9       0              +0.6        not read    0          49,197      036ad3b
   sign-off run 5
   release-3, frozen    sign-off      +12.4       0              +2.9        0           0          46,149      deddcbd
   release-3, ECO       sign-off      +12.9       0              +0.6        not read    0          49,197      deddcbd
   route-8, run 8       detailed      -10.5       not read       +9.4        not read    0          not kept    trial
                        route
   route-8, run 9       detailed      +21.2       0              -13.3       not read    0          47,231      trial
                        route
   route-8, run 10      detailed      +0.2        0              +12.5       not read    0          47,195      trial
                        route
   route-8, run 11      detailed      +23.6       0              +12.5       not read    0          47,196      8922a62
                        route
   signoff-8            sign-off      +17.0       0              +4.7        not read    0          46,907      8922a62
   eco-4, ECO           sign-off      +14.1       0              +2.1        not read    0          49,757      8922a62
   sign-off run 6
   ===================  ============  ==========  =============  ==========  ==========  =========  ==========  ========

The sign-off row gives the sign-off command's own figures: setup at SS and hold at FF in the
functional mode, with parasitics extracted from the final layout and its 5% derates. Its router DRC
column is the command's routing check, which found no marker where the router's own last round
reported six. The design area of that row is the cell and macro area.

The file ``signoff.csv`` is generated: ``signoff run signoff/sgt.toml --record`` writes it, and it holds
the figures of sign-off run 8 and, from ``signoff/sgt_eco.toml``, those of ECO sign-off run 6.

Sign-off run 2 failed its slew check, and its report folder was lost with the machine that held it, so
its row gives only what the run recorded. Sign-off runs 3 and 4 gave SIGNOFF PASS, and run 4 is the
sign-off of the design at freeze. Sign-off run 5 was stopped after its port skew check failed on the
projector change, and sign-off run 6 gave SIGNOFF PASS on the layout of route run 6, which makes it the
sign-off of the frozen design as it now stands. Their design area is the cell and macro area that the command measures.

The two ``eco-1`` rows are the whole sign-off runs of the late-kit ECO on the layout of route run 6, on the
late extraction rules, and ``eco-1`` also gives the repair attempts that led to them.

The ``eco-2`` rows are the whole sign-off runs of the second ECO on the same frozen layout. Run 3 failed
only the slew limit at one SRAM clock tap's input, and run 4 gave SIGNOFF PASS, which makes it the
sign-off of the ECO. ``eco-2`` also gives the path causes of the miss of ECO sign-off run 2 and nine
attempts with the flow's own figures. The file ``signoff.csv`` now holds the figures of ECO sign-off run 4
under the name ``sgt_eco``.

Route run 7 takes the SRAM clock taps again on the routed wires, which brought all 18 leads into the
window, and sign-off run 7 gave SIGNOFF PASS on its layout. It is the sign-off of the frozen design from
commit ``2af365e`` on, with less setup and hold slack than sign-off run 6 (``route-7``, ``signoff-7``).
The ``eco-3`` row is the whole sign-off run of the ECO on that layout, which gave SIGNOFF PASS with all 18
leads in the window. ``eco-3`` also gives four trials of holding every unbanned cell in place, the last on
both frozen layouts.

The two ``release-1`` rows are the sign-off runs of ``make signoff`` from a clean checkout of commit
``410fa3d`` (``release-1``). They rebuilt both layouts and gave the figures of sign-off run 6 and ECO
sign-off run 2. The two rows of ``release-2`` are those of release 1.1 at commit ``a3a2cc2``, which gave
SIGNOFF PASS on both with the figures of sign-off run 6 and ECO sign-off run 4. The two rows of ``release-3`` are those of
release 1.2 at commit ``deddcbd``, which gave SIGNOFF PASS on both with the figures of sign-off run 7 and
ECO sign-off run 5. ``release-3`` also gives the runs of ``signoff run --release`` on both configurations
and DRC on further draws of windows.

Route runs 8 to 11 lay out the exact refit and the START acknowledge (``route-8``). Runs 8 to 10 were
trials from an uncommitted working tree, whose design area is the flow's; run 11, with setup and hold
repaired after the last tap change, is the layout of sign-off run 8, which gave SIGNOFF PASS
(``signoff-8``). The ``eco-4`` row is the whole sign-off run of the ECO on that layout.

Route-2 also compares seven searches for the SRAM clock taps, each taken to detailed routing.
Records without a layout stage: model-1 (the hand-off views and the check of the timing models), grid-1 (static drop of grid and feed variants on the placed design),
flow-synth-cells (cells by unit at the first synthesis),
mutants-1 (mutant runs and the cases that answered the survivors), mutants-2 (the tests for the
five survivors of mutant run 1 and why bound checks could not stay), equivalence-1 (the equivalence
proof of the final netlist against the RTL), scan-1 and scan-2 (the scan flush) and ci-1 (the runs of the
landing checks from a clean checkout, with their times).
