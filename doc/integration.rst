===========================
laiwu-l1d integration notes
===========================

1 The block
===========

``laiwu_l1d`` is the L1 data cache of one lockstep core pair, a single flat hard block in ASAP7 that runs at
800 MHz. Its outline is an L. The northeast quarter of its bounding box is left to the fault collection and clock
monitor neighbor, which sits in the notch. The size was fixed at RTL freeze from a starting utilization of 53%
(specification, section 13.1) and does not change. Coordinates in this document count from the lower-left corner
of the bounding box, with the block in orientation R0. The figures of the routed block are those of sign-off run
11 (commit 0a0ac52, SIGNOFF PASS). Ports and registers are given in the interface specification.

The die area is the 194.4 x 194.4 um bounding box (37,791 um2), which is the LEF's SIZE, and the L covers
28,344 um2. The neighbor's quarter, x 97.2 to 194.4 um and y 97.2 to 194.4 um, is free on every layer. The supply
is VDD and VSS at 0.7 V nominal.

The chip may route no wire across the L on M1 to M9, because M1 to M7 carry the block's signals and M8 and M9 its
supply mesh over the whole L. The top must allow the neighbor inside the block's bounding box, since LEF gives a
macro a rectangle only.

2 Pins
======

The pin sides are fixed by the floorplan (specification, section 13.5), and the LEF gives every pin's place. The
pins are listed below by interface, and their meanings are given in the interface specification, section 2.
Within each span the order of the pins is the pin placer's, and the north and south pins keep clear of the M5
supply straps.

======================================  =====  =============  ===============  =====
Pins                                    Count  Edge           Span (um)        Layer
======================================  =====  =============  ===============  =====
``mst_*``                               174    west           y 97.2 to 194.4  M4
``scan_en``, ``scan_in/out[7:0]``       17     west           y 97.2 to 194.4  M4
``chk_*``                               174    south          x 97.2 to 194.4  M5
``scan_in/out[15:8]``                   16     south          x 97.2 to 194.4  M5
AXI outputs                             159    north          x 0 to 48.6      M5
AXI inputs                              76     north          x 48.6 to 97.2   M5
``clk``, ``rst_n``, ``fcu_err[1:0]``    4      notch, y 97.2  x 98.7 to 107.7  M5
Total                                   620
======================================  =====  =============  ===============  =====

Each core port has 104 inputs and 70 outputs. The four notch pins stand about 3 um apart in the order of the
table, ``clk`` nearest the inner corner, and ``clk`` and ``rst_n`` lie within 5 um of it. They end 0.1 um inside the
notch edge, and the LEF opens the M5 obstruction from each of them to the edge. The cores should sit beyond the
west and south edges and the interconnect beyond the north edge, since the port budgets of section 6 leave the
chip 500 ps and 625 ps of the cycle.

3 Supply bumps
==============

The chip's bump map must follow the block's bump lattice. Each rail has a 50 um pitch, and the VSS columns stand
25 um east of the VDD columns in the same rows. The pads are 16 um squares, and only a pad that lies wholly over the
L feeds the block. The lattice and these pads are listed below.

===  ========================  =====  ===================================================================
Net  Pad centres (um)          Count  Pads wholly over the L
===  ========================  =====  ===================================================================
VDD  (9.7 + 50i, 22.2 + 50j)   12     x 9.7, 59.7, 109.7, 159.7 at y 22.2, 72.2, and x 9.7, 59.7 at
                                      y 122.2, 172.2
VSS  (34.7 + 50i, 22.2 + 50j)  12     x 34.7, 84.7, 134.7, 184.7 at y 22.2, 72.2, and x 34.7, 84.7 at
                                      y 122.2, 172.2
===  ========================  =====  ===================================================================

The block must be placed with its origin on a point of the chip's bump grid that gives these offsets. Bumps over
the notch belong to the neighbor. In the LEF each of the 24 pads is one port of the VDD or VSS pin, drawn as the
M9 straps of its net under the pad square, with the pieces of the net's M8 straps that cross the square whole. The
M9 straps of each rail are 1.78 um wide at a 50/9 um pitch, which puts a strap of the pad's net through the middle
of every pad. The chip must land every bump on the straps under its pad.

