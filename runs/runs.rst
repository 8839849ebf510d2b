Implementation runs
===================

The flow runs from synthesis to placement and a first global route (``make all``), with the equivalence check
of the placed netlist (``make equiv``) and the CI flow through global placement (``make ci-flow``). The clock
tree, routing, fill and GDS follow in ``make -o build/place/laiwu_l1d.odb cts route final gds``. Timing at
placement uses estimated wires and an ideal clock, in func mode with scan flops, clock gates, 5% OCV and the
30 ps setup and 10 ps hold uncertainty. Setup is read at SS and hold at FF.

1 Run table
-----------

The table gives the figures of each run on the full RTL, which was still being completed between runs. Cells
and area count standard cells without taps, after synthesis (synth) or after placement and repair (placed). W is
the side of the bounding box, and utilization is that of the floorplan (cells after the scan swap, taps and
macros over the L). Overflow counts tracks beyond the full capacity of the global route, with the excess over
the capacity that the router is set to use (75%) in brackets. The corner cut gives the share of the free M4 and
M6 tracks on the line x = W/2, y 0 to H/2, that signal nets take.

===  ============  ==============  ========  =====  ======  ======  ===  =====  ===========  =================
Run  Reached       Cells           Area um2  W um   Util %  WNS ps  TNS  Hold   Overflow     Corner cut M4/M6
===  ============  ==============  ========  =====  ======  ======  ===  =====  ===========  =================
1    synthesis     37,057 synth    6,499     -      -       -       -    -      -            -
2    global route  38,693 synth    6,479     190.1  52.4    +70.5   0    -12.0  0 (2,643)    10.8% / 75.7%
3    global route  38,693 synth    6,479     190.1  52.4    +71.4   0    -11.9  0 (-)        33.2% / 39.5%
4    global route  45,824 placed   8,403     194.4  52.7    +80.1   0    -9.9   0 (1,332)    32.4% / 39.1%
5    GDS           46,134 placed   8,514     194.4  52.9    +39.5   0    -8.9   -            -
6    GDS           46,134 placed   8,514     194.4  52.9    +39.5   0    -8.9   -            -
7    GDS           46,134 placed   8,514     194.4  52.9    +39.5   0    -8.9   -            -
9    GDS           47,320 placed   8,673     194.4  53.6    +60.6   0    -6.2   -            -
10   GDS           47,320 placed   8,673     194.4  53.6    +60.6   0    -6.2   -            -
11   GDS           47,320 placed   8,673     194.4  53.6    +60.6   0    -6.2   -            -
12   GDS           47,320 placed   8,673     194.4  53.6    +60.6   0    -6.2   0 (2,285)    -
13   GDS           47,159 placed   8,682     194.4  53.6    +65.7   0    -7.8   0 (2,616)    -
===  ============  ==============  ========  =====  ======  ======  ===  =====  ===========  =================

Run 4 synthesized to 42,282 cells (7,103 um2), of which 13,946 are flops. SLVT holds 1.9% of the cells and LVT
2.4%. Placement and repair added 3,542 cells, 717 of them in the scan_en buffer tree, which brought the L to
53.7%. The worst setup paths run from the tag syndrome register to the store buffer's fill waits (32 to 33
cells, +92 ps) and from axi_arready to the same registers (13 cells, +80 ps). Hold is read at FF with an ideal
clock, on paths from ports and scan_in into flops. The adjusted overflow of run 3 was not kept.

Runs 5 to 7 start from the frozen RTL, which synthesized to 42,290 cells (7,196 um2) with 14,085 flops. Their
placement figures are read before the clock tree (``cts: placed``). Runs 6 and 7 reuse the placement of run 5,
and run 7 the clock tree of run 6.

The routed runs are compared in the next table, with the figures of sign-off on the final layout. Setup is
func mode at SS, and hold the least over both modes and all corners. Hold buffers count those inserted by the
tree and routing steps. Overflow is that of the first global route after the clock tree, in the same form as
above. Markers are the router's violations left at the end, and the route time is that of all detailed routes.
Slew misses and port skew are sign-off's at func SS (the limits are 320 ps and 62.5 ps). The sign-off of run 6
was stopped before its timing audit, so its slack figures are the flow's own on extracted wires, and its port
skew was not read.

===  ======  ========  ============  ======  ======  ==========  =======  =====  ===========  ===========
Run  Cells   Area um2  Hold buffers  WNS ps  Hold    Overflow    Markers  Route  Slew misses  Port skew
===  ======  ========  ============  ======  ======  ==========  =======  =====  ===========  ===========
4    63,563  10,214    13,753        +31.1   +0.3    0 (1,622)   21       26 m   65           77.6 ps
5    54,735  9,575     4,506         +36.0   +2.9    0 (2,099)   0        2 m    53           68.9 ps
6    54,219  9,515     3,993         +70.9   +4.6    0 (2,209)   0        1 m    59           -
7    54,234  9,516     3,993         +84.7   -1.5    0 (2,209)   0        1 m    0            57.9 ps
8    55,095  9,584     4,854         +84.7   +6.2    0 (2,209)   0        1 m    0            58.0 ps
9    56,704  9,777     5,122         +34.3   -2.7    -           0        -      0            53.2 ps
10   56,762  9,781     5,180         -       -0.2    -           0        -      -            -
11   56,766  9,781     5,184         +34.1   +5.1    -           0        -      0            53.3 ps
12   49,541  9,047     1,127         +40.7   +11.5   0 (2,285)   0        -      0            10.4 ps
13   49,346  9,069     1,263         +81.9   +11.4   0 (2,616)   0        1.4 m  0            25.4 ps
14   49,654  9,095     1,263         +82.4   +11.4   0 (0)       0        0.4 m  0            25.3 ps
===  ======  ========  ============  ======  ======  ==========  =======  =====  ===========  ===========

