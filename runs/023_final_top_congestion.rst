.. ===========================================================================
   023_final_top_congestion.rst  Live table region and the final top's route
   ===========================================================================

=================================
023 Final Top Global Route
=================================

1 Cause
=======

With the spare cells and the current partition views, the final top's global
route overflowed in 796 cells before repair, with +4.5 ps of setup at global
route (try t0 below). The placed picture showed the live table, about 4,630
cells and 690 um², spread in a thin band round the scheduler, west of it,
under it and east of it. Its inputs and outputs (the release lanes, live_any
and the result tag set) all sit on the scheduler's north-west pins, so every
release decode and summary line ran round the scheduler's corners. The
congestion map was horizontal at x 175 to 210 um, in the band channel at y 30
to 50 um and at the south-west corner at y 0 to 10 um. The worst path at
global route ran from rel_last_addr_q to u_live.live[412]. Run 019's region
for the live table's registers alone had failed because the gates followed
the scheduler's pins.

2 Fix
=====

The whole live table, registers and gates, now stands in a region of its own
(flow/place_regions.tcl, setting place(unit_regions) of flow/orf.tcl). A gate
joins the unit when every load that it drives is in the unit, traced back
from the registers' data pins, so that the drivers of shared nets such as the
reset stay outside. The region is 40 um wide, from the lowest row to the
scheduler's top edge, 36 um west of the scheduler, and about half full. The
36 um next to the scheduler keep the intake queue, which feeds the
scheduler's 584 west and south-west pins. With 18 or 24 um the intake spilled
into the band channel's north-west corner (t1, t2).

With the region the RELEASES counter became the worst path at global route.
The final RTL now sums a cycle's releases (0 to 3) into a two-bit register,
rel_count_q, and the register port adds that count. The count reaches the
counter in the same cycle as before, and no register or behaviour at the
ports changes. The final bench's workload and regport runs pass with exact
RELEASES reads, and fail when the sum is replaced by an OR.

3 Tries
=======

Each try was placed, given its clock tree and routed. Overflow is that of the
global route before repair.

=====  ===================================  ========  ===========  =========  =======
Try    Change                               Overflow  Setup at     Setup      Hold FF
                                                      global       routed     routed
                                                      route
=====  ===================================  ========  ===========  =========  =======
t0     final, flow as before                796       +4.5 ps      +110.4 ps  +9.1 ps
t3     final, region 36 um away             2         +101.1 ps    +130.3 ps  +6.5 ps
t7     t3 and the two-bit release count     1         +82.2 ps     +113.6 ps  +3.9 ps
b0     base, flow as before                 2         +68.9 ps     +126.6 ps  +6.2 ps
b4     base with the region                 0         +57.7 ps     +133.2 ps  +6.3 ps
=====  ===================================  ========  ===========  =========  =======

The one overflowing cell that remains in t7 is vertical, at (234.84, 7.98) um
under the scheduler's south clk pin, and it appears in almost every run of both
revisions. It has nothing to do with the live table. Before repair, setup in
both revisions is then limited by the register port's 32-bit event counters
(wake_count, replay_count, ops_count), which synthesis builds as ripple chains
of about 26 gates, and after routing by the slice 0 operand outputs, whose
slack follows the clock tree's latency at the slice. The sign-off figures of
the change are those of run 025.
