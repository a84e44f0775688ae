Hand-off views of run R11's build
=================================

An integrator gets HORNERO-RANS as a hard macro. ``make views`` writes its views into ``build/flow/views`` from the final database, and ``make views-check`` checks them against that database and against the block's own timing. Both ran on 2026-12-23 at 4 threads on run R11's build (``6_final.odb``, ``6_final.gds`` and ``eco_after.spef`` of the run of record), with the scripts of the commits that added this record. Only the views step ran. ``make views`` took 5 min 20 s (6 min 14 s on the second run), ``make views-check`` 4 min 14 s and ``make views-check-fails`` 1 min 40 s.

=========================  ==========================================================
File                       Contents
=========================  ==========================================================
``hornero_rans.gds``       layout, a copy of ``6_final.gds``
``hornero_rans.lef``       abstract, every occupied layer blocked whole
``hornero_rans.v``         gate netlist without physical-only cells
``hornero_rans.spef``      the ECO stage's extraction, a copy of ``eco_after.spef``
``hornero_rans_slow.lib``  timing model at SS, 0.63 V and 100 C
``hornero_rans_fast.lib``  timing model at FF
``func.sdc``               functional mode, reference pin named
``shift.sdc``              scan shift mode, reference pin named
=========================  ==========================================================

Files that only the views' own sessions read, such as the model's SDC and the reference figures for the checks, now go to ``build/flow/views_work``.

Mode SDCs
---------

The port budgets of ``constraints/func.sdc`` and ``constraints/shift.sdc`` count from the register whose clock arrival is nearest the mean at every corner. The SDCs find that register with sign-off's helpers, which an integrator does not have, so the copies in ``views`` failed on any other machine. ``flow/scripts/views.tcl`` now reads each mode's SDC in OpenROAD with the SS and FF Liberty sets and the SPEF at both corners, and writes it back out with ``write_sdc -no_timestamp -digits 3``. The result names the pin in every port delay and carries ``set_propagated_clock``. The SRAM derates come out once for each corner's copy of the SRAM Liberty, so repeated lines are dropped. The views log reads:

.. code-block:: text

   views: func.sdc reference pin u_builder/table_config[25]$_DFF_P_/CLK, mean clock arrival 296.57 ps at slow, 199.81 ps at fast
   views: shift.sdc reference pin u_builder/table_config[25]$_DFF_P_/CLK, mean clock arrival 296.57 ps at slow, 199.81 ps at fast

==========  ===========================================  ==================  ==================
Mode        Reference pin                                Mean arrival, SS    Mean arrival, FF
==========  ===========================================  ==================  ==================
func        ``u_builder/table_config[25]$_DFF_P_/CLK``   296.57 ps           199.81 ps
shift       ``u_builder/table_config[25]$_DFF_P_/CLK``   296.57 ps           199.81 ps
==========  ===========================================  ==================  ==================

To show that the written SDCs stand alone, ``scripts/check_timing_views.py`` reads each of them in plain ``sta`` with the views' netlist and SPEF and one corner's Liberty, and compares the worst setup and hold slack and the paths from or to six ports with the same figures from the OpenROAD session that read the mode's own SDC. It also fails if the file mentions ``source``, ``at_mean_arrival`` or ``/opt/``. The tolerance is 0.01 ps, since the file carries three decimals of a ps. Every figure agreed to the last digit in both modes at both corners (largest difference 0.0000 ps). Functional mode at SS, slack in ps:

==================  ===========  ===========  ===========  ===========
Paths               Setup, own   Setup, SDC   Hold, own    Hold, SDC
==================  ===========  ===========  ===========  ===========
worst               8.2768       8.2768       36.4987      36.4987
``s_enc_tdata[0]``  242.7874     242.7874     116.4379     116.4379
``s_hist_tvalid``   133.6872     133.6872     132.6617     132.6617
``m_out_tdata[0]``  313.8203     313.8203     98.0737      98.0737
``m_out_tvalid``    192.5851     192.5851     176.5427     176.5427
``scan_in[0]``      170.9128     170.9128     119.2872     119.2872
``scan_out[0]``     179.9799     179.9799     206.2906     206.2906
==================  ===========  ===========  ===========  ===========

