# laiwu-l1d

laiwu-l1d is the 16 KB, four-way L1 data cache of one lockstep core pair in an ADAS safety cluster, built in ASAP7
for 800 MHz. One set of 14 SRAM macros serves both cores. The cache logic exists twice: the master lane drives the
arrays and the AXI4 port, and the checker lane runs two cycles behind on delayed inputs. Their outputs are compared
in a self-checking two-rail checker, and a mismatch is reported to the fault collection unit on a dual-rail error
pair. Every array word carries a SEC-DED code with its row address and way folded into the check bits.

<img src="doc/layout.png" alt="Layout of laiwu_l1d: lane regions, SRAM macros, notch and bump pads" width="400">

The design is **signed off**: the full sign-off run on run 13 ends with SIGNOFF PASS (29 checks passed, none open). Release 1.1 is tagged `v1.1`; see section 3.

## 1. Targets and results

The targets below are the specification's. Each measured figure names the run and the commit that it came from.
Run 13 is the routed design of the runs table (`runs/runs.rst`), built from commit 61a1411, and "sign-off" is the
full `signoff run` on it, recorded in `runs/signoff.csv`.

| Target                               | Limit                                   | Measured                          | Run, commit            |
|--------------------------------------|-----------------------------------------|-----------------------------------|------------------------|
| Clock, functional mode, setup at SS  | 1.25 ns, 0.63 V, 100 C, 5% OCV, 30 ps   | +81.9 ps slack                    | sign-off, run 13, 61a1411 |
| Clock, scan shift, setup at SS       | 10 ns                                   | +7,289 ps slack (scan_en timed)   | sign-off, run 13, 61a1411 |
| Hold, both modes at SS, TT and FF    | 10 ps uncertainty                       | +11.4 ps least slack (FF)         | sign-off, run 13, 61a1411 |
| Core port budgets                    | 500 ps input and output                 | held (sdc and slack checks)       | sign-off, run 13, 61a1411 |
| AXI port budgets                     | 625 ps input and output                 | held (sdc and slack checks)       | sign-off, run 13, 61a1411 |
| Port register skew                   | 62.5 ps (5% of the period)              | 25.4 ps at SS, 20.1 TT, 17.3 FF   | sign-off, run 13, 61a1411 |
| Clock slew                           | 60 ps                                   | 37.6 ps                           | sign-off, run 13, 61a1411 |
| Placed cells                         | about 48,000 (at most 96,000)           | 49,346 routed (47,159 before the clock tree), 43,862 synthesized | sign-off, run 13, 61a1411 |
| Outline                              | 194.4 um box, at most 37,800 um2        | 37,791 um2                        | sign-off goals, run 13, 61a1411 |
| Starting utilization of the L        | 53%                                     | 53.9% of the L's rows (53.6% of 0.75 W^2) | floorplan check, run 13, 61a1411 |
| SLVT share of cells                  | at most 35%                             | 0.6% of cells                     | `check-vt-final`, run 13, 61a1411 |
| Separation of the lane regions       | at least 30 um                          | 50.6 um                           | floorplan check, run 13, 61a1411 |
| Load hit latency                     | at most 4 cycles                        | 4                                 | sign-off bench, 61a1411 |
| 1,000 back-to-back hitting loads     | at most 1,000 cycles                    | 1,000                             | sign-off bench, 61a1411 |
| Mismatch to error pair               | at most 7 cycles                        | 7                                 | sign-off bench, 61a1411 |
| Comparator stuck-at faults           | every one detected                      | 5,484 of 5,484, within 501 idle cycles | `check-comparator-faults`, CI at 5876f11 |
| Static IR drop, each rail            | 3% at 1.25 times the virus power (2.4% at it) | VDD 1.57%, VSS 1.61% at the virus power (1.97%, 2.01% at 1.25 times) | sign-off, run 13, 61a1411 |
| Virus power against the workload     | report both                             | 57.7 mW against 55.8 mW at TT (1.035) | `power-report`, run 13, 61a1411 |

## 2. Status

RTL was frozen and then changed once, for a safety reason: the comparator is now a self-checking two-rail checker
whose every single stuck-at fault is detected (specification, section 8.4, and the review in
`doc/design_review.rst`, section 3). The testbench passes all ten runs, covers 99.6% of RTL lines and 99.4% of
branches, and catches 30 of 30 drawn mutants over all modules and 20 of 20 in control logic. The layout is
routed to GDS with no router marker and no DRC error beyond the stock markers. The power grid is designed from
the macros' current (specification, section 14). The clock tree is built with the lane fences lifted, so that
every branch stands beside its registers (specification, section 11.1), and the full sign-off run on run 13 passes
every check, SIGNOFF PASS, with nothing pending (`runs/runs.rst`, section 2.13).

What is closed and what stays weak:

- Closed: static IR drop on both rails, setup and hold in both modes at every corner, port budgets and skew,
  equivalence, crossings, DRC, LVS, the comparator's latent faults, scan_en timing, and the hand-off views with
  their checks against the layout and the block's clock (`runs/views.rst`).
- The worst IR drop lies in the tag macros, with 0.8 points of the 2.4% limit left on each rail.
- 1,263 hold buffers remain, mostly on outputs and SRAM inputs. The third worst setup path carries two of them
  into the comparator (`runs/runs.rst`, section 2.13).
- Every power, IR and macro timing figure rests on typical-only SRAM views and is an estimate. DRC runs on 80 of
  400 windows, as the sign-off command samples them. Mismatch latency is exactly 7 cycles, the limit.

The own checks that the sign-off command does not make are listed below, with their make targets.

