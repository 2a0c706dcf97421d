.. ===========================================================================
   releases.rst  Releases of the operand register file
   ===========================================================================

==============================
Operand Register File Releases
==============================

Each release is one commit of the main branch, signed off from a clean
checkout with build/ linked to an empty cache folder, and tagged with its
number. The figures name the run records of runs/ that made them. Setup is
the worst slack at SS and hold the worst at FF, in both modes, from the
sign-off runs.

1 Release 1.0
=============

Commit 356c7b6, tagged v1.0. The base was signed off at commit b7832fb (run
017) and the final revision in the same checkout updated to bd5f8df (run 020),
whose base sources are those of b7832fb. Hand-off views of both revisions
were built and checked in run 018, and run 021 records the release.

==========  ==========================================  ==========================================
Level       Base                                        Final
==========  ==========================================  ==========================================
orf_slice   SIGNOFF PASS, +39.0 / +11.5 ps              SIGNOFF OPEN, tool row frozen:run
orf_sched   SIGNOFF PASS, +73.4 / +9.5 ps               SIGNOFF PASS, +49.0 / +8.7 ps
orf         SIGNOFF OPEN, tool row placement:legal,     SIGNOFF OPEN, tool row placement:legal and
            +93.5 / +9.5 ps                             the slice's row, +55.3 / +9.5 ps
flat top    +79.5 / +29.5 ps SS, +8.1 ps hold FF        +59.9 / +23.9 ps SS, +9.9 ps hold FF
IR drop     0.921 % VDD at the top                      0.910 % VDD at the top
power       362.7 mW (estimate)                         359.2 mW (estimate)
throughput  0.750 at three collectors                   0.746 at three collectors
==========  ==========================================  ==========================================

Open in release 1.0: the final revision's slice level, which the frozen check
could not compare with itself, the final top's global route overflow of 554
cells before repair, the final scheduler's mutant 20, and workloads of the two
revisions that were not the same operations.

2 Release 1.1
=============

Commit fac2e95, tagged v1.1, signed off from a clean checkout of that commit
(run 025). Every level holds spare cells (Operand Register File
Specification, section 9.4). The final revision takes the base's signed-off
slice, and its top places the live table in a region of its own (run 023).
Both benches take the same operations (run 024).

==========  ==========================================  ==========================================
Level       Base                                        Final
==========  ==========================================  ==========================================
orf_slice   SIGNOFF PASS, +38.3 / +5.8 ps               the base's
orf_sched   SIGNOFF PASS, +70.6 / +10.1 ps              SIGNOFF PASS, +78.4 / +10.5 ps
orf         SIGNOFF OPEN, tool row placement:legal,     SIGNOFF OPEN, tool row placement:legal,
            +120.9 / +10.5 ps                           +104.2 / +5.7 ps
flat top    +72.5 / +29.2 ps SS, +10.2 ps hold FF       +67.3 / +34.8 ps SS, +9.8 ps hold FF
global      5 cells before repair                       4 cells before repair
route
IR drop     0.905 % VDD at the top                      0.905 % VDD at the top
power       356.9 mW (estimate)                         357.1 mW (estimate)
throughput  0.745 at three collectors                   0.745 at three collectors
==========  ==========================================  ==========================================

Open in release 1.1: the tops' placement tool rows, and the final
revision's utilization of 51.0 % (slice) and 56.9 % (scheduler) against about
53 % and 58 %.

3 Release 1.2
=============

Commit 969fd3b, tagged v1.2. The final revision carries CTRL bit 1,
release_disable, as a metal change of the routed final top of release 1.1
(specification, section 14.9), and its ID reads 0x0F0A0102. The base and the
final revision's partitions are those of release 1.1. The change was signed
off on the release 1.1 build by a clean checkout of 969fd3b, which rebuilt no
stage of either revision (run 025).

==============  ==============================================================
Level           Final with release_disable
==============  ==============================================================
orf             SIGNOFF OPEN, tool row placement:legal, +104.1 / +5.5 ps,
                frozen base_layers, ports, pins, pin_order and outline with 0
                changes, 33 nets rerouted
flat top        +67.3 / +34.8 ps SS, +9.5 ps hold FF
hand-off views  every check passes
==============  ==============================================================

Open in release 1.2: the placement tool row, the frozen check's figure
cells_added of 2 on a change that adds no instance, and the sign-off of the
change as one ``make signoff-final`` run from a clean checkout, which was
made in two checkouts sharing one build instead.
