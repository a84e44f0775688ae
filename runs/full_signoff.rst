First whole sign-off runs (R1s, R2, R3)
=======================================

Three runs of the whole ``signoff run signoff/hornero_rans.toml`` (both modes, SS, TT and FF, extracted parasitics, power and IR drop at the workload's activity, DRC, LVS, the netlist checks), each at 8 threads. R2 and R3 ran ``make signoff`` in a clone of the repository under ``/var/cache``, so that nothing from the working tree reached them.

R1s: sign-off on the first routed database
------------------------------------------

A dry run (``make -n signoff``) of the new target ran the sign-off command for real, because make executes a recipe line that calls make. It judged R1's routed database (run R1, made stage by stage, see clock_tree_and_route.rst) with the configuration of commit 55b01fc and the working tree's bench, which then held uncommitted edits. It took 16 minutes. Every check that the pending list named for "not yet run" passed: gatesim, equiv, rtl, crossings, power, ir, drc and lvs; structure failed only on the two constant bits of ``m_out_tkeep`` (now allowed with their reason); slack and electrical failed as R1's record says. Figures: 41.5 mW at the workload (15.2 mW in the eight SRAMs, 6.9 mW of clock), static drop 1.15% (8.0 mV) of VDD, DRC 0 in the 75 windows that the deck checked.

R2: clean clone, clock gates cloned, scan reordered
---------------------------------------------------

``make signoff`` in a clean clone of commit 5e9dcb9, stopped during the tree and continued at commit e938b47 in the same clone (scan reorder and the ECO stage added). Because e938b47 changed ``flow/settings.tcl``, every stage from the floorplan on ran again; synthesis did not.

Clock tree. 38 clock gates with more than 64 registers were cloned into 160 (122 copies), and every gate became an LVT ICGx3. The scan reorder cut the chain links between clock leaves from 10,308 to 3,006. ``make clock-check`` on the repaired tree (placement parasitics, the platform's clock wire RC):

======  ===============  =========  ========================
Corner  Insertion (ps)   Skew (ps)  SRAM clock pins (ps)
======  ===============  =========  ========================
SS      458.5            59.2       397.6 to 426.1
FF      305.3            47.0       262.1 to 278.5
======  ===============  =========  ========================

R1 had 560 and 96 ps at SS, with the SRAMs about 240 ps before the latest flops. The SS insertion still misses the 350 ps target.

Repair after the tree (``cts_repair.rpt``), WNS and TNS in ps:

=============================  ===============  ===============  =========
Point                          SS setup         SS hold          FF hold
=============================  ===============  ===============  =========
After the tree                 -54.4 / -391.6   -52.0 / -6,425   -39.5 / -9,231
After repair                   +0.6 / 0         +27.4 / 0        +12.2 / 0
=============================  ===============  ===============  =========

8,139 hold buffers (R1: about 11,100 with a smaller margin). Global routing: no overflow, 21.3% of the resources (M2 42.6%, M3 36.1%, M4 19.4%, M5 9.9%, M6 5.0%, M7 0.5%), 741,096 um. Detailed routing: 0 violations, 0 antenna violations. Extracted with the platform's RC rules (the ECO stage's first step): setup -9.0 ps at SS on 16 endpoints (TNS -77.1), hold +11.6 ps at SS and +0.1 ps at FF, and 73 pins over the 320 ps slew limit.

R2's ECO then added 4 hold buffers and one threshold swap and routed the whole block again from its guides. The router reported no violation and the ECO's extraction read setup +3.8 ps and hold +4.0 ps at FF, but sign-off failed the result:

.. code-block:: text

   FAIL  routing  5 of 18 items passed: Corner_Spacing M2 1,260, M3 7,639, M4 1,661, M5 109;
         Min_Area M2 21,913, M3 1,531, M4 1,011, M5 244; and a few end-of-line faults on M3
   FAIL  drc      gds/wires: 18 database shapes missing from the GDS; M2.S.6 351, M3.S.6 2,024,
         V1.M2.EN.2 23,025, V1.S.3 12
   FAIL  lvs      gds/wires: the same 18 shapes
   FAIL  electrical  slew/func/SS: 34 pins over; worst u_histogram/place6705/A 0.3371 ns (at most 0.32)
   OPEN  slack    hold/func/FF: -0.00221 ns, scan_in[8] to u_histogram/bank_slice[2].entry[1].increment[19]$_DFF_P_/SI
   SIGNOFF FAIL hornero_rans (not signed off): 22 passed; failed: routing, drc, lvs, electrical; open: slack, record

Everything else passed, equiv and rtl with the cloned clock gates among them, gatesim on the final netlist, crossings, power (43.0 mW), ir (1.15%, 8.0 mV) and clocks. The full reroute was dropped from the ECO stage: it now swaps threshold flavours of the same footprint only, and fails if a cell is added, removed or moved. A first try with ``repair_design -match_cell_footprint`` for the slew misses inserted four buffers, which that guard stopped; a second crashed OpenROAD in the global router's callback until the router was started around the swaps.

R3: slew margin on global routes, ECO by threshold swaps
--------------------------------------------------------

``make signoff`` at commit ef8731b in a second clone. Its stages up to the repaired tree were copied from R2's build with their input stamps, which match, because no script before routing changed between the two commits; from routing on it ran from the committed scripts. Routing repaired slew and capacitance with 20% of margin on the global routes (26 buffers in 15 nets, 3 resized) and added 200 hold buffers there; global routing again had no overflow (21.3% of the resources), detailed routing 0 violations and 0 antenna violations.

The ECO stage's extraction of the routed block read setup -9.8 ps at SS (TNS -15.2), hold +22.2 ps at SS and +3.2 ps at FF, and 53 pins still over the 320 ps slew limit (worst 340.6 ps, loads of one net in the histogram unit). One threshold swap of the same footprint took setup to +8.1 ps, but its extraction then read hold -3.9 ps at FF on one endpoint, which the stage reports and does not mend.

Sign-off's verdict on R3 (24 minutes at 8 threads):

.. code-block:: text

   FAIL  lvs          gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at
                      80.934 12.843 um, on M2 at 190.374 21.717 um ... and 12 more
                      opens: 2 of 101281 nets open: u_crossbar/_13824_, u_crossbar/_03601_
   FAIL  electrical   slew/func/SS: 14 pins over; worst u_histogram/_23786_/A 0.3257 ns (at most 0.32)
                      slew/func/FF: 53 pins over; worst u_histogram/_23786_/A 0.3406 ns (at most 0.32)
   FAIL  parasitics   2 of 101254 loaded nets have no or partial parasitics: u_crossbar/_03601_, u_crossbar/_13824_
   OPEN  slack        hold/func/FF: -0.004952 ns, scan_in[7] to u_histogram/bank_slice[2].entry[5].increment[16]$_DFF_P_/SI;
                      2 of 30233 endpoints miss (the same in shift)
   FAIL  drc          gds/wires as in lvs; M2.S.2 1, M2.S.6 342, M3.S.6 1954, V1.M2.EN.2 22913, V1.S.3 21
   FAIL  routing      opens: the same 2 nets; Corner_Spacing M2 1174, M3 7618, M4 1789, M5 119, M6 2;
                      a few end-of-line and spacing faults on M3 and M4
   OPEN  record       runs/signoff.csv not written
   SIGNOFF FAIL hornero_rans (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, electrical;
                open: slack, record

Passed: bench, coverage (99.8% of lines, 99.4% of branches), mutants (93% and 90%), gatesim on the final netlist, equiv and rtl (with the cloned clock gates), structure, crossings, size, placement, macros, grid, power, ir, corners, clocks, sdc, constrained, exceptions. Figures: 102,108 placed cells, 58.3% utilization with fill left out, setup +8.1 ps at SS (+264 ps at FF), hold +8.3 ps at SS and +1.9 ps at TT, mean clock arrival 361 ps at SS with 65 ps of skew (sign-off's own figures), 43.0 mW at the workload (15.3 mW in the SRAMs, 8.3 mW of clock, 1.4 mW leakage at TT), static drop 1.15% (8.0 mV).

The routing, DRC and LVS faults did not appear in R1, whose layout sign-off passed. R2 and R3 share what changed since: port buffers, cloned LVT clock gates, reordered chains, and an ECO stage that starts the global router incrementally on the routed block (R2 to route everything again, R3 around one threshold swap). The two open nets run into two buffers of the crossbar (``place5953``, ``place6784``); whether R3's swap touched them was not read.

Run R3r then told the two apart: ``signoff run --only routing`` on R3's routed database before its ECO (``route.odb``, linked as the final database in a scratch clone) passed, 6 of 6 items in 459 s. The router's own work is clean; the faults come from the ECO stage, which starts the global router incrementally on the routed block (``global_route -start_incremental`` and ``-end_incremental``) around its swaps, and in R2 around its reroute. The missing GDS shapes and the two open nets are likely of the same cause, but DRC and LVS were not run on ``route.odb``. The next ECO must swap cells without the incremental global router (the swap crashed OpenROAD without it) or be left out; until then ``route.odb`` is the better database, with setup -9.8 ps at SS on 5 endpoints and hold +3.2 ps at FF by the ECO stage's extraction.

The own checks on R3's final database (``make own-checks`` inside ``make signoff``): the floorplan targets pass (utilization 54.1% of the synthesized scan netlist, aspect 1.312, SLVT 23.0% of 102,108 logic cells, macros, halos, pin sides, supply pins, scan flops, routing layers). The clock check, on the ECO stage's extracted parasitics, misses insertion at SS, 418.1 ps against 350 (sign-off's own mean arrival is 361 ps), and meets skew (70.4 ps at SS, 44.1 ps at FF) and FF insertion (262.0 ps). SRAM power on R3's power table: register files 2.35, 1.84, 2.76 and 2.83 mW against 2 mW (three over), table banks 1.06 to 1.55 mW against 3 mW. The scan shift simulation on R3's final netlist passed: all 16 chains traced (916 and 917 registers, 14,664 in all, matching ``scan_order.txt``) and a pseudo-random sequence shifted through them under Icarus for 1,898 cycles (``SCAN-SHIFT PASS``). The four-state reset run of the final netlist failed: the five control outputs (both TREADYs, ``m_out_tvalid``, ``m_out_tlast``, ``m_out_tkeep``) were known in every cycle after release, but ``scan_out`` was unknown in all 100, because each chain now ends on a data register without reset (on the synthesized netlist the scan outputs were tied low). ``make signoff`` therefore ended with ``own checks failed: clock-check four-state-final sram-power``.

Worst paths
-----------

Worst setup path at SS (sign-off, ``timing/func/SS/setup.rpt``), between regions:

.. code-block:: text

   Startpoint: u_front_end/window_request[8]$_SDFF_PN1_ (clocked at 0.4053 ns, behind the window gate)
   Endpoint:   u_crossbar/due[10]$_SDFF_PP0_ (clocked at 0.3417 ns after the period, ungated tree)
   0.0081 slack (MET)

Worst hold path at FF: from ``scan_in[7]`` (input delay 0, through the port buffer and the chain's input buffer) into the first register of its chain, -0.0050 ns. The scan links inside the chains meet hold.

Clock tree (``make clock-check`` on R3's final database with its extracted parasitics, ``eco_after.spef``):

.. code-block:: text

   ss registers: 347.7 to 418.1 ps; SRAM clock pins: 347.4 to 384.8 ps, spread 37.4 ps
   FAIL ss insertion_delay: 418.1 ps at u_histogram/bank_slice[3].entry[6].address[4]$_DFF_P_/CLK, at most 350
   PASS ss skew: 70.4 ps over the registers, at most 80
   ff registers: 217.9 to 262.0 ps; SRAM clock pins: 215.9 to 236.4 ps, spread 20.5 ps
   PASS ff insertion_delay: 262.0 ps     PASS ff skew: 44.1 ps

Congestion (global routing of R3, ``route.log``): no overflow on any layer; use 42.6% on M2, 36.1% on M3, 19.4% on M4, 9.9% on M5, 5.0% on M6, 0.5% on M7, 21.3% in all.

The layout picture (``routed.png``, made from R2's final database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``; R3 places the same cells but for the repair buffers of its routing stage) shows the units in the plan's regions: the histogram unit (green) west between its register-file pairs, the builder (blue) north-west, the crossbar (orange) in the middle between the table-bank pairs, the lanes east, the packer (yellow) east of the crossbar.

.. image:: routed.png
   :width: 600

Static drop
-----------

``python3 scripts/ir_map.py`` on R3's sign-off output (worst drop per bin in mV, north up). The worst bins lie at the west register-file pairs, north and south:

.. code-block:: text

   VDD: worst drop 8.03 mV over 542338 pins, 8 x 6 bins over x 2.2-209.0 um, y 2.4-159.6 um, north up
      3.67  8.03  2.71  1.68  2.41  2.40  2.83  2.56
      2.26  2.65  2.09  2.84  2.90  3.15  2.87  3.00
      0.92  1.60  1.94  2.48  3.18  3.47  2.48  2.13
      3.12  2.71  2.10  2.22  2.22  3.02  3.29  2.36
      2.14  4.79  3.13  3.81  2.38  2.96  3.41  3.03
      2.50  8.02  3.57  1.70  2.81  2.23  2.24  2.64
   
   VSS: worst rise 7.36 mV over 542338 pins, 8 x 6 bins over x 2.2-209.0 um, y 2.2-159.8 um, north up
      1.37  4.95  1.45  1.31  1.56  1.45  1.89  1.97
      1.63  1.98  1.61  2.81  2.71  2.71  2.57  2.50
      0.78  1.54  1.83  2.37  3.02  3.21  2.36  2.32
      2.69  2.58  2.01  2.14  1.97  2.73  3.15  2.38
      1.91  3.36  2.65  3.18  2.28  2.99  2.87  2.67
      2.12  7.36  3.43  1.38  2.43  1.88  2.01  2.30
