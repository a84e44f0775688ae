HORNERO-RANS integration notes
==============================

HORNERO-RANS is one encoder slice of the compression accelerator, delivered as a flat ASAP7 hard macro (``hornero_rans``). The first-cut floorplan has a core of about 167 x 128 um, and the LEF abstract will give the final outline. It takes each block twice from the DMA, forward on ``s_hist`` and backward on ``s_enc``, and returns one packet per block on ``m_out``. Everything at the ports runs on one clock, ``clk``, at 941 ps. The stream formats and the coding are given in the HORNERO-RANS interface document. These notes cover what the chip must provide around the macro and what it gets back.

Ports
-----

Budgets are the delay outside the block, counted from the mean clock arrival at the block's registers, in the functional mode at SS. Hold at the ports is checked with a delay outside of 0. All inputs are modelled as driven by ``BUFx2_ASAP7_75t_R``.

=====================================================  ===  ===========  ====================  ======
Ports                                                  Dir  Edge         Budget (func)         Load
=====================================================  ===  ===========  ====================  ======
``clk``                                                in   South, mid   (clock)
``rst_n``                                              in   South, mid   470 ps input
``s_hist_*`` other than ``s_hist_tready``              in   West         380 ps input
``s_enc_*`` other than ``s_enc_tready``                in   West         380 ps input
``s_hist_tready``, ``s_enc_tready``                    out  West         380 ps output         4 fF
``m_out_*`` other than ``m_out_tready``                out  East         470 ps output         10 fF
``m_out_tready``                                       in   East         470 ps input
``scan_en``, ``scan_in[15:0]``                         in   West         470 ps input
``scan_out[15:0]``                                     out  East         470 ps output         10 fF
=====================================================  ===  ===========  ====================  ======

In scan shift all ports have 30% of the 10 ns period, that is 3,000 ps.

The pins are grouped by interface, so each stream's TREADY sits beside its data on the same edge. Every TREADY and ``m_out_tvalid`` comes from a register, and ``m_out_tready`` feeds a skid register only, so no path runs combinationally from an input port to an output port.

Clock
-----

``clk`` is the only clock. It runs at 941 ps in functional operation and at 10 ns in scan shift, on the same pin. Inside the macro the clock tree must keep the insertion delay at or under 350 ps and the skew within 80 ps, so that the chip can balance the slice with the DMA and the neighbouring slices on the common clock spine. In run R11 the insertion delay was 293.2 to 338.8 ps over the registers at SS (SRAM clock pins 297.3 to 311.6 ps) and 198.3 to 228.1 ps at FF (197.2 to 207.1 ps), measured with the extracted parasitics; the timing models carry the tree's latency as their clock tree path.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The chip must deliver it synchronized, because the block registers it once on entry and has no synchronizer of its own. The registered reset clears the control state, abandons any block in flight, and leaves the SRAM contents as they are. The ports then behave as follows.

====================  ===================================  ============================================
Port                  While the internal reset lasts       After it
====================  ===================================  ============================================
``s_hist_tready``     0                                    0 through the histogram clear sweep, then 1
``s_enc_tready``      0                                    0 until the table of a new block is built
``m_out_tvalid``      0                                    0 until a new packet has a beat to send
``m_out_tready``      No effect (``m_out_tvalid`` is 0)    Drains the output as usual
Stream inputs         No transfer (TREADY is 0)            Taken once the port is ready
====================  ===================================  ============================================

A transfer on the edge where ``rst_n`` is first sampled low still completes on the port, and the block then discards it. After reset the DMA must start over with a new block on both streams. A beat offered in the first cycle after reset waits until its port is ready and is not lost.

Scan
----

The block has full scan in 16 chains, balanced within one flop, from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east. Its 14,664 flops give chains of 916 and 917 flops (run R11), so a full load takes 917 shift cycles, about 9.2 us at 10 ns. The scan flops have only an inverting output, so the data is inverted once at each flop of a chain. The chain lengths and their order come with the final netlist. Shift runs at 100 MHz (10 ns) with ``scan_en`` at 1, which also opens every clock gate in the block.

``scan_en`` must be 0 in functional operation. The functional timing views hold it at 0, so a path that depends on ``scan_en`` at functional speed is not timed. Capture runs with ``scan_en`` at 0 and is covered by the functional timing.

Power
-----

