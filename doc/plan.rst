HORNERO-RANS implementation plan
================================

HORNERO-RANS is one encoder slice of a columnar-storage and genomics compression accelerator, built as a flat ASAP7 hard macro (level ``hornero_rans``) that runs at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. The DMA hands it a block of up to 64 KiB twice. The histogram pass streams the block forward and counts order-1 statistics. The table builder normalizes the counts into a rANS table. The encode pass streams the block again in reverse and codes it with 32 interleaved rANS states spread over four lanes. The ports, the stream formats and the coding rules are in the interface document. This plan covers how the block is built and how it meets its targets.

Units
-----

================================  ========================================================================  =========  ==============
Unit (module)                     Job                                                                       First cut  Planned cells
================================  ========================================================================  =========  ==============
``stream_front_end``              Skid buffers, configuration, byte to symbol, contexts, lookahead          3,000      1,525
``histogram_unit``                Coalescing update buffers, read-modify-write, clear, builder readout      5,000      15,675
``table_builder``                 Normalization, order-0 row, cost, reciprocals, table writes               10,000     14,777
``lookup_crossbar``               Eight-beat window, bank arbitration, broadcast, result buffer, stall      8,000      19,374
``encode_lane`` (x ``LANES``)     Eight states in a circular pipeline, renormalization, multiplies          5,500      about 8,600
``output_packer``                 Word ordering, output FIFO, final states, header                          4,000      6,834
wrappers                          ``sram_table_bank``, ``sram_hist_bank``, ``clock_gate``, reset            500        about 170
Total                                                                                                       53,000     93,218
================================  ========================================================================  =========  ==============

The planned size is the first synthesis of the frozen RTL (run S1, record First synthesis and the lane count): 93,218 cells with 14,664 flops and 188 clock gates, buffers and inverters included. The first cut of 53,000 followed the specification's estimate of about 50,000 cells, which is an estimate and no target. Four things make the difference, and none of them is padding:

- Synthesis maps without ABC (``-noabc``), as timing at 941 ps needs at this size. Arithmetic then becomes two-input gates and majority cells, and each lane's 32 x 32 multiply-high is most of its 8,600 cells.
- Every flop is a ``DFFHQNx1``, since the platform's ``DFFHQx4`` has no scan twin. Its only output is QN, and about 10,000 inverters restore the polarity.
- The crossbar's result buffer is 32 entries of 61 bits with a four-way write steer (about 2,000 flops and as many muxes), and its intake compares each new key with the 32 stored keys.
- The histogram unit's 64 buffer entries are 2,176 flops before any logic.

The locked ``cells`` figure of 100,000 is the ceiling on the planned size that sign-off's size check reads. Placement, the clock tree and repair add the rest, up to 103,309 placed cells in runs R11 and R12.

``LANES`` is fixed at 4 in this implementation. The cell count does not choose it, and no rule picks the lane count that comes nearest the 50,000 cells of the estimate. Two lanes come nearer that size but peak at two symbols a cycle, below the sign-off goal of 2.5 (see the record First synthesis and the lane count, section Decision). Every bench figure, the workload's ``symbols_per_cycle`` included, is measured with four lanes.

The four table banks (``fakeram_256x64``) sit at the top level behind ``sram_table_bank``. The builder owns their ports during a build, the crossbar during the encode pass and the packer during the header readout. These phases never overlap, because a build starts only after the previous block's header has been read. The four histogram banks (``fakeregfile_64x64``) sit inside the histogram unit behind ``sram_hist_bank``.

Front end
~~~~~~~~~

On the histogram side the front end parses the configuration beat, maps the four bytes of each data beat to symbols and contexts, and hands the beat to the histogram unit. Lane 0's context is the last symbol of the previous beat, or 0 for the first beat of a block. When the TLAST beat has been handed over, the front end raises ``hist_block_done`` with the block's configuration and closes ``s_hist`` until the builder answers with ``hist_block_taken``.

