HORNERO-RANS interface
======================

HORNERO-RANS encodes blocks of up to 64 KiB with 32 interleaved rANS states. The DMA sends each block twice. It sends it forward on the histogram stream (``s_hist``), behind a one-beat configuration packet, and later backward on the encode stream (``s_enc``). The block leaves on the output stream (``m_out``) as one packet: renormalization words, the 32 final states, the frequency table and a trailer beat. This document gives everything that can be seen at the ports, in enough detail to write a decoder or a testbench from it.

All ports are synchronous to ``clk``. The block has no software-visible registers. The only configuration is the in-band packet on ``s_hist``.

Ports
-----

=================  =====  =====  ==========================================================
Port               Dir    Width  Description
=================  =====  =====  ==========================================================
``clk``            in     1      Core clock, 941 ps
``rst_n``          in     1      Synchronous reset, active low
``s_hist_tdata``   in     32     Four block bytes, byte 0 in bits 7:0, or a configuration word
``s_hist_tkeep``   in     4      Byte valid, contiguous from bit 0
``s_hist_tuser``   in     1      The beat is a configuration packet
``s_hist_tlast``   in     1      Last beat of the block
``s_hist_tvalid``  in     1
``s_hist_tready``  out    1
``s_enc_tdata``    in     32     Four block bytes of one aligned word, byte 0 in bits 7:0
``s_enc_tkeep``    in     4      Byte valid, contiguous from bit 0
``s_enc_tlast``    in     1      Last beat of the block (the block's first word)
``s_enc_tvalid``   in     1
``s_enc_tready``   out    1
``m_out_tdata``    out    64     Four 16-bit words, word 0 in bits 15:0
``m_out_tkeep``    out    8      Byte valid
``m_out_tlast``    out    1      Last beat of the block's packet (the trailer)
``m_out_tvalid``   out    1
``m_out_tready``   in     1
``scan_en``        in     1      Scan shift enable, 0 in functional operation
``scan_in``        in     16     Scan chain inputs
``scan_out``       out    16     Scan chain outputs
=================  =====  =====  ==========================================================

The three streams follow AXI4-Stream. A transfer takes place on a rising edge of ``clk`` where TVALID and TREADY are both 1. ``s_hist_tready``, ``s_enc_tready`` and ``m_out_tvalid`` come from registers, gated by the internal reset, so none of them depends combinationally on an input. ``m_out_tready`` feeds a skid register only.

Symbols and contexts
--------------------

Each block has a base byte. A byte ``b`` is first mapped to ``v = (b - base) mod 256``. Values 0 to 30 are coded as symbol ``v``. Any other value is coded as the escape symbol 31, followed by the raw byte ``b`` itself as a uniform 8-bit symbol (frequency 16, cumulative ``16 * b``) in the same state.

The context of byte ``i`` is the symbol of byte ``i - 1`` (31 for an escaped byte), and byte 0 has context 0. Byte ``i`` is coded in state ``i mod 32``.

Histogram stream
----------------

A block on ``s_hist`` is one configuration beat (TUSER = 1) followed by data beats (TUSER = 0). The block's bytes travel in order, byte 0 of the block in bits 7:0 of the first data beat. Every data beat but the last carries four bytes (TKEEP = 4'b1111). The last data beat has TLAST = 1 and TKEEP of 4'b0001, 4'b0011, 4'b0111 or 4'b1111.

Configuration word
~~~~~~~~~~~~~~~~~~

=====  ===================  ================================================
Bits   Field                Meaning
=====  ===================  ================================================
7:0    ``base``             Subtracted from each byte before coding
23:8   ``length_minus_1``   Block length in bytes, minus one (1 to 65,536)
25:24  ``order_mode``       0 automatic, 1 order 0, 2 order 1, 3 automatic
31:26  reserved             Ignored
=====  ===================  ================================================

A configuration beat carries TKEEP = 4'b1111, and the slice ignores its TKEEP.

The configuration is kept per block. It is taken from the configuration beat that opens the block, and it stays with that block through the table build, the encode pass and the trailer, whatever later blocks send. A block's data beats that arrive with no configuration beat since the previous block's TLAST use the previous block's configuration (after reset: base 0, length 1, automatic order).

The block ends at the TLAST data beat. The length field is copied into the trailer and is not otherwise used. The encoder codes the bytes that the streams deliver, so a length that disagrees with them gives a packet that a decoder must reject, and the block still completes.

Special cases on ``s_hist``:

- TLAST on the configuration beat is ignored.
- A configuration beat that arrives after a block's first data beat and before its TLAST is accepted and discarded. It changes nothing.
- If several configuration beats come before a block's first data beat, the last one applies.
- A data beat with TKEEP = 0 carries no byte. With TLAST it still ends the block.

``s_hist_tready`` is low while the block is blocked from counting:

