SRAM check margin and clock tree settings (R17 to R19)
======================================================

The plan gives the SRAMs a 10% margin, because their views are typical only. Up to release 1.2 the three SDCs set it as ``set_timing_derate -cell_delay`` on ``fakeram_256x64`` and ``fakeregfile_64x64``. That scales the macros' arcs (clock to read data) and leaves their setup and hold checks at the views' 50 ps. In OpenSTA, with a register driving ``we_in`` of a ``fakeram_256x64``, the two ``-cell_delay`` lines left both checks at 50 ps, while ``-late 1.10 -cell_check`` made setup 55 ps and ``-early 1.10 -cell_check`` made hold 55 ps. Commit 494e913 adds the two ``-cell_check`` lines to ``func.sdc``, ``shift.sdc`` and ``flow.sdc``. Every address, data, enable and mask pin of the eight macros (864 pins) is now checked against 55 ps of setup and 55 ps of hold, in both modes and at every corner.

Commit 4459c3c keeps each clock tree setting once, in ``flow/settings.tcl``. The tree stage used to overwrite the settings' LVT buffers, ICGx3 gate and 64 registers a gate with SLVT buffers, ICGx5 and 16 before use. Its SRAM gate step swapped each SRAM clock gate onto the ICGx5 that cloning had already given it (12 swaps that changed nothing). That step is now a check that stops the stage if an SRAM clock gate has another master. On R17's tree database the check passed with 12 gates, and it failed on a copy with ``table_bank[0].u_bank/u_clock_gate/u_icg`` swapped to ICGx3.

Runs
----

All three ran ``make signoff`` at 8 flow threads on 2026-12-25.

R17 cloned 4459c3c (the settings alone) into a new folder with an empty build folder. It gave ``SIGNOFF PASS hornero_rans: 31 passed`` with ``rebuilt`` 7 of 7, so its LEF abstract, its four timing models and its two mode SDCs equal release 1.2's byte for byte, and ``record`` 16 of 16. Every sign-off figure equals R16's to the last digit (setup +12.209 ps at SS, hold +7.192 ps at FF, 40.963 mW, 100,723 placed cells). The settings change therefore left the layout as it was.

R18 cloned 494e913 (both changes) in the same way, beside R17. With the margin in the flow's SDC, repair after the tree met 310 setup endpoints where R17's met 30, and it added 7,441 hold buffers against 7,236. Sign-off gave ``SIGNOFF FAIL`` on two checks:

* ``rebuilt``, as expected, because the views of a new layout differ from the committed ones.
* ``clocks``, on the clock slew at TT: 60.737 ps at ``u_crossbar/read_data[168]$_DFF_P_/CLK`` against 60 ps, one pin of 14,664, in both modes.

The copy ``u_crossbar/read_data_register[2].u_read_data_gate/u_icg_clone3``, already swapped to ICGx8DC by the tree stage, drove 13 registers in one cluster and three more about 43 um away. Cloning cuts a gate's registers into groups by count, so it can leave a few far registers in one group. R18's tree estimate had already shown this, 72.1 ps at SS after the swaps, above the stage's 65 ps limit. Commit b102851 cuts such a copy in two at the widest gap between its registers, after the tree and the swaps, and gives the far part a copy of its own.

R19 cloned b102851 and reused R18's stages up to the spare cells, whose inputs had not changed. The tree stage cut two copies (13 registers kept and 3 moved, 42.9 um apart; 9 and 6, 13.0 um apart), and its estimate of the worst register clock slew at SS fell to 64.0 ps.

R19's first sign-off judged the views committed for release 1.2 and was stopped once they differed. Its views were committed as 075790d, and ``make signoff NUM_CORES=8`` then ran again on the same build, which redid only the sign-off, the budgeted IR run and the own checks (45 min 48 s). It gave ``SIGNOFF PASS hornero_rans: 31 passed; not applicable: frozen, antenna, levels`` with ``rebuilt`` 7 of 7, ``clocks`` 10 of 10 and ``record`` 16 of 16. ``signoff.csv`` still holds R15's figures, and every R19 figure lies within 2% of them. The budgeted IR run passed at 1.923%, and every own check passed. ``signoff run --release -j 6`` on the same build, beside it, gave ``SIGNOFF PASS hornero_rans: 31 passed``. ``make views-check`` passed, and ``make views-check-fails`` and ``make spares-check-fails`` rejected each bad input.

