.. ==========================================================================
.. release_1_0.rst
.. Release 1.0: sign-off runs of both revisions
.. ==========================================================================

====================
Release 1.0 sign-off
====================

1 Release and runs
==================

Release 1.0 is commit 8e7ac2e. Its record is made of the runs below. No
input of either layout, and no file of the sign-off configuration, changed
between commit fe81edc and commit 8e7ac2e: those commits add the bench's
wider start spacing sweep in the rate run, random operands between starts in
the search-unit check, ``make release``, ``make equivalence-final`` with its
netlist writer, and documents and records.

==========  ==========  ======================================================
Runs        Commit      What ran
==========  ==========  ======================================================
28, D6      fe81edc     A clean checkout ran ``make signoff RECORD=--record``:
                        both layouts, the project's own checks and the whole
                        sign-off run of each revision; runs/signoff.csv holds
                        its figures
29, D7      ca549e1     ``make release`` in the checkout of runs 28 and D6,
                        brought to ca549e1 beside the locked limits: the whole
                        sign-off run of each revision under the release bars.
                        make found every layout stage current (same content),
                        so both runs read the files of runs 28 and D6
30, D8      ca549e1,    A clean checkout of ca549e1 made both layouts again
            8e7ac2e     and ran the project's own checks on each; brought to
                        8e7ac2e, it ran ``make equivalence-final`` on both
DRC seeds   ca549e1     ``signoff run ... --only drc --seed N`` on the final
                        layouts of runs 28 and D6, N = 2 to 7
==========  ==========  ======================================================

2 Release bars, runs 29 and D7
==============================

``make release`` runs ``signoff run signoff/mdet.toml -D variant=VARIANT
--release`` for the base and then the final drop, each into a report folder
of its own. The checkout stood beside the locked limits, so the lock check
ran too (it was not applicable in the clean checkout of run 28). The verdict
lines were::

  SIGNOFF PASS mdet-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mdet-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

The groups that took longest were::

  base  PASS  drc          3 of 3 items passed, 4061 s
  base  PASS  mutants      2 of 2 items passed, 4266 s
  drop  PASS  drc          3 of 3 items passed, 3985 s
  drop  PASS  mutants      2 of 2 items passed, 4176 s

Every figure of both reports equals that of run 28 or D6 except the RTL
simulation time (94 figures compared in report.json). The figures are:

=====================================  ==========================  ==========================
Figure                                 Base, run 29                Final drop, run D7
=====================================  ==========================  ==========================
Setup func SS / TT / FF                +28.6 / +210.9 / +268.0 ps  +20.7 / +218.0 / +275.7 ps
Setup shift SS / TT / FF               +495.2 / +626.1 / +698.0    +434.6 / +585.4 / +670.5
Hold SS / TT / FF, both modes          +28.8 / +16.8 / +8.9 ps     +25.0 / +15.4 / +8.2 ps
IR drop VDD / VSS                      1.71% / 1.90%               1.71% / 1.90%
Synthesized cells (sign-off count)     75,336                      76,741
Placed cells without taps              82,987                      86,001
Power, workload at TT                  130.4 mW                    130.7 mW
Coverage, lines / branches             100.0% / 99.6%              100.0% / 99.6%
Mutants caught, all / control          28 of 30 / 19 of 20         28 of 30 / 19 of 20
Cycles per subcarrier / latency        32 / 126                    32 / 130
=====================================  ==========================  ==========================

Each run's mutant sample left three survivors::

  survivor 11 (all): rtl/mdet_reg_port.sv:103: the value after 'if (!req_q) begin' stuck at 0, in the logic of u_reg_port.cross_req
  survivor 27 (all): rtl/mdet_event_counter.sv:39: u_regs.u_subcarriers_out.clear inverted as the condition of 'end else if (clear) begin', in the logic of u_regs.u_subcarriers_out.low_full
  survivor 107 (control): rtl/mdet_search_unit.sv:65: u_sequencer.start inverted as the condition of 'if (start) begin', in the logic of u_search_b.y3_re_q

(the drop's lines name its copies under build/mdet/drop/src, as survivors
10, 26 and 107). The design specification, section 10, gives why none of
them shows at the ports; the long counter run fails on the second and the
search-unit check on the third.

The rtl check compares the RTL with the synthesized netlist and noted::

  base  note: not a full proof: 61 of 49556 compare points rest on 20000 random cycles (u_combiner.g_lane[0].u_lane.distance[10], ...)
  drop  note: not a full proof: 744 of 50636 compare points rest on 20000 random cycles (u_combiner.g_lane[0].u_lane.distance[10], ...)

