..
   ===========================================================================
   010_first_signoff.rst  First whole sign-off runs of every level
   ===========================================================================

=============================
010 First Whole Sign-off Runs
=============================

1 Run
=====

Every level was rebuilt from its sources to GDS and run through one whole
sign-off run a level, one at a time, in both modes (func and shift), followed
by the project's own checks and flat timing (``make signoff RECORD=--record``).
The partitions' figures come from the flow of commit 8603e17 and the top's
from commit 5425ed6, which changed only the partitions' abstracts. Earlier
runs of the same round, partial or whole, found the misses of sections 2 and
3, each fixed in the flow before the next.

2 Slice IR Drop
===============

The slice's first whole run (flow of commit 7c23789) failed only static IR
drop:

.. code-block:: text

   fail drop/VDD: 0.80571 % (at most 0.8), 5.64 mV at g_bank[3].u_bank.u_lo.u_macro
   fail drop/VSS: 0.838 % (at most 0.8), 5.87 mV at g_bank[3].u_bank.u_lo.u_macro

The macros' supply stripes run on M4 and reach the grid only where an M5 pair
crosses them. At a 5.4 um pitch an 8.36 um macro is crossed by one pair or by
two, depending on its x position. Banks 0 to 2 got two pairs and dropped 3.5
to 3.7 mV, banks 3 to 5 got one and dropped 5.0 to 5.9 mV, with nearly all of
a macro's 1.5 mA per pair passing one M5 to M6 via stack. The M5 pitch was
then tried at 3.6 um and at 2.7 um in copies of the project, each routed and
run through the IR and routing checks.

==========  =============  =============  ==========  =================
M5 pitch    VDD drop       VSS drop       Routing     Slice setup, SS
==========  =============  =============  ==========  =================
5.4 um      0.806 %        0.838 %        pass        +29.1 ps
3.6 um      pass           3.300 %        pass        +47.7 ps
2.7 um      0.351 %        0.357 %        pass        +38.6 ps
==========  =============  =============  ==========  =================

At 3.6 um an output buffer at the north pin edge dropped 23.1 mV. Its cause
was not traced, because at 2.7 um every macro is crossed by two pairs or
more and both rails passed, so the flow now uses that pitch.

3 Top
=====

The top's first whole runs found these misses, each mended in the flow:

* structure: 38 unread inputs (the last-use bits and the reserved bits of
  op_data and res_tag) and, at the scheduler, 33 tied outputs and 24 unread
  inputs of the base revision. Each is listed under [[allow]] with its
  reason.
* electrical: slew of 321.8 ps, then 344.3 ps, against 320 ps at 41 SE pins
  of the live table. The top's SDC holds scan_en low, and repair never sees a
  net at a constant value. Repair now runs with the held ports set free, and
  10 % under the limit.
* routing: 4 end-of-line keep-out markers on M6 where top wires end on the
  scheduler's pins, since the abstract opened the pins by the spacing alone.
  Openings now reach 2.5 spacings beyond a pin's ends.
* drc: 18,127 V6 spacing markers in the M2 to M7 rail via stacks, at a cut
  pitch of 0.034 um, gone at 0.078 um. M4 and M5 spacing markers at the
  partitions' north and south edges, where their rail via stacks stand 23 nm
  outside the outline and the abstract had been cut back to it. The
  abstract now keeps those 23 nm and adds 20 nm, because the stacks end in
  0.12 um shapes whose line ends need 40 nm. M4 spacing markers beside the
  scheduler's west pins, where side openings of 2.5 spacings let a via land
  next to the block's own wire; sides are opened by one spacing.
* floorplan: the slice's wider pin row left 34 slots for 43 north M7 pins
  east of slice 0. Those pins now sit at 0.128 um, two M7 tracks.

The top's legality check does not run: the sign-off command's OpenROAD stops
in check_placement with ``vector::_M_range_check: __n (which is 613) >=
this->size() (which is 241)``. The top's rows are cut under the partitions,
so 239 of the core's 621 row positions hold rows. With a one-site row added
at each empty position, the same build of OpenROAD passes the same database.
The flow's own check_placement passes in the final stage and stands in, as
the pending row says.

4 Results
=========

The table gives the whole runs' figures. Setup and hold are the worst over
both modes and the three corners, with extracted parasitics and 5 % OCV.

