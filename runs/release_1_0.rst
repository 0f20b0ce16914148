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
31, D9      20f7a0e     A clean checkout on a replaced machine ran ``make
                        signoff RECORD=--record`` again: both layouts, the
                        project's own checks and the whole sign-off run of
                        each revision
DRC seeds   20f7a0e     ``signoff run ... --only drc --seed N`` again on the
                        final layouts of runs 31 and D9, N = 2 to 7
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
which may repeat windows. Seed 1 is the draw of a whole run; seeds 2 to 7
ran as ``signoff run signoff/mdet.toml -D variant=VARIANT --only drc --seed
N``, each into a folder of its own, on the same layout files. They ran twice:
on the layouts of runs 28 and D6, and on those of runs 31 and D9 on a
replaced machine (section 5). Every one of the 28 runs passed, with no
marker beyond the rules that stock blocks break too.

scripts/drc_windows.py counts the distinct windows over the runs of one
layout. The die is a grid of 25 columns by 16 rows of windows, 9.69 by 9.47
um. A window's clip holds every shape that touches the window, so the
script places each clip in the grid cell whose centre lies inside the most
bounding boxes of its layers; every clip of the 14 runs counted below had a
single best cell, by at least 5 layers. The table gives, for each seed, the
windows that no earlier seed had checked and the distinct windows of seeds
1 to N, counted on the runs of section 5. runs/drc_windows_base.csv and
runs/drc_windows_drop.csv, written by the script, give every window checked
and the seeds that checked it.

====  ===========  ===========  ===========  ===========
Seed  Base, new    Base, total  Drop, new    Drop, total
====  ===========  ===========  ===========  ===========
1     80           80           80           80
2     59           139          62           142
3     43           182          43           185
4     33           215          31           216
5     20           235          19           235
6     18           253          16           251
7     10           263          11           262
====  ===========  ===========  ===========  ===========

The script's first version placed a clip by the median edges of its layers'
bounding boxes. On the runs of the first machine it counted the same new
windows per seed as the table, except base seed 6 (17), so 262 windows on
the base; on the runs of section 5 the first version gave the same 262, and
so the draws of both machines were the same. Over the east macros a clip
holds only a few cells at the macros' edge, and the median took their
place, so two different windows got one place; the grid placement counts
them apart. The release record first gave 160 windows for seeds 1 and 2 on
each revision; the two draws shared 21 windows on the base and 18 on the
drop, so they had covered 139 and 142.

The map below gives the windows of the base, north up, with the number of
seeds that checked each ('.' for none); the drop's follows from
runs/drc_windows_drop.csv::

  15 ....113.221..23623113....
  14 .1..2234212222.123132....
  13 .1..12441233321223333....
  12 ....22241223.111236.3.11.
  11 ....112214.4121444231....
  10 .....113111.13.243.22....
   9 ....2211.113111323122....
   8 ....442.3131.2143.413..1.
   7 ...113334113222453321..1.
   6 .1...1223341232332221....
   5 .1..145.321111.3223351...
   4 ....123.22312223.2343.2..
   3 .2122123321131131122...1.
   2 31.222423.423122.31311...
   1 .11.323121311.23223....2.
   0 1.....2..1321..1..1211.4.

The draw is not uniform. Independent uniform draws of 80 of 400 would cover
about 400 (1 - 0.8^N) windows after N seeds, 144 after two but 316 after
seven. Of the 93 windows that lie more than half over the 20 macros (from
the final DEF), the seven seeds checked 11 on the base and 10 on the drop;
of the other 307, they checked 252 on each. The unchecked windows are 82
over the macros and 55 elsewhere on the base, and 83 and 55 on the drop.
The two layouts' seed-1 draws share 7 windows, so the draw depends on the
layout. How the deck weights its draw was not read. Seeds 8 and 9 were
started on the first machine and cut off when it was shut down; they gave
no result and were not run again.

5 Clean rebuild on a replaced machine, runs 31 and D9
=====================================================

The machine of runs 28 to 30 and D6 to D8 was replaced, and its build
folders were lost. A clean checkout of commit 20f7a0e, whose layout inputs
and sign-off configuration are those of release 1.0, ran ``make signoff
RECORD=--record`` on the new machine with an empty build folder. It ended
with exit 0 after 3 hours 19 minutes, beside two to six seeded DRC runs of
section 4 at a time. The verdict lines were::

  SIGNOFF PASS mdet-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mdet-drop: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(the lock check is not applicable in a checkout that does not stand beside
the locked limits). The longest groups were::

  base  PASS  drc          3 of 3 items passed, 4914 s
  base  PASS  mutants      2 of 2 items passed, 5137 s
  drop  PASS  drc          3 of 3 items passed, 5467 s
  drop  PASS  mutants      2 of 2 items passed, 5727 s

runs/signoff.csv, written again by the run, is the same file as that of
runs 28 and D6. The per-mode and per-corner slacks, IR drop, cell counts,
utilization, power, coverage, mutant scores, cycles and latency of both
reports equal those of section 2. The project's own checks gave the same
results as in section 3: flow and floorplan checks PASS, scan shift 8 of 8,
reset 4 of 4 on the RTL and on each routed netlist, bench PASS (32 cycles a
subcarrier, latency 126 and 130), long counter run exit 0, 2,247 and 2,981
hold buffers, hand-off SDCs standing alone with the largest port slack rise
+0.3 ps (base) and +0.4 ps (drop), and the routed netlists EQUIVALENT to
the RTL. The threshold mix and IR drop tables written by ``make
revision-table`` equal those of the integration notes. Global routing left
2 tracks of overflow on the base and none on the drop, as before.

The checksums of the first machine's files were not written down, so
whether the layouts are byte for byte those of runs 28 and D6 was not
checked. Those of runs 31 and D9 are, for a later comparison::

  411fd4c6edd2425f0900f3ebaab5b982  build/mdet/base/final/mdet.def
  cfe5a1f82d3ad5e3cdf319d94eb7d908  build/mdet/base/final/mdet.v
  8d818bc1586526ea61e4a053de86e032  build/mdet/drop/final/mdet.def
  f6912e83295fa4aab142738fa9502957  build/mdet/drop/final/mdet.v

6 Not run
=========

- 137 of the die's 400 windows on the base and 138 on the drop were
  checked by none of the seven DRC runs (section 4).
- The plain whole sign-off run (without release bars) was not run again at
  ca549e1 or 8e7ac2e; runs 29 and D7 ran every check of it on the same
  files.
- ``make equivalence-final`` did not exist at run 28 or D6; it ran on their
  layouts' files in run 30 and D8.