The base's undecided points are 38 bits of the combiner's row_a and 23 of
the lanes' distance registers; the drop's are spread over the LLR columns'
held registers (120), the level-2 term units (208), the combiner (160), the
level-2 engines and the rest. The project's own proofs of section 3 cover
these registers.

3 Clean checkout and the project's checks, runs 30 and D8
=========================================================

A clean checkout of ca549e1 ran ``make final`` for both revisions and the
project's checks of ``make signoff`` on each, without the whole sign-off
run. The final DEF and netlist of both revisions are the same files as
those of runs 28 and D6 (same checksums), and the GDS files are equal by
KLayout's layout comparison (they differ only in the stream's dates).

- Flow check of the final database: PASS on both.
- Scan shift through the eight chains of each routed netlist: 8 passed, 0
  failed, on both (base chains 2,264 or 2,265 flops and 63; the drop's as
  in the integration notes).
- Four-state reset on the RTL and on each routed netlist: 4 passed, 0
  failed, on all four.
- Bench, all twelve runs: PASS on both; workload 32 cycles a subcarrier,
  latency 126 (base) and 130 (drop).
- Long counter run: exit 0, both.
- Hold report: 2,247 hold buffers (base), 2,981 (drop).
- Hand-off: each hand-off SDC stands alone, and of 56 port slacks the
  largest rise under the hand-off SDC over the project's was +0.3 ps (base)
  and +0.4 ps (drop), against the check's bound of +5.0 ps.
- ``make equivalence`` on each placed netlist and, after the checkout was
  brought to 8e7ac2e, ``make equivalence-final`` on each routed netlist
  (82,987 cells of the base, 86,001 of the drop, without taps, fill and
  decap): each ended ``Verdict: EQUIVALENT (exit 0)``, the routed ones in
  46 s and 50 s. The same job with the base's routed netlist against the
  drop's RTL ended ``Verdict: NOT-EQUIVALENT (exit 1)`` after 10 minutes,
  with 794 registers without a partner.

The same own checks had run on both revisions in the checkout of runs 29 and
D7 at ca549e1 (scan shift, reset on RTL and routed netlist, bench, long
counter run), with the same results.

4 DRC windows
=============

The sign-off command's DRC group checks a sample of 80 of the die's 400
windows, drawn by a seed, and runs again with ``--seed`` on other draws,
which may repeat windows. scripts/drc_windows.py places each window clip of
a run by the median edges of its layers' bounding boxes and counts the
distinct windows over the runs of one layout. Seed 1 is the draw of the
whole runs 28 and D6; seeds 2 to 7 ran as ``signoff run signoff/mdet.toml
-D variant=VARIANT --only drc --seed N``, each into a folder of its own, on
the same layout files. Every run passed. The table gives, for each seed, the
windows that no earlier seed had checked, and the distinct windows of
seeds 1 to N, as the script counted them.

====  ===========  ===========  ===========  ===========
Seed  Base, new    Base, total  Drop, new    Drop, total
====  ===========  ===========  ===========  ===========
1     80           80           80           80
2     59           139          62           142
3     43           182          43           185
4     33           215          31           216
5     20           235          19           235
6     17           252          16           251
7     10           262          11           262
====  ===========  ===========  ===========  ===========

No run had a marker beyond the rules that stock blocks break too. The
release record first gave 160 windows for seeds 1 and 2 on each revision;
counted by place, the two draws shared 21 windows on the base and 18 on the
drop, so they had covered 139 and 142.

Later seeds add fewer new windows than independent uniform draws of 80 of
400 would: such draws would cover about 400 (1 - 0.8^N) windows after N
seeds, 144 after two (139 and 142 found) but 316 after seven (262 found),
with about 21 new at seed 7 (10 and 11 found). The draw therefore favours
some windows over others. Which windows it leaves out, and why, was not
determined.

The list of the places of the windows was not written to this record: the
machine that held the seeded runs' folders was replaced before the script
wrote it, and the counts above are those that the script printed on that
machine. Seeds 8 and 9 were started on both revisions and were cut off by
the same stop; they gave no result.

5 Not run
=========

- 138 of the die's 400 windows on each layout were checked by none of the
  seven DRC runs.
- The plain whole sign-off run (without release bars) was not run again at
  ca549e1 or 8e7ac2e; runs 29 and D7 ran every check of it on the same
  files.
- ``make equivalence-final`` did not exist at run 28 or D6; it ran on their
  layouts' files in run 30 and D8.
