.. ==========================================================================
.. exact_children.rst
.. Synthesis trial of the exact level-2 children
.. ==========================================================================

=============================================
Synthesis trial of the exact level-2 children
=============================================

1 Cause
=======

Far beyond the constellation's edge the level-2 window did not hold the 16
nearest children (design review R10), and the model's check
``test_window_far_beyond_edge`` was a listed miss. The children are now the
16 symbols nearest the estimate by exact distance, in the order of (E, k),
and level 2 enumerates them in four engines a search unit (design
specification, sections 3.3 and 4.3). This record gives the cost of that
datapath. It is a trial of the RTL and its synthesis only, and no layout was
made.

2 Results
=========

The model checks pass, and ``test_window_far_beyond_edge`` leaves the
pending list. The cases were regenerated. The records are unchanged, and
the LLRs of 12 records change (7 edge, 2 workload, 2 negative, 1 shift0).
All twelve bench runs pass on them, at 32 cycles a subcarrier and a latency
of 126 cycles. The sign-off command's design, bench, coverage and mutant
groups pass with 100% of lines, 99.6% of branches, and 90% of all and 95%
of control mutants caught. The four survivors lie in modules that this
change leaves as they were. The four-state reset simulation of the RTL
(``make reset-sim``) passes. A new check compares one search unit's lists
with the model's on 4,000 random operand sets (``make search-sim``), with
small, zero, extreme and negative a33 among them. Every list matches, and
an engine whose tree took the higher column on a tie failed 814 of them.

The table below compares the block synthesis (``make synth``, 4 threads)
of the design with the window and with the exact children. The search-unit
figures are for one unit. Slack is the synthesis estimate of the layout at
943 ps.

==================================  ================  ==================
Figure                              Window            Exact children
==================================  ================  ==================
Synthesized cells                   41,494            75,356
Registers                           9,721             15,923
Standard-cell area, um^2            6,266             11,008
Level 2 of one unit, cells          about 3,700       about 19,750
Level-2 sorter of one unit, cells   about 1,840       2,384
Latency, cycles                     122               126
Clock estimate at 943 ps            met, 1 ps spare   missed by 18 ps
==================================  ================  ==================

Level 2 of one unit holds four engines of 2,537 to 2,586 cells with their
survivor contexts, a term unit of 1,906 cells, four lanes of 888 to 900
cells and 4,029 cells of cancellation, delays, pre-sort and control. An
engine has 557 registers, 55 of them its survivor's context. Its head and
next values, steps and pointers take about half of its cells, and the
refill adder, the tree of seven compares and the column updates the rest.

The latest path of the estimate runs from a per-bit minimum of the LLR unit
to its difference register, logic that this change leaves as it was. Within
the search unit the worst internal path, from an engine head to its child
register, has 19 ps to spare, and the lists' outputs to the combiner have
0.1 ps. With the higher synthesis effort the block gives 73,102 cells and
still misses by 15 ps on the same kind of path.

3 Steps
=======

The first working version took 81,415 cells and missed the clock by 24 ps.
Each engine then held all sixteen terms beside its heads (3,190 cells).
Refilling a column from its new head plus the step to the next place of
the quadrature order, with the order value halved to 20 bits, brought the
block to 76,503 cells. A stage for the lanes' squares and the child's
quadrature level decoded in its engine moved the latency from 125 to 126
cycles, which the plan for this rule allows. Clock gates for the registers
that change only at a load brought the block to 75,356.

4 Not done
==========

No layout was made in this trial. The frozen outline was sized for 41,474
cells at 51%, and ``make place`` on this netlist stopped in global
placement, because the combiner's region had no free row area left. The
outline was then derived again from a first layout of this netlist, and
the layout signed off, as runs 25 to 27 (outline_exact.rst). M = 6 was
checked with cases generated for it in a scratch copy (workload, edge and
saturate_shift runs pass, latency 126). M = 7 was not run.
