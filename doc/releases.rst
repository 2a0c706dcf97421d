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

Commit 969fd3b, tagged v1.2, on the layouts of release 1.1 (commit fac2e95).
The final revision carries CTRL bit 1, release_disable, as a metal change of
the routed final top of release 1.1 (specification, section 14.9), and its ID
reads 0x0F0A0102. The base and the final revision's partitions are those of
release 1.1. The change was signed off on the release 1.1 build by a clean
checkout of commit d6cd307, which differs from 969fd3b in documents and run
records only, and rebuilt no stage of either revision (run 025, whose record
names 969fd3b for that checkout).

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

4 Release 1.3
=============

Commit 1dcf25d, tagged v1.3, signed off from one clean checkout of that
commit with build/ linked to an empty cache folder: ``make signoff``, ``make
signoff-final``, which built and signed off the release_disable change in the
same run, and both hand-offs (run 026). Each register-file macro's write
clock is gated per write and for the wake edges (specification, section 5.6);
ports, behaviour cycle for cycle, outline, pins, macro placement, spare-cell
rules and the release_disable change are those of release 1.2, and the
frame check compares every level with release 1.2's layouts. Both tops were
laid out anew on the changed slice.

==========  ==========================================  ==========================================
Level       Base                                        Final
==========  ==========================================  ==========================================
orf_slice   SIGNOFF OPEN, goal power_mw 66.27 mW        the base's
            (at most 66), +116.9 / +9.1 ps
orf_sched   SIGNOFF PASS, +94.2 / +8.6 ps               SIGNOFF PASS, +89.8 / +11.5 ps
orf         SIGNOFF OPEN, goal power_mw 275.23 mW       SIGNOFF OPEN, goal power_mw 275.38 mW and
            (at most 270) and tool row                  tool row placement:legal, +129.5 / +8.6
            placement:legal, +106.6 / +11.2 ps          ps; with release_disable the same,
                                                        frozen with 0 changes
flat top    +97.2 / +15.0 ps SS, +6.9 ps hold FF        +67.8 / +30.4 ps SS, +7.8 ps hold FF
                                                        (+8.0 ps with the change)
global      1 cell before repair                        6 cells before repair
route
IR drop     0.691 % VDD at the top                      0.691 % VDD at the top
power       275.2 mW (estimate; 356.9 in 1.2)           275.4 mW (estimate; 357.1 in 1.2)
throughput  0.745 at three collectors                   0.745 at three collectors
==========  ==========================================  ==========================================

Open in release 1.3: the power goals of 66 mW at the slice and 270 mW at the
tops (66.27 mW at the slice, 275.2 to 275.4 mW at the tops), which assumed
every bank awake for the whole workload run; the tops' placement tool rows;
the final hand-off's flat_SS check, 5.2 ps on one port against 5.0 ps;
the final top's global route overflow of 6 cells before repair, against
about 5; the slice's mutants on the write gates' wake counter, which the
locked bench does not see and the faults of the specification's section 5.6
show.

5 Release candidate 1.3.1, not released
=======================================

Commit 2a4b07e, run from one clean checkout (run 027), holds the slice's
held write-back fields and cache read entry (specification, section 3) and
the top's port buffers beside their pins (section 9.1). It is not a release:
the release_disable stage stopped on the new final top, whose gate in front
of cfg_sleep_enable synthesis built from the complements of the CTRL strobe
and hold, so the changed final top and the final hand-off were not made.

==========  ==========================================  ==========================================
Level       Base                                        Final
==========  ==========================================  ==========================================
orf_slice   SIGNOFF PASS, 65.93 mW, +61.4 / +12.3 ps    the base's
orf_sched   SIGNOFF PASS, +94.2 / +8.6 ps               SIGNOFF PASS, +89.8 / +11.5 ps
orf         SIGNOFF OPEN, goal power_mw 273.40 mW       SIGNOFF OPEN, goal power_mw 273.64 mW and
            (at most 270) and tool row                  tool row placement:legal, +95.9 / +15.3
            placement:legal, +99.9 / +16.5 ps           ps; with release_disable not made
flat top    +97.2 / +40.0 ps SS, +10.5 ps hold FF       not run (the run stopped at the change)
global      3 cells before repair                       2 cells before repair
route
hand-off    every check passes (flat_SS 4.0 ps)         not made
==========  ==========================================  ==========================================

