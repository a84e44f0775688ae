SRAM access count at the workload (A1)
======================================

The SRAM power check fails on three histogram register files in every whole run from R1s to R11, so run A1 counted what sets that power. ``make sram-access`` (``scripts/sram_access.py``) builds the testbench under Verilator with ``tests/sram_access_count.sv`` bound into the SRAM wrappers, runs ``test=workload`` on the frozen RTL (the same test that gives sign-off its activity), and counts the clock edges on which each macro port is enabled. Each such edge passes one pulse through the wrapper's clock gate. With R11's power table the script also divides each macro's internal power by its pulses. A1 ran on 2026-12-23 on the RTL of commit 7a42aaf and R11's power table (``build/signoff/hornero_rans/power/instances.tsv``).

The script's lines:

.. code-block:: text

   u_histogram.bank_slice[0].u_bank (fakeregfile_64x64): 31505 cycles, 12127 reads + 12194 writes = 0.772 pulses a cycle; 2.345 mW in the power table, 2.696 pJ a pulse, 2 mW allows 0.651 pulses a cycle
   u_histogram.bank_slice[1].u_bank (fakeregfile_64x64): 31505 cycles, 9384 reads + 9451 writes = 0.598 pulses a cycle; 1.842 mW in the power table, 2.692 pJ a pulse, 2 mW allows 0.653 pulses a cycle
   u_histogram.bank_slice[2].u_bank (fakeregfile_64x64): 31505 cycles, 14405 reads + 14472 writes = 0.917 pulses a cycle; 2.762 mW in the power table, 2.693 pJ a pulse, 2 mW allows 0.651 pulses a cycle
   u_histogram.bank_slice[3].u_bank (fakeregfile_64x64): 31505 cycles, 14836 reads + 14903 writes = 0.944 pulses a cycle; 2.832 mW in the power table, 2.693 pJ a pulse, 2 mW allows 0.653 pulses a cycle
   table_bank[0].u_bank (fakeram_256x64): 31505 cycles, 13316 enabled (512 writes) = 0.423 pulses a cycle; 1.361 mW in the power table, 2.696 pJ a pulse, 3 mW allows 0.995 pulses a cycle
   table_bank[1].u_bank (fakeram_256x64): 31505 cycles, 10108 enabled (512 writes) = 0.321 pulses a cycle; 1.063 mW in the power table, 2.692 pJ a pulse, 3 mW allows 0.998 pulses a cycle
   table_bank[2].u_bank (fakeram_256x64): 31505 cycles, 14923 enabled (512 writes) = 0.474 pulses a cycle; 1.502 mW in the power table, 2.694 pJ a pulse, 3 mW allows 0.997 pulses a cycle
   table_bank[3].u_bank (fakeram_256x64): 31505 cycles, 15421 enabled (512 writes) = 0.489 pulses a cycle; 1.549 mW in the power table, 2.693 pJ a pulse, 3 mW allows 0.997 pulses a cycle

Diagnosis. The run has the power run's length (31,505 cycles of 0.941 ns). Every macro's internal power is 2.69 pJ a pulse to within 0.2%, which is the views' 1.345 pJ on each of a pulse's two edges. SRAM power therefore follows the pulse count alone, and the layout cannot change it. A register file stays within 2 mW at no more than 0.65 pulses a cycle. The histogram reads and then writes each word that it updates, so a register file makes two pulses for each buffer entry that it retires. That allows at most 0.33 entries a cycle, and banks 0, 2 and 3 retire 0.38, 0.46 and 0.47. The table banks need under 1.0 pulses a cycle, and they make at most 0.49.

Decision. A fix must make the histogram retire fewer entries. Each bank issues its oldest entry in every cycle, so an entry collects counts only while it is the newest. Fewer retirements need entries that wait and take counts wherever they stand, which is merging into any waiting entry of the bank: the first version's rule, which the plan dropped for its cells and the timing of its entry enables (section Histogram unit). It was not made, because it would need a new review, the whole verification and a new closure. ``sram_power`` stays open in ``signoff/pending`` with these rates.

The script was seen to fail on bad inputs: ``--test no_such_test`` gives ``SRAM-ACCESS FAIL: the bench did not pass the no_such_test test``, and a power table without the expected columns gives ``SRAM-ACCESS FAIL: ... does not start with the columns of a power table``.
