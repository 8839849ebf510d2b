====================================
First testbench pass on the full RTL
====================================

1 Failures
==========

The first complete run of the testbench (ten runs, written from the specification) failed six runs. Every failure
named an uncached load answered before an older uncached load, for example::

    BENCH FAIL cycle 966: load id 0 addr 400001a0 size 3 accepted at cycle 914:
    answered before older uncached load id 2 addr 40000190

The four-state reset run, with the SRAM models powered up unknown, found ``fcu_err`` unknown for nine cycles from
cycle 603. A run from random initial values showed a false mismatch at the first partial store.

2 Diagnosis and fixes
=====================

Parked loads replayed lowest id first, so a younger uncached load could take the one uncached read slot. Uncached
and window loads now start in acceptance order.

A fill's check-row read-modify-write wrote back the other three ways' check bytes, never written since power-up,
onto the compared check write data. The reset walk now also clears every check-macro row.

A new store-buffer entry kept old bytes outside its byte mask. Those bytes reach the compared W data and came from
unreset flops that differ between the lanes after power-up. New entries now start from zero.

The review case on configuration reads (R14) was also closed: a window load waits five cycles after the last
configuration write, the latency of the comparator and counter, so a count read right after an injection
includes it.

3 Result
========

===============================  =============  =============
Check                            Before         After
===============================  =============  =============
Bench runs passing               4 of 10        10 of 10
Four-state reset run             FAIL           PASS
Runs from random initial values  FAIL           PASS
===============================  =============  =============