6 Release 1.3.1
===============

Commit 4f452ad, tagged v1.3.1, signed off from one clean checkout of that
commit with build/ linked to an empty cache folder: ``make signoff``, ``make
signoff-final``, which built and signed off the release_disable change in the
same run, and both hand-offs (run 028). It holds the design of release
candidate 1.3.1 and a release_disable stage that looks for the CTRL strobe in
the whole cone of the sleep enable and takes the strobe's complement as the
hold term (specification, section 14.9). Ports, behaviour cycle for cycle,
outline, pins, macro placement and spare-cell rules are those of release 1.2,
and the frame check compares every level with release 1.2's layouts.

==========  ==========================================  ==========================================
Level       Base                                        Final
==========  ==========================================  ==========================================
orf_slice   SIGNOFF PASS, 65.93 mW, +61.4 / +12.3 ps    the base's
orf_sched   SIGNOFF PASS, +94.2 / +8.6 ps               SIGNOFF PASS, +89.8 / +11.5 ps
orf         SIGNOFF OPEN, goal power_mw 273.40 mW       SIGNOFF OPEN, goal power_mw 273.64 mW and
            (at most 270) and tool row                  tool row placement:legal, +95.9 / +15.3
            placement:legal, +99.9 / +16.5 ps           ps; with release_disable the
                                                        same, frozen with 0 changes
flat top    +97.2 / +40.0 ps SS, +10.5 ps hold FF       +67.8 / +36.2 ps SS, +12.2 ps hold FF
                                                        (the same with the change)
global      3 cells before repair                       2 cells before repair
route
IR drop     0.687 % VDD at the top                      0.687 % VDD at the top
power       273.4 mW (estimate; 356.9 in 1.2)           273.6 mW (estimate; 357.1 in 1.2)
throughput  0.745 at three collectors                   0.745 at three collectors
hand-off    every check passes (flat_SS 4.0 ps)         every check passes (flat_SS 4.1 ps)
==========  ==========================================  ==========================================

Open in release 1.3.1: the power goal of 270 mW at the tops (273.4 to
273.6 mW), whose remaining 3.4 mW lie outside the write clocks that this
release gates; the tops' placement tool rows; the slice's mutants on the
write gates' wake counter, which the locked bench does not see and the
faults of the specification's section 5.6 show.

7 Release candidate 1.4, not released
=====================================

Commit 4226ea5 gates the clocks of register groups at every level of both
revisions (specification, section 5.7): 60 register gates in each slice, 14
in the scheduler and 32 in the top, in front of 24,111 of the block's 30,285
clk flip-flops. Each gate's enable is a flip-flop output or one cell from
flip-flops, and every register gate passes the clock while scan_en is high.
Ports, behaviour cycle for cycle, outline, pins, macro placement and the
testbench are those of release 1.3.1, and the frame check compares every
level with release 1.2's layouts. The slice's power goal falls to 63 mW and
the tops' to 262 mW, and both are met.

It was built in one checkout with build/ linked to an empty cache folder
(run 029): the partitions on commit b1272c8, whose layouts 4226ea5 leaves
unchanged, and the tops, the release_disable change, the own checks and the
hand-offs on 4226ea5. It is not a release: the base hand-off's flat check
fails (18.5 ps against 5.0 ps at the ports), and the tops' sign-off runs fail
their levels item, because they ran before the partitions were signed off
again on 4226ea5.

==========  ==========================================  ==========================================
Level       Base                                        Final
==========  ==========================================  ==========================================
orf_slice   SIGNOFF PASS, 60.38 mW, +27.5 / +10.0 ps    the base's
orf_sched   SIGNOFF PASS, 4.38 mW, +79.0 / +7.6 ps      SIGNOFF PASS, 4.52 mW, +78.5 / +8.6 ps
orf         SIGNOFF FAIL on levels, OPEN on the tool    SIGNOFF FAIL on levels, OPEN on the tool
            row, 248.88 mW, +13.4 / +17.1 ps            row, 249.01 mW, +28.0 / +8.4 ps; with
                                                        release_disable the frozen
                                                        check shows 0 changes; power and IR
                                                        stopped without a result
