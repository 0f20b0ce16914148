# Fermoy-MDET

Fermoy-MDET (`mdet`) is one slice of a 4x4 soft-output MIMO detector for
64-QAM, for the receiver of an LTE and Wi-Fi handset modem. It takes one
576-bit record a subcarrier from the QR unit, holds it in a ping-pong buffer
of 18 SRAM macros, runs two QRD-QLD search units in parallel with M = 8
survivors each, combines them into 64 full candidates and writes 24 five-bit
max-log LLRs a subcarrier through an output FIFO of two register-file
macros. It is one flat block in ASAP7, clocked at 1.06 GHz (943 ps) at the
slow corner, at one subcarrier every 32 cycles.

![Routed layout of mdet on the frozen outline, 203.5 x 127.2 um](doc/mdet_layout.png)

## Targets and results

The table gives each target of the specification beside the figure measured
so far and the run that gave it. Figures from a placed layout have ideal
clocks and estimated wires. Figures that rest on the macros' typical-only
Liberty views are estimates.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup slack >= 0 | +30.5 ps at SS, +258.2 ps at FF (func) | whole sign-off, run 18 |
| Hold at SS and FF, both modes | slack >= 0 | +26.0 ps at SS, +7.0 ps at FF (func and shift) | whole sign-off, run 18 |
| Throughput | at most 32 cycles a subcarrier | 32 | bench `test=workload`, run 18 |
| Latency, first buffer read to LLR beat | at most 130 cycles | 126 with the exact children (122 with the window in run 18) | bench `test=workload` |
| Instances | about 50,000 | 75,356 synthesized with the exact children; 41,474 synthesized and 50,595 routed with the window | `make synth`; sign-off size figure and `make final`, run 17 |
| Placeable utilization, base | 51% | 51.0% routed | floorplan check, run 17 |
| Outline | about 1.6:1, south the long edge | 203.472 x 127.170 um, 1.600 | floorplan check, run 17 |
| Static IR drop per rail | at most 3% | 1.69% on VDD, 1.37% on VSS | whole sign-off, run 18 |
| SLVT share | at most 32% of cells | 4.7% | floorplan check, run 17 |
| Signal layers | M1 to M7, supply on M8 and M9 | held | floorplan check and sign-off routing, run 18 |
| Pins | south and west only, spine order | 263 south, 92 west, order held | floorplan check, run 17 |
| DRC and LVS | no marker beyond a stock block's | 0 markers; LVS clean | whole sign-off, run 18 |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% and 99.5%; 27 of 30 and 18 of 20 | whole sign-off, run 18 |
| Shift-mode port budgets | not given by the limits | open | sign-off sdc check |

Power on the workload run is 112.3 mW at 943 ps (run 18), of which most is the
macros' internal power from their typical views (an estimate).

## Status

The RTL was frozen after the first full pass (design specification,
section 12), and the outline is fixed at 203.472 x 127.170 um from the first
routed cell area at 51%. A second review of the plan then found five cases
(doc/design_review.rst, R9 to R13). Four were fixed in the RTL: both reset
synchronizers now assert at a clock edge, a core reset no longer repeats a
completed register access, the level-2 slicer follows the sign of the
diagonal entry, and the LLR beat carries the IEEE 802.11 or the 3GPP TS
36.211 labelling, selected by CTRL.labels. The layout was built again in the
same outline, with the same pins and macro placement, and went through the
whole sign-off as run 18. The verdict was SIGNOFF OPEN: 27 checks passed and
one is open. **The block is not signed off.**

