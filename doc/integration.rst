HORNERO-RANS integration notes
==============================

HORNERO-RANS is one encoder slice of the compression accelerator, delivered as a flat ASAP7 hard macro (``hornero_rans``) of 211.248 x 162.000 um. It takes each block twice from the DMA, forward on ``s_hist`` and backward on ``s_enc``, and returns one packet per block on ``m_out``. Everything at the ports runs on one clock, ``clk``, at 941 ps. The stream formats and the coding are given in the HORNERO-RANS interface document. These notes cover what the chip must provide around the macro and what it gets back. Figures come from the release run R12, a clean rebuild of the release commit, unless a figure names another run. Timing and power at the SRAMs rest on typical-only SRAM views and are estimates.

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

The pins are grouped by interface, so each stream's TREADY sits beside its data on the same edge. The LEF abstract places them as follows (y and x from the die's lower left corner, pin centres):

=====================================================  =====  =====  ======================
Pins                                                   Edge   Layer  Span (um)
=====================================================  =====  =====  ======================
``s_hist_*``                                           West   M4     y 52.1 to 55.8
``s_enc_*``                                            West   M4     y 57.2 to 73.7
``scan_en``, ``scan_in[15:0]``                         West   M4     y 159.3 to 161.2
``m_out_tdata[63:0]``                                  East   M4     y 73.6 to 114.0
``m_out_tready``, ``m_out_tvalid``, ``m_out_tlast``    East   M4     y 92.3 to 93.1
``m_out_tkeep[7:0]``                                   East   M4     y 94.5 to 147.6
``scan_out[15:0]``                                     East   M4     y 148.7 to 150.1
``clk``                                                South  M5     x 126.4
``rst_n``                                              South  M5     x 130.3
=====================================================  =====  =====  ======================

The abstract has 191 signal pins, 96 on the west edge, 91 on the east and 2 on the south, and none on the north edge. VDD and VSS each have 10 straps on M9. Every layer from M1 to M9 is blocked whole, so the chip cannot route over the macro (Hand-off views, in the run records). Every TREADY and ``m_out_tvalid`` comes from a register, and ``m_out_tready`` feeds a skid register only, so no path runs combinationally from an input port to an output port.

Clock
-----

``clk`` is the only clock. It runs at 941 ps in functional operation and at 10 ns in scan shift, on the same pin. Inside the macro the clock tree keeps the insertion delay at or under 350 ps and the skew within 80 ps, so that the chip can balance the slice with the DMA and the neighbouring slices on the common clock spine.

The tree is built on the root net only. Every clock gate with more than 16 registers is copied, each copy sits among its registers and drives them without a buffer, and the 483 ungated registers sit behind a small tree of their own with delay buffers ahead of it.

========================================  ====================  ====================
Clock figure (late arrival, extracted)    SS                    FF
========================================  ====================  ====================
Insertion delay at the registers          246.6 to 320.4 ps     170.1 to 215.9 ps
Skew over the registers                   73.8 ps               45.8 ps
SRAM clock pins                           300.9 to 308.9 ps     200.7 to 207.0 ps
Mean arrival (port budgets)               267.58 ps             182.24 ps
========================================  ====================  ====================

The first three rows are the own clock check on the final database of release 1.3 (run R20) with its extraction and the SDC's derates. The mean arrival is the one that the port budgets count from (sign-off's ``clock_arrival`` figures of R20). The spare flops and clock gates are on no tree and are left out. For balancing on the spine, take the mean arrival of the corner in question.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. The chip must deliver it synchronized, because the block registers it once on entry and has no synchronizer of its own. The registered reset clears the control state, abandons any block in flight, and leaves the SRAM contents as they are. The ports then behave as follows.

====================  ===================================  ============================================
Port                  While the internal reset lasts       After it
====================  ===================================  ============================================
``s_hist_tready``     0                                    0 until the histogram clear is done, then 1
``s_enc_tready``      0                                    0 until the table of a new block is built
``m_out_tvalid``      0                                    0 until a new packet has a beat to send
``m_out_tready``      No effect (``m_out_tvalid`` is 0)    Drains the output as usual
Stream inputs         No transfer (TREADY is 0)            Taken once the port is ready
====================  ===================================  ============================================

