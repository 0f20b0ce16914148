.. ==========================================================================
.. operand_capture.rst
.. Operand capture of the search unit
.. ==========================================================================

=====================================
Operand capture of the search unit
=====================================

1 Cause
=======

The sign-off command's mutant check on the final drop left a control
mutant in unit B: the Y3 real-part register (``u_search_b.y3_re_q``) loads
in every cycle but the start cycle, instead of at start only. Transfer
copies it into the level-2 set at the edge that ends cycle s + 32 of a
start in cycle s. A start spacing that changes the distribution register
before that edge was looked for in the sequencer and the search unit.

No legal spacing exists. The slot counter puts the next start 32 cycles or
more after the last, and the distribution register is loaded only in reset
or one cycle before a start, so it holds the record from cycle s to at least
s + 31. The mutant takes the value of cycle s + 31, which is the original's.
A start 31 cycles after the last would show it, and the sequencer never
issues one. The derivation stands in section 10 of the design
specification.

2 Changes
=========

The rate run of the testbench sends six paced records at each start
spacing from 33 to 45 cycles after its two blocks at 32, and checks every
LLR beat against the model and the spacing of the beats against the
spacing of the records. Before, the bench's starts were 32 cycles apart or
more than 100 (every start of the twelve runs, counted by a probe in a copy
of the RTL).

The search-unit check now drives the unit's operands in the start cycle
only and random values in every other cycle, as the unit's contract allows.
It kills the mutant.

3 Results
=========

Each run in the table below was made with the simulator at seed 1. The
mutant copy is a copy of rtl/ in the build folder whose mdet_search_unit
takes ``y3_re_q`` out of the start block into a block that loads it when
start is low. It changes both units, since they share the module.

=============================================  ==============  ==============
Run                                            RTL             Mutant copy
=============================================  ==============  ==============
``+test=rate`` with the sweep                  PASS, 528       PASS, 528
                                               beats           beats
The eleven other bench runs                    PASS            PASS
Search-unit check before the change            not run         1,000 of 1,000
                                                               passed
Search-unit check, 4,000 vectors, after        4,000 passed    3,446 failed
``make bench``                                 12 of 12 PASS   not run
``make long-count``                            BENCH PASS      not run
``make VARIANT=drop bench``                    12 of 12 PASS   not run
Sign-off command, design and bench groups      PASS, 16 of 16  not run
=============================================  ==============  ==============

The search-unit check before the change was run on the mutant copy with
1,000 vectors only. The failing lines on the mutant copy are below.

::

  vector 0 entry 3: k1 5 k2 54 P2 138083, model k1 5 k2 61 P2 138083
  search_unit: 554 passed, 3446 failed
  FATAL: tests/search/search_unit_tb.sv:151: 3446 of 4000 lists differ from the model

The sweep's spacing check was seen to fail once, on a copy of the bench
that expected 32 cycles in the sweep as well. It reported 65 errors, the
first being

::

  BENCH FAIL at 14540.589 ns: LLR beats 33 cycles apart, expected 32

A probe in a second copy of the RTL compared ``y3_re`` with ``y3_re_q`` in
the cycle before each transfer over all twelve runs and the swept rate run.
They matched at every transfer, 528 of 528 in unit B in the rate run,
with unit B's starts 33 to 45 cycles apart five times at each spacing.

4 Run times
===========

The run times in the table below were taken on this machine with at most
2 threads, while other jobs ran on it.

===============================================  ============================
Step                                             Wall time
===============================================  ============================
``+test=rate`` with the sweep, 1 thread          0.7 to 1.1 s
``make bench``, ``SIM_THREADS=2``                9.3 s
``make long-count``, ``SIM_THREADS=2``           22 s
``make search-sim``, 1 thread                    7 to 9 s
``make VARIANT=drop bench``, ``SIM_THREADS=2``   10.6 s
Sign-off design and bench groups, ``-j 2``       81 s, Verilator build included
===============================================  ============================

5 Not checked
=============

The sign-off command still counts the mutant as a survivor, because its
mutant check runs the bench's listed runs only, and no run at the ports can
see it. Its mutant and coverage groups were not run on the changed bench,
and the bench was not run on a netlist. The drop's bench ran the changed
rate run through eco/tb.patch, which still applies at an offset.