| Check                                              | Target                       | Result on run 13 |
|----------------------------------------------------|------------------------------|------------------|
| Floorplan and scan rules on the routed design      | `check-floorplan-final`      | 52 of 52 pass |
| Scan shift through all 16 chains at 10 ns          | `check-scan-shift-final`     | pass, 0 wrong bits |
| Four-state reset, no unknown control output        | `check-reset4`               | pass on RTL and netlist |
| SLVT share                                         | `check-vt-final`             | pass, 0.6%       |
| Clock insertion and skew by zone, gated branches   | `check-clock-zones-final`    | pass, skew 37.1 ps over all sinks at FF |
| Hold buffers by load                               | `hold-buffers`               | 1,263 (`runs/runs.rst`, section 2.13) |
| Comparator cells kept, stuck-at faults, pair rule  | `check-comparator-*`         | pass: 532 cells, 5,484 of 5,484 faults, 0 wrong cycles (CI at 5876f11) |
| Power of the sustained workload beside the virus   | `power-report`               | workload 55.8 mW, virus 57.7 mW (1.035) at TT |
| IR maps at 1.25 times the virus power              | `ir-maps`                    | VDD 1.97%, VSS 2.01% worst |
| Hand-off views against the block, the layout and the clock | `views`              | pass: arcs within 2.6 ps, 21 of 21 layout items, clock arcs within 0.01 ps |
| Protocol models (outside CI)                       | `make model`                 | no error: 3.2 M states in 94 s and 198 k in 20 s (at f5556b5) |

The design is one flat level, so its timing in the sign-off run is already flat timing across the whole block.

## 3. Release

Release 1.1 takes the weak points of release 1.0 at their cause, the clock tree's buffers outside the lane fences.
The figures of the two releases are compared below.

| Figure                                 | Release 1.0 (run 11, c38fd9b) | Release 1.1 (run 13, 61a1411) | Aim of 1.1   |
|----------------------------------------|-------------------------------|-------------------------------|--------------|
| Hold buffers                           | 5,184                         | 1,263                         | at most 2,600 |
| Least hold slack (FF), sign-off        | +5.1 ps                       | +11.4 ps                      | at least +5 ps |
| Setup, func SS, sign-off               | +34.1 ps                      | +81.9 ps                      | at least +34 ps |
| Port register skew, SS                 | 53.3 ps                       | 25.4 ps                       | at most 62.5 ps |
| Clock slew                             | 43.8 ps                       | 37.6 ps                       | at most 60 ps |
| Setup, shift SS                        | +7,297 ps                     | +7,289 ps                     | met |
| IR drop at 1.25 times the virus, VDD   | 2.94%                         | 1.97%                         | at most 2.7% |
| IR drop at 1.25 times the virus, VSS   | 2.76%                         | 2.01%                         | at most 2.7% |
| Virus power at TT (`power-report`)     | 68.2 mW                       | 57.7 mW                     | at most 66.0 mW |
| Clock tree power, virus at TT          | 13.8 mW                       | 3.7 mW                        | at most 11.5 mW |
| Workload power at TT (`power-report`)  | 66.1 mW                       | 55.8 mW                      | reported |
| Cells routed                           | 56,766                        | 49,346                        | |
| Tree buffers, clock wire               | 4,118, 155 mm                 | 920, 32 mm                    | |

Release 1.1 is commit ea0c62d, tagged `v1.1`, and release 1.0 is commit c38fd9b, tagged `v1.0`. `make signoff`
from a clean checkout of ea0c62d rebuilt the design to GDS, reproduced run 13 cell for cell, and ended with
SIGNOFF PASS (29 passed, the recorded figures and the committed views equal to the rebuilt ones) and every own
step passed, in 64 minutes. `signoff run signoff/laiwu_l1d.toml --release` on that build gave SIGNOFF PASS (29
passed). `make ci` in a fresh clone passed 16 of 16 steps in 12 minutes. The runs are recorded in `runs/runs.rst`,
section 2.14 (section 2.12 for release 1.0).

The views that `make views` writes into `build/views/` are the merged GDS (`laiwu_l1d.gds`), the LEF abstract
(`laiwu_l1d.lef`), a Liberty model at SS, TT and FF (`laiwu_l1d_{SS,TT,FF}.lib`), the routed netlist without and
with supply and physical cells (`laiwu_l1d.v`, `laiwu_l1d.pg.v`), the SPEF of each corner
(`laiwu_l1d_{SS,TT,FF}.spef`) and the SDC of each mode (`laiwu_l1d_{func,shift}.sdc`). The LEF, the models and the
SDC files of the release are committed in `views/`, and sign-off compares them with the rebuilt ones.

## 4. Tools and test command

The sign-off command `signoff` must be installed, beside the open tools that it calls (OpenROAD, Yosys, Verilator,
KLayout). The tools that run synthesis, layout, simulation and the equivalence check, with their versions and the
step that each runs, are described in `tools/README.rst`. The scripts use Python 3 with NumPy and the KLayout
module, which the machine's tool installation provides.

The test command runs the function checks (lock, design, bench, coverage, mutants), the flow through global
placement, the equivalence check of the placed netlist, the early sign-off run, the project's own floorplan,
threshold and bump checks, and the comparator's structure, stuck-at fault and error pair checks:

    make ci

It ends with a line that counts the passed and failed steps. `.ci/run` installs what the checks use on a fresh
machine and calls it. `make signoff` rebuilds every result from a clean checkout to GDS and runs the sign-off
command, the own checks on the routed design, the IR maps, the layout picture, the power report and the hand-off
views. `make views` writes the hand-off views into `build/views/`. `make model` runs the protocol models.

## 5. Documents

The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`) describe the design. The IR drop maps
at 1.25 times the virus power are `doc/ir_map_vdd.png` and `doc/ir_map_vss.png`. The runs and their records are
in `runs/`.