The block's supply pins are on M9, at the top of an M8/M9 mesh. Signals use M1 to M7 only. The static IR-drop limit of 2% per rail belongs to the macro itself and is measured from its M9 pins. The drop in the chip's grid above those pins is the integrator's, and it adds to the macro's.

Each of the eight SRAMs has a power budget at full rate that the grid must carry, 2 mW per histogram register file (``fakeregfile_64x64``) and 3 mW per table bank (``fakeram_256x64``). With those budgets added to the SRAMs' power at the workload the static drop is 1.943% of VDD (run B1), within the 2% limit. The register file view draws 5.7 mW at full rate, against its 2 mW budget, so the chip's power plan must take the larger figure. With that figure the drop inside the macro reaches 3.52% (run B2), over the limit. The SRAM views are typical only, so all SRAM power and timing figures are estimates. At the activity of the testbench's workload, sign-off puts the block at 49.4 mW at TT (run R11), 15.3 mW of it in the eight SRAMs and 14.6 mW in the clock network, with a static drop of 1.165% of VDD. The register files draw 1.84 to 2.83 mW at that activity and the table banks 1.06 to 1.55 mW.

Hand-off views
--------------

The hand-off views are built by the Makefile from a clean checkout with the installed tools: ``make gds`` runs the flow to the final database and its GDS, and ``make views`` writes the rest into ``build/flow/views/``. The timing models come from the final database with the parasitics that the ECO stage extracted, one corner a session, from the functional constraints without the input driving cell (the model would otherwise add that driver's delay to every input arc).

====================================  ========================================================
View                                  File in ``build/flow/views/``
====================================  ========================================================
GDS                                   ``hornero_rans.gds``
LEF abstract                          ``hornero_rans.lef``, occupied layers blocked whole
Timing models, SS and FF (Liberty)    ``hornero_rans_slow.lib``, ``hornero_rans_fast.lib``, functional mode
Netlist                               ``hornero_rans.v``, without taps and fill
SPEF                                  ``hornero_rans.spef``, the platform's one set of RC rules
SDC per mode                          ``func.sdc`` and ``shift.sdc``
====================================  ========================================================

The timing models hold ``scan_en`` at 0, as ``func.sdc`` does, so they carry no arc for ``scan_en`` and model no shift timing; shift is timed on the macro itself in sign-off's ``shift`` mode. They list the supply pins as inputs without arcs. The static drop at the workload is in the run records (runs/), not a view.

Operating rules
---------------

Each block is sent twice. The DMA first sends it forward on ``s_hist``, one configuration beat (TUSER = 1) followed by the bytes in order, and then sends it backward on ``s_enc``. On ``s_enc`` each beat holds one aligned 32-bit word of the block, with byte ``4m + j`` in bits ``8j + 7 : 8j``. The first beat is the last word of the block and may be partial, and word 0 comes last with TLAST. For a block of 10 bytes, for example, the encode stream is word 2 (bytes 8 and 9, TKEEP 4'b0011), then word 1, then word 0 with TLAST. The bytes on ``s_enc`` must be those counted on ``s_hist``.

The configuration (base, length and order mode) is kept per block. The next block's configuration beat and bytes may follow on ``s_hist`` at once. The slice holds them until the current block's table build has taken its copy of the configuration, and a block keeps that copy through its encode pass and trailer whatever later blocks send. A block sent with no configuration beat uses the previous block's configuration.

The two input streams must be driven independently. The slice holds ``s_hist`` after a block's TLAST until that block's table build has started, and a build waits for the previous block's packet to leave on ``m_out``. A DMA that waits for a beat of block ``k + 2`` to be taken on ``s_hist`` before it sends block ``k`` on ``s_enc`` will therefore deadlock. The output must also drain, because ``m_out_tready`` held low stops both input streams in turn.

The length field is copied into the trailer and is not used otherwise, because the block ends at the TLAST beat of each stream. If the length disagrees with the bytes delivered, the block still completes with the usual packet layout, but a decoder must reject the packet. The same holds when the bytes on ``s_enc`` differ from those counted on ``s_hist``, because a symbol can then meet a frequency of 0.

Over the testbench's workload the model (``python3 model/hornero_rans_model.py``, with placeholder build and header cycles) predicts 3.06 symbols a cycle sustained, against the specification's goal of 2.5, with both streams always valid and ``m_out_tready`` always 1. Gaps on the input streams or stalls on the output lower the figure.
