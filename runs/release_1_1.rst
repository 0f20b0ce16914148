.. ==========================================================================
.. release_1_1.rst
.. Release 1.1: spare cells and the register-port ECO, runs 32, D10, E1, E2
.. ==========================================================================

==================================================
Release 1.1, runs 32, D10, E1 and E2
==================================================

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

5 Not run
=========

One ``make signoff`` from a clean checkout, which builds and signs off the
four layouts in turn, was not run: the layouts were built stage by stage in
one working tree, with each stage redone when its inputs changed, and
signed off one whole run at a time. ``make release`` was not run. Two whole
runs side by side were not tried. The DRC windows that the deck drew in
each run were not counted.

