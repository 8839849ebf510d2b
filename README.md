# laiwu-l1d

laiwu-l1d is the 16 KB, four-way L1 data cache of one lockstep core pair in an ADAS safety cluster, built in ASAP7
for 800 MHz. One set of 14 SRAM macros serves both cores. The cache logic exists twice: the master lane drives the
arrays and the AXI4 port, and the checker lane runs two cycles behind on delayed inputs. Their outputs are compared
and a mismatch is reported to the fault collection unit on a dual-rail error pair. Every array word carries a SEC-DED
code with its row address and way folded into the check bits.

![Layout of laiwu_l1d](doc/layout.png)

## 1. Targets and results

The targets below are the specification's. Each measured figure names the run and the commit it came from.

| Target                               | Limit                                   | Measured          | Run, commit |
|--------------------------------------|-----------------------------------------|-------------------|-------------|
| Clock, functional mode               | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV    | not measured yet  |             |
| Clock, scan shift                    | 10 ns                                   | not measured yet  |             |
| Hold                                 | met at SS, TT and FF                    | not measured yet  |             |
| Core port budgets                    | 500 ps input and output                 | not measured yet  |             |
| AXI port budgets                     | 625 ps input and output                 | not measured yet  |             |
| Placed cells                         | about 48,000 (at most 96,000)           | not measured yet  |             |
| Starting utilization of the L        | 53% +- 1                                | not measured yet  |             |
| SLVT share of cells                  | at most 35%                             | not measured yet  |             |
| Separation of the lane regions       | at least 30 um                          | not measured yet  |             |
| Load hit latency                     | at most 4 cycles                        | not measured yet  |             |
| 1,000 back-to-back hitting loads     | at most 1,000 cycles                    | not measured yet  |             |
| Mismatch to error pair               | at most 7 cycles                        | not measured yet  |             |
| Static IR drop, each rail            | 3% at 1.25 times the power-virus power  | not measured yet  |             |

## 2. Status

The design is not signed off. The flow ends at placement in this release, so every check that needs a routed
layout is open and listed in `signoff/pending`. Mutation testing joins CI once the testbench passes on the RTL.

## 3. Tools and test command

The sign-off command `signoff` must be installed, beside the open tools that it calls (OpenROAD, Yosys, Verilator,
KLayout). The tools that run synthesis, layout, simulation and the equivalence check, with their versions and the
step that each runs, are described in `tools/README.rst`.

The test command runs the function checks, the flow through global placement, the equivalence check, the early
sign-off run and the project's own floorplan, threshold and bump checks:

    make ci

It ends with a line that counts the passed and failed steps. `.ci/run` installs what the checks use on a fresh
machine and calls it.
