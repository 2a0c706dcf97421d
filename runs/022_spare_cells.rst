.. ===========================================================================
   022_spare_cells.rst  Spare cell groups in every level
   ===========================================================================

======================
022 Spare Cells
======================

1 Change
========

Every level now holds spare groups of fourteen cells in its base layers
(specification, section 9.4). flow/spares.tcl places them after legalization,
on sites that it finds free by query, and place.tcl checks the placement after
it. The base and final revisions were laid out again from their netlists with
the script, and the slice and the scheduler were signed off on the result.

The counts below are those of the base revision, and of the final revision
where they differ.

=============  =====  ======  =====  =========  ================
Level          Pitch  Groups  Cells  For holes  Largest distance
=============  =====  ======  =====  =========  ================
orf_slice      20 um  20      280    0          18.1 um
orf_sched      20 um  6       84     0          21.1 um
orf            36 um  40      560    29         23.4 um
orf, final     36 um  37      518    26         24.9 um
=============  =====  ======  =====  =========  ================

A first try at a 30 um pitch everywhere gave the slice 14 groups (0.66 % of
its cells) and the top 45 groups (6.7 % of its own cells), because grid points
over empty rows of the top's band got groups too. Grid points now need a
standard cell within 25 um, and the pitches were set so that the slice and
the scheduler hold about 1 % of their cells. The top's count follows from the
25 um reach over its 470 um wide band. Each level's report is
build/LEVEL/5_place.spares.rpt.

2 Faults Found
==============

The first whole sign-off run of the scheduler with spares failed nine checks.
The netlist held a tie instance and a net both named spare_0_tie, which the
sign-off netlist reader refused::

    ERROR: Cannot add cell `\spare_0_tie' because a signal with the same name
    was already created

The spare flip-flops' clock pins were also left open, because the script tied
only the pins of signal type SIGNAL and a clock pin is of type CLOCK. The net
is now named spare_N_low, and clock pins are tied as well. The flow's
constraint check stopped placement on the spare flip-flops' unclocked clock
pins, and the floorplan check failed on them (scan flops on scan_en and on a
chain: 6,390 of 6,422 in the slice).

3 Checks
========

The floorplan check, the scan chain check and the flow's constraint check now
leave out the spare prefix. Each was seen to fail on one spare flip-flop
renamed out of the prefix (extra_3_flop0), on the slice's placed database.

==============================  ======================================  ==============================
Check                           With spares                             One flip-flop renamed
==============================  ======================================  ==============================
floorplan check (placement)     all checks passed                       scan flops on scan_en: 6,390
                                                                        of 6,391, flops on a chain
                                                                        6,390 of 6,391
scan chain check                passes, 8 chains of 799                 scan flops on no chain: 1,
                                                                        such as extra_3_flop0
constraint check (check_setup)  40 unclocked pins, all spares, passes   extra_3_flop0/CLK, fails
==============================  ======================================  ==============================

The equivalence proof of the slice's placed netlist with spares passed
(EQUIVALENT, 1,872 instances that no output sees dropped from the candidate),
and the early sign-off run on the placed slice passed.

4 Result
========

The layouts route with no rule violation. The table gives the flow's routed
figures and the whole sign-off runs of the partitions.

=========  ================  ===========  ===============  ====================
Level      Global route      Setup SS     Hold FF          Sign-off
           overflow          (flow)       (flow)
=========  ================  ===========  ===============  ====================
orf_slice  0                 +32.4 ps     +11.3 ps         every check passes
                                                           but record
orf_sched  0                 +68.5 ps     +9.2 ps          every check passes
                                                           but record
orf        1                 +88.9 ps     +6.4 ps          see run 025
=========  ================  ===========  ===============  ====================

The record check failed because the bench's workload figures changed with the
common operation stream (run 024), and these runs were made without
``--record``. Sign-off reads setup +38.3 ps and hold +5.8 ps in the slice
(hold on the input res_data[74] under its port budget, at FF) and +70.6 and
+10.1 ps in the scheduler.
