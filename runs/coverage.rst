Coverage of the least frequency (C1)
====================================

R11's coverage left one line and two branches unreached (lines 99.8%, 1,092 of 1,094; branches 99.4%, 306 of 308):

.. code-block:: text

   rtl/frequency_divider.sv:175   frequency_divider   if     end else if (quotient == '0) begin
   rtl/output_packer.sv:368       output_packer       else   if (flush_write) begin

The first is the normalization rule that gives every nonzero count a frequency of at least 1 (the interface document, section Frequency table: ``f = max(1, floor((8192 n + T) / (2T)))``). It needs a count that scales to under one half, that is a total T over 8,192 times the count n. No case had one, so no run checked the rule in the RTL. The ``saturate`` case now has a second block: 12,288 bytes at base 0x00 with order 1 forced, all 0x00 but one 0x01 at offset 6,000. Its row 0 holds counts of 12,286 and 1, and the model gives them frequencies 4,095 and 1. The block was added to an existing run because sign-off allows twelve.

Run C1, ``signoff run signoff/hornero_rans.toml --only lock,design,bench,coverage,mutants,faults -j 8 -v`` (signoff 1.6d) on the frozen RTL with the new case:

.. code-block:: text

   pass run/test=saturate: BENCH PASS
   pass lines: 100 % (at least 90), 1094 of 1094 covered
   pass branches: 99.675 % (at least 90), 307 of 308 covered; not rtl/output_packer.sv:368 (else)
   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  faults       10 of 10 items passed, 61 s

The mutants that survive are the four listed in ``signoff/pending``. The workload's figures did not change (``symbols_per_cycle`` 3.0672, ``hist_symbols_per_cycle`` 3.573).

The branch left is the packer's wait in its flush phase: it writes the partial last line only while the FIFO holds fewer than 16 beats. Reasoning on the RTL, not a run, shows that this wait cannot happen. The packer allows a step only while the FIFO's held beats, two for each step in flight and two for the next step add up to at most 16. The block's last step is a drain step, which brings no beat. So when it was allowed, the beats held plus two for each step still in flight came to at most 14. Those steps bring at most two beats each, so the FIFO holds at most 14 when the flush phase starts, and it cannot gain beats during that phase. The branch is left uncovered and is not excluded.

C1 changed a test case only. Run R11g (runs/closure.rst) ran the new ``saturate`` case at gate level on R11's final netlist, and it passed.
