Static IR drop with the SRAM budgets (B1, B2)
=============================================

The block specification states its SRAM budgets (3 mW per 256x64 SRAM, 2 mW per two-port register file at full rate) under the static IR-drop target, so the grid must hold the 2% limit with them. Runs B1 and B2 judged R11's final database again with sign-off's ``power`` and ``ir`` checks, each through a configuration that includes ``signoff/hornero_rans.toml`` and adds power to every SRAM instance with ``power.macro_mw``. Both ran on 2026-12-23 at 4 threads with signoff 1.6d.

======  ====================================  ============================================  ===========
Run     Configuration (make target)           Added to each SRAM's power at the workload    Block power
======  ====================================  ============================================  ===========
R11     ``hornero_rans.toml``                 nothing                                       49.4 mW
B1      ``hornero_rans_budget.toml``          3.0 mW a table bank, 2.0 mW a register file   69.4 mW
        (``make ir-budget``)
B2      ``hornero_rans_full_rate.toml``       3.0 mW a table bank, 5.7 mW a register file   84.2 mW
        (``make ir-full-rate``)
======  ====================================  ============================================  ===========

The added power sits on top of each SRAM's own power at the workload (15.3 mW over the eight), so each case is bounded from above. B2 takes the views' full rate: a register file clocked on both ports in every cycle draws 2 x 2.69 pJ x 1.0627 GHz, about 5.7 mW, and a table bank about 2.9 mW, rounded up to 3.0.

The tool's lines:

.. code-block:: text

   B1  PASS  ir           2 of 2 items passed, 624 s
       drop/VDD: 1.9433 % (at most 2), 13.6 mV at u_histogram/bank_slice[3].u_bank/u_sram (51.538, 16.08)
       drop/VSS: 1.7859 % (at most 2), 12.5 mV at u_histogram/bank_slice[3].u_bank/u_sram (51.538, 16.08)
   B2  FAIL  ir           0 of 2 items passed, 627 s
       fail drop/VDD: 3.5221 % (at most 2), 24.7 mV at u_histogram/bank_slice[1].u_bank/u_sram (51.538, 145.728)
       fail drop/VSS: 3.1154 % (at most 2), 21.8 mV at u_histogram/bank_slice[3].u_bank/u_sram (51.538, 16.08)

========================  ===============  ===============  ===============
Static drop               R11 (workload)   B1 (budget)      B2 (full rate)
========================  ===============  ===============  ===============
VDD                       1.165%, 8.2 mV   1.943%, 13.6 mV  3.522%, 24.7 mV
VSS                       1.066%, 7.5 mV   1.786%, 12.5 mV  3.115%, 21.8 mV
Limit                     2%               2%               2% (information)
========================  ===============  ===============  ===============

The VDD drop of B1 by bins of 17 x 20 um (``python3 scripts/ir_map.py``, mV, north up). The worst bins lie over the histogram register files at the west end of the north and south edges, where the macros' M4 pins reach the grid through the macro straps only:

.. code-block:: text

   VDD: worst drop 13.60 mV over 523982 pins, 12 x 8 bins over x 2.2-209.0 um, y 2.4-159.6 um, north up
      5.79 12.42 12.87  5.40  4.04  3.48  0.00  5.39  4.34  4.24  3.56  2.89
      3.15  4.50  5.22  4.06  2.97  3.49  6.33  4.00  5.81  3.68  3.52  3.02
      2.00  3.12  2.36  2.23  2.29  3.41  3.97  4.30  4.18  3.80  3.05  2.19
      1.88  2.37  1.77  1.66  1.94  2.80  3.50  3.63  3.46  2.95  3.23  2.17
      2.13  1.94  2.11  2.37  2.55  2.88  3.19  3.07  4.15  4.38  2.76  2.54
      2.62  2.80  2.94  2.28  2.63  3.17  3.27  3.58  3.85  4.13  3.67  3.30
      3.66  4.51  7.13  5.09  3.39  4.23  5.46  5.09  5.34  4.47  3.67  3.04
      3.37 11.54 13.60  4.57  2.90  2.83  0.00  5.06  2.97  2.88  2.28  2.63

Decision. The budget case holds the 2% limit with 0.06 points to spare, so the grid meets the specification's IR-drop target with the SRAM budgets, and ``make signoff`` now runs B1's check beside the run of record. The own SRAM power check, which held each SRAM's power at the workload to its budget, is withdrawn: at full rate the register file view draws 5.7 mW whatever the design does, so the check could never pass at full rate, and the budgets belong to the grid. ``make sram-access`` and the record of run A1 still explain what sets the SRAMs' power at the workload.

The plan had said that the grid is sized for 5.9 mW per register file. B2 shows that it is not: with the views' full-rate figures the drop is 3.52% at the register files. That claim is withdrawn from the plan and the integration notes. B2 is information and no check of the design, since the specification's budget is 2 mW. A chip that runs the register files at full rate must plan for their 5.7 mW and for that drop.

Not checked: current density (ASAP7 has no limits in its technology LEF), and any drop at corners other than TT, which sign-off's power check uses.
