Release run of 1.3 (R20)
========================

Release 1.3 checks every SRAM input pin against 55 ps of setup and 55 ps of hold, 10% over the typical views, in both modes and at every corner, and keeps each clock tree setting once in the flow's settings (sram_margin.rst). The RTL and the testbench are those of release 1.0.

The committed views come from run R19, which built the flow sources of b102851 on R18's stages up to the spare cells. They were committed as 075790d, the release commit. ``signoff.csv`` holds R15's figures (spares.rst).

The release run
---------------

R20 cloned commit 075790d into a new folder, with an empty build folder linked under ``/var/cache``, and ran on 2026-12-25 at 8 flow threads:

.. code-block:: text

   make signoff
   signoff run signoff/hornero_rans.toml --release -j 6 --out build/signoff/release   (beside make signoff's own checks)
   make views-check, make views-check-fails, make spares-check-fails                  (after make signoff, beside the release run)

``make signoff`` ran without a break from synthesis to the last own check, in 1 h 59 min 53 s. Every stage database, from the floorplan to the final one, equalled R19's byte for byte, and so did every committed view. Only the GDS and the SPEF differ, in the dates of their headers. Sign-off gave ``SIGNOFF PASS hornero_rans: 31 passed; not applicable: frozen, antenna, levels``, with ``rebuilt`` 7 of 7 (every committed view equals the one built in this run), ``record`` 16 of 16 (the figures of ``signoff.csv`` within 2%), ``goals`` 3 of 3 and ``clocks`` 10 of 10. Its report equals R19's in every figure and item. What differs is the run times (the bench's simulation time among them), the folder paths in the texts, the order of the faults check's items, and the hashes of two inputs: the synthesized netlist, whose source attributes name the clone's folder, and the GDS, with its dates. The budgeted IR run passed at 1.923%, and every own check passed, the spare check among them. ``signoff run --release`` gave ``SIGNOFF PASS hornero_rans: 31 passed; not applicable: frozen, antenna, levels`` in 22 min 55 s. ``make views-check`` passed, and ``make views-check-fails`` and ``make spares-check-fails`` (29 failing lines on the broken copy) rejected each bad input. The layout picture ``routed.png``, made again from R20's final database, equals the committed one byte for byte. The sign-off figures:

=========================================  ==============================================
Figure                                     R20 (= R19)
=========================================  ==============================================
Setup slack, SS / TT / FF                  +14.5 / +173.3 / +235.8 ps
Hold slack, SS / TT / FF                   +30.2 / +17.6 / +6.1 ps
Shift setup at SS                          +5.76 ns
Power at the workload, TT                  40.955 mW
Static drop, workload / with budgets       1.145% / 1.923%
Insertion and skew at SS (own check)       320.4 and 73.8 ps
Insertion and skew at FF (own check)       215.9 and 45.8 ps
Clock slew at TT                           58.3 ps
Placed cells, utilization, SLVT            100,984, 54.1% (56.9% as placed), 24.4%
Spare cells (own check)                    1,600 of 1,600, farthest register 35.3 um
Scan chains (own check)                    916 and 917 registers, 128 spare flops on none
Router violations, DRC markers             0, 0
SRAM input pins, ``make sram-pins``        setup +20.15 ps at SS, hold +13.63 ps at FF
Views against the block, under derates     inputs 0.00 ps, outputs +0.81 ps setup, -0.72 ps hold at most
=========================================  ==============================================

Not checked
-----------

``.ci/run`` passed in a clean clone of 075790d with an empty HOME and an empty build folder, in 26 min 45 s (sram_margin.rst).

* ``signoff.csv`` was not renewed with ``--record``, so sign-off's ``record`` check compares R20 with release 1.2's figures (R15).
* No change in metal was tried on the spares, so sign-off's ``frozen`` check has not judged this base.
* The full-rate IR case, current density, IR at other corners and dynamic IR were not run for 1.3.