- in every cycle of the internal reset, and after it until the histogram clear is done (section Reset),
- from the TLAST beat until the table builder has taken the block's configuration and read out the whole histogram. The builder starts only once the previous block's packet has left (its trailer has been accepted on ``m_out``), so a second block waits on ``s_hist`` while the first one is still being encoded or sent.

The readout alone is 32 rows of eight words at one word every fourth cycle, so ``s_hist_tready`` is low for at least 1,024 cycles after each TLAST data beat is taken, unless a reset comes first.

Histogram throughput is four bytes a cycle at best. Beats are held back when the update buffers of one histogram bank fill, which depends on the data (see the plan, section Histogram unit).

Encode stream
~~~~~~~~~~~~~

The encode stream sends the same block from its end to its start, one aligned 32-bit word per beat. The beat for word ``m`` holds block bytes ``4m`` to ``4m + 3``, byte ``4m + j`` in bits ``8j + 7 : 8j``. The first beat is the block's last word ``m = ceil(N/4) - 1`` and may be partial: its TKEEP is 4'b0001, 4'b0011, 4'b0111 or 4'b1111 for ``N mod 4`` of 1, 2, 3 or 0. Every later beat is full. The last beat is word 0, with TLAST = 1. A block of one to four bytes is therefore a single beat with TLAST. A block with no byte is sent on ``s_enc`` as one beat with TKEEP = 0 and TLAST = 1.

``s_enc_tready`` is 1 only while the table for the block is ready. It is low from the cycle after the TLAST beat is taken until the next block's table is built, which is after this block's trailer has been accepted on ``m_out``. After reset it is low until the first table is ready. Beats offered earlier wait.

The bytes on ``s_enc`` must be the bytes counted on ``s_hist`` for that block. If they are not, a symbol can meet a frequency of 0 and the packet cannot be decoded, but the block still completes with the same packet layout.

Output packet
-------------

Each block leaves as one packet on ``m_out``, in the order of its encode passes:

==================  =======================  =============================================
Section             Beats                    Contents
==================  =======================  =============================================
Words               ``ceil(W / 4)``          The ``W`` renormalization words in emission order
States              16                       The 32 final states, state 31 first
Frequencies         256 (order 1), 8 (0)     The normalized frequency table
Trailer             1                        Configuration and word count, TLAST = 1
==================  =======================  =============================================

Word ``k`` of the packet's word section lies in beat ``floor(k/4)``, bits ``16(k mod 4) + 15 : 16(k mod 4)``. If ``W`` is not a multiple of four, the last word beat is padded with zero words whose TKEEP bits are 0. Every other beat has TKEEP = 8'hFF. A block that emits no word has no word section.

Emission order
~~~~~~~~~~~~~~

The encoder codes block bytes from ``N - 1`` down to 0. For each byte, a plain symbol is one coding step. An escaped byte is two steps in the same state, first the raw byte (frequency 16, cumulative ``16 * b``) and then the escape symbol 31. Each step first renormalizes and may emit one word. The words are emitted in exactly this order: byte ``N - 1`` first, and for an escaped byte the raw step's word before the escape step's word.

Each state ``x`` is 32 bits and starts at ``2^16``. A step with frequency ``f`` and cumulative ``c``, both from a table of total 4,096:

1. If ``x >= f * 2^20``, emit ``x mod 2^16`` and set ``x = floor(x / 2^16)``.
2. Set ``x = floor(x / f) * 4096 + (x mod f) + c``.

The division is computed as ``floor(x/f) = (floor(x * rcp / 2^32) + x) >> shift`` with the table's reciprocal (section Frequency table). A decoder reverses the steps, reading words from the end of the word section backward, and needs the reverse order of steps, that is byte 0 first, the escape step before the raw step.

States and frequencies
~~~~~~~~~~~~~~~~~~~~~~

The state section carries states 31, 30, ..., 0 in that order, each as two words with the low half first. Beat ``n`` of the section therefore holds states ``31 - 2n`` (words 0 and 1) and ``30 - 2n`` (words 2 and 3).

Each word of the frequency section carries one frequency in bits 12:0 (0 to 4,096), with bits 15:13 zero. An order-1 table sends 256 beats. Beat ``a`` carries, in word ``k``, the frequency of symbol ``a mod 32`` in context ``4 * floor(a / 32) + k``. An order-0 table sends 8 beats. Beat ``a`` carries, in word ``k``, the frequency of symbol ``4a + k``.

Trailer
~~~~~~~

======  ===================  ==========================================
Bits    Field                Meaning
======  ===================  ==========================================
7:0     ``base``             The block's base
23:8    ``length_minus_1``   As configured
24      ``order``            The order used, 0 or 1
31:25   reserved             0
63:32   ``word_count``       ``W``, the number of renormalization words
======  ===================  ==========================================

Frequency table
---------------