The overflow of runs 9 to 11 was not read, because their flow builds no separate first global route. From run 12
on, the route stage prints the router's count for every global route before detailed routing, and its first global
route no longer accepts overflow, so it stops on any gcell edge without a free track. Runs 12 and 13 are counted
from the first global route after the tree. The hold buffers of runs 12 and 13 are the cells named ``hold*`` in the
routed netlist (``make hold-buffers``), as for run 11. Run 12 was timed by a full sign-off run of its own, whose
record check failed only because its figures had moved from those of run 11. Run 10's
sign-off was stopped after its timing, which failed on hold, so its setup, slew and skew were not read. Run 11 is
the signed-off layout (``runs/signoff.csv``). The route times of runs 9 to 11 were not read.

Run 14 is functional ECO 1 on the final database of run 13 (section 2.15). Its overflow is that of the incremental
global route of the touched nets, and its route time that of the whole ECO stage.

Run 8 repeats run 7 from the detailed route on, with a hold margin of 12 ps instead of 5 ps in the repair on
extracted wires, because sign-off's extraction read the port path ``axi_rid[1]`` to ``u_delay.rid_stage[1]`` 1.5
ps short at FF where the flow read it met. It is the database of the first full sign-off run
(``runs/signoff_first_full.rst``). Its hold buffer count takes the 861 cells that it has over run 7 as hold
buffers, which the flow's log does not count separately.

2 Records
---------

2.1 Clock gates at synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL inferred a clock gate for every shared enable, however small::

    Note: [SEQ-011] module laiwu_l1d: 836 clock gates for 4244 bits, of which 0 keep a multiplexer

At five bits a gate, each gate saves less than the clock tree branch it adds. Inference was limited to enables
shared by 16 bits or more, which left 224 inferred gates beside the 48 that the RTL instantiates. Cells rose from
37,057 to 38,693 and standard-cell area fell from 6,499 to 6,479 um2.

2.2 Check macros and the corner cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the outline at 190 um instead of the first cut of 180 um, the check macros at x 92 to 100 stood across the
line x = W/2 = 95 um, and their M1 to M4 obstructions closed the M4 tracks of the corner cut over y 1 to 88 um.
The router pushed the crossing onto M6. The check macros were moved to 2 um east of the line, which keeps the cut
free of macros at any W.

=====  ==================  ==================
Layer  Macros on the cut   Macros east of it
=====  ==================  ==================
M2     219 nets, 9.0%      354 nets, 14.6%
M4     214 nets, 10.8%     657 nets, 33.2%
M6     1,042 nets, 75.7%   544 nets, 39.5%
=====  ==================  ==================

Setup slack did not move (+70.5 to +71.4 ps).

Moving the macros moved the narrow place rather than removing it. Signals between the corner and the checker
region still pass the check macros' column, where M2 and M4 are open only in the gaps below, between and above
the two macros. Run 4 counts that column beside the line x = W/2:

=====  ======================  =========================
Layer  Line x = W/2            Across the check macros
=====  ======================  =========================
M2     322 nets, 2,467 tracks  213 nets, 133 free tracks
M4     657 nets, 2,025 tracks  206 nets, 275 free tracks
M6     552 nets, 1,411 tracks  1,001 nets, 1,411 tracks
=====  ======================  =========================

Across the check macros 1,383 nets take 76% of the free horizontal tracks. The M2 count exceeds the free tracks
because a guide box that spans the column may belong to a route that runs beside it, so the count is an upper
bound there. The budget of the architecture plan (section 9), 47% of the M4 and M6 tracks, holds on the line
x = W/2 and not on this column.

2.3 CI checks on planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ci-flow`` was run on four scratch copies of the flow, each with one fault, and failed on each:

==========================================  =====================================================================
Fault                                       What failed
==========================================  =====================================================================
a false path on a port that does not exist  warning STA-0366 while the constraints were read
no output delay on fcu_err                  check_setup: 2 output ports missing set_output_delay
check macro of bank 1 moved 8 um north      macro placement: u_check_b1.u_macro reaches into the neighbour's quarter
one cell's VDD pin disconnected             supply pins connected: u_cfg._455_/VDD has no supply net
==========================================  =====================================================================

While the checks were brought up, they also found that the cells made by the scan swap and by placement had no
supply nets, so global_connect now follows each step that adds cells.

2.4 Equivalence
~~~~~~~~~~~~~~~

The first equivalence job named no reset and read the 224 inferred clock gates as registers without partner. It
ended without an answer after 16 minutes::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset

Synthesis now writes its hints with the stages. The job names the reset (rst_n low for 8 clocks), reads the
inferred clock gates as enables, as the hints ask, and lets the x of an out-of-range read in the RTL take any
value. The second job ran 46 minutes and found differences at chk_req_ready and 7,679 other points, with 1,468
registers unpaired. The package had been edited two minutes after synthesis read it, and the reference was built
from the edited file. Synthesis now reads a copy of rtl/ taken when it starts, and the reference is built from
the same copy. Run 4 then passed in about 6 minutes::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset,
    8 ticks of clk: rst_n=0; ... golden_x: dont_care ... clock_gates: as_enables ...

The pass covers the placed netlist after scan stitching and repair, with the scan outputs removed on both sides.
It says less than a paired check: registers are free, and an x of the RTL may take any value.

