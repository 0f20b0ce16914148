.. ==========================================================================
.. children_cases.rst
.. Directed level-2 children records on the bench
.. ==========================================================================

===============================================
Directed level-2 children records on the bench
===============================================

1 Cause
=======

The workload, edge and negative cases reach the exact level-2 children rule
only where random channels happen to. A tie at the M-th place of the
level-2 list, a33 = 0, an estimate far enough beyond an edge to empty a
column, ties among children and a kept child at the boundary with the next
subcarrier needed records of their own. The ``children`` case (68 records,
tests/cases, section 1.4) holds them, and the edge run sends it after the
edge and negative cases, so the bench keeps twelve runs.

2 Runs
======

The model checks (34 passed) and ``python3 model/gen_cases.py --check`` (34
files, 0 problems) pass. The other cases did not change. All twelve runs of
design.json were run on the RTL of this branch in the simulator, in its
four-state mode with seed 1 and the clock at 0.943 ns. Every run ended on
BENCH PASS. The edge run checked 102 LLR beats (18 edge, 16 negative and 68
children records). The workload run printed the lines below.

::

    FIGURE cycles_per_subcarrier 32.000
    FIGURE latency_cycles 126

The long counter run (``+test=long_count``) is not on this branch. Its
testbench was taken from the branch that adds it, with LATENCY_IDLE set to
this branch's 126 cycles in place of 122, and run on this RTL and these
cases. It checked 131,373 LLR beats with 65,538 records dropped and ended
on BENCH PASS in 22 s. With LATENCY_IDLE left at 122 it failed on its 12
latency probes only, each reading 126 cycles.

The bench was not built in Verilator, and the sign-off command's bench,
coverage and mutant groups were not run on the new case.

3 Faults on copies of the RTL
=============================

Four copies of the RTL were made outside the repository, each with one
fault, and run in the edge run with the new bench and with the bench before
the children case. The results are given in the table below.

========================================  ==========================  ================
Fault                                     Failing records, new bench  Bench before
========================================  ==========================  ================
Level-2 sorter keyed by P2 alone          2                           passes
Engine pair stage ties to the higher      10                          2
column
Column refilled past its eighth place     18                          4
Terms not forced to 0 at a33 = 0          9                           1
========================================  ==========================  ================

The first fault shows in children records 2 and 3 alone, as below.

::

    children record 2: LLR mismatch (position got/expected) p17 15/-6 p20 15/-6 p22 -15/-6

4 Generator checks
==================

The generator stops on a directed record that misses its point. With a33 =
4 in place of 3 in the tie record it exited 1 with ``error: the tie record
does not keep n = 23 at P2 = 658``. With a34 = 0 in the boundary record,
which leaves every survivor the same estimate, it exited 1 with ``error:
the boundary record keeps no last child``.

5 Not covered
=============

In 38 of the 68 records the broken rule that the generator applies leaves
the unit's kept symbols as they are, so those records check the rule only
as far as the rule changes nothing that M = 8 keeps. A fault in the order
count at a33 = 0 cannot be seen at the ports, because the list keeps the
whole first column whatever its order.
