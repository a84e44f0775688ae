Clock tree, repair and routing (first pass)
===========================================

Run R1 took a placed database of the commit 7a42aaf RTL through the new stages ``scan_stitch``, ``cts``, ``cts_repair`` and ``route`` at 8 threads. The stages were run by hand while their scripts were being written, so R1 is not a clean rebuild of any commit. The routing stage's script is the one of commit 5e57754, but the stitched database is ten minutes older than that commit's ``scan_stitch.tcl``. A rebuild with ``make route`` from a clean checkout is the next run.

Scan stitching
--------------

The 14,664 scan flops were linked by location into 16 chains of 916 or 917 flops, from ``scan_in`` on the west edge to ``scan_out`` on the east. The plan asks for at most 700 a chain, which 16 chains can only give to 11,200 flops, so the chain length is an open item. ``make scan-shift`` traced every chain in the netlist of the repaired tree and shifted a pseudo-random sequence through all 16 under Icarus (1,898 cycles, 7 min 49 s): every chain gave the sequence back after its length, inverted where the length is odd.

Clock tree
----------

The tree builder saw the 188 clock gates as the sinks of one tree and the 483 ungated registers as another, with each gate's registers (up to 1,161 behind the builder's buffer gate) in a subtree of its own. The SRAM clock pins, each behind its wrapper's gate, were taken off the macro tree before the tree was built and joined to the register tree after it, as the closing notes advise.

``make clock-check`` on the repaired database:

======  ==================  =========  ======
Corner  Insertion (ps)      Skew (ps)  Limit
======  ==================  =========  ======
SS      560.0               96.0       350 and 80
FF      368.2               76.0       350 and 80
======  ==================  =========  ======

Both SS figures and the FF insertion miss. The tree builder's own report before repair gave 367 to 508 ps of latency and 141 ps of skew at SS:

.. code-block:: text

    367.43         network latency u_histogram/bank_slice[3].forward_data[19]$_DFF_P_/CLK
           508.39 network latency u_builder/incoming[39]$_DFF_P_/CLK
   ---------------
    367.43  508.39 latency
           140.96 skew

The worst path after the tree shows why. From the root to a clock gate there are eight to twelve buffers, several of them delay buffers that balance the gated subtrees against the ungated registers (for example ``delaybuf_101`` to ``delaybuf_104`` ahead of the front end's update gate), and the gate and its own subtree then add about 100 ps. The cause is the depth of the gated subtrees. Large groups behind one gate (the builder's 1,161-flop buffer, each lane's 790-flop ring) set the depth that every other branch is padded to. The fix for the next run is to split the largest gated groups into several gates, each near its registers, and to build the tree with the gates clustered by region rather than as one macro tree. Neither has been tried yet.

Timing repair
-------------

``cts_repair`` sources the flow SDC again with the tree built and repairs with SS and FF loaded.

=============================  ===========  ===========  ==========  ==========
Point                          SS setup     SS hold      FF setup    FF hold
=============================  ===========  ===========  ==========  ==========
After the tree, before repair  -129.0       -92.0        +258.9      -67.0
After repair                   +0.2         +8.4         +263.1      +7.7
Global routes, before repair   -60.1        -2.8         +258.4      +1.8
Global routes, after repair    +0.6         +8.1         +258.4      +8.0
=============================  ===========  ===========  ==========  ==========

WNS in ps, TNS 0 wherever WNS is positive. Before repair the SS TNS was -3,483 ps after the tree and -1,776 ps on global routes. The worst setup paths after repair end at the histogram unit's entry clock-gate enables, from the front end's update registers, and at the register files' write data. Repair also resized the table banks' clock gates (``ICGx5``), whose ``ICGx1`` had broken the 320 ps slew limit at SS into the macros' clock pins (406 ps).

Routing
-------

Global routing on M1 to M7 ended with no overflow, at 20.1% of the routing resources and 707,742 um of wire. The first detailed routing reached zero violations after five iterations in 35 min 47 s, with no antenna violation, and then stopped in the fill step (``DPL-0050``, no RVT filler in the list). The fill list was corrected to one filler family for each threshold flavour, and routing was started again. The second detailed routing also ended with zero violations and no antenna violation (34 min 35 s), placed 434,767 filler cells, and wrote ``6_final.odb`` at 58% utilization.

Sign-off on the routed database
-------------------------------

``signoff run --only placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics`` on ``6_final.odb`` passed every check but two. Its own lines:

.. code-block:: text

   fail setup/func/SS: -0.026581 ns (at least 0), u_crossbar/request_bank[24]$_DFF_P_/QN
        to table_bank[0].u_bank/u_sram/addr_in[0]; 6 of 30111 endpoints miss, by 0.0796 ns in all
   fail hold/func/SS: -0.010839 ns, u_crossbar/read_data[45]$_DFF_P_/QN to u_crossbar/lane_step[252]$_DFF_P_/SI;
        17 of 30111 endpoints miss
   fail hold/func/FF: -0.012644 ns, u_builder/u_reciprocal/step[3].divide.remainder[12]$_DFF_P_/QN
        to u_crossbar/result[1781]$_DFF_P_/SI; 64 of 30111 endpoints miss, by 0.1775 ns in all
   fail port_buffers: 5 ports meet logic with no buffer or pad between: m_out_tready, s_enc_tready,
        s_enc_tvalid, s_hist_tready, s_hist_tvalid

The setup misses are the crossbar's issue path into the table banks' address pins. The SRAMs are clocked up to about 240 ps before the latest flops at SS, so the path loses that much of the period, and the flow's estimate on global routes (+0.6 ps) was 27 ps too kind. The hold misses are scan links (SI pins) and short paths next to the SRAMs, where the flow's hold margin of 8 ps (kept low because 18 ps needed a buffer on about 13,500 endpoints) did not cover the difference between its parasitics and the extracted ones. The port misses need a buffer on each port that drives logic directly, which the flow does not insert yet.

For the next run: balance the SRAM clock pins with the flops (a delay on each macro's gate, or the macros on the register tree), buffer every port, and repair hold with a margin of about 15 ps once the chains are ordered within gated domains, so that fewer links cross domains with large skew.

Not yet run on the routed database: sign-off timing with extracted parasitics, the clock check on the routed tree, power, IR drop, DRC and LVS.