2.5 Early sign-off on the CI layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/laiwu_l1d.toml --early build/ci/laiwu_l1d.def`` on run 4 passed lock, placement (taps),
exceptions, constrained and sdc in both modes, in 4 minutes with 8 threads::

    PASS  placement    2 of 2 items passed, 12 s
    PASS  constrained  19 of 19 items passed, 237 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          20 of 20 items passed, 238 s

2.6 Pins and bump pads
~~~~~~~~~~~~~~~~~~~~~~

Sign-off of the routed run 4 found ten shorts and a set of spacing markers between VSS and M5 pins on the north
and south edges, 20 bump pins reported as ports that are not drawn, and two pins off the M5 tracks::

    fail shorts 10 shorts: VSS to axi_araddr[15] on M5 at 38.316 194.320 um, VSS to axi_araddr[13] on M5 ...
    fail rules/Short/M6 1 ...: net16071 and net655 at 97.288 96.592 um

The pins were placed before the power grid was built, so the pin placer could not see the M5 straps and put pins
on them or next to their via stacks. The bump pins were drawn as the whole 16 um pad square, of which the three
1.6 um M9 straps beneath cover less than a third. The four pins on the notch edge were placed every 3 um from
x = W/2 + 1.5 um with no regard to the M5 grid, and rst_n and fcu_err[1] fell between two tracks.

The pins are now placed after the grid. Every M5 strap pair is closed to pins with 0.25 um to spare on each side
(76 spans), the notch pins take the nearest M5 track clear of the straps, and the floorplan step stops if any
signal pin lies off its track or on a strap. On a scratch copy that placed the notch pins as before, that step
stopped with ``floorplan: 2 pins off their tracks or on a strap, such as fcu_err[1]``. Each bump pin is drawn as the strap metal under its pad, one box a
strap. The straps did not move, and the bump feed points written from the new CI layout are the same as the
committed ones.

======================================  =====  =====
Routing item                            Run 4  Run 5
======================================  =====  =====
shorts                                  10     0
ports not drawn (M9 bumps)              20     0
pins off their tracks (M5)              2      0
router markers at the end               21     0
======================================  =====  =====

2.7 Scan chains by clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains of run 4 were ordered by location alone, so that 6,256 of the 14,069 shift paths joined flops on
different clock nets. Each such path carries the skew between a gated and a free branch, about 65 ps at FF,
and hold repair answered with buffers on the scan inputs. The stitching now groups the flops of each zone by
the net at their clock pin, takes the groups in order of their mean distance from the zone's port edge, walks
each group in 5 um strips, and only then cuts the zone into chains. The zones, the 16 chains and the rule on the
synchronizer's first stage are unchanged, and the chains hold 820 to 901 flops (9.0% apart)::

    scan: 292 of 14069 shift paths cross clock branches

==========================================  ===========  ===========
Figure                                      Run 4        Run 5
==========================================  ===========  ===========
shift paths across clock branches           6,256        292
hold TNS after the tree, before repair      -29,081 ps   -2,713 ps
hold buffers from the tree step             8,966        1,746
hold buffers from the routing step          4,787        2,760
cells after routing                         63,563       54,735
==========================================  ===========  ===========

2.8 Inner corner, slew and route time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M6 short of run 4 sat at the inner corner, where the unfenced logic filled the rows, and the 65 slew
misses at SS came from repair buffers that legalization had placed far from their loads in the same rows
(the worst a FAx1 carry input in u_compare at 615 ps). Global placement now holds a 10 um band on both sides
of the inner corner to half density through two partial blockages, which are removed once the cells are
spread, since the end caps under them fail the placement check. After the repair on extracted wires and the
second detailed route, the wires are extracted again and a last design repair runs, with the router taking up
the changed nets.

In run 4 both detailed routes ran their twenty rounds, 727 and 826 s, most of them on the markers at the pins
on the straps, which never moved. With those pins gone the first route reached no markers at the ninth round,
and the rounds are now limited to ten. The three detailed routes of run 5 took 83, 6 and 25 s.

Run 5 left no slew miss on logic nets. Sign-off still counted 53 at SS, all on the scan_en tree::

    fail slew/func/SS: 53 pins over; worst u_checker.u_load_table.replay_addr[30]$_DFFE_PP_/SE 0.4349 ns
        (at most 0.32), u_checker.clockgate$_26/SE 0.4348 ns (at most 0.32)

scan_en is held constant by case analysis in both modes. The repairs after placement skipped its nets, and the
flow's own figures do not count them. In run 6 every design repair also took the nets of ports under case
analysis and the last one always ran, which left 59 misses (worst 368 ps), since only the port's own net was
taken. Read in the flow on the routed run 6 with the case analysis lifted, exactly these 59 pins missed::

    probe: with case analysis 0 slew misses
    probe: without case analysis 59 slew misses

In run 7 the last design repair runs with the case analysis on scan_en lifted and set again after it. It
resized 18 cells and inserted 15 buffers, and the same reading then found no miss. The runs are repeatable: up
to that repair, run 7 gave the figures of run 6 to the picosecond.

2.9 Port register skew
~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds every register on a port path to within 5% of the period (62.5 ps) of the mean clock arrival.
Run 4 missed by 15 ps at func SS, with 46 of 1,312 port registers behind clock gates::

    fail port_skew/func/SS/clk 0.077593 ns (at most 0.0625), u_checker.u_queue.entry_window[1]$_DFFE_PP_/CLK
        at 0.4289, mean 0.3513; 46 of 1312 port registers over

