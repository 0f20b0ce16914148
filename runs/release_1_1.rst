.. ==========================================================================
.. release_1_1.rst
.. Release 1.1: spare cells and the register-port ECO, runs 32 to 34, D10 to D12, E1 to E6
.. ==========================================================================

=========================================================
Release 1.1, runs 32 to 34, D10 to D12 and E1 to E6
=========================================================

1 Runs
======

Release 1.1 builds four layouts, listed in the table below. The pre-ECO
layouts carry the spare fabric and release 1.0's logic, and the ECO
layouts add the register port's flush on spare cells by a metal-only
change of the pre-ECO layouts (design specification, section 13).

==========  ==========  =====================================================
Run         Variant     Layout
==========  ==========  =====================================================
32          base        Base with spares, placed and routed again from the
                        floorplan of release 1.0
D10         drop        Final drop with spares, laid out in the base's
                        outline from run 32's DEF
E1          base-eco    Metal-only ECO of run 32 with the patched RTL
E2          drop-eco    Metal-only ECO of run D10 with the patched RTL
==========  ==========  =====================================================

Section 5 gives the runs of ``make signoff`` from clean checkouts, which
built the same four layouts again: runs 33 and 34 (base), D11 and D12
(drop), E3 and E5 (base-eco), E4 and E6 (drop-eco). Runs E5 and E6 sign
off the shipping layouts of release 1.1.

2 Pre-ECO layouts, runs 32 and D10
==================================

Run 32 built the base again from the floorplan of release 1.0 with the
spare fabric, which the flow adds after global placement (runs/
spare_cells.rst), and run D10 the final drop in the base's outline from
run 32's DEF. Both went through the project's own checks (flow and
floorplan checks, the routed netlist's equivalence proof, scan shift
through all eight chains, four-state reset simulation of the RTL and the
routed netlist, the bench, the long counter run, hold report and hand-off
views), all with exit 0, and then through the whole sign-off run, one at a
time, beside the locked limits. The verdict lines were::

  SIGNOFF PASS mdet-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mdet-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's run took 55 minutes with 6 jobs and the drop's 47 minutes with
8 jobs, the longest groups being::

  base  PASS  mutants      2 of 2 items passed, 3284 s
  base  PASS  drc          3 of 3 items passed, 3139 s
  drop  PASS  mutants      2 of 2 items passed, 2814 s
  drop  PASS  drc          3 of 3 items passed, 2699 s

The largest single process of the base's run held 9.8 GB, and the machine
had at most 17 GB of 47 GB in use while the run went on beside other work,
so two whole runs would fit side by side. They were run one at a time.

3 ECO layouts, runs E1 and E2
=============================

``make spare-eco`` made each ECO layout from its pre-ECO layout and the
patched RTL (design specification, section 13.2). The random simulation
found ten changed pins in each revision: the D pins of req_q and of both
stages of the request synchronizer, and seven new registers (the flush's
three state flops and the four stages of its two synchronizers)::

  eco_patch: 10 changed pins, 14 gates of the changed netlist and 7 new registers beyond the layout

Synthesis mapped the 14 gates onto the fabric's types, and the script gave
each mapped cell and register the nearest free spare. The router rewired
them and routed the changed nets alone, in about a minute::

  [INFO FLW-0934] ECO: 38 nets to route again, 2 left without loads.
  [INFO DRT-0199]   Number of violations = 0.

The changes against the pre-ECO DEF, counted by scripts/eco_compare.py,
and the spares taken are given in the table below. The frozen check of the
sign-off command counted the same (no cell added, removed, resized or
moved, and 40 and 39 nets rerouted).

==============================  ==============================  ==============================
Figure                          Base, E1                        Drop, E2
==============================  ==============================  ==============================
Cells added, removed, moved     0, 0, 0                         0, 0, 0
Nets rerouted                   40                              39
Shapes changed, metal           M1 264, M2 617, M3 380,         M1 356, M2 753, M3 398,
                                M4 168, M5 55, M6 3             M4 121, M5 38, M6 6
Shapes changed, via             V1 132, V2 149, V3 55,          V1 178, V2 166, V3 51,
                                V4 31, V5 2                     V4 16, V5 4
Spare cells taken               26: 7 DFFHQNx1 (5 on cfg_clk),  25: 7 DFFHQNx1 (5 on cfg_clk),
                                7 INVx1, 6 NAND2x1, 2 NOR2x1,   6 INVx1, 5 NAND2x1, 3 NOR2x1,
                                2 AOI21x1, 2 OAI21x1            2 AOI21x1, 2 OAI21x1
==============================  ==============================  ==============================