4 Power and IR drop
===================

The block's power at TT, from a zero-delay simulation of the routed netlist, and its static IR drop at the virus
power are listed below (run 17).

============================  ======================  ======================
Figure                        Result                  Limit
============================  ======================  ======================
Power, power virus            57.9 mW at TT
Power, sustained workload     56.0 mW at TT
IR drop VDD, virus power      1.57% (11.0 mV)         2.4% (16.8 mV)
IR drop VSS, virus power      1.61% (11.2 mV)         2.4% (16.8 mV)
============================  ======================  ======================

The virus is the sign-off load, with back-to-back four-way hits, read-modify-write stores and refills on both
lanes. No other mix that was measured draws more.

The static IR drop must stay within 3% of the supply on each rail at 1.25 times the virus power. Since static drop
is linear in the current, sign-off checks 2.4% at the virus power, counted from the pads of section 3 to the supply
pins of the cells and macros. The sign-off run draws each rail's drop over the layout in ``ir_map_vdd.png`` and
``ir_map_vss.png``, beside this document.

The block is one flat level, and its 3% is not shared out inside it but is its whole drop from its pads. The drop
of the package, the bumps and the chip's grid above the pads is outside it. A chip must therefore fit the block's
drop into its own supply budget, beside its own.

5 Clock
=======

The block takes one clock, ``clk``, at 800 MHz in function and 100 MHz in scan shift. The AXI interconnect port and
both cores run on it, so no port crosses a clock domain. The block has no divider and no second clock. Its tree
starts at the ``clk`` pin on the notch edge, next to the clock monitor, and the macros and clock gates hang on the
register tree.

The 937.5 MHz grade (release 1.8) takes the same clock at 937.5 MHz (1.066 ns) in function and 100 MHz in shift,
with the same tree plan. Its insertion delay is within 2 ps of release 1.7's at FF, and its port register skew is
21.1 ps at SS (section 14).

The tree's latency and port-register skew in ``func`` are listed below for each corner (run 17). Min and max are
the earliest and the latest arrival of the rising edge at any flop or SRAM clock pin, counted from the ``clk`` pin
without derates and with an ideal transition on ``clk``. They are the first point of the timing models' clock tree
arcs, and the views check measures them on the block. Mean is the mean arrival at the flops' clock pins, midway
between early and late, as sign-off measures it with the port driver of section 6. Port-register skew is the
largest distance of a register on a port path from that mean, which sign-off holds within 5% of the period.

======  ==============  ===========  ============  ===========  ===================  ==========
Corner  Conditions      Min latency  Mean latency  Max latency  Port-register skew   Skew limit
======  ==============  ===========  ============  ===========  ===================  ==========
SS      0.63 V, 100 C   206.1 ps     243.7 ps      254.4 ps     11.6 ps              62.5 ps
TT      0.70 V, 25 C    153.6 ps     181.7 ps      192.7 ps     10.2 ps              62.5 ps
FF      0.77 V, 0 C     124.5 ps     146.9 ps      158.5 ps     10.4 ps              62.5 ps
======  ==============  ===========  ============  ===========  ===================  ==========

Min and max grow with the transition on ``clk``, by 11.6 ps and 11.5 ps at SS for a 40 ps transition, and the
models carry them as tables of that transition. A top that times the block with its models adds its own derates to
these arcs, as to any cell's delays.

The chip's tree must treat the ``clk`` pin as a sink whose insertion delay is the corner's mean latency, so that
the mean arrival at the block's registers lines up with the clocks of the cores and the interconnect port.

6 Port budgets
==============

Every port delay counts from the mean clock arrival at the block's registers, and the budgets hold in both modes.
They are listed below (ps). The maximum is the part of the cycle that the chip takes outside the block. The
937.5 MHz grade keeps them in absolute time, so an AXI input leaves 441 ps of its 1,066 ps cycle inside the block.