On the encode side each beat already holds one aligned word of the block, so byte ``j`` of the beat belongs to lane ``j`` and state ``4m + j``. Lane 0's context is the symbol in byte 3 of the next beat on the stream, so the front end holds each beat until the next one (or its own TLAST) arrives. A beat becomes one window beat with four requests. Bytes outside TKEEP become invalid requests, which the lanes treat as steps that leave the state unchanged. After the TLAST beat the front end writes eight drain beats, which carry no request and flush the lanes' final states. ``encode_intake_done`` pulses when the last drain beat enters the window. The front end closes ``s_enc`` itself once it has taken the TLAST beat, and opens it again only after ``table_ready`` has fallen and risen for the next block.

Histogram unit
~~~~~~~~~~~~~~

An update ``(ctx, s)`` goes to bank ``ctx[1:0]``, word ``{ctx[4:2], s[4:2]}``, count ``s[1:0]`` of that word. Each bank has an update buffer of 16 entries, kept in arrival order. An entry holds a word address and four 7-bit increments.

In every cycle:

1. Each bank issues its oldest entry, if it has one at the start of the cycle, and frees it. The word is read in this cycle, the saturating sums are formed in the next, and the word is written at the end of that next cycle. A read of a word that is being written in the same cycle is forwarded from the write.
2. A beat offered by the front end is accepted if ``update_ready`` is 1. ``update_ready`` is registered and is 1 when every bank has at least four free entries at the start of the cycle.
3. The four updates of an accepted beat are first merged among themselves, so updates to one bank and word add up. Each merged group then adds its counts to its bank's newest entry if that entry holds the same word and is not being issued, or else takes a new entry at the tail.

Only the newest entry of a bank can take more counts, so a bank compares and adds at one place. The first version of the unit merged into any waiting entry of the word. It gave 3.98 bytes a cycle on the workload in the model, against 3.57 with the rule above, but it took about 23,000 cells against the 5,000 planned, and its entry enables missed timing by about 290 ps in a trial timing run. Merging only within a beat would give 3.18. See runs/ for the record.

After reset the unit writes zeros to all 64 words of every bank in 64 cycles, and ``clear_done`` rises. For the builder it reads a word and writes zero to it (clear on read), with the data two cycles after the request. ``idle`` is 1 when no entry is waiting and no write is in flight.

Table builder
~~~~~~~~~~~~~

