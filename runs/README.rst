Runs
====

One row a run. Placement runs are at SS with ideal clocks, scan flops, clock gates, derates and uncertainty. R1's slack is sign-off's own on the routed database with extracted parasitics (setup at SS in func, hold the worst over corners and modes, at FF), and its DRC count is the router's own; global routing had no overflow. R1's sign-off layout checks (placement, macros, grid, routing, antenna, corners, parasitics, clocks, sdc, constrained, exceptions) all passed; slack and electrical failed; the rest were not run.

=====  ==========  ===============================  ==================  ========  ========  ========  ========  ======  ==========  ========================
Run    Date        Commit                           Stage reached       Cells     WNS ps    TNS ps    Hold ps   DRC     Core um2    Record
=====  ==========  ===============================  ==================  ========  ========  ========  ========  ======  ==========  ========================
S1     2026-12-22  7a42aaf                          synthesis, 4 and 2  93,218    \-        \-        \-        \-      \-          first_synthesis.rst
P1     2026-12-22  uncommitted first RTL            global placement    108,042   -34.1     -623      \-        \-      \-          placement.rst
P2     2026-12-22  uncommitted second RTL           global placement    93,267    +28.4     0         -6.4      \-      33,006      placement.rst
P3     2026-12-22  7a42aaf, flow f7df869            global placement    93,218    +44.3     0         \-        \-      32,628      placement.rst
P4     2026-12-22  f7df869, clean clone, .ci/run    global placement    93,218    +44.3     0         \-        \-      32,628      this table
R1     2026-12-22  7a42aaf, stages by hand          detailed routing    93,218    -26.6     -80       -12.6     0       32,628      clock_tree_and_route.rst
R1s    2026-12-22  R1's database, 55b01fc config    whole sign-off      104,454   -26.6     -80       -12.6     0       32,628      full_signoff.rst
R2     2026-12-22  5e9dcb9, e938b47, clean clone    whole sign-off      102,092   +3.8      0         -2.2      25,412  32,628      full_signoff.rst
R3     2026-12-23  ef8731b, clean clone             whole sign-off      102,108   +8.1      0         -5.0      25,231  32,628      full_signoff.rst
R3r    2026-12-23  ef8731b, R3 before its ECO       routing check only  102,108   \-        \-        \-        \-      32,628      full_signoff.rst
R4a    2026-12-23  ef8731b, ECO of 78bc3b5          sign-off, stopped   102,108   \-        \-        -1.0      \-      32,628      closure.rst
R4     2026-12-23  78bc3b5, tree from R3's stitch   ECO stage           \-        (+8.6)    (0)       (+2.8)    \-      32,628      closure.rst
R4L    2026-12-23  R4 with da69427's ECO and GDS    layout checks only  \-        \-        \-        \-        0       32,628      closure.rst
R5     2026-12-23  da69427, tree from R4's stitch   detailed routing    \-        (-0.7)    \-        \-        \-      32,628      closure.rst
R6     2026-12-23  9ed1790, clean clone             whole sign-off      103,110   +8.1      0         +0.9      0       32,628      closure.rst
R7     2026-12-23  d952e56, tree from R6's stitch   whole sign-off      103,113   +4.7      0         +1.7      0       32,628      closure.rst
R8     2026-12-23  32842f0, tree from R6's stitch   whole sign-off      103,115   +4.5      0         +2.3      0       32,628      closure.rst
R9     2026-12-23  0939cbb, clean clone             whole sign-off      103,115   +4.5      0         +2.3      0       32,628      closure.rst
R10    2026-12-23  f0e85ae's route, R8's tree       whole sign-off      103,309   +0.0      0         +8.0      0       32,628      closure.rst
R10e   2026-12-23  f0e85ae's ECO on R10's routes    whole sign-off      103,309   +8.3      0         +8.0      0       32,628      closure.rst
R11    2026-12-23  f0e85ae, clean clone             whole sign-off      103,309   +8.3      0         +8.0      0       32,628      closure.rst
R11f   2026-12-23  97002f9 config, R11's build      whole sign-off      103,309   +8.3      0         +8.0      0       32,628      closure.rst
R11g   2026-12-23  a750402 config, R11's build      whole sign-off      103,309   +8.3      0         +8.0      0       32,628      closure.rst
R12    2026-12-23  7389cec, clean clone, release    whole sign-off      103,309   +8.3      0         +8.0      0       32,628      release.rst
A1     2026-12-23  7a42aaf RTL, R11's power table   SRAM access count   \-        \-        \-        \-        \-      \-          sram_access.rst
F1     2026-12-23  7a42aaf RTL, ten review faults   faults check        \-        \-        \-        \-        \-      \-          faults.rst
C1     2026-12-23  7a42aaf RTL, saturate case       function checks     \-        \-        \-        \-        \-      \-          coverage.rst
B1     2026-12-23  R11's build, SRAM budgets added  power and IR only   \-        \-        \-        \-        \-      32,628      ir_budget.rst
B2     2026-12-23  R11's build, SRAM full rate      power and IR only   \-        \-        \-        \-        \-      32,628      ir_budget.rst
R12b   2026-12-23  7d8437c, clean build, 8 threads  GDS, power only     103,309   \-        \-        \-        \-      32,628      power.rst
W1     2026-12-23  7a42aaf RTL, workload activity   activity count      \-        \-        \-        \-        \-      \-          power.rst
T0     2026-12-23  R12b's tree and repair           tree, estimate      \-        (+0.6)    (0)       (+13.8)   \-      32,628      power.rst
T1     2026-12-23  root-net tree, four to a leaf    tree, estimate      \-        (+2.9)    (0)       (+12.3)   \-      32,628      power.rst
T2     2026-12-23  root-net tree, eight to a leaf   tree, estimate      \-        (+0.8)    (0)       (+12.3)   \-      32,628      power.rst
T3     2026-12-23  T2, port buffer back, balanced   tree and repair     \-        (+12.3)   (0)       (+12.3)   \-      32,628      power.rst
R13    2026-12-24  ec5d580, clean clone             whole sign-off      98,751    +12.8     0         +5.0      0       32,628      release_1_1.rst
R14    2026-12-24  319e2f5 clone to db8d936         whole sign-off      99,119    +12.0     0         +6.6      0       32,628      release_1_1.rst
V1     2026-12-24  R14's build, views of 20ab283    views step only     \-        \-        \-        \-        \-      32,628      views.rst
R15    2026-12-24  74f5426, R14's stitch            whole sign-off      100,723   +12.2     0         +7.2      0       32,628      spares.rst
R16    2026-12-24  751af69, clean clone, release    whole sign-off      100,723   +12.2     0         +7.2      0       32,628      release_1_2.rst
R17    2026-12-25  4459c3c, clean clone             whole sign-off      100,723   +12.2     0         +7.2      0       32,628      sram_margin.rst
R18    2026-12-25  494e913, clean clone             whole sign-off      100,984   +12.7     0         +6.2      0       32,628      sram_margin.rst
R19    2026-12-25  075790d, R18's spares            whole sign-off      100,984   +14.5     0         +6.1      0       32,628      sram_margin.rst
R20    2026-12-25  075790d, clean clone, release    whole sign-off      100,984   +14.5     0         +6.1      0       32,628      release_1_3.rst
=====  ==========  ===============================  ==================  ========  ========  ========  ========  ======  ==========  ========================