A limit of 100 ps instead of 30 ps on the tree's skew built the same tree (73.3 ps). Measured at the tree step
with estimated wires, no port register stood over 62.5 ps, so the rest is added by routing. Run 5, with the
denser scan order and fewer hold buffers, came to 68.9 ps (30 of 1,350 over). In run 6 the buffers behind every
clock gate (1,833) take their SLVT twins after the tree is built, which brings the gated branches forward.
Run 7, on the same tree, passes with 0 of 1,350 port registers over::

    pass port_skew/func/SS/clk 0.057891 ns (at most 0.0625), u_master.u_queue.entry_wdata[228]$_DFFE_PP_/CLK
        at 0.3848, mean 0.3269

The whole clock skew fell from 126.7 ps (run 4) to 105.7 ps, and the hold buffers of the routing step from
2,760 (run 5) to 2,427.

2.10 Final checks on run 7
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of run 7 passes routing, electrical, clocks, placement, macros, grid, antenna, sdc, constrained and
exceptions in full. Slack misses hold
at FF by 1.5 ps on one port path, which the flow's own extraction read at +4.6 ps::

    fail hold/func/FF: -0.001532 ns (at least 0), axi_rid[1] to u_delay.rid_stage[1]$_DFF_P_/D;
        1 of 29272 endpoints miss, by 0.001532 ns in all

The floorplan check on the final layout fails its scan items, although every chain is stitched as planned::

    FAIL scan/stitched: 3 of 16 chains reach a scan output; scan_in[0] stops after 900 flops at net net4784

Hold repair put a string of delay buffers between the last flop of 13 chains and their scan_out buffer
(hold10515, then hold11966 and on), and the check looks for the port across one buffer only. The check on the
CI layout passes, and the SLVT share of the final layout is 4.5%.

2.11 Runs 9 to 11: grid, comparator and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 9 is the first layout with the self-checking comparator (43,862 synthesized cells, 7,387 um2, 14,106 flops),
the designed power grid (``runs/ir_grid_design.rst``), the outline fixed at 194.4 um (starting utilization 53.6%),
scan_en timed in shift, the scan order by clock gate and leaf, the HB delay cells in hold repair and a buffer of its
own for every output whose net feeds other cells. Its sign-off failed in three ways:

.. code-block:: text

    fail loop: 149 combinational loops not listed under [[allow]] what = "loop": (port_buffer_split_0), ...
    fail drivers: 149 nets with drivers that can fight not listed ...: axi_araddr[0], ...
    fail unlisted/shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.stage (clk)
    fail hold/func/FF: -0.002727 ns (at least 0), chk_req_addr[28] to u_checker.u_queue.entry_addr[124]$_DFFE_PP_/D

The output split had moved each port onto a new net and left the old net with the port's name, which a netlist
reads as the port itself, so every split port had two drivers and a loop through its buffer. The port now keeps
its net and the old net is renamed. The synchronizer's crossing is now seen in shift, where scan_en is no longer
held, and is listed for both modes. The hold miss came from the port budgets, which follow the register nearest
the mean clock arrival: the flow read the SDC before the wires, picked a register at 161 ps and saw the path met,
where sign-off picked one at 189 ps (FF). The flow now reads the SDC again after every extraction. Its other
checks passed, with setup +34.3 ps at SS, port register skew 53.2 ps (limit 62.5) and clock slew 44 ps.

Run 10 repeated the flow from the tree with those fixes and a new step that repairs hold with the fast corner
alone, as sign-off times it. One port path still read -0.24 ps at sign-off (chk_req_wdata[22] into the checker's
queue) where that step read +6.5 ps, so the step's margin went from 5 ps to 10 ps. Run 11 is run 10 with that
margin.

The hold buffers, counted in the routed netlist, came to 5,180 in run 10 against 4,857 in run 8. By their loads
they split as below.

=======================  =====  ======
Loads                    Run 8  Run 10
=======================  =====  ======
Scan inputs (SI)         1,973  1,271
Master lane              646    992
Checker lane             477    1,297
Port buffers, outputs    772    579
Delay line               272    455
Comparator               471    396
Other                    246    190
Total                    4,857  5,180
=======================  =====  ======

The tree's figures before and after are listed below (run 8, and run 11 at sign-off or from the clock zone report
on extracted wires, at SS).

===================================  ===========  ===========
Figure                               Run 8        Run 11
===================================  ===========  ===========
Hold buffers (routed netlist)        4,857        5,184
Skew over all sinks                  113 ps       108.5 ps
Port register skew (limit 62.5 ps)   58.0 ps      53.3 ps
Clock power, virus at TT             11.5 mW      13.8 mW
Cells placed, before the tree        46,134       47,320
Cells routed                         55,095       56,766
===================================  ===========  ===========

The scan order by leaf took 702 buffers off the shift paths, where the chains had carried the skew between clock
gates. The lanes' count rose with paths from the core ports, whose registers sit behind clock gates that arrive up
to 62 ps after the mean clock arrival that the ports' zero hold budget refers to. The gates drive their leaf
buffers over long wires (an ICGx1 with 15.6 fF reads 106 ps at FF), so those branches are the late ones. A tree that
places the gated branches' buffers beside their gates would take these buffers at their cause, and it was not run.

2.12 Release 1.0
~~~~~~~~~~~~~~~~

The release commit c38fd9b (tag ``v1.0``) was cloned into an empty folder and ``make signoff`` run there with the
default 8 threads. The flow reproduced run 11 exactly (56,766 cells, setup +20.6 ps and hold +11.3 ps at the end of
the flow, the same GDS instance count), and the pictures drawn from it are identical to the committed ones. The
sign-off run compared its figures with ``runs/signoff.csv`` and every step of ``make signoff`` passed:

.. code-block:: text

    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS laiwu_l1d: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS signoff-run, ir-maps, layout-picture, check-floorplan-final, check-vt-final, check-scan-shift-final,
         check-reset4, check-clock-zones-final, power-report, views

``signoff run signoff/laiwu_l1d.toml --release`` on the same build ended with SIGNOFF PASS (29 passed) in 37
minutes. The whole ``make signoff`` took 76 minutes, and its power report read the same figures as run 11's
(virus 68.203 mW, workload 66.098 mW at TT). ``make ci`` in a fresh clone at the release commit passed 16 of 16
steps in 14.3 minutes.

2.13 Runs 12 and 13: the tree inside the lane fences
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 11 left three weak points that shared one cause: 5,184 hold buffers, 13.8 mW in the clock tree, and a VDD
drop 0.05 points under its limit at a clock buffer. The gated branches were read first, gate by gate, on the routed
run 11 at FF (``make check-clock-zones-final``, which now reports them). The clock gates stood a median of 10.8 um
from the centroid of their registers, but the buffers of their branches stood a median of 47 um and up to 77 um
from it. One gate of the master's store buffer sat at (12, 183) um beside its 12 registers, and its five buffers at
y = 126 to 129 um, just below the master fence, so its branch ran about 100 um of wire. The tree builder keeps its
buffers out of every region, and none of them belongs to a fence group, so every buffer of a lane's branches stood
outside its lane. The gated branches then came out up to 57 ps late, the tree needed 4,118 buffers and 155 mm of
wire, and the builder clocked the gates up to 110 ps apart to make up for their branches.

Making the fences inclusive for the tree did not help, since the builder then kept all its buffers out of the lanes
and drove them from outside (a 138 ps tree with slews up to 138 ps at the registers). In run 12 the fences are
taken off for the tree and put back after it, with the tree's buffers that stand inside a fence as its members
(``flow/cts.tcl``). The builder then placed every branch beside its registers. With estimated wires at FF the mean
arrival of each gate's registers lay -7.0 to +2.4 ps from the mean of all registers without the SLVT swap of run 11,
and -7.6 to +2.2 ps with it, so the swap was dropped. Gate copies were not made: the gates now stand a median of
1.6 um from their registers' centroid, and the gated registers, the widest branches (the 64-bit fill words)
included, arrive within 12 ps of the mean, against up to 23 ps on the free tree.
Run 13 is run 12 with the rows one row short of the north and south edges (``runs/views.rst``).

The figures below are those of run 11 and run 13, at sign-off (``runs/signoff.csv``) or from the named report.

=========================================  =============  =============  ======================================
Figure                                     Run 11         Run 13         Source
=========================================  =============  =============  ======================================
Tree buffers (builder)                     4,118          920            tree step log
Clock wire (builder)                       155 mm         32 mm          tree step log
Buffers behind clock gates swapped to SLVT 1,935          0              tree step log
Gate to its registers' centroid, median    10.8 um        1.6 um         clock report, FF
Farthest branch buffer, median (max)       47.0 (76.9) um 1.3 (43.4) um  clock report, FF
Gated registers against the mean           -33 to +57 ps  -11 to +7 ps   clock report, FF
Skew over all sinks                        89.7 ps        37.1 ps        clock report, FF
Mean clock arrival, SS / TT / FF           352 / 254 /    239 / 177 /    sign-off
                                           202 ps         143 ps
Port register skew, SS / TT / FF           53.3 / 44.4 /  25.4 / 20.1 /  sign-off (limit 62.5 ps)
                                           40.8 ps        17.3 ps
Clock slew at the registers                43.8 ps        37.6 ps        sign-off (limit 60 ps)
Hold buffers                               5,184          1,263          ``make hold-buffers``
Cells routed                               56,766         49,346         sign-off
Standard-cell area                         9,781 um2      9,069 um2      sign-off
SLVT share                                 4.0%           0.6%           ``make check-vt-final``
Setup, func SS                             +34.1 ps       +81.9 ps       sign-off
Hold, least (FF)                           +5.1 ps        +11.4 ps       sign-off
Setup, shift SS                            +7,297 ps      +7,289 ps      sign-off
Clock tree power (virus, TT)               13.8 mW        3.7 mW         sign-off power check
Total power (virus, TT)                    68.2 mW        57.7 mW        sign-off power check
IR drop at the virus power, VDD / VSS      2.35 / 2.21%   1.57 / 1.61%   sign-off
=========================================  =============  =============  ======================================

The hold buffers of the routed netlists split by load as below. The lanes' count fell most, because the core
port registers behind clock gates no longer arrive late against the ports' reference at the mean arrival.

=======================  ======  ======
Loads                    Run 11  Run 13
=======================  ======  ======
Scan inputs (SI)         1,270   184
Port buffers, outputs    472     392
Master lane              988     175
Checker lane             1,293   27
Delay line               455     95
Comparator               398     117
SRAM inputs              143     143
Other                    165     130
Total                    5,184   1,263
=======================  ======  ======

The SRAM inputs keep their 143 buffers, since a macro pin needs 65 ps of hold beyond the skew (specification,
section 15.2). The outputs keep most of theirs, because an output launched at the mean arrival and held by the
chip from that same arrival (min output delay 0) has only its register and buffer delay for the 10 ps uncertainty
and the derates.

The router met the first global route of run 13 with every gcell edge below its full track count, and 2,541 edges
over the 75% that it is set to use, by 2,616 tracks in all. Detailed routing then took 86 s in three passes and left
no marker. The IR maps of run 13 (``doc/ir_map_vdd.png``, ``doc/ir_map_vss.png``) show that the channel between the
data macro of way 3 and the check macro of bank 1 is no longer a hot spot. Its clock buffers now drive short
branches, and no strap was added there. The worst points of both rails are now the tag macros, at the 6 um tag row
between the pad rows at y = 72 and 122 um, which the macro grids of the tags carry (``runs/ir_grid_design.rst``).