| Open item | Reason |
|---|---|
| `mdet:sdc:input_delay/shift`, `output_delay/shift` | The specification's limits give no port budget in the shift mode. The SDC holds every port to 3 ns of 10 ns there, as the plan states. The item stays open until the limits carry a shift entry (signoff/pending) |
| Exact children at level 2 | The 16 nearest children are now built (design specification, sections 3.3 and 4.3), and the model's check `test_window_far_beyond_edge` passes. The block synthesizes to 75,356 cells, which the frozen outline cannot hold at 51%, so the layout and sign-off figures above are those of the window (run 18) and no layout of this RTL exists |
| Memory clock advance | Reached in run 21, whose memories lead their registers by 34.1 to 77.0 ps at SS (mean 43.6), with 1,230 hold buffers in place of 4,086. Run 21 has passed only the slack and electrical groups of the sign-off command, and the whole run on it is still to be made |
| Surviving mutants | Five mutants survive the sign-off command's runs, and cannot be seen at the ports within the specification (design specification, section 10). The long counter run (`make long-count`) fails on one of them, the upper half of SUBCARRIERS_OUT |
| Final drop | The RTL, model and bench of the noise-scale LLRs are kept as patches in eco/ against this base and pass the bench at a latency of 130 (run D4). Its logic is placed again on the base's floorplan, which reached GDS at 52.3% with setup and hold met in the sign-off command's slack and electrical groups (run D5). The drop's whole sign-off run is still to be made |

The sign-off command checks the testbench, coverage, mutants, gate-level
runs, equivalence, crossings, timing in both modes at three corners,
layout, IR drop, DRC and LVS. The project's own scripts cover the rest: the
flow and floorplan checks, the scan shift simulation through all eight
chains, the four-state reset simulation, the equivalence proof of the
placed netlist, and the clock and hold reports. ASAP7 has no LVS deck: the
sign-off command traces metal and vias to every pin and extracts no device,
and its DRC deck runs on a sample of windows of a die of this size.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Design specification, interface specification, integration notes, review findings |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Records and expected LLR beats written by the model |
| `tests/search/` | Search-unit check against the model's lists on random operands |
| `tb/` | Self-checking testbench and the macros' simulation models |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Flow settings and the floorplan, grid, scan and placement scripts |
| `scripts/` | Flow, floorplan, timing and clock checks |
| `tools/` | Calls of the synthesis, layout and equivalence tools, and their versions |
| `signoff/` | Sign-off configuration, the specification's limits, open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Building

The flow needs the `signoff` command, the OpenROAD flow scripts with the
ASAP7 platform in `$FLOW_HOME`, Verilator, Yosys and Python 3.11. The
synthesis, layout, equivalence and simulation tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | The test command, run by `.ci/run`: model test and case check of both revisions, the hand-off checks against bad constraints, the drop's bench, the sign-off command's source checks with coverage and mutants, the reset simulation, the long counter run, the search unit against the model, the flow through placement with its checks, the scan shift simulation and the equivalence proof, and the early sign-off run |
| `make signoff` | For the base and then the final drop: the layout to GDS, the own checks on it, the bench, the long counter run, the hand-off views, the whole sign-off run, and each revision's threshold mix and IR drop, in about an hour each; `RECORD=--record` renews runs/signoff.csv |
| `make signoff-drop` | The same for the final drop alone, from the base's routed layout |
| `make place`, `make final` | Synthesis and placement, or the whole layout to DEF, netlist and GDS, under `build/mdet/base` |
| `make search-sim` | One search unit's lists against the model's on 4,000 random operand sets |
| `make flow-check` | Flow and floorplan checks of the placed layout |
| `make equivalence` | Equivalence proof of the placed netlist against the RTL |
| `make long-count` | The testbench's long counter run (`test=long_count`) on the RTL, about 4.3 million cycles in under 20 s (runs/long_count.rst), under `build/mdet/base/long_count` |
| `make bench` | Every run of the testbench in the simulator, under `build/mdet/base/bench` |
| `make ... VARIANT=drop` | The same targets for the final drop, built from the base with the patches of `eco/` applied to a copy under `build/mdet/drop/src`, and laid out on the base's routed layout |
| `make eco VARIANT=drop DROP_MODE=eco` | The drop's routed layout by ECO on the base's, from which `make final` goes on |
| `make eco-cases` | The drop's cases written again by its model into `eco/cases.patch` |
| `make model-check` | The model's checks and the case check, on the base or (`VARIANT=drop`) on the drop |
| `make handoff` | Hand-off views of the routed block under `build/mdet/base/handoff`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and a stand-alone SDC of each mode and corner; the tables of the integration notes under `handoff_figures` |
| `make revision-table` | Threshold mix and IR drop of the base and drop revisions from their final DEF and sign-off reports |

Every stage runs again only when the content of its inputs changes.
