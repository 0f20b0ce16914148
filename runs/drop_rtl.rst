.. ==========================================================================
.. drop_rtl.rst
.. Runs D1 and D4: RTL, synthesis and bench of the final drop
.. ==========================================================================

==================================================
Runs D1 and D4: final drop, synthesis and bench
==================================================

Run D1 built the drop on the window base of commit 83055d0. Run D4 built it
again on the base with the exact level-2 children (commit f60c044), and
its figures replace those of D1 in the documents. Sections 1 to 5 are the
record of D1, and section 6 that of D4.

1 Change
========

The final drop scales each stream's LLRs by the noise scale of the record
(Fermoy-MDET interface specification, section 10). It was built from the
patches of commit dd50cf4 (``make source VARIANT=drop``), synthesized by the
base's script with 4 threads, and its bench was run in the simulator in
four states with seed 1. The base was synthesized and run in the same way from
the same commit. No layout was made in this run.

2 Synthesis
===========

The synthesis log of each revision gives the lines below.

Base (build/mdet/base/synth/synth.log)::

  Note: [FLOW-040] 41494 cells, 9721 of them registers, area 13008.4; the
  clock of 943 ps is met with 1 ps to spare, by an estimate of the layout

Drop (build/mdet/drop/synth/synth.log)::

  Note: [FLOW-040] 42459 cells, 10081 of them registers, area 13232.5; the
  clock of 943 ps is met with 2 ps to spare, by an estimate of the layout
  Note: [FLOW-046] the latest path runs from u_llr/column_go[0]$_SDFF_PP0_/QN
  to u_llr/g_column[3].held[20]$_DFF_P_/D

The cells of the units that the drop touches are compared below, summed
over each module's instances in the logs.

==========================  ======  ======  ======
Unit                        Base    Drop    Change
==========================  ======  ======  ======
u_llr with its submodules   8,435   9,172   +737
u_sequencer                 1,609   1,928   +319
u_input_buffer              2,218   2,381   +163
Clock gates                 802     880     +78
Whole block                 41,494  42,459  +965
==========================  ======  ======  ======

The budget was about 4,000 cells. Six scale lanes shared over the four
ordered columns replace the base's 24 shift units, and the 240 flip-flops
of the noise scales' delay line are most of the rest. By the synthesis
estimate with ideal clocks and wires by fan-out, before any repair, the
worst slack is -157.5 ps in the drop, on the lane path from the column
select to a column register, against -101.3 ps in the base, in the
combiner. Only a layout can judge that path.

3 Bench
=======

Every run of the drop's bench passed (``make bench VARIANT=drop``,
build/mdet/drop/bench/summary.txt). The beats that each run checked against
the drop's cases are given below.

==============  =====  ===================================================
Run             Beats  Figures
==============  =====  ===================================================
workload        400    32.000 cycles a subcarrier, latency 126 cycles
stall           400
rate            450
order_pair      408
edge            34
badorder        8
saturate_shift  112    Includes the 32 records of ``scale`` and
                       ``scale_labels``
reset_access    8
reset_regs      7
reset_traffic   119
framing         54
regmap          62
==============  =====  ===================================================

The base's bench passed all 12 runs in the same way, with a latency of 122
cycles. The drop's model checks passed (28 passed, 1 listed miss,
``test_window_far_beyond_edge``), and its cases were regenerated and found
equal to the patched ones (``make model-check VARIANT=drop``).

4 Checks seen to fail
=====================

The drop's bench was run on the base's RTL, whose LLRs follow the shift.
The workload run failed with 401 errors and the saturate_shift run with
115, among them::

  BENCH FAIL at 164.554 ns: latency of workload record 0 at an idle buffer
  is 122 cycles, the interface specification gives 126

The drop's RTL was then run with its rounding constant one less, which
rounds ties down. Only records 8 to 11 of ``scale`` and of
``scale_labels``, the tie records, failed, for example::

  BENCH FAIL at 4475.007 ns: scale record 8: LLR mismatch (position
  got/expected) p17 3/4

