Release run (R12)
=================

R12 is the run of record for release 1.0. It rebuilt commit 7389cec from a clean clone with an empty build folder, on 2026-12-23 at 8 threads (the views and the full-rate IR run at 4 and 3), and ran in this order:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF="signoff run signoff/hornero_rans.toml -j 8 --record"
   make views NUM_CORES=4            (with make ir-full-rate NUM_CORES=3 beside it)
   signoff run signoff/hornero_rans.toml --release -j 8 --out build/signoff/release
   make views-check NUM_CORES=4      (beside the release run)
   make views-check-fails NUM_CORES=4

The tagged commit ``v1.0`` adds this record, the README, the documents and the run table to 7389cec. None of those files is read by a flow stage or a check, and ``runs/signoff.csv``, which sign-off's ``record`` check reads, did not change: ``--record`` wrote the same figures as R11's.

==========================================  =======  ====================================
Step                                        Minutes  Result
==========================================  =======  ====================================
Synthesis                                   4
Floorplan, macros, pins, scan, taps, grid   2
Global placement                            13
Scan stitching, clock tree, repair          6
Routing                                     38       0 router violations
ECO and GDS                                 4
Sign-off, both modes                        24       ``SIGNOFF PASS``, 29 passed
Budgeted IR run (``make ir-budget``)        13       drop 1.943%, within 2%
Own checks                                  15       all pass
Views                                       7        every view written
Full-rate IR run (``make ir-full-rate``)    11       drop 3.52%, over 2% (information)
Views checks and their failing inputs       8        all pass, each bad input rejected
Release run (``--release``)                 23       ``SIGNOFF PASS``, 30 passed
==========================================  =======  ====================================

``make signoff`` took 1 h 59 min and exited 0. The tool's verdict lines:

.. code-block:: text

   SIGNOFF PASS hornero_rans: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PARTIAL hornero_rans-budget (not signed off): 2 passed; not run: lock, design, ...
   sign-off: SIGNOFF PASS hornero_rans: 29 passed; ...; budgeted IR exit 0; own checks exit 0
   SIGNOFF FAIL hornero_rans-full_rate (not signed off): 1 passed; failed: ir; not run: lock, design, ...
   SIGNOFF PASS hornero_rans: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run adds the ``record`` check, which compares the figures with ``runs/signoff.csv`` (16 of 16 items). The lock check compared the limits with their locked copy in both runs. ``frozen``, ``rebuilt`` and ``levels`` have nothing to judge in this configuration, and ASAP7 has no antenna rules.

Before and after closure
------------------------

R11 gave the same layout and the same sign-off verdict, but ``make signoff`` exited with an error, because the own SRAM power check read the specification's SRAM budgets as limits on each SRAM's power at the workload. The budgets now go to the IR check (runs/ir_budget.rst), the planned size is the first synthesis's, and the scan check holds the chains balanced within one flop, so four pending rows closed at their cause:

==================================  =====================================  =====================================
Item                                R11 (make signoff of f0e85ae)          R12 (make signoff of 7389cec)
==================================  =====================================  =====================================
Sign-off verdict                    ``SIGNOFF PASS``, 27 passed            ``SIGNOFF PASS``, 29 passed
Outline goal, die area              not yet a limit                        34,222 um2, at most 34,230
SRAM budgets                        own power check fails, three register  static drop 1.943% with the budgets,
                                    files at 2.35 to 2.83 mW               within 2%
Planned size                        pending: 93,210 cells against 50,000   93,218 planned, 93,210 synthesized
Scan chains                         pending: 917 flops against 700         916 and 917, balanced within one flop
``make signoff``                    fails (own checks exit 2)              exit 0
Rows in ``signoff/pending``         8                                      4 (surviving mutants)
``--release``                       not run                                ``SIGNOFF PASS``, 30 passed
==================================  =====================================  =====================================

Figures
-------

Every figure equals R11's to the last digit. The flow's reports after routing and the ECO, the scan order and the GDS's size are byte for byte the same as R11's, and the synthesized netlists differ only in the source paths of their attributes. The layout picture made from R12's final database is identical to ``routed.png``.

