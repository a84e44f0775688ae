Hand-off views
==============

An integrator gets HORNERO-RANS as a hard macro. ``make views`` writes its views into ``build/flow/views`` from the final database, and ``make views-check`` checks them against that database and against the block's own timing. This record covers two runs of the views step. The first, on run R11's build, gave one timing model a corner. The second, on release 1.1's build (run R14), gives a late and an early model a corner, judges hold at the outputs and compares every port under the derates of ``constraints/func.sdc``.

Late and early models on release 1.1's build (run R14)
------------------------------------------------------

The views step ran on 2026-12-24 on a copy of release 1.1's build (run R14, sign-off setup +12.0 ps at SS and hold +6.6 ps at FF), with ``6_final.odb``, ``6_final.gds`` and ``eco_after.spef`` as that build left them. Only the views step ran, with ``FLOW_THREADS=4`` on the make command line. ``make views`` took 7 min 11 s, ``make views-check`` 4 min 46 s and ``make views-check-fails`` 3 min 4 s.

================================  ==============================================================
File                              Contents
================================  ==============================================================
``hornero_rans.gds``              layout, a copy of ``6_final.gds``
``hornero_rans.lef``              abstract, every occupied layer blocked whole
``hornero_rans.v``                gate netlist without physical-only cells
``hornero_rans.spef``             the ECO stage's extraction, a copy of ``eco_after.spef``
``hornero_rans_slow_late.lib``    timing model at SS (0.63 V, 100 C), latest clock-to-output paths
``hornero_rans_slow_early.lib``   timing model at SS, earliest clock-to-output paths
``hornero_rans_fast_late.lib``    timing model at FF (0.77 V, 0 C), latest clock-to-output paths
``hornero_rans_fast_early.lib``   timing model at FF, earliest clock-to-output paths
``func.sdc``                      functional mode, reference pin named
``shift.sdc``                     scan shift mode, reference pin named
================================  ==============================================================

The late model of a corner is read with ``read_liberty -max`` and the early one with ``read_liberty -min``. The two differ only in their clock-to-output tables. The corner's raw ``write_timing_model`` output stays in ``build/flow/views_work``.

Cause and fix
~~~~~~~~~~~~~

``write_timing_model`` writes one ``rising_edge`` arc to each output, and its tables are the latest path. OpenSTA takes that arc for hold as well, so the old models read hold at the outputs 9 to 174 ps better than the block at SS. OpenSTA's model writer has no early tables to offer, so ``flow/scripts/views.tcl`` now derives them. In the same session, after the model is written, it times the flat block at ``func.sdc``'s output loads and without derates, and takes the earliest minus the latest arrival at each output for each edge. The early model's ``cell_rise`` and ``cell_fall`` tables are the late ones moved by that figure. Both paths end in the port's own driver, so the load dependence is the driver's in both.

The derates are the second fault. ``set_timing_derate -cell_delay`` scales a model's delay arcs, so the clock-to-output arcs take the derate as the block's paths do, and the outputs already agreed to 0.82 ps. It never reaches a model's setup and hold arcs (they would take ``-cell_check``), and a single factor on a check could not stand for the block anyway, because the check is the data path minus the clock path. The same session therefore reads each input's worst slack for each edge with ``func.sdc``'s derates and again without them, and adds the difference to that input's setup or hold constraint. The models' checks thus carry ``func.sdc``'s derates (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs), and an integrator who applies the same derates to the top gets the block's figures. Both models carry the same checks, because OpenSTA may take a check arc from either library. The port delays go back to the clock at the port for these figures, since a reference pin's latency would take the derate too.

