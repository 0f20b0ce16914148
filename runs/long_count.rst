.. ==========================================================================
.. long_count.rst
.. Long counter run of the testbench
.. ==========================================================================

=====================================
Long counter run of the testbench
=====================================

1 Cause
=======

The sign-off command's mutant check left the upper half of SUBCARRIERS_OUT
not counting as a survivor. That half first changes at 65,536 beats, about
2.1 million clk cycles, while the twelve runs of the bench must stay under
40 s together, as gate-level runs and mutants repeat them. The bench list
is also at its limit of twelve runs. The testbench therefore got a run of
its own, ``test=long_count``, which ``make long-count`` makes on the RTL
within ``make ci`` and ``make signoff``. What it sends and checks is given
in section 10 of the design specification. Its LLR beats are checked
against the workload case as in every other run.

2 Results
=========

The run passed on the RTL with its seed of 1. The lines below are from
build/mdet/base/long_count/run.log.

::

  bench: drops past saturation: RECORDS_IN 0x00000000, SUBCARRIERS_OUT 0x00000000, RECORDS_DROPPED 0x0000ffff
  bench: SUBCARRIERS_OUT first carry: RECORDS_IN 0x0001012c, SUBCARRIERS_OUT 0x00010000, RECORDS_DROPPED 0x00000001
  bench: RECORDS_IN after the clear: RECORDS_IN 0x00000001, SUBCARRIERS_OUT 0x0001fed4, RECORDS_DROPPED 0x00000001
  bench: SUBCARRIERS_OUT after its second carry: RECORDS_IN 0x0000012e, SUBCARRIERS_OUT 0x00020001, RECORDS_DROPPED 0x00000001
  bench: long run ends at clk edge 4274979
  bench: 131373 LLR beats checked, 131373 records kept, 65538 dropped, 121 register accesses
  BENCH PASS

3 Faulty inputs
===============

Each run in the table below was made once by ``make long-count`` and
failed. Runs 1 to 4 had ``RTL_DIR`` set to a copy of the RTL in the build
folder, changed in one place by sed or perl. The copies are not kept.

====  ======================================================  ======================
Run   Input                                                   First failing check
====  ======================================================  ======================
1     u_subcarriers_out on a copy of mdet_event_counter       SUBCARRIERS_OUT first
      whose upper half adds nothing                           carry
2     u_records_in on the same copy                           RECORDS_IN first carry
3     mdet_event_counter without the clear of low_full        RECORDS_IN after the
                                                              clear
4     mdet_regs with RECORDS_DROPPED counting past 0xFFFF     drops past saturation
5     The RTL, with ``SIM_TIMEOUT=3``                         time-out
====  ======================================================  ======================

The first failing line of each run is given below. Run 1 ended with 24
errors, and run 5 exited 1.

::

  1  BENCH FAIL at 2051545.000 ns: SUBCARRIERS_OUT first carry: SUBCARRIERS_OUT reads 0x00000000, expected 0x00010000
  2  BENCH FAIL at 2041580.000 ns: RECORDS_IN first carry: RECORDS_IN reads 0x00000000, expected 0x00010000
  3  BENCH FAIL at 4021295.000 ns: RECORDS_IN after the clear: RECORDS_IN reads 0x00010001, expected 0x00000001
  4  BENCH FAIL at 62530.000 ns: drops past saturation: RECORDS_DROPPED reads 0x00000001, expected 0x0000ffff
  5  time-out after 3 s

Run 1 is the surviving mutant of the design specification's list,
written out by hand. The sign-off command's own mutant was not run against
this run, because its mutant check runs the bench's listed runs only.

4 Run times
===========

The run times in the table below were taken on this machine with at most
2 threads, while other jobs ran on it. The bench was also built by
Verilator with ``--binary --timing``, as the sign-off command builds it,
twice while the run was written. The second build ran at a load average
of about 11. A later change of names and comments only was read by
Verilator's lint pass without error, and not built again.

===============================================  ============================
Step                                             Wall time
===============================================  ============================
``make long-count``, RTL, ``SIM_THREADS=2``      14 to 19 s, compile included
Each faulty copy above                           16 to 17 s
Verilator build of the bench, 2 jobs             4 min 43 s, then 14 min 2 s
Verilator, ``+test=long_count``                  36.7 s
Verilator, the twelve listed runs                all passed
===============================================  ============================

5 Not checked
=============

Bits 18 to 31 of RECORDS_IN and SUBCARRIERS_OUT never rise in the run, and
their wrap at 2^32 is not reached. The run was made on the RTL only, not on
a netlist. The sign-off command's bench group was not run on the changed
bench, and only the Verilator runs above stand for it. The sign-off
command still counts the mutant as a survivor, since the long run is not
one of its bench runs.