The cycle in which ``s_hist_tready`` first rises, and what the receiver on ``m_out`` must do with a packet that a reset cuts off, are given in the interface document (HORNERO-RANS interface, section Reset). A transfer on the edge where ``rst_n`` is first sampled low still completes on the port, and the block then discards it. After reset the DMA must start over with a new block on both streams. A beat offered in the first cycle after reset waits until its port is ready and is not lost.

Scan
----

The block has full scan in 16 chains, balanced within one flop, from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east. Its 14,664 flops give chains of 916 and 917 flops (run R12), so a full load takes 917 shift cycles, about 9.2 us at 10 ns. The scan flops have only an inverting output, so the data is inverted once at each flop of a chain. The chain lengths and their order come with the final netlist. Shift runs at 100 MHz (10 ns) with ``scan_en`` at 1, which also opens every clock gate in the block.

``scan_en`` must be 0 in functional operation. The functional timing views hold it at 0, so a path that depends on ``scan_en`` at functional speed is not timed. Capture runs with ``scan_en`` at 0 and is covered by the functional timing.

Spare cells
-----------

The layout holds 64 groups of spare cells, 1,600 cells in all, for a later change of the function in metal alone. Every spare is named ``spare_<unit>_<group>_<cell>`` (for example ``spare_crossbar_07_nand2_a``), and each group holds inverters, buffers, NAND, NOR, AOI, OAI, XOR, XNOR and AO22 gates, two scan flops, a clock gate and tie cells. Their inputs are tied low, their outputs are open, and no spare is on a scan chain or on the clock tree, so the chains and the timing views are those of the design alone. Each spare draws only leakage. A change that uses them keeps the base layers, and the abstract's pins and outline stay as they are, so the chip's own layout needs no change beyond new views of the block. The plan gives the groups' contents and placement (implementation plan, Spare cells).

Power
-----

The block's supply pins are on M9, at the top of an M8/M9 mesh with 10 straps of each rail. Signals use M1 to M7 only. The static IR-drop limit of 2% per rail belongs to the macro itself and is measured from its M9 pins. The drop in the chip's grid above those pins is the integrator's, and it adds to the macro's.

At the activity of the testbench's workload sign-off puts the block at 40.96 mW at TT (run R20):

==========================  ==========
Group                       Power (mW)
==========================  ==========
Clock network               6.17
Sequential                  7.09
Combinational               12.44
SRAMs (eight, estimate)     15.26
Total                       40.96
==========================  ==========

Of the total, 1.44 mW is leakage at TT, of which the spare cells add about 4 uW. The SRAMs draw what they drew in 1.0, because the RTL and the workload are the same: the histogram register files (``fakeregfile_64x64``) 1.84 to 2.83 mW each and the table banks (``fakeram_256x64``) 1.06 to 1.55 mW each.

The specification gives each SRAM a budget at full rate that the grid must carry, 2 mW per register file and 3 mW per table bank. The static drop was judged three times. The full-rate case was run on release 1.0's build (R12), whose own power is 8.5 mW higher, so it bounds the later releases from above:

============================================================  ===============  ===============
SRAM power in the analysis                                    VDD drop         VSS rise
============================================================  ===============  ===============
At the workload (R20)                                         1.145%, 8.0 mV   1.051%, 7.4 mV
Workload plus the budgets, 3 and 2 mW (R20, budget run)       1.923%, 13.5 mV  1.771%, 12.4 mV
Workload plus the views' full rate, 3.0 and 5.7 mW (R12)      3.52%, 24.7 mV   3.12%, 21.8 mV
============================================================  ===============  ===============

