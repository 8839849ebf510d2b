=============================
Static IR drop: grid trials
=============================

1 Cause
=======

The first full sign-off (run 8) read a static drop of 4.71% on VDD (33.0 mV at u_tag3) and 6.57% on VSS (46.0 mV
at u_tag0) at the virus power, against 2.4%. The voltage and current files of the ir check show a drop of 14 to 33
mV on VDD and 11 to 46 mV on VSS in most 25 um tiles of the west leg, and about 15 mV even at data macros beside a
VDD pad, so the grid between the macro pins and M8 is weak everywhere, not only at the tags.

The tag macros (14.63 x 6 um, y 92 to 98 um) show the path. Their supply pins are eight 0.096 um M4 bars per
rail, crossed by only two 0.12 um M5 straps per rail. From M5 the current reaches one M6 strap (10.8 um pitch),
runs 7 to 12 um along M6 to an M7 strap (25 um pitch), then up to 25 um along M8 (1.6 um wide, 25 um pitch) to an
M9 strap. VSS has no M9 strap west of x = 45 um, which makes u_tag0 the worst point. An estimate by hand of the
VSS path at u_tag0, from the check's currents and the straps' geometry, is given below.

=================  =======
Stage              Drop
=================  =======
M4 pin bar         6 mV
M4 to M5 via       5 mV
M5                 3 mV
M5 to M6 via       4 mV
M6 run             10 mV
M6 to M7 via       4 mV
M7                 7 mV
M8                 13 mV
=================  =======

2 Trials
========

Two grids were tried on copies of the flow, each through routing and the sign-off power and ir checks. Trial A
halves the M5 pitch (5.4 to 2.7 um), halves the M7 pitch (25 to 12.5 um), and makes M8 2.0 um wide at a 6.25 um
pitch (M8 carries no signal, and 2.0 um is the widest the kit allows). Trial B adds wider M6 (0.576 um) and M7
(1.088 um) straps to A. The M9 straps and pads stay, but the denser M8 moves the feed points under four pads, so
the bump file must be written again with the grid.

=====================  =====================  =====================  ====================
Figure                 Run 8                  Trial A                Trial B
=====================  =====================  =====================  ====================
Drop VDD               4.71% (33.0 mV)        1.47% (10.3 mV)        not run
Drop VSS               6.57% (46.0 mV)        2.46% (17.2 mV)        not run
Setup / hold (flow)    +70.9 / +11.6 ps       +5.6 / +11.8 ps        +35.6 / +12.1 ps
Router markers         0                      0                      11
Cells                  55,095                 54,699                 54,509
=====================  =====================  =====================  ====================

Trial A passes VDD and misses VSS by 0.06 points at u_tag0. Its denser M5 and M7 straps took routing tracks, and
setup in the flow fell to +5.6 ps, which was not read in sign-off. It also left 110 M4 to M5 vias out where the new
M5 straps only partly cover the ends of macro pin bars (PDN-0110). Trial B left router markers and touching metal
in extraction, and its drop was not measured. The 1.25 times case of the specification (3%) was not run; scaled
linearly, trial A's VSS reads about 3.1%.

3 Next
======

Neither trial is in the committed flow, which still builds run 8's grid. The next grid takes trial A's M8 and M7,
adds VSS metal over the tag row (a macro grid for fakeram7_64x28 with its own M5 and M6 straps), keeps the M5 pitch
where the logic needs the tracks, and is judged on sign-off's setup and drop together.