A build starts when a block is counted (``hist_block_done``), the histogram unit is idle, and the table banks are free (after reset, or after ``header_done``, which follows the previous block's trailer transfer). The builder copies the block's configuration into the table configuration register and answers ``hist_block_taken`` once it has read and cleared the whole histogram. That is after the read of row 31, at the end of build cycle 1,053 (31 slots of 33 cycles, and 30 more), so the next block cannot add to a row that has not been read (design review, R12).

It reads the 32 rows (eight words each), forms each row's total and its largest entry, normalizes the row as the interface document states, and writes the order-1 entries (frequency, cumulative, reciprocal, shift) at bank ``ctx[1:0]``, address ``{ctx[4:2], s}``, one entry a cycle. Along the way it adds the column sums and the order-1 cost. The order-0 row is then normalized from the column sums, and its cost is formed. If order 0 is used, the builder writes the order-0 row into all four banks at addresses 0 to 31. ``table_ready`` then rises. It falls at ``encode_intake_done``.

The build takes at most 1,400 cycles. Rows go through a double-buffered pipeline, so the write of one row overlaps the normalization of the next.

Lookup window and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds eight beats in arrival order. A request's key is its bank and address. For an order-1 block, that is bank ``ctx[1:0]`` and address ``{ctx[4:2], s}``. For an order-0 block, lane ``j`` reads bank ``j`` at address ``s``. The cycle-by-cycle rules are these, each cycle seeing the state at its start:

1. Take. If ``advance`` is set in this cycle (decided in the previous one), the oldest beat goes to the lanes and leaves the window at the end of the cycle.
2. Issue. Each bank reads the key of its oldest request that has not been issued (oldest beat first, then the lowest lane). Every request in the window with the same key that has not been issued is marked issued with it.
3. The read data is registered at the end of the next cycle (the bank read-data register), and written into the result buffer of every request marked with it at the end of the cycle after that.
4. Stall decision. The beat that will be oldest in the next cycle gets ``advance`` for the next cycle if each of its valid requests has its data in the result buffer or is being written there in this cycle, and the packer is ready. A drain beat and a beat of invalid requests need no data. Otherwise the whole lane array stalls in the next cycle.
5. Intake. The front end writes a beat at the end of the cycle if fewer than eight beats are in the window at its start.

A beat that meets no conflict therefore stays four cycles (written, issued, registered, steered, taken), and the window keeps four beats of lookahead for conflicts. The stall is decided one cycle ahead from registered flags, so it leaves a flop. That flop is replicated, one copy for each lane and one for the packer, each marked keep, so that each copy drives only its own region's clock-gate enables. The lane inputs for the next cycle are registered at the same time.

Encode lanes
~~~~~~~~~~~~

Lane ``j`` holds states ``j, j + 4, ..., j + 28`` in a circular pipeline of eight stages, which advances only on ``advance``. A step enters stage 0 with the state that comes around from stage 7, so each state's loop closes in exactly eight cycles of advance. Stage 0 renormalizes: for an escape, the raw step first (emit if ``x >= 2^24``, then ``x = {x[23:4], raw byte, x[3:0]}``), then the symbol step's compare against ``f * 2^20`` in 33 bits. The next stages form the multiply-high by the reciprocal (two stages at least), the 33-bit add and the shift, the 20 by 12-bit frequency multiply, and the final add of ``q * (4096 - f) + cum``. An invalid step leaves the state as it is.

The words of a step are registered at the end of its advance cycle and offered to the packer in the next cycle, raw word (``word[0]``) before symbol word (``word[1]``). On a drain beat the state that arrives at stage 0 is offered as a final state and replaced by ``2^16``. The eight drain beats therefore give states ``28 + j``, ``24 + j``, ..., ``j`` in turn, and leave every state ready for the next block.

Output packer
~~~~~~~~~~~~~

The packer takes each step's words in emission order: lane 3 first and lane 0 last (higher lanes hold higher byte numbers), and in each lane the raw word first. It packs them into 64-bit beats in an output FIFO. After the first drain beat it closes the last word beat with padding, then writes the 32 final states in order 31 to 0, and then reads the table banks for the frequency section (four banks at once, one beat a cycle) and appends the trailer. ``header_done`` pulses in the cycle after the trailer's transfer on ``m_out``, so a block's build starts in a cycle that can be seen at the ports. ``packer_ready`` is registered and is 1 only if the FIFO can take every word of the steps that may still be in flight. The FIFO's read side and the output register run on ``m_out_tready`` alone.

Clocks, reset and test
----------------------

The slice has one clock domain. ``clk`` runs at 941 ps in the functional mode (``func``), and scan shift (mode ``shift``, ``scan_en`` = 1) uses the same port at 10 ns. All three streams are synchronous to ``clk``, so no signal crosses between clocks inside the block.

Every register group with an enable is clocked through a ``clock_gate`` wrapper. The gate takes ``scan_en`` as its test enable, so all gates are open during shift. It also opens while the registered reset is asserted. Without that, a register whose enable stays low through reset (the FIFO pointers with ``m_out_tready`` low, for example) would miss the synchronous reset (design review, R5). The stall flop is replicated as described under Lookup window and crossbar, and each copy drives the gate enables of one lane or of the packer only.

The clock tree is built in three parts. Synthesis gives one gate to each enable, and the flow copies every gate with more than 16 registers, so that each copy sits among its own registers and drives them without a buffer. The tree builder then buffers only the root net, from a buffer beside the clock pin to the gate copies, the SRAM gates and the ungated registers. The ungated registers (483 of 14,664) sit behind their own small tree, and a chain of delay buffers ahead of it brings their median arrival to the gated registers'. Copying cuts a gate's registers into groups by count, so a group can hold a few registers far from the rest. A copy whose registers still see a slow edge once it is the strongest gate (ICGx8DC) is therefore cut in two at the widest gap between its registers, and the far part gets a copy of its own. An earlier tree also buffered each of the 988 gated nets and drew about half of the clock power at the workload (runs/power.rst).

``rst_n`` is registered once on entry. The registered reset clears control state only, and the data registers and the SRAM contents are left as they are. After reset the histogram unit runs its clear sweep (section Histogram unit), and ``s_hist_tready`` stays low until the sweep ends.

We use full scan. Every flop becomes an SDFH scan flop. That cell has only a QN output, so the data is inverted at each flop along a chain. The platform's scan replacement does not work on ASAP7, so a project script swaps the flops in the database and stitches them by location into the 16 chains of the port list, from ``scan_in`` on the west edge to ``scan_out`` on the east. The chains are balanced within one flop, so the 14,664 flops of the planned size give 916 or 917 a chain (run R12), and a full load of 917 flops takes about 9.2 us at 10 ns. The first cut's bound of 700 flops a chain came from the first cut's flop count, and the 16 chains of the port list stand.

The ``func`` SDC holds ``scan_en`` at 0 by case analysis. The ``shift`` SDC and the SDC that the flow uses for place and route leave it free. With ``scan_en`` held at 1, the timer passes no clock edge through the gates and repairs no hold on the chain links, which sign-off does time (design review, R6).

Timing budget
-------------

The period is 941 ps at SS, 0.63 V, 100 C. Setup uncertainty is 28 ps and hold uncertainty 10 ps. OCV is 5% on cells and nets. The SRAM views are typical only, so the SRAMs' arcs take a 10% derate, and their setup and hold checks are 10% longer than the views give (55 ps against the views' 50 ps at every input pin). The table starts from the period, takes off the fixed costs of a register-to-register path, and divides what is left by the 1.05 late derate to get the library delay that a stage may use.

