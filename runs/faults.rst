Design review faults in the RTL (F1)
====================================

Run F1 put sign-off's ``faults`` check on the design review's fixes. Each of the ten patches in ``tests/cases/faults`` undoes one fix in a copy of the frozen RTL (commit 7a42aaf), and the check requires the bench, which passes on the RTL as it is, to fail on each copy. F1 ran on 2026-12-23 as ``signoff run signoff/hornero_rans.toml --only bench,faults -j 4 -v`` (signoff 1.6d) from the commit that added the patches. ``make function`` now runs the same check in CI.

The tool's lines, each cut after the bench's failure message:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 18 s
   PASS  faults       10 of 10 items passed, 112 s
           pass review_r1_shared_config: caught by bench:run/test=workload: BENCH FAIL m_out beat 0 (block 0 beat 0): tdata df700fb014080fb5, expected 1d918051e16a8f88
           pass review_r3_four_beat_window: caught by bench:run/test=workload: BENCH FAIL encode cycles 29783, model 21386 (over 5%)
           pass review_r2_no_table_ready: caught by bench:run/test=workload: BENCH FAIL cycle 6: s_enc_tready for block 0 before its table
           pass review_r4_stall_holds_fifo: caught by bench:run/test=workload: BENCH FAIL watchdog at cycle 40965: 20000 idle cycles, hist 16386/16386, enc 8192/16384, out 2068/3388
           pass review_r5_gate_shut_in_reset: caught by bench:run/test=workload: BENCH FAIL m_out beat 0 (block 0 beat 0): tdata d89d3e92937781c1, expected 1d918051e16a8f88
           pass review_r7_ready_in_reset: caught by bench:run/test=reset_hist: BENCH FAIL cycle 721: internal reset but s_hist_tready 1 s_enc_tready 0 m_out_tvalid 0
           pass review_r8_eight_entry_buffers: caught by bench:run/test=workload: BENCH FAIL hist cycles 20024, model 18346 (2 blocks, allowed 8 under and 1 over a block)
           pass review_r7_valid_in_reset: caught by bench:run/test=reset_output: BENCH FAIL cycle 3920: internal reset but s_hist_tready 0 s_enc_tready 0 m_out_tvalid 1
           pass review_r12_early_release: caught by bench:run/test=workload: BENCH FAIL cycle 10056: s_hist_tready up 217 cycles after block 0's TLAST, inside the 1024-cycle readout
           pass review_r13_open_after_tlast: caught by bench:run/test=workload: BENCH FAIL cycle 20941: s_enc_tready for block 1 before its table
   SIGNOFF PARTIAL hornero_rans (not signed off): 2 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, record

Five kinds of check caught them. The bench compares cycles with the model, and it caught the window of four beats (R3) and the histogram that takes a beat only with at most four entries waiting (R8). Its watchdog caught the stall that holds the FIFO (R4). Its reset checks caught the TREADYs and ``m_out_tvalid`` that were not cut in reset (R7). Its port checks caught R2, R12 and R13. The packet comparison caught the shared configuration (R1) and the clock gates that stay shut in reset (R5), both on the first output beat. The check names only the first run that failed, so it does not show which other runs would also have caught each fault.

R6, R9, R10, R11 and R14 have no planted fault. Their covering runs are sign-off timing in both modes, power and IR drop, and the plan itself (see the design review).
