==========================================
Mutant check and a variable part-select
==========================================

1 Failure
=========

The first mutant run (``signoff run signoff/laiwu_l1d.toml --only mutants``) stopped before drawing any mutant,
because four bench runs failed with no mutant on, on the RTL as the mutation front end reads it::

    error run: with no mutant on, run test=workload of l1d_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL cycle 1895: load id 2 addr 010012d0 size 0 accepted at cycle 1853:
    rdata 614f0cac2e9dcc5d, expected 614f0cad2e9dcc5d

The same ten runs passed on the RTL in the bench check. Every failure was a single wrong data bit.

2 Diagnosis
===========

The engine wrote the new check byte into the 32-bit check row with a variable part-select
(``encoded_row[8*intent_way +: 8]``). The front end lowers it into a select at a negative offset, which the
simulator reads at offset zero, so the check bytes of ways 1 to 3 were written as zero. A later read of such a
word saw a nonzero syndrome and the corrector flipped one data bit. The mutant build's log held exactly two
``SELRANGE`` warnings, one per lane, at that expression. Patching only those two lines of the front end's netlist
made all four failing runs pass.

3 Fix and result
================

The byte is now placed by a compare per way with constant selects (``rtl/l1d_lane_engine.sv``). No other variable
part-select write into a wider vector is left in ``rtl/``.

===================================  ==================  ============
Figure                               Before              After
===================================  ==================  ============
Bench runs, no mutant on             6 of 10 pass        10 of 10
Mutants caught, all modules          not drawn           26 of 30
Mutants caught, control logic        not drawn           18 of 20
===================================  ==================  ============

The survivors (comparator tree bits, an AXI response decode bit, a pseudo-LRU update bit, a fill buffer's beat
error enable and a counter bit) went to the testbench as new tests.