===================================  =================  =================
Ports                                Input, max / min   Output, max / min
===================================  =================  =================
``mst_*``, ``chk_*``                 500 / 0            500 / 0
``axi_*``                            625 / 0            625 / 0
``fcu_err``                                             500 / 0
``scan_in``, ``scan_out``            500 / 0            500 / 0
``scan_en``, in ``shift`` only       500 / 0
===================================  =================  =================

The chip must meet the following outside the block, each from the same mean arrival, with its own clock skew,
uncertainty and derates counted:

* An input reaches its pin no later than its maximum, and changes no earlier than the mean arrival.
* An output is valid at its pin no later than the period less its maximum, and reaches the chip's capturing
  register within the maximum, setup included. It may change as early as the mean arrival, and the chip's own path
  must cover that register's hold.

``scan_en`` is a constant (0) in ``func``, and ``rst_n`` is asynchronous (section 8). The block was signed off with
every input driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF. A top with weaker drivers or
larger loads must time the ports with the timing models, which take its own.

7 Core and AXI ports
====================

The checker core must run exactly two cycles behind the master core with identical inputs, and the block's answers
on the ``chk_`` port follow two cycles behind those on the ``mst_`` port. Responses have no backpressure, so each
core must take a response in the cycle in which ``rsp_valid`` is high.

The interconnect port must tie AWID to 0, AWLEN to 0, AWBURST to INCR and WLAST to 1, because the block does not
drive them. The lock, cache, protection and QoS signals of both address channels are the chip's choice and are not
driven either. ``axi_arlen[7:3]`` is always 0, and ``axi_rresp[0]`` and ``axi_bresp[0]`` are not read. The port
must return RID equal to ARID and set RLAST on the last beat of every burst. It sees at most three line fills
(ARID 0 to 2, 8 beats, WRAP) and one uncached read (ARID 3) outstanding, and up to 8 single-beat writes on one ID.
R beats of different IDs may interleave, and ``axi_rready`` and ``axi_bready`` are 1 in every cycle out of reset.
The write lost by a B error is not repeated (interface specification, section 4).

8 Reset
=======

``rst_n`` is active low and may be asserted and released asynchronously to ``clk``. It passes through a two-flop
synchronizer inside the block, so ``clk`` must run while it is low. Its path from the pin to the synchronizer is held
within one period of the mode inside the block and has no hold check, and the chip's reset wire needs no timing. The
chip must meet the rules below:

* ``rst_n`` is asserted together with the resets of both cores and of the AXI interconnect port that serves the
  block, from one reset source. A reset of the block alone is not supported, because a read or write outstanding on
  AXI would complete into the block's new traffic.
* ``rst_n`` stays low for at least 3 cycles of a running ``clk``.
* The interconnect port leaves reset no later than ``rst_n``. The cores may leave reset in any order, because
  ``req_ready`` stays low during the block's tag walk, up to 261 cycles after the release.
* A scan test leaves the arrays and every register in an arbitrary state, so a reset must follow it.

``fcu_err`` is healthy at most 6 cycles after ``rst_n`` rises (interface specification, section 7).

9 Error pair
============

``fcu_err`` is a register output on the notch edge, with the 500 ps output budget of section 6. Its codes and
timing are listed below (interface specification, section 6).

=====================================  ==========================================================================
Condition                              ``fcu_err``
=====================================  ==========================================================================
Healthy                                2'b01 or 2'b10, following the compared outputs and a pattern counter, so
                                       either code can come in any cycle and repeat for several cycles
Master-side difference in cycle t      2'b00 or 2'b11 by cycle t + 7 (t + 5 by design), while it lasts
Reset of either copy                   2'b00 in every cycle after a reset edge, healthy at most 6 cycles after
                                       ``rst_n`` rises
``INJECT`` store, store buffer empty   one error cycle, sampled at the 7th edge after the edge that accepts
                                       the store
Single stuck-at fault, comparator      an error code within 1,024 cycles while the block is idle
Scan shift                             not meaningful
=====================================  ==========================================================================

10 Fault collection unit
========================

The fault collection unit samples ``fcu_err`` with ``clk`` in every cycle, and must do the following:

