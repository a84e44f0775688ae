First synthesis and the lane count
==================================

The first synthesis of the whole RTL (ORFS, corner WC, hierarchical, the flow's ``flow/config.mk``) was run with ``LANES = 4`` and again with ``LANES = 2`` to choose the lane count, as the plan asks. The ``LANES = 2`` run used a copy of the top level with only the parameter's default changed, built under ``build/flow_lanes2``. Both runs used the RTL of commit 7a42aaf, before one function of the table builder's helpers moved into the package (the same logic).

Cells per unit
--------------

Counts come from ORFS's ``synth_stat.txt``, with each unit's helper modules and clock gates added in. Buffers and inverters are included, since the planned figure counts placed cells.

======================  ==============  ==============  =======
Unit                    LANES=4         LANES=2         Planned
======================  ==============  ==============  =======
``stream_front_end``    1,525           1,405           3,000
``histogram_unit``      15,675          15,839          5,000
``table_builder``       14,777          14,830          10,000
``lookup_crossbar``     19,374          9,311           8,000
``encode_lane``, each   8,526 to 8,655  9,127 to 9,247  5,500
``output_packer``       6,834           5,252           4,000
Top level and wrappers  about 170       about 170       500
Total                   93,218          65,513          53,000
======================  ==============  ==============  =======

The specification estimates about 50,000 placed cells.

The four-lane netlist has 14,664 flops and 188 clock gates. Its cells are 19.8% LVT, 49.4% RVT and 30.8% SLVT.

Decision
--------

``LANES = 2`` comes nearer the planned size (65,513 against 93,218), but its peak rate is two symbols a cycle, so it cannot reach the sustained goal of 2.5 symbols a cycle in the locked limits. The specification lets throughput scale with the lane count, while the locked goal does not. Only a four-lane design can pass sign-off, so ``LANES`` stays 4. The size overrun is an open item (``size_estimate`` in signoff/pending).

Where the extra cells are
-------------------------

- Every flop is a ``DFFHQNx1`` (the platform's ``DFFHQx4`` has no scan twin), whose only output is QN. About 10,000 inverters restore the polarity.
- Synthesis without ABC (``SYNTH_ARGS = -noabc``, as the closing notes advise for timing at this size) maps arithmetic to two-input gates and majority cells. The lane's 32 by 32 multiply-high alone is most of its 8,600 cells.
- The crossbar's result buffer is 32 entries of 61 bits with a four-way write steer (about 2,000 flops and 2,000 muxes), and its intake compares each new key with 32 stored keys.
- The histogram unit's 64 buffer entries are 2,176 flops before any logic. A first version that merged into any waiting entry took about 23,000 cells and missed timing on its entry enables by about 290 ps in a trial run, so the merge rule was cut to the newest entry of each bank (see the plan, section Histogram unit). The model gives 3.57 histogram bytes a cycle with the new rule, against 3.98 before.
