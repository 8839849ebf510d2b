=========================================
Power of the sustained workload and virus
=========================================

1 Method
========

The routed netlist was simulated with the kit's cell models (timing off) and the SRAM models, once with the
testbench's workload test and once with its power virus, both with seed 1 at the 1.25 ns period. A second top
module dumps the switching of the cache under test. Each dump is cut to its power window, and the router's timer
reads it with the typical (TT) views of all three threshold classes, the SRAMs' own views, the routed DEF,
``constraints/func.sdc`` and the typical extraction of the sign-off run. The command is ``make power-report``.

The virus window is the one that the testbench prints (``virus_start_ns`` to ``virus_end_ns``), which the
sign-off power check also takes. The workload window is its sustained mix of 6,000 requests: it ends 16 quiet
cycles before the run does and lasts ``workload_cycles``, so the reset, the tag walk, the warm-up and the 1,000
back-to-back hits stay out of it. Every fakeram_256x64 gets the specification's 0.72 mW on top of its view, as in
sign-off, and the other SRAMs count as their views give. A run of any other test is cut to the window that it
prints as ``<test>_start_ns`` and ``<test>_end_ns``, so ``make build/power/virus_fill.power`` repeats the
refill mix of section 3. The window ``hits`` is cut from the workload run's dump between ``hits_start_ns`` and
``hits_end_ns``, the acceptances of the first and the last of its 1,000 back-to-back hits.

2 Results
=========

The table gives each run's power in mW at TT. The adder of the eight fakeram_256x64 (5.76 mW) is counted in
the internal power, and the macro column holds all fourteen SRAMs.

========  ===============  ========  ========  =========  =======  ======
Run       Window (ns)      Total     Internal  Switching  Leakage  Macros
========  ===============  ========  ========  =========  =======  ======
virus     2,751 to 12,881  63.281    50.897    10.474     1.910    38.514
workload  2,039 to 25,103  60.913    50.010    8.992      1.911    38.128
========  ===============  ========  ========  =========  =======  ======

The virus window holds 8,104 cycles with a load rate of 0.524, a store rate of 0.062 and 0.246 read beats a
cycle. The workload window holds 18,451 cycles of the sustained mix (5,197 loads and 1,819 stores in the whole
run). Both runs passed their checks (``BENCH PASS``). ``make -j 3 power-report`` prints both rows, the hit
stream's row of section 3 and the ratios into ``build/power/report.txt``.

The virus draws 1.039 times the sustained workload's power. The SRAMs take 61% of both, and their figure is
mostly the views' internal power and the specification's fixed adder, which differ little between the runs. The
logic draws 24.8 mW under the virus and 22.8 mW under the workload.
Sign-off's drop check takes the virus power. Section 3 compares the virus with a mix that puts refills first.

The virus run's report of the router's timer gives these groups (W):

.. code-block:: text

    Sequential           8.349211e-03 8.264945e-04 4.350581e-06 9.180056e-03  16.0%
    Combinational        1.181552e-03 3.079429e-03 1.098085e-05 4.271962e-03   7.4%
    Clock                5.394873e-03 5.830028e-03 9.038931e-05 1.131529e-02  19.7%
    Macro                3.021173e-02 7.377305e-04 1.804600e-03 3.275406e-02  56.9%
    Total                4.513737e-02 1.047368e-02 1.910321e-03 5.752137e-02 100.0%

3 Choice of the virus mix
=========================

The virus must carry back-to-back four-way hits, read-modify-write stores and refills at the full AXI rate, with
both lanes active. The mix of section 2 reaches only 0.246 R beats a cycle, so a second mix was written that puts
refills first. The testbench's ``virus_fill`` test sends a miss to a new line ahead of every four hits, and a store
in every fourth group, while the memory answers each burst at one R beat a cycle. At RTL all three fill buffers are
busy in 73% of its window, and the engine installs lines in 84% of the cycles and updates stores in 7%. The hits
and stores use the same patterned lines as the virus, and the refilled lines alternate between the two patterns
from beat to beat.

Both mixes and the workload were run by the method of section 1 on the routed netlist of run 8 (netlist sha1 075008cf, built from commit e2f4455). No
sign-off extraction of that layout existed, so the flow's own extraction of the final layout was read. The table
gives each run's power in mW at TT. The macro column includes the 5.76 mW adder, the logic column holds the
sequential and combinational cells, and the leakage of every group is also counted in the other columns. The
figures are estimates, because the SRAMs have typical views only (section 4).

==========  ===============  ======  ======  ======  ======  =======
Run         Window (ns)      Total   Macros  Logic   Clock   Leakage
==========  ===============  ======  ======  ======  ======  =======
virus       2,751 to 12,881  63.648  38.552  13.635  11.461  1.910
virus_fill  2,751 to 15,173  63.078  38.214  13.720  11.144  1.912
workload    2,039 to 25,103  61.204  38.147  11.808  11.249  1.911
hits        766 to 2,015     62.023  38.463  11.729  11.832  1.910
==========  ===============  ======  ======  ======  ======  =======

The rates of the two mixes are given below per cycle of their windows, as the testbench prints them. The macro
rates are those of one macro, derived from the request and fill counts by the array schedule, and are estimates
too. The hit stream's rates follow by the same rules from its window, which holds only loads.

