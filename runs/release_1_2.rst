Release run of 1.2 (R16)
========================

Release 1.2 adds 64 groups of spare cells for later changes in metal (spares.rst) and writes each corner's timing model as a late and an early library whose checks carry the block's on-chip variation (views.rst). The RTL, the testbench and the constraints are those of releases 1.0 and 1.1, and the locked bench passes with the same cycle counts in every case.

The committed views and ``signoff.csv`` come from run R15, which built the same flow sources on release 1.1's stitched database and ran ``make views`` and ``signoff run --record`` (spares.rst). They were committed as 751af69, the release commit.

The release run
---------------

R16 cloned commit 751af69 into a new folder, with an empty build folder, and ran on 2026-12-24 at 8 flow threads:

.. code-block:: text

   make signoff NUM_CORES=10
   make views-check, make views-check-fails, make spares-check-fails   (after sign-off, beside the budgeted IR run)
   signoff run signoff/hornero_rans.toml --release -j 6 --out build/signoff/release   (the same)

``make signoff`` ran without a break from synthesis to the last own check, in 2 h 5 min. Every stage database, the routed and the final one included, equalled R15's byte for byte, and so did every committed view, so every figure repeated R15's. Only the GDS differs, in its header's date. Sign-off gave ``SIGNOFF PASS hornero_rans: 31 passed; not applicable: frozen, antenna, levels``, with ``rebuilt`` 7 of 7 (every committed view equals the one built in this run), ``record`` 16 of 16 (the figures of ``signoff.csv`` within 2%), ``goals`` 3 of 3 (power 40.963 mW against 44.4) and ``clocks`` 10 of 10. The budgeted IR run passed at 1.923%, and every own check passed, the spare check among them. ``signoff run --release`` gave ``SIGNOFF PASS hornero_rans: 31 passed; not applicable: frozen, antenna, levels``. ``make views-check`` passed, and ``make views-check-fails`` and ``make spares-check-fails`` (29 failing lines on the broken copy) rejected each bad input. The sign-off figures:

=========================================  ==============================================
Figure                                     R16
=========================================  ==============================================
Setup slack, SS / TT / FF                  +12.2 / +170.9 / +233.4 ps
Hold slack, SS / TT / FF                   +30.6 / +17.5 / +7.2 ps
Shift setup at SS                          +5.69 ns
Power at the workload, TT                  40.963 mW
Static drop, workload / with budgets       1.145% / 1.923%
Insertion and skew at SS (own check)       322.9 and 52.1 ps
Insertion and skew at FF (own check)       217.5 and 32.8 ps
Clock slew at TT                           53.3 ps
Placed cells, utilization, SLVT            100,723, 54.1% (56.9% as placed), 24.5%
Spare cells (own check)                    1,600 of 1,600, farthest register 35.9 um
Scan chains (own check)                    916 and 917 registers, 128 spare flops on none
Router violations, DRC markers             0, 0
Views against the block, under derates     inputs 0.00 ps, outputs +0.82 ps setup, -0.69 ps hold at most
=========================================  ==============================================

Not run
-------

``.ci/run`` passed in a clean clone of commit 9fbcb74 with an empty HOME and an empty build folder, in 26 min 45 s.


* No change in metal was tried on the spares, so sign-off's ``frozen`` check has not judged this base.
* The full-rate IR case, current density, IR at other corners and dynamic IR were not run for 1.2.