=========================================  =================  ==================
Budget (ps)                                Within one region  Between regions
=========================================  =================  ==================
Clock period                               941                941
Setup uncertainty                          -28                -28
SDFH clock to output, derated              -64                -64
SDFH setup                                 -25                -25
Clock skew                                 (local, left out)  -80
Clock OCV                                  (local, left out)  -25
Path delay, derated                        824                719
Library delay (path delay / 1.05)          785                685
Gate levels, about                         26                 21
=========================================  =================  ==================

Stages are planned to 685 ps wherever a path may cross between regions, and to 785 ps within one (design review, R10). The 32 x 32 multiply-high of a lane does not fit in one such stage, so it takes at least two. A table or histogram bank needs 218 ps from clock to read data, or 240 ps with the 10% derate. Its read data is therefore registered in the channel next to the macro in the cycle it leaves the bank, and the crossbar and the lane fanout take the next cycle.

The port budgets are counted from the mean clock arrival at the block's registers. The last column is what remains for the path inside the block, that is the period less the setup uncertainty, the delay outside and the flop setup (inputs) or clock to output (outputs).

==========================================  =====  =========================  ==================
Ports                                       Mode   Delay outside              Left in the block
==========================================  =====  =========================  ==================
``s_hist_*``, ``s_enc_*`` inputs            func   380 ps input               508 ps
``s_hist_tready``, ``s_enc_tready``         func   380 ps output              469 ps
``m_out_*`` outputs                         func   470 ps output              379 ps
``m_out_tready``                            func   470 ps input               418 ps
``rst_n``, ``scan_en``, ``scan_in``         func   470 ps input               418 ps
``scan_out``                                func   470 ps output              379 ps
Every port                                  shift  3,000 ps (30% of 10 ns)    about 6,900 ps
==========================================  =====  =========================  ==================

The clock tree must keep the insertion delay at or under 350 ps and the skew within 80 ps. SLVT cells may make up at most 32% of the cells. Both come from the block specification, section Targets.

Floorplan, first cut
--------------------

The core is a rectangle of about 1.3:1 (width to height) at 54% starting utilization, counted as the standard cells after the scan swap plus the macros, over the core area. The first cut takes 7,800 um2 of cells from the unit estimates. It is recomputed from the first synthesis.

=====================================================  =============
Item                                                   Area (um2)
=====================================================  =============
Standard cells after scan swap                         7,800
Table banks, 4 x 16.72 x 42.0 um                       2,809
Histogram banks, 4 x 8.36 x 28.0 um                    936
Cells and macros                                       11,545
Core at 54% (11,545 / 0.54)                            21,380
=====================================================  =============

