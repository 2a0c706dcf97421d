..
   ===========================================================================
   007_top_placement.rst  Top synthesis and placement against partition views
   ===========================================================================

=============================
007 Top Placement
=============================

1 Run
=====

The top ran from its own RTL through synthesis, the floorplan of run 006,
power grid, scan swap, a first global placement, stitching, port buffers,
timing-driven placement, repair_design, repair_timing and detailed placement
(``make place-orf``). The partitions stand as black boxes by their slow views
of run 005, so the top is timed at SS against their arcs with the functional
SDC (5 % OCV, 40 ps setup uncertainty, ideal clocks).

2 Cells
=======

Synthesis gave the top's own logic well under the plan's figure. The counts
below leave out the five partitions.

==========================  =========  ==========  ============================
Stage                       Cells      Area        Note
==========================  =========  ==========  ============================
Synthesis                   5,556      828.7 um²   1,710 flops, plan 9,000 cells
Placed, without taps        9,656      1,296 um²   2,197 port buffers, 1,881
                                                   repair and scan_en buffers
Taps and end caps           2,727      79.5 um²
==========================  =========  ==========  ============================

The live table (768 flops) and the intake queue (560 flops of slots) are
most of the flops. SLVT cells are 0.7 % of the placed cells. Synthesis
estimated the clock met with 3 ps to spare, its latest path being the
register port's replay counter, which it built as a ripple of 36 gates.

3 Regions
=========

The netlist is flat, and only registers carry their module's name, so a
region can hold a unit's registers but not its logic. A region also keeps all
other cells out. Two regions over the south band, west and east of the
scheduler, for the intake queue with the live table and for the register port,
squeezed the rest of the top into the channels and the band's edge, and cost
slack:

===================================  =======  =======  ======  ===========
Regions                              WNS, ps  TNS, ps  Cells   Cell area
===================================  =======  =======  ======  ===========
South band and north strip           -3.5     -3.5     12,747  1,415.6 um²
North strip only                     +60.4    0        12,383  1,375.9 um²
===================================  =======  =======  ======  ===========

Without them the placer puts the intake queue and live table against the
scheduler's west pins and the register port between its east pins and the
south pins, as the plan has it. Only the north strip has a region: the 37
result tag, credit and pop registers, with the buffers of the tag, credit and
ready pins, in 31.4 x 3.0 um between the data pins of slices 0 and 1.

An earlier run lost the regions altogether: the scan swap builds each flop
anew, and the new flop joined no group. The regions then held no cells, and
legalizing moved cells out of them by up to 115 um (-62.7 ps, TNS
-257.4 ps). The swap now keeps the group of the flop that it replaces.

4 Timing
========

Placed timing at SS met with room. Hold is read with ideal clocks.

=====================  ==========
Figure                 Value
=====================  ==========
Setup WNS              +60.4 ps
Setup TNS              0
Hold WNS               +21.0 ps
Electrical violations  0
=====================  ==========

The crossings of the top meet by wide margins. The table gives the worst path
of each kind.

=================================  =========  ===================================
Paths                              Slack      Worst
=================================  =========  ===================================
opd_ready to the slices            +60.4 ps   u_slice3/ordy_ready
op\_ pins in                       +121.3 ps  op_valid to u_intake.count[3]
res_valid to the slices            +150.0 ps  u_slice3/res_valid
Register port counters             +150.3 ps  ordy_pop_q to ops_count[31]
Slices to the opd\_ pins           +249.1 ps  u_slice1/opd_data[82]
Scheduler out                      +654.0 ps  cred_return to u_credit.owed[2]
Into the scheduler                 +618.3 ps  u_slice3/scan_out[1]
Scheduler to slice 0               +672.8 ps  u_sched/cmd_data[111]
Scheduler to slice 3               +741.7 ps  u_sched/cmd_data[623]
=================================  =========  ===================================

The worst path is the opd_ready tree. It reaches slice 3's ordy_ready at
797 ps, where the plan allowed 700, because the pin stands above slice 0's
east end and slice 3's pin lies 310 um away. One wire of the tree runs
unbuffered for 55 ps with a slew of 167 ps:

::

   550.0 v input external delay
   576.0 v input42/Y (BUFx6f_ASAP7_75t_SL)       fanout 3
   668.2 v rebuffer3730/Y (BUFx6f_ASAP7_75t_SL)
   723.3 v rebuffer4218/A                         slew 167.4
   797.2 v u_slice3/ordy_ready (orf_slice)        setup 352.4
   slack 60.4 ps

The slice met its own 700 ps budget with room, so the view's setup of
352 ps leaves the top this slack. The next paths are the operation input,
whose op_valid reaches the queue count and op_ready in the same cycle, and
the register port's event counters. These increment 32 bits through a
ripple of up to 31 gates, and ops_count takes its pulse from the pop register
in the north strip, 380 um away. No path needs an RTL fix at this stage. A
copy of the pop pulse registered in the register port would shorten the
counter path if the clock tree takes its margin.

5 Scan
======

The 1,710 flops are swapped and stitched. Chains 0 to 7 run from scan_in
through the four slices and the scheduler, then through 203 or 204 of the
top's clk flops, to scan_out. Chain 8 holds the 79 reg_clk flops. No chain
ends on a synchronizer, and scan_en reaches all five partitions and every
flop through a tree of 109 buffers.

6 Checks
========

``scripts/check_floorplan.py`` passed all 175 checks of the top. On a copy of
the layout with six faults put in it exited with 1 and named each:

::

   FAIL  u_slice2 at (236.168, 64.800) on its placement grid 0.432 x 0.270 um
   FAIL  u_sched orientation FN, its north pins facing north
   FAIL  channel from the slices to the south band 12.960 um, at most 12
   FAIL  cells inside the 1.08 um partition halo: 1442 [...]
   FAIL  pins moved since the floorplan: 1 ['res_data[5]']
   FAIL  chain 3: through u_slice0 u_slice1 u_slice2 u_slice3 u_sched, then
         10 flops, does not reach scan_out[3]

The partitions' floorplans, placements, netlists and checks came out byte for
byte as before the changes to the shared scripts. From a clean build
``make ci-flow`` took 13.4 and 14.8 s in two runs, against 13.0 and 16.5 s
with the scripts as they were.

The early sign-off of the top's synthesized netlist passed its lock, sdc,
constrained and exceptions items.

7 Time
======

Wall time of each stage of the top on 8 threads, in seconds.

=========  =========  ====  ====  =========  =====
Synthesis  Floorplan  PDN   Scan  Placement  Check
=========  =========  ====  ====  =========  =====
1.2        1.4        0.8   0.6   5.1        2
=========  =========  ====  ====  =========  =====

From a clean build, ``make place-orf`` took 29 s, both partitions and their
slow views included. Peak memory was 0.6 GB.

8 Not checked
=============

Clock tree, routing, DRC and flat timing were not run, and hold was read only
with ideal clocks at SS. The partitions' clock pins still carry the load of
all their flops, 2.9 pF for a slice, until the views come from the routed
blocks. The equivalence of the top's netlist and its early sign-off were not
run.