At FF the worst functional slacks are +248.3158 ps of setup and +8.0228 ps of hold, again identical, and sign-off gave R11 +8.3 ps of setup and +8.0 ps of hold.

Timing models against the block
-------------------------------

Each model is compared with the block's netlist and SPEF at its own corner, both timed in plain ``sta`` with one comparison SDC. The script derives that SDC from ``constraints/func.sdc``. It keeps the clock, uncertainty, case analysis, loads and budget values, and the budgets count from the clock at port ``clk`` (``-clock clk``) with no reference pin, because the model has no internal pins. It drops the driving cell, as the model was written without one. The derates are left out too. ``write_timing_model`` sets the SDC's derates aside while it builds the model, so the model's arcs carry none. With the derates in both sessions they would scale every path of the block, but only the clock-to-output arcs of the model and never its setup and hold checks, so the comparison would count the block's variation on one side only. Every port's worst setup and hold slack (``get_property`` of the port, which is the worst path from or to it) and the clock latency are compared. The clock latency is the sinks' spread in the block and the model's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

The tolerance is 2 ps. The inputs' checks agree to 0.001 ps, as they are the block's own path delays. The model's output tables take the output driver's own delay table along the load and leave out the slew's effect on the short wire to the pin, which accounts for up to 0.93 ps here. 2 ps leaves room for that and still catches a wrong corner, whose largest differences are 72 to 249 ps (see below).

Slack in ps, with budgets relative to the clock at the port and no derates, so the figures are for comparison only:

==========  ==================  ============  ============  =====  ===========  ===========  ======
Corner      Port                Setup, block  Setup, model  Diff   Hold, block  Hold, model  Diff
==========  ==================  ============  ============  =====  ===========  ===========  ======
SS          ``s_enc_tdata[0]``  581.22        581.22        0.00   -128.98      -128.98      0.00
SS          ``s_hist_tvalid``   489.02        489.02        0.00   -116.83      -116.83      0.00
SS          ``m_out_tdata[0]``  31.26         31.76         +0.51  381.42       396.54       +15.12
SS          ``m_out_tvalid``    -83.95        -83.43        +0.52  463.80       515.84       +52.04
FF          ``s_enc_tdata[0]``  611.07        611.07        0.00   -127.68      -127.68      0.00
FF          ``s_hist_tvalid``   554.40        554.40        0.00   -118.84      -118.84      0.00
FF          ``m_out_tdata[0]``  183.61        184.06        +0.44  240.40       248.74       +8.34
FF          ``m_out_tvalid``    124.28        124.77        +0.49  281.97       306.21       +24.23
==========  ==================  ============  ============  =====  ===========  ===========  ======

Over all ports, model minus block:

==========================  =====  =====================  =====================  ===========
Check                       Ports  SS                     FF                     Judged
==========================  =====  =====================  =====================  ===========
setup at inputs             96     0.000                  0.000                  yes
hold at inputs              96     0.000                  0.000                  yes
setup at outputs            90     +0.24 to +0.93 ps      +0.24 to +0.89 ps      yes
hold at outputs             90     +10.3 to +180.7 ps     +6.1 to +121.9 ps      no
clock latency, rise         \-     256.18 to 308.47 ps    175.48 to 210.63 ps    yes, equal
clock latency, fall         \-     273.72 to 330.93 ps    181.29 to 219.69 ps    yes, equal
==========================  =====  =====================  =====================  ===========

The clock port is compared through its latency only. ``m_out_tkeep[0]`` and ``m_out_tkeep[1]`` are constant and have no path in either view, which the check accepts only when both agree.

