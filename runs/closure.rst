Closure runs (R4a, R4, R4L, R5)
===============================

Runs made to close the items that R3 left open (see full_signoff.rst). Each ran in a clone of the repository under ``/var/cache``; the stages that a run reused are named with it. Figures are sign-off's own unless said.

R4a: R3's routed database, ECO by threshold swaps without the routers
---------------------------------------------------------------------

R3's clone (commit ef8731b) with ``flow/scripts/eco.tcl`` of commit 78bc3b5, ``make signoff NUM_CORES=4``: the ECO stage ran again on R3's ``route.odb``, then the GDS and sign-off. The new ECO swaps threshold flavours by odb alone and starts neither router: 24 swaps for setup (extracted, -9.8 to +8.1 ps at SS) and one for hold (+4.0 ps at FF by its own extraction).

What sign-off found before the run was stopped (its DRC, mutants and the own checks were not reached; the run was stopped to free the cores for R5):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  lvs          gds/wires: 17 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 12.843 um, ...
   OPEN  slack        hold/func/FF: -0.001024 ns, scan_in[7] to u_histogram/bank_slice[2].entry[5].increment[16]$_DFF_P_/SI
   FAIL  electrical   slew/func/FF: 53 pins over; worst u_histogram/_23786_/A 0.3406 ns (at most 0.32)
   FAIL  routing      rules/Min_Area/M2: 21972 ...
                      note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Three causes were read from it:

- The two open nets of R3 are gone (parasitics passes), so R3's incremental global route in the ECO cut them.
- The routing faults remain without any router. The ECO stage extracts the block and then wrote its database: ``extract_parasitics`` drops the router's patches, so the database lost them. R3r's database was written by the routing stage before any extraction, which is why it passed. The swaps now go to ``eco_swaps.txt`` and ``flow/scripts/eco_apply.tcl`` applies them to ``route.odb`` as the router wrote it, in a session without extraction (commit da69427).
- The 17 shapes missing from the GDS come from the GDS stream, not from the ECO: KLayout's DEF reader warned "Joining path (or parts of it) because of short-edged begin or end segments" on 19 wires of M2, and the joined wire ends where its short last segment ends, without the extension of the segment before it (6 nm, centred at the reported points, for example x = 190.374 um for a wire whose segments end at 190.377 and 190.380 um). ``flow/scripts/gds.py`` now reads those warnings and adds each segment of the named wires as the database's rectangle (commit cc47f9b): 38 rectangles on R3's block.

R4: tree in SLVT, chain tails with reset, port hold margin, fanout limit
-------------------------------------------------------------------------

``make signoff NUM_CORES=8`` at commit 78bc3b5 in a new clone, with synthesis and the stages up to scan stitching copied from R3's build with their input stamps (no script before the tree changed). What changed against R3:

- Clock tree buffers, root, port buffer and gates in SLVT (R3's routed tree with its 2,556 buffers and gates swapped to SLVT read 297.0 to 360.7 ps of insertion at SS on R3's extraction, against 347.7 to 418.1 ps).
- Each scan chain ends on a register with synchronous reset: 16 of 16 chains, links between clock leaves 3,012 (R3: 3,006).
- Input ports' hold repaired with 20 ps more margin (R3: scan_in[7] -5.0 ps at FF in sign-off, +3.2 ps by the flow's extraction).
- A fanout limit of 64 for the routing stage's slew repair (R3's 53 slew misses were the loads of one 97-load net).

Figures: 7,933 hold buffers after the tree; on global routes setup -3.0 ps at SS after repair; detailed routing 0 violations, 0 antenna violations. The ECO stage's extraction read setup +8.6 ps at SS, hold +30.3 ps at SS and +2.8 ps at FF, so it swapped nothing, but 1,509 pins over the 320 ps slew limit (worst 425.1 ps at u_packer/_07190_/A1): the fanout repair had split the large nets with BUFx2 buffers of up to 64 loads (``u_packer/fanout15368``), whose new nets had no global route when the same round judged slew. The routing stage now repairs slew a second time once those nets are routed (commit da69427). Own clock check on R4's final database with its extraction: insertion 298.4 to 353.9 ps at SS (**misses** 350 by 3.9 ps), skew 55.5 ps; FF 203.4 to 242.8 ps, skew 39.4 ps.

R4's whole sign-off run was stopped at its start, by a kill meant for another run's processes, and was not repeated: the slew misses were known from the ECO stage's report, and R5 followed.

R4L: layout checks of R4 with the corrected ECO and GDS
-------------------------------------------------------

R4's clone with ``eco.tcl``, ``eco_apply.tcl``, ``gds.py`` and the Makefile of commit da69427: ``make gds NUM_CORES=4`` (the ECO ran again on R4's ``route.odb``, no swap), then ``signoff run ... --only routing,lvs,drc,parasitics -j 3``. Its pending list was R3's, so each check that passed failed only on "nothing fails under the pending row":

.. code-block:: text

   FAIL  lvs          7 of 8 items passed   fail pending/*: nothing fails under the pending row hornero_rans:lvs
   FAIL  parasitics   3 of 4 items passed   fail pending/*: nothing fails under the pending row hornero_rans:parasitics
   FAIL  routing      6 of 7 items passed   fail pending/*: nothing fails under the pending row hornero_rans:routing
   FAIL  drc          3 of 4 items passed   fail pending/*: nothing fails under the pending row hornero_rans:drc

So the routed block of R4 passes sign-off's routing, DRC (the kit's deck), LVS and parasitics checks once the ECO keeps the router's patches and the GDS keeps the joined wires' ends. The four rows were removed from signoff/pending.