flat top    +36.3 / +27.0 ps SS, +10.1 ps hold FF       +43.9 / +27.0 ps SS, +8.5 ps hold FF
power       248.9 mW (estimate; 273.4 in 1.3.1)         249.0 mW (estimate; 273.6 in 1.3.1)
throughput  0.745 at three collectors                   0.745 at three collectors
hand-off    flat_SS fails, 18.5 ps at opd_id[12]        every check passes (flat_SS 3.7 ps)
==========  ==========================================  ==========================================

Open in release candidate 1.4: the base hand-off's flat check, the tops'
sign-off runs after the partitions', the tops' placement tool rows, and the
mutants that survive the locked bench (the slice's wake counter and the
tops' output FIFO entry decode), each copied by a fault.

8 Release candidate 1.4, run 030, not released
===============================================

Commit 08b4353 keeps the register gating of section 7 and mends the register
port across a core reset. rp_ack never rises while rp_req is low, a request
raised with rp_ack low gets it at its third reg_clk edge with its own data,
a write held across a core reset takes effect after it, and rp_rdata loads
only read data that has settled (Operand Register File Interface, section
8.3). scan_en is timed in the shift mode at every level (specification,
section 7), and release_disable is part of the final revision's RTL and
layout, so the final top is a new run in the base's frame. Ports, the
workload's figures, outline, pins and macro placement are those of release
1.3.1.

It was built and signed off from one clean checkout (run 030). It is not a
release, because the final hand-off's flat check fails at rp_req's setup
slack (7.1 ps against 5.0 ps).

==========  ==========================================  ==========================================
Level       Base                                        Final
==========  ==========================================  ==========================================
orf_slice   SIGNOFF PASS, 60.36 mW, +45.6 / +11.7 ps    the base's
orf_sched   SIGNOFF PASS, 4.38 mW, +72.8 / +9.2 ps      SIGNOFF PASS, 4.51 mW, +90.0 / +9.1 ps
orf         SIGNOFF OPEN on the tool row, 248.69 mW,    SIGNOFF OPEN on the tool row, 249.06 mW,
            +110.5 / +11.1 ps                           +119.7 / +13.8 ps
flat top    +55.8 ps setup SS, +11.1 ps hold FF         +67.0 ps setup SS, +10.5 ps hold FF
hand-off    every check passes (flat_SS 3.9 ps)         flat_SS fails at rp_req, 7.1 ps
==========  ==========================================  ==========================================

Open in release candidate 1.4: the final hand-off's flat check at rp_req,
the tops' placement tool rows, scan_en's hold at the top's own flip-flops,
which the shift mode does not check, and the mutants that survive the
locked bench, each listed with its reason or fault.

9 Release 1.4
=============

Commit 7bb45df, tagged v1.4, signed off from one clean checkout of that
commit with build/ linked to an empty cache folder (run 031). It is release
candidate 1.4 of run 030 with the hand-off's timing views written with the
inputs of each gate timed one by one (Integration Notes, section 2.2). Every
level's layout, sign-off verdict and figure equals run 030's, and both
revisions' hand-offs pass every check.

==========  ==========================================  ==========================================
Level       Base                                        Final
==========  ==========================================  ==========================================
orf_slice   SIGNOFF PASS, 60.36 mW, +45.6 / +11.7 ps    the base's
orf_sched   SIGNOFF PASS, 4.38 mW, +72.8 / +9.2 ps      SIGNOFF PASS, 4.51 mW, +90.0 / +9.1 ps
orf         SIGNOFF OPEN on the tool row, 248.69 mW,    SIGNOFF OPEN on the tool row, 249.06 mW,
            +110.5 / +11.1 ps                           +119.7 / +13.8 ps
flat top    +55.8 ps setup SS, +11.1 ps hold FF         +67.0 ps setup SS, +10.5 ps hold FF
hand-off    every check passes (flat_SS 3.9 ps)         every check passes (flat_SS 3.6 ps)
==========  ==========================================  ==========================================

Open in release 1.4: the tops' placement tool rows, scan_en's hold at the
top's own flip-flops, which the shift mode does not check, the partitions'
timing views, which keep the joint reading of a gate's inputs, and the
mutants that survive the locked bench, each listed with its reason or fault.
