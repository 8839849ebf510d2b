# laiwu-l1d

laiwu-l1d is the 16 KB, four-way L1 data cache of one lockstep core pair in an ADAS safety cluster, built in ASAP7
for 800 MHz. One set of 14 SRAM macros serves both cores. The cache logic exists twice: the master lane drives the
arrays and the AXI4 port, and the checker lane runs two cycles behind on delayed inputs. Their outputs are compared
in a self-checking two-rail checker, and a mismatch is reported to the fault collection unit on a dual-rail error
pair. Every array word carries a SEC-DED code with its row address and way folded into the check bits.

<img src="doc/layout.png" alt="Layout of laiwu_l1d: lane regions, SRAM macros, spare-cell islands, notch and bump pads" width="400">

Release 1.7 gives every load and store a bounded wait: a miss waiting for a fill buffer, a load waiting for the
one-at-a-time read path or the scrub slot, an array install and a cacheable store are served ahead of all newer
requests, and the AXI read channel sends its requests in the order raised. It is release 1.4's function with that
mend, laid out again from synthesis in release 1.3's outline, pins, abstract and floorplan at 800 MHz (section 3.2).
It is the release that the targets of section 1 are measured on. The full run of the sign-off command on its layout
ends with SIGNOFF PASS, but three of the project's own floorplan and scan rules miss on it, so release 1.7 is not
signed off. They stand in `signoff/pending`: the starting utilization (54.5% against 53 +- 1), the chain balance
(10.1% against 10%) and the reach of the AXI strip's spare islands (18.0 um against 15 um), section 2.

Release 1.8 carries release 1.7's function into the block's two other configurations, each laid out again from
synthesis (section 3.1). The compact derivative, for a second SoC, runs at 800 MHz in a 177.12 um L sized for 65%
starting utilization, 31,372 um2 of die against 37,791 um2, with pins in the same order on the same sides, 10 bump
pads per rail and spare islands that reach every logic cell, the macro channels included. The grade runs at
937.5 MHz (1.066 ns) in release 1.3's outline, pins, abstract and floorplan, with LVT logic, SLVT on its worst cones
and RVT flops and hold cells. The sign-off command passes both (SIGNOFF PASS), but neither is signed off. The
project's scan trace reads the derivative's chains 10.8% apart against 10%. The grade misses the project's own
rules on the starting utilization (54.6%) and the chain balance (10.1%), as release 1.7 does, and has 1,633 hold
buffers against the plan's 1,400. `make` builds release 1.7, the grade and the derivative from the same patched
sources.

Releases 1.3 to 1.6 keep three faults that releases 1.7 and 1.8 mend: a miss parked with every fill buffer busy, a
load on the one-at-a-time read path (uncached and window loads, and cacheable loads with every way disabled) and a
cacheable store behind a stream of line installs can each wait without bound behind newer traffic, although no
data is wrong (section 3.2). Release 1.5 was the grade and release 1.6 the derivative with release 1.4's function
(section 3.3).

Release 1.4 is metal-only ECO 2 on release 1.3's layout: 46 spare gates joined by new wiring on V1 to M5 let a
plain store pass the hold-off of a window store unless a younger window store is pending (section 3.4). Release
1.4.1 signs off the same layout again with M6 to M9 and V5 to V8 held by the sign-off's frozen check and M1 judged
by the mask list, and both sign-offs end SIGNOFF PASS with nothing pending. Release 1.3 is a new layout from
synthesis with release 1.2's function in the RTL and 45 islands of spare cells, so that a fix after tape-out
changes metal and via masks alone (section 3.5). Its pins, outline and abstract are those of release 1.1. Releases
1.3 to 1.6 are built from tag `v1.6` (commit 5fa6155), where `make signoff` rebuilds release 1.3, the grade and the
derivative with release 1.4's function and runs ECO 2's steps (`eco/eco2.mk` holds those steps, outside the build). Release 1.2 (functional ECO 1 on release 1.1's layout) is
built from tag `v1.2` (commit bf07a7a), and release 1.1 from tag `v1.1` (commit ea0c62d).

## 1. Targets and results

The targets below are the specification's, for the 800 MHz design, measured on release 1.7. The 937.5 MHz grade is
compared with release 1.7 figure by figure in section 3.1.2, and the compact derivative in section 3.1.1. Each measured
figure names the run and the commit that it came from. Run 21 is the routed design of release 1.7 in the runs table
(`runs/runs.rst`, section 2.24), built from commit b940152, and "sign-off" is the full `signoff run` on it,
recorded in `runs/signoff.csv`.

| Target                               | Limit                                   | Measured                          | Run, commit            |
|--------------------------------------|-----------------------------------------|-----------------------------------|------------------------|
| Clock, functional mode, setup at SS  | 1.25 ns, 0.63 V, 100 C, 5% OCV, 30 ps   | +139.3 ps slack                   | sign-off, run 21, b940152 |
| Clock, scan shift, setup at SS       | 10 ns                                   | +7,979 ps slack (scan_en timed)   | sign-off, run 21, b940152 |
| Hold, both modes at SS, TT and FF    | 10 ps uncertainty                       | +11.7 ps least slack (FF)         | sign-off, run 21, b940152 |
| Core port budgets                    | 500 ps input and output                 | held (sdc and slack checks)       | sign-off, run 21, b940152 |
| AXI port budgets                     | 625 ps input and output                 | held (sdc and slack checks)       | sign-off, run 21, b940152 |
| Port register skew                   | 62.5 ps (5% of the period)              | 9.8 ps at SS, 8.7 TT, 9.0 FF      | sign-off, run 21, b940152 |
| Clock slew                           | 60 ps                                   | 36.9 ps                           | sign-off, run 21, b940152 |
| Placed cells                         | about 48,000 (at most 96,000)           | 52,601 routed, of which 765 spare cells (49,697 before the clock tree), 45,202 synthesized | sign-off, run 21, b940152 |
| Outline                              | 194.4 um box, at most 37,800 um2        | 37,791 um2, abstract equal to release 1.1's | sign-off, run 21, b940152 |
| Starting utilization of the L        | 53%                                     | 54.5% of the L core, 54.8% with the spare cells: missed (section 2) | floorplan check, run 21, b940152 |
| SLVT share of cells                  | at most 35%                             | 0.9% of cells                     | `check-vt-final`, run 21, b940152 |
| Separation of the lane regions       | at least 30 um                          | 50.6 um                           | floorplan check, run 21, b940152 |
| Load hit latency                     | at most 4 cycles                        | 4                                 | sign-off bench, run 21 |
| 1,000 back-to-back hitting loads     | at most 1,000 cycles                    | 1,000                             | sign-off bench, run 21 |
| Mismatch to error pair               | at most 7 cycles                        | 7                                 | sign-off bench, run 21 |
| Comparator stuck-at faults           | every one detected                      | 5,484 of 5,484, within 501 idle cycles | `check-comparator-faults`, CI at 9f0f65d |
| Static IR drop, each rail            | 3% at 1.25 times the virus power (2.4% at it) | VDD 1.58%, VSS 1.61% at the virus power (1.97%, 2.01% at 1.25 times) | sign-off, run 21, b940152 |
| Virus power against the workload     | report both                             | 58.0 mW against 56.1 mW at TT (1.034) | `power-report`, run 21, b940152 |

## 2. Status

RTL was frozen and then changed three times: for a safety reason, the self-checking two-rail comparator
(specification, section 8.4, and `doc/design_review.rst`, section 3), for functional ECO 1 of release 1.2, which
release 1.3 carries in its RTL (specification, sections 9.1 and 17), and for the forward-progress mend of release 1.7,
which stands with ECO 2's patch as patches in `eco/` that make applies to a copy of `rtl/`, `tb/` and `model/`
(`build/progress/src`). The testbench passes all eleven runs, covers 99.6% of RTL lines and 99.5% of branches, and
catches 30 of 30 drawn mutants over all modules and 20 of 20 in control logic. A directed bench beside it runs the
interface's shortest reset, a store burst behind a window store, both counter orders and six forward-progress
cases. The layout is routed to GDS with no router marker and no DRC error beyond the stock markers. The power grid
is designed from the macros' current (specification, section 14), and the clock tree is built with the lane fences
lifted (section 11.1). The spare cells stand in 45 fixed islands over both lane fences, the AXI strip and the corner
(specification, section 16). The full sign-off run on run 21 passes every check, SIGNOFF PASS, with no row of the
sign-off command pending (`runs/runs.rst`, section 2.24). The compact derivative of release 1.8 passes the same
sign-off on its own layout (run 23, section 3.1.1), and its own checks with one item pending. The 937.5 MHz grade of
release 1.8 passes the same sign-off on its own layout (run 22, section 3.1.2), and its own checks with two items
pending.

Release 1.7 is not signed off: three items of the project's own floorplan and scan check miss on run 21, and stand
in `signoff/pending` with their figures, under keys that name the configuration, the check and the item. The grade
of release 1.8, in the same outline with the same chains, misses the first two as well (54.6% and 10.1% on run 22,
11.2% of the shortest chain by the scan trace), and the derivative's chains miss the scan trace's rule (10.8% of
the shortest on run 23); they stand there under their own configuration's keys. The
floorplan check and the scan trace print such an item as pending and go on, so that CI and `make signoff` still
judge every other item, and `check-floorplan-pending-fault` requires each of them to fail without its row.

- Starting utilization: 54.5% of the L core (own cells after the scan swap, taps and macros), 54.8% with the
  spare cells, against 53 +- 1. The mend adds about 1,300 cells to release 1.3's 43,885, and the outline is release
  1.1's, which the integrator's abstract and the die limit of 37,800 um2 hold. Release 1.3 stood at 53.9%, so any
  function added in this outline takes the figure past the tolerance. The layout closes at it: no overflow at full
  capacity, no router marker, +139.3 ps of setup.
- Scan chain balance: the 16 chains hold 829 to 922 flops, 10.1% apart by the floorplan check and 11.2% of the
  shortest by the scan trace, against 10%. Each lane gained about 100 flops, and the chains keep to their zone, six a
  lane and four for the shared logic, whose 3,316 flops fill its four chains to 829. Every shifted bit is right on
  all 16 chains (`check-scan-shift-final`).
- Spare reach in the AXI strip: a repair inverter (`rebuffer957`) that drives the load of an AXI port buffer stands
  18.0 um from the strip's nearer island, against 15 um. The strip's two islands were placed over the span of its
  cells at global placement (y 129.6 to 169 um), and the inverter came with the route's repair, 48 um north of the
  other cells.

What is closed and what stays weak:

- Closed: static IR drop on both rails, setup and hold in both modes at every corner, port budgets and skew,
  crossings, DRC, LVS, the comparator's latent faults, scan_en timing, the hand-off views with their checks
  against the layout and the block's clock (`runs/views.rst`), the interface's shortest reset (3 cycles), which the
  block meets at both core ports, and the forward progress of every load and store (section 3.2).
- Equivalence: the equivalence checker proves the routed netlist of run 21, spare flops included, equal to the
  patched RTL in full (`make equiv-final`), and equal to its own synthesis with every register paired by name
  (`make equiv-grade-paired`). The sign-off command's own rtl check passes, but says: "not a full proof: 60 of
  44167 compare points rest on 20000 random cycles (u_checker.u_engine.write_check_row[10],
  u_checker.u_engine.write_check_row[11], u_checker.u_engine.write_check_row[12] and 57 more)".
- The planted equivalence faults lie in ECO 2's cone (the store buffer's window flag) and on a port (a spare tie
  net); none lies in the logic that release 1.7 adds (review row W6).