5 Not run
=========

The sign-off command's bench in Verilator, its coverage and mutants, the
gate-level runs and the equivalence proof were not run on the drop in this
run. Timing, placement and routing of the drop are not judged here.

6 Run D4: the drop on the exact-children base
=============================================

6.1 Rebase
----------

The edits of D1 were applied to the old base and carried onto the new one
by a three-way merge. Two files conflicted. In rtl/mdet_pkg.sv the new base
had moved T_LIST to 82 and T_LLR to 122, so the drop's T_LLR and T_OUT
became 126 and 129. In model/gen_cases.py the base's ``children`` case and
the drop's ``scale`` and ``scale_labels`` cases were kept side by side, and
the scale cases took a seed of their own (0x4D0C), because the children case
now holds 0x4D0B. The bench's idle latency became 130. The comment in
u_llr on the delay line now gives six edges between the last column and the
next load of stage 3 (edges 125 and 131). The patches were then written
again as diffs against the new base, and ``make eco-cases`` wrote the
drop's cases, 626 records with the 68 of ``children``.

6.2 Synthesis
-------------

Both revisions were synthesized by the same script with 6 threads on the
merge of this run (``make synth`` and ``make synth VARIANT=drop``). The base's
stamp matched the build of its own layout, so its netlist was not made
again. The synthesis logs give::

  Base: Note: [FLOW-040] 75356 cells, 15923 of them registers, area 17750.0;
  the clock of 943 ps is missed by 18 ps, at clk, by an estimate of the
  layout

  Drop: Note: [FLOW-040] 76761 cells, 16283 of them registers, area 17994.4;
  the clock of 943 ps is met with 3 ps to spare, by an estimate of the layout

The cells of the units that the drop touches are compared below, summed
over each module's instances in the logs.

==========================  ======  ======  ======
Unit                        Base    Drop    Change
==========================  ======  ======  ======
u_llr with its submodules   9,748   10,710  +962
u_sequencer                 1,614   1,930   +316
u_input_buffer              2,279   2,430   +151
Clock gate cells            91      95      +4
Whole block                 75,356  76,761  +1,405
==========================  ======  ======  ======

The other units differ by a few cells each, as synthesis shapes them
again. The drop's latest path by the synthesis estimate runs inside a
level-2 engine of u_search_b, and the base's from a u_llr minimum to a
difference register.

6.3 Bench and model
-------------------

The drop's bench passed all 12 runs (``make bench VARIANT=drop``), and the
workload run gave::

  +test=workload: PASS FIGURE cycles_per_subcarrier 32.000 FIGURE latency_cycles 130

The edge run loads the 68 records of ``children`` from the drop's cases and
checked 102 beats. The other runs checked the same beat counts as in D1,
except reset_traffic with 117. The base's bench passed all 12 runs with a
latency of 126. The drop's model checks passed 37 of 37 with no listed miss,
and its cases were regenerated and found equal to the patched ones (``make
model-check VARIANT=drop``). The children records keep their directed
settings under the drop's model, and 30 of the 68 still see their broken
rule in the LLRs, as in the base.

The drop's long counter run passed (``make long-count VARIANT=drop``, one
simulator thread, 34 s), with 131,373 beats checked up to clk edge
4,275,090. Its search-unit run passed 4,000 of 4,000 operand sets (``make
search-sim VARIANT=drop``). The drop leaves the search units as they are,
so that run repeats the base's.

6.4 Not run
-----------

The sign-off command's bench in Verilator, its coverage and mutants and the
gate-level runs were not run on the drop in D4.

6.5 Checks seen to fail
-----------------------

The drop's bench was run on the base's RTL, with a design file that names
the base's RTL and the drop's bench and keeps the workload and
saturate_shift runs. Both runs failed, with 401 and 116 errors, among
them::

  BENCH FAIL at 168.326 ns: latency of workload record 0 at an idle buffer is
  126 cycles, the interface specification gives 130
