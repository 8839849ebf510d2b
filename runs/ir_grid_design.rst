=================================
Static IR drop: the designed grid
=================================

1 Cause
=======

Run 8 read a static drop of 4.71% on VDD (33.0 mV at u_tag3) and 6.57% on VSS (46.0 mV at u_tag0) at the virus
power, against 2.4%. The current files of its ir check show where the current converges. Every milliamp of each
rail (90.4 mA) passed through only 108 vias from M6 to M7, the busiest carrying 2.9 mA on VDD and 4.4 mA on VSS,
and the M8 and M9 straps under the VSS pads carried up to 5.6 and 7.1 mA. The sign-off analysis charges each tag
macro 2.29 mW, its view's figure, so the tag row puts 13 mA into a row 6 um high (37 uA/um2), which the core's M6
straps at 10.8 um could not carry to M7 straps 25 um apart. The old bump offset left VSS with 8 pads over the L
against 12 for VDD, and no M9 strap of VSS west of x = 45 um.

The earlier trials (``runs/ir_grid_trial.rst``) changed the stock pattern and traded drop for setup. The grid
below is designed from the current instead, in the specification, section 14.

2 Grid
======

=====================  =======================================  ==============================================
Layer                  Run 8                                    Designed grid
=====================  =======================================  ==============================================
Bumps                  VDD (25 + 50i, 25 + 50j), VSS 25 um      VDD (9.7 + 50i, 22.2 + 50j), VSS 25 um east,
                       east, 12 and 8 pads over the L           12 and 12 pads over the L
M9                     three 1.6 um straps under each pad       1.78 um at 50/9 um for each rail, whole L
                       column
M8                     1.6 um at 25 um                          2.0 um at 6.0 um for each rail, whole L
M7                     0.544 um at 25 um                        0.544 um at 12.5 um
M6                     0.288 um at 10.8 um                      the same, and 5.4 um over data and check
                                                                macros, 2.7 um over tag macros
M5                     0.12 um at 5.4 um                        the same, and 2.7 um over every macro
=====================  =======================================  ==============================================

3 Trial and run 9
=================

The grid was first built on a trial layout, a copy of the flow with the self-checking comparator and an early
form of the scan reorder, and judged by the sign-off command's power and ir checks alone (68.4 mW under the virus,
more than run 8 because the trial carried 3,800 more hold buffers). It passed both rails:

.. code-block:: text

    drop/VDD: 1.97 % (at most 2.4), 13.8 mV at clkbuf_5_14__f_clk (126.144, 92.07)
    drop/VSS: 1.836 % (at most 2.4), 12.9 mV at clkbuf_leaf_1475_clk (128.088, 96.66)

The worst points moved from the tag row to the logic just south of the notch, near (127, 94) um, which is 25 um
from the nearest pads of both rails, with the notch on one side. The busiest via from M6 to M7 now carries 1.2 mA
on VDD and 1.8 mA on VSS (290 such vias a rail), and no M8 or M9 strap carries more than 1.4 mA. Run 9 built the
same grid in the committed flow. Runs 10 and 11 kept it, and the full sign-off of run 11 passed both rails:

.. code-block:: text

    drop/VDD: 2.351 % (at most 2.4), 16.5 mV at clkbuf_5_6__f_clk (96.768, 82.35)
    drop/VSS: 2.2067 % (at most 2.4), 15.4 mV at clkbuf_5_6__f_clk (96.768, 82.62)

=====================  ==================  ==================  =====================
Figure                 Run 8               Trial               Run 11
=====================  ==================  ==================  =====================
Drop VDD               4.71% (33.0 mV)     1.97% (13.8 mV)     2.35% (16.5 mV)
Drop VSS               6.57% (46.0 mV)     1.84% (12.9 mV)     2.21% (15.4 mV)
Virus power            63.3 mW             68.4 mW             68.2 mW
Vias M6 to M7, a rail  108                 290                 -
Setup, hold            +84.7, +6.2 ps      +18.3, +12.0 ps     +34.1, +5.1 ps
                       (sign-off)          (flow, extracted)   (sign-off)
Cells, router markers  55,095, 0           58,935, 0           56,766, 0
=====================  ==================  ==================  =====================

The overflow of the trial and of run 11 was not read, since their flow builds no separate first global route.

Scaled by 1.25, run 11's figures are 2.94% and 2.76% against the specification's 3%, so every hot spot is
cleared at 1.25 times the virus power, with setup and hold met in both modes on the same database (sign-off run
of run 11, SIGNOFF PASS). The maps at 1.25 times the virus power are ``doc/ir_map_vdd.png`` and
``doc/ir_map_vss.png``, drawn by ``make ir-maps`` from that run's voltage files.

Run 11's worst point is no longer the trial's. It is a clock buffer (clkbuf_5_6__f_clk) in the 9 um channel
between the data macro of way 3 and the check macro of bank 1, 16 um from a pad of each rail. Its drop is a local
one: the rest of the channel reads under 14 mV at 1.25 times the power. VDD keeps 0.05 points of the limit there,
the least anywhere. The virus power rose by 7.7% against run 8, with the self-checking comparator and more hold
buffers, and the drop with it. A strap pair of M5 and M6 in that channel, or the buffer moved out of it, would
give the margin back, and neither was run.

4 Run 13
========

The hot spot of run 11 had the clock tree as its cause rather than the grid. The tree's buffers stood outside the
lane fences and drove 155 mm of clock wire, and the trunk buffers in the channel between the data macro of way 3
and the check macro of bank 1 carried the branches of the whole south leg. Runs 12 and 13 build the tree with the
fences lifted (``runs/runs.rst``, section 2.13), so its 920 buffers drive 32 mm of wire and the tree draws 3.7 mW
instead of 13.8 mW at TT. The grid is unchanged. The sign-off run of run 13 gives:

.. code-block:: text

    drop/VDD: 1.5743 % (at most 2.4), 11 mV at u_tag2.u_macro (47.601, 95.136)
    drop/VSS: 1.6054 % (at most 2.4), 11.2 mV at u_tag0.u_macro (8.341, 94.752)

=====================  ==================  ==================
Figure                 Run 11              Run 13
=====================  ==================  ==================
Drop VDD               2.35% (16.5 mV)     1.57% (11.0 mV)
Drop VSS               2.21% (15.4 mV)     1.61% (11.2 mV)
At 1.25 times, VDD     2.94%               1.97%
At 1.25 times, VSS     2.76%               2.01%
Virus power            68.2 mW             57.7 mW
=====================  ==================  ==================

On run 13 the worst point of the channel between way 3 and the check macros reads 10.1 mV on VDD and 9.8 mV on
VSS at 1.25 times the virus power (1.4%), against 20.6 mV in run 11, so no strap was added there and no buffer
was kept out of it. The next hot spot is the tag row. The worst
points of both rails now lie inside tag macros, which the sign-off analysis charges their full access power in
every cycle, in a 6 um row midway between the pad rows at y = 72 and 122 um. Both rails keep 0.8 points of the
2.4% limit there.