=========================================  ==================  ==================  ==================
Figure                                     R17 (= R16)         R18                 R19
=========================================  ==================  ==================  ==================
Setup slack, SS / TT / FF                  +12.2 / +170.9 /    +12.7 / +171.2 /    +14.5 / +173.3 /
                                           +233.4 ps           +234.4 ps           +235.8 ps
Hold slack, SS / TT / FF                   +30.6 / +17.5 /     +31.4 / +17.5 /     +30.2 / +17.6 /
                                           +7.2 ps             +6.2 ps             +6.1 ps
Shift setup at SS                          +5.69 ns            +5.77 ns            +5.76 ns
Clock slew at TT                           53.3 ps             60.7 ps (fail)      58.3 ps
Insertion and skew at SS (own check)       322.9 and 52.1 ps   321.0 and 75.2 ps   320.4 and 73.8 ps
Insertion and skew at FF (own check)       217.5 and 32.8 ps   216.4 and 46.9 ps   215.9 and 45.8 ps
Power at the workload, TT                  40.963 mW           40.934 mW           40.955 mW
Clock network power                        6.18 mW             6.14 mW             6.17 mW
Placed cells, SLVT share                   100,723, 24.5%      100,984, 24.4%      100,984, 24.4%
Cell area                                  14,807.9 um2        14,831.6 um2        14,832.4 um2
Static drop, workload / with budgets       1.145% / 1.923%     1.145% / 1.923%     1.145% / 1.923%
Spare cells, farthest register             35.9 um             not read            35.3 um
Global route usage, wire length            21.43%, 742,910 um  21.39%, 741,844 um  21.40%, 741,999 um
=========================================  ==================  ==================  ==================

Router violations and DRC markers were 0 in all three runs, LVS passed, and global routing had no overflow.

The skew over the registers at SS rose from 52.1 ps in R16 to 73.8 ps, within the 80 ps target. The earliest register is ``u_histogram/bank_slice[2].entry[13].increment[26]`` (246.6 ps) and the latest ``u_crossbar/result[2]`` (320.4 ps). The margin is 6.2 ps, and nothing in these runs was done to win it back.

The layout picture ``routed.png`` is made from R19's final database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.

SRAM pins
---------

``make sram-pins`` gives the worst slack over the 864 SRAM input pins, timed one corner a session on sign-off's own parasitics. R17's layout is release 1.2's, timed once with 1.2's SDCs and once with the margin.

========================================  ==============  ==============  ==============  ==============
Worst slack at the SRAM input pins (ps)   R17, 1.2 SDCs   R17, margin     R18, margin     R19, margin
========================================  ==============  ==============  ==============  ==============
Setup at SS, func                         +16.68          +11.68          +20.85          +20.15
Hold at FF, func                          +15.50          +10.50          +13.40          +13.63
Setup at SS, shift                        +9,075.69       +9,070.69       +9,079.85       +9,079.15
Hold at FF, shift                         +15.50          +10.50          +13.40          +13.63
========================================  ==============  ==============  ==============  ==============

In R17 the worst setup pin was ``u_histogram/bank_slice[2].u_bank/u_sram/wdata_in[17]``, the end of the histogram read-modify-write, and the worst hold pin ``table_bank[0].u_bank/u_sram/wd_in[58]``, from the builder. The margin takes exactly 5.00 ps from each, as it should. Release 1.2's layout would thus have met the margin too, with 10.5 ps of hold to spare at FF.

In R19 the worst setup pin is ``u_histogram/bank_slice[1].u_bank/u_sram/raddr_in[1]`` and the worst hold pin ``table_bank[1].u_bank/u_sram/ce_in``. Hold at SS is +83.80 ps and setup at FF +303.25 ps at these pins.

``.ci/run`` passed in a clean clone of 075790d with an empty HOME and an empty build folder, in 26 min 45 s.

Not checked
-----------

* R19 reused R18's stages up to the spare cells instead of building from an empty folder. Run R20 then built 075790d from a clean clone with an empty build folder and repeated R19's databases and figures exactly (release_1_3.rst).
* ``signoff.csv`` was not renewed with ``--record``, so sign-off's ``record`` check compares R19 with release 1.2's figures.
* The full-rate IR case, current density, IR at other corners and dynamic IR were not run.
* No change in metal was tried on the spares, so sign-off's ``frozen`` check has not judged this base.
