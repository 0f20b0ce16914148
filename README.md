# Fermoy-MDET

Fermoy-MDET (`mdet`) is one slice of a 4x4 soft-output MIMO detector for
64-QAM, for the receiver of an LTE and Wi-Fi handset modem. It takes one
576-bit record a subcarrier from the QR unit, holds it in a ping-pong buffer
of 18 SRAM macros, runs two QRD-QLD search units in parallel with M = 8
survivors each, evaluating all 64 points at the first level and the 16
nearest children of each survivor at the second, combines the two lists into
64 full candidates and writes 24 five-bit max-log LLRs a subcarrier through
an output FIFO of two register-file macros. It is one flat block in ASAP7,
clocked at 1.06 GHz (943 ps) at the slow corner, at one subcarrier every 32
cycles. Two revisions ship: the base, which scales the LLRs by a fixed
shift, and the final drop, which scales each stream's LLRs by its noise
scale.

![Routed layout of the mdet base, 242.4 x 151.5 um (run 27)](doc/mdet_layout.png)

## Targets and results

The tables give each target of the specification beside the figure
measured and the run that gave it. Release 1.0 is commit 8e7ac2e. Both
revisions passed the sign-off command's release bars (`make release`, run 29
for the base and run D7 for the drop) on the layouts that one `make signoff
RECORD=--record` from a clean checkout had built and signed off (runs 28 and
D6); the layouts have not changed since, a clean checkout built them again
to the same files (runs 30 and D8), and a clean checkout on a replaced
machine built and signed them off again with the same figures (runs 31 and
D9). Figures that rest on the macros'
typical-only Liberty views, such as power, are estimates.

