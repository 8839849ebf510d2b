# laiwu-l1d

laiwu-l1d is the 16 KB, four-way L1 data cache of one lockstep core pair in an ADAS safety cluster, built in ASAP7
for 800 MHz. One set of 14 SRAM macros serves both cores. The cache logic exists twice: the master lane drives the
arrays and the AXI4 port, and the checker lane runs two cycles behind on delayed inputs. Their outputs are compared
in a self-checking two-rail checker, and a mismatch is reported to the fault collection unit on a dual-rail error
pair. Every array word carries a SEC-DED code with its row address and way folded into the check bits.

<img src="doc/layout.png" alt="Layout of laiwu_l1d: lane regions, SRAM macros, notch and bump pads" width="400">

The last signed-off release is 1.2 (tag `v1.2`): functional ECO 1 patched into the signed-off layout of release 1.1
(tag `v1.1`). Main now holds release 1.2's function in its RTL, bench and model, and is the base of release 1.3, a
new layout with spare cells (section 3). Release 1.2 is built from its tag: `git checkout v1.2 && make signoff`.

## 1. Targets and results

The targets below are the specification's. Each measured figure names the run and the commit that it came from.
Run 13 is the routed design of release 1.1 in the runs table (`runs/runs.rst`), built from commit 61a1411, and
"sign-off" is the full `signoff run` on it, recorded in `runs/signoff.csv`. Run 14 is release 1.2, functional ECO 1
on run 13. Its figures, compared with run 13's in section 3.1, lie within 0.6 ps of these, and it adds 308 cells.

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
every check, SIGNOFF PASS, with nothing pending (`runs/runs.rst`, section 2.13). Release 1.2 adds functional ECO 1
as a patch of the RTL, bench and model and a 308-cell patch of run 13's layout. Its bench passes all eleven runs
with the same coverage and mutant figures, and the sign-off run on its layout (run 14) passes every check,
SIGNOFF PASS, with nothing pending (section 2.15).

What is closed and what stays weak:

- Closed: static IR drop on both rails, setup and hold in both modes at every corner, port budgets and skew,
  crossings, DRC, LVS, the comparator's latent faults, scan_en timing, and the hand-off views with their checks
  against the layout and the block's clock (`runs/views.rst`).
- Equivalence: the equivalence checker proves the routed netlists of release 1.1 and of ECO 1 equal to their RTL
  in full (`make equiv-final`, `make equiv-eco1` at tag `v1.2`). The sign-off command's own rtl check passes on both, but says
  of each: "not a full proof: 67 of 43453 compare points rest on 20000 random cycles
  (u_checker.u_engine.write_check_row[0], ... and 64 more)". A rebuild of release 1.0 printed the same note with
  71 points, which its records did not quote.
- The worst IR drop lies in the tag macros, with 0.8 points of the 2.4% limit left on each rail.
- 1,263 hold buffers remain, mostly on outputs and SRAM inputs. The third worst setup path carries two of them
  into the comparator (`runs/runs.rst`, section 2.13).
- Every power, IR and macro timing figure rests on typical-only SRAM views and is an estimate. DRC runs on 80 of
  400 windows, as the sign-off command samples them. Mismatch latency is exactly 7 cycles, the limit.
- The bench fails a reset of exactly 3 cycles, the interface's minimum, so that case is untested. The checker's copy
  enters reset 2 cycles after the master's, which can fall after such a short pulse ends, while the bench expects
  `chk_req_ready` low from the release on. This reading was reasoned from the RTL and the bench, not run. Behind a window store of release 1.2 every store waits out the
  hold-off, up to 4 cycles (`runs/runs.rst`, section 3).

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
| Routed netlist against its RTL, full proof         | `equiv-final`                | equivalent |

The design is one flat level, so its timing in the sign-off run is already flat timing across the whole block.

## 3. Releases

### 3.1 Release 1.2: functional ECO 1

Release 1.2 changes the configuration window in three ways, as the interface specification (section 5) and the
specification (sections 9.1 and 16) describe. Only 4-byte window stores take effect, and stores of 1, 2 or 8 bytes
are freed without writing anything. A counter write loads its data instead of clearing the counter. A window store
takes effect after every effect of the window store before it, because no store leaves the store buffer during the
hold-off that window loads already wait out. The review rows of the change are E1 to E6 in
`doc/design_review.rst`, section 4.

