Runs
====

One row a run. Placement runs are at SS with ideal clocks, scan flops, clock gates, derates and uncertainty. R1's slack is sign-off's own on the routed database with extracted parasitics (setup at SS in func, hold the worst over corners and modes, at FF), and its DRC count is the router's own; global routing had no overflow. R1's sign-off layout checks (placement, macros, grid, routing, antenna, corners, parasitics, clocks, sdc, constrained, exceptions) all passed; slack and electrical failed; the rest were not run.

=====  ==========  ===============================  ==================  ========  ========  ========  ========  =====  ==========  ====================
Run    Date        Commit                           Stage reached       Cells     WNS ps    TNS ps    Hold ps   DRC    Core um2    Record
=====  ==========  ===============================  ==================  ========  ========  ========  ========  =====  ==========  ====================
S1     2026-12-22  7a42aaf                          synthesis, 4 and 2  93,218    \-        \-        \-        \-     \-          first_synthesis.rst
P1     2026-12-22  uncommitted first RTL            global placement    108,042   -34.1     -623      \-        \-     \-          placement.rst
P2     2026-12-22  uncommitted second RTL           global placement    93,267    +28.4     0         -6.4      \-     33,006      placement.rst
P3     2026-12-22  7a42aaf, flow f7df869            global placement    93,218    +44.3     0         \-        \-     32,628      placement.rst
P4     2026-12-22  f7df869, clean clone, .ci/run    global placement    93,218    +44.3     0         \-        \-     32,628      this table
R1     2026-12-22  7a42aaf, stages by hand          detailed routing    93,218    -26.6     -80       -12.6     0      32,628      clock_tree_and_route.rst
=====  ==========  ===============================  ==================  ========  ========  ========  ========  =====  ==========  ====================

P4 rebuilt P3 from a clean clone with an empty HOME through ``.ci/run`` in 26 minutes at 8 threads, and gave the same placement to the last figure (the own check's areas, utilization and SLVT count). P2's hold figure was read at SS with ideal clocks on its placed database, before any hold repair.
