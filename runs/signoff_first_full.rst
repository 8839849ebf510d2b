===============================
First full sign-off, run 8
===============================

1 Run
=====

The sign-off command ran whole (``signoff run signoff/laiwu_l1d.toml -j 10``) on run 8, the routed database
built from the frozen RTL by the committed flow. It took 35 minutes. Every check ran. Apart from the pending rows
that had stood for checks of a routed layout, two items failed::

    OPEN  ir           0 of 2 items passed, 1669 s
            fail drop/VDD: 4.7114 % (at most 2.4), 33 mV at u_tag3.u_macro (68.231, 95.136)
            fail drop/VSS: 6.569 % (at most 2.4), 46 mV at u_tag0.u_macro (8.341, 94.752)
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for laiwu_l1d: run once with --record, and commit it

Every other check passed: gatesim on the synthesized and the routed netlist from three random starts and from all
ones, equivalence and the RTL comparison, structure, crossings, placement, macros, grid, routing with no router
marker, power, DRC with no marker beyond the stock ones (on 80 of the die's 400 windows), LVS, timing in both modes
at SS, TT and FF, clocks, electrical, the SDC and exception checks, mutants and goals. The pending rows under which
nothing failed were removed, which leaves the IR drop as the one open item. A second full run with ``--record`` on the same
database wrote ``runs/signoff.csv`` and ended ``SIGNOFF OPEN laiwu_l1d (not signed off): 27 passed; open: ir``.

2 Figures
=========

The main figures of the run are given below.

========================================  =======================
Figure                                    Run 8
========================================  =======================
Setup slack, func, SS                     +84.7 ps
Setup slack, shift, SS                    +8,835 ps
Hold slack, least (both modes, FF)        +6.2 ps
Port-register skew, func, SS              58.0 ps (62.5 limit)
Clock slew at typical                     54 ps (60 limit)
Clock latency, SS                         327 ps
Placed cells (no fill or taps)            55,095
Cell area                                 9,584 um2
Power at the virus workload, TT           63.3 mW (macros 38.5)
Static drop VDD / VSS                     4.71% / 6.57%
Mutants caught, all / control             93% / 100%
Lines and branches covered                99.6% / 99.4%
========================================  =======================

The SRAM timing and power rest on their typical-only views, so paths through them and the power figures are
estimates.

3 The open item
===============

The drop is worst at the tag macro row, at about y = 95 um, between the data macro rows and the master region. The
nearest VSS pad centres lie 40 um and more from u_tag0, because VSS has no pad west of x = 42 um on the 194.4 um
outline, and the current of that corner reaches the pads over the M8 and M9 mesh. The grid was built for the
cells' rails and straps and does not yet carry the macros' current (38.5 mW of the 63.3 mW) to the pads. This is
the next work: straps over the macro rows that reach the macros' supply pins, and more metal where the current
converges on the pads. Timing and routing will be read again after that change.