* Treat 2'b01 and 2'b10 as healthy and 2'b00 and 2'b11 as an error, and accept either healthy code in any cycle.
  The code need not alternate, and a stuck wire of the pair shows as an error once the healthy code needs the other
  value, within 1,024 cycles while the block is idle.
* Latch every error, because the block shows it only in the cycles in which the copies differ.
* Ignore the pair while it drives the block's reset and for 8 cycles after the release (the block needs at most 6),
  and check that the pair shows an error during that reset, which proves the reset path and the pair's wires.
* Ignore the pair while ``scan_en`` is 1 and until the reset that follows a scan test.
* At start-up, expect the injection test run by software, which writes ``INJECT`` once for each of the 16 groups
  and must see exactly one error cycle for each, and ``CNT_MISMATCH`` = 16 once the last injection has been counted.

An error outside these windows means that the two copies diverged. The reaction, such as a reset of the core pair,
is the system's.

11 Outside the lockstep claim
=============================

The two copies of the cache logic are compared, but the parts listed below exist once, are shared and are outside
the lockstep claim. The table says what covers each of them.

========================  ================================================================================
Shared part               Cover
========================  ================================================================================
Clock tree                the neighbor's clock monitor
Reset synchronizer        an upset resets both copies and shows as an error on ``fcu_err``, and a stuck
                          synchronizer is found by the fault collection unit's reset check (section 10)
Arrays                    the codes with folded address bits, whose coverage by fault site is given in the
                          specification, section 2.2
Delay line ``u_delay``    a fault reaches only the checker copy and shows as a mismatch
Configuration ``u_cfg``   the start-up injection test for the injection path, while a wrong counter value is
                          not detected
Comparator ``u_compare``  its own two-rail code, under which a single stuck-at fault shows as an error within
                          1,024 idle cycles (specification, section 8.4), and the injection test covers the
                          path from ``u_cfg``
========================  ================================================================================

Note that a decoder fault inside one data macro pairs a wrong word with a right check byte. For unrelated words the
code then misses 1 read in 256 and miscorrects 72, so a system that needs more must add its own array test.

12 Configuration window
=======================

Software reaches the block's registers with loads and stores to 0xFFFF_F000 to 0xFFFF_F0FF from either core. These
accesses never reach AXI, and the chip must map nothing there that these cores need. The window holds
``WAY_DISABLE``, ``INJECT`` and the four error counters, whose map and access rules are given in the interface
specification, section 5. From release 1.2 only 32-bit stores take effect, and stores of other sizes are dropped
without an error, so a driver must use 32-bit stores. A counter write loads its data, so a start-up test can preset
a counter near 0xFFFF and check its saturation. Events are not ordered with the write, so a test that presets a
counter must let older loads and stores finish first.

A window store takes effect 5 cycles after an older 32-bit window store at the earliest. From release 1.4 cacheable
and uncached stores behind a 32-bit window store keep their usual timing, unless a younger window store is accepted
before they leave the store buffer, in which case they wait up to 4 cycles with it. Release 1.3 held every store
behind a window store, so a burst of 8 plain uncached stores took 21 cycles to its last W beat behind a window
store, against 17 alone. A store to ``WAY_DISABLE`` still holds every later store for its whole sequence.

13 Scan
=======

Every flop of the block is a mux-scan flop on one of 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. The chains
never mix lanes and are listed below by zone.

==============  ======  ========================  ======
Zone            Chains  Pins                      Edge
==============  ======  ========================  ======
Master region   6       ``scan_in/out[5:0]``      west
Shared logic    2       ``scan_in/out[7:6]``      west
Shared logic    2       ``scan_in/out[9:8]``      south
Checker region  6       ``scan_in/out[15:10]``    south
==============  ======  ========================  ======

The chains hold 829 to 903 flops, 45 spare flops among them, and a full load takes as many shift cycles as the
longest holds. The
shared logic is the delay line, the comparator, the configuration block and the reset synchronizer. The shift clock
is 100 MHz. ``scan_en`` is timed in ``shift`` like any input, with the budget of section 6, so a cycle in which it
changes, and so the capture cycle after a shift, must last a full shift period (10 ns). In ``func`` ``scan_en`` must
be 0, and ``scan_in`` may hold any value. In shift the clock gates are enabled by ``scan_en``. The arrays are not
scanned and their contents are lost in a scan test, so a reset must follow one.