The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS orf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS orf_sched: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN orf (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

==========  ==========  =========  ========  =========  ==========  ===========  ======
Level       Setup       Hold       IR drop   Power      Placed      Cell area    DRC
                                                        cells
==========  ==========  =========  ========  =========  ==========  ===========  ======
orf_slice   +48.0 ps    +6.0 ps    0.357 %   90.3 mW    32,072      5,072 um²    0
orf_sched   +56.4 ps    +5.0 ps    0.432 %   5.2 mW     14,126      2,084 um²    0
orf         +104.5 ps   +8.4 ps    2.111 %   370.5 mW   12,158      1,486 um²    0
==========  ==========  =========  ========  =========  ==========  ===========  ======

The IR limits are 0.8 % inside a partition and 2.2 % at the top, fed from the
bump array of the Operand Register File Specification, section 11. The top's
worst point is on VDD over slice 3 (VSS 1.831 %), so a slice's rail sees at
most 2.47 % of drop in all against the 3 % budget. Coverage is 100 % of lines
and branches at every level. Mutants caught, all and control: slice 30/30 and
18/20, scheduler 30/30 and 18/20, top 28/30 and 15/20. The top's clock
latency is 354 ps and its port skew 13.4 ps at SS.

Power comes from the workload run's activity at the TT corner. The slice
takes 90.3 mW, 76.3 mW of it in its twelve macros (each at its Liberty clock
power plus 2.0 mW), against the specification's estimate of 75 mW. The top
counts each partition at its own run's power. Every power and IR figure
rests on the macro's typical-only view and is an estimate.

Worst paths at SS in func mode:

.. code-block:: text

   orf_slice  setup  +48.0 ps  scan_en to u_collector.entry_id[47]/SE
   orf_slice  hold   +39.3 ps  u_collector.slot_data[1095]/QN to slot_data[327]/SI
   orf_sched  setup  +56.4 ps  u_arbiter.bank_q[0]/QN to u_sequencer.base_q[1]/D
   orf_sched  hold   +20.7 ps  rtag_lanes[2] to rtag_lanes_q[2]/D
   orf        setup  +104.5 ps opd_ready to u_slice3/ordy_ready
   orf        hold   +32.3 ps  rp_wdata[3] to u_regport.port_wdata[3]/D

5 Own Checks
============

``make own-checks`` and ``make flat-timing`` ran on the final netlists,
parasitics and DEFs of the same build.

=====================  =========================================================
Check                  Result
=====================  =========================================================
scan shift             8 chains of the slice (799 or 800 flops), 8 of the
                       scheduler (355 or 356), 9 of the top (3,754 to 3,760 on
                       clk, 79 on reg_clk), 64 bits each, no error; no macro
                       clock edge or enable in shift, 48 of 48 macros watched
reset from X           pass on the RTL and on the routed top, 243 samples, no
                       unknown control output
SLVT share             2.6 % slice, 0.3 % scheduler, 2.5 % top (limit 35 %)
flat timing, SS        setup +45.5 ps, hold +32.3 ps, clk insertion 363.0 to
                       411.4 ps, skew 48.4 ps (limits 600 and 100 ps)
flat timing, FF        setup +335.3 ps, hold +9.6 ps, skew 31.9 ps
reg_clk, SS            insertion 64.1 to 65.6 ps, skew 1.5 ps
=====================  =========================================================

Flat timing reads every register and macro clock pin of the die, in
both modes, with each level's final netlist and parasitics. Every session
passed.

6 Pictures
==========

.. image:: ../doc/pictures/orf_8_final.png
   :width: 640
   :alt: Routed top: four slices in a row, the scheduler below

.. image:: ../doc/pictures/orf_slice_8_final.png
   :width: 320
   :alt: Routed slice

.. image:: ../doc/pictures/orf_sched_8_final.png
   :width: 320
   :alt: Routed scheduler

7 Not Checked
=============

* The deck ran on 164 of the top's 816 windows and 36 of the slice's 132. A
  second DRC run of the top with ``--seed 2`` drew 164 other windows and
  passed too. The remaining windows were not checked.
* The top's legality rests on the flow's check, as section 3 says.
* Shift was simulated without delays, so the scan check proves connections,
  not hold. Hold in shift is sign-off's timing check.
* Mutant survivors stay listed in the specification, section 16, with the
  reason that no port shows them.