==========  ======  =======  =====  ======  =========  ==========  ===========
Run         Cycles  R beats  Loads  Stores  Tag macro  Data macro  Check macro
==========  ======  =======  =====  ======  =========  ==========  ===========
virus       8,104   0.246    0.524  0.062   0.601      0.362       0.570
virus_fill  9,937   0.481    0.301  0.015   0.346      0.280       0.647
hits        999     0.000    1.000  0.000   1.000      0.500       0.500
==========  ======  =======  =====  ======  =========  ==========  ===========

The virus draws 0.570 mW (0.9%) more than the refill mix and 1.040 times the workload, against 1.031 for the refill
mix, so it stays the testbench's ``virus`` test. Both runs passed their checks (``BENCH PASS``) in the simulator at
RTL and on the netlist, and in Verilator at RTL. The tag-macro rate now counts the single tag read of a store
update and the two tag writes that a fill makes to one of the four macros, so the virus's figure is 0.601 where the
sign-off of run 8 recorded 0.709.

No mix with refills can draw much more, because the refills and the array reads share one engine and single-port
macros. An install holds the arrays for 14 cycles and keeps loads out of 9 of them, so the engine installs at most
one line in 14 cycles (0.571 beats a cycle) however many fill buffers there are. The three buffers reach 0.481,
mainly because the miss that takes a freed buffer must pass S1 in a cycle that the next install leaves to loads.
Between the two mixes each added refill cost about seven loads, and a hit reads nine macros and drives both lanes'
syndrome trees and the delayed read data, which switch more than the fill buffer registers that a refill's eight
beats write. The check macros, which every load, store update and installed word passes through, are already read
or written in 57% and 65% of the cycles. About 49 mW of either total hardly depends on the mix (the SRAMs' clock
pins, adder and leakage, and the clock tree), so the mixes differ mainly in the macros' output switching (0.776
against 0.454 mW) and the clock gates that loads open.

The hit stream (``hits``) was cut from a second run of the workload test on the same routed netlist (SHA-1
075008cf, the run-8 layout), whose dump matches the first run's byte for byte. At one load a cycle it draws
62.023 mW, 1.625 mW (2.6%) less than the virus, because its logic draws 1.906 mW less and its macros 0.089 mW
less while its clock tree draws 0.371 mW more. No mix measured draws more than the virus, but the stream reads
the workload's hashed data and not the virus's alternating patterns (section 4).

4 Final layout
==============

Run 11 is the signed-off layout. ``make -j 3 power-report`` on it read sign-off's typical extraction. The table
gives each window's power in mW at TT. Macros include the 5.76 mW adder, and logic is the sequential and
combinational cells. All figures are estimates, because the SRAM views are typical only.

========  ===============  ======  ======  ======  ======  =======
Run       Window (ns)      Total   Macros  Logic   Clock   Leakage
========  ===============  ======  ======  ======  ======  =======
virus     2,751 to 12,881  68.203  38.642  15.721  13.841  1.912
hits      766 to 2,015     66.569  38.564  13.946  14.059  1.912
workload  2,039 to 25,103  66.098  38.174  14.212  13.713  1.913
========  ===============  ======  ======  ======  ======  =======

The rates of the runs are those of section 3: the virus has 0.524 loads, 0.062 stores and 0.246 R beats a cycle,
and 0.601, 0.362 and 0.570 accesses a cycle on each tag, data and check macro, and the hit window has 1.000 loads
a cycle. The virus draws 1.032 times the workload's power and the hit stream 0.976 times the virus's. The sign-off
run's power check read 68.22 mW for the same virus window, and its IR check takes that power.

The total rose from 63.6 mW on run 8's layout to 68.2 mW. Logic rose from 13.6 to 15.7 mW, as the self-checking
comparator's pattern gates and two-rail cells switch with the counters in every cycle. The clock tree rose from
11.5 to 13.8 mW, which was not broken down further.

4.1 Run 13
----------

Run 13 builds the clock tree with the lane fences lifted (``runs/runs.rst``, section 2.13). ``make -j 3
power-report`` on it read its sign-off run's typical extraction, with the same windows and rates as above.

========  ===============  ======  ======  ======  ======  =======
Run       Window (ns)      Total   Macros  Logic   Clock   Leakage
========  ===============  ======  ======  ======  ======  =======
virus     2,751 to 12,881  57.703  38.594  15.369  3.741   1.821
hits      766 to 2,015     56.060  38.510  13.740  3.810   1.822
workload  2,039 to 25,103  55.766  38.155  13.910  3.701   1.821
========  ===============  ======  ======  ======  ======  =======

The virus draws 1.035 times the workload's power and the hit stream 0.972 times the virus's. Against run 11 the
virus lost 10.5 mW, of which 10.1 mW in the clock tree, whose 920 buffers now drive 32 mm of wire instead of 4,118
buffers on 155 mm, and 0.4 mW in logic, with 3,900 fewer hold buffers. The sign-off run's power check read
57.72 mW for the same virus window, and its IR check takes that power.

5 Limits of the figures
=======================

The figures are estimates. The simulation has no delays, so glitches are left out, and the switching power of
the logic is low by their share. The SRAMs have a typical view only, and their access power is the view's figure
plus the specification's adder, not a measured one. Only the TT corner was reported. The workload window
includes the 16 quiet cycles at the end of its mix.

The virus dump was cut by an earlier form of the cutting script, which put the value changes of the window's
first time step after the start values, so that they count as one extra transition in 8,104 cycles. The
workload dump was cut by the script as committed.

The hit stream's window holds 999 cycles, and its ends are printed in whole nanoseconds. Its words differ in
about half their bits from one load to the next, where the virus's patterned lines toggle every read bit, so its
logic power is lower than that of a hit stream over patterned lines. Such a stream has not been run.