14 Hand-off views
=================

``make views`` writes the views below from the routed block and checks them. Timing views cover the corners of
section 5 in ``func``.

===========================  ===========================================================================
File                         View
===========================  ===========================================================================
laiwu_l1d.gds                the merged layout, macros included
laiwu_l1d.lef                the abstract, with the L outline, the pins, obstructions on M1 to M7 and the
                             supply pins on M9 and M8
laiwu_l1d_{SS,TT,FF}.lib     a timing model of the block for each corner
laiwu_l1d.v                  the routed netlist, without supply, taps and fill
laiwu_l1d.pg.v               the routed netlist with supply, taps and fill
laiwu_l1d_{SS,TT,FF}.spef    the extracted parasitics of each corner
laiwu_l1d_{func,shift}.sdc   the constraints of each mode, with the port budgets
===========================  ===========================================================================

The LEF obstructs M1 to M7 over the two legs and nothing over the notch, and on M8 and M9 the supply straps
outside the pins. Each model's setup and hold arcs carry the block's derates (5%, and 10% on the SRAMs), and its
clock-to-output arcs take the top's derates as a cell's delays do. The constraints source the sign-off procedure
that picks the register at the mean clock arrival, and a chip flow that reads them needs that procedure or a
reference register of its own. The views check compares the LEF with the RTL ports and the pin table, and each
model's port slacks with the block's within 5 ps. On run 17 it gave a pass, with every arc within 0.8 ps of the
block's own timing (clock to output at ``axi_awaddr[17]``, SS).

The LEF, the three models and the two mode files are committed in ``views/``, each under a header line that names
``make views`` as its generator, and sign-off compares them with the ones built from the layout. Two further checks
compare the LEF's pins and obstructions with the merged layout, and the models' clock tree arcs with the block's
latency (section 5). On run 11 the first check found the cells of the outer rows and the ends of the M5 supply
straps up to 23 nm past the south and north edges of the outline. From run 13 on the rows stop one row short of
those edges, and on run 17 every pin, obstruction and drawn shape matches the LEF, and every clock arc lies within
0.01 ps of the block's latency.

From release 1.3 on the floorplan places every signal pin as the committed LEF draws it, so the abstract is the
file of release 1.1 and a chip floorplan built on it needs no change. The models and mode files in ``views/`` are
those of release 1.7 (run 21), and release 1.3's, those of run 17, are kept at tag ``v1.6``. Release 1.7 is a new
layout from synthesis, so every mask changes, but it keeps the LEF, and its mode files equal release 1.3's. Its
clock reaches the flops at a mean of 145.7 ps at FF with a 40 ps input slew, midway between early and late
arrival. Release 1.4 keeps that LEF, and its own models and mode files stand in ``views/eco2/``, written by ``make
eco2-views`` at tag ``v1.6`` from the ECO's layout. Its mode files equal release 1.3's. Its models are written from the
ECO's own extraction, so their table values differ from release 1.3's throughout, and the views check holds each
of them within 5 ps of the ECO's block timing at its ports. Release 1.2's views are kept at its tag.

The block carries 45 islands of spare cells for later metal-only fixes (specification, section 16). They are
fixed cells with tied inputs, and the spare flops are clocked and scanned like the others, so they change neither
the timing models nor the scan load. A metal-only release keeps the LEF, pins and base layers of this one.

ECO 2 (release 1.4, signed off again as release 1.4.1) changes the masks V1, M2, V2, M3, V3, M4, V4 and M5 alone.
Every base layer, M1 and every layer from V5 up equal release 1.3's. The sign-off's frozen check holds M6 to M9 and
V5 to V8 with the base layers, and M1 is judged by the mask list, a layer-by-layer comparison of the two merged GDS
files, because each new V1 via lands on a spare's M1 pin. A chip that takes release 1.4 after release 1.3 orders
those eight masks again and keeps the rest.

