.. ---------------------------------------------------------------
.. design_review.rst  faults found in the plan and their fixes
.. ---------------------------------------------------------------

==============================
Dogwhelk-SGT design review
==============================

1 Findings
==========

The plan was worked through with concrete cases before any RTL was written, and again when the
specification was settled. Each fault that could be shown with a failing case is listed below with
the fix that the specification carries and the run that covers it. The runs are those of the
testbench (Dogwhelk-SGT test plan) and of the layout flow.

.. table:: Review findings

   ====  ========  ==================================================================  ==================================================================  ================================
   No.   Severity  Failing case                                                        Fix or reason for none                                              Covered by
   ====  ========  ==================================================================  ==================================================================  ================================
   R1    serious   Columns 10, 11 and 12 admitted at cycles 0, 1 and 3. Column 10      A block of column c is admitted only on a cycle of parity c mod 2,  bench stalls (random gaps); RTL
                   writes pair 0 on the same edge at which column 12 gives pair 0      so decisions for one pair are an even number of cycles apart and    assertion on each moment macro
                   its read address, and the single-port macro gets two accesses.      one forwarded update covers the hazard (specification 4.15).
   R2    serious   A new object 16 blocks wide: each block after the allocating one    A rejected block continues the left block's new label when its      bench objects
                   still holds the old candidates, pays the change penalty, rejects    vector lies within NEW_DISTANCE of the allocating vector; the
                   and allocates, so one object takes all eight entries.               distance is formed a stage early (specification 4.9).
   R3    serious   Every block reads the window, and with a field moving one grid row  Each window word is read once per block row into a register copy,  bench workload (18 grid rows of
                   per frame the projector's writes always meet the read bank. The     decided labels are written once per word, and the projector takes   uniform vertical motion)
                   projector falls behind and throughput drops to 889 per 1000.        the remaining bank cycles with merged read-modify-writes.
   R4    serious   rst_n falls 0.3 ns after an edge. mf_ready is still 1 at the next   The ready registers are cleared one cycle before the logic behind   bench core_reset and apb_reset
                   edge while the input register resets there, so a block is taken     them, by a synchronizer output one stage earlier; no output is
                   and lost.                                                           combined with the reset pin (see S2).
   R5    serious   No macro is written after reset before the lanes read it, so        The sequencer sweeps all 18 macros after every core reset; unused   gate-level runs of the sign-off
                   unused candidates score random models and gate-level runs from      candidate lanes are invalid and cannot win.                         from random starts; bench
                   random starts disagree.                                                                                                                 core_reset
   R6    serious   The locked planned size of 156,000 cells permits 234,000            No change to the limit. The plan's estimate of 78,000 holds the     cell count by unit in the first
                   synthesized cells, beyond what one level fits on the machine.       machine's bound; the first synthesis records the count by unit.     synthesis run record
   R7    minor     With a 15-row lead the projector writes source row c + 17 into      The vertical range is 14 grid rows (see S4) with a lead of 15, so   bench range
                   rows up to c + 33 while row c is read: 34 live rows in a ring of    32 rows are live, and a projection beyond the range is dropped and
                   32.                                                                 counted.
   R8    minor     Near the end of a field the projector cannot stay 16 rows ahead,    The lead rule reads "15 rows ahead, or the last row projected".     bench small and objects (fields
                   so the pass never ends, and a field shorter than the lead never                                                                         shorter than the lead)
                   starts.
   R9    minor     Disallowing one-site gaps does not remove FILLERxp5, because every  Odd gaps take TAPCELL_WITH_FILLER (three sites) beside FILLER and   DRC of the frozen design; the
                   other filler is an even number of sites.                            decap cells.                                                        banned-cell check of the ECO
   R10   minor     lf_ready registered behind its pin: the sender sees ready a cycle   lf_ready and lmo_ready drive the output register's load enable and  bench stalls (single-cycle
                   late and presents the same word again, which is taken twice.        the queue pointer directly (558 ps and 438 ps of budget).           ready toggles)
   R11   minor     A flat level of about 80,000 cells may not reach detailed routing   No change. The router's figure is about three minutes for 80,000    CI run time in the run records
                   within CI's aim of 30 minutes.                                      cells.
   S1    serious   A segment split after pass 1 gets a new label that neither the      Pass 2 projects the map of pass 1 with zero displacement, so every  bench splitmerge; every case's
                   window nor the decided row holds, so pass 2 never scores it, and a  label of pass 1 is a candidate in pass 2, and a split table offers  second passes
                   label allocated in pass 1 is lost the same way.                     the child wherever its parent is a candidate (specification 4.6).
   S2    serious   The AND of a ready output with the asynchronous reset changes       The reset is synchronized in both directions, the ready registers   bench core_reset and apb_reset
                   mf_ready at any time. The estimator, which is not in reset, can     clear first and the logic one cycle later, and every output changes
                   capture it inconsistently or go metastable.                         only on an edge of its clock.
   S3    serious   After rst_n alone in mid-field the position counters restart at     After a core reset the streams stay closed until software writes   bench core_reset
                   (0, 0) while the estimator and DMA continue mid-field, so every     START, and the interface specification requires the neighbors to
                   later field is labeled with shifted coordinates.                    be restarted at a field boundary first.
   S4    serious   With a range of 15 rows, a source row projected while row 20 is     The range is 14 grid rows with a lead of 15. The 32 projected rows  bench range
                   labeled can still land in row 21, which row 20 reads, so labels     take 240 words of each bank, and the two decided rows take the
                   depend on stalls. The window also needs 270 words in a bank.        remaining 16 (specification 5).
   S5    minor     Allocation refused with no valid candidate leaves the label         The block takes label 0, which is never live or allocated, with    bench objects and labels
                   undefined, and it reaches the output and the moments.               kind 5; it adds nothing to the moments and is counted.
   ====  ========  ==================================================================  ==================================================================  ================================
