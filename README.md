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
scale. Both carry a fabric of spare cells, and release 1.1 uses it to fix
the register port after its own reset by a metal-only ECO. Release 1.2
adds a 1.2 GHz grade of both revisions (833 ps at the slow corner), laid
out anew in the same outline with the fix in its RTL.

![Routed layout of the mdet base with the register-port ECO, 242.4 x 151.5 um (run E1)](doc/mdet_layout.png)

![Routed layout of the 1.2 GHz grade's base, 242.4 x 151.5 um (run G6)](doc/mdet1200_layout.png)

## Release 1.2: the 1.2 GHz grade

Release 1.2 is commit fac44c7, which the clean call below built; later commits change only documents and records. It keeps release 1.1's four layouts as
released (`make release-1.1-check` compares the pre-ECO DEFs that make builds
with release 1.1's, byte for byte) and adds the 1.2 GHz grade: both shipping
revisions of release 1.1, with the register-port fix in their RTL, laid out
anew from synthesis at 833 ps at the slow corner, in release 1.1's outline,
pins and macro places, with the spare fabric (design specification, section
14; integration notes, section 14). Its sign-off configuration is
signoff/mdet1200.toml beside the specification's limits of the grade; make
builds it as `VARIANT=grade-base` and `grade-drop`.

**The grade is not signed off.** Every check passes on both revisions but
one: the locked bench's regmap run fails in the sign-off command's
gate-level runs from some random starts, where its read and clear sweeps
find one register access one clk cycle apart at 833 ps (runs/grade_1200.rst,
section 4.3). The bench is the specification's and is not changed, so the
item stands open in signoff/pending, the verdict of both revisions is
SIGNOFF OPEN, not SIGNOFF PASS, and the release bars, which allow nothing
open, were not applied to the grade.

The table gives each target of the specification at 833 ps beside the
figures of the grade's layouts from the whole runs of one `make signoff
SIGNOFF_SET=grade` from a clean checkout of commit fac44c7 (runs G11 and
G12, runs/grade_1200.rst, section 4.4), and release 1.1's shipping layouts
(runs E5 and E6). Figures that rest on the macros' typical-only views, such
as power, are estimates. Port slacks are those of the hand-off sessions on
the routed layout and its SPEF, under the project's constraints.

| Target (the specification's) | Limit | Grade base (run G11) | Grade drop (run G12) | Release 1.1 base, ECO (run E5) | Release 1.1 drop, ECO (run E6) |
|---|---|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | SIGNOFF OPEN, 29 passed; open: gatesim | SIGNOFF OPEN, 29 passed; open: gatesim | SIGNOFF PASS, 30 passed, under the release bars | SIGNOFF PASS, 30 passed, under the release bars |
| clk period at SS | 833 ps (release 1.1: 943 ps) | 833 ps | 833 ps | 943 ps | 943 ps |
| Setup, func SS / TT / FF | >= 0 | +12.1 / +136.8 / +186.8 ps | +9.4 / +129.2 / +180.3 ps | +26.2 / +199.6 / +261.5 ps | +22.5 / +206.8 / +265.4 ps |
| Setup in shift, SS / TT / FF | >= 0 | +305.6 / +464.5 / +553.0 ps | +404.4 / +525.2 / +589.9 ps | +470.3 / +612.9 / +690.3 ps | +442.2 / +593.7 / +676.1 ps |
| Hold, func SS / TT / FF | >= 0 | +25.3 / +15.1 / +7.5 ps | +28.3 / +15.6 / +9.9 ps | +27.2 / +16.3 / +8.7 ps | +30.0 / +17.4 / +8.9 ps |
| Hold, shift SS / TT / FF | >= 0 | +25.3 / +15.1 / +7.5 ps | +28.3 / +15.6 / +9.9 ps | +27.2 / +16.3 / +8.7 ps | +27.6 / +16.6 / +8.9 ps |
| Port slack at SS: in_data / in_ready / out_ready / out_data | budgets 380 ps in, 420 ps out | 111.7 / 77.9 / 30.4 / 104.1 ps | 136.7 / 183.1 / 28.3 / 165.1 ps | 235.2 / 144.4 / 82.4 / 156.3 ps | 240.8 / 117.3 / 95.9 / 174.0 ps |
| Throughput | at most 32 cycles a subcarrier | 32 | 32 | 32 | 32 |
| Latency, first buffer read to LLR beat | exactly 126 (base) and 130 (drop) cycles | 126 | 130 | 126 | 130 |
| Instances | ceiling 100,000 | 75,344 synthesized, 84,564 placed without taps, 87,663 routed with taps | 77,184 synthesized, 88,021 placed without taps, 91,120 routed with taps | 75,497 synthesized, 86,870 routed with taps | 76,740 synthesized, 89,932 routed with taps |
| Placeable utilization | 51.5% base, 55.5% drop (floorplan check) | 51.4% (floorplan check); 58.0% by the sign-off command | 53.6% (floorplan check); 59.5% by the sign-off command | 51.1%; 57.7% | 52.8%; 59.0% |
| Outline | die area 36,700 to 36,710 um2; release 1.1's pins and order | 242.352 x 151.470 um, 36,709 um2; pins, order and outline as release 1.1's (frozen check) | the same | 242.352 x 151.470 um, 36,709 um2 | the same |
| Static IR drop per rail | at most 3% | 1.93% VDD, 2.14% VSS | 1.93% VDD, 2.14% VSS | 1.71% VDD, 1.90% VSS | 1.71% VDD, 1.90% VSS |
| Left to the top's grid at the block's power | 3% less the block's drop | 1.07% VDD, 0.86% VSS | 1.07% VDD, 0.86% VSS | 1.29% VDD, 1.10% VSS | 1.29% VDD, 1.10% VSS |
| Power, workload at TT (estimate) | none | 147.6 mW | 148.6 mW | 130.3 mW | 131.1 mW |
| SLVT share | at most 32% of cells | 16.9% (14,819 cells) | 18.1% (16,533 cells) | 11.6% (10,114 cells) | 18.6% (16,692 cells) |
| Hold buffers | none | 2,293 | 2,342 | 2,083 | 2,495 |
| DRC and LVS | no marker beyond a stock block's | 0 markers beyond a stock block's (sampled windows); LVS pass | 0 markers beyond a stock block's (sampled windows); LVS pass | 0 beyond a stock block's; LVS pass | 0 beyond a stock block's; LVS pass |
| Coverage lines / branches; mutants all / control | 90%; 85% and 70% | 100.0% / 99.6%; 93.3% / 95.0% | 100.0% / 99.6%; 93.3% / 95.0% | 100.0% / 99.6%; 93.3% / 95.0% | 100.0% / 99.6%; 93.3% / 95.0% |

How the grade closed 833 ps, with the paths before and after each deciding
run, is in runs/grade_1200.rst: release 1.1's netlists at 833 ps missed by
38 ps in the drop and stood 78 um2 over the base's utilization ceiling
(run G1); synthesis at 833 ps at high effort (runs G2 and G5) and, in the
base, a hold margin of 5 ps in place of 10 ps (run G6) closed both without
an RTL change and kept the base at 51.4%, within its ceiling of 51.5%.
Three trials did not help and were dropped (runs G3, G4 and G7). The
design review's findings on the grade, G1 to G4, are in the design review,
section 6.

## Release 1.1: targets and results

Release 1.1 is commit 91b2b0d. Each revision is laid out twice: the
pre-ECO layout with spare cells from release 1.0's RTL, and the ECO layout,
which changes only metal and via layers of it and ships. The table gives
each target of the specification beside the figures of the shipping
layouts, from the whole sign-off runs of one `make signoff` from a clean
checkout of that commit, named in the header (runs E5 and E6,
runs/release_1_1.rst, section 5.2). Figures that rest on the macros'
typical-only Liberty views, such as power, are estimates.

| Target (the specification's) | Limit | Base, ECO layout (run E5) | Final drop, ECO layout (run E6) |
|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | SIGNOFF PASS, 30 passed, under the release bars | SIGNOFF PASS, 30 passed, under the release bars |
| Setup at 943 ps, func SS / TT / FF | >= 0 | +26.2 / +199.6 / +261.5 ps | +22.5 / +206.8 / +265.4 ps |
| Setup in shift, SS / TT / FF | >= 0 | +470.3 / +612.9 / +690.3 ps | +442.2 / +593.7 / +676.1 ps |
| Hold, func SS / TT / FF | >= 0 | +27.2 / +16.3 / +8.7 ps | +30.0 / +17.4 / +8.9 ps |
| Hold, shift SS / TT / FF | >= 0 | +27.2 / +16.3 / +8.7 ps | +27.6 / +16.6 / +8.9 ps |
| Throughput | at most 32 cycles a subcarrier | 32 | 32 |
| Latency, first buffer read to LLR beat | at most 130 cycles | 126 | 130 |
| Instances | about 50,000 (ceiling 100,000) | 75,497 synthesized, 83,771 placed without taps, 86,870 routed with taps | 76,740 synthesized, 86,833 placed without taps, 89,932 routed with taps |
| Placeable utilization | 51% base, about 55% drop | 51.1% (floorplan check); 57.7% by the sign-off command | 52.8% (floorplan check); 59.0% by the sign-off command |
| Outline | about 1.6:1, die area 36,700 to 36,710 um2 | 242.352 x 151.470 um, 36,709 um2 | 242.352 x 151.470 um, 36,709 um2 |
| Static IR drop per rail | at most 3% | 1.71% VDD, 1.90% VSS | 1.71% VDD, 1.90% VSS |
| SLVT share | at most 32% of cells | 11.6% (10,114 cells) | 18.6% (16,692 cells) |
| DRC and LVS | no marker beyond a stock block's | 0 markers beyond a stock block's (sampled windows); LVS pass | 0 markers beyond a stock block's (sampled windows); LVS pass |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100.0% / 99.6%; 93.3% / 95.0% | 100.0% / 99.6%; 93.3% / 95.0% |

The pre-ECO layouts, whose base layers the ECO layouts keep, are in the
table below.

| Figure | Base, pre-ECO (run 34) | Final drop, pre-ECO (run D12) |
|---|---|---|
| Verdict | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| Setup func SS / TT / FF | +26.2 / +199.6 / +261.7 ps | +22.5 / +206.7 / +265.7 ps |
| Hold func SS / TT / FF | +27.2 / +16.3 / +8.7 ps | +30.0 / +17.4 / +8.9 ps |
| Hold shift SS / TT / FF | +27.2 / +16.3 / +8.7 ps | +26.6 / +15.7 / +8.9 ps |
| IR drop | 1.71% VDD, 1.90% VSS | 1.71% VDD, 1.90% VSS |
| Routed cells with taps; SLVT | 86,870; 11.6% | 89,932; 18.6% |
| Placeable utilization | 51.1% | 52.8% |

The metal-only ECOs changed what the table below gives, counted against the
pre-ECO DEF by scripts/eco_compare.py and by the sign-off command's frozen
check.

| ECO figure | Base (run E5) | Final drop (run E6) |
|---|---|---|
| Cells added, removed, moved | 0, 0, 0 | 0, 0, 0 |
| Nets rerouted | 40 (40 by the frozen check) | 39 (39 by the frozen check) |
| Layers with changed shapes | M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5 | M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5 |
| Spare cells used | 26: 2 AOI21x1, 7 DFFHQNx1, 7 INVx1, 6 NAND2x1, 2 NOR2x1, 2 OAI21x1 | 25: 2 AOI21x1, 7 DFFHQNx1, 6 INVx1, 5 NAND2x1, 3 NOR2x1, 2 OAI21x1 |

The block is about 70% above the requirements' estimate of 50,000
instances, because the exact 16 nearest children need four enumeration
engines in each search unit (design specification, section 7). The final
drop adds 1,405 cells at synthesis, not the 8% that the requirements
estimate, because six shared scale lanes serve the four ordered columns
(design specification, section 11).

## Status

Release 1.2 adds the 1.2 GHz grade of section "Release 1.2" above, and
changes nothing that release 1.1's layouts build from: the grade has its
own constraints, flow settings, synthesis script, scan hook and sign-off
configuration, and every stage input of release 1.1's layouts is as
released. The clean call of runs G11 and G12 built release 1.1's pre-ECO
base and drop from synthesis to the DEFs of release 1.1, byte for byte,
before it laid out the grade.

| Open item of release 1.2 | Reason |
|---|---|
| The grade's sign-off | SIGNOFF OPEN on both grade revisions, not SIGNOFF PASS: the locked bench's regmap run fails in the gate-level runs from some starts (signoff/pending; runs/grade_1200.rst, section 4.3). The release bars were not applied to the grade |
| Cause of the regmap failure | At 833 ps the bench starts each access within 10 ps of the clk falling edge from which it counts the beat's cycle; a trace of a failing start gave every access the same latency, so the bench's count moves, not the access (`make regmap-trace`; runs/grade_1200.rst, section 4.3). Only the bench's owner can change it |
| First clean calls of the grade | Two earlier `make signoff SIGNOFF_SET=grade` calls stopped: the first because the flow's make ran its step goals at once under the parallel call (fixed in commit fac44c7), the second when the machine's disk filled with earlier trials' files (runs/grade_1200.rst, section 4.4) |
| Two whole runs side by side | Two whole runs at 7 jobs each ran out of the machine's 47 GB beside the writing of hand-off views; the clean call ran the grade's two side by side at 4 jobs each (section 4.2 of the record) |
| DRC coverage of the grade | Each whole run checks the 80 windows of 400 that the deck draws; the grade's windows were not counted over other seeds |
| Surviving mutants on the grade | Three mutants survive on the grade's RTL, as on release 1.1's: the register port's request hold (mdet_reg_port.sv), the counter clear (mdet_event_counter.sv) and the search unit's start (mdet_search_unit.sv), from the drop's run G10 |
| Top for the grade | No top was built at the grade's period; a top built to release 1.1's notes must be checked again against the grade's IR figures (integration notes, section 14.4) |
| Test patterns of chain 7 | The grade's chain 7 holds 66 flops against release 1.1's 63, since the flush's three cfg_clk registers are in the RTL; release 1.1's patterns do not fit it |
| reg_ack at E2 of a register-port reset | In every revision reg_ack is the port's acknowledge register masked by the synchronized port reset, which asserts after E2 (mdet_reg_port.sv). An acknowledge loaded at E2 therefore never shows at reg_ack, though the interface specification, section 8.3, allows a rise at E2, which asks more of a requester than the block needs. Where the register's output rises before the reset's, reg_ack can pulse for a moment just after E2; a requester that samples reg_ack on cfg_clk does not see it. Found by reading the RTL; not simulated at gate level |

Release 1.1 adds a spare-cell fabric to both revisions (design
specification, section 8.5) and fixes the register port after its own
reset by a flush of its crossing (sections 6 and 13; interface
specification, sections 7.1, 8.1 and 8.3), made as a metal-only ECO of
each revision's routed layout. The fix was reviewed three times before its
RTL (design review, section 5), and the bench case that shows the old
weakness fails on release 1.0's RTL and passes on the patched RTL
(runs/port_flush.rst). The RTL, bench and model of release 1.0 are
unchanged: the fix is a pair of patches in eco/, which make applies to a
copy, on top of the drop's own patches for the drop.

One `make signoff` from a clean checkout of commit 91b2b0d beside the
locked limits built the four layouts from synthesis and signed off each
whole, one run at a time, in 4 hours 3 minutes (runs/release_1_1.rst,
section 5.2): SIGNOFF PASS mdet-base, 29 passed (run 34); SIGNOFF PASS
mdet-drop, 30 passed (run D12); SIGNOFF PASS mdet-base-eco, 30 passed, and
SIGNOFF PASS mdet-drop-eco, 30 passed, both under the release bars (runs
E5 and E6). The working tree, built again on the same machine, made the same four DEFs, byte for byte, and the
sign-off figures are those of its runs 32, D10, E1 and E2 (sections 2 to
4); each ECO layout changes its pre-ECO layout by metal and via layers
only. The project's own checks passed on all four layouts: the flow
and floorplan checks, the ECO's metal-only count, the equivalence proofs
of the routed netlists against their RTL, scan shift through all eight
chains, the four-state reset simulations, the bench, the full port sweeps
and the crossing stress on the patched RTL, the long counter run and the
hand-off views. An earlier clean call stopped once on a clash of the
release bars with the record, and its last run, E4, ended with the
machine's shutdown (section 5.1).

The crossing stress (`make crossing-sim`) runs the patched register port
alone under random traffic from random power-up states, also with a
synchronizer model whose first stage resolves late; it passes on the
patched port and fails on release 1.0's port and on a power-up order that
the interface specification forbids (runs/port_flush.rst, section 3). It
showed that the interface specification's latency bounds left out a
synchronizer that resolves late; section 7.1 now adds one edge a
synchronizer (design review R31).

Records of the runs are in runs/release_1_1.rst, runs/spare_cells.rst and
runs/port_flush.rst, and the table of runs in runs/runs.rst.

| Open item | Reason |
|---|---|
| DRC of the ECO's changes | The whole runs' sampled DRC windows held none of the windows that the ECOs changed (seven in the base, six in the drop). Runs of the DRC group alone with other seeds, chosen for their windows, checked all of them and passed (runs/release_1_1.rst, section 6); these are not part of a whole run |
| DRC coverage of the pre-ECO layouts | Each sign-off run checks the windows that the deck draws; the windows of the release 1.1 layouts were not counted over several seeds as those of release 1.0 were |
| `make release` alone | Not run on release 1.1's shipping layouts: the ECO layouts' whole runs in `make signoff` (E5 and E6) were the sign-off command with `--release` on the same configuration, DEFs and record as `make release` runs, so `make release` would repeat those two runs; on the grade it would fail while its open item stands |
| Masks of the ECO | The ECO changes eleven masks, M1 to M6 and V1 to V5; a lower top layer for the changed nets alone cannot be set in the router (runs/release_1_1.rst, section 3) |
| The flush's second form | The double write of design review R29 was not reproduced by the bench or by the crossing stress with late-resolving synchronizers, so the patch's wait for an earlier flush's return rests on the review's case; a synchronizer that settles to an undefined level is not modelled (runs/port_flush.rst, sections 3 and 4) |
| Surviving mutants | The three survivors of release 1.0 (design specification, section 10) remain on the patched RTL |
| RTL against the synthesized netlist | The sign-off command's rtl check decides 61 of 49,577 compare points of the base's ECO layout and 785 of 50,657 of the drop's by 20,000 random cycles, not by proof (runs E5 and E6); the project's equivalence proofs of the routed netlists are complete |
| Size against the estimate | The base is about 70% above the requirements' estimate of 50,000 instances (design specification, section 7); the limits' ceiling of 100,000 holds |
| LLR format of the drop | The decoder team's approval of the drop's fixed-point format is not on record (interface specification, section 10) |

## Release 1.0

Release 1.0 is commit 8e7ac2e: the base and the final drop without spare
cells and with the register-port weakness that release 1.1 fixes. Its
records are in runs/release_1_0.rst. It builds from its own commit, in a
folder of its own:

    git worktree add ../mdet-1.0 8e7ac2e
    cd ../mdet-1.0 && make signoff

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Design specification, interface specification, integration notes, review findings, layout and spare pictures |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file |
| `eco/` | Patches of the RTL, model, bench and cases: the final drop's, and the register-port fix of release 1.1; the bench and case patches are the specification's locked copies |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Records and expected LLR beats written by the model, equal to the specification's locked copy |
| `tests/search/` | Search-unit check against the model's lists on random operands |
| `tb/` | Self-checking testbench and the macros' simulation models, equal to the specification's locked copy (`signoff lock`) |
| `constraints/` | SDC of the functional and shift modes; `constraints/mdet1200/` those of the 1.2 GHz grade |
| `flow/` | Flow settings and the floorplan, grid, scan, spare, placement and ECO scripts; `mdet1200.mk` and `mdet1200_scan_swap.tcl`, the grade's |
| `scripts/` | Flow, floorplan, timing, clock and ECO checks and tables, slack by path group and the regmap trace |
| `tools/` | Calls of the synthesis, layout and equivalence tools, and their versions |
| `signoff/` | Sign-off configurations of release 1.1's four variants (mdet) and of the grade's two (mdet1200), the specification's limits of each, open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Building

The flow needs the `signoff` command, the OpenROAD flow scripts with the
ASAP7 platform in `$FLOW_HOME`, Verilator, Yosys and Python 3.11. The
synthesis, layout, equivalence and simulation tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | The test command, run by `.ci/run`: model test and case check of both revisions, the hand-off checks against bad constraints, the bench of both patched revisions and the register port's full sweeps, the sign-off command's source checks with coverage and mutants, the reset simulation, the long counter run, the search unit against the model, the register port's crossing stress, the flow through placement with the spares and its checks, the scan shift simulation and the equivalence proof, and the early sign-off run; beside these, the grade's lock, design and bench checks of both revisions (`make ci-grade`). The grade's flow through placement and its early check are not in CI, which would grow by its synthesis and placement, but in `make signoff`. Times: 22 minutes (1,302 s) for a clean clone of commit fac44c7 with an empty environment, beside the build and own checks of the grade's clean call; 23 minutes (1,353 s) for one of commit a2f2954 |
| `make signoff` | Every shipping layout: release 1.1's four in turn (base, drop, base-eco, drop-eco) and then the grade's two (grade-base, grade-drop). For each layout: the layout to GDS, the own checks on it, the ECO's count of changes for an ECO layout, the bench, the full port sweeps and the crossing stress, the long counter run, the hand-off views, the grade's early check, the whole sign-off run, and the threshold mix and IR drop of all. `SIGNOFF_SET=release-1.1` or `grade` selects either part; the grade's part first builds release 1.1's pre-ECO layouts, against which it is frozen, and checks their DEFs against release 1.1's (`make release-1.1-check`). The ECO layouts' runs apply the release bars, the grade's while its open item stands do not (`GRADE_RELEASE_BARS=1`), and `RECORD=--record` renews runs/signoff.csv, which the sign-off command does only without them. From a clean checkout of commit 91b2b0d with 8 jobs (`SIGNOFF_JOBS=8`) release 1.1's four took 4 hours 3 minutes, the four whole runs one at a time 43 to 56 minutes each (runs/release_1_1.rst, section 5.2). The grade's part alone, `make signoff SIGNOFF_SET=grade GRADE_SIDE_BY_SIDE=1 GRADE_JOBS=4` from a clean checkout of commit fac44c7, took 1 hour 52 minutes, its two whole runs side by side at 4 jobs each 85 and 86 minutes (runs G11 and G12, runs/grade_1200.rst, section 4.4); two whole runs side by side at 7 jobs each ran out of the machine's 47 GB |
| `make release` | The sign-off command with its release bars on the shipping layouts (both ECO layouts and both grade layouts), into `build/signoff/release-NAME`: for use after `make signoff RECORD=--record`, whose runs apply no bars. Not run for release 1.1, whose plain `make signoff` applied them, nor for the grade, whose open item the bars refuse |
| `make crossing-sim VARIANT=base-eco` | The register port's crossing stress on the patched RTL: sixteen random runs, two bad inputs that must fail and the flush mutant's runs (runs/port_flush.rst, section 3) |
| `make ... VARIANT=V` | The targets below for one variant: `base` (default), `drop`, `base-eco`, `drop-eco`, `grade-base` or `grade-drop`, built under `build/mdet/V`; a variant other than base is a patched copy under `build/mdet/V/src` |
| `make path-groups VARIANT=V PATH_STAGE=S` | Slow-corner slack of the port paths and of every register and memory end by group, from the database of stage S (`3_place`, `4_cts` or `5_1_grt`) |
| `make release-1.1-check` | Release 1.1's pre-ECO DEFs as built here against their SHA-256 sums of release 1.1's record (runs/release_1_1_def.sha256) |
| `make place`, `make final` | Synthesis and placement, or the whole layout to DEF, netlist and GDS; for an ECO variant, the ECO on its pre-ECO layout |
| `make spare-eco VARIANT=base-eco` | The metal-only ECO alone, into `build/mdet/base-eco/eco` and the routed database (same for `drop-eco`) |
| `make eco-compare VARIANT=base-eco` | Cells, nets and mask layers that the ECO changed, failing if a cell was added, removed or moved |
| `make spare-map` | Text map and picture of the spare clusters of the routed layout |
| `make port-sweep VARIANT=base-eco` | The register port's full sweeps on the patched RTL |
| `make search-sim` | One search unit's lists against the model's on 4,000 random operand sets |
| `make flow-check` | Flow and floorplan checks of the placed layout, spares included |
| `make equivalence`, `make equivalence-final` | Equivalence proof of the placed or the routed netlist against the RTL |
| `make long-count` | The testbench's long counter run (`test=long_count`) on the RTL, about 4.3 million cycles in under 20 s (runs/long_count.rst) |
| `make bench` | Every run of the testbench in the simulator |
| `make eco-cases` | The drop's cases written again by its model into `eco/cases.patch` |
| `make model-check` | The model's checks and the case check |
| `make handoff` | Hand-off views of the routed block under `build/mdet/V/handoff`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF and a stand-alone SDC of each mode and corner; the tables of the integration notes under `handoff_figures` |
| `make revision-table` | Threshold mix and IR drop of the four layouts from their final DEF and sign-off reports |

`make eco VARIANT=drop DROP_MODE=eco`, release 1.0's way to lay the drop
out as an ECO of the base, predates the spare fabric and sweeps the spare
cells away as logic without loads. Release 1.1 does not use it. Every stage
runs again only when the content of its inputs changes.