The ECO changes eleven masks, M1 to M6 and V1 to V5. The router routes the
changed nets on the flow's layers, M2 to M7. A trial that set M4 as the top
layer for the ECO left 28,948 markers, because the router then treats every
existing wire above M4 as a fault, so the ECO was not confined to fewer
masks.

The project's own checks passed on both ECO layouts: the flow and
floorplan checks with the list of spares used, the metal-only comparison,
the equivalence proof of the routed netlist against the patched RTL (after
the spare flops were given their registers' names in the proof's copy,
tools notes, section 3.6), scan shift through all eight chains, the reset
simulations, the bench with the port's trials, the full port sweeps, the
long counter run, the hold report and the hand-off views.

The equivalence proof of an ECO layout first ended without a verdict::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

and passed once the spare flops carried their registers' names in the
proof's netlist. A random simulation of 1,024 vectors had found all
17,881 compared pins of the ECO's routed netlist equal to the patched
netlist's before that.

4 Sign-off of the ECO layouts
=============================

Each ECO variant has its own sign-off configuration with the same limits
(signoff/mdet-base-eco.toml and mdet-drop-eco.toml): the patched copy's
design file, so that equiv compares the routed netlist with the
resynthesized patched RTL, a [frozen] table that keeps base_layers, pins,
pin_order and outline of the pre-ECO DEF, and the crossings of the flush on
the spare flops that the ECO took. A first trial with ``--only crossings``
failed on the request synchronizer, which the flush now clears::

  u_reg_port.cross_req to u_reg_port.u_request_sync.stage1: logic between stage 1 (u_reg_port.u_request_sync.stage1) and u_reg_port.u_request_sync.stage2 takes spare_01_00_dff_clk (a clear or an enable goes under gated_by)

and passed once the variant's configuration named that spare flop under
gated_by.

The first whole run of E1 failed at the bench, which the sign-off command
builds with Verilator, and was stopped: a delay expression that called a
function did not build, and the two port runs made fourteen runs, where
the command allows twelve::

  error run: the bench does not build: %Error: build/mdet/base-eco/src/tb/mdet_tb.sv:2553:28: Internal: Unexpected Call
  fail bench/runs: 14 runs (at most 12)

The port's trials were folded into two existing runs, in a short form, and
the delay computed ahead of its control (design specification, section
13.1). The second whole run of E1 passed every check but record, since
runs/signoff.csv had no row for the new variant::

  error run: runs/signoff.csv has no row for mdet-base-eco: run once with --record, and commit it
  SIGNOFF FAIL mdet-base-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its mutant check left one control mutant alive that release 1.0 did not
have, the flush's clear of the request synchronizer loading 1, for which a
trial was then added (runs/port_flush.rst). E2 ran whole with ``--record``,
with the bench before that trial, and passed::

  SIGNOFF PASS mdet-drop-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 57 minutes with 8 jobs, the longest groups being sdc and clocks at
3,371 s, and its mutant check left the same four survivors as E1's.

E1 then ran whole again with ``--record``, with the bench that holds the
added trial, and passed in 59 minutes with 8 jobs::

  SIGNOFF PASS mdet-base-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its mutant check caught the mutant that the first run had left (control
mutants 19 of 20, against 18 of 20), and left the three survivors of
release 1.0. The figures of both runs of E1 are the same but for the
mutants. The ECO variants' rows of runs/signoff.csv were written by the
runs of E2 and of E1's rerun.

5 Clean make signoff, runs 33 to E6
===================================

5.1 First sequence, runs 33, D11, E3 and E4
-------------------------------------------