The first two meet the 2% limit. The register file view draws 5.7 mW at full rate, against its 2 mW budget, because it charges 2.69 pJ a clock pulse on each of its two ports. That is a property of the view, and the chip's power plan must take the larger figure. With it the drop inside the macro reaches 3.5%, worst over the histogram register files at the west end of the north and south edges. The drop maps are in runs/release.rst.

Hand-off views
--------------

The hand-off views are built by the Makefile from a clean checkout with the installed tools: ``make gds`` runs the flow to the final database and its GDS, and ``make views`` writes the rest into ``build/flow/views/``. ``make views-check`` then checks the abstract against the database, the timing models as Liberty and against the block's own timing, and the written SDCs against the mode SDCs (Hand-off views, in the run records). The text views of the release (the LEF abstract, the four timing models and both SDCs) are also committed in ``views/``, each naming its generator on its first line, and sign-off's ``rebuilt`` check compares them with the ones that ``make signoff`` builds.

==================================  =================================================  ==============================================================
View                                File in ``build/flow/views/``                      How it is made
==================================  =================================================  ==============================================================
GDS                                 ``hornero_rans.gds``                               The final layout, streamed with the cells' own layouts
LEF abstract                        ``hornero_rans.lef``                               ``write_abstract_lef`` on the final database, layers blocked whole
Timing model, SS, late (Liberty)    ``hornero_rans_slow_late.lib``                     ``write_timing_model`` with only the SS Liberty loaded
Timing model, SS, early (Liberty)   ``hornero_rans_slow_early.lib``                    The late model moved to the block's earliest output paths
Timing model, FF, late (Liberty)    ``hornero_rans_fast_late.lib``                     ``write_timing_model`` with only the FF Liberty loaded
Timing model, FF, early (Liberty)   ``hornero_rans_fast_early.lib``                    The late model moved to the block's earliest output paths
Netlist                             ``hornero_rans.v``                                 The final database without taps and fill
SPEF                                ``hornero_rans.spef``                              The ECO stage's extraction, the platform's one set of RC rules
SDC per mode                        ``func.sdc``, ``shift.sdc``                        ``write_sdc`` after reading each mode's SDC on the final database
==================================  =================================================  ==============================================================

Timing models
~~~~~~~~~~~~~

Each corner has two models of the same cell, ``hornero_rans``. The late model is read with ``-max`` and gives each output its latest clock-to-output path. The early model is read with ``-min`` and gives the earliest, so hold at the outputs comes from the block's fastest path. Both carry the same input setup and hold checks and the same clock latency arcs. The supply pins are ``pg_pin`` groups at the corner's voltage (VDD at 0.63 V at SS and 0.77 V at FF, VSS at 0 V). In OpenSTA the chip reads them with its own corners, and applies the derates of ``func.sdc`` to the top as it would anyway:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -max hornero_rans_slow_late.lib
   read_liberty -corner ss -min hornero_rans_slow_early.lib
   read_liberty -corner ff -max hornero_rans_fast_late.lib
   read_liberty -corner ff -min hornero_rans_fast_early.lib
   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late 1.05 -cell_delay
   set_timing_derate -early 0.95 -net_delay
   set_timing_derate -late 1.05 -net_delay
   set_propagated_clock [all_clocks]

The clock-to-output arcs take the top's ``-cell_delay`` derates like any cell arc. The setup and hold checks at the inputs would not, so they already hold the block's own variation under ``func.sdc``'s derates (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs' arcs, and checks 10% longer at the SRAM pins). The chip must therefore leave ``-cell_check`` derates off the macro, or the variation is counted twice. With these derates and a propagated clock, the models give the block's flat slack at every port within 2 ps at SS and FF on release 1.3's build (run R20, model minus block):

==================  ===========================  ===========================
Check               SS                           FF
==================  ===========================  ===========================
Setup at inputs     0.00 ps                      0.00 ps
Hold at inputs      0.00 ps                      0.00 ps
Setup at outputs    +0.28 to +0.81 ps            +0.29 to +0.73 ps
Hold at outputs     -0.70 to -0.25 ps            -0.72 to -0.25 ps
==================  ===========================  ===========================

