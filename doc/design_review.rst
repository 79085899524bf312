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
   R3    serious   Every block reads the window, and with a field moving one grid row  Each window word is read once per block row into a register copy,   bench workload (18 grid rows of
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
                   mf_ready at any time. The estimator, which is not in reset, can     clear first and the logic one cycle later, and every output
                   capture it inconsistently or go metastable.                         changes only on an edge of its clock.
   S3    serious   After rst_n alone in mid-field the position counters restart at     After a core reset the streams stay closed until software writes    bench core_reset
                   (0, 0) while the estimator and DMA continue mid-field, so every     START, and the interface specification requires the neighbors to
                   later field is labeled with shifted coordinates.                    be restarted at a field boundary first.
   S4    serious   With a range of 15 rows, a source row projected while row 20 is     The range is 14 grid rows with a lead of 15. The 32 projected rows  bench range
                   labeled can still land in row 21, which row 20 reads, so labels     take 240 words of each bank, and the two decided rows take the
                   depend on stalls. The window also needs 270 words in a bank.        remaining 16 (specification 5).
   S5    minor     Allocation refused with no valid candidate leaves the label         The block takes label 0, which is never live or allocated, with     bench objects and labels
                   undefined, and it reaches the output and the moments.               kind 5; it adds nothing to the moments and is counted.
   ====  ========  ==================================================================  ==================================================================  ================================

2 Projector rate with pass bit 0
================================

The change that gives each product of the projector its own multiplier, a queue of ten places and a
history read from the end of the model copy was worked through after RTL freeze, with the faults below.

.. table:: Review findings of the projector rate change

   ====  ========  ==================================================================  ==================================================================  ================================
   No.   Severity  Failing case                                                        Fix or reason for none                                              Covered by
   ====  ========  ==================================================================  ==================================================================  ================================
   P1    serious   The projection starts before the model copy ends. The copy reads    The sequencer raises hist_free with the last history word of the    bench workload, range and
                   history[dir] on each of its first 256 cycles, so the port has no    copy, and the projector reads the history from the next cycle,      window, and the sequencer
                   free cycle for the projector, and the copy does not start its       while the free list is built (specification 6.1). A start two       assertion that the history is
                   reads while the projector holds the port. In run workload, with     cycles earlier meets the last reads of the copy.                    read only while the projector is
                   the port handed to the projector when the pass starts, the                                                                              idle
                   projector completes source rows 0 to 16 of the first pass and
                   waits at row 17 for the candidates, which wait for proj_start
                   after the copy. Two motion words are taken, and then none for
                   200,000 cycles. Runs range and window stop in the same way.
   P2    serious   The early start opens block admission too. With proj_start itself   The history port and admission are given by separate signals. Rows  bench small, labels, range,
                   raised at the end of the copy, blocks enter during the free-list    are reported done, and blocks admitted, only after proj_start,      mosaic and core_reset, with the
                   scan of 262 cycles. In run small (5 x 3 blocks) the whole pass      which follows the free list.                                        assertions on the pass end and
                   ends 50 cycles into the scan, before the sequencer runs the pass.                                                                       on single access to a lane macro
                   In run labels the first block of the second field reads the model
                   macro of lane 0 in a cycle in which the scan reads it, 66 cycles
                   into the scan.
   P3    minor     The specification gives one cycle a labeled cell with pass bit 0    No hardware change. At four cycles a cell the two passes of an 8K   bench mosaic, and bench workload
                   (4.4 and 6.1). A projection that leaves the open window word costs  field take 4,147,200 blocks in about 4,186,500 cycles, which gives  for the figure
                   a read-modify-write of at least four cycles, and the two spare      990.6 and still meets 990. The specification is to give one cycle
                   places of the queue absorb only two of those cycles. In the         a cell only while the projections of consecutive cells stay in one
                   scattered field of run mosaic, 198 cells take 239 cycles, 41 of     window word.
                   them with the queue full, because 111 cells change the word. A map
                   whose labeled cells alternate between two destination rows needs
                   one store of four cycles for every cell, as before the change.
   ====  ========  ==================================================================  ==================================================================  ================================

P1 and P2 were shown in the testbench with the history port handed over as they state, and P3 with the
change as built, which passes every listed run and gives 992.6 in run ``workload``. The other cases worked
through showed no fault:

- No block reads the window while the lead is built, and later the candidates read each window word
  once per block row, so the projector keeps nearly every bank cycle. The store still serves one word
  at a time in queue order, and a row is reported done only when the queue, the open word and the store
  are empty. The 32-row ring and the 15-row lead therefore hold as before.
- Every model that the projector reads is the one that the copy loaded, because the histories are
  written only by the sweep and after a pass with pass bit 1, and both end before the pass starts.
- The queue counts are four bits wide and the pointers wrap after the tenth place. In run ``window`` at
  most eight cells were in flight or queued with pass bit 0, and with two places fewer run ``workload``
  loses 32 cycles more.
- Runs ``small``, ``stalls`` and ``objects``, whose fields have 1, 8 and 12 grid rows, cover the last rows
  and fields shorter than the lead.
- A core reset during the free-list scan, with seven cells in flight and three queued (case mosaic) or
  with one in flight (cases objects and workload), followed by case small, passed in simulation. The
  listed run ``core_reset`` resets while the projector is idle.
- The figures of sections 6.1, 6.2 and 6.4 of the specification follow from their terms (992.6, 996.1,
  loads of 91.0% and 94.1%, and 541,233 spare cycles).
- Every new stage is a 16 x 7 or 16 x 5 bit partial product or one sum of at most 28 bits, no deeper
  than a stage of the shared multiplier. Placed timing was not rerun for this review.
- Synthesis gives 94,620 cells with 12,639 um2 of standard cells, which fill 62.7% of the frozen core
  together with the macros, inside the 61% to 63% of the floorplan check. The narrowest lane column
  keeps 8.1 um of logic beyond its halos. The SLVT share was not measured.
- The synthesized netlist holds 56,781 cells of drive xp33 or xp5, against 55,490 before the change,
  and no kind that the resize and remap tables of the ECO lack. The starting figures of the ECO
  (Dogwhelk-SGT late kit release ECO, section 6) were measured on the layout before this change and must
  be measured again on the rebuilt layout.
