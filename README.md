# laiwu-l1d

laiwu-l1d is the 16 KB, four-way L1 data cache of one lockstep core pair in an ADAS safety cluster, built in ASAP7
for 800 MHz. One set of 14 SRAM macros serves both cores. The cache logic exists twice: the master lane drives the
arrays and the AXI4 port, and the checker lane runs two cycles behind on delayed inputs. Their outputs are compared
and a mismatch is reported to the fault collection unit on a dual-rail error pair. Every array word carries a SEC-DED
code with its row address and way folded into the check bits.

<img src="doc/layout.png" alt="Routed layout of laiwu_l1d" width="400">

The design is **not signed off**. The items still open are listed in section 2 and in `signoff/pending`.

## 1. Targets and results

The targets below are the specification's. Each measured figure names the run and the commit it came from. Run 8
is the routed design of the runs table (`runs/runs.rst`), and "sign-off" is the full `signoff run` on it.

| Target                               | Limit                                   | Measured                          | Run, commit            |
|--------------------------------------|-----------------------------------------|-----------------------------------|------------------------|
| Clock, functional mode, setup at SS  | 1.25 ns, 0.63 V, 100 C, 5% OCV, 30 ps   | +84.7 ps slack                    | sign-off, run 8, be01f2e |
| Clock, scan shift                    | 10 ns                                   | +8,835 ps slack                   | sign-off, run 8, be01f2e |
| Hold, every mode at SS, TT and FF    | 10 ps uncertainty                       | +6.2 ps least slack (FF)          | sign-off, run 8, be01f2e |
| Core port budgets                    | 500 ps input and output                 | held (sdc and slack checks)       | sign-off, run 8, be01f2e |
| AXI port budgets                     | 625 ps input and output                 | held (sdc and slack checks)       | sign-off, run 8, be01f2e |
| Placed cells                         | about 48,000 (at most 96,000)           | 55,095 routed (46,134 before the clock tree), 42,290 synthesized | sign-off, run 8, be01f2e |
| Starting utilization of the L        | 53%                                     | 53.0%                             | floorplan check, run 8 |
| SLVT share of cells                  | at most 35%                             | 4.5% of cells                     | `check-vt-final`, run 8 |
| Separation of the lane regions       | at least 30 um                          | 50.6 um                           | floorplan check, run 8 |
| Load hit latency                     | at most 4 cycles                        | 4                                 | sign-off bench, be01f2e |
| 1,000 back-to-back hitting loads     | at most 1,000 cycles                    | 1,000                             | sign-off bench, be01f2e |
| Mismatch to error pair               | at most 7 cycles                        | 7                                 | sign-off bench, be01f2e |
| Static IR drop, each rail            | 3% at 1.25 times the virus power        | **VDD 4.71%, VSS 6.57% at the virus power (limit 2.4%): not met** | sign-off, run 8, be01f2e |

## 2. Status

RTL is frozen (see the specification, section 1). The testbench passes all ten runs, covers 99.6% of RTL lines and
99.4% of branches, and catches 28 of 30 drawn mutants over all modules and 20 of 20 in control logic. The layout is
routed to GDS with no router marker. The full sign-off run on the routed design (run 8) passes every check
except the static IR drop, which misses its limit on both rails at the tag macro row (`runs/signoff_first_full.rst`).
The grid does not yet carry the macros' current to the bumps, and that is the next work: a trial grid reached
1.47% on VDD and 2.46% on VSS at a cost in setup slack (`runs/ir_grid_trial.rst`). The virus power is 63.3 mW
at TT (38.5 mW of it in the SRAM macros), an estimate because the SRAM views are typical only.

The own checks that the sign-off command does not make are listed below, with their make targets.

| Check                                              | Target                   | Result on run 8 |
|----------------------------------------------------|--------------------------|-----------------|
| Floorplan and scan rules on the routed design      | `check-floorplan-final`  | 52 of 52 pass   |
| Scan shift through all 16 chains at 10 ns          | `check-scan-shift-final` | pass, 0 wrong bits |
| Four-state reset, no unknown control output        | `check-reset4`           | pass on RTL and netlist |
| SLVT share                                         | `check-vt-final`         | pass            |
| Clock insertion and skew by zone                   | `check-clock-zones-final`| pass, skew 113 ps over all sinks at SS |
| Power of the sustained workload beside the virus   | `power-report`           | workload 60.9 mW, virus 63.3 mW (1.04) at TT |
| Protocol models (outside CI)                       | `make model`             | no error, 133 s and 31 s |

The design is one flat level, so its timing in the sign-off run is already flat timing across the whole block.

## 3. Tools and test command

The sign-off command `signoff` must be installed, beside the open tools that it calls (OpenROAD, Yosys, Verilator,
KLayout). The tools that run synthesis, layout, simulation and the equivalence check, with their versions and the
step that each runs, are described in `tools/README.rst`.

The test command runs the function checks (lock, design, bench, coverage, mutants), the flow through global
placement, the equivalence check of the placed netlist, the early sign-off run and the project's own floorplan,
threshold and bump checks:

    make ci

It ends with a line that counts the passed and failed steps. `.ci/run` installs what the checks use on a fresh
machine and calls it. `make signoff` rebuilds every result from a clean checkout to GDS and runs the sign-off
command and the own checks on the routed design. `make model` runs the protocol models.

## 4. Documents

The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`) and the integration notes (`doc/integration.rst`) describe the design. The runs and
their records are in `runs/`.