The third fault was the Liberty form. VDD and VSS are now ``pg_pin`` groups with ``pg_type`` and ``voltage_name``, taken from the database's supply terms, the library has ``voltage_map`` entries at the model's ``nom_voltage`` (0.63 V at SS and 0.77 V at FF, as in the kit's cell Liberty of each corner), and the cell's ``area`` is closed with its semicolon. The views log reads:

.. code-block:: text

   views: timing models hornero_rans_slow_late.lib and hornero_rans_slow_early.lib from .../6_final.odb and its extracted parasitics, 380 checks with derates, 180 early tables
   views: timing models hornero_rans_fast_late.lib and hornero_rans_fast_early.lib from .../6_final.odb and its extracted parasitics, 380 checks with derates, 180 early tables

Each model was written twice, once by a session started by hand and once by ``make views``, and the two copies are identical byte for byte.

Timing models against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_timing_views.py`` times the block (netlist and SPEF) and the model pair (late with ``-max``, early with ``-min``) in plain ``sta``, one corner a session, with the comparison SDC described for R11 below and ``func.sdc``'s derates in both sessions. The model session leaves out the SRAM derates, as the model has no SRAM cells. Every port's worst setup and hold slack is compared, and all four checks are now judged at 2 ps. The figures without derates are printed for information. Model minus block with derates, in ps:

==================  ========  =====================  =====================  =====================  =====================
Check               Ports     SS, before             SS, after              FF, before             FF, after
==================  ========  =====================  =====================  =====================  =====================
setup at inputs     96        0.00 to +32.64         0.00 to 0.00           0.00 to +19.04         0.00 to 0.00
hold at inputs      96        0.00 to +24.65         0.00 to 0.00           0.00 to +14.78         0.00 to 0.00
setup at outputs    90        +0.25 to +0.82         +0.25 to +0.82         +0.26 to +0.82         +0.26 to +0.82
hold at outputs     90        +9.42 to +173.95       -0.68 to -0.21         +5.38 to +117.35       -0.69 to -0.22
==================  ========  =====================  =====================  =====================  =====================

The "before" figures are the information lines that the previous check printed for the release's own views (``hornero_rans_slow.lib`` and ``hornero_rans_fast.lib``). ``make views-check-fails`` repeats the SS column by timing the raw model of this run, and gets the same figures. A positive figure means that the model reads better than the block. The clock latency arcs still equal the block's sinks (230.07 to 291.75 ps rise at SS, 159.60 to 199.71 ps at FF). At SS, slack in ps with budgets relative to the clock at the port:

==================  ============  ============  =====  ===========  ===========  ======
Port                Setup, block  Setup, model  Diff   Hold, block  Hold, model  Diff
==================  ============  ============  =====  ===========  ===========  ======
``s_enc_tdata[0]``  543.58        543.58        0.00   -110.89      -110.89      0.00
``s_hist_tvalid``   369.24        369.24        0.00   -103.10      -103.10      0.00
``m_out_tdata[0]``  48.90         49.43         +0.53  325.13       324.72       -0.41
``m_out_tvalid``    -90.89        -90.35        +0.54  425.06       424.57       -0.49
==================  ============  ============  =====  ===========  ===========  ======

Without derates the inputs now read pessimistic by the derates that the checks carry, up to 32.64 ps of setup and 24.65 ps of hold at SS and 19.04 and 14.78 ps at FF. The outputs read +0.24 to +0.78 ps (setup) and -0.73 to -0.23 ps (hold) at both corners.

The check gives the output tables the load of ``func.sdc`` only (4 and 10 fF). A probe with every output at 20 and 40 fF, both corners, derates in both sessions, gave model minus block:

==========  ==================  ==================  ==================  ==================
Load        Setup, SS           Hold, SS            Setup, FF           Hold, FF
==========  ==================  ==================  ==================  ==================
20 fF       +0.82 to +2.09      -1.53 to -0.64      +0.84 to +2.00      -1.74 to -0.67
40 fF       +1.71 to +4.04      -3.16 to -1.35      +1.61 to +3.80      -3.20 to -1.40
==========  ==================  ==================  ==================  ==================

The late model's tables follow the driver's own table along the load and leave out the slew's effect on the wire to the pin, so setup grows optimistic with the load. The early model errs the safe way. The probe is not part of ``make views-check``.

Liberty form and readers
~~~~~~~~~~~~~~~~~~~~~~~~

The check reads every line of each model as a statement or a group, requires balanced groups, one closed ``area``, ``pg_pin`` groups for VDD (``primary_power``) and VSS (``primary_ground``) with their ``voltage_name``, no supply among the signal pins, and ``voltage_map`` values equal to the kit's ``voltage_map`` for VDD in the corner's sequential cell Liberty. It then reads the model in ``sta`` 3.1.0, ``openroad`` 26Q2 and ``yosys`` 0.69 (``read_liberty -lib``), and fails on a non-zero exit, an error line or a model that was not loaded. All four models passed, and none of the three readers printed a warning about them.

An OpenSTA session with both corners (``define_corners``, then ``read_liberty -corner`` with ``-max`` and ``-min``) gave ``m_out_tvalid`` at 10 fF an earliest arrival of 457.44 ps at SS without derates and 434.57 ps with them, as the early table predicts. With an ideal clock the same arc read 227.37 ps, because OpenSTA then leaves out the macro's internal clock latency (the ``min_clock_tree_path`` arc, 230.07 ps), as it does for the top's own registers.

Failing inputs
~~~~~~~~~~~~~~

``make views-check-fails`` gives each check one bad input in ``build/flow/views_work/fails`` and requires a failure:

.. code-block:: text

   FAIL pin_count: 190 pins in the abstract, 191 block terms, not in the abstract: m_out_tvalid
   FAIL slow setup at inputs: 96 ports, model minus block -11.977 to +130.567 ps, largest at s_hist_tlast
   FAIL slow setup at outputs: 90 ports, model minus block +146.407 to +254.409 ps, largest at scan_out[8]
   FAIL slow hold at inputs: 96 ports, model minus block -23.426 to +54.267 ps, largest at scan_in[9]
   FAIL slow hold at outputs: 90 ports, model minus block -209.409 to -120.817 ps, largest at scan_out[7]
   FAIL slow clock latency rise: block 230.07 to 291.75 ps, model 159.60 to 199.71 ps
   FAIL slow clock latency fall: block 246.65 to 310.35 ps, model 166.51 to 208.66 ps
   FAIL slow hold at outputs: 90 ports, model minus block +9.422 to +173.947 ps, largest at s_enc_tready
   FAIL slow setup at inputs: 96 ports, model minus block +0.000 to +32.636 ps, largest at s_hist_tlast
   FAIL no_semicolon.lib area: 0 area attributes ending in a semicolon
   FAIL no_ground.lib supply pins: pg_pin ['VDD'], voltage_map {'VDD': 0.63, 'VSS': 0.0}, kit VDD 0.63 V, wrong ['VSS'], as signal pins []
   FAIL func.sdc at slow: largest difference 283.3251 ps

In order, the abstract lost ``m_out_tvalid``, the FF models were timed against the block at SS, the SS late model was given as the early one too, the raw ``write_timing_model`` output stood for both models, a model lost the semicolon after its ``area`` and another its VSS ``pg_pin``, and ``func.sdc`` lost its ``-reference_pin`` options. The malformed copies also fail the line check (``no_semicolon.lib statements``), while ``sta``, ``openroad`` and ``yosys`` read both of them without a complaint.

Release 1.2's views (run R15)
-----------------------------

The views committed in ``views/`` for release 1.2 were written by ``make views`` at 8 threads on run R15's build, the first with spare cells (spares.rst), with the same scripts as the run above. ``make views`` took 5 min 27 s. ``make views-check`` and ``make views-check-fails`` then passed on that build. The spares change neither the abstract (the LEF is unchanged) nor any port path. Model minus block under ``func.sdc``'s derates, in ps:

==================  ========  =====================  =====================
Check               Ports     SS                     FF
==================  ========  =====================  =====================
setup at inputs     96        0.00 to 0.00           0.00 to 0.00
hold at inputs      96        0.00 to 0.00           0.00 to 0.00
setup at outputs    90        +0.25 to +0.82         +0.26 to +0.82
hold at outputs     90        -0.68 to -0.21         -0.69 to -0.22
==================  ========  =====================  =====================

The clock latency arcs equal the block's sinks, 232.57 to 293.38 ps (rise) at SS and 162.34 to 200.50 ps at FF. Without derates the inputs read up to 32.80 ps (setup) and 24.93 ps (hold) pessimistic at SS, and 19.14 and 14.90 ps at FF. The written SDCs name ``u_crossbar/request_raw_byte[196]$_DFF_P_/CLK`` as their reference pin, with a mean clock arrival of 266.05 ps at SS and 181.27 ps at FF.

Run R11's build
---------------

Both ran on 2026-12-23 at 4 threads on run R11's build (``6_final.odb``, ``6_final.gds`` and ``eco_after.spef`` of the run of record), with the scripts of the commits that added this part. Only the views step ran. ``make views`` took 5 min 20 s (6 min 14 s on the second run), ``make views-check`` 4 min 14 s and ``make views-check-fails`` 1 min 40 s. The models were then ``hornero_rans_slow.lib`` and ``hornero_rans_fast.lib``, one a corner.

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
~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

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

These stand after the R14 run.

* The models' input checks carry ``func.sdc``'s derates as numbers. A top that applies other derates gets the block's figures only for the outputs. Without derates the inputs read up to 32.64 ps (setup) and 24.65 ps (hold) pessimistic at SS, and a top with larger derates than ``func.sdc``'s would read them optimistic by an amount that was not measured.
* A top that sets a ``-cell_check`` derate on the macro scales checks that already hold the derates. This was not tried.
* The outputs were judged at ``func.sdc``'s loads only. At 40 fF the late model reads setup up to 4.04 ps (SS) and 3.80 ps (FF) better than the block (probe above, not in the check). Up to 20 fF the error stays within 2.09 ps.
* The early tables are the late ones moved by one figure per port and edge, measured at ``func.sdc``'s load. Their transition tables are the late model's, so the slew that the top sees on a hold path is the latest path's. Neither was compared with the block beyond the output pin.
* Which library OpenSTA takes a check arc from when both ``-min`` and ``-max`` are read was not probed. Both carry the same checks, so the answer does not change a figure.
* The Liberty check is the project's own line check plus three readers, which read the malformed copies as well. No other Liberty reader was tried. The signal pins name no ``related_power_pin`` or ``related_ground_pin``, and the models carry no power or leakage.
* The committed ``views/`` still holds release 1.1's ``hornero_rans_slow.lib`` and ``hornero_rans_fast.lib``. Until the views are committed again from a release build, sign-off's ``rebuilt`` check will find the four new models without committed copies and the two old ones without built copies.
* The SDCs name the reference pin by its flat name, which contains ``/``, brackets and ``$``. They were read in OpenSTA only.
* The abstract blocks M1 to M9 whole, so a top cannot route over the block. Only OpenROAD's LEF reader read it.
* The GDS is a copy and was not compared with anything. The netlist was checked only through timing, with no equivalence or LVS, and the SPEF is the ECO stage's extraction as it is.
* The SRAM Liberty is typical at every corner, in the models as in sign-off.
