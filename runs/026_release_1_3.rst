.. ===========================================================================
   026_release_1_3.rst  Release 1.3, write clock gates, from one clean checkout
   ===========================================================================

==============================
026 Release 1.3
==============================

1 Runs
======

Release 1.3 gates each register-file macro's write clock per write
(specification, section 5.6). It was signed off from one clean checkout of
commit 1dcf25d with build/ linked to an empty cache folder: ``make signoff
RECORD=--record`` (5,724 s, exit 0), and from the moment the base slice's
report was written, ``make signoff-final RECORD=--record`` beside it
(8,326 s, exit 0), which also built and signed off the
release_disable change, then ``make handoff`` and ``make handoff
HANDOFF_REVISION=final``. The base hand-off exited 0; the final one exited 2
on one check (section 5). In the same checkout ``make
clock-step`` (both runs), ``make workload-few``, ``make check-frame-fails``,
the equivalence proofs of every level of both revisions, ``make
picture-gates`` and ``make pictures`` ran, each exiting 0. ``make
case-faults`` ran on commit 45c090d and later, whose RTL, bench and macro
model are those of 1dcf25d, with 38 patches.

Two clean checkouts before it stopped short of release:

* Commit 766bc80. The top failed the sign-off electrical check on one item::

      FAIL  electrical   12 of 13 items passed, 656 s
              fail port_buffers: 1 ports meet logic with no buffer or pad between: op_valid

  The tree stage's setup repair had folded op_valid's port buffer into an
  AND2x6, so the pin met logic. The port buffers that placement adds at the
  top are now kept do-not-touch (af4615c).