At 1.3:1 the width is the square root of 21,380 x 1.3, about 167 um, and the height about 128 um. The table banks take 42 um at the north edge and 42 um at the south, which leaves a middle band of 44 um for the data path. Recomputed from the first synthesis's cells, the core came to 32,628 um2 at 54.1% and 1.312:1, in a die of 211.248 x 162.000 um (34,222 um2). That outline is fixed from RTL freeze on: the specification's limits hold the die to at most 34,230 um2, and any growth needs a reason from a report and a new review of the floorplan.

Data flows from west to east along that band. The macros sit in facing pairs on the north and south edges, flush with the core edge, with the histogram pairs to the west and the table pairs to the east. The left macro of a pair is mirrored (MY) and the right one is placed R0, so both pin edges face the channel between them. The channel holds the bank registers and the hold buffers, with room for about five buffers an input. The macros are never rotated by 90 degrees.

::

    north  [H0 | ch | H1]                 [T0 | ch | T1]
    west   front end -> histogram -> builder -> window/crossbar -> lanes 0..3 -> packer   east
    south  [H2 | ch | H3]                 [T2 | ch | T3]
                                                 clk, rst_n

The pins are grouped by interface. Both input streams (with their TREADY outputs), ``scan_en`` and ``scan_in`` are placed on the west edge, and the output stream (with ``m_out_tready``) and ``scan_out`` on the east. That is 95 pins on the west edge and 92 on the east. ``clk`` and ``rst_n`` are in the middle of the south edge, below the south table channel, and the clock tree enters the core through that channel. Signals are routed on M1 to M7.

Power
-----

The SRAM views charge 1.345 pJ on each clock edge, rising and falling, so a clock pulse costs 2.69 pJ (run A1, runs/sram_access.rst). A register file with both ports clocked in every cycle would draw 2 x 2.69 pJ x 1.0627 GHz, about 5.7 mW, and a table bank clocked in every cycle about 2.9 mW. The wrappers gate the clock of each SRAM port by its enable, so an idle port draws no clock energy, and an SRAM's power follows its access rate.

The specification's budgets of 3 mW per table bank and 2 mW per register file at full rate stand under its static IR-drop target. They are the power that the grid must carry for each macro, and the 2% limit must hold with them. Sign-off therefore judges the drop of the final build three times:

==================================================  ============================================================
Case                                                SRAM power in the analysis
==================================================  ============================================================
Workload (the run of record, ``make signoff``)      Each view's power at the workload's activity
Budget (``make ir-budget``, in ``make signoff``)    The workload's power plus 3 mW per table bank and 2 mW per register file
Full rate (``make ir-full-rate``, information)      The workload's power plus 3.0 mW per table bank and 5.7 mW per register file
==================================================  ============================================================

The budget and full-rate cases read the same build through ``signoff/hornero_rans_budget.toml`` and ``signoff/hornero_rans_full_rate.toml``, which add the figures with sign-off's ``power.macro_mw``. The SRAMs' power at the workload is counted as well, so each bounds its case from above. The workload case gives the hand-off's power and drop. In the release run R12 the drop was 1.165% at the workload, 1.943% with the budgets and 3.52% at full rate, as in runs B1 and B2 on R11's build (runs/ir_budget.rst). The grid therefore meets the 2% limit with the budgets but not with the views' full-rate power, and the worst drop sits over the histogram register files. Release 1.3 draws 40.96 mW at the workload, and its drop is 1.145% at the workload and 1.923% with the budgets (run R20). The full-rate case was not run again, since every release after 1.0 draws less than the build it was judged on.

Note that the register file view draws 5.7 mW at full rate, against the budget of 2 mW. That is a property of the view rather than of the design, so the chip's power plan must take the larger figure. At the workload the register files draw 1.8 to 2.8 mW and the table banks 1.1 to 1.5 mW (runs R11 and R12). Because the views are typical only, every SRAM power figure is an estimate.

=======================  ===============================================================
Layers                   Use
=======================  ===============================================================
M1, M2                   Rails along the cell rows
M5, M6                   Straps
M7                       Straps
M8, M9                   Mesh, with the block's supply pins on M9
Macro grids              Join the SRAMs' M4 supply pins from M5
=======================  ===============================================================

