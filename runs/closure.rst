Closure runs (R4a, R4, R4L, R5, R6)
===================================

Runs made to close the items that R3 left open (see full_signoff.rst). Each ran in a clone of the repository under ``/var/cache``; the stages that a run reused are named with it. Figures are sign-off's own unless said.

R4a: R3's routed database, ECO by threshold swaps without the routers
---------------------------------------------------------------------

R3's clone (commit ef8731b) with ``flow/scripts/eco.tcl`` of commit 78bc3b5, ``make signoff NUM_CORES=4``: the ECO stage ran again on R3's ``route.odb``, then the GDS and sign-off. The new ECO swaps threshold flavours by odb alone and starts neither router: 24 swaps for setup (extracted, -9.8 to +8.1 ps at SS) and one for hold (+4.0 ps at FF by its own extraction).

What sign-off found before the run was stopped (its DRC, mutants and the own checks were not reached; the run was stopped to free the cores for R5):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  lvs          gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 12.843 um, ...
   OPEN  slack        hold/func/FF: -0.001024 ns, scan_in[7] to u_histogram/bank_slice[2].entry[5].increment[16]$_DFF_P_/SI
   FAIL  electrical   slew/func/FF: 53 pins over; worst u_histogram/_23786_/A 0.3406 ns (at most 0.32)
   FAIL  routing      rules/Min_Area/M2: 21972 ...
                      note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Three causes were read from it:

- The two open nets of R3 are gone (parasitics passes), so R3's incremental global route in the ECO cut them.
- The routing faults remain without any router. The ECO stage extracts the block and then wrote its database: ``extract_parasitics`` drops the router's patches, so the database lost them. R3r's database was written by the routing stage before any extraction, which is why it passed. The swaps now go to ``eco_swaps.txt`` and ``flow/scripts/eco_apply.tcl`` applies them to ``route.odb`` as the router wrote it, in a session without extraction (commit da69427).
- The 17 shapes missing from the GDS come from the GDS stream, not from the ECO: KLayout's DEF reader warned "Joining path (or parts of it) because of short-edged begin or end segments" on 19 wires of M2, and the joined wire ends where its short last segment ends, without the extension of the segment before it (6 nm, centred at the reported points, for example x = 190.374 um for a wire whose segments end at 190.377 and 190.380 um). ``flow/scripts/gds.py`` now reads those warnings and adds each segment of the named wires as the database's rectangle (commit cc47f9b): 38 rectangles on R3's block.

R4: tree in SLVT, chain tails with reset, port hold margin, fanout limit
-------------------------------------------------------------------------

``make signoff NUM_CORES=8`` at commit 78bc3b5 in a new clone, with synthesis and the stages up to scan stitching copied from R3's build with their input stamps (no script before the tree changed). What changed against R3:

- Clock tree buffers, root, port buffer and gates in SLVT (R3's routed tree with its 2,556 buffers and gates swapped to SLVT read 297.0 to 360.7 ps of insertion at SS on R3's extraction, against 347.7 to 418.1 ps).
- Each scan chain ends on a register with synchronous reset: 16 of 16 chains, links between clock leaves 3,012 (R3: 3,006).
- Input ports' hold repaired with 20 ps more margin (R3: scan_in[7] -5.0 ps at FF in sign-off, +3.2 ps by the flow's extraction).
- A fanout limit of 64 for the routing stage's slew repair (R3's 53 slew misses were the loads of one 97-load net).

Figures: 7,933 hold buffers after the tree; on global routes setup -3.0 ps at SS after repair; detailed routing 0 violations, 0 antenna violations. The ECO stage's extraction read setup +8.6 ps at SS, hold +30.3 ps at SS and +2.8 ps at FF, so it swapped nothing, but 1,509 pins over the 320 ps slew limit (worst 425.1 ps at u_packer/_07190_/A1): the fanout repair had split the large nets with BUFx2 buffers of up to 64 loads (``u_packer/fanout15368``), whose new nets had no global route when the same round judged slew. The routing stage now repairs slew a second time once those nets are routed (commit da69427). Own clock check on R4's final database with its extraction: insertion 298.4 to 353.9 ps at SS (**misses** 350 by 3.9 ps), skew 55.5 ps; FF 203.4 to 242.8 ps, skew 39.4 ps.

R4's whole sign-off run was stopped at its start, by a kill meant for another run's processes, and was not repeated: the slew misses were known from the ECO stage's report, and R5 followed.