* Commit 19896e2 (after af4615c). Every sign-off verdict came out as in this
  release, but flat timing of the base top failed hold on one path,
  op_data[33] to u_intake.op_id[6], by 2.7 ps at FF and 2.4 ps at SS. The
  top's hold repair on the global routes, aiming for 20 ps, had stopped at
  its buffer limit::

      [INFO RSZ-0046] Found 606 endpoints with hold violations.
      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      [INFO RSZ-0032] Inserted 2907 hold buffers.
      [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2907 buffers, ...

  and left that path at +5.8 ps in the flow's own timing. The limit is now
  raised to half the top's instances (1dcf25d); the repair then inserts
  3,131 buffers and ends within its margin, and the path reads +6.9 ps in
  flat timing at FF.

2 Changes found on the way
==========================

* The slice's width was derived from its netlist, so the write gates widened
  it from 113.346 to 113.670 um and moved every pin and macro of both tops.
  The frame check against release 1.2 found it, and the width is now set.
* The release_disable stage stopped on the new final top, where op_last[0]'s
  complement runs through a slew buffer before its inverter. The stage now
  follows buffers on the complement and still stops on any other load.
* The top's port buffers are kept through timing repair, and its route
  repair aims for 20 ps of hold with the larger buffer limit (section 1).
* The partitions' functional constraints hold scan_en at 0. The slice's setup
  at the tree stage rose from +3.5 to +64.6 ps, and its timed endpoints in
  the functional mode fell from 34,518 to 28,242, the scan inputs being
  constant there; the shift mode still times them.

3 Power before the change
=========================

Release 1.2's power split was taken from a clean checkout of d6cd307, the
commit of run 025's second checkout, rebuilt with ``make signoff`` and
``make signoff-final`` into an empty cache folder (the cache of run 025 was
no longer on the machine). Its sign-off power equals run 025's at every level
(86.83, 5.13, 356.88, 5.29, 357.14 and 357.15 mW). Its runs were made
without --record, so their record check compared the figures with that
commit's run table, which holds run 024's, and failed, and the tops' levels
check followed; no other check failed. ``make power-split
POWER_SOURCE=<that build>`` gave, for the slice and the block::

    power split of orf_slice
      kind                 cells        mW    share
      macro clock pins        24     47.25    54.4%
      other macro             12     25.96    29.9%
      clock tree             392      2.67     3.1%
      registers             6436      6.55     7.5%
      combinational        84867      4.37     5.0%
      leakage              91695      0.03     0.0%
      total                          86.83
      of the macro clock pins: rclk 23.62 mW, wclk 23.62 mW
      sign-off figure power_mw 86.83
    power split of orf
      partition orf_slice: 86.83 mW from its own run
      partition orf_sched: 5.13 mW from its own run
      kind                 cells        mW    share
      macro clock pins        96    189.00    53.0%
      other macro             48    103.84    29.1%
      clock tree            1850     12.86     3.6%
      registers            30385     30.73     8.6%
      combinational       971701     20.34     5.7%
      leakage            1003936      0.11     0.0%
      total                         356.88
      of the macro clock pins: rclk 94.50 mW, wclk 94.50 mW

The scheduler splits into 1.14 mW of clock tree, 2.98 of registers, 1.01 of
combinational logic and no macro (5.13 mW), the final scheduler into 1.18,
3.06 and 1.04 (5.29 mW), and the final tops as the base top with 12.93 mW of
clock tree, 30.90 of registers and 20.36 of logic (357.14 mW, and 357.15 with
the change).

4 Verdicts
==========

================  ===============================  ==========================================
Level             Verdict                          Open
================  ===============================  ==========================================
orf_slice         SIGNOFF OPEN                     goals: power_mw 66.275 (at most 66)
orf_sched         SIGNOFF PASS                     none
orf               SIGNOFF OPEN                     placement:legal (tool row), goals:
                                                   power_mw 275.22 (at most 270), levels
                                                   (the slice's OPEN)
orf_sched_final   SIGNOFF PASS                     none
orf_final         SIGNOFF OPEN                     placement:legal (tool row), goals:
                                                   power_mw 275.38 (at most 270), levels
orf_final_eco     SIGNOFF OPEN                     placement:legal (tool row), goals:
                                                   power_mw 275.38 (at most 270), levels
================  ===============================  ==========================================

The sign-off command's check_placement stopped on each top with its range
error, at index 548 of 173 rows on each top (549, 552 and 552 in release
1.2)::

    RESULT 1 vector::_M_range_check: __n (which is 548) >= this->size() (which is 173)

5 Figures
=========

Setup is the worst at SS and hold the worst at FF over both modes, from the
sign-off runs. Power and IR drop rest on the macro's typical-only view and
are estimates.

===================  =========  =========  =========  =========  =========  ============
Figure               slice      sched      top        sched      top        top, final
                                                      final      final      with change
===================  =========  =========  =========  =========  =========  ============
setup                +116.9 ps  +94.2 ps   +106.6 ps  +89.8 ps   +129.5 ps  +129.5 ps
hold                 +9.1 ps    +8.6 ps    +11.2 ps   +11.5 ps   +8.6 ps    +8.6 ps
IR drop VDD          0.248 %    0.393 %    0.691 %    0.382 %    0.691 %    0.691 %
power                66.27 mW   5.13 mW    275.23 mW  5.22 mW    275.38 mW  275.38 mW
mutants, all         28/30      30/30      28/30      30/30      28/30      28/30
mutants, control     18/20      19/20      15/20      19/20      15/20      15/20
coverage             100 %      100 %      100 %      100 %      100 %      100 %
===================  =========  =========  =========  =========  =========  ============

Flat timing (func at SS setup and hold, FF hold; insertion and skew of clk
at SS): base top +97.2 / +15.0 / +6.9 ps, insertion 526.3 to 568.6 ps, skew
42.4 ps; final top +67.8 / +30.4 / +7.8 ps, insertion 519.4 to 555.6 ps, skew 36.1 ps; final top with the change +67.8 / +30.3 / +8.0 ps. Shift mode: base +316.9 / +15.3 / +4.6 ps. The slice reads
+116.0 / +31.3 / +10.2 ps flat and the scheduler +77.0 / +26.8 / +8.0 ps.

Scan shift passed through every chain (8, 8 and 9 chains with four
captures), reset from X passed on the RTL and the routed tops, and the SLVT
share is 0.1 % (slice), 0.3 % (scheduler) and 16.2 % (base top, 2.6 % in
release 1.2, from the top's larger hold and setup repair), 15.5 % at the final top and at the changed top. Global
route before repair overflowed in 1 cell at the base top and 6 at the final top (4 in release 1.2), and the
spare groups are 20 (slice), 6 (scheduler) and 36 (base top), with a largest
distance from a standard cell to a group of 18.5, 21.1 and 24.7 um, and 36 groups and 24.6 um at the final top.
Utilization is 51.2 % in the slice and 55.1 % in the scheduler (56.9 % in
the final one), and the die areas 11,446, 2,928 and 70,710 um², as in
release 1.2. IR drop inside the slice fell from 0.337 to 0.248 % and at the
top from 0.905 to 0.691 %. The equivalence proofs of every placed netlist of
both revisions passed, and every hand-off check passed on the base's views
(26 of 26) and on the final's views but one (24 of 25 results): flat_SS found op_data[41]'s
setup slack 323.8 ps in the views and 328.9 ps in flat timing, 5.2 ps apart
against the check's 5.0 ps, the views being the pessimistic side.

The workload figures equal release 1.2's on every level: bench_cycles 4,847
(base) and 4,927 (final), 64,600 macro reads, 27,616 macro writes, 6.00 awake
banks, 0 and 2,720 releases, 0.745 operand sets per cycle.

6 Power after the change
========================

``make power-split`` on this run::

    power split of orf_slice
      kind                 cells        mW    share
      macro clock pins        24     26.73    40.3%
      other macro             12     25.95    39.2%
      clock tree             416      2.61     3.9%
      registers             6466      6.59     9.9%
      combinational        85437      4.38     6.6%
      leakage              92319      0.00     0.0%
      total                          66.27
      of the macro clock pins: rclk 23.62 mW, wclk 3.11 mW
      sign-off figure power_mw 66.27
    power split of orf
      partition orf_slice: 66.27 mW from its own run
      partition orf_sched: 5.13 mW from its own run
      kind                 cells        mW    share
      macro clock pins        96    106.94    38.9%
      other macro             48    103.81    37.7%
      clock tree            2056     12.72     4.6%
      registers            30503     30.90    11.2%
      combinational       969523     20.81     7.6%
      leakage            1002082      0.06     0.0%
      total                         275.23
      of the macro clock pins: rclk 94.50 mW, wclk 12.44 mW

===================  ==========  ==========  ==========  ==========
Power, mW            Slice 1.2   Slice 1.3   Block 1.2   Block 1.3
===================  ==========  ==========  ==========  ==========
macro clock pins     47.25       26.73       189.00      106.94
other macro          25.96       25.95       103.84      103.81
clock tree           2.67        2.61        12.86       12.72
registers            6.55        6.59        30.73       30.90
combinational        4.37        4.38        20.34       20.81
leakage              0.03        0.00        0.11        0.06
total                86.83       66.27       356.88      275.23
===================  ==========  ==========  ==========  ==========

The final revision: the final top splits as the base top with its own 5.08 mW of cells (275.38 mW), and the changed top reads 275.38 mW.

The macro clock pins of a slice fell from 47.25 to 26.73 mW: the write clocks
from 23.62 to 3.11 mW, the read clocks unchanged. Every other kind moved by
less than 0.1 mW in the slice. The top's own cells rose from 4.43 to 5.02 mW,
with the 3,131 hold buffers of its route repair. The goals of 66 and 270 mW
assumed 25.8 mW of write clock a slice, every bank awake in every cycle, but
the power run covers the whole workload run with its warm-up, in which the
read and write clocks of release 1.2 ran in 92 % of the cycles. The saving
is therefore 20.5 mW a slice, not 22.8, and both goals stay open
(signoff/pending). The slice's flip-flops are SDFHx1, the smallest scan
flip-flop, so the rest of the clocked power would need gated register
groups, which this release does not build.

7 Clock gates, current step and few warps
=========================================

The worst setup path into a clock gate enable is at the slice, from a wake
window flip-flop to its write gate, +602.3 ps at SS and +928.7 ps at FF with
the gating check (8_final.gate_enable.rpt of each level). The scheduler and
the tops hold no clock gate of their own, and flat timing of the base top
reads +602.3 ps at SS and +928.7 ps at FF into the partitions' 72 gates.

``make clock-step`` on the sign-off workload found a largest rise of 12
clocked macro clock pins from one cycle to the next on both revisions (4
rclk and 8 wclk at cycle 85, a wake and a write in the warm-up, 36.9 mA over
the cycle), and 8 pins inside the power window, a write-back. With six warps
(``CLOCK_STEP_RUN=workload_few``) the final revision reaches 16 pins (4 rclk
and 12 wclk, 49.2 mA), 59 times, the design's bound::

    largest step: +16 pins at cycle 335 (in window 1), 59 times in the run
      cycle    334:  32 rclk +   8 wclk =  40 pins
      cycle    335:  36 rclk +  20 wclk =  56 pins

``make workload-few`` charges the rclk and wclk edges that the probe counts:
111.4 mW on the base and 94.7 mW on the final revision, against 204.2 and
160.6 mW in run 024, with the operation figures unchanged (0.485 and 0.440
operand sets per cycle, 5.88 and 4.62 banks awake)::

    base   window 1857 cycles, 900 operand sets: 87384 x 2.690 + 7312 x 2.690 + 5128 x 0.0715 + 7176 x 0.4875 = 258.6 nJ, 111.4 mW, 287.3 pJ an operand set
    final  window 2046 cycles, 900 operand sets: 75656 x 2.690 + 13044 x 2.690 + 3096 x 0.0715 + 7160 x 0.4875 = 242.3 nJ, 94.7 mW, 269.2 pJ an operand set

8 Frame
=======

``make check-frame`` compared every level with signoff/frame, written from
release 1.2's routed layouts by scripts/frame_reference.py::

    orf_slice frame: pass, outline, 720 pins and 12 macros as in the reference
    orf_sched frame: pass, outline, 1372 pins and 0 macros as in the reference
    orf frame: pass, outline, 2290 pins and 5 macros as in the reference
    orf_sched_final frame: pass, outline, 1372 pins and 0 macros as in the reference
    orf_final frame: pass, outline, 2290 pins and 5 macros as in the reference
    orf_final_eco frame: pass, outline, 2290 pins and 5 macros as in the reference

``make check-frame-fails`` moved the slice's clk pin by one track and saw the
check fail::

    pin clk moved: M5 (56.304 0.000 56.328 0.192) -> M5 (56.352 0.000 56.376 0.192)
    orf_slice frame: FAIL, 1 difference from the reference

9 Frozen figure of the release_disable change
=============================================

The release_disable stage ran on the new routed final top and used 13 spare
cells of groups 9, 10, 7, 33 and 22, created 13 nets, moved 15 pins and
rerouted 33 nets (9_eco.changes.rpt), with the flip-flop spare_9_flop0 off
the scan chains and release_disable's reset from its own tie cell
spare_9_tielo. The frozen check against the routed final top reported 0
changes in base_layers, ports, pins, pin_order and outline, and the figures
cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 33. Its own dumps of the start and final layouts
(frozen/start.txt and final.txt) hold the same 581,610 instance lines, each
with name, master, place and orientation, and no line differs, so no
instance is added. The two counted are the two spare tie cells that the
change connects, spare_9_tielo (release_disable_reset) and spare_10_tiehi
(id_bit0_high), the only used spares with no pin connected before the change;
the other used spares had their inputs on their group's tie net. Release
1.2's record of cells_added 2 was right, and is now explained. Its record
named commit 969fd3b for the change's checkout, which was at d6cd307; the two
differ in documents and run records only.

10 Mutants and faults
=====================

The slice's draw left mutants 10, 24, 93 and 102 alive, all on the wake
counter of the write gates, and the top's left 104 and 105 on the same
counter, besides 5, 32, 91, 92 and 95 (specification, section 16.2, with
reasons). The locked bench watches read clock edges only. The faults
write_gate_wake_short, write_gate_wake_single and write_gate_wake_held copy
the slice's four into every bank, and the write gate assertions fail on each
while the bench passes::

    ok   write_gate_wake_held         +test=sleep_burst +seed=3
         with the fault:  BENCH PASS; 368256 design assertion errors, first: write gate 0 open for an edge without a write or wake
    ok   write_gate_wake_short        +test=sleep_burst +seed=3
         with the fault:  BENCH PASS; 1336 design assertion errors, first: write gate 0 closed for a wake edge
    ok   write_gate_wake_single       +test=sleep_burst +seed=3
         with the fault:  BENCH PASS; 4284 design assertion errors, first: write gate 0 closed for a wake edge

A fault that reloads the wake counter on a wake to an awake bank, as the
top's 104 and 105 do, changed no gate edge and raised no assertion in eight
bench runs (workload, stalls, wake_replay, core_reset, cases, full_rate,
exit, credit), since no bank takes a wake while awake; it is not kept as a
fault. ``make case-faults``: 38 of 38 patches passed, each run failing on its fault and passing as is (29 s).

11 Open
=======

* The power goals: the slice 66.27 mW against 66, the tops 275.23, 275.38
  and 275.38 mW against 270 (section 6, signoff/pending).
* The tops' placement:legal tool rows (signoff/pending), retried in this run.
* The final hand-off's flat_SS check, 5.2 ps against 5.0 ps on op_data[41]
  (section 5).
* The final top's global route overflow before repair, 6 cells against
  about 5.
* The slice's mutants 10, 24, 93 and 102 survive the locked bench; the
  faults of section 10 show them. The bench's macro watch passes on the
  fault write_gate_wake.
* The figures of signoff/pending were brought to this run's after it.
* CI took 36 minutes, over its 20-minute aim.