The IR-drop limit is 2% per rail, measured from the block's supply pins. The macro is the only level, so all of it belongs to this level (design review, R11). The drop in the chip's grid above the pins is the integrator's, as the integration notes state.

Spare cells
-----------

A later change to the function must be possible in metal alone, with every cell of the base layers left where it is. The layout therefore carries groups of spare cells from release 1.2 on. A group holds what a change of a few gates in one unit needs, such as a missed qualifier on an enable, a swapped select or one more pipeline register:

=====================  ==========================  =====  ============================================
Cell                   Master                      Count  Use
=====================  ==========================  =====  ============================================
Inverter               INVx1, INVx2                3      Polarity, and the select of a mux
Buffer                 BUFx2, BUFx4                2      Repeaters on a long new wire
NAND2, NAND3           NAND2x1, NAND3x1            3      Enables and decodes
NOR2, NOR3             NOR2x1, NOR3x1              3      Enables and decodes
AOI21, AOI22           AOI21x1, AOI22x1            2      And-or terms
OAI21, OAI22           OAI21x1, OAI22x1            2      Or-and terms
XOR2, XNOR2            XOR2x1, XNOR2x1             2      Comparisons and parity
Two-input mux          AO22x1 with an inverter     1      The kit has no mux cell
Scan flip-flop         SDFHx1, LVT                 2      The design's own scan master
Clock gate             ICGx5, SLVT                 1      The design's own gate, for a new enable
Tie low                TIELOx1                     3      Hold the inputs, and a 0 for the change
Tie high               TIEHIx1                     1      A 1 for the change
Group                                              25
=====================  ==========================  =====  ============================================

The logic cells are RVT, like most of the design's logic, and take the X1 drive that the design uses most. A clock gate belongs in every group because almost every register group of the design has an enable, so a new register with its own enable needs one, and a flop alone could only join an existing enable's gate.

There are 64 groups, or 1,600 cells, which is 1.6% of the 99,119 placed cells of release 1.1. The groups follow each unit's standard-cell area after global placement, with the four lanes kept equal and every unit given at least one. At one group for about 210 um2 of cell area, a change of up to about ten gates and two registers in a unit can be drawn from the two or three nearest groups.

==============  ================  ======
Unit            Area (um2)        Groups
==============  ================  ======
Crossbar        3,046             14
Builder         2,246             10
Histogram       2,223             10
Lanes 0 to 3    1,185 to 1,197    6 each
Packer          1,015             5
Front end       231               1
Total           13,538            64
==============  ================  ======

Within each unit the groups sit at the centres of a k-means split of the unit's cells weighted by area. A centre that falls in an SRAM halo, in the channel between the two SRAMs of a pair (where their pins face), or within 6 um of the core edge, where the port buffers sit, is moved to the nearest free point. The groups' cells are then laid in four rows around the centre and legalized with the rest. Every register must lie within 40 um of a group, and each group holds every kind of cell, so this bound holds for every kind. On release 1.1's stitched database the median register was 8.0 um from a group and the farthest 35.8 um. The farthest registers are those in the table SRAMs' channel, which the groups keep out of.

The stage runs after scan stitching (``make spares``, ``flow/scripts/spares.tcl``) and saves ``spares.odb``, from which the clock tree stage starts. Every cell is named ``spare_<unit>_<group>_<cell>``, for example ``spare_lane2_04_nand2_a``, with the groups of a unit numbered from the west, and the tie nets ``spare_<unit>_<group>_tie_a_net`` to ``tie_c_net``. ``flow/scripts/spare_plan.tcl`` holds the group's cells, the counts and the bound, and both the stage and ``make spares-check`` read it.

Each input is tied low through an ordinary routed net, so that a change can cut the stub and reconnect it. Three tie cells share the inputs of a group, one of them holding only the flops and the clock gate, and the outputs are left open. The logic cells, the tie cells and the tie nets are dont_touch, so that no later repair resizes, buffers or removes them. The flops and the clock gate are left free, since the tree builder stops on a dont_touch register, and the clock tree stage skips them by name.

