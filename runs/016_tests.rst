.. ===========================================================================
   016_tests.rst  Directed cases and bank sleep checks against their faults
   ===========================================================================

==========================
016 Tests
==========================

1 Cause
=======

The testbench had gained the bank states in its reference model, the STATUS
and WAKES comparison, the directed part of sleep_burst at idle limits 252 to
255, the macro activity watch and the cases run that replays the 20 base cases
of the protocol models. None of these checks had been seen to fail. A case
whose fault the bench cannot see only shows that the RTL passes the case, and
the mutant runs of the same bench had left survivors to be judged.

2 Faults
========

Each base case got its model variant written into the RTL as a patch in
tests/faults, and four more patches break the bank sleep checks. The rules
are those of the Operand Register File Specification, section 15.2, and each
patch changes one to four lines of rtl/. Two variants have no direct
counterpart. CHECK_ARRIVAL_ORDER is a stricter check, so its patch makes the
RTL keep arrival order across warps, which the case run rejects because no
operation passes the replayed one. A collector freed one cycle after its last
grant passed all twelve runs (ops_per_cycle 0.759 against 0.747), as the
models found, so the patch of FAULT_FREE_EARLY frees the collector in the
cycle of that grant.

``make case-faults`` applies each patch to a copy of rtl/, tb/ and macros/
under build/case_faults/NAME, runs the run named in the patch on the copy and
on the tree as it is, and requires BENCH FAIL on the copy and BENCH PASS with
exit 0 as it is. It was seen to fail on four bad patches: one that no longer
applies, one that breaks the compile, one with no Run line, and a run held to
a limit of 1 s.

.. code-block:: text

   FAIL stale                        +test=cases +case=partial_read_writeback +seed=13
        with the fault:  patch does not apply
   FAIL broken                       +test=cases +case=wake_staging +seed=13
        with the fault:  no verdict line (exit 1, 0 BENCH lines)
   FAIL slow                         +test=workload
        with the fault:  time-out

3 Before
========

On the bench as committed, 22 of the 24 patches failed their run. Two cases
passed on their faults.

.. code-block:: text

   FAIL exit_behind_result           +test=cases +case=exit_behind_result +seed=13
        with the fault:  BENCH PASS
   FAIL message_collector_reuse      +test=cases +case=message_collector_reuse +seed=13
        with the fault:  BENCH PASS
   22 passed, 2 failed

In exit_behind_result the exit of warp 1 and the result to w1.r4 come in one
cycle. The bench held the result until the exit had been taken, so it went
out as a result of the slot's next warp and nothing was left for the exit to
wait for. Sending the result at the exit's edge was not enough on its own,
because the exit reads w1.r4, and the read rule holds that read exactly as
long as the exit rule holds the exit. In message_collector_reuse every read of
the case and of its read-back was granted in its allocation cycle, so no
collector took its last grant in a cycle with an allocation.

read_behind_result failed on its fault as the bench stood, in the replay
behind the dirty cache, with the whole read rule taken out and also with
either half of it (the allocated slots or the allocation cycle):

.. code-block:: text

   ERROR cycle 1170: operand set id 15 warp 1 reads r4 - -: source 0 (r4) lane 0 is
   bded2bb0, expected 00000002 (16 lanes wrong)

4 Fix
=====

Three changes to the testbench, none to the design.

* The warp scheduler model issues a directed exit once every result of its
  warp has been accepted or is offered in the same cycle, and a case result
  listed in its warp's exit cycle no longer waits for the exit. The exit and
  the result are accepted at one edge, as in the model's case, and the block
  must hold the exit behind that result. The exit run's own directed exits
  now also meet their warp's last result at one edge.
* In the replay behind the dirty cache a case's exit goes without sources, so
  only the exit rule holds it.
* Each register that a case wrote is read from the cache twice in a row,
  first on two sources. The first read takes its second grant a cycle after
  its allocation, in the cycle in which the second read is allocated.

After the fix all 24 patches fail their run and pass without the fault.

.. code-block:: text

   ok   exit_behind_result           +test=cases +case=exit_behind_result +seed=13
        with the fault:  BENCH FAIL: ERROR cycle 1161: exit id 19 warp 1 reads - - -, exit
        left before the credit of its warp's last result (result 58, 56 credits returned)
   ok   message_collector_reuse      +test=cases +case=message_collector_reuse +seed=13
        with the fault:  BENCH FAIL: ERROR cycle 803: burst not completed within 300 cycles:
        2 operations waiting
   24 passed, 0 failed
   case faults: 24 passed, 0 failed, 9.73 s 116652 kB