After the histogram pass the block's counts ``n[ctx][s]`` (16 bits, saturating at 65,535) are normalized, row by row, to a total of 4,096. For a row with total ``T > 0``, each symbol with ``n > 0`` gets ``f = max(1, floor((8192 n + T) / (2T)))``, which is ``n * 4096 / T`` rounded half up. Symbols with ``n = 0`` get 0. The residual ``4096 - sum(f)`` is then added to the entry with the largest count, the lowest symbol on a tie. A row with ``T = 0`` is all zeros. Cumulative frequencies are the prefix sums in symbol order.

The order-0 row is normalized the same way from the column sums ``n0[s] = sum over ctx of n[ctx][s]``.

The order comes from the configuration, or in automatic mode from a cost estimate in sixteenths of a bit. A frequency ``f`` costs ``bits(f) = 192 - 16e - L[m]``, where ``e = floor(log2 f)``, ``m`` is the four bits below the leading one of ``f`` (``m = floor(16 f / 2^e) - 16``), and ``L[m] = round(16 log2(1 + m/16))`` for ``m`` from 0 to 15 (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15). Then

- ``cost1 = sum over ctx and s with n > 0 of n[ctx][s] * bits(f1[ctx][s]) + 262,144``
- ``cost0 = sum over s with n0 > 0 of n0[s] * bits(f0[s]) + 8,192``

where the constants are the frequency sections (256 and 8 beats). Order 1 is used when ``cost1 < cost0``, and order 0 otherwise.

Each table entry also holds a reciprocal for its frequency: with ``l = ceil(log2 f)`` and ``m = ceil(2^(32+l) / f)``, the reciprocal is ``rcp = m - 2^32`` (32 bits) and the shift is ``l``. For ``f = 0`` both are 0. ``floor(x/f) = (floor(x * rcp / 2^32) + x) >> l`` then holds for every 32-bit ``x`` and every ``f`` from 1 to 4,096, with a 33-bit sum. The reference model checks this identity for every ``f`` at both ends of each multiple of ``f`` and at the ends of the 32-bit range.

Reset
-----

``rst_n`` is sampled on every rising edge and registered once. The registered reset is the internal reset. In the first cycle that it is asserted, ``s_hist_tready``, ``s_enc_tready`` and ``m_out_tvalid`` are 0, and they stay 0 while it lasts. A transfer on the edge where ``rst_n`` is first sampled low still completes on the port, and its beat is then discarded by the reset.

Reset clears all control state: both stream front ends and their skid buffers, the histogram update buffers, the builder, the lookup window, the lanes and the output FIFO. A block in any pass is abandoned and no word of it leaves after reset. A packet cut off by a reset ends without its trailer, so the receiver on ``m_out`` must be reset with the slice or drop the beats it has received since the last TLAST. Reset leaves the table and histogram memories as they are, and the histogram unit then clears its banks. The clear takes the 64 cycles after the edge that first samples ``rst_n`` high, and ``s_hist_tready`` is 1 from the 66th cycle after that edge. ``s_enc_tready`` stays low until a table is built, so the encode stream must restart with a new block on both streams. ``m_out_tvalid`` stays low until a new packet has words to send.

A transfer offered in the first cycle after reset is held until its port is ready, and it is not lost.

Where requests meet
-------------------

==========================================================  ============================================================
Case                                                        Outcome
==========================================================  ============================================================
Four bytes of one beat update one histogram word            The counts add up. The word is read, modified and written once.
A byte updates a word whose write is still in flight        The update buffer merges into a waiting entry, or the in-flight value is forwarded
A count reaches 65,535                                      It stays at 65,535
Lanes request one table entry in the same cycle             One bank read, broadcast to every waiting request for it
Lanes request different entries in one bank                 The oldest request (window order, then lane) is read first, and the lane array stalls until the beat's entries are all present
Order-0 block                                               Each lane reads its own bank, so there is no bank conflict
Configuration beat in the middle of a block                 Discarded
Next block's configuration during this block's encode       Held on ``s_hist`` until this block's table build has taken its own copy
Encode beat before its table is built                       Held on ``s_enc``
Output backpressure                                         The lanes stall when the output FIFO cannot take what they have in flight. The FIFO drains on ``m_out_tready`` alone.
``rst_n`` in any pass                                       As under Reset
==========================================================  ============================================================

Throughput
----------

The lane array codes four bytes a cycle when the table reads do not conflict. The sustained figure of the specification is the bytes of a workload divided by the cycles from the start of each block's table build to the acceptance of its trailer, summed over blocks, with inputs always valid and ``m_out_tready`` always 1. Seen from the ports, a block's build starts in the cycle after the later of its histogram TLAST transfer and the previous block's trailer transfer. The workload and its figures are in the plan, section Workload.

Scan
----

``scan_en`` selects shift in every scan flop and opens every clock gate. In functional operation it must be 0. ``scan_in`` and ``scan_out`` are the 16 chains' ends. In the RTL ``scan_out`` is tied to 0, and the chains are stitched in the layout.