| Target (the specification's) | Limit | Base, runs 28, 29 and 31 | Final drop, runs D6, D7 and D9 |
|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | SIGNOFF PASS (run 28); with the release bars SIGNOFF PASS, 29 passed (run 29) | SIGNOFF PASS (run D6); with the release bars SIGNOFF PASS, 30 passed (run D7) |
| Setup at 943 ps, func SS / TT / FF | >= 0 | +28.6 / +210.9 / +268.0 ps | +20.7 / +218.0 / +275.7 ps |
| Setup in shift, SS / TT / FF | >= 0 | +495.2 / +626.1 / +698.0 ps | +434.6 / +585.4 / +670.5 ps |
| Hold SS / TT / FF, both modes | >= 0 | +28.8 / +16.8 / +8.9 ps | +25.0 / +15.4 / +8.2 ps |
| Throughput | at most 32 cycles a subcarrier | 32 | 32 |
| Latency, first buffer read to LLR beat | at most 130 cycles | 126 | 130 |
| Instances | about 50,000 (ceiling 100,000) | 75,336 synthesized, 82,987 placed without taps, 86,086 routed with taps | 76,741 synthesized, 86,001 placed without taps, 89,100 routed with taps |
| Placeable utilization | 51% base, about 55% drop | 50.8% routed | 52.3% routed, below the 55% that its budget of 4,000 cells allowed |
| Outline | about 1.6:1, south the long edge | 242.352 x 151.470 um, 1.600, 36,709 um2 | same, frozen against the base |
| Static IR drop per rail | at most 3% | 1.71% VDD, 1.90% VSS | 1.71% VDD, 1.90% VSS |
| SLVT share | at most 32% of cells | 11.4% (9,803 cells) | 18.2% (16,214 cells) |
| DRC and LVS | no marker beyond a stock block's | 0 markers beyond a stock block's on 263 of 400 windows (seeds 1 to 7, run 31); LVS pass | 0 markers beyond a stock block's on 262 of 400 windows (seeds 1 to 7, run D9); LVS pass |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100.0% / 99.6%; 28 of 30 / 19 of 20 | 100.0% / 99.6%; 28 of 30 / 19 of 20 |
| Pins and macros | south and west, spine order; same in both revisions | 263 south, 92 west, order held | identical to the base (frozen check) |

The block is about 70% above the requirements' estimate of 50,000
instances, because the exact 16 nearest children need four enumeration
engines in each search unit (design specification, section 7). The final
drop adds 1,405 cells at synthesis, not the 8% that the requirements
estimate, because six shared scale lanes serve the four ordered columns
(design specification, section 11).

## Status

Release 1.0 is commit 8e7ac2e. One `make signoff RECORD=--record` from a
clean checkout of commit fe81edc signed off the base as SIGNOFF PASS (run
28) and the final drop as SIGNOFF PASS (run D6). `make release` then ran the
sign-off command with its release bars on the same files: SIGNOFF PASS
mdet-base, 29 passed (run 29), and SIGNOFF PASS mdet-drop, 30 passed (run
D7), with the lock check against the locked limits. A clean checkout of
ca549e1 built both layouts again to the same files, and the project's own
checks passed on both: the flow and floorplan checks, the scan shift
simulation through all eight chains of each routed netlist, the four-state
reset simulation on the RTL and each routed netlist, the bench, the long
counter run, and the equivalence proofs of each placed and routed netlist
against the RTL (runs 30 and D8). No input of either layout or of the
sign-off configuration changed from fe81edc to 8e7ac2e. On a replaced
machine, a clean checkout of 20f7a0e (release 1.0 with later records and
scripts) ran `make signoff RECORD=--record` again in 3 hours 19 minutes:
SIGNOFF PASS on both revisions with the same figures and the same own check
results (runs 31 and D9). Records of the runs are in runs/release_1_0.rst.

Since the previous release of the documents, level 2 takes the exact 16
nearest children of each survivor (design review R10, and R14 to R17 from
the review of the new rule), the outline was derived again for the larger
netlist and the freeze declared again (design specification, sections 8.1
and 12), the scan chains are stitched again in clock-tree order, which cut
the hold buffers on scan inputs from 2,536 to 38, the memories are clocked
about 40 ps ahead of their registers (design review R8), and the final
drop was built as patches in eco/ and laid out on the base's routed layout.

| Open item | Reason |
|---|---|
| Size against the estimate | The base is about 70% above the requirements' estimate of 50,000 instances, the cost of the exact children (design specification, section 7). The limits' ceiling of 100,000 cells holds |
| DRC coverage | Seven seeded runs of the deck (seeds 1 to 7) checked 263 of the die's 400 windows on the base and 262 on the drop, counted by scripts/drc_windows.py (runs/release_1_0.rst, section 4, with the lists in runs/drc_windows_base.csv and runs/drc_windows_drop.csv); the other 137 and 138 were not checked. The draw favours windows with logic: of the 93 windows that lie mostly over the macros, 11 and 10 were checked |
| Surviving mutants | The sign-off command's mutant samples leave three survivors in each revision that its twelve bench runs cannot show: the upper half of SUBCARRIERS_OUT (the long counter run kills it), unit B's Y3 operand capture (the search-unit check kills it) and the register port dropping its crossing request as the acknowledge begins, which the interface allows (design specification, section 10) |
| RTL against the synthesized netlist | The sign-off command's rtl check decides 61 of 49,556 compare points of the base and 744 of 50,636 of the drop by 20,000 random cycles, not by proof; the project's equivalence proofs of the placed and routed netlists against the RTL are complete on both (runs 30 and D8, design specification, section 10) |
| LLR format of the drop | The decoder team's approval of the drop's fixed-point format is not on record (interface specification, section 10) |
| Outline as a goal | The die area of 36,709 um2 is for the owner of the specification's limits to enter as a goal |

The sign-off command checks the testbench, coverage, mutants, gate-level
runs, equivalence, crossings, timing in both modes at three corners,
layout, IR drop, DRC and LVS. The project's own scripts cover the rest: the
flow and floorplan checks, the scan shift simulation through all eight
chains, the four-state reset simulation, the equivalence proofs of the
placed and routed netlists, and the clock and hold reports. ASAP7 has no
LVS deck: the sign-off command traces metal and vias to every pin and extracts no device,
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
| `make signoff` | For the base and then the final drop: the layout to GDS, the own checks on it, the bench, the long counter run, the hand-off views, the whole sign-off run, and each revision's threshold mix and IR drop, in about 100 minutes each (3 hours 19 minutes for both in runs 31 and D9, beside seeded DRC runs); `RECORD=--record` renews runs/signoff.csv |
| `make signoff-drop` | The same for the final drop alone, from the base's routed layout |
| `make release` | The sign-off command with its release bars on the base and then the drop, after `make signoff`, into `build/signoff/release-base` and `release-drop` |
| `make place`, `make final` | Synthesis and placement, or the whole layout to DEF, netlist and GDS, under `build/mdet/base` |
| `make search-sim` | One search unit's lists against the model's on 4,000 random operand sets |
| `make flow-check` | Flow and floorplan checks of the placed layout |
| `make equivalence` | Equivalence proof of the placed netlist against the RTL |
| `make equivalence-final` | Equivalence proof of the routed netlist against the RTL, run by `make signoff` |
| `make long-count` | The testbench's long counter run (`test=long_count`) on the RTL, about 4.3 million cycles in under 20 s (runs/long_count.rst), under `build/mdet/base/long_count` |
| `make bench` | Every run of the testbench in the simulator, under `build/mdet/base/bench` |
| `make ... VARIANT=drop` | The same targets for the final drop, built from the base with the patches of `eco/` applied to a copy under `build/mdet/drop/src`, and laid out on the base's routed layout |
| `make eco VARIANT=drop DROP_MODE=eco` | The drop's routed layout by ECO on the base's, from which `make final` goes on |
| `make eco-cases` | The drop's cases written again by its model into `eco/cases.patch` |
| `make model-check` | The model's checks and the case check, on the base or (`VARIANT=drop`) on the drop |
| `make handoff` | Hand-off views of the routed block under `build/mdet/base/handoff`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and a stand-alone SDC of each mode and corner; the tables of the integration notes under `handoff_figures` |
| `make revision-table` | Threshold mix and IR drop of the base and drop revisions from their final DEF and sign-off reports |

Every stage runs again only when the content of its inputs changes.
