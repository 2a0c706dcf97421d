.. ===========================================================================
   021_release.rst  Release 1.0 of both revisions
   ===========================================================================

======================
021 Release 1.0
======================

1 Run
=====

Release 1.0 rests on one clean checkout, cloned from the main branch with
build/ linked to an empty cache folder: ``make signoff RECORD=--record``,
``make handoff`` and the base's equivalence proofs at commit b7832fb (run 017,
5,901 s), then, after the checkout was updated to bd5f8df, the final
revision's layout, sign-off runs, own checks, flat timing, hand-off and
equivalence proofs (run 020). The later commits change only documents, run
records, the floorplan check's reading of the scheduler's south-start pin group
and the tools' README. runs/signoff.csv holds the figures that the sign-off
runs recorded.

2 What Is Signed Off
====================

======================  =========================================  =========================================
Level                   Base                                       Final
======================  =========================================  =========================================
orf_slice               SIGNOFF PASS                               SIGNOFF OPEN, tool row frozen:run
orf_sched               SIGNOFF PASS                               SIGNOFF PASS
orf                     SIGNOFF OPEN, tool row placement:legal     SIGNOFF OPEN, tool row placement:legal and the slice's row
own checks              pass                                       pass
flat timing             pass, +79.5 / +8.1 ps worst                pass, +59.9 / +9.9 ps worst
hand-off views          every check passes                         every check passes
equivalence             every level proved                         every level proved
======================  =========================================  =========================================

Every open item is a row of signoff/pending whose reason starts with
"tool:", and its text was checked against this run's lines. Every goal of the
locked limits is met at every level of both revisions, and the throughput goal
holds on both (0.750 and 0.746 operations per cycle at three collectors).

3 Open
======

* orf:placement:legal and orf_final:placement:legal: the sign-off command's
  check_placement stops with a vector range error on the top's rows; the
  flow's own check_placement passes and stands in.
* orf_slice_final:frozen:run: the frozen check stops on a final layout that
  equals its start; the project's frozen check passes and stands in.
* The slice's utilization stays at 51.0 % and the scheduler's reaches 56.8 %
  in the final revision, against about 53 % and 58 %.
* The final top's global route overflows in 554 cells before repair (run
  019); its detailed route and sign-off routing check are clean.
* The scheduler's final mutant 20 survives, and a legal sequence could show it.
* The power and IR figures are estimates from the macro's typical-only view.
