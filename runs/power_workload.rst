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
sign-off, and the other SRAMs count as their views give.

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
run). Both runs passed their checks (``BENCH PASS``). ``make -j 2 power-report`` prints both rows and the ratio into
``build/power/report.txt``.

The virus draws 1.039 times the sustained workload's power. The SRAMs take 61% of both, and their figure is
mostly the views' internal power and the specification's fixed adder, which differ little between the runs. The
logic draws 24.8 mW under the virus and 22.8 mW under the workload.
The single-port check macros bound the virus (its check-macro access rate is 0.57 a cycle and its read beat rate
0.246), so a higher mix than the virus's cannot run, which the architecture plan already notes. Sign-off's drop check
takes the virus power.

The virus run's report of the router's timer gives these groups (W):

.. code-block:: text

    Sequential           8.349211e-03 8.264945e-04 4.350581e-06 9.180056e-03  16.0%
    Combinational        1.181552e-03 3.079429e-03 1.098085e-05 4.271962e-03   7.4%
    Clock                5.394873e-03 5.830028e-03 9.038931e-05 1.131529e-02  19.7%
    Macro                3.021173e-02 7.377305e-04 1.804600e-03 3.275406e-02  56.9%
    Total                4.513737e-02 1.047368e-02 1.910321e-03 5.752137e-02 100.0%

3 Limits of the figures
=======================

The figures are estimates. The simulation has no delays, so glitches are left out, and the switching power of
the logic is low by their share. The SRAMs have a typical view only, and their access power is the view's figure
plus the specification's adder, not a measured one. Only the TT corner was reported. The workload window
includes the 16 quiet cycles at the end of its mix.

The virus dump was cut by an earlier form of the cutting script, which put the value changes of the window's
first time step after the start values, so that they count as one extra transition in 8,104 cycles. The
workload dump was cut by the script as committed.