Figures in brackets are the flow's own (R4: the ECO stage's extraction; R5: global routes after repair), not sign-off's; R5 was lost with its machine during detailed routing. From R1s on the other figures are sign-off's own: setup WNS at SS, hold the worst over corners and modes, DRC the markers of the kit's deck in the windows that it checked (R1s had none; R2 and R3 fail routing, DRC and LVS, see full_signoff.rst). Cells are the placed cells without fill. R3 reused R2's stages up to the repaired tree, whose scripts did not change between the two commits.

B1 and B2 judge the static drop of R11's build with each SRAM's budget (B1, within 2%) and its view's full-rate power (B2, 3.52%, information) added to its power at the workload. A1, F1 and C1 are no flow runs. A1 counts the SRAM clock pulses of the workload test on the RTL (``make sram-access``) to find what sets the SRAM power. F1 plants ten faults that undo the design review's fixes and finds that the bench fails on each. C1 adds a block to the ``saturate`` case so that the rule of the least frequency is reached, and brings line coverage to 100%. R7 to R12, R11f and R11g end in SIGNOFF PASS. R12, the release run, rebuilt 7389cec from a clean clone, passed ``make signoff`` as a whole (sign-off, the budgeted IR run and every own check), built and checked the views, and passed ``signoff run --release``; it is the run of record for release 1.0 and repeats R11's figures to the last digit. R11f judged its build again with the faults check that commit 97002f9 added, and R11g with the longer ``saturate`` case of commit a750402. ``signoff.csv`` holds R11's main figures, written by ``signoff run signoff/hornero_rans.toml --record`` in that run, and sign-off's ``record`` check compares later runs with it. R6, R7, R9 and R11 ran at 8 threads, R8 and R10 at 6 (R10e's sign-off at 8); a stage repeats exactly only at the same thread count, yet R9 gave R8's figures and R11 gave R10e's to the last digit. R10's setup of +0.009 ps is shown as +0.0.

