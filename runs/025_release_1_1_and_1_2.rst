.. ===========================================================================
   025_release_1_1_and_1_2.rst  Releases 1.1 and 1.2 from one clean checkout
   ===========================================================================

==============================
025 Releases 1.1 and 1.2
==============================

1 Runs
======

Release 1.1 rests on one clean checkout of commit fac2e95, cloned from the
main branch with build/ linked to an empty cache folder: ``make signoff
RECORD=--record`` (5,774 s), and from the moment the base slice's report was
written, ``make signoff-final RECORD=--record`` beside it (4,796 s), then
``make handoff``, ``make handoff HANDOFF_REVISION=final`` and the equivalence
proofs of both revisions. Every target exited 0.

Release 1.2 is commit 969fd3b, whose base and final sources, scripts and
settings are those of fac2e95. A second clean checkout of it, linked to the
same cache folder, ran ``make signoff-eco RECORD=--record`` (2,826 s) once
the final top was routed and its scheduler signed off, then ``make
case-faults`` and ``make handoff HANDOFF_REVISION=final``. Its make rebuilt no
stage of either revision: every content stamp matched, and only the change's
sources, synthesis, metal change and GDS were made. The final revision's
hand-off views of release 1.1 were kept as build/handoff/final_11 before the
changed top's views replaced them. ``make signoff-final`` from a clean
checkout of 969fd3b or later runs all of this in one go, and was not run so.

2 Verdicts
==========

================  ===============================  ============================
Level             Verdict                          Open
================  ===============================  ============================
orf_slice         SIGNOFF PASS                     none
orf_sched         SIGNOFF PASS                     none
orf               SIGNOFF OPEN                     tool row placement:legal
orf_sched_final   SIGNOFF PASS                     none
orf_final         SIGNOFF OPEN                     tool row placement:legal
orf_final_eco     SIGNOFF OPEN                     tool row placement:legal
================  ===============================  ============================

The sign-off command's check_placement stopped on each top with its range
error, at index 549 (base), 552 (final) and 552 (changed final) of 173 rows::

    RESULT 1 vector::_M_range_check: __n (which is 549) >= this->size() (which is 173)

3 Figures
=========

The table gives the sign-off figures. Setup is the worst at SS and hold the
worst at FF over both modes. Power and IR drop rest on the macro's
typical-only view and are estimates.

===================  =========  =========  =========  =========  =========  ============
Figure               slice      sched      top        sched      top        top, final
                                                      final      final      with change
===================  =========  =========  =========  =========  =========  ============
setup               +38.3 ps   +70.6 ps   +120.9 ps  +78.4 ps   +104.2 ps  +104.1 ps
hold                +5.8 ps    +10.1 ps   +10.5 ps   +10.5 ps   +5.7 ps    +5.5 ps
IR drop VDD          0.337 %   0.427 %    0.905 %    0.392 %    0.905 %    0.905 %
power                86.8 mW   5.13 mW    356.9 mW   5.29 mW    357.1 mW   357.1 mW
mutants, all         30/30     30/30      28/30      30/30      28/30      28/30
mutants, control     20/20     19/20      17/20      19/20      17/20      17/20
coverage             100 %     100 %      100 %      100 %      100 %      100 %
===================  =========  =========  =========  =========  =========  ============

The slice's hold of +5.8 ps is on the input res_data[74] under its port
budget at FF. Flat timing of the tops (func, SS setup and hold, FF hold):
base +72.5 / +29.2 / +10.2 ps, insertion 422.8 to 476.7 ps and skew 53.9 ps
at SS; final +67.3 / +34.8 / +9.8 ps; final with the change +67.3 / +34.8 /
+9.5 ps, insertion 477.3 to 517.6 ps and skew 40.4 ps. Scan shift passed
through every chain (8, 8 and 9 chains with four captures), reset from X
passed on the RTL and the routed tops, the SLVT share is 3.2, 0.3 and 2.6 %
(base) and 3.0 % at the final tops, and every hand-off check passed on the
three sets of views (26 each). The equivalence proofs of every level of both
revisions passed, and ``make case-faults`` passed with 32 of 32 patches.

The workload ran the same 2,693 operations on every level: 0.745 operand
sets per cycle, 6.00 awake banks and 27,616 macro writes on both revisions,
2,720 releases on the final one.

Global route before repair overflowed in 5 cells at the base top and 4 at the
final top (796 before run 023), and the spare groups are 20 (slice), 6
(scheduler), 37 (base top) and 35 (final top), with a largest distance from
a standard cell to a group of 18.1, 21.1, 24.9 and 24.7 um.

4 The change
============

The metal change connected 13 spare cells of groups 9, 10, 7, 31 and 22 of
the final top, created 13 nets, moved 14 pins and rerouted 33 nets with no
rule violation. The flow's timing of the changed top equals the final top's
(setup +102.0 ps SS, hold +6.3 ps FF), and every path through the new nets
has at least 331.1 ps of setup at SS and 56.1 ps of hold at FF. The frozen
check against the routed final top reported 0 changes in base_layers, ports,
pins, pin_order and outline, with the figures cells_added 2, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 33. The figure cells_added
is not explained by the script's report, which finds no added instance, and
stays open. The equivalence check proved the changed netlist equal to the
changed RTL's synthesis (1,604 outputs, 1,805 registers).

5 Open
======

* The three tops' placement:legal rows are tool rows (signoff/pending).
* The final revision's utilization is 51.0 % (slice, unchanged RTL) and
  56.9 % (scheduler), against about 53 % and 58 %.
* The frozen check's figure cells_added reads 2 on the changed top.
* CI took 31 minutes on the loaded machine, over the 20-minute aim.