A clean checkout of commit 81d2adb, beside the locked limits, with an
empty build folder, ran ``make signoff RECORD=--record SIGNOFF_JOBS=8``.
It laid out the base (run 33) and the final drop (run D11) from synthesis,
ran the project's own checks on each and signed each off whole; it then
made the base's ECO layout (run E3) and ran its own checks, and stopped
at E3's whole run after 123 minutes, because that commit gave the ECO
layouts' runs the release bars and the record together::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit a32b288 gives the release bars only to a run that writes no record.
The same checkout was brought to that commit, and the rest of make
signoff's sequence ran from it: ``make VARIANT=base-eco signoff-variant``
(own checks again, then E3's whole run under the release bars), then
``make VARIANT=drop-eco signoff-variant RECORD=--record``, which made the
drop's ECO layout, ran its own checks and started E4's whole run. The
machine was shut down during E4, which left no report, and its build
folder was lost with the machine. The verdict lines of the three runs
that ended were::

  SIGNOFF PASS mdet-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mdet-drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mdet-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Runs 33 and D11 wrote the pre-ECO layouts' rows of runs/signoff.csv, which
until then held release 1.0's figures (runs 28 and D6); commit 91b2b0d
holds them. E3 compared its figures with E1's row under the release bars
and passed the record check, 17 of 17 items. Runs 33, D11 and E3 took 44,
53 and 45 minutes. Their layouts were the same DEFs, byte for byte, as the
working tree's runs 32, D10 and E1, and the drop's ECO layout of E4 the
same as run E2's.

5.2 One call, runs 34, D12, E5 and E6
-------------------------------------

A second clean checkout, of commit 91b2b0d, beside the locked limits and
with an empty build folder, ran ``make signoff SIGNOFF_JOBS=8`` once, on a
new machine, from 10:26 to 14:29. Without ``RECORD``, the ECO layouts'
runs E5 and E6 apply the release bars, which compare their figures with
the ECO rows of runs/signoff.csv (runs E1 and E2), and the pre-ECO runs 34
and D12 are plain runs, which compare theirs with the rows of runs 33 and
D11. The call laid out the four layouts in turn from synthesis, ran the
project's own checks on each (section 2's, with the ECO's metal-only count,
the full port sweeps and the crossing stress for an ECO layout) and signed
each off whole, one run at a time, and then wrote the table of the four
revisions. It ended with exit 0, and the verdict lines were::

  SIGNOFF PASS mdet-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mdet-drop: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mdet-base-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mdet-drop-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========  ===========  ========  ==========================================
Run         Whole run    Started   Longest groups, s
==========  ===========  ========  ==========================================
34          43 min       10:33     mutants 2,610, drc 2,473, ir 2,333
D12         50 min       11:31     mutants 3,004, drc 2,911, ir 2,536
E5          53 min       12:29     mutants 3,210, drc 3,030, ir 2,935
E6          56 min       13:32     mutants 3,387, rtl 3,321, ir 3,287
==========  ===========  ========  ==========================================

The four whole runs took 202 minutes with 8 jobs, and the layouts, ECOs and
own checks ahead of each 7 to 14 minutes: 4 hours 3 minutes in all. The
record check passed in every run. The working tree built the four
layouts again on the same machine with the same thread count, to the same
DEFs, byte for byte, whose SHA-256 sums are::

  b001038db11218aeabc5d9796f0b21aa85ffaeecfd5395dff91e35a1d5678cbf  base/final/mdet.def
  bdacbf04e67457c22bc90edd37e3aba9c3462a044ceffbe29117a14c41b2fdd7  drop/final/mdet.def
  f3c095424942f24331bf045c407531f3f5e841f9cce8dacaf69b90d963b310a5  base-eco/final/mdet.def
  9506ad5e92d746ac2e3a498e8e48fc1179ce950ed9f66bbda73b4218e0b75af9  drop-eco/final/mdet.def

The sign-off figures agree with those of runs 32, D10, E1 and E2 to the
last digit given: setup, hold, IR drop, cell counts and utilization are
those of sections 2 and 4. The mutant checks of E5 and E6,
whose benches hold the flush's trial, caught its control mutant (control
mutants 95.0% in both), where E2 had left it. Two whole runs side by side
were not tried.

The check lines of E6's log, with the seconds from the run's start at
which each ended, were::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 123 s
  PASS  size         2 of 2 items passed, 145 s
  PASS  grid         7 of 7 items passed, 164 s
  PASS  structure    7 of 7 items passed, 186 s
  PASS  design       14 of 14 items passed, 373 s
  PASS  frozen       4 of 4 items passed, 552 s
  PASS  electrical   13 of 13 items passed, 671 s
  PASS  parasitics   3 of 3 items passed, 678 s
  PASS  slack        36 of 36 items passed, 687 s
  PASS  corners      11 of 11 items passed, 688 s
  PASS  lvs          7 of 7 items passed, 743 s
  PASS  crossings    8 of 8 items passed, 755 s
  PASS  macros       11 of 11 items passed, 2190 s
  PASS  equiv        6 of 6 items passed, 2197 s
  PASS  exceptions   3 of 3 items passed, 2217 s
  PASS  constrained  19 of 19 items passed, 2218 s
  PASS  clocks       16 of 16 items passed, 2219 s
  PASS  sdc          21 of 21 items passed, 2219 s
  PASS  bench        16 of 16 items passed, 2355 s
  PASS  coverage     3 of 3 items passed, 2422 s
  PASS  routing      6 of 6 items passed, 2510 s
  PASS  gatesim      24 of 24 items passed, 2800 s
  PASS  power        4 of 4 items passed, 3001 s
  PASS  drc          3 of 3 items passed, 3236 s
  PASS  ir           2 of 2 items passed, 3287 s
  PASS  rtl          7 of 7 items passed, 3321 s
  PASS  mutants      2 of 2 items passed, 3387 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mdet-drop-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its rtl check noted that 785 of 50,657 compare points rest on 20,000