The three worst setup paths in func at SS and the three worst hold paths at FF of the sign-off run on run 13 are
below, from its reports.

.. code-block:: text

    setup SS  +81.8 ps  axi_arready -> u_master.u_store_buffer.wait_fills[14]  input delay 625 ps, 10 cells
    setup SS  +82.0 ps  axi_arready -> u_master.u_store_buffer.wait_fills[17]  input delay 625 ps, 10 cells
    setup SS  +85.5 ps  u_master.u_queue.read_pointer[0] -> u_compare.master_stage[136]  17 cells, 2 hold cells
    hold FF   +11.4 ps  u_master.u_lookup.s3_words[215]/QN -> s3_words[203]/SI   capture leaf 24 ps later
    hold FF   +11.8 ps  u_master.u_queue.entry_wdata[240]/QN -> entry_wdata[176]/SI   capture 27 ps later
    hold FF   +12.1 ps  u_checker.u_queue.entry_wdata[143]/QN -> entry_wdata[207]/SI  capture 25 ps later

The first two setup paths start at ``axi_arready``, whose 625 ps input delay leaves 595 ps, and run through the
master's fill-wait decode (10 cells, 452 ps at SS) into the store buffer. The third runs from the queue's read
pointer through the request mux to the comparator's master stage. Two hold cells (72 ps) that the hold repair
put on its way, and two buffers (153 ps) that carry it from the master fence to the corner, take a fifth of it.
The next steps would be to move the hold cells onto the branch of the short path that needs them, and to give
the long wire to the comparator a stronger driver. The hold paths are shift paths between two leaves of the master's and checker's
lanes, which the flow repairs with a 10 ps margin. The scan order by leaf keeps them few (184 buffers).

2.14 Release 1.1
~~~~~~~~~~~~~~~~

The release commit ea0c62d (tag ``v1.1``) was cloned into an empty folder and ``make signoff`` run there with the
default 8 threads. The flow reproduced run 13 exactly (49,346 cells, setup +71.8 ps and hold +12.0 ps at the end of
the flow, the same global route overflow lines), the rebuilt views equalled the committed ones, and the pictures
drawn from it are identical to the committed ones. Every step passed:

.. code-block:: text

    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  record       31 of 31 items passed, 0 s
    SIGNOFF PASS laiwu_l1d: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS views, signoff-run, ir-maps, layout-picture, check-floorplan-final, check-vt-final,
         check-scan-shift-final, check-reset4, check-clock-zones-final, power-report, hold-buffers,
         hold-buffers-fault

The lock check was not applicable there, since the clone has no locked files beside it; the sign-off run of run 13
in the working tree passed it (3 of 3 items). The whole ``make signoff`` took 64 minutes, and its power report read
the figures of run 13 (virus 57.703 mW, workload 55.766 mW at TT). ``signoff run signoff/laiwu_l1d.toml --release``
on the same build ended with SIGNOFF PASS (29 passed) in 19 minutes. ``make ci`` in a fresh clone at commit 5876f11,
whose flow and checks are those of the release, passed 16 of 16 steps in 11.7 minutes. ``make model`` at the
release's records commit found no error in either protocol model (messages 3,205,977 states in 94 s, pipeline
198,299 states in 20 s), with the RTL unchanged since release 1.0.

2.15 Run 14: functional ECO 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 14 is functional ECO 1 on the final database of run 13 (``make eco1-layout eco1-gds``, flow/eco1.tcl). The
patch in ``eco/rtl.patch`` adds 18 lines of RTL and removes 8 in four files, 13 of them code and the rest comments
(section 16 of the specification). Synthesis of the
patched RTL gave 43,885 cells against 43,862, and that netlist is only the reference of the equivalence checks.

The ECO found the two decodes that it builds on by query, in both lanes (``u_master._06664_`` gated at the issue
logic's ready term ``remap9511``, ``u_checker._05960_`` at ``u_checker._17831_``), and added 308 cells:
in each lane one gate of the hold-off, 50 cells of the ignored-issue term and 58 register patches, and 90 cells of
the counter load in ``u_cfg``. No cell was removed, resized or moved, and no new lane cell stands outside its fence.
The router took up 265 nets whose wires were destroyed and 308 new nets (sign-off counts 721 rerouted nets), with
no overflow at full capacity and no edge over the adjusted capacity, and ended with 0 markers. The stage took 34 s
on 8 threads. No timing repair was needed. The first patch, which took the issue from the toggle of the issue
pointer's bit 0, came 323.5 ps short at SS: that pointer's next state arrives at 1,019 ps, and one NAND2 drove 46
registers. Taking the ready term (794 ps) and one driver for each group of registers put it at +72.4 ps in the
flow, against +71.8 ps for run 13.

.. code-block:: text

    eco1: 308 cells added, 413 nets touched
    eco1: 0 base cells moved, 0 new cells outside their fence
    eco1: 265 routed nets lost their wires, 308 new nets
    eco1: extracted setup WNS    72.4 TNS       0.0  hold WNS    12.0 TNS      0.0 ps     0 slew or load misses   49654 cells   9094.7 um2
    route: overflow 0 at full capacity, and no edge over the adjusted capacity in build/eco1/final/eco1.log

The equivalence checker proved the routed netlist of run 14 equal to the patched RTL, and that of run 13 equal to the
release's RTL, each with the verdict "EQUIVALENT (exit 0): the Lean checker accepted the certificate" (``make
equiv-eco1``, ``make equiv-final``, about 30 s each). A copy of run 14's netlist with ``fcu_err[0]`` inverted at
its port failed with "Verdict: NOT-EQUIVALENT (exit 1)" (``make equiv-eco1-fault``). The release's netlist checked
against the patched RTL was stopped after 300 s of search without a verdict, so it serves as no fault. The sign-off
rtl check of both configurations passes with this note, which it printed for release 1.0 as well (71 points then)::

    note: not a full proof: 67 of 43453 compare points rest on 20000 random cycles (u_checker.u_engine.write_check_row[0],
    u_checker.u_engine.write_check_row[10], u_checker.u_engine.write_check_row[11] and 64 more)