A spare flop has its clock, data, scan input and scan enable on its group's third tie net. To use one, the change cuts the clock stub from that net and joins it to the nearest leaf net of the right clock (a gate copy's output for a gated register, a leaf of the free tree otherwise), and joins its data input to the new logic. Spare flops are on no scan chain, so the 16 chains keep their 916 and 917 registers. A used flop can join a chain in metal by cutting one link: the previous register's QN goes to its scan input, its QN to the next register's, and its scan enable to ``scan_en``. Joined to a chain of 916, it keeps the chains within one register of each other, which allows eight such flops; a flop left off the chains is not tested by scan. A spare clock gate is used the same way, with its clock on a leaf of the free tree and its test enable on ``scan_en``.

Verification
------------

The reference model (``model/hornero_rans_model.py``) is bit-exact to the output stream, decodes its own packets and predicts the cycle counts. ``model/check_model.py`` checks it. It proves the reciprocal identity for every frequency and evaluates it at sampled multiples (all multiples with ``--exhaustive``), checks the cost table and a few hand-worked cycle-model cases, and makes sure that a flipped output bit fails the round trip. It then re-encodes and decodes each block of each case, and fails if a case file differs from what the generator writes now. The test vectors in ``tests/cases`` are written by ``model/gen_cases.py`` and are committed with it.

The self-checking testbench compares each output beat with the model, trailer included, and runs a watchdog in all runs. Where inputs are always valid and ``m_out_tready`` is always 1, it also holds the measured histogram and encode cycle sums to within 5% of the model's. It has the twelve runs of ``design.json``, which is as many as sign-off allows. A run may name a second case with ``+then=``, which the bench starts on the idle slice without a reset once the first case has drained, so the handover case shares a run with the overlap case.

Two port checks run in every run. ``s_hist_tready`` must stay low for 1,024 cycles after each accepted histogram TLAST (R12), and ``s_enc_tready`` may be 1 only while the bench has seen more histogram blocks than encode TLASTs and every earlier trailer has left, so it is low from the cycle after an encode TLAST until that block's trailer (R2, R13).

=================================  ==============================================================================
Run                                Covers
=================================  ==============================================================================
``test=workload``                  The throughput workload, its figures ``symbols_per_cycle`` and ``hist_symbols_per_cycle``, and the activity for power
``test=order0``                    Order 0 forced on a dictionary-like block
``test=order1``                    Order 1 forced on a genomic-like block
``test=escapes``                   Half the bytes escaped, so many steps emit two words
``test=lengths``                   Blocks of 1 to 5 bytes in all four order modes, then a 64 KiB block whose codes wrap past 0xFF
``test=saturate``                  A 64 KiB run of one byte, so a count saturates and no word is emitted; then a 12 KiB block whose single 1 in a row of 12,287 counts scales under one half and takes frequency 1
``test=backpressure +seed=1``      Random input gaps and output stalls on escape-heavy blocks (R4), without the cycle check
``test=overlap +then=handover``    Six blocks back to back with different bases and order modes (R1, R2), then the handover case, whose second block puts all but one count in row 31, the last row the builder reads (R12, R13)
``test=reset_hist``                ``rst_n`` during a histogram pass
``test=reset_build``               ``rst_n`` during a table build
``test=reset_encode``              ``rst_n`` during an encode pass
``test=reset_output``              ``rst_n`` with ``m_out_tready`` held low and the output FIFO full (R5, R7)
=================================  ==============================================================================

Each reset run checks both TREADYs and ``m_out_tvalid`` in every cycle of the internal reset, checks that no word of the abandoned block leaves, and then offers a new block from the cycle that releases ``rst_n``.

Sign-off is the installed ``signoff`` command, configured in ``signoff/``. Project scripts cover only what it does not measure. ``scripts/check_floorplan.tcl`` holds the placed database and the flow settings to the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, SLVT share, scan flops and enables, routing layers), and ``make check-fails`` shows that it rejects a rotated macro.

Two more checks each have a make target:

======================  ==========================================================================================
Target                  Check and what it needs
======================  ==========================================================================================
``make four-state``     Runs the synthesized netlist (``make synth``) under Icarus Verilog from an all-X start, with the kit's cell models read at run time and the SRAM models in ``tb/models``. After ``rst_n`` has been low for four cycles, none of ``s_hist_tready``, ``s_enc_tready``, ``m_out_tvalid``, ``m_out_tlast``, ``m_out_tkeep`` and ``scan_out`` may be X or Z in the 100 cycles that follow.
``make clock-check``    Reads the database after clock tree repair (``CLOCK_DB``) with the SS and FF libraries and the flow SDC. At each corner it takes the late clock arrival at every register and SRAM clock pin and holds the largest and the spread over the registers to the clock tree targets under Timing budget.
======================  ==========================================================================================

A fourth, ``make scan-shift``, writes the netlist of a stitched database (``SCAN_DB``, the routed one if it exists, else the one after clock tree repair), traces every chain from ``scan_in`` to ``scan_out`` and fails on a scan register outside the chains, on chains that differ in length by more than one flop, or on any difference from the stitch's chain list. ``make scan-shift-fails`` shows that it rejects unbalanced chains. Icarus Verilog then shifts a pseudo-random sequence into all 16 chains at once at 10 ns with ``scan_en`` at 1, and each ``scan_out`` must return its sequence after exactly the chain's length in cycles, inverted when the length is odd.

Workload
--------

The workload is fixed here before any measurement. It is 64 KiB in two blocks of 32 KiB, both in automatic order, sent back to back on both streams with the inputs always valid and ``m_out_tready`` always 1.

- Block 0, a dictionary-coded column (base 0x40). A first-order Markov source over 24 codes (bytes 0x40 to 0x57). Each code's row ranks the 24 codes in a random order and weights rank ``r`` by ``1 / (r + 1)^1.1``. Each byte is, with probability 0.03, an escape instead: a byte drawn evenly from the 225 values that map to 31 or above, and the Markov chain keeps its previous code. The chain starts at code 0. Random numbers come from Python's ``random.Random(1)``.
- Block 1, a genomic block (base 0x41). Bases A, C, G and T (0x41, 0x43, 0x47, 0x54) in runs. Each byte is, with probability 0.005, an N (0x4E) that leaves the current base as it is. Otherwise it is the current base, after which the current base changes with probability 0.35 to one of the other three. The first base is A. Random numbers come from ``random.Random(2)``.

The reference model gives the sequence of random draws exactly.

The model predicted the figures below before any RTL was measured (run ``python3 model/hornero_rans_model.py``). Some of the cycles it counts were not yet known, so it uses placeholders for them:

- 1,150 build cycles for an order-1 block and 1,190 for an order-0 block,
- the frequency beats plus 4 cycles for the header and trailer,
- 3 cycles through the front end.

The build placeholders were kept after the RTL was measured. The builder takes 1,136 cycles from its start condition to ``table_ready`` for order 1 and 1,169 for order 0, and the bench's measured totals came within 0.1% of the predictions with the placeholders in place.

==============================  ========  ========  ========
Prediction                      Block 0   Block 1   Workload
==============================  ========  ========  ========
Order chosen                    1         1
Histogram cycles                8,258     8,192     16,450
Window beats                    8,192     8,192
Stall cycles                    1,760     362
Renormalization words           8,240     3,128
Cycles from build to trailer    11,392    9,994     21,386
``symbols_per_cycle``           2.876     3.279     3.064
``hist_symbols_per_cycle``      3.968     4.000     3.984
==============================  ========  ========  ========

The histogram unit's merge rule was changed after these predictions, from any waiting entry of the word to the newest entry of the bank (section Histogram unit). Under the new rule the model predicts 9,773 and 8,573 histogram cycles (18,346 in all, 3.572 bytes a cycle), and the encode figures are unchanged. The bench measured, on commit 7a42aaf:

==============================  ============  ==========
Figure                          Prediction    Measured
==============================  ============  ==========
Histogram cycles, both blocks   18,346        18,342
Encode cycles, both blocks      21,386        21,366
``symbols_per_cycle``           3.064         3.067
``hist_symbols_per_cycle``      3.572         3.573
==============================  ============  ==========

The sign-off goal for ``symbols_per_cycle`` (read by sign-off as ``bench_symbols_per_cycle``) is 2.5. ``hist_symbols_per_cycle`` has a bar of 3.0 in this plan, so that overlapped blocks stay bound by the encode pass.