random cycles, not on proof (61 of 49,577 in E5, 60 of 49,556 in run 34
and 771 of 50,636 in D12).

6 DRC of the ECO's changes
==========================

The sign-off command's DRC group checks a sample of 80 of the die's 400
windows (release 1.0 record, section 3). scripts/eco_compare.py lists the
extent of every shape that an ECO changed, and ``scripts/drc_windows.py
--changes`` places them in the grid. The base's ECO changed 1,118 shapes
in 7 windows and the drop's 1,257 shapes in 6, all in the south-west
corner beside the register port, between x = 4.0 and 21.6 um and y = 5.8
and 22.6 um. The whole runs' own draws checked none of them: neither E3
nor E5 in the base, nor D12 nor E6 in the drop.

The DRC group was therefore run alone on the ECO layouts with other seeds,
``signoff run signoff/mdet.toml -D variant=V --only drc --seed N -j 3``,
on the files of the working tree's layouts, which are the same DEFs as
those of runs E5 and E6. The seeds were chosen by their windows: a run of
the group was started with a seed and stopped once it had drawn its
windows (about four minutes), for seeds 2, 3, 5, 6, 8 to 27, 29 and 30 on
the base's ECO layout and 2, 5, 12, 22, 24 and 26 on the drop's, and the
seeds whose windows together hold every changed window ran to the end. The earlier machine
had run seeds 4 and 7 on the base's ECO layout in the same way, both
passing, which covered windows (1, 1), (0, 2) and (1, 2). Every run below
passed, with no marker beyond the rules that stock blocks break (windows
by column and row from the south-west corner; the group's seconds with 3
jobs, two or three runs side by side with the whole runs).

  ========  ====  ==============================  =========  =======
  Layout    Seed  Changed windows checked         Group, s   Verdict
  ========  ====  ==============================  =========  =======
  base-eco  2     (0, 0)                          2,838      PASS
  base-eco  12    (2, 0), (1, 1), (0, 2)          2,660      PASS
  base-eco  22    (1, 0)                          2,130      PASS
  base-eco  24    (0, 1), (1, 1)                  2,225      PASS
  base-eco  5     (0, 2), (1, 2)                  2,431      PASS
  drop-eco  2     (0, 0)                          2,464      PASS
  drop-eco  24    (0, 1), (1, 1)                  2,434      PASS
  drop-eco  22    (1, 0)                          2,433      PASS
  drop-eco  5     (0, 2), (1, 2)                  2,432      PASS
  ========  ====  ==============================  =========  =======

``scripts/drc_windows.py`` over the whole run's folder and the seeds'
folders gave, for the base (E5 and seeds 2, 12, 22, 24 and 5)::

  distinct windows: 255 of 400
  changed shapes: 1118, in 7 windows, 7 of them checked
    window column 0 row 0: 167 changed shapes, checked by seed2
    window column 1 row 0: 191 changed shapes, checked by seed22
    window column 2 row 0: 39 changed shapes, checked by seed12
    window column 0 row 1: 272 changed shapes, checked by seed24
    window column 1 row 1: 297 changed shapes, checked by seed12 seed24
    window column 0 row 2: 77 changed shapes, checked by seed12 seed5
    window column 1 row 2: 110 changed shapes, checked by seed5

and for the drop (E6 and seeds 2, 24, 22 and 5)::

  distinct windows: 239 of 400
  changed shapes: 1257, in 6 windows, 6 of them checked
    window column 0 row 0: 166 changed shapes, checked by dseed2
    window column 1 row 0: 216 changed shapes, checked by dseed22
    window column 0 row 1: 334 changed shapes, checked by dseed24
    window column 1 row 1: 327 changed shapes, checked by dseed24
    window column 0 row 2: 81 changed shapes, checked by dseed5
    window column 1 row 2: 165 changed shapes, checked by dseed5

So the ECOs' changed shapes were all checked by the deck, and 255 and 239
of the 400 windows of the two ECO layouts were checked over their runs.

The runs of the group alone are not part of a whole run, and the windows
of the die that no run drew are checked only by the router, which left no
violation.

7 Not run
=========

``make release`` was not run on its own: the ECO layouts' runs E5 and E6
of the plain ``make signoff`` applied the same release bars. Two whole
runs side by side were not tried. The DRC windows that the deck drew in
the pre-ECO runs were not counted over several seeds as those of release
1.0 were.
