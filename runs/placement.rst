Global placement at 941 ps
==========================

Three placements of the whole block were made while the RTL came together. Each ran the flow from ORFS synthesis through the project's stages to timing-driven, routability-driven global placement (``make ci-flow``), at SS with scan flops, clock gates, 5% derates, 10% on the SRAMs' arcs and 28 ps of setup uncertainty, and with ideal clocks.

=====  ============================  ========  =========  =========  =====================  ==================
Run    RTL                           Cells     WNS (ps)   TNS (ps)   Core (um)              Worst paths
=====  ============================  ========  =========  =========  =====================  ==================
P1     working tree, first version   108,042   -34.1      -623       not kept               ``u_builder/u_reciprocal``
P2     working tree, second version  93,267    +28.4      0          206.496 x 159.840      not kept
P3     commit 7a42aaf                93,218    +44.3      0          206.928 x 157.680      ``u_builder/u_divider``
=====  ============================  ========  =========  =========  =====================  ==================

P1 had the first histogram unit (about 28,000 cells after mapping), and its worst paths were in the table builder's reciprocal divider, whose stages were still being reworked. By P2 the divider stages had changed and the histogram unit had been rewritten (runs/first_synthesis.rst), and P2 and P3 both came inside the period. The RTL of P1 and P2 was never committed, so neither can be rebuilt. P3 is the placement that the figures in the README come from.

P3 in detail
------------

The floorplan stage sized the core from 13,906 um2 of cells (after the scan swap) and 3,745 um2 of macros at 54.1%, with an aspect of 1.312. After placement the cells cover 53.3% of the core, and 25.8% of the 90,177 placed cells (taps aside) are SLVT. The own check (``make check``) passed every target, and ``make check-fails`` saw it reject a macro turned by 90 degrees.

The worst paths are all inside the table builder's normalization divider, one restoring stage to the next:

.. code-block:: text

   Startpoint: u_builder/u_divider/step[3].divide.remainder[5]$_DFF_P_
   Endpoint: u_builder/u_divider/step[4].divide.remainder[1]$_DFF_P_
   ...
       845.0   data arrival time
       941.0   clock clk (rise edge)
       -28.0   clock uncertainty
       44.3    slack (MET)

   u_histogram/bank_slice[3].u_bank/u_sram -> same macro      47.0   slack (MET)
   u_builder/u_divider/step[3] -> step[4], remainder[6]       50.2   slack (MET)

The second path is the histogram unit's read-modify-write, from the register file's read data through the 16-bit saturating add to its write data. It is the one path that starts and ends at a macro, and it has the least room for clock skew after the tree. The register file's clock-to-output arc at its start carries the SRAMs' 10% derate. The check at its end is the view's own 50 ps setup with no margin, because the SDC of these runs derated the SRAMs' arcs and not their checks.

The placer's routability model ended at a weighted congestion of 0.879 (top 1% of tiles at 0.880), below its target of 1.01. Global routing has not been run, so there is no congestion map yet.

.. image:: placement.png
   :width: 640

Colours: front end red, histogram unit green, table builder blue, crossbar orange, lanes 0 to 3 purple, cyan, magenta and light green, packer yellow, other cells grey. The macros are grey boxes, histogram pairs to the west and table pairs in the middle. The picture is made by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.

Not checked in these runs: hold (not repaired before the clock tree), the FF corner, the clock tree, routing and IR drop.