- The worst IR drop lies in the tag macros, with 0.8 points of the 2.4% limit left on each rail.
- 1,199 hold buffers remain against the target of 1,400, most on outputs and scan inputs. The count moved by up to
  200 between layouts, so the margin is thin.
- The macro channels hold logic cells with no island of their own, as in release 1.3 (review row T1 closes this
  for the compact derivative only).
- Every power, IR and macro timing figure rests on typical-only SRAM views and is an estimate. DRC runs on the
  windows that the sign-off command samples. Mismatch latency is exactly 7 cycles, the limit.
- The forward-progress runs show each case with one traffic pattern and fixed AXI latencies; the scrub-slot run
  needs the waiting load on id 7, and the install-order run the install timing of the specification, section 4.1
  (`runs/runs.rst`, section 2.24).

The own checks that the sign-off command does not make are listed below, with their make targets. Each has a
planted fault that must fail, which `make signoff` runs beside it.

| Check                                              | Target                       | Result on run 21 |
|----------------------------------------------------|------------------------------|------------------|
| Floorplan, scan and spare rules on the routed design | `check-floorplan-final`    | 61 items pass, and utilization, scan balance and strip reach stand pending (above); reach 12.7 / 13.2 / 18.0 / 13.1 um (master, checker, strip, corner) |
| Planted spare faults (gate, tie, group, island, area) | `check-spare-fault-final` | each fails its item |
| Scan shift through all 16 chains at 10 ns          | `check-scan-shift-final`     | pass, 0 wrong bits, 45 spare flops read, chains 829 to 922 flops (balance pending) |
| Four-state reset, no unknown control output        | `check-reset4`               | pass on RTL and netlist |
| Directed bench: shortest reset, store burst, counter orders, six forward-progress runs | `directed-runs` | 10 of 10 pass; burst 17 cycles with and without the window store |
| Release 1.4's RTL fails each forward-progress run  | `directed-progress-fault`    | pass: 6 of 6 runs fail on it |
| SLVT share                                         | `check-vt-final`             | pass, 0.9%       |
| Clock insertion and skew by zone, spare flops on the free tree | `check-clock-zones-final` | pass, skew 20.6 ps over all sinks at FF, spare flops 152.4 to 168.8 ps |
| Hold buffers by load                               | `hold-buffers`               | 1,199 |
| Comparator cells kept, stuck-at faults, pair rule  | `check-comparator-*`         | pass: 532 cells, 5,484 of 5,484 faults, 0 wrong cycles (CI at 9f0f65d) |
| Power of the sustained workload beside the virus, spare leakage | `power-report`  | workload 56.1 mW, virus 58.0 mW (1.034) at TT; spare cells 0.081 uW of leakage |
| IR maps at 1.25 times the virus power              | `ir-maps`                    | VDD 1.97%, VSS 2.01% worst |
| Hand-off views against the block, the layout and the clock | `views`              | pass: LEF equal to release 1.1's, 21 of 21 layout items, clock arcs within 0.01 ps |
| Protocol models (outside CI)                       | `make model`                 | no error: 3.2 M states in 113 s, 221 k in 30 s and 43 k in 6 s; planted faults 5 to 7 fail, 8 is not caught (model/models.rst) |
| Routed netlist against its RTL, full proof         | `equiv-final`                | equivalent; a copy with `fcu_err[0]` on a spare tie net fails |
| Routed netlist against its synthesis, registers paired | `equiv-grade-paired`     | equivalent; a copy with the window flag inverted fails |

The design is one flat level, so its timing in the sign-off run is already flat timing across the whole block.

## 3. Releases

### 3.1 Release 1.8: the derivative and the grade with release 1.7's function

