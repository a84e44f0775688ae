Spare cells
===========

Release 1.2 carries 64 groups of spare cells, so that a later change of the function can be made in metal alone on its routed database. The stage ``make spares`` (``flow/scripts/spares.tcl``) runs after scan stitching and saves ``spares.odb``, from which the clock tree stage starts. The plan behind the groups is in the implementation plan, section Spare cells. This record covers run R15, the first build with spares, and compares it with release 1.1's run R14.

R15 reused R14's build up to scan stitching, whose inputs are unchanged by content, and ran the spare stage and every later stage with the scripts of commit 74f5426 at 8 threads. It then ran ``make views``, ``signoff run signoff/hornero_rans.toml --record`` (``SIGNOFF PASS hornero_rans: 30 passed``, record not compared), the budgeted IR run, ``make views-check``, ``make views-check-fails``, ``make spares-check``, ``make spares-check-fails``, ``make clock-check`` and ``make check`` on that build. Its views and figures were committed as 751af69, the commit that the release run builds.

The stage
---------

On R14's stitched database the stage took 25 s. Run twice, at 8 and at 2 threads, it wrote the same ``spares.odb`` byte for byte. Legalizing the groups moved no cell more than 1.7 um and raised the placed wire length by 1%:

.. code-block:: text

   max displacement            1.7 u
   original HPWL          397552.8 u
   legalized HPWL         403084.6 u
   spares: 64 groups, 1600 cells, register to nearest group 8.0 um median, 19.3 um at 99%, 35.8 um farthest (u_crossbar/read_data\[147\]$_DFF_P_)

The farthest registers are the crossbar's read data registers in the channel between the north table SRAMs, which the groups keep out of. They stay within the plan's bound of 40 um.

Two faults showed up on the way, and both were fixed before R15's routing:

* ``global_connect`` skips a dont_touch cell, so the first version left every combinational spare without its supplies (1,000 ODB-0383 warnings before the message limit). The stage now connects the supplies and legalizes first, and sets dont_touch after.
* The clock tree repair stage stopped on ``check_setup``, which counts the 128 spare flops as unclocked registers. It now runs every other check of ``check_setup`` and allows only ``spare_*`` registers without a clock. The tree stage, the clock check, the floorplan check's scan rule and the scan shift run leave the spare flops out by name.

Before the flow ran, sign-off's ``structure``, ``equiv`` and ``rtl`` checks were tried on a copy of R14's final database with the groups added. All three passed, so the spares need no entry in the sign-off configuration, and none was added. An early run (``signoff run --early``) on ``spares.odb`` passed ``constrained``, ``sdc`` and ``exceptions`` with the spare flops' clocks tied.

Count
-----

``make spares-check`` on R15's final database:

=======================  =====    ============  =====
Master                   Cells    Unit          Cells
=======================  =====    ============  =====
INVx1_ASAP7_75t_R        128      crossbar      350
INVx2_ASAP7_75t_R        64       builder       250
BUFx2_ASAP7_75t_R        64       histogram     250
BUFx4_ASAP7_75t_R        64       lane0         150
NAND2x1_ASAP7_75t_R      128      lane1         150
NAND3x1_ASAP7_75t_R      64       lane2         150
NOR2x1_ASAP7_75t_R       128      lane3         150
NOR3x1_ASAP7_75t_R       64       packer        125
AOI21x1_ASAP7_75t_R      64       front_end     25
AOI22x1_ASAP7_75t_R      64
OAI21x1_ASAP7_75t_R      64
OAI22x1_ASAP7_75t_R      64
XOR2x1_ASAP7_75t_R       64
XNOR2x1_ASAP7_75t_R      64
AO22x1_ASAP7_75t_R       64
SDFHx1_ASAP7_75t_L       128
ICGx5_ASAP7_75t_SL       64
TIELOx1_ASAP7_75t_L      192
TIEHIx1_ASAP7_75t_L      64
Total                    1,600    Total         1,600
=======================  =====    ============  =====

.. code-block:: text

   spares: 1600 of 1600 planned cells in 64 groups, 14664 registers, farthest 35.9 um from a group (u_crossbar/read_data\[147\]$_DFF_P_)
   PASS spares

``make spares-check-fails`` removes group ``spare_packer_04`` and unties ``spare_lane0_00_nand2_a/A`` in a copy of the database, and the check then fails with 29 lines, among them:

.. code-block:: text

   FAIL spare_lane0_00_nand2_a/A is not tied by spare_lane0_00_tie_a (drivers: none)
   FAIL spare_lane0_00_tie_a/L holds 13 pins, 14 planned
   FAIL spare_packer_04_inv_a is missing

The layout picture (``routed.png``, from R15's final database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``) shows the groups in black over the units' colours.

.. image:: routed.png
   :width: 600

Cost
----

Against R14, with the same constraints, uncertainty and derates. Sign-off's figures unless the last column says otherwise.

==========================================  ==================  ==================  ===============
Figure                                      R14 (1.1)           R15                 From
==========================================  ==================  ==================  ===============
Placed cells                                99,119              100,723             sign-off
Cell area                                   14,599.6 um2        14,807.9 um2        sign-off
Utilization as placed                       56.7%               57.3%               sign-off
Utilization as placed                       56.2%               56.9%               own check
SLVT share                                  24.8%               24.5%               own check
Leakage at TT                               1.440 mW            1.444 mW            sign-off
Power at the workload                       40.913 mW           40.963 mW           sign-off
Setup at SS                                 +12.0 ps            +12.2 ps            sign-off
Hold at FF                                  +6.6 ps             +7.2 ps             sign-off
Clock slew at TT                            55.4 ps             53.3 ps             sign-off
Insertion and skew at SS                    321.2 and 52.0 ps   322.9 and 52.1 ps   own check
Insertion and skew at FF                    216.6 and 34.4 ps   217.5 and 32.8 ps   own check
Global route usage, overflow                21.34%, 0           21.43%, 0           flow
Global route wire length                    739,491 um          742,910 um          flow
Setup at SS on global routes after repair   +0.9 ps             +0.9 ps             flow
Routed wire length                          571,819 um          574,032 um          sign-off
Static drop at the workload                 1.145%              1.145%              sign-off
==========================================  ==================  ==================  ===============

The spares cost 208 um2 of cell area (1.4%), 0.6 points of utilization and 4 uW of leakage. Their inputs never switch, so they draw no dynamic power. Of the 50 uW more at the workload, 47 uW is in the clock network (6.132 against 6.179 mW), whose tree was rebuilt on the new placement. Timing, the clock tree and routing congestion moved within the run-to-run noise of a changed placement. The 16 chains keep 916 and 917 registers, since no spare flop is on a chain.

Not checked
-----------

* No change in metal was made on R15 or on the release build, so sign-off's ``frozen`` check with ``keep = ["base_layers"]`` has not been run against this base.
* The spare flops and clock gates are free cells, so a later stage could in principle resize or move them. The check holds their masters and ties on the final database, but a flow change that touches them would show only there.
* Spare flops used later are not on a scan chain unless the change adds them to one, and a spare clock gate's timing is that of its new connections, not judged here.
