.. ==========================================================================
.. release_1_0.rst
.. Release 1.0 sign-off run of both revisions
.. ==========================================================================

====================
Release 1.0 sign-off
====================

1 Run
=====

Release 1.0 is commit fe81edc. A clean checkout of that commit ran ``make
signoff RECORD=--record`` once, which built the base (run 28), ran the
project's own checks on it and its whole sign-off, then laid out the final
drop on the base's routed layout and did the same for it (run D6), and
wrote the threshold mix and IR drop of both (``make revision-table``).
runs/signoff.csv holds the figures that the sign-off command recorded in
that run. Later commits on main change documents and tests only, and CI
passed on them.

The checkout had no locked limits beside it, so the sign-off command's
lock check was not applicable there; ``signoff lock`` in the project's own
checkout compared the limits file with the locked copy and passed.

2 Base, run 28
==============

The base's verdict line and the groups that took longest were::

  PASS  constrained  19 of 19 items passed, 3289 s
  PASS  drc          3 of 3 items passed, 4375 s
  PASS  mutants      2 of 2 items passed, 4473 s
  SIGNOFF PASS mdet-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run 28's final DEF is the same file as run 27's (same checksum), and its
figures equal run 27's (outline_exact.rst): setup +28.6 / +210.9 / +268.0
ps at SS / TT / FF in func and +495.2 / +626.1 / +698.0 ps in shift, hold
+28.8 / +16.8 / +8.9 ps in both modes, IR drop 1.71% on VDD and 1.90% on
VSS, 75,336 synthesized cells, 86,086 routed cells with taps, SLVT 11.4% of
cells, placeable utilization 50.8%, coverage 100% and 99.6%, mutants 28 of
30 and 19 of 20 caught, latency 126 and 32 cycles a subcarrier.

The DRC deck checks 80 of the die's 400 windows, drawn by a seed. It ran
once more on the base's layout with ``--seed 2`` (``signoff run ... --only
drc --seed 2``). The 80 windows of each run were all different by content,
so 160 of the 400 windows were checked, with no marker beyond the rules
that stock blocks break too.

3 Final drop, run D6
====================

The drop's verdict line and the groups that took longest were::

  PASS  constrained  19 of 19 items passed, 2832 s
  PASS  drc          3 of 3 items passed, 4283 s
  PASS  mutants      2 of 2 items passed, 4481 s
  SIGNOFF PASS mdet-drop: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The drop's figures are setup +20.7 / +218.0 / +275.7 ps at SS / TT / FF in func and
+434.6 / +585.4 / +670.5 ps in shift, hold +25.0 / +15.4 / +8.2 ps in both modes, IR drop
1.71% VDD, 1.90% VSS, 76,741 synthesized cells, 89,100 routed cells with
taps, placeable utilization 52.3%, coverage 100.0% and
99.6%, mutants 28 of 30 and 19 of 20, latency
130 and 32 cycles a subcarrier. The frozen check held the
pins, their order and the outline to the base's DEF, and the floorplan
check held all 20 macros to their places and orientations in the base.
The drop's final DEF is the same file as that of run D5 (same checksum).
The DRC deck ran once more on the drop's layout with ``--seed 2``, and
160 of the 400 windows were checked in the two runs, with no marker
beyond the rules that stock blocks break too.

4 Not run
=========

``signoff run --release`` was not run on either revision. A whole run of
this block takes about 75 minutes on the shared machine, one whole run at
a time, and the two runs above used the time left in the session. The
remaining 240 windows of the DRC deck were not checked.