Release 1.8 builds the compact derivative and the 937.5 MHz grade from release 1.7's sources, so that every
configuration that `make` builds has the bounded waits of section 3.2. Their RTL, bench and model are the copy in
`build/progress/src` (`rtl/`, `tb/` and `model/` with ECO 2's patches and the forward-progress patches), which
`design_937.json`, `design_compact.json` and both sign-off configurations read. Each is laid out again from
synthesis in its own outline with its own constraints and settings, as before. Their sign-off bench holds release
1.7's ten directed runs, and `make grade-directed-runs` and `make compact-directed-runs` judge them. The six
forward-progress runs among them fail on release 1.4's RTL (`make directed-progress-fault`). The bench figures are
release 1.7's: hit latency 4 cycles, 1,000 hits in 1,000 cycles, mismatch 7 cycles, no store wait behind a window
store, and a workload of 18,272 cycles.

The grade holds release 1.7's extra cells in release 1.3's outline, so global placement gives it release 1.7's
15 um half-density bands at the inner corner (`corner_relief_bands` in `flow/setup.tcl`, called from
`flow/progress.tcl` and `flow/grade_937.tcl`). The scan order after the tree moves each chain's end and can leave a
scan output on its last flop's net beside other loads, so after the tree's repair every output that still shares
its net and has no buffer in front of it is split off with a buffer of its own (`flow/cts.tcl`). Release 1.7's
layout is the same with both settings.

The derivative is run 23, built at commit 99b78c0, and the grade run 22, built at commit 3eab777 and again byte for
byte at 99b78c0 (`runs/runs.rst`, section 2.25). Both pass the sign-off command
(SIGNOFF PASS), and neither is signed off. The derivative's lanes fill each of their six scan chains to 922 flops
while its shared chains hold 832, which the scan trace reads as 10.8% of the shortest against 10% (section 3.1.1).
The grade misses the starting utilization and the chain balance of the project's own floorplan check, as release
1.7 does, and its hold buffers exceed the plan's 1,400 (section 3.1.2).

Release 1.8 was built from a clean clone of commit 4e06459 in an empty folder, with an empty build and an empty
`HOME`, by one `make signoff SIGNOFF_FLAGS=--release` at 8 threads. While its sign-off runs were in progress the
clone was fast-forwarded to 7f123df, which adds the derivative's row to `signoff/pending` and changes no input of
the layout. All 91 steps passed in 81 minutes: release 1.7's 24, the grade's 32 and the derivative's 35. The three
final DEFs equal those of runs 21, 22 and 23 byte for byte, and the views, layout pictures and drop maps that the
run built equal the committed files. The folder had no locked files beside it, so the three release runs found the
lock check not applicable; they were run again in the same folder with the locked files beside it, and each ended
SIGNOFF PASS with 30 passed, the lock at 3 of 3 items and the record at 32 of 32 (`laiwu_l1d`, `laiwu_l1d_937`,
`laiwu_l1d_compact`). `make ci` in a fresh clone of b321a59, whose code is this release's, with an empty `HOME` and
only `PATH` in the environment, passed 27 of 27 steps in 7.3 minutes. Release 1.8 is the commit tagged `v1.8`.

#### 3.1.1 The compact derivative

The derivative is the block for a second SoC that gives the safety cluster less room (specification, section 19).
It has release 1.7's function at 800 MHz and is laid out again from synthesis in an L whose bounding box is
177.12 um instead of 194.4 um, sized for 65% starting utilization: 31,372 um2 of die, 17% less than the 37,791 um2
of release 1.7. Clock, uncertainty, corners, OCV, both modes, port budgets, the threshold rule, pin sides and order,
signal and supply layers, the 50 um bump pitch of each rail and the drop limit are release 1.7's; its constraints
are the locked `constraints/func.sdc` and `constraints/shift.sdc`. Its sign-off configuration is
`signoff/laiwu_l1d_compact.toml` (`laiwu_l1d_compact`), its layout file `flow/layout_compact.cfg` (outline, zones,
macro places, pin spans, bump lattice and spare boxes), its settings `flow/compact.tcl`, its views `views/compact/`
with an abstract of its own, and its pictures `doc/compact/`. Every target of the Makefile runs on it as `make
compact-NAME`, in `build/compact`. Without a layout file the flow builds release 1.7's and the grade's layouts. The
review rows are Z1 to Z5 and T1's closure in `doc/design_review.rst`, section 9.

The floorplan keeps release 1.3's arrangement in the smaller box: lane fences grown toward the inner corner by a
second box each, 35.9 um apart; data macro pairs back to back with 6 um pin channels, the least that a pair's 278
pins need on M3 and M5; the two check macros side by side low in the south leg, so that no macro stands within
7.65 um west and 7.02 um east of the line x = W/2 and 45.5 um of rows under the notch pins are free of macros; pins
on the same sides, in the same order and on the same layers as release 1.1's abstract, at spans scaled by W / 194.4;
10 bump pads per rail, the rails alternating along each row and from row to row, with the M9 straps shifted a
quarter pitch so that every pad covers three straps of its own rail; and 55 spare islands, eight of them in the
data pin channels, so that every logic cell stands within 15 um of an island of its own region (finding T1
closed). The check macros have a macro grid of their own with M7 straps of both rails.

<img src="doc/compact/layout.png" alt="Layout of the compact derivative: lane regions, SRAM macros, spare-cell islands, notch and bump pads" width="400">

The derivative is compared below with release 1.7, figure by figure. Release 1.7 is run 21; the derivative is
run 23, whose figures `signoff run --record` wrote into `runs/signoff.csv`. Its record is `runs/runs.rst`,
section 2.25. Sign-off figures are the sign-off command's; the own checks' are named.

| Figure                                        | Release 1.7, run 21          | Derivative, run 23            | Target of the derivative |
|-----------------------------------------------|------------------------------|-------------------------------|--------------------------|
| Bounding box, die area (sign-off)             | 194.4 um, 37,791.4 um2       | 177.12 um, 31,371.5 um2       | at most 31,400 um2 |
| Area of the L                                 | 28,343 um2                   | 23,529 um2                    | reported |
| Utilization of the L core, own cells / with spares (floorplan check) | 54.5% / 54.8% | 65.6% / 66.1%              | 65 +- 1 |
| Fence density, master / checker, floorplan and routed | -, 63.2 / 58.3%   | 61.5 / 61.9%, 65.8 / 65.4%                     | 55 to 65% on the floorplan |
| Separation of the lane regions                | 50.6 um                      | 35.9 um                       | at least 30 um, planned 35 um |
| Corner cut at x = W/2, first global route, share of the free M2, M4 and M6 tracks (`make groute`) | 26.0% (M4 33.2%, M6 38.3%) | 39.2% (M4 51.4%, M6 43.7%) | no overflow, recorded |
| Cut across the check macros' column           | 83.9% (M4 79.6%, M6 76.8%)   | 50.9% (M4 61.3%, M6 51.5%)    | recorded |
| Wire length, sign-off                         | 657,784 um                   | 604,308 um                    | reported |
| Setup, func SS, sign-off                      | +139.3 ps                    | +130.6 ps                     | at least +62.5 ps |
| Hold, least over modes and corners (FF)       | +11.7 ps                     | +11.2 ps                      | at least +10 ps |
| Setup, shift SS (scan_en timed)               | +7,979 ps                    | +7,658 ps                     | met |
| Port register skew, SS / TT / FF              | 9.8 / 8.7 / 9.0 ps           | 8.1 / 7.0 / 6.8 ps            | at most 62.5 ps |
| Clock slew                                    | 36.9 ps                      | 43.3 ps                       | at most 60 ps |
| SLVT share of cells (`check-vt-final`)        | 0.9%                         | 1.6%                      | at most 35% |
| Cells synthesized / routed                    | 45,202 / 52,601              | 45,202 / 52,023               | about 48,000, at most 96,000 |
| Cell area, routed                             | 9,417.3 um2                  | 9,370.1 um2                   | reported |
| Hold buffers (`hold-buffers`)                 | 1,199                        | 1,045                         | at most 1,400 |
| Power of the virus run at TT, sign-off        | 58.03 mW                     | 57.48 mW                      | reported |
| Power of the sustained workload at TT (`power-report`) | 56.10 mW            | 55.72 mW                     | reported |
| Leakage at TT (`power-report`)                | 1.83 mW                      | 1.83 mW                   | reported apart |
| Static drop at the virus power, VDD / VSS     | 1.58 / 1.61%                 | 1.60 / 1.57%                  | at most 2.16% each |
| Pads per rail, same-rail pitch                | 12, 50 um                    | 10, 50 um                     | 10, at least 50 um, three own straps under each |
| Spare reach, master / checker / strip / corner (`check-floorplan-final`) | 12.7 / 13.2 / 18.0 / 13.1 um, channels 66.9 um unserved | 12.7 / 13.3 / 6.4 / 13.5 um, channels within 10.7 um | at most 15 um, channels included |
| Scan chains, floorplan check and scan trace   | 829 to 922 flops, 10.1% of the longest, 11.2% of the shortest (missed, pending) | 832 to 922 flops, 9.8% of the longest, 10.8% of the shortest (trace missed, pending) | within 10% |
| Bench runs, hit latency, 1,000 hits, mismatch | 11, 4, 1,000, 7 cycles       | 11, 4, 1,000, 7 cycles        | 11 pass, 4, 1,000, 7 |
| Directed runs (`directed-runs`)               | 10 of 10                     | 10 of 10                      | all pass |
| Store wait behind a window store              | 0 cycles                     | 0 cycles                      | 0 |

The worst setup path of each group on the final layout at SS (`make groups-final` and `make compact-groups-final`,
the flow's own extraction) is listed below.

| Group                                         | Release 1.7, slack and cells | Derivative, slack and cells |
|-----------------------------------------------|------------------------------|-----------------------------|
| Master queue into the comparator's master stage | +183.5 ps, 22              | +163.1 ps, 24 |
| Checker queue into the comparator leaves      | +178.3 ps, 21                | +221.3 ps, 23 |
| Master lane into the comparator's master stage | +183.2 ps, 21               | +163.1 ps, 24 |
| Checker lane into the comparator              | +167.9 ps, 21                | +221.3 ps, 23 |
| `axi_arready` into the store buffer's fill waits | +147.7 ps, 13             | +142.2 ps, 13 |
| `axi_awready`, `axi_wready`                   | +250.8, +326.2 ps            | +283.6, +272.4 ps |
| SRAM read data into the master lane           | +206.8 ps, 13                | +245.0 ps, 13 |
| SRAM read data into the delay line            | +783.7 ps                    | +862.3 ps |
| Delay line into any register or port          | +186.2 ps, 13                | +173.2 ps, 14 |
| Registers into the store buffers              | +124.4 ps, 35                | +133.7 ps, 26 |
| Registers into the fill buffers               | +161.1 ps, 22                | +153.7 ps, 21 |
| Any path                                      | +122.8 ps, 26                | +118.7 ps, 34 |

Run 23 was read at placement and at a global route of that placement before the full pass (`runs/runs.rst`,
section 2.25): +106.1 ps at placement with an ideal clock, no overflow, the line x = W/2 at 39.2% of its free
horizontal tracks and the data rows' east face at 67.6% of M6, the busiest face. The congestion map of that route
is `doc/compact/congestion_global_route.png`.

Equivalence: the equivalence checker proves the derivative's routed netlist equal to the patched RTL in full, with
free registers from reset (`make compact-equiv-final`), and equal to the derivative's own synthesis with every
register paired by name (`make compact-equiv-grade-paired`). Its planted fault lies in ECO 2's patched cone, the
grade's inverted window flag, and the paired proof ends NOT-EQUIVALENT (`make compact-equiv-grade-fault`); the
tied `fcu_err[0]` is a second fault (`make compact-equiv-final-fault`). Neither lies in the logic that release 1.7
adds (review row W6). The sign-off command's rtl check passes and says that 59 of 44,176 compare points
(`u_checker.u_engine.write_check_row`) rest on 20,000 random cycles.

Every own step of release 1.7 runs on the derivative with its planted fault (`make compact-NAME`;
`COMPACT_SIGNOFF_STEPS` in `mk/compact_checks.mk`). The floorplan check judges the derivative's zones from its
layout file: outline and utilization, pins against its abstract by side, order and layer, pin channels from the
pairs' M3 and M5 need, the band along x = W/2, free rows under the notch pins, fences 35 um apart and 55 to 65%
full on the floorplan, pads per rail, same-rail pitch, three own straps under each pad, and spare reach in every
region with the channels in the corner's reach (72 of 72 items on run 23). Its planted fault moves a checker
fence box to 33 um from the master fence, removes a VDD pad and moves a check macro into the band and under the
notch pins, and each of those items must fail; the spare fault `channel` takes a data channel's islands out, and
the reach of the corner must fail. CI takes the derivative through global placement with its early sign-off run,
its floorplan check and fault and its bump feed points (`compact-ci-flow`, `compact-ci-early`,
`compact-check-floorplan`, `compact-check-floorplan-fault`, `compact-check-power-sources`).

Closed: the sign-off command's checks (SIGNOFF PASS, 29 passed), every target of the derivative but the chain
balance of the scan trace, and finding T1 of release 1.3 (macro-channel cells far from any island).

Weak and open:

- The derivative is not signed off: the scan trace reads its chains at 832 to 922 flops, 10.8% of the shortest,
  against 10%, with every shifted bit right. The floorplan check reads the same chains 9.8% apart by the longest
  and passes. The lanes' chains hold release 1.7's lane flops and keep to their zone, six a lane, so the item stands
  in `signoff/pending` under `laiwu_l1d_compact`.
- The lane fences have two boxes each, and global placement takes a fence of several boxes as its bounding box, so
  spare reach reads farther at global placement than on the routed layout, where detailed placement has put every
  cell inside its boxes.
- The floorplan check allows the derivative 12 to 16 islands a lane and a spare share of up to 0.45 points of
  utilization, against release 1.3's rules, since its fences are smaller and fuller.
- The north pins crowd toward x = W/2: the last AXI input stands 0.13 um west of the line.
- The worst hold path is a scan shift path at FF, +11.2 ps against the 10 ps margin.
- The sign-off's rtl check rests 59 compare points on random cycles; the equivalence checker's full proof covers
  the routed netlist. DRC runs on 65 of the derivative's 324 windows, as the sign-off command samples them.
- Release 1.3's M9 straps, which release 1.7 and the grade keep, stand half a strap (0.89 um) west of their pad
  columns. Each pad still covers three straps of its own rail (review, section 9).
- Release 1.7's weak items stand for the derivative too: SRAM views are typical only, so power, drop and macro
  timing are estimates, and the mismatch latency is exactly 7 cycles, the limit.

#### 3.1.2 The 937.5 MHz grade

The grade runs the block at 937.5 MHz (1.066 ns), the command clock of LPDDR5X-7500 (specification, section 18).
It has release 1.7's function and is laid out again from synthesis in release 1.3's outline with its pins, abstract,
lane fences, macro places, grid, bumps and spare islands, so it is a drop-in for release 1.7. Its sign-off
configuration is `signoff/laiwu_l1d_937.toml` (`laiwu_l1d_937`), its constraints `constraints/937/`, its views
`views/937/` and its pictures `doc/937/`. Every target of the Makefile runs on the grade as `make grade-NAME`, in
`build/937`, with the grade's constraints and settings (`flow/grade_937.tcl`, `tools/synth_vt_937.tcl`). The review
rows are X1 to X8 in `doc/design_review.rst`, section 8.

The threshold plan gives the time: synthesis maps combinational logic to LVT and keeps flops, clock gates and tie
cells RVT, RVT logic is barred in the layout, hold is repaired with RVT cells alone, the cones of the three AXI
ready inputs take SLVT, and setup is repaired to a margin (+70 ps at placement, +60 ps after the tree and on routed
wires) so that the worst paths take SLVT where they stand. Global placement holds 15 um half-density bands on both
sides of the inner corner, as for release 1.7.

<img src="doc/937/layout.png" alt="Layout of the 937.5 MHz grade: lane regions, SRAM macros, spare-cell islands, notch and bump pads" width="400">

The two clocks are compared below, figure by figure, on release 1.7's function. Release 1.7 is run 21 at 800 MHz;
the grade is run 22 at 937.5 MHz, whose figures `signoff run --record` wrote into `runs/signoff.csv`; its record
is `runs/runs.rst`, section 2.25. Sign-off figures are the sign-off command's; the own checks' are named.

| Figure                                        | 800 MHz (release 1.7, run 21) | 937.5 MHz (release 1.8, run 22) | Target of the grade |
|-----------------------------------------------|-------------------------------|---------------------------------|---------------------|
| Period, func                                  | 1.25 ns                       | 1.066 ns                        | 1.066 ns |
| Setup, func SS, sign-off                      | +139.3 ps                     | +91.1 ps                        | at least +53 ps |
| Hold, least over modes and corners (FF)       | +11.7 ps                      | +11.5 ps                        | at least +10 ps |
| Setup, shift SS (scan_en timed)               | +7,979 ps                     | +7,529 ps                       | met |
| Port register skew, SS / TT / FF              | 9.8 / 8.7 / 9.0 ps            | 21.1 / 16.2 / 13.1 ps           | at most 53 ps |
| Clock slew                                    | 36.9 ps                       | 40.5 ps                         | at most 60 ps |
| SLVT / LVT / RVT share of cells (`check-vt-final`) | 0.9 / 4.1 / 95.0%         | 7.3 / 59.6 / 33.1%              | SLVT at most 35%, planned under 10% |
| Cells synthesized / routed                    | 45,202 / 52,601               | 45,095 / 52,185                 | about 48,000, at most 96,000 |
| Cell area, routed                             | 9,417.3 um2                   | 9,403.5 um2                     | reported |
| Utilization of the L core, own cells / with spares (floorplan check) | 54.5% / 54.8% | 54.6% / 54.9%          | 53 +- 1 (missed by both, pending) |
| Scan chains (floorplan check)                 | 829 to 922 flops, 10.1%       | 829 to 922 flops, 10.1%         | within 10% (missed by both, pending) |
| Spare reach, master / checker / strip / corner (floorplan check) | 12.7 / 13.2 / 18.0 / 13.1 um | 12.6 / 13.0 / 9.4 / 13.0 um | at most 15 um |
| Wire length, sign-off                         | 657,784 um                    | 696,946 um                      | reported |
| Power of the virus run at TT, sign-off        | 58.03 mW                      | 68.69 mW                        | reported |
| Power of the sustained workload at TT (`power-report`) | 56.10 mW             | 66.26 mW                       | reported |
| Leakage at TT (`power-report`)                | 1.83 mW                       | 1.89 mW                     | reported |
| Static drop at the virus power, VDD / VSS     | 1.58 / 1.61%                  | 1.83 / 1.87%                    | at most 2.16% each |
| Static drop at 1.25 times the virus power (`ir-maps`) | 1.97 / 2.01%          | 2.29 / 2.34%                    | at most 3% each |
| Hold buffers (`hold-buffers`)                 | 1,199                         | 1,633 (missed)                          | at most 1,400 |
| Outline, LEF                                  | 37,791 um2                    | 37,791 um2, equal to `views/laiwu_l1d.lef` | equal |
| Bench runs, hit latency, 1,000 hits, mismatch | 11, 4, 1,000, 7 cycles        | 11, 4, 1,000, 7 cycles          | 11 pass, 4, 1,000, 7 |
| Directed runs (`directed-runs`)               | 10 of 10                      | 10 of 10                        | all pass |
| Store wait behind a window store              | 0 cycles                      | 0 cycles                        | 0 |

The worst setup path of each group on the final layout at SS (`make groups-final` and `make grade-groups-final`,
the flow's own extraction) is listed below.

| Group                                         | 800 MHz, slack and cells | 937.5 MHz, slack and cells |
|-----------------------------------------------|--------------------------|----------------------------|
| Master queue into the comparator's master stage | +183.5 ps, 22          | +137.2 ps, 24 |
| Checker queue into the comparator leaves      | +178.3 ps, 21            | +189.2 ps, 25 |
| Master lane into the comparator's master stage | +183.2 ps, 21           | +137.2 ps, 24 |
| Checker lane into the comparator              | +167.9 ps, 21            | +189.2 ps, 25 |
| `axi_arready` into the store buffer's fill waits | +147.7 ps, 13         | +92.3 ps, 10 |
| `axi_awready`, `axi_wready`                   | +250.8, +326.2 ps        | +180.9, +162.6 ps |
| SRAM read data into the master lane           | +206.8 ps, 13            | +197.9 ps, 12 |
| SRAM read data into the delay line            | +783.7 ps                | +566.3 ps |
| Delay line into any register or port          | +186.2 ps, 13            | +162.8 ps, 14 |
| Registers into the store buffers              | +124.4 ps, 35            | +124.4 ps, 35 |
| Registers into the fill buffers               | +161.1 ps, 22            | +161.1 ps, 22 |
| Any path                                      | +122.8 ps, 26            | +85.2 ps, 13 |

Equivalence: the equivalence checker proves the grade's routed netlist equal to the patched RTL in full, with
free registers from reset (`make grade-equiv-final`), and equal to the grade's own synthesis with every register
paired by name (`make grade-equiv-grade-paired`). Its planted fault lies in ECO 2's patched cone: the gate that
joins the write and window flags of one input queue entry of the master lane reads the window flag inverted, and
the paired proof ends NOT-EQUIVALENT (`make grade-equiv-grade-fault`); the tied `fcu_err[0]` is a second fault
(`make grade-equiv-final-fault`). Neither lies in the logic that release 1.7 adds (review row W6). The sign-off
command's rtl check passes, and says that 78 of 44,165 compare points (`u_checker.u_engine.write_check_row`) rest
on 20,000 random cycles. Since the grade is synthesized from the patched RTL, its `files.synth` is the netlist that
its layout comes from.

Every own step of release 1.7 runs on the grade with its planted fault (`make grade-NAME`; `GRADE_SIGNOFF_STEPS`
in `mk/grade_checks.mk`). On run 22: floorplan and spare rules 62 of 64 with the utilization and the chain balance
pending, scan shift through all 16 chains at 10 ns with every bit right (balance pending, 11.2% of the shortest
chain), four-state reset on the patched RTL and the netlist, release 1.7's ten directed runs, SLVT 7.3%, clock zones
with 14,389 sinks, 1,633 hold buffers (over the plan's 1,400), the comparator's 532 cells with every stuck-at fault
detected and no wrong cycle of the pair rule, the power report (workload 66.26 mW, virus 68.68 mW at TT) and the drop maps
(`doc/937/ir_map_vdd.png`, `doc/937/ir_map_vss.png`). The power runs take the grade's period from its constraints,
and each data SRAM is charged 0.87 mW beside its view's energy at 937.5 MHz. CI takes the grade through global
placement with its own constraints and runs its early sign-off (`grade-ci-flow`, `grade-ci-early`).

Closed: the sign-off command's checks (SIGNOFF PASS, 29 passed) and every target of the grade except the starting
utilization, the chain balance and the hold-buffer count (below). The ready input `axi_arready`, which review row X1
expected to miss the margin, meets it with SLVT in its cone (+91.1 ps at sign-off, the grade's worst path).

Weak and open:

- The grade is not signed off: its starting utilization (54.6% against 53 +- 1) and its chain balance (10.1%
  against 10%, 11.2% by the scan trace) miss, for release 1.7's reasons (section 2), and stand in
  `signoff/pending` under `laiwu_l1d_937`.
- The grade has 1,633 hold buffers against the plan's 1,400 (run 19 had 1,262 with release 1.4's function): 418 on
  output ports, 266 on scan inputs and 216 on the comparator's inputs, of which 1,541 are RVT, 82 LVT and 10 SLVT.
  The tree cost the grade more than release 1.7 before its repair, and hold is repaired on faster LVT logic, but
  the cause was not traced further and no pass was made to reduce the count.
- The grade's worst path is the ready input into the store buffer's fill waits, at +38.1 ps over the margin. More
  time there needs an RTL change, the AR load taken from a register with a skid entry on AR.
- The sign-off's rtl check rests 78 compare points on random cycles; the equivalence checker's full proof covers
  the routed netlist.
- The ready cones grow as repairs buffer them; each is swapped to SLVT again after every setup repair, so a later
  repair stage must keep that step. Slew repairs after hold repair may resize hold cells to LVT, and the cone swap
  takes hold cells that stand in a ready cone to SLVT, against the plan's RVT rule for hold cells.
- The reset4 and comparator fault benches run at the 800 MHz grade's bench period; they are zero-delay runs, so
  their verdicts do not depend on it.
- Release 1.7's weak items stand for the grade too: SRAM views are typical only, DRC is sampled on the windows that
  the sign-off command picks, and the mismatch latency is exactly 7 cycles, the limit.

### 3.2 Release 1.7: forward progress

In release 1.7 no request of a lane waits behind newer requests without bound (specification, sections 3.1, 3.2, 4,
6.1, 6.3 and 7; interface, sections 3.3 and 8). A miss with every fill buffer busy takes a freed buffer before any
younger miss, a load on the one-at-a-time read path starts before every younger load that waits for it, and a load
that needs its own scrub takes the scrub slot before younger ones. Installs start in the order in which their fill
buffers asked, an engine start serves the requests that an earlier start passed over before newer ones, and the
AR channel sends its requests in the order raised. In releases 1.3 to 1.6 a parked miss, a load on the read path
and a cacheable store behind a stream of installs can each wait without bound behind newer traffic, although no
data is wrong.

The load table keeps the age order of the eight load ids and marks each load that waits for a fill buffer, the read
path or the scrub slot, from the S3 pass that parks it to its next S3 pass. Each of the three goes only to a load
with no older load waiting for it, parked loads wake in that order and woken loads replay oldest first. With no
request waiting every rule falls back to the order before it, so the load hit at the 4th edge, 1,000 hits in 1,000
cycles, the mismatch within 7 cycles and the fill, store and install timing are unchanged. The review rows are W1
to W6 in `doc/design_review.rst`, section 10.

`rtl/`, `tb/`, `model/` and ECO 2's patches stay as released. The mend is `eco/progress_rtl.patch` and its tests
`eco/progress_tb.patch`, applied after `eco/rtl.patch` and `eco/tb.patch` by `mk/sources.mk` to a copy in
`build/progress/src`, which `design.json`, `signoff/laiwu_l1d.toml` and the default build read. The bench patch adds
six directed runs, each failing on release 1.4's RTL (`make directed-progress-fault`) and passing on release 1.7's:

| Run                  | Case                                                           | Release 1.4            | Release 1.7     |
|----------------------|----------------------------------------------------------------|------------------------|-----------------|
| `parked_miss`        | miss X parked behind three held fills, X on id 0 and on id 7, against misses to new lines | 60 and 64 younger fills before X's AR; answered after 1,084 and 1,157 cycles | none; 124 cycles |
| `side_order`         | uncached behind window loads, window behind uncached, cacheable with every way disabled, uncached behind those | 80, 37, 33 and 33 younger loads answered first | none; 30 to 162 cycles |
| `store_behind_fills` | store to a present and to an absent line behind a stream of installs | AW after 1,064 cycles | 13 cycles; load behind it 24 and 65 |
| `ar_order`           | fill A, uncached U, fills B and C with ARREADY held low        | A, B, C, U             | A, U, B, C      |
| `install_order`      | a miss 13 to 15 cycles after each install of buffers 0 and 1; store to buffer 2's line | AW after 662 cycles | 60 cycles; load behind it 78 |
| `scrub_order`        | load X (id 7) with an uncorrectable word behind loads of a correctable one | answered after 1,028 to 1,033 cycles | 41 to 43 cycles |

The same patch holds two fixes of ECO 2's reset run that release 1.7's timing needs: the bench drops the checker
copy's count of open loads at the checker's own reset, two cycles after the master's, and looks for the checker's
reset entry from the edge before it, since traffic can hold `chk_req_ready` low earlier.

The layout is laid out again from synthesis in release 1.3's outline, pins, abstract and floorplan, with
`flow/progress.tcl`: the half-density bands of global placement at the inner corner are 15 um wide instead of 10 um,
and setup is repaired to a margin of 80 ps at placement and 70 ps after, as for the compact derivative. The record
is `runs/runs.rst`, section 2.24. Release 1.3's figures and release 1.7's are compared below.

| Figure                                  | Release 1.3 (run 17) | Release 1.7 (run 21) | Target |
|-----------------------------------------|----------------------|----------------------|--------|
| Setup, func SS, sign-off                | +96.7 ps             | +139.3 ps            | at least +70 ps |
| Hold, least over corners (FF)           | +11.8 ps             | +11.7 ps             | at least +10 ps |
| Setup, shift SS                         | +7,672 ps            | +7,979 ps            | met |
| Port register skew, SS / TT / FF        | 11.6 / 10.2 / 10.4 ps | 9.8 / 8.7 / 9.0 ps  | at most 62.5 ps |
| Clock slew                              | 40.7 ps              | 36.9 ps              | at most 60 ps |
| Static drop at the virus power, VDD / VSS | 1.57% / 1.61%      | 1.58% / 1.61%        | at most 2.16% |
| Power of the virus run at TT, sign-off  | 57.95 mW             | 58.03 mW             | reported |
| Cells synthesized                       | 43,885               | 45,202               | |
| Cells routed, own and spare             | 49,556 and 765       | 51,836 and 765       | |
| Standard-cell area                      | 9,162.2 um2          | 9,417.3 um2          | |
| Starting utilization, own cells         | 53.9%                | 54.5%                | 53 +- 1 (missed) |
| Hold buffers                            | 1,352                | 1,199                | at most 1,400 |
| Wire length                             | -                    | 657,784 um           | |
| Scan chains                             | 829 to 903 flops     | 829 to 922 flops     | within 10% (missed) |
| Spare reach, master / checker / strip / corner | 12.7 / 13.4 / 7.5 / 13.0 um | 12.7 / 13.2 / 18.0 / 13.1 um | at most 15 um (strip missed) |
| DRC, LVS, router markers                | clean, clean, 0      | clean, clean, 0      | clean |
| Bench runs, lines, branches             | 11, 99.6%, 99.4%     | 11, 99.6%, 99.5%     | all pass |
| Directed runs                           | 2                    | 10                   | all pass |
| Mutants, all / control                  | 30 of 30, 20 of 20   | 30 of 30, 20 of 20   | every one caught |
| Die, LEF                                | 37,791 um2, release 1.1's | 37,791 um2, equal to `views/laiwu_l1d.lef` | equal |

The pipeline model (`model/murphi/pipeline.m`, with a copy sized for the fill buffers) takes the new rules and
checks that no load is served after a younger one and that no store waits more than four engine starts. It finds
no error and no deadlock, and its planted old rules fail, except the fixed engine order, which its sizes cannot
show (`model/models.rst`). It has no one-at-a-time read path and no AR channel, so those rules rest on the directed
runs alone.

`signoff run signoff/laiwu_l1d.toml --release` on run 21 ended with SIGNOFF PASS, 30 passed, the record at 32 of 32
items, in 30 minutes. A clean clone of commit fd41730 rebuilt run 21's final DEF byte for byte (`make gds`), and
`make ci` in a fresh clone of 1329ae2, whose code is this release's, with an empty `HOME`, passed 27 of 27 steps in
11.5 minutes.

Releases 1.3 to 1.6 keep the three faults and are built from tag `v1.6`. ECO 2's layout steps, which a layout from
synthesis no longer needs, are kept in `eco/eco2.mk` with their scripts in `flow/` and `tools/`; they run at that
tag.

### 3.3 Releases 1.5 and 1.6

Release 1.5 was the 937.5 MHz grade and release 1.6 the compact derivative, each with release 1.4's function and
laid out from synthesis in the outline that release 1.8 keeps (runs 19 and 20, `runs/runs.rst`, sections 2.22 and
2.23). Both were signed off with SIGNOFF PASS and nothing pending, and both keep
the three forward-progress faults of section 3.2. They are built from tag `v1.6` (commit 5fa6155) with `make
grade-NAME` and `make compact-NAME`, and the README, specification and integration notes at that tag describe them.

### 3.4 Releases 1.4 and 1.4.1: metal-only ECO 2

ECO 2's make targets named in this section run from tag `v1.6` (commit 5fa6155). Since release 1.7 they stand in
`eco/eco2.mk`, which the Makefile does not read, except `make eco2-sources`, which `mk/sources.mk` keeps.

Release 1.4 changes when a plain store may leave the store buffer behind a window store, as the interface
specification (section 5.1) and the specification (sections 5.2, 9.1 and 16.4) describe. A window store at the
head still waits out the hold-off of the window store before it. A cacheable or uncached store passes that hold-off
unless a younger window store is pending in the store buffer or the input queue; release 1.3 held every store. The
younger-store term holds a store only for a window store accepted before the edge at which the store would leave
the store buffer. Without it, an uncached store between a window store and a write of `CNT_AXI_ERROR` accepted
before that edge would issue at once, and its B error could land before or with the write and be overwritten
(review row U1). The review rows are T1, T2 and U1 to U4 in `doc/design_review.rst`, section 6.

The fix is made on release 1.3's routed database as if its base layers were on silicon. The RTL, bench and model
stay as released, and the change is `eco/rtl.patch` and `eco/tb.patch`, which `make eco2-sources` applies to a copy
(the model needs no change). The ECO stage (`flow/eco2.py`, `make eco2-route`) finds the store buffer's issue term
by register names, takes 23 spare gates in each lane from its own islands, routes only the new branches on M2 to M5
in a scratch session in which every other net is fixed with its shapes, and splices them into the DEF. No cell is
added, removed, moved or resized. The patched RTL is synthesized as the reference of the equivalence checks, and
sign-off's `files.synth` is release 1.3's synthesis with the same gates patched in (`make eco2-synth-patched`),
because against a fresh synthesis two of the engine's check-bit registers stay undecided in the sign-off command's
own equivalence check.

<img src="doc/layout_eco2.png" alt="Layout of release 1.4: release 1.3's layout with the 46 spare gates joined by ECO 2 marked" width="400">

The picture (`make eco2-picture`, drawn from the ECO's DEF by the script of the layout picture above) marks the 46
spare gates that ECO 2 joined: 23 from five islands of the master fence and 23 from six islands of the checker fence.

The figures of both releases are compared below. Release 1.3 is run 17 (`signoff/laiwu_l1d.toml`), and release 1.4
is run 18 (`signoff/laiwu_l1d_eco2.toml`), built and signed off at commit 54d5aca, with its figures recorded in
`runs/signoff.csv`. Its record is `runs/runs.rst`, section 2.19.

| Figure                                  | Release 1.3 (run 17) | Release 1.4 (run 18) | Target of 1.4 |
|-----------------------------------------|----------------------|----------------------|---------------|
| Setup, func SS, sign-off                | +96.7 ps             | +96.5 ps            | at least +70 ps |
| Hold, least over corners (FF)           | +11.8 ps             | +11.7 ps             | at least +10 ps |
| Setup, shift SS                         | +7,672 ps            | +7,669 ps            | met |
| Port register skew, SS / TT / FF        | 11.6 / 10.2 / 10.4 ps | 11.6 / 10.2 / 10.3 ps            | at most 62.5 ps |
| Clock slew                              | 40.7 ps              | 40.7 ps             | at most 60 ps |
| Static drop at the virus power, VDD     | 1.571%               | 1.571%              | at most 2.16% |
| Static drop at the virus power, VSS     | 1.606%               | 1.606%              | at most 2.16% |
| Power of the virus run at TT, sign-off  | 57.95 mW             | 57.96 mW            | reported |
| Cells routed                            | 50,321               | 50,321               | unchanged |
| Cells added, removed, resized, moved    | -                    | 0, 0, 0, 0           | 0 each |
| Spare gates in use (master, checker)    | 0                    | 46 (23, 23)          | |
| Nets rerouted (sign-off), new nets      | -                    | 139 (93 rerouted, 46 new)             | at most 139, the stage's count |
| Masks changed                           | -                    | V1, M2, V2, M3, V3, M4, V4, M5 | V1 to M5 only |
| New paths, worst setup SS / hold FF (flow) | -                 | +135.5 / +110.9 ps   | |
| Store wait behind a window store        | 4 cycles             | 0 cycles             | 0 |
| 8 plain stores, alone / behind a window store | 17 / 21 cycles | 17 / 17 cycles       | at most 17, equal |
| Counter orders, B latency 1 to 8        | -                    | 48 of 48, 24 of 24 cases | all pass |
| Bench runs, lines, branches             | 11, 99.6%, 99.4%     | 11, 99.6%, 99.4%            | all pass, 99% |
| Mutants, all / control                  | 30 of 30, 20 of 20   | 30 of 30, 20 of 20          | every one caught |
| Die, LEF                                | 37,791 um2           | 37,791 um2, equal to `views/laiwu_l1d.lef` | equal |

Equivalence: the equivalence checker proves the ECO's routed netlist equal to the patched RTL in full, with free
registers from reset as for release 1.3 (`make equiv-eco2`), and equal to the patched synthesis with every register
paired by name (`make equiv-eco2-paired`). Both planted faults end NOT-EQUIVALENT with registers paired: the last
new gate of the master lane reading the settled term for its complement, and release 1.3's routed netlist
(`make equiv-eco2-fault`). The sign-off command's equiv check passes, and its rtl check says: "not a full proof: 67
of 43497 compare points rest on 20000 random cycles (u_checker.u_engine.write_check_row[10],
u_checker.u_engine.write_check_row[11], u_checker.u_engine.write_check_row[12] and 64 more)".

Closed: the store wait behind a window store (0 cycles, bound by a sign-off goal), the burst behind a window store
(17 cycles, as alone), both counter orders at every B latency from 1 to 8 behind a window store and without one,
the held masks (V1 to M5 changed and nothing else, by the mask list), and every timing, drop and cell goal.

Open:

- Release 1.4's sign-off counted every V1 via that lands on a spare's M1 pin as an M1 change, because its frozen
  check held M1 as the plan asked, and a held layer covers its wires, vias and fill (review row W1). Release
  1.4.1 holds M6 to M9 and V5 to V8 with the base layers and judges M1 by the mask list, so its sign-off bar is
  the sign-off command's SIGNOFF PASS and the mask list's PASS together. The mask list has two planted faults, a
  spare moved by one site (base layers listed) and one M1 rectangle added inside a macro (M1 alone listed, review
  row X8).
- `files.synth` of the ECO's configuration is release 1.3's synthesis with the ECO's gates patched in, so the
  sign-off command's equiv check ties the route and splice to the ECO stage's own logic (review row W2). The tie to
  the patched RTL is the equivalence checker's full proof (`make equiv-eco2`).
- The spare pool left is 719 cells in 34 untouched islands; the master and checker lanes have 10 and 9 untouched
  islands. The macro channels still hold 2,299 logic cells up to 69.0 um from an island (review row T1).
- The patched directed runs count toward coverage and mutants in the sign-off, and `make directed-eco2` judges
  them. The planted RTL without the younger-store term fails only at B latencies 1 and 2 behind a window store
  (4 of 24 cases). `write_then_error` passes on release 1.3's RTL and on that planted RTL; its own planted fault, a
  counter write that lands four cycles late (`eco/faults/late_counter_write.patch`), fails 20 checks before the
  bench stops the run.
- The release's own weak items of release 1.3 stand (section 2), since the layout is the same.

Release 1.4 is the commit tagged `v1.4` (c3a2eca). `make signoff` from a clean checkout rebuilds release 1.3 to GDS
and ECO 2 on it, and signs off both configurations with every own step; release 1.3 then still built from main, and
builds from tag `v1.3`. In a clean clone of the tag, all 33 steps of `make signoff` passed in 99 minutes: release 1.3's
sign-off ended SIGNOFF PASS (30 passed) and release 1.4's SIGNOFF OPEN (30 passed, the frozen M1 row open), which
the step takes as passed since nothing else is open. Both final DEFs equal those of an earlier clean run of d54b251
byte for byte, and the views and pictures built equal the committed files. On that build `signoff run --release`
gave SIGNOFF PASS for `signoff/laiwu_l1d.toml` (30 passed, 38 minutes) and SIGNOFF FAIL for
`signoff/laiwu_l1d_eco2.toml` (30 passed, the frozen check failed on its M1 item alone, 38 minutes), so the
release target "SIGNOFF PASS for both, nothing pending" is missed on that one tool row. `make ci` in a fresh clone
of the tag passed 18 of 18 steps in 11.0 minutes beside the release runs. The runs are recorded in
`runs/runs.rst`, section 2.20.

Release 1.4.1 is the commit tagged `v1.4.1`: release 1.4's layout and sources, with the frozen table holding M6 to
M9 and V5 to V8 and the mask list's M1 fault. Its bar is the sign-off command's SIGNOFF PASS for both configurations
together with the mask list's PASS, since the mask list alone judges M1. In a clean clone of its code (0dfea39), all
34 steps of `make signoff` passed in 102 minutes: both sign-offs ended SIGNOFF PASS with nothing pending (30 and 31
passed, the frozen check 15 of 15 items), the mask list showed 8 layers changed, all V1 to M5, and both its planted
faults failed it. On that build `signoff run --release` gave SIGNOFF PASS for both configurations in 37 minutes,
side by side. The runs are recorded in `runs/runs.rst`, section 2.21.

### 3.5 Release 1.3: spare cells

Release 1.3 is a base respin. ECO 1's patches are applied to `rtl/`, `tb/` and `model/`, and the window run is one of
the bench's eleven runs. The flow of release 1.1 builds the layout from synthesis with three changes:

- The floorplan places every signal pin as the committed abstract `views/laiwu_l1d.lef` draws it, so the abstract
  stays that file byte for byte.
- A spare stage after global placement (`flow/spares.tcl`) places 45 islands of 17 fixed cells (2 INVx2, 2
  NAND2x1, 2 NOR2x1, one each of BUFx4, AND2x2, OR2x2, AO21x1, OA21x2, AOI22x1, OAI22x1, XOR2xp5 and SDFHx1, and a
  TIELOx1 and TIEHIx1): 15 in each lane fence, 2 in the AXI strip and 13 in the corner. Inputs are tied through the
  island's tie cells, and spare gates are dont_touch. The spare flops are stitched into chains of their own zone.
- The clock tree is built without the spare flops, which then hang on the nearest true leaf of the ungated tree in
  their region. As sinks of the tree builder they spread the lanes' clock arrivals and took the hold buffers to
  1,550 (run 15, `runs/runs.rst`, section 2.17).

The scan reorder's clean-up removes only buffers of the old shift paths, and the reorder stops if a chain loses
flops. How a later metal-only fix takes a spare is in the specification, section 16.4. The review rows of the
release are R1 to R4 and S1 to S6 in `doc/design_review.rst`, section 5.

The figures of releases 1.2 and 1.3 are compared below, from the full sign-off runs of run 14 (at tag `v1.2`) and
run 17 (commit 24b8dbc). The record of run 17 is `runs/runs.rst`, section 2.17.

| Figure                                  | Release 1.2 (run 14) | Release 1.3 (run 17) | Target of 1.3 |
|-----------------------------------------|----------------------|----------------------|---------------|
| Setup, func SS, sign-off                | +82.4 ps             | +96.7 ps             | at least +70 ps |
| Hold, least over corners (FF)           | +11.4 ps             | +11.8 ps             | at least +10 ps |
| Setup, shift SS                         | +7,273 ps            | +7,672 ps            | met |
| Port register skew, SS / TT / FF        | 25.3 / 20.1 / 17.3 ps | 11.6 / 10.2 / 10.4 ps | at most 62.5 ps |
| Clock slew                              | 37.6 ps              | 40.7 ps              | at most 60 ps |
| Static drop at the virus power, VDD     | 1.57%                | 1.57%                | at most 2.16% |
| Static drop at the virus power, VSS     | 1.61%                | 1.61%                | at most 2.16% |
| Power of the virus run at TT, sign-off  | 57.72 mW             | 57.95 mW             | reported |
| Leakage of the spare cells at TT        | -                    | 0.081 uW (0.44% of the standard cells') | reported |
| Cells routed, own and spare             | 49,654 and 0         | 49,556 and 765       | own within 3% of 49,654 (-0.2%) |
| Standard-cell area                      | 9,094.7 um2          | 9,162.2 um2 (81 um2 spare) | |
| Utilization, own cells and with spares  | 53.9%                | 53.9% and 54.2%      | judged after the spares |
| Hold buffers                            | 1,263                | 1,352                | at most 1,400 |
| Global route overflow                   | 0 (incremental)      | 0 (2,742 tracks over 75%) | 0 |
| Clock tree buffers                      | 920                  | 834                  | |
| Spare islands, reach                    | -                    | 45, at most 13.4 um  | about 45, at most 15 um |
| DRC, LVS, router markers                | clean, clean, 0      | clean, clean, 0      | clean |
| Bench runs, lines, branches             | 11, 99.6%, 99.4%     | 11, 99.6%, 99.4%     | all pass, 99% |
| Mutants, all / control                  | 30 of 30, 20 of 20   | 30 of 30, 20 of 20   | every one caught |
| Die, LEF                                | 37,791 um2, release 1.1's | 37,791 um2, equal to `views/laiwu_l1d.lef` | equal |

The shortest reset that the interface allows, 3 cycles, was run idle and in traffic at both core ports, and the
block meets the interface's reset table. The run found one loose sentence in the interface (section 7), which now
says that `fcu_err` shows the error code from the second cycle of reset, as its rule in section 6 already did.

Release 1.3 is the commit tagged `v1.3`. `make signoff` from a clean checkout of that commit rebuilds the layout
from synthesis to GDS, and must end with SIGNOFF PASS and every own step passed, and `signoff run --release` must
give SIGNOFF PASS on that build. Both were run on a clean clone of tag `v1.3` (commit 4f94a94): the flow reproduced
run 17, all 21 steps of `make signoff` passed (SIGNOFF PASS, 30 passed, lock 3 of 3, record 31 of 31) in 94
minutes, and `signoff run --release` gave SIGNOFF PASS in 32 minutes. `make ci` in a fresh clone of the tag passed
17 of 17 steps in 19.0 minutes. Release 1.2 was rebuilt from tag `v1.2` to both layouts, and both views checks
passed. The record of these runs is `runs/runs.rst`, section 2.18.

### 3.6 Release 1.2: functional ECO 1

Release 1.2 changes the configuration window in three ways, as the interface specification (section 5) and the
specification (sections 9.1 and 17) describe. Only 4-byte window stores take effect, and stores of 1, 2 or 8 bytes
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
sign-off command's rtl check notes on both that 67 of 43,453 compare points rest on random cycles (`runs/runs.rst`,
section 2.15).

Release 1.2 is the commit tagged `v1.2` (bf07a7a). As for the releases before it, `make signoff` from a clean checkout of the
tagged commit rebuilds release 1.1's layout to GDS and ECO 1 on it, and must end with SIGNOFF PASS for both
configurations and every own step passed, and `signoff run --release` must give SIGNOFF PASS for both on that
build. The results of these runs are recorded in `runs/runs.rst`, section 2.16. For this release the clean-checkout
run went in two parts on one build: every step of release 1.1 passed at d6cdd79, whose ECO sign-off step found the
patched sources unbuilt, and after the fix in bf07a7a the ECO's ten steps passed on the same build. A single
`make signoff` of bf07a7a with all steps was not run end to end. Both `--release` runs gave SIGNOFF PASS (29 and
30 checks passed), and `make ci` passed 17 of 17 steps in 16 minutes.

### 3.7 Release 1.1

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

The test command runs the function checks of release 1.7 (lock, design, bench, coverage, mutants), the flow through
global placement with the spare stage, the equivalence check of the placed netlist, the early sign-off run, the
project's own floorplan, spare, threshold and bump checks, the comparator's structure, stuck-at fault and error
pair checks, the directed runs with release 1.4's RTL failing the forward-progress runs, the 937.5 MHz grade through
global placement with its early sign-off run, and the compact derivative through global placement with its early
sign-off run, its floorplan check with a planted fault and its bump feed points:

    make ci

It ends with a line that counts the passed and failed steps. `.ci/run` installs what the checks use on a fresh
machine and calls it. `make signoff` rebuilds every result from a clean checkout to GDS, release 1.7, the 937.5 MHz
grade and the compact derivative, and runs the sign-off command on all three (with `SIGNOFF_FLAGS=--release` as
release runs), the equivalence checks of the routed netlists, the own checks on the routed designs with their
planted faults, the directed runs, the hand-off views, the IR maps, the layout pictures, the power reports and the
hold buffer counts. On release 1.7 and the grade the own checks print the pending items of section 2. `make views` writes the
hand-off views into `build/views/`. `make model` runs the protocol models; it needs the `rumur` package, which CI
does not install. Every target runs on the 937.5 MHz grade as `make grade-NAME`, in `build/937/`, and on the
compact derivative as `make compact-NAME`, in `build/compact/`. Full sign-off runs take one of two slots at a time
(`SIGNOFF_SLOTS`), since three side by side need more memory than the machine's 47 GB. `make
compact-congestion-picture` writes the congestion map of the derivative's first global route with ImageMagick's
`convert`; it is not part of `make signoff` or `make ci`.

## 5. Documents

The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`) describe the design. The IR drop maps
at 1.25 times the virus power (`doc/ir_map_vdd.png`, `doc/ir_map_vss.png`) and the layout picture
(`doc/layout.png`) are release 1.7's, and ECO 2's picture is `doc/layout_eco2.png`. The 937.5 MHz grade's pictures
stand in `doc/937/` and the compact derivative's, with the congestion map of its first global route, in
`doc/compact/`. The runs and their records are in `runs/`.
