HORNERO-RANS implementation plan
================================

HORNERO-RANS is one encoder slice of a columnar-storage and genomics compression accelerator, built as a flat ASAP7 hard macro (level ``hornero_rans``) that runs at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. The DMA hands it a block of up to 64 KiB twice. The histogram pass streams the block forward and counts order-1 statistics. The table builder normalizes the counts into a rANS table. The encode pass streams the block again in reverse and codes it with 32 interleaved rANS states spread over four lanes. The ports, the stream formats and the coding rules are in the interface document. This plan covers how the block is built and how it meets its targets.

Units
-----

================================  =====================================================================  =============
Unit (module)                     Job                                                                    Planned cells
================================  =====================================================================  =============
``stream_front_end``              Skid buffers, configuration, byte to symbol, contexts, lookahead       3,000
``histogram_unit``                Coalescing update buffers, read-modify-write, clear, builder readout  5,000
``table_builder``                 Normalization, order-0 row, cost, reciprocals, table writes            10,000
``lookup_crossbar``               Eight-beat window, bank arbitration, broadcast, result buffer, stall  8,000
``encode_lane`` (x ``LANES``)     Eight states in a circular pipeline, renormalization, multiplies       5,500 each
``output_packer``                 Word ordering, output FIFO, final states, header                       4,000
wrappers                          ``sram_table_bank``, ``sram_hist_bank``, ``clock_gate``, reset         500
================================  =====================================================================  =============

The four table banks (``fakeram_256x64``) sit at the top level behind ``sram_table_bank``. The builder owns their ports during a build, the crossbar during the encode pass and the packer during the header readout. These phases never overlap, because a build starts only after the previous block's header has been read. The four histogram banks (``fakeregfile_64x64``) sit inside the histogram unit behind ``sram_hist_bank``.

Front end
~~~~~~~~~

On the histogram side the front end parses the configuration beat, maps the four bytes of each data beat to symbols and contexts, and hands the beat to the histogram unit. Lane 0's context is the last symbol of the previous beat, or 0 for the first beat of a block. When the TLAST beat has been handed over, the front end raises ``hist_block_done`` with the block's configuration and closes ``s_hist`` until the builder answers with ``hist_block_taken``.

On the encode side each beat already holds one aligned word of the block, so byte ``j`` of the beat belongs to lane ``j`` and state ``4m + j``. Lane 0's context is the symbol in byte 3 of the next beat on the stream, so the front end holds each beat until the next one (or its own TLAST) arrives. A beat becomes one window beat with four requests. Bytes outside TKEEP become invalid requests, which the lanes treat as steps that leave the state unchanged. After the TLAST beat the front end writes eight drain beats, which carry no request and flush the lanes' final states. ``encode_intake_done`` pulses when the last drain beat enters the window.

Histogram unit
~~~~~~~~~~~~~~

An update ``(ctx, s)`` goes to bank ``ctx[1:0]``, word ``{ctx[4:2], s[4:2]}``, count ``s[1:0]`` of that word. Each bank has an update buffer of 16 entries, kept in arrival order. An entry holds a word address and four 7-bit increments.

In every cycle:

1. Each bank issues its oldest entry, if it has one at the start of the cycle, and frees it. The word is read in this cycle, the saturating sums are formed in the next, and the word is written at the end of that next cycle. A read of a word that is being written in the same cycle is forwarded from the write.
2. A beat offered by the front end is accepted if ``update_ready`` is 1. ``update_ready`` is registered and is 1 when every bank has at least four free entries at the start of the cycle.
3. Each accepted update adds one to its count in the bank's newest entry for its word that has not been issued (entries that the same beat created included), or else takes a new entry at the tail.

After reset the unit writes zeros to all 64 words of every bank in 64 cycles, and ``clear_done`` rises. For the builder it reads a word and writes zero to it (clear on read), with the data two cycles after the request. ``idle`` is 1 when no entry is waiting and no write is in flight.

Table builder
~~~~~~~~~~~~~

A build starts when a block is counted (``hist_block_done``), the histogram unit is idle, and the table banks are free (after reset, or after ``header_done``). The builder copies the block's configuration into the table configuration register and answers ``hist_block_taken`` once it has read and cleared the whole histogram.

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

The packer takes each step's words in emission order: lane 3 first and lane 0 last (higher lanes hold higher byte numbers), and in each lane the raw word first. It packs them into 64-bit beats in an output FIFO. After the first drain beat it closes the last word beat with padding, then writes the 32 final states in order 31 to 0, and then reads the table banks for the frequency section (four banks at once, one beat a cycle) and appends the trailer. ``header_done`` pulses when the last bank read is done. ``packer_ready`` is registered and is 1 only if the FIFO can take every word of the steps that may still be in flight. The FIFO's read side and the output register run on ``m_out_tready`` alone.

Workload
--------

The workload is fixed here before any measurement. It is 64 KiB in two blocks of 32 KiB, both in automatic order, sent back to back on both streams with the inputs always valid and ``m_out_tready`` always 1.

- Block 0, a dictionary-coded column (base 0x40). A first-order Markov source over 24 codes (bytes 0x40 to 0x57). Each code's row ranks the 24 codes in a random order and weights rank ``r`` by ``1 / (r + 1)^1.1``. Each byte is, with probability 0.03, an escape instead: a byte drawn evenly from the 225 values that map to 31 or above, and the Markov chain keeps its previous code. The chain starts at code 0. Random numbers come from Python's ``random.Random(1)``.
- Block 1, a genomic block (base 0x41). Bases A, C, G and T (0x41, 0x43, 0x47, 0x54) in runs. Each byte is, with probability 0.005, an N (0x4E) that leaves the current base as it is. Otherwise it is the current base, after which the current base changes with probability 0.35 to one of the other three. The first base is A. Random numbers come from ``random.Random(2)``.

The reference model gives the sequence of random draws exactly.
