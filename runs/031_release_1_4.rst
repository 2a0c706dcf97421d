.. ===========================================================================
   031_release_1_4.rst  Hand-off timing views, release run
   ===========================================================================

===========================================
031 Release 1.4: Hand-off Timing Views
===========================================

1 Runs
======

Run 031 signs off release 1.4 from one clean checkout of commit 7bb45df,
with build/ linked to an empty cache folder, by the same steps as run 030:
``make signoff RECORD=--record`` beside ``make signoff-final
RECORD=--record``, the latter from the moment the slice's report was
written, then both hand-offs, the equivalence proofs of every level, ``make
regport-reset``, ``make regport-reset-fails``, ``make case-faults``, ``make
check-frame-fails``, ``make reg-groups``, ``make clock-step`` (both runs),
``make workload-few``, ``make power-split`` and the pictures. Every make
exited 0. The run took 63 minutes.

Commit 7bb45df differs from run 030's commit 08b4353 in flow/handoff.tcl
and in documents only. Every routed DEF file of both revisions equals run
030's byte for byte (the GDS files differ in their time stamps), and so do
the sign-off figures of every level, flat timing, the own checks, the
register port runs, the register group listing, the clock step and the
workload figures. Only the hand-off's timing views changed.

2 Cause of the hand-off miss
============================

In run 030 the final revision's flat_SS check failed at rp_req's setup
slack: 5,544.4 ps in the view against 5,551.5 ps in flat timing. The
following was read in sessions of the timer on run 030's final top, each
loading the view session's database, parasitics and SDC, with the derates
set to 1.0 where figures are called nominal.

* The timer's own report of the worst path from rp_req, in the session that
  writes the view, gives a setup constraint of 340.1 ps (rising rp_req) and
  322.9 ps (falling) at rp_rdata[5]. The written view's arcs read 347.4 and
  326.6 ps at the same slews.
* Five rp_rdata bits (0, 3, 5, 20 and 31), each kept alone by disabling the
  others' data gates, give the written arc 6.6 to 7.2 ps (rising) and 3.6 ps
  (falling) above the timer's report, nominal. The paths to port_armed, rp_ack and
  port_req, which share the port buffer and the five-input AND of
  port_ack_rise, give the same value in both.
* Setting every arc delay of the path, both setup checks of the flip-flop and
  every arc of its capture clock path to the report's own values left the
  offset (6.3 ps rising, 3.4 ps falling). An added 100 ps on one arc of the
  path moved both by 100 ps, so the writer reads the same path.
* The written arc's offset is the same at input slews of 0, 20 and 40 ps.
  The report does not move with rp_req's input delays, with the other ports'
  input and output delays, with the output loads or with scan_en's case
  analysis.
* ``set_joint_inputs 0`` in the session makes the written arcs equal the
  report (319.55 and 303.69 ps), and moves the report itself by 0.4 ps.

Since the register port change, each rp_rdata bit's next-state gate (AO32)
takes the load enable port_ack_rise | !reg_rst_n on A2, buffered, and its
complement on B2, so the edge of rp_req reaches that gate on two inputs,
59 ps apart in the final top. The timer's default reads such inputs as
switching together. The timer, timing the layout with every source present,
reads them at 0.4 ps; the view writer, which times each input alone from
its port, reads 6.9 ps (7.3 ps derated). The base top has the same gate, but
its two inputs arrive 244 ps apart, and its view equals flat timing there
(0.1 ps).

The view session now writes the timing model with ``set_joint_inputs 0``.
The hand-off's flat checks still compare every port figure with flat timing,
which keeps the joint reading. Against run 030's views, only rp_req's setup
arcs (7.7 ps at SS, 4.0 ps at FF) and the hold of the port register inputs
rp_addr and rp_wdata (at most 0.7 ps) moved.

3 Verdicts
==========

================  ===========  ==========  ==========  ==========  ========  ===================
Level             Verdict      Setup, ps   Hold, ps    Power, mW   IR, %     Mutants, control
================  ===========  ==========  ==========  ==========  ========  ===================
orf_slice         PASS         +45.6       +11.7       60.36       0.248     28/30, 17/20
orf_sched         PASS         +72.8       +9.2        4.38        0.412     30/30, 19/20
orf               OPEN         +110.5      +11.1       248.69      0.629     29/30, 15/20
orf_sched_final   PASS         +90.0       +9.1        4.51        0.355     30/30, 19/20
orf_final         OPEN         +119.7      +13.8       249.06      0.629     29/30, 15/20
================  ===========  ==========  ==========  ==========  ========  ===================

Both tops are open only on placement:legal, whose row in signoff/pending
starts with 'tool:'. Tried again in this run, the sign-off's check_placement
stops as before, at index 545 (base) and 551 (final)::

    RESULT 1 vector::_M_range_check: __n (which is 545) >= this->size() (which is 173)

4 Hand-offs
===========

::

    base   pass flat_SS: 4490 port figures, largest difference 3.9 ps (at most 5.0 ps)
           pass flat_FF: largest difference 3.1 ps
           pass interface_SS: setup_wns_ps 111.5, hold_wns_ps 61.1, untimed_ports 39
           pass pins, gds, block, interface_TT, interface_FF, netlist_SS, _TT, _FF,
                sdc_func (setup 55.8 ps), sdc_shift (setup 535.8 ps)
    final  pass flat_SS: 4496 port figures, largest difference 3.6 ps (at most 5.0 ps)
           pass flat_FF: largest difference 2.8 ps
           pass interface_SS: setup_wns_ps 107.2, hold_wns_ps 61.0, untimed_ports 36
           pass pins, gds, block, interface_TT, interface_FF, netlist_SS, _TT, _FF,
                sdc_func (setup 67.0 ps), sdc_shift (setup 485.6 ps)

rp_req in the final hand-off, view against flat timing: setup slack
5,552.07 / 5,551.47 ps at SS and 5,755.00 / 5,754.62 ps at FF, hold slack
75.03 / 75.37 ps and 25.85 / 26.23 ps.

The other figures are run 030's (runs/030_release_candidate_1_4_port_and_scan.rst,
section 3).

5 Failed or unchecked
=====================

* The tops' placement:legal (tool row).
* At the top, scan_en has no hold check. Its hold into the partitions'
  flip-flops is checked in their shift mode, and the top's own flip-flops
  rely on the layout's hold repair against the functional constraints.
* The partitions' timing views keep the joint reading. Written with the
  inputs timed one by one from run 031's databases, 42 of the slice's 2,860
  tables at SS and 34 at FF read lower and none higher, by up to 15.1 ps
  (SS) and 7.6 ps (FF) on the hold arc of cmd_data[149], and the
  scheduler's minimum period reads 3.4 ps (SS) and 2.1 ps (FF) lower. The
  tops' layouts read these views; sign-off and flat timing read the
  partitions' netlists.
* The sessions of section 2 ran on run 030's databases outside the build
  and are not kept as scripts; the hand-off's flat check is the test of the
  change.
* Mutants of the draw survive as in run 030, each listed with its reason or
  fault in the specification, section 16.2.
* CI (``bash .ci/run`` on a clean clone of commit c8d821a, with CI set and
  an empty HOME) passed in 19 minutes.