======================================  ==========================================================
Figure                                  R12
======================================  ==========================================================
Setup slack, ``func``                   +8.3 ps at SS, +191.8 ps at TT, +248.3 ps at FF
Hold slack, both modes                  +36.4 ps at SS, +19.8 ps at TT, +8.0 ps at FF
Setup slack, ``shift``                  +5.67 ns at SS
Worst setup path at SS                  ``u_builder/table_order`` to ``u_crossbar/request_time[55]``
Worst hold path at FF                   ``u_crossbar/head[2]`` to ``u_crossbar/result[1450]`` (SI)
Cells                                   93,210 synthesized, 103,309 placed, 14,664 registers
Die and core                            211.248 x 162.000 um (34,222 um2), core 32,628 um2
Utilization (own check)                 54.1% as sized, 59.6% as placed; aspect 1.312
SLVT share (own check)                  27.5%
Clock, sign-off                         mean latency 296.6 ps at SS, skew 42.0 ps, port skew 22.7 ps, slew 37.1 ps
Clock, own check                        SS insertion 338.8 ps, skew 45.6 ps; FF 228.1 ps, 29.9 ps
Scan (own check)                        16 chains of 916 and 917 flops, a sequence through each
Four-state reset (own check)            no control output or ``scan_out`` bit unknown after release
Power at the workload, TT               49.4 mW (clock 14.6, SRAMs 15.3, leakage 1.7)
Static drop, workload                   1.165% (8.2 mV) VDD, 1.066% VSS
Static drop, SRAM budgets added         1.943% (13.6 mV) VDD, 1.786% VSS
Static drop, SRAM full rate added       3.52% (24.7 mV) VDD, 3.12% VSS, over 2% (information)
DRC, LVS, routing                       0 markers, LVS passes, 0 violations, 0 opens, 0 shorts
Wire length                             582,085 um, 1,112,211 vias
Coverage                                lines 100% (1,094 of 1,094), branches 307 of 308
Mutants                                 28 of 30, control 18 of 20
Bench throughput (RTL)                  3.067 symbols a cycle, histogram 3.573
======================================  ==========================================================

The static drop at the workload by bins of 17 x 20 um (``python3 scripts/ir_map.py``, mV, north up). The worst bins lie over the histogram register files at the west end of the north and south edges, as in the budget and full-rate cases (runs/ir_budget.rst):

.. code-block:: text

   VDD: worst drop 8.16 mV over 523982 pins, 12 x 8 bins over x 2.2-209.0 um, y 2.4-159.6 um, north up
      3.20  6.78  6.45  2.87  2.23  1.65  0.00  2.45  2.54  3.16  3.06  2.69
      2.05  2.69  3.51  2.92  2.45  2.63  2.30  2.26  3.01  3.16  3.35  2.95
      1.93  2.85  1.91  1.92  2.18  3.00  3.65  3.89  3.82  3.57  2.88  2.16
      1.87  2.36  1.75  1.61  1.91  2.67  3.36  3.49  3.28  2.90  3.22  2.16
      2.10  1.91  2.09  2.35  2.51  2.79  3.06  2.91  4.04  4.30  2.73  2.53
      2.60  2.58  2.72  2.10  2.57  2.67  2.29  2.71  3.51  3.83  3.50  3.28
      2.72  3.25  6.00  4.48  2.97  3.70  2.13  3.60  3.33  4.16  3.53  3.00
      2.40  6.89  8.16  3.70  2.48  2.31  0.00  3.34  2.06  2.23  2.20  2.60

The budgeted and full-rate runs gave the figures of B1 and B2 on R11's build again, to the last digit.

The views checks repeated runs/views.rst: the abstract matches the database (211.248 x 162.000 um, 191 pins, VDD and VSS each 10 shapes on M9), the models agree with the block at SS and FF (inputs exactly, outputs' setup +0.24 to +0.93 ps), and the written SDCs give the mode SDCs' slack to 0.0000 ps, with the reference pin ``u_builder/table_config[25]$_DFF_P_/CLK`` at 296.57 ps (SS) and 199.81 ps (FF).

Open and not run
----------------

* Four mutants survive. Each is argued to change no output (``signoff/pending``), and the mutant bars pass with them.
* The full-rate IR run misses 2% (3.52%). It is information on the view's 5.7 mW per register file, beyond the specification's budget of 2 mW, and no check of the design.
* The timing models' hold at the outputs is optimistic by 6 to 181 ps, and their checks carry no on-chip variation (runs/views.rst).
* The SRAM views are typical only, so SRAM timing and power are estimates.
* Sign-off judges none of this block's own hand-off views. Its ``rebuilt`` check compares committed views with fresh ones, and the project commits no view, so the views are checked only by ``make views-check``.
* Not run: any DRC beyond the kit's deck in the windows that sign-off chose, current density, IR drop at corners other than TT, and dynamic IR drop. The flow's ``make lvs`` is not used, since LVS is sign-off's own.

``.ci/run`` also passed on a clean clone of 7389cec with an empty HOME in 24 minutes at 6 threads.
