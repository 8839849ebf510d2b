Implementation runs
===================

The flow runs from synthesis to a first global route (``make all``), with the equivalence check of the placed
netlist (``make equiv``) and the CI flow through global placement (``make ci-flow``). Timing is at placement,
with estimated wires and an ideal clock, in func mode with scan flops, clock gates, 5% OCV and the 30 ps setup and
10 ps hold uncertainty. Setup is read at SS and hold at FF.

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
===  ============  ==============  ========  =====  ======  ======  ===  =====  ===========  =================

Run 4 synthesized to 42,282 cells (7,103 um2), of which 13,946 are flops. SLVT holds 1.9% of the cells and LVT
2.4%. Placement and repair added 3,542 cells, 717 of them in the scan_en buffer tree, which brought the L to
53.7%. The worst setup paths run from the tag syndrome register to the store buffer's fill waits (32 to 33
cells, +92 ps) and from axi_arready to the same registers (13 cells, +80 ps). Hold is read at FF with an ideal
clock, on paths from ports and scan_in into flops. The adjusted overflow of run 3 was not kept.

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

3 Open items
------------

- Timing is at placement with an ideal clock. Hold at FF (-9.9 ps, ports and scan_in into flops) waits for the
  clock tree, as does the shift mode, which was read once (setup +8,817 ps, hold -9.3 ps) and is not in the flow.
- The check macros' column carries 76% of its free horizontal tracks (section 2.2), against the 47% that the
  architecture plan budgets for the line x = W/2. It is the place to watch at detailed routing.
- The fences leave the repair and scan_en buffers free. Legalization after repair moved a cell by at most 65 um
  in run 4 (0.4 um on average).
- The synthesis of runs 2 and 3 warned of a read of fill_words past its end (SV-276, l1d_lane.sv:547) and of
  b_error used ahead of its declaration (SV-003, l1d_lane_axi.sv:199). The reference findings of run 4 still
  show an x from an index and a constant, which the equivalence job lets take any value.
