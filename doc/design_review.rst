Design review
=============

The implementation plan was checked against the block specification before design work began, by working concrete cases through it and recomputing its budgets. Only faults that a case could show are listed. Each row below gives the failing case, its severity, the fix now in the plan (or the reason for none) and the test or run that covers it. Bench runs are named as in ``design.json``.

Rows R12 to R14 come from a second reading of the plan, made once the RTL existed, and the RTL was not changed for them. R12 and R13 were checked on the RTL as it stands, and each check was also seen to fail on a copy of the RTL with the fault put in. R14 is a rule of the plan.

Sign-off's ``faults`` check undoes one fix at a time in a copy of the RTL and requires the bench to fail. Its ten faults cover R1 (the table configuration follows the histogram side's in every cycle), R2 (``s_enc_tready`` opens without the table-ready flag), R3 (the window takes four beats), R4 (the packer's stall holds the FIFO's read side), R5 (clock gates stay shut during reset), R7 (two faults: the input TREADYs, and ``m_out_tvalid``, not cut in reset), R8 (a beat is taken only while every bank has at most four entries waiting), R12 (release after row 5) and R13 (no TLAST term in the closed flag). The patches are in ``tests/cases/faults``, and ``make function`` runs the check in CI. In run F1 (runs/faults.rst) the bench failed on all ten. R6, R9, R10, R11 and R14 concern constraints, power, timing and the plan, and have runs rather than faults. The release run R12 (runs/release.rst) repeats every figure of run R11 that the rows below quote, to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 27 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - Block B's configuration beat arrives during block A's encode pass. With one configuration register, A's base and length change mid-pass, A's bytes map to symbols its histogram never counted, and the packet cannot be decoded. A third block could also replace B's order mode before B's build reads it.
     - Configuration is kept per block. The builder copies base, length and order into the table configuration register when the block's build starts, and ``s_hist_tready`` stays low from the histogram TLAST until the builder has taken that copy and read out the histogram.
     - Bench run ``test=overlap`` (four blocks, different bases and order modes, inputs always valid), and ``test=workload``. Both compare every output beat with the model.
   * - R2
     - High
     - With inputs always valid, block B's first encode beat follows A's TLAST and is looked up in A's table. After power-up the banks are unwritten, and gate-level runs from random starts give an unknown ``m_out_tvalid``.
     - A table-ready flag, cleared by reset, set at the end of a build and cleared when the block's last drain beat enters the window. ``s_enc_tready`` and the window intake require it.
     - ``test=overlap``, and the four ``test=reset_*`` runs, which offer an encode beat in the first cycle after reset. The four-state reset run and gate-level simulation (sign-off) cover the unwritten banks.
   * - R3
     - High
     - A four-beat lookup window covers only the read latency (written, issued, registered, steered, taken). Cycle models gave 2.56 to 2.72 symbols a cycle on the order-1 blocks and 2.3 to 2.47 sustained, below 2.5.
     - An eight-beat window with a 32-entry result buffer. The models then gave 3.3 to 3.7 on the encode pass and about 3.0 sustained.
     - The model's prediction in the plan (section Workload), ``FIGURE symbols_per_cycle`` of ``test=workload`` against the sign-off goal of 2.5, and the bench's comparison of measured and predicted cycles.
   * - R4
     - High
     - The packer's copy of the stall disabled its own clock gates, which cover the FIFO and output register. When ``m_out_tready`` returned, the FIFO could not pop, the stall never cleared, and the slice hung under backpressure.
     - The packer's copy holds only its input stage. The FIFO's read side and the output register run on ``m_out_tready`` alone.
     - ``test=backpressure`` with escape-heavy data and random ``m_out_tready``, and the bench watchdog in every run.
   * - R5
     - High
     - A clock gate whose enable is low during reset (FIFO pointers gated by push and pop with ``m_out_tready`` low) never sees the synchronous reset. Stale words leave after reset, and gate-level runs from random starts see unequal pointers and a spurious ``m_out_tvalid``.
     - ``clock_gate`` opens while the registered reset is asserted.
     - ``test=reset_output`` (``m_out_tready`` held low through reset, no stale word afterwards), and gate-level simulation from random starts (sign-off).
   * - R6
     - High
     - ``scan_en`` held by case analysis in both modes leaves every clock gate's test enable at 1 in ``shift``. The flow's timer then passes no edge through the gates and repairs no hold on about 11,000 chain links, which sign-off does time (one link was -10 ps at FF with 40 ps of skew). Sign-off also rejects an inserted enable that keeps one value in every mode.
     - ``func`` holds ``scan_en`` at 0. The ``shift`` SDC and the flow's SDC leave it free, with the shift port budget.
     - Sign-off timing in ``shift`` at FF, and the scan shift simulation through every chain on the final netlist. Run R11 (runs/closure.rst): hold in ``shift`` is met at every corner, +8.0 ps at FF, the worst path being a crossbar register into another, the same as in ``func``; setup in ``shift`` +5.67 ns at SS. A sequence shifted through all 16 chains of R11's final netlist came out intact. In R8 the worst hold, +2.3 ps at FF, was a builder register into a table bank's data pins; R10 gave the SRAM inputs more hold margin in the repair on global routes. Run R3 had missed hold by 4.95 ps on two scan input paths at FF, and R1 on 64 endpoints, most of them links; both were mended by the port hold margin and the scan reordering by clock leaf. Closed.
   * - R7
     - Medium
     - ``rst_n`` is registered, so in the first cycle of internal reset each TREADY and ``m_out_tvalid`` register still holds 1. A beat handshakes into a skid buffer that is being reset and is lost, and a word of the aborted block leaves.
     - Each TREADY and ``m_out_tvalid`` is its register ANDed with the inverted internal reset. The interface document states that a transfer on the edge where ``rst_n`` is first sampled low completes and is then discarded.
     - The four ``test=reset_*`` runs check the three signals in every cycle of internal reset.
   * - R8
     - Medium
     - Eight-word histogram buffers give about 2.4 symbols a cycle on the dictionary column (four updates of a beat in four words of one bank), so the next block's histogram pass outlasts this block's encode pass.
     - Sixteen-word coalescing buffers per bank, about 3.0 in the model. The histogram figure is held to at least 3.0 on the workload.
     - ``FIGURE hist_symbols_per_cycle`` of ``test=workload``, compared with the model's prediction.
   * - R9
     - High
     - The SRAM views charge 1.345 pJ on each clock edge. A register file clocked on both ports every cycle draws about 5.7 mW and a table bank about 2.9 mW, against the budgets of 2 and 3 mW that the specification gives under its IR-drop target. The plan read the budgets as a limit on each SRAM's power at the workload and checked them with an own script. That check could never pass at full rate, since the register file view alone gives 5.7 mW, and it failed at the workload on three register files (2.35, 2.76 and 2.83 mW in R11).
     - The wrappers gate each SRAM port's clock by its enable. The budgets are the power that the grid must carry for each macro: sign-off judges the static drop a second time with 3 mW added to each table bank and 2 mW to each register file (``make ir-budget``, in ``make signoff``), on top of their power at the workload. The own SRAM power check is withdrawn. The plan's claim that the grid is sized for 5.9 mW per register file is withdrawn too, because the full-rate run misses 2%. The integration notes state the view's 5.7 mW at full rate for the chip's power plan.
     - Sign-off power and IR drop at the workload's activity, and the budgeted IR run. Release run R12 (runs/release.rst), as B1 and B2 on R11's build (runs/ir_budget.rst): 1.165% at the workload, 1.943% with the budgets, both within 2%, and 3.52% with the views' full-rate power (information). Run A1 (runs/sram_access.rst) counts the clock pulses at the workload: 2.69 pJ a pulse in every macro, 0.60 to 0.94 pulses a cycle on the register files.
   * - R10
     - Medium
     - The stage budget of 820 ps ignored skew and clock OCV. Between regions, 80 ps of skew and 25 ps of clock OCV leave about 685 ps of library delay. The stall decision, if made from same-cycle arbitration, is the most exposed path.
     - Stages are planned to 685 ps between regions and 785 ps within one. The stall is decided from flags registered in earlier cycles.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty, within 5% of the period (runs/), then sign-off slack after the clock tree. Run R11 (runs/closure.rst): setup passes at every corner in sign-off, worst +8.3 ps at SS on a path between regions, from the table builder's ``table_order`` register into the crossbar's ``request_time``. In R8 the worst, +4.5 ps at SS, also ran between regions, from the front end's ``hist_update_context`` register (clocked 321 ps after the clock port, behind its gate) to a histogram ``increment`` register (263 ps, behind a cloned gate), so 58 ps of skew stands against that path. In R6 the worst path also ran between regions (builder to crossbar, +8.1 ps). The stall flag's own slack was not read.
   * - R11
     - Medium
     - The whole 2% IR-drop limit was given to this level, while the chip's grid also drops between its bumps and the block's pins.
     - Not adopted. The specification gives 2% per rail as this hard macro's own target, and the macro is the only level. The drop above the block pins belongs to the chip integrator, and the integration notes say so.
     - Sign-off IR drop from the block's M9 pins.
   * - R12
     - High
     - Block B's histogram beats reach the banks before the builder has read and cleared every row of block A (32 rows of eight words, one word every fourth cycle, so at least 1,024 cycles). B's counts then land in A's unread rows, and the clear on read takes them away from B. Counts in row 31, the last row read, are the most exposed.
     - None needed. ``s_hist`` stays closed from the data TLAST until ``hist_block_taken``, which the builder raises after the read of row 31.
     - A port check in every run: ``s_hist_tready`` must stay low for 1,024 cycles after each accepted data TLAST. The new case ``handover`` (1 KiB with order 1 forced, then 16 escaped bytes whose counts after the first are all in row 31, then 1 KiB genomic, back to back) runs after ``overlap`` in ``test=overlap +then=handover``. All twelve runs pass. A copy of the bench that prints the closed time saw at least 1,061 cycles (in ``lengths``) over the cases ``handover``, ``overlap``, ``workload``, ``backpressure`` and ``lengths``. With ``hist_block_taken`` moved to row 5 in a copy of the RTL, ``handover`` failed with ``s_hist_tready up 212 cycles after block 0's TLAST, inside the 1024-cycle readout``. With that check removed as well, it failed on the packet (``m_out beat 0 (block 0 beat 0): tdata 33767d4521373fd8, expected 33761e4a21373fd8``). The port check has 37 cycles of slack. A release at row 29 failed it in every run, but releases at row 30 and at cycles 0 and 16 of row 31 pass it and are caught only by the packet comparison. ``handover``, ``overlap`` and ``lengths`` caught all three, ``workload`` missed the one at cycle 16, and the single-block cases ``order0``, ``order1``, ``escapes`` and ``saturate`` missed all three.
   * - R13
     - High
     - One table-ready flag cannot both close ``s_enc_tready`` when TLAST is taken and keep the window intake open for the beats still in the skid buffer and the hold register. With encode beats back to back, block B's first beat could be taken and mapped with block A's base.
     - None needed. The front end has its own closed flag, set by the TLAST transfer and cleared only after ``table_ready`` has fallen and risen. The hold and window registers do not wait on the flag, and they drain under A's configuration, which the next build replaces only after A's trailer (``header_done``).
     - The R2 check already has the required form. ``s_enc_tready`` may be 1 only while more histogram blocks than encode TLASTs have been seen and every earlier trailer has left, so it must be low from the cycle after an encode TLAST until that block's trailer. Every run except ``test=backpressure`` offers each encode beat from the cycle after the previous transfer, with no gap. All twelve runs pass. With the TLAST term taken out of the closed flag in a copy of the RTL, ``handover`` failed with ``s_enc_tready for block 1 before its table (hist blocks 2, trailers 0)``, and ``overlap``, ``workload``, ``lengths`` and ``backpressure`` failed the same way. The bench cannot see ``table_ready``, so the check allows the port from A's trailer, about 1,100 cycles before B's table exists. A port that opened in that gap could be found only by the packet comparison, and no such copy was tried.
   * - R14
     - Low
     - Nothing fixed the lane count. A rule that takes the size nearest the 50,000-cell estimate would choose two lanes, which peak at two symbols a cycle and cannot reach the goal of 2.5.
     - The plan states that ``LANES`` is fixed at 4 for this implementation and that no cell-count rule chooses it. No such rule was found in the documents.
     - No test. The bench's workload figure (``symbols_per_cycle`` 3.067 in ``test=workload``) is measured with ``LANES = 4``, and no other lane count is run.

Also worked through and found sound: reciprocal exactness at every frequency from 1 to 4,096 (with a 33-bit add before the shift), the 61-bit table entry, ``q`` below ``2^20`` after renormalization, the raw escape step, saturation on a 64 KiB run of one byte, the 64-cycle clear, a build within 1,400 cycles, order-0 blocks free of bank conflicts, the 167 x 128 um core holding the macros with a 44 um middle band, pin counts on both edges, port budgets, SRAM read paths and hold buffering at FF.