The change was built as an ECO on the signed-off layout of release 1.1: patches of the RTL, bench and model, a
layout stage that added 308 cells by query with every base cell locked, and a sign-off configuration of its own with
a frozen table. That machinery lives at tag `v1.2`, which builds release 1.2 and its records; on main the patches
are folded into `rtl/`, `tb/` and `model/`, and the window run is one of the bench's eleven runs.

The figures of both releases are compared below. Run 13 is signed off by `signoff/laiwu_l1d.toml` and run 14 by
`signoff/laiwu_l1d_eco1.toml` at tag `v1.2` (`runs/runs.rst`, section 2.15).

| Figure                                  | Release 1.1 (run 13, 61a1411) | Release 1.2 (run 14, c46dae5) | Target of 1.2 |
|-----------------------------------------|-------------------------------|-------------------------------|---------------|
| Setup, func SS, sign-off                | +81.9 ps                      | +82.4 ps                      | at least +70 ps |
| Hold, least over corners (FF)           | +11.4 ps                      | +11.4 ps                      | at least +10 ps |
| Setup, shift SS                         | +7,289 ps                     | +7,273 ps                     | met |
| Port register skew, SS / TT / FF        | 25.4 / 20.1 / 17.3 ps         | 25.3 / 20.1 / 17.3 ps         | at most 62.5 ps |
| Clock slew                              | 37.6 ps                       | 37.6 ps                       | at most 60 ps |
| Static drop at the virus power, VDD     | 1.57%                         | 1.57%                         | at most 2.16% |
| Static drop at the virus power, VSS     | 1.61%                         | 1.61%                         | at most 2.16% |
| Power of the virus run at TT, sign-off  | 57.72 mW                      | 57.72 mW                      | reported |
| Cells routed, standard-cell area        | 49,346, 9,069.4 um2           | 49,654, 9,094.7 um2           | |
| Cells added, removed, resized, moved    | -                             | 308, 0, 0, 0                  | at most 500 added and removed, none moved |
| Nets rerouted                           | -                             | 721                           | |
| Global route overflow                   | 0 (2,616 tracks over 75%)     | 0 (none over 75%, incremental) | 0 |
| DRC, LVS, router markers                | clean, clean, 0               | clean, clean, 0               | clean |
| Bench runs, lines, branches             | 10, 99.6%, 99.4%              | 11, 99.6%, 99.4%              | all pass, 90% |
| Mutants, all / control                  | 30 of 30, 20 of 20            | 30 of 30, 20 of 20            | 26 of 30, 14 of 20 |
| ECO stage time                          | -                             | 34 s on 8 threads             | |

Equivalence is proved in full by the equivalence checker for both routed netlists against their own RTL. The
sign-off command's rtl check notes on both that 67 of 43,453 compare points rest on random cycles (section 2).

Release 1.2 is the commit tagged `v1.2`. As for the releases before it, `make signoff` from a clean checkout of the
tagged commit rebuilds release 1.1's layout to GDS and ECO 1 on it, and must end with SIGNOFF PASS for both
configurations and every own step passed, and `signoff run --release` must give SIGNOFF PASS for both on that
build. The results of these runs are recorded in `runs/runs.rst`, section 2.16. For this release the clean-checkout
run went in two parts on one build: every step of release 1.1 passed at d6cdd79, whose ECO sign-off step found the
patched sources unbuilt, and after the fix in bf07a7a the ECO's ten steps passed on the same build. A single
`make signoff` of bf07a7a with all steps was not run end to end. Both `--release` runs gave SIGNOFF PASS (29 and
30 checks passed), and `make ci` passed 17 of 17 steps in 16 minutes.

### 3.2 Release 1.1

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

The test command runs the function checks (lock, design, bench, coverage, mutants), the flow through global placement, the equivalence check of the placed netlist, the early
sign-off run, the project's own floorplan, threshold and bump checks, and the comparator's structure, stuck-at
fault and error pair checks:

    make ci

It ends with a line that counts the passed and failed steps. `.ci/run` installs what the checks use on a fresh
machine and calls it. `make signoff` rebuilds every result from a clean checkout to GDS and runs the sign-off
command, the equivalence check of the routed netlist, the own checks on the routed design, the hand-off views, the
IR maps, the layout picture, the power report and the hold buffer count. `make views` writes the hand-off views
into `build/views/`. `make model` runs the protocol models.

## 5. Documents

The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`) describe the design. The IR drop maps
at 1.25 times the virus power are `doc/ir_map_vdd.png` and `doc/ir_map_vss.png`. The runs and their records are
in `runs/`.