Cause and fix. The first run of the check on the models that ``make views`` wrote before this change failed at the outputs. ``write_timing_model`` kept the SDC's 10 fF load in the clock-to-output delay, then built the table along the load from there, so an integrator's load was counted on top of it:

.. code-block:: text

   FAIL slow setup at outputs: 90 ports, model minus block -27.103 to -10.927 ps, largest at m_out_tvalid

The model's SDC now leaves out the ``set_load`` lines as well as the driving cell, and the same check gives +0.24 to +0.93 ps at SS.

============================  =======================  =====================
Output setup, SS              Before                   After
============================  =======================  =====================
model minus block             -27.10 to -10.93 ps      +0.24 to +0.93 ps
``m_out_tdata[0]``            -26.85 ps                +0.51 ps
============================  =======================  =====================

LEF abstract
------------

``scripts/check_abstract.tcl`` reads the abstract with OpenROAD's LEF reader into the final database and compares it with the block.

=======================  ===============================================================
Figure                   Abstract and database
=======================  ===============================================================
outline                  211.248 by 162.000 um, equal to the die area (origin 0, 0)
pins                     191 in the abstract, 191 block terms
pin shapes               equal to the block terms' shapes, directions and uses
east side, M4            91 pins, the ``m_out`` stream and ``scan_out``
west side, M4            96 pins, the two input streams, ``scan_in`` and ``scan_en``
south side, M5           2 pins, ``clk`` and ``rst_n``
north side               none
VDD                      POWER, 10 shapes on M9, the grid's 10 M9 straps of VDD
VSS                      GROUND, 10 shapes on M9, the grid's 10 M9 straps of VSS
obstructions             M1 to M9 and the threshold-voltage layers, each blocked whole
=======================  ===============================================================

Failing inputs
--------------

``make views-check-fails`` gives each check one bad input in ``build/flow/views_work/fails`` and requires a failure:

.. code-block:: text

   FAIL pin_count: 190 pins in the abstract, 191 block terms, not in the abstract: m_out_tvalid
   FAIL slow hold at inputs: 96 ports, model minus block -24.368 to +71.755 ps, largest at scan_in[9]
   FAIL slow setup at inputs: 96 ports, model minus block -43.349 to +86.023 ps, largest at s_hist_tuser
   FAIL slow setup at outputs: 90 ports, model minus block +148.230 to +249.302 ps, largest at scan_out[8]
   FAIL slow clock latency rise: block 256.18 to 308.47 ps, model 175.48 to 210.63 ps
   FAIL slow clock latency fall: block 273.72 to 330.93 ps, model 181.29 to 219.69 ps
   FAIL func.sdc at slow: largest difference 318.0560 ps

The abstract lost ``m_out_tvalid``, the FF model was timed against the block at SS, and ``func.sdc`` lost its ``-reference_pin`` options.

Weaknesses and what was not checked
-----------------------------------

* The model's clock-to-output arc is the latest path to each output, and OpenSTA uses it for hold as well. Hold at the outputs is therefore optimistic by 10 to 181 ps at SS and 6 to 122 ps at FF (largest at ``s_enc_tready``). It is reported and not judged. An integrator must take hold at the block's outputs from the block's flat timing.
* The models carry no on-chip variation in their setup and hold checks. With ``func.sdc``'s derates in both sessions the model reads up to 31 ps (SS) and 18 ps (FF) better than the block at the inputs.
* The models list VDD and VSS as signal inputs rather than supply pins, and the cell's ``area`` attribute has no closing semicolon. OpenSTA reads them as they are. Other readers were not tried.
* The SDCs name the reference pin by its flat name, which contains ``/``, brackets and ``$``. They were read in OpenSTA only.
* The abstract blocks M1 to M9 whole, so a top cannot route over the block. Only OpenROAD's LEF reader read it.
* The GDS is a copy and was not compared with anything. The netlist was checked only through timing, with no equivalence or LVS, and the SPEF is the ECO stage's extraction as it is.
* The SRAM Liberty is typical at every corner, in the models as in sign-off.