The figures of run 13 and run 14 are compared below, from the full sign-off runs of each configuration.

=========================================  ====================  ====================
Figure                                     Run 13 (release 1.1)  Run 14 (ECO 1)
=========================================  ====================  ====================
Setup, func SS                             +81.9 ps              +82.4 ps
Hold, least (FF)                           +11.4 ps              +11.4 ps
Setup, shift SS                            +7,289 ps             +7,273 ps
Port register skew, SS                     25.4 ps               25.3 ps
Clock slew                                 37.6 ps               37.6 ps
Static drop, VDD / VSS, virus power        1.57% / 1.61%         1.57% / 1.61%
Power, virus run at TT                     57.72 mW              57.72 mW
Clock power                                3.74 mW               3.74 mW
Cells routed                               49,346                49,654
Standard-cell area                         9,069.4 um2           9,094.7 um2
Wire length                                667,374 um            671,344 um
Cells added / removed / resized / moved    -                     308 / 0 / 0 / 0
Nets rerouted                              -                     721
Bench runs, coverage lines / branches      10, 99.6% / 99.4%     11, 99.6% / 99.4%
Mutants, all / control                     30 of 30, 20 of 20    30 of 30, 20 of 20
=========================================  ====================  ====================

The worst drop stays in the tag macros on both rails (11.0 mV at ``u_tag2``, 11.2 mV at ``u_tag0``), since the ECO's
cells sit in the lanes and in the corner, away from the tag row, and the power of the virus run moved by 0.01 mW.
The worst setup path at SS of run 14 is the third of run 13, from the queue's read pointer to the comparator's
master stage, now +82.4 ps against +85.5 ps, and the fill-wait paths from ``axi_arready`` that led run 13 now lie
above it. The worst hold path is run 13's shift path between two leaves (+11.4 ps at FF). The worst path through a
new cell keeps +114.3 ps at SS in the flow (``build/eco1/final/setup_new_cells.rpt``). The sign-off run on run 14
ended as below.

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 450 s
    PASS  gatesim      22 of 22 items passed, 1211 s
    PASS  mutants      2 of 2 items passed, 1467 s
    PASS  goals        9 of 9 items passed, 0 s
    setup/func/SS 0.082356 ns, u_master.u_queue.read_pointer[0]$_SDFFE_PP0P_/QN to u_compare.master_stage[136]$_DFF_P_/D
    hold/func/FF 0.01141 ns, u_master.u_lookup.s3_words[215]$_DFF_P_/QN to u_master.u_lookup.s3_words[203]$_DFF_P_/SI
    SIGNOFF PASS laiwu_l1d-eco1: 30 passed; not applicable: antenna, levels, faults, record

The patched bench adds ``+test=window`` and more window traffic in the random runs. Its cases and what they found
are listed below.

- Stores of 1, 2 and 8 bytes to all six registers, alone and among traffic, with the registers preset so that any
  write shows: no register changed and no error code appeared.
- A 1-byte store to ``WAY_DISABLE`` followed by nine stores and a window load, once with the AW channel held so
  that the store buffer fills: every store drained and the load was answered.
- ``INJECT`` followed by a write of ``CNT_MISMATCH`` at spacings 1 to 6: the counter holds the written value. With
  only the hold-off taken out of the RTL, spacings 1 to 3 failed, so the case separates the two releases.
- An uncached store answered with SLVERR, then a preset of ``CNT_AXI_ERROR``: the preset plus one, at every B
  latency from 1 to 8 cycles.
- Presets, read-back and saturation of every counter, an R error and a B error in one cycle from 0xFFFC to 0xFFFF,
  a sweep of the write against an event from 4 cycles before to 8 after (exactly one distance loses the event), and
  a reset 1, 4, 9 or 30 cycles into a run of window stores.

The latencies measured at the ports agree with the interface specification: a counter write holds its value from
the 4th edge after acceptance, an ``INJECT`` shows on ``fcu_err`` at the 7th edge and is counted at the 8th, and an
uncached store behind a counter write or ``INJECT`` raises AWVALID 4 cycles later than alone. Seven further
mutants of the changed lines, made by hand (size test removed or altered, a write that also counts an event, a
hold-off of 3 cycles), were all caught, and the window run fails at once on the RTL of release 1.1.

Not checked: the Murphi models are unchanged, since they model neither store sizes nor counter values, and the
Python reference model was checked by a script that was not kept. The existing bench fails a reset of exactly 3
cycles, the minimum that the interface allows (``chk_req_ready`` is flagged high at the first edge after the
release), so every reset test uses 4 to 7 cycles and the 3-cycle case stays untested. Whether the bench's rule or the
RTL is at fault was not settled by a run (section 3).

2.16 Release 1.2
~~~~~~~~~~~~~~~~