R12b rebuilt release 1.0's flow on a new machine and repeated R12's power to the last digit (49.417 mW). W1 and T0 to T3 are the power recovery's breakdown and its trials at the tree stage, whose power figures are estimates and whose slack, in brackets, is the flow's own after repair (power.rst). R13 built release 1.1's first tree and failed sign-off on the clock slew at TT and on the views, not yet committed. R14 is the run of record for release 1.1. V1 redid the views step on a copy of R14's build to write late and early timing models and to judge them under the derates (views.rst). R15 added the spare cells: it reused R14's stages up to scan stitching, ran the spare stage and every later stage, wrote the views that release 1.2 commits and renewed ``signoff.csv`` with ``--record`` (spares.rst). R16, the run of record for release 1.2, built the release commit 751af69 from a clean clone in one uninterrupted ``make signoff`` and repeated R15's databases and figures exactly. R17 kept each clock tree setting once in the flow's settings and repeated R16's views and figures exactly. R18 added the 10% margin to the SRAM setup and hold checks in every SDC, and failed sign-off on the clock slew at TT (60.7 ps at one pin) and on the views, not yet committed. R19 cut the copy behind that pin in two, reused R18's stages up to the spare cells, and passed once its views were committed as 075790d (sram_margin.rst). R20, the run of record for release 1.3, built 075790d from a clean clone in one uninterrupted ``make signoff``, passed, and repeated R19's databases, views and figures exactly (release_1_3.rst).

Releases:

=======  ===============================  ===========  ====================================================
Release  Commit                           Run          Verdict
=======  ===============================  ===========  ====================================================
1.0      7389cec (records in 7d8437c)     R12          ``make signoff`` passed, ``SIGNOFF PASS``, 29 passed; ``--release`` 30 passed
1.1      db8d936                          R14          ``make signoff`` passed, ``SIGNOFF PASS``, 30 passed; ``--release`` 31 passed (routing from 319e2f5, ECO fix 4e9d2d8)
1.2      751af69                          R16          ``make signoff`` passed, ``SIGNOFF PASS``, 31 passed; ``--release`` 31 passed (one clean run)
1.3      075790d                          R20          ``make signoff`` passed, ``SIGNOFF PASS``, 31 passed; ``--release`` 31 passed (one clean run)
=======  ===============================  ===========  ====================================================

The RTL is frozen at commit 7a42aaf (``rtl/`` unchanged since); every run from S1 on used it.

P4 rebuilt P3 from a clean clone with an empty HOME through ``.ci/run`` in 26 minutes at 8 threads, and gave the same placement to the last figure (the own check's areas, utilization and SLVT count). P2's hold figure was read at SS with ideal clocks on its placed database, before any hold repair.
