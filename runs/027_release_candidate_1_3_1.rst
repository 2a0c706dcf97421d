.. ===========================================================================
   027_release_candidate_1_3_1.rst  Held slice fields and top port buffers,
   from one clean checkout; the release_disable stage stopped
   ===========================================================================

==========================================
027 Release candidate 1.3.1
==========================================

1 Runs
======

Commit 2a4b07e holds two changes over release 1.3 (run 026):

* The slice's write-back fields (bank, row, lanes, cache entry) and its
  cache read entry load only with their own valid and in reset
  (specification, section 3), so that the write-back data bus to the six
  banks and the cache read register no longer follow idle commands.
* The top's port buffers stand beside their pins: after global placement
  each buffer that a pin alone drives or loads moves to the nearest row
  position, and legalization places it (specification, section 9.1).

It was run from one clean checkout with build/ linked to an empty cache
folder: ``make signoff RECORD=--record`` (5,746 s, exit 0), from the moment
the base slice's report was written ``make signoff-final RECORD=--record``
beside it (5,037 s, exit 2), then both hand-offs, the equivalence proofs of
every level of both revisions, ``make clock-step`` (both runs), ``make
workload-few``, ``make check-frame-fails``, ``make case-faults``, ``make
power-split``, ``make picture-gates`` and ``make pictures``.

``make signoff-final`` signed off the final scheduler and the final top, and
then stopped in the release_disable stage on the new routed final top::

    Error: eco_release_disable.tcl, 285 eco: no net computes ctrl_write
    make[2]: *** [flow/eco.mk:71: build/final_eco/orf/9_eco.odb] Error 1

The stage looks for the CTRL write strobe and hold among the inputs of the
gate in front of cfg_sleep_enable's D pin, by their logic values on random
vectors. The top's synthesis takes the partitions' timing views, and with
the changed slice it built that gate as an OA22 of inverted terms, (hold_n or
Q) and (strobe_n or wdata1_n) in effect, where release 1.3's top had an
AOI22 of the strobe and the hold themselves. No input computes the strobe,
so the stage stopped as it must, and the changed final top, its sign-off and
the final hand-off (``make handoff HANDOFF_REVISION=final``, exit 2, no
9_eco database) were not made. This is open: the stage must find the strobe
and hold in either polarity, or the top's synthesis must keep the gate's
form. Release 1.3 (run 026) stays the current release.

Every other make exited 0, except ``make power-split``, which exited 2 on
the missing orf_final_eco run after printing every other level.

2 Verdicts
==========

================  ===============================  ==========================================
Level             Verdict                          Open
================  ===============================  ==========================================
orf_slice         SIGNOFF PASS                     none (run 026: power goal, 66.275 mW)
orf_sched         SIGNOFF PASS                     none
orf               SIGNOFF OPEN                     placement:legal (tool row), goals:
                                                   power_mw 273.4 (at most 270)
orf_sched_final   SIGNOFF PASS                     none
orf_final         SIGNOFF OPEN                     placement:legal (tool row), goals:
                                                   power_mw 273.64 (at most 270)
orf_final_eco     not run                          the release_disable stage stopped
================  ===============================  ==========================================

The sign-off command (1.6d) was tried again on the tool row: its
check_placement stopped with the same range error at index 552 of 173 rows
on the base top and 546 on the final top. Run 026's base top, read again by
``signoff run --only placement`` in this session, stopped at index 549,
where run 026 had recorded 548, so the index changes from run to run on the
same layout.

3 Figures
=========

Sign-off figures (setup at SS, hold at FF, worst of both modes, ps):

================  ============  ============  ============
Level             Setup         Hold          Power, mW
================  ============  ============  ============
orf_slice         +61.4         +12.3         65.93
orf_sched         +94.2         +8.6          5.13
orf               +99.9         +16.5         273.40
orf_sched_final   +89.8         +11.5         5.22
orf_final         +95.9         +15.3         273.64
================  ============  ============  ============

The slice's setup fell from +116.9 ps (run 026) to +61.4 ps: the write-back
valid from the command pins now selects the hold of 17 field registers.
Flat timing of the base top (``make flat-timing`` in ``make signoff``),
func: setup +97.2 ps and hold +40.0 ps at SS, hold +10.5 ps at FF; clk
insertion 476.1 to 516.9 ps at SS and skew 40.8 ps SS, 22.1 ps FF; every
session of every level passed.

Workload figures, equal to release 1.2's on both revisions: 4,847 and 4,927
cycles, 64,600 macro reads and 27,616 macro writes, 0 and 2,720 releases, 6
awake banks, 0.745 operations per cycle.

Global route overflow before repair (the router's last pass before repair):
slice 1, scheduler 2, base top 3, final scheduler 4, final top 2 gcell edges
(run 026: base top 1, final top 6). The tops have 15,370 and 18,638 cells
(run 026: 17,688 and 19,975), since the input paths from pins beside their
buffers need fewer hold buffers.

Base hand-off (``make handoff``): every check passes, flat_SS largest
difference 4.0 ps and flat_FF 2.5 ps (at most 5.0 ps).

``make check-frame-fails``: the frame check fails as it must on orf_slice's
pin clk moved by 48 DEF units. ``make case-faults``: 38 of 38 patches
passed, each run failing on its fault and passing as is. ``make clock-step``
on the sign-off workload: largest step +12 pins (cycle 85), as in run 026.
``make workload-few``: 111.4 mW and 94.7 mW, as in run 026. The slice's
mutant survivors are 10, 24, 93 and 102, as in run 026.

``make power-split`` on this run::

    power split of orf_slice
      kind                 cells        mW    share
      macro clock pins        24     26.73    40.6%
      other macro             12     25.95    39.4%
      clock tree             417      2.62     4.0%
      registers             6466      6.59    10.0%
      combinational        84995      4.03     6.1%
      leakage              91878      0.00     0.0%
      total                          65.93
      of the macro clock pins: rclk 23.62 mW, wclk 3.11 mW
    power split of orf
      kind                 cells        mW    share
      macro clock pins        96    106.94    39.1%
      other macro             48    103.81    38.0%
      clock tree            2103     12.67     4.6%
      registers            30509     30.88    11.3%
      combinational       972143     19.05     7.0%
      leakage            1004755      0.06     0.0%
      total                         273.40
      of the macro clock pins: rclk 94.50 mW, wclk 12.44 mW

The held fields took 0.35 mW of combinational power off each slice; the
port buffers took about 0.4 mW of hold buffers off the top's own cells. The
block stays 3.4 mW over its goal of 270 mW, which was set from write clocks
of 25.8 mW a slice where the power run's window gives 23.6 mW (run 026).

4 Records
=========

runs/signoff.csv holds this run's figures for orf_slice, orf_sched, orf,
orf_sched_final and orf_final, and run 026's for orf_final_eco, which this
run did not sign off. The pictures in doc/pictures are from this run.