A positive figure means that the model reads better than the block. These figures hold at the loads of ``func.sdc`` (4 fF on the TREADYs, 10 fF elsewhere). The late tables grow optimistic with the load, to 2.09 ps at 20 fF and 4.04 ps at 40 fF at SS (3.80 ps at FF) in a probe on release 1.1's build with these models (run R14, not repeated since), so an output loaded with more than 20 fF must add 4.1 ps to its setup margin at SS and 3.8 ps at FF, up to 40 fF. Hold errs the safe way. A top analysed without derates reads the inputs pessimistic, by up to 32.4 ps of setup and 24.8 ps of hold at SS (18.7 and 14.8 ps at FF, R20). A top whose derates are larger than ``func.sdc``'s must add the difference at the inputs itself, as that case has no figure here. Both libraries must be read. With the late model alone, hold at the outputs reads 9 to 174 ps better than the block at SS and 5 to 117 ps at FF (R14).

With an ideal clock OpenSTA leaves out the macro's internal clock latency (the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, 230 to 310 ps at SS), as it does for the top's own registers, so the ports' figures mean little before the chip's clock tree is built. The models are written from ``func.sdc`` without the input driving cell and the output loads, because the model would otherwise count the driver into every input arc and the 10 fF load twice at the outputs. They hold ``scan_en`` at 0, as ``func.sdc`` does, carry no arc for ``scan_en`` and model no shift timing.

Mode SDCs
~~~~~~~~~

The mode SDCs in ``views`` stand alone. The project's own SDCs find the register nearest the mean clock arrival with a helper of the sign-off tool, and the written copies name it instead: ``u_histogram/bank_slice[2].forward_data[36]$_DFF_P_/CLK`` as ``-reference_pin`` of every port delay, near the mean arrival of 267.58 ps at SS and 182.24 ps at FF (R20). In plain ``sta`` they give the same slack as the project's SDCs to 0.01 ps.

Operating rules
---------------

Each block is sent twice. The DMA first sends it forward on ``s_hist``, one configuration beat (TUSER = 1) followed by the bytes in order, and then sends it backward on ``s_enc``. On ``s_enc`` each beat holds one aligned 32-bit word of the block, with byte ``4m + j`` in bits ``8j + 7 : 8j``. The first beat is the last word of the block and may be partial, and word 0 comes last with TLAST. For a block of 10 bytes, for example, the encode stream is word 2 (bytes 8 and 9, TKEEP 4'b0011), then word 1, then word 0 with TLAST. The bytes on ``s_enc`` must be those counted on ``s_hist``.

The configuration (base, length and order mode) is kept per block. The next block's configuration beat and bytes may follow on ``s_hist`` at once. The slice holds them until the current block's table build has taken its copy of the configuration, and a block keeps that copy through its encode pass and trailer whatever later blocks send. A block sent with no configuration beat uses the previous block's configuration.

The two input streams must be driven independently. The slice holds ``s_hist`` after a block's TLAST until that block's table build has started, and a build waits for the previous block's packet to leave on ``m_out``. A DMA that waits for a beat of block ``k + 2`` to be taken on ``s_hist`` before it sends block ``k`` on ``s_enc`` will therefore deadlock. The output must also drain, because ``m_out_tready`` held low stops both input streams in turn.

The length field is copied into the trailer and is not used otherwise, because the block ends at the TLAST beat of each stream. If the length disagrees with the bytes delivered, the block still completes with the usual packet layout, but a decoder must reject the packet. The same holds when the bytes on ``s_enc`` differ from those counted on ``s_hist``, because a symbol can then meet a frequency of 0.

Over the testbench's workload the model (``python3 model/hornero_rans_model.py``, with placeholder build and header cycles) predicts 3.06 symbols a cycle sustained, and the testbench measures 3.067 on the RTL, against the specification's goal of 2.5, with both streams always valid and ``m_out_tready`` always 1. Gaps on the input streams or stalls on the output lower the figure.