The release commit was first d6cdd79. It was cloned into an empty folder and ``make signoff`` run there with the
default 8 threads. The flow reproduced run 13 exactly (49,346 cells, setup +71.8 ps and hold +12.0 ps at the end of
the flow) and the ECO stage reproduced run 14 (308 cells added, 0 moved, +72.4 ps), and the pictures drawn from them
equal the committed ones. Every step of release 1.1 passed:

.. code-block:: text

    signoff-run | PASS  record       31 of 31 items passed, 0 s
    signoff-run | SIGNOFF PASS laiwu_l1d: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    equiv-final | Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    power-report | virus      2751-12881       57.703 mW, workload 55.766 mW, ratio 1.035
    PASS views, signoff-run, equiv-final, ir-maps, layout-picture, check-floorplan-final, check-vt-final,
         check-scan-shift-final, check-reset4, check-clock-zones-final, power-report, hold-buffers,
         hold-buffers-fault, eco1-views

The ECO's sign-off step then failed at once, because the patched sources and their netlist were missing: make built
them only in the later equivalence step, and the working tree had them from earlier runs.

.. code-block:: text

    FAIL  design       2 of 4 items passed, 0 s
            fail files: 25 named files do not exist: build/eco1/src/rtl/l1d_pkg.sv, ...
    ERROR bench        0 of 1 items passed, 0 s

Commit bf07a7a makes ``make signoff`` and the ECO's sign-off step build them first, and the tag ``v1.2`` was moved
to it. The run was stopped, the clone moved to bf07a7a, and ``make signoff`` run again on the same build with the
ECO's steps alone (``SIGNOFF_STEPS`` set to the ten ``eco1`` and ``equiv-eco1`` steps), since the release's steps
and everything that they read were unchanged and had passed. Every stage was taken from the build by its stamps, and
only the patched sources and their synthesis were made anew:

.. code-block:: text

    eco1-signoff-run | PASS  rebuilt      6 of 6 items passed, 2 s
    eco1-signoff-run | PASS  frozen       6 of 6 items passed, 401 s
    eco1-signoff-run | PASS  gatesim      22 of 22 items passed, 1413 s
    eco1-signoff-run | PASS  mutants      2 of 2 items passed, 1719 s
    eco1-signoff-run | PASS  record       32 of 32 items passed, 0 s
    eco1-signoff-run | SIGNOFF PASS laiwu_l1d-eco1: 30 passed; not applicable: lock, antenna, levels, faults
    equiv-eco1-fault | Verdict: NOT-EQUIVALENT (exit 1)
    PASS eco1-views, eco1-signoff-run, equiv-eco1, equiv-eco1-fault, eco1-layout-picture, eco1-check-floorplan,
         eco1-check-vt, eco1-check-scan-shift, eco1-check-reset4, eco1-check-clock-zones

This second run took 35 minutes, and the picture of the ECO that it drew equals the committed one.

A single ``make signoff`` of bf07a7a with every step of both configurations was therefore not run end to end.

``signoff run --release`` on the same build gave SIGNOFF PASS for both configurations: ``signoff/laiwu_l1d.toml``
with 29 passed in 35 minutes (run on the build of d6cdd79, whose release steps and files are those of bf07a7a), and
``signoff/laiwu_l1d_eco1.toml`` with 30 passed in 37 minutes, each beside another sign-off run. The lock check was
not applicable in the clone, which has no locked files beside it. In the working tree, the sign-off runs of both
configurations passed it (3 of 3 items for the release's configuration, 2 of 2 for the ECO's).

``make ci`` in a fresh clone at commit e8e70c2, whose flow and checks are those of the release, passed 17 of 17
steps in 16.0 minutes with 6 threads, while the clean ``make signoff`` ran beside it. The two function steps, of the
release's RTL and of the patched RTL, took 261 s and 250 s.

3 Open items
------------

- The worst IR drop of run 13 lies in the tag macros (1.57% on VDD, 1.61% on VSS at the virus power, 1.97% and
  2.01% at 1.25 times it). It is the macros' own current, charged at their full access power every cycle, in the
  6 um tag row midway between two pad rows.
- The hold buffers left in run 13 (1,263) sit mostly on outputs and SRAM inputs, whose hold needs follow from the
  budgets and the macros' hold time. The worst hold paths at FF are shift paths between leaves, +11.4 ps.
- The third worst setup path carries two hold cells and a long wire into the comparator (section 2.13). Neither
  was mended.
- DRC runs on 80 of the 400 windows, as the sign-off command samples them.
- The SRAM views are typical only, so every figure of power, IR drop and macro timing is an estimate.
- The sign-off command's rtl check proves 43,386 of 43,453 compare points of both configurations, and the other 67
  (``u_checker.u_engine.write_check_row``) rest on 20,000 random cycles. The equivalence checker proves both routed
  netlists in full.
- The planted fault of the ECO's equivalence check inverts a port, a difference that shows in the first cycles
  after reset. A difference deep in the window logic (the release's netlist against the patched RTL) took the
  checker more than 300 s of search and was stopped, so how long such a fault takes is not known.
- The existing bench fails a reset of exactly 3 cycles, the minimum of the interface specification, so that case is
  untested (section 2.15). The checker's copy enters reset 2 cycles after the master's, up to 5 cycles after
  ``rst_n`` falls, so after a 3-cycle pulse ``chk_req_ready`` can still be high at the first edge after the release,
  which the bench's rule forbids. This reading was reasoned from the RTL and the bench, and was not run.
- Behind a window store, every store waits out the hold-off, up to 4 cycles, which release 1.1 did not. The
  bench's workload and virus runs have no window stores, so their figures do not show it.