The 937.5 MHz grade (release 1.8) is a drop-in for this block: it keeps the LEF of ``views/``, so its pins,
outline, obstructions and bumps are those of release 1.3, and a chip floorplan needs no change. It has release 1.7's
function. Its timing models
and mode files stand in ``views/937/`` and are written by ``make grade-views`` from the grade's layout. The mode
files carry the grade's 1.066 ns period and the same port budgets in absolute time. The models give the grade's
own clock latency: the mean rising arrival at the flops, midway between early and late at a 40 ps input slew, is
143.9 ps at FF against 145.7 ps for release 1.7, so a top that balances its clock to the block's latency keeps its
target within 2 ps. A chip takes either grade's models with the
one LEF.

15 Figures that rest on estimates
=================================

The figures listed below rest on estimates, for the reasons given.

==========================================  ======================================================================
Figure                                      Source of the estimate
==========================================  ======================================================================
Timing of every path through an SRAM,       the macros' typical-only views, used at every corner with a 10%
in the block and in the models              derate
SRAM power in the figures of section 4      each macro's view, plus 0.72 mW for every ``fakeram_256x64``
Macro current in the IR analysis            every macro charged its full access power in every cycle (3.09,
                                            2.36 and 2.29 mW), from the same views
Logic power                                 a zero-delay simulation, which leaves glitches out, at TT only
Virus as the highest load                   the mixes measured, not a proven bound
Parasitics at SS and FF                     the kit's one set of extraction rules, so all three SPEF files
                                            carry the same wiring
==========================================  ======================================================================

16 Compact derivative
=====================

The compact derivative (release 1.8) has release 1.7's function at 800 MHz in a smaller L (specification,
section 19). It is not a drop-in for the earlier releases, because its outline, pins and bumps differ.

Its abstract is its own, ``views/compact/laiwu_l1d.lef``. The bounding box is 177.12 x 177.12 um (31,372 um2),
and the L covers 23,529 um2. The northeast quarter, x 88.56 to 177.12 um and y 88.56 to 177.12 um, is left to the
neighbor and is free on every layer, as in release 1.3. The pins keep the sides, order and layers of release 1.1's
abstract at positions scaled by 177.12 / 194.4, so the top's channel to the block moves with them. Their spans are
listed below.

============================================  =====  ==============  ===================  =====
Pins                                          Count  Edge            Span (um)            Layer
============================================  =====  ==============  ===================  =====
``mst_*``, ``scan_en``, ``scan_in/out[7:0]``  191    west            y 88.620 to 176.028  M4
``chk_*``, ``scan_in/out[15:8]``              190    south           x 89.292 to 176.364  M5
AXI outputs, then AXI inputs                  235    north           x 15.756 to 88.428   M5
``clk``, ``rst_n``, ``fcu_err[1:0]``          4      notch, y 88.56  x 89.916 to 98.124   M5
Total                                         620
============================================  =====  ==============  ===================  =====

The chip's bump map must follow the derivative's lattice. The pad centres stand at (13 + 25i, 17.5 + 50j) from the
block's lower-left corner, VDD where i + j is even and VSS where it is odd, so the rails alternate along each row
and from row to row. Of these, 20 pads lie wholly over the L, 10 for each rail. The rows at y 17.5 and 67.5 hold 7
pads from x 13 to 163, and the rows at y 117.5 and 167.5 hold 3 from x 13 to 63. The M9 straps keep the width and
pitch of section 3 but are shifted by a quarter pitch (1.389 um), so every pad covers three straps of its own rail,
on which the chip must land its bump.

The clock is ``clk``, on the notch edge at x 89.916 um, at 1.25 ns in function and 100 MHz in shift. The
constraints are release 1.3's (``constraints/func.sdc`` and ``constraints/shift.sdc``), with the port budgets of
section 6. The timing models and mode files stand in ``views/compact/`` and are written by ``make compact-views``.
The mode files equal release 1.3's. The models are the derivative's own, because its layout differs, so a top must
take them with its LEF and balance its clock to their latency.