5 Bank Sleep Checks
===================

Each of the new sleep checks failed on a fault of its own, from the same
target.

.. code-block:: text

   sleep_status_awake     STATUS shows bank 3 awake whatever its state (sleep_burst)
     ERROR cycle 383: STATUS awake 001000, but the model has bank 3 asleep from edge 305 to 340
   sleep_wakes_stages     WAKES counts both wake stages (cases)
     ERROR cycle 351: WAKES reads 2, the model counts 1 to 1 bank wakes
   sleep_idle_saturation  a saturated idle count drops back to 251 (sleep_burst)
     ERROR cycle 3874: idle limit 252, wake 0 cycles after reg_clk: slice 0 bank 2 lo macro
     stopped at edge 3791, slice 0 bank 0 lo macro at edge 3790
   sleep_clock_gate       the bank clock gate ignores the awake flag (sleep_burst)
     ERROR cycle 7: slice 0 bank 0 lo macro clocked at edge 7 with bank 0 asleep

The doubled WAKES count passed sleep_burst, whose four WAKES reads fall where
the model allows a wide range (0 of its reads are judged exactly), and failed
only in the cases run.

6 Results
=========

The bench was run through sign-off at each level with ``--only design,bench
-j 4``, and passed everywhere. The build times were taken on a shared machine
under different loads, while the compiled bench grew by 0.4 % only.

=================================  =================  =================
Figure                             Before             After
=================================  =================  =================
Case faults failing their run      22 of 24           24 of 24
Runs as is with BENCH PASS         24 of 24           24 of 24
Bench, orf                         16 of 16 items     16 of 16 items
Bench, orf_sched                   15 of 15 items     15 of 15 items
Bench, orf_slice                   15 of 15 items     15 of 15 items
Largest compiled bench file        5,884,764 bytes    5,906,439 bytes
Bench build, top                   2 min 2 s          3 min 32 s
Cases run length                   23,847 cycles      23,983 cycles
Mutants caught, orf                28 / 30, 17 / 20   28 / 30, 17 / 20
Mutants caught, orf_sched          30 / 30, 19 / 20   30 / 30, 19 / 20
Mutants caught, orf_slice          30 / 30, 20 / 20   30 / 30, 20 / 20
make case-faults, four at a time                      9.7 s
=================================  =================  =================

7 Surviving Mutants
===================

The mutant figures above are those of the whole draw and of the control
draw. The mutant runs left the same survivors before and after the changes,
one in the scheduler, five in the top and none in the slice, and each level
met its limits. None of them can be shown by a legal sequence at the ports or
registers, for the reasons given in the Operand Register File Specification,
section 16. Mutant 109 of the scheduler loses only results accepted after the
operation. Mutant 5 of the top needs five wake requests in one cycle while two
of the six banks still wake. Mutant 32 writes a cache entry and pops a result
buffer at the first edge of a core reset, both of which the reset clears.
Mutants 91 and 95 act only on selects that the scheduler sends as zero, or
that no unit uses, without alloc_valid. Mutant 92 needs 2\ :sup:`28` operand
sets.

8 Commands
==========

Each sign-off command ran for orf, orf_sched and orf_slice, each with a
folder of its own.

.. code-block:: text

   make case-faults
   signoff run signoff/LEVEL.toml --only design,bench --out DIR -j 4
   signoff run signoff/LEVEL.toml --only design,bench,mutants --out DIR -j 4

9 Open
======

The target is not in CI and runs only the simulator of the project's own
checks, not the sign-off command's. sleep_burst judges no WAKES read exactly,
so a wake count fault shows only in the cases run. A collector freed one cycle
after its last grant, against the three cycles that the specification gives,
passes every run, and only the workload's rate shows it. The exit behind a
result of its own register is covered by the case only through its sourceless
form. The Operand Register File Interface, section 9, asks the warp scheduler
to send an exit only after its warp's results have been accepted, and does not
say whether a result at the exit's own edge counts. The models and now the
bench take it as accepted before the exit. The Operand Register File Design
Review still states below its table that the cases are not replayed.
