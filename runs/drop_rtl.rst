.. ==========================================================================
.. drop_rtl.rst
.. Run D1: RTL, synthesis and bench of the final drop
.. ==========================================================================

==========================================
Run D1: final drop, synthesis and bench
==========================================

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

==========================  =====  =====  ======
Unit                        Base   Drop   Change
==========================  =====  =====  ======
u_llr with its submodules   8,435  9,172  +737
u_sequencer                 1,609  1,928  +319
u_input_buffer              2,218  2,381  +163
Clock gates                 802    880    +78
Whole block                 41,494 42,459 +965
==========================  =====  =====  ======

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