R4L: layout checks of R4 with the corrected ECO and GDS
-------------------------------------------------------

R4's clone with ``eco.tcl``, ``eco_apply.tcl``, ``gds.py`` and the Makefile of commit da69427: ``make gds NUM_CORES=4`` (the ECO ran again on R4's ``route.odb``, no swap), then ``signoff run ... --only routing,lvs,drc,parasitics -j 3``. Its pending list was R3's, so each check that passed failed only on "nothing fails under the pending row":

.. code-block:: text

   FAIL  lvs          7 of 8 items passed   fail pending/*: nothing fails under the pending row hornero_rans:lvs
   FAIL  parasitics   3 of 4 items passed   fail pending/*: nothing fails under the pending row hornero_rans:parasitics
   FAIL  routing      6 of 7 items passed   fail pending/*: nothing fails under the pending row hornero_rans:routing
   FAIL  drc          3 of 4 items passed   fail pending/*: nothing fails under the pending row hornero_rans:drc

So the routed block of R4 passes sign-off's routing, DRC (the kit's deck), LVS and parasitics checks once the ECO keeps the router's patches and the GDS keeps the joined wires' ends. The four rows were removed from signoff/pending.

R5: ECO stage of da69427 with a new tree, lost with its machine
---------------------------------------------------------------

``make signoff NUM_CORES=8`` at commit da69427 (then 9ed1790, whose changes are records and the pending list only) in a new clone, with the stages up to scan stitching copied from R4's build and the clock tree of commit e95ed99 (gates cloned above 16 registers), whose two stages ran at 3 threads. Figures from its logs: after the tree's repair setup +0.5 ps at SS, hold +10.8 ps at FF, 7,618 hold buffers; on global routes 1,698 pins over the slew limit after the first repair round and none after the second, setup -0.7 ps at SS. The machine that held the run was replaced during detailed routing, with its build folders, so R5 has no routed database and no sign-off figure. R6 rebuilt the same commit from a clean checkout.

R6: the whole flow and sign-off from a clean checkout
-----------------------------------------------------

``make signoff NUM_CORES=8`` at commit 9ed1790 in a new clone with an empty build folder, on a new machine: synthesis to GDS in 63 minutes, sign-off in 21, the own checks in 11. The tree and its repair gave the same figures as R5's logs to the last digit (setup +0.5 ps at SS and hold +10.8 ps at FF after repair; after the routing stage's two slew rounds 0 pins over the limit and setup -0.7 ps at SS). Global routing had no overflow (use: M2 42.9%, M3 36.7%, M4 19.8%, M5 10.3%, M6 5.5%, M7 0.7%), and detailed routing ended with 0 violations. The ECO stage's extraction read setup +8.1 ps at SS and hold +0.9 ps at FF; it made one threshold swap for hold at SS.

Sign-off's verdict (the pending list was R3's, so slack and electrical failed only on their stale rows):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row hornero_rans:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row hornero_rans:slack: remove the row
   PASS  lvs, parasitics, routing, drc, ir, power, gatesim, equiv, rtl, mutants, coverage, bench, clocks, corners, macros, ...
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL hornero_rans (not signed off): 25 passed; failed: slack, electrical; open: record;
                not applicable: lock, frozen, antenna, rebuilt, levels, faults

So every check of sign-off passes on R6's layout; what kept it from a verdict of OPEN or PASS was the pending list. Figures from its report: setup +8.1 ps at SS, +189.6 ps at TT, +247.7 ps at FF; hold +35.7 ps at SS, +18.5 ps at TT, +0.9 ps at FF, the same in ``shift``; setup in ``shift`` +5.68 ns at SS; 103,110 placed cells; 49.4 mW at the workload at TT (14.6 mW of clock, 15.3 mW in the SRAMs); static drop 1.165% (8.2 mV); 0 DRC markers in the 75 windows that the deck checked (41,895 stock markers in 16 rules not judged); clock latency 293.6 ps at SS, skew 41.7 ps, port skew 23.1 ps.

Worst setup path at SS (sign-off's ``timing/func/SS/setup.rpt``, ns), between the builder and the crossbar:

.. code-block:: text

   Startpoint: u_builder/table_order$_SDFFE_PP0P_        clock at 0.3182 (register tree, behind 7 delay buffers)
   Endpoint:   u_crossbar/request_time[55]$_DFF_P_       clock at 0.2559 (behind a cloned gate)
     u_crossbar/place6057/Y (BUFx10_ASAP7_75t_L)  fanout 62    0.5577
     u_crossbar/_28336_/Y (AND4x2_ASAP7_75t_SL)                0.9296
     ...request_time[55]$_DFF_P_/D                              1.1377 arrival, 1.1457 required
                                                                0.0081 slack (MET)

Worst hold path at FF (both modes): ``u_builder/write_cumulative[0]$_DFF_P_`` to the data pins of ``table_bank[0].u_bank/u_sram``, +0.9 ps, against the view's own 50 ps hold. The SDC of this run derated the SRAMs' arcs by 10% and left their checks as the typical view gives them.

The tree builder's report (``build/flow/cts_clock.rpt``, estimated wires) put the register tree behind 65 delay buffers, inserted to balance it with the SRAM clock pins; the own clock check on the final database with the ECO stage's extraction:

.. code-block:: text

   ss registers: 289.7 to 334.9 ps, SRAM clock pins 294.5 to 307.8 ps
   PASS ss insertion_delay: 334.9 ps at u_crossbar/result[104]$_DFF_P_/CLK, at most 350
   PASS ss skew: 45.2 ps over the registers, at most 80
   PASS ff insertion_delay: 225.0 ps, PASS ff skew: 29.4 ps

Static drop of VDD in mV over 12 x 8 bins, north up (``python3 scripts/ir_map.py``); the worst bins lie south-west, between the histogram register files at the south edge:

.. code-block:: text

   3.20  6.78  6.45  2.87  2.23  1.65  0.00  2.45  2.54  3.16  3.07  2.70
   2.05  2.69  3.52  2.92  2.45  2.63  2.30  2.26  3.01  3.16  3.35  2.95
   1.94  2.85  1.91  1.91  2.18  2.99  3.64  3.89  3.82  3.57  2.88  2.12
   1.87  2.37  1.75  1.62  1.91  2.66  3.39  3.49  3.30  2.90  3.22  2.16
   2.10  1.90  2.09  2.35  2.49  2.79  3.06  2.92  4.04  4.30  2.73  2.53
   2.60  2.58  2.72  2.10  2.57  2.66  2.31  2.71  3.52  3.83  3.51  3.28
   2.72  3.25  5.94  4.47  2.97  3.71  2.13  3.63  3.33  4.16  3.53  3.00
   2.40  6.88  8.15  3.70  2.49  2.33  0.00  3.36  2.06  2.23  2.20  2.60

Own checks: floorplan check passes (utilization 54.1%, aspect 1.312, SLVT 27.6% of 103,110 cells, pins and macros as planned); clock check passes; the scan shift passes through all 16 chains of the final netlist (916 and 917 registers); SRAM power fails as before (register files 2.35, 1.84, 2.76 and 2.83 mW against 2 mW). The four-state run of the final netlist failed on 2 of the 16 ``scan_out`` bits (bits 0 and 10, unknown in all 100 cycles after release; the five control outputs known in every cycle): those chains ended on remainder registers of the reciprocal divider, which synthesis names ``$_SDFF_PP0_`` but whose clear is the divider's own step logic, not the reset. That led to R7.

R7: chain tails by simulated reset, and the first SIGNOFF PASS
--------------------------------------------------------------

R6's build copied into a new clone at commit d952e56 (chain tails chosen by the timer's logic simulation under reset; pending rows of slack, electrical, record and the clock tree targets removed), then ``make signoff NUM_CORES=8 SIGNOFF="signoff run signoff/hornero_rans.toml -j 8 --record"``: the stages from the tree on ran again. The simulation found 544 registers that reset loads with a constant; 14 of the 16 chains had one, chains 9 and 10 none (links between clock leaves 3,448). Tree repair: setup +0.6 ps at SS, hold +13.8 ps at FF. Detailed routing 0 violations; the ECO stage's extraction read setup +8.1 ps at SS and hold +0.9 ps at FF, one swap for hold.

.. code-block:: text

   SIGNOFF PASS hornero_rans: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures from its report, which ``runs/signoff.csv`` recorded: setup +4.7 ps at SS (``u_crossbar/take`` to ``u_crossbar/lane_step[258]``, inside the crossbar), +189.3 ps at TT, +248.9 ps at FF; hold +35.8 ps at SS, +19.7 ps at TT, +1.7 ps at FF (``u_builder/write_cumulative[9]`` to the data pins of ``table_bank[0]``), the same in ``shift``; 103,113 placed cells; 49.4 mW at the workload at TT; static drop 1.165% (8.2 mV); 0 DRC markers in the 75 windows checked. Own checks: floorplan, clock tree (insertion 338.5 ps at SS and 228.2 ps at FF, skew 46.3 and 30.5 ps) and the scan shift pass; SRAM power fails as in R6; the four-state run read ``scan_out`` bits 9 and 10 unknown in all 100 cycles after release, the two chains without a register that reset loads. Each such chain now takes one from another chain in exchange for its tail (commit 32842f0), which R8 ran.

R8: every chain ends on a register that reset loads; SIGNOFF PASS
-----------------------------------------------------------------

R6's build copied into a new clone at commit 32842f0, then ``make signoff NUM_CORES=6 SIGNOFF="signoff run signoff/hornero_rans.toml -j 6 --record"`` (6 threads, since R7 held 8 of the 15 cores): the stages from the tree on ran again, and ``runs/signoff.csv`` holds this run's figures. The scan reorder gave 16 of 16 chains a tail that reset loads, chains 9 and 10 by exchange (``lane[2].u_lane/fresh[7]`` from chain 6 and ``u_packer/read_pointer[0]`` from chain 13), with 3,451 links between clock leaves. Tree repair: setup +0.6 ps at SS, hold +13.8 ps at FF. Global routing had no overflow (use: M2 42.9%, M3 36.7%, M4 19.9%, M5 10.4%, M6 5.3%, M7 0.7%), detailed routing 0 violations. The ECO stage's extraction read setup +4.5 ps at SS and hold -0.2 ps at FF on one endpoint; its four hold swaps undid each other, so the final database is the routed one.

.. code-block:: text

   SIGNOFF PASS hornero_rans: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone that has no copy of the locked limits beside it; the limits file in ``signoff/`` is read all the same. Figures from sign-off's report:

=====================================  =============================================================
Setup, func                            +4.5 ps at SS, +192.5 ps at TT, +247.8 ps at FF
Hold, func and shift                   +26.3 ps at SS, +13.9 ps at TT, +2.3 ps at FF
Setup, shift at SS                     +5.67 ns
Placed cells                           103,115 (93,210 synthesized)
Power at the workload, TT              49.4 mW: 14.6 mW clock, 15.3 mW SRAMs, 1.7 mW leakage
Static drop                            1.165% (8.2 mV) of VDD, worst between the south-west register files
DRC                                    0 markers in the 75 windows checked (41,917 stock markers in 16 rules not judged)
Clock                                  mean latency 297.0 ps at SS, skew 41.6 ps, port skew 22.5 ps, slew 37.4 ps
Coverage and mutants                   lines 99.8%, branches 99.4%; mutants 93.3% killed (control 90.0%)
=====================================  =============================================================

Worst setup path at SS (``timing/func/SS/setup.rpt``, ns), from the front end to the histogram unit, between regions:

.. code-block:: text

   Startpoint: u_front_end/hist_update_context[14]$_DFF_P_      clock at 0.3208 (behind u_update_gate)
   Endpoint:   u_histogram/bank_slice[0].entry[9].increment[6]$_DFF_P_   clock at 0.2633 (behind a cloned gate)
     u_front_end/_1766_/Y (INVx1_ASAP7_75t_R)   fanout 8, slew 0.156   0.4625
     u_histogram/_15136_/Y (XNOR2x2_ASAP7_75t_SL)                      0.8437
     ...increment[6]$_DFF_P_/D                                         1.1582 arrival, 1.1627 required
                                                                       0.0045 slack (MET)

Worst hold path at FF, both modes: ``u_builder/write_cumulative[1]$_DFF_P_`` to the data pins of ``table_bank[0].u_bank/u_sram``, +2.3 ps. Worst shift setup at SS: ``scan_en`` to ``u_packer/m_out_tdata[14]``, +5.67 ns against the shift budget.

Routed signal wire against the tracks (``python3 scripts/route_map.py build/flow/6_final.def``), 12 x 8 bins of 17.6 x 20.2 um, north up; M3, the busiest layer, peaks at 54% in the middle, where the crossbar meets the builder and the histogram unit; the bins over the table banks, north and south of the middle, are nearly empty:

.. code-block:: text

   layer     wire um   use %  worst bin %
   M2         148173    16.7         32.6
   M3         231817    24.4         54.3
   M4         128728    18.1         65.2
   M5          50925     7.1         42.1

   M3
     2.7   1.5   6.6  11.1  12.9   7.3   0.4   2.2   6.6  19.5  14.2   4.1
    18.4  19.6  29.3  24.0  24.0  19.8   1.3  11.0  11.2  29.2  24.1  18.3
    21.6  29.8  32.9  28.2  27.8  30.7  22.6  32.7  27.8  24.5  28.5  22.1
    26.5  33.5  27.3  23.4  25.5  35.7  40.9  39.9  39.9  32.0  30.7  27.5
    30.2  41.0  37.8  28.8  41.1  51.0  52.3  53.1  49.3  31.5  24.4  20.2
    37.1  38.7  37.4  54.3  53.6  47.9  31.2  41.9  31.9  21.1  18.9  13.4
    28.2  22.7  30.7  39.2  40.3  36.3   1.1  21.0  10.8  23.9  22.6  17.5
     1.0  10.2  17.3  18.2  18.4   5.8   0.4   9.1   6.2  19.0  15.4   6.2

Static drop of VDD in mV (``python3 scripts/ir_map.py build/signoff/hornero_rans``), north up, the same map as R6's to within 0.04 mV a bin; worst 8.15 mV in the south-west, between the histogram register files:

.. code-block:: text

   3.20  6.78  6.45  2.87  2.23  1.65  0.00  2.45  2.54  3.16  3.06  2.69
   2.05  2.69  3.52  2.92  2.45  2.63  2.30  2.26  3.01  3.16  3.35  2.96
   1.93  2.85  1.91  1.92  2.18  3.00  3.64  3.89  3.82  3.56  2.88  2.16
   1.87  2.37  1.75  1.61  1.91  2.66  3.39  3.49  3.28  2.90  3.22  2.16
   2.10  1.91  2.09  2.35  2.49  2.78  3.06  2.91  4.03  4.30  2.73  2.53
   2.60  2.58  2.72  2.10  2.57  2.67  2.29  2.72  3.51  3.83  3.50  3.28
   2.72  3.25  5.93  4.48  2.97  3.70  2.13  3.59  3.33  4.16  3.53  3.00
   2.40  6.88  8.15  3.70  2.48  2.31  0.00  3.39  2.06  2.23  2.20  2.60

Own checks on the final database (``make own-checks``, run by ``make signoff``):

.. code-block:: text

   PASS utilization: 54.1% ..., PASS aspect: 1.312, PASS slvt_share: 27.6% of 103115 cells, at most 32%
   PASS ss insertion_delay: 338.9 ps at u_crossbar/result[104]$_DFF_P_/CLK, at most 350
   PASS ss skew: 45.1 ps over the registers, at most 80
   PASS ff insertion_delay: 228.4 ps, PASS ff skew: 29.4 ps
   SCAN-SHIFT PASS
   KNOWN   scan_out: 0 of 100 cycles unknown after release
   FOUR-STATE PASS
   SRAM-POWER FAIL: 3 of 8 SRAMs over budget   (register files 2.345, 1.842, 2.762, 2.832 mW against 2 mW)
   own checks failed: sram-power

``make views NUM_CORES=4`` on R8's build then wrote the hand-off views in 4 minutes; the SS timing model's clock tree path reads 308.6 and 331.2 ps at its latest, the FF model's 210.9 and 219.9 ps.

The layout picture ``routed.png`` is made from R8's final database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.

What stays open after R8, each in ``signoff/pending``: SRAM power of three histogram register files (the histogram's read and write rate at the workload, not the layout), the cell count against the specification's estimate, the chain length (916 and 917 flops against 700, from the register count), and four surviving mutants with their reasons.

R9: the whole flow and sign-off from a clean checkout at 8 threads
------------------------------------------------------------------

A clean clone of commit 0939cbb with an empty build folder, then ``make signoff NUM_CORES=8 SIGNOFF="signoff run signoff/hornero_rans.toml -j 8 --record"``: the GDS in 56 minutes (synthesis 2, the stages to global placement 14, tree and repair 5, routing 33, ECO and GDS 2), sign-off in 17, the own checks in 10.

.. code-block:: text

   SIGNOFF PASS hornero_rans: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   own checks failed: sram-power

The figures that ``--record`` wrote equal R8's in every digit (setup +4.542 ps at SS, hold +2.278 ps at FF, 93,210 synthesized cells, 49.4112 mW, 581,867 um of wire), and so do the own checks' (103,115 placed cells, SLVT 27.6%, insertion 338.9 ps at SS and 228.4 ps at FF, skew 45.1 and 29.4 ps, the same SRAM power). R8's mix of 8 threads up to scan stitching and 6 after it changed nothing that sign-off or the own checks read.

R10: more hold margin at the SRAM inputs, and an ECO that keeps its hold swaps
-------------------------------------------------------------------------------

Two findings on R8. Its worst hold at FF, +2.3 ps on table bank 0's write data, had read +17.7 ps on the repaired tree with estimated wires: a timing run of R8's final database on sign-off's FF parasitics (not sign-off's own, 2 ps apart from it on that pin) put 30 SRAM data and address pins and 10 register pins within 10 ps of hold. And the ECO stage's hold rounds took back in each round the swap of the round before (FF hold -0.2, +2.3, -0.2, +2.3, -0.2 ps), since any cell that differed from the routed block went back.

The changes: in the repair on global routes the SRAMs' clock pins take 15 ps more hold uncertainty than the clock's 10 ps, for that repair only (``flow/scripts/route.tcl``); in the ECO only setup swaps go back, a cell goes back or slower only where the setup slack through it exceeds 40 ps, the rounds go to eight, and the ECO aims at 12 ps of hold. R10 copied R8's build up to the repaired tree into a new clone with these scripts and ran routing, the ECO, the GDS and sign-off at 6 threads by hand (R9 held the other cores).

The repair on global routes found 297 hold endpoints and added 301 hold buffers (R8: 111 and 106); setup on the global routes was the same as R8's (-0.7 ps at SS after repair). Detailed routing 0 violations, no antenna fault. The ECO's extraction read setup +0.0 ps at SS and hold +2.2 ps at FF, with the flow's SDC that leaves ``scan_en`` free; three hold swaps took FF hold to +5.9 ps.

.. code-block:: text

   SIGNOFF PASS hornero_rans: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Hold at FF rose from +2.3 to +8.0 ps (``u_crossbar/head[2]`` to ``u_crossbar/result[1450]``; the SRAM pins no longer lead), +19.8 ps at TT and +36.4 ps at SS. Setup at SS fell to +0.009 ps, on the crossbar path that led R7 (``u_crossbar/take`` to ``u_crossbar/lane_step[258]``): the new buffers changed the detailed routes, and the ECO, aiming at 0 ps of setup, had nothing to mend. 103,309 placed cells, SLVT 27.5%, 49.42 mW, static drop 1.165%. Own checks: clock tree pass (338.8 and 45.6 ps at SS, 228.1 and 29.9 ps at FF), scan shift and four-state pass, SRAM power fails as before; the floorplan check first failed in the copy, which lacked the scan stage's database that it reads, and passed once it was copied in (utilization 54.1%, aspect 1.312).

R10e: the ECO on R10's routed block, aiming at 8 ps of setup
-------------------------------------------------------------

R10's clone with the ECO's setup margin at 8 ps in place of 0 (``flow/settings.tcl``, commit f0e85ae), the ECO, GDS and sign-off run again by hand on R10's ``route.odb`` at 6 threads, and sign-off at 8. The ECO swapped 21 cells on 11 paths for setup (14 from RVT to LVT, 7 from LVT to SLVT) and 4 for hold; 23 cells differ from the routed block. Its extraction then read setup +8.3 ps at SS and hold +5.9 ps at FF with ``scan_en`` free.

.. code-block:: text

   SIGNOFF PASS hornero_rans: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.008277 hold_slack_ns=0.008023 ...

Setup +8.3 ps at SS (``u_builder/table_order`` to ``u_crossbar/request_time[55]``), +191.8 ps at TT, +248.3 ps at FF; hold as in R10: +36.4 ps at SS, +19.8 ps at TT, +8.0 ps at FF, both modes. 103,309 placed cells, SLVT 27.5%, 49.42 mW, static drop 1.165%, every other check as in R10. The ECO's own extraction and sign-off agreed on setup at SS to 0.1 ps in R10 and R10e.

One weakness of the ECO stage seen here: the line that it prints after its first hold round read setup -4023.5 ps at SS in R10 and R10e, and the next round, with no swap in between, read +0.0 and +8.3 ps. The timer's figures right after a round of master swaps are not to be trusted; the stage's final figures are taken after all swaps, and agreed with sign-off's.

R11: the whole flow and sign-off from a clean checkout of commit f0e85ae
-------------------------------------------------------------------------

A clean clone of commit f0e85ae (the scripts of R10e) with an empty build folder, then ``make signoff NUM_CORES=8 SIGNOFF="signoff run signoff/hornero_rans.toml -j 8 --record"``: the GDS in 58 minutes (synthesis and the stages to global placement 15, tree and repair 5, routing 35, ECO and GDS 3), sign-off in 17, the own checks in 10. R11 is the run of record, and ``runs/signoff.csv`` holds its figures. Every figure equals R10e's, which ran the same scripts on R8's tree at 6 threads.

.. code-block:: text

   SIGNOFF PASS hornero_rans: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=49.417 period_ns=0.941 setup_slack_ns=0.008277 hold_slack_ns=0.008023 ...
   own checks failed: sram-power

Tree repair added 7,618 hold buffers on 7,134 endpoints; the repair on global routes 301 on 297 endpoints, with the SRAM clock pins at 25 ps of hold uncertainty. Global routing had no overflow (use: M2 42.9%, M3 36.7%, M4 19.9%, M5 10.4%, M6 5.3%, M7 0.7%), detailed routing 0 violations, no antenna fault. The ECO's extraction read setup +0.0 ps at SS before it and +8.3 ps after 21 setup and 4 hold swaps.

=====================================  =============================================================
Setup, func                            +8.3 ps at SS, +191.8 ps at TT, +248.3 ps at FF
Hold, func and shift                   +36.4 ps at SS, +19.8 ps at TT, +8.0 ps at FF
Setup, shift at SS                     +5.67 ns
Placed cells                           103,309 (93,210 synthesized)
Power at the workload, TT              49.4 mW: 14.6 mW clock, 15.3 mW SRAMs, 1.7 mW leakage
Static drop                            1.165% (8.16 mV) of VDD, worst between the south-west register files
DRC                                    0 markers in the 75 windows checked; LVS by the command's tracing
Clock                                  mean latency 296.6 ps at SS, skew 42.0 ps, slew 37.1 ps
=====================================  =============================================================

Worst setup path at SS (``timing/func/SS/setup.rpt``, ns), from the table builder into the crossbar, between regions; the launching register's clock passes seven delay buffers that the tree builder put ahead of the register tree's root:

.. code-block:: text

   Startpoint: u_builder/table_order$_SDFFE_PP0P_        clock at 0.3173
   Endpoint:   u_crossbar/request_time[55]$_DFF_P_
     u_crossbar/place6057/Y (BUFx10_ASAP7_75t_L)   fanout 62, 67.8 fF   0.5621
     u_crossbar/_28336_/Y (AND4x2_ASAP7_75t_SL)                         0.9301
                                                                        0.0083 slack (MET)

Worst hold path at FF, both modes: ``u_crossbar/head[2]$_SDFF_PP0_`` to ``u_crossbar/result[1450]$_DFF_P_``, +8.0 ps; the SRAM write-data pins, which led in R6 to R9, no longer lead. Worst shift setup at SS: +5.67 ns.

Routed signal wire against the tracks (``python3 scripts/route_map.py build/flow/6_final.def``), 12 x 8 bins of 17.6 x 20.2 um, north up; within 0.5 points a bin of R8's:

.. code-block:: text

   layer     wire um   use %  worst bin %
   M2         148457    16.7         33.2
   M3         232173    24.4         54.6
   M4         129181    18.1         64.9
   M5          50738     7.1         41.2

   M3
     2.7   1.6   6.6  11.2  12.9   7.3   0.4   2.2   6.6  19.6  14.2   4.0
    18.5  19.8  29.4  24.0  24.0  20.1   1.4  10.9  11.1  29.1  24.2  18.3
    21.5  29.8  33.0  28.3  28.1  30.7  22.7  32.8  27.9  24.5  28.7  22.2
    26.6  33.3  27.5  23.3  25.5  35.8  40.6  40.0  40.0  31.8  30.6  27.5
    30.2  41.5  37.9  28.7  41.1  51.1  52.7  53.2  49.1  31.4  24.5  20.3
    37.6  38.6  37.2  54.6  53.9  47.7  31.4  42.0  31.8  21.1  18.9  13.4
    28.1  22.8  30.9  39.6  40.5  36.0   1.0  21.1  10.7  23.8  22.5  17.5
     1.0  10.2  17.2  18.4  18.5   5.8   0.4   9.1   6.2  19.0  15.5   6.2

Static drop of VDD in mV (``python3 scripts/ir_map.py build/signoff/hornero_rans``), north up; worst 8.16 mV in the south-west, between the histogram register files (VSS rises by at most 7.46 mV):

.. code-block:: text

   3.20  6.78  6.45  2.87  2.23  1.65  0.00  2.45  2.54  3.16  3.06  2.69
   2.05  2.69  3.51  2.92  2.45  2.63  2.30  2.26  3.01  3.16  3.35  2.95
   1.93  2.85  1.91  1.92  2.18  3.00  3.65  3.89  3.82  3.57  2.88  2.16
   1.87  2.36  1.75  1.61  1.91  2.67  3.36  3.49  3.28  2.90  3.22  2.16
   2.10  1.91  2.09  2.35  2.51  2.79  3.06  2.91  4.04  4.30  2.73  2.53
   2.60  2.58  2.72  2.10  2.57  2.67  2.29  2.71  3.51  3.83  3.50  3.28
   2.72  3.25  6.00  4.48  2.97  3.70  2.13  3.60  3.33  4.16  3.53  3.00
   2.40  6.89  8.16  3.70  2.48  2.31  0.00  3.34  2.06  2.23  2.20  2.60

Own checks on the final database (``make own-checks``, run by ``make signoff``):

.. code-block:: text

   PASS utilization: 54.1% ..., 59.6% as placed; PASS aspect: 1.312; PASS slvt_share: 27.5% of 103309 cells, at most 32%
   PASS ss insertion_delay: 338.8 ps at u_crossbar/result[1393]$_DFF_P_/CLK, at most 350
   PASS ss skew: 45.6 ps over the registers, at most 80
   PASS ff insertion_delay: 228.1 ps, PASS ff skew: 29.9 ps
   SCAN-SHIFT PASS
   FOUR-STATE PASS   (the five control outputs and all 16 scan_out bits known in all 100 cycles after release)
   SRAM-POWER FAIL: 3 of 8 SRAMs over budget   (register files 2.345, 1.842, 2.762, 2.832 mW against 2 mW)
   own checks failed: sram-power

The layout picture ``routed.png`` is made from R11's final database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``. ``make views NUM_CORES=4`` on R11's build then wrote the hand-off views (GDS, LEF abstract, netlist, SPEF, the SS and FF timing models and both modes' SDC) in 2 minutes.

R11f and R11g: R11's database judged with the faults check and the new case
---------------------------------------------------------------------------

Commit 97002f9 added ten ``[[fault]]`` entries to the sign-off configuration (run F1, runs/faults.rst) and changed no flow script, constraint or RTL. R11f ran ``signoff run signoff/hornero_rans.toml -j 6`` (signoff 1.6d) from a checkout of 97002f9 on R11's build folder, so the database, GDS, netlist and power table were R11's. Sign-off took 22 minutes:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 122 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=93210 ... power_mw=49.417 period_ns=0.941 setup_slack_ns=0.008277 hold_slack_ns=0.008023 ...
   SIGNOFF PASS hornero_rans: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The 27 checks that passed in R11 passed again. The main figures shown equal R11's in every digit, and ``record`` passed against R11's ``signoff.csv``. ``faults`` and ``record``, which R11 did not apply, make 29. ``lock`` was not applicable because the checkout stood outside the project's usual place.

R11g ran the same command at 8 threads from a checkout of commit a750402 on the same build folder, after run C1 had added a block to the ``saturate`` case (runs/coverage.rst). Sign-off took 20 minutes and ended ``SIGNOFF PASS hornero_rans: 29 passed`` with the same main figures. ``gatesim`` ran the longer ``saturate`` case on the final netlist four times (37 us of simulated time each, against 32 us in R11), and each ended ``BENCH PASS``.

What stays open after R11, each in ``signoff/pending``: SRAM power of three histogram register files (the histogram's read and write rate at the workload, not the layout; the views are typical only, so the figures are estimates), the cell count against the specification's estimate, the locked cell limit that misstates that estimate, the chain length (916 and 917 flops against 700, from the register count), and four surviving mutants with their reasons. The ECO stage's figures right after a round of swaps are not reliable (R10e).
