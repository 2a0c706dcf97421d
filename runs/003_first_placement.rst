..
   ===========================================================================
   003_first_placement.rst  Both partitions placed with scan and the real SDC
   ===========================================================================

=============================
003 First Placement
=============================

1 Run
=====

Both partitions ran from the RTL through synthesis, floorplan, power grid, scan
swap, a first global placement, stitching of eight chains, timing-driven global
placement, repair_design and detailed placement, with the project's functional
SDC (5 % OCV, 40 ps setup uncertainty, ideal clocks). The check of the floorplan
and scan targets passed on both, and the placed netlists were proved equal to
the RTL with scan_en held at 0.

The RTL changed while the run was repeated. The figures below are from the
last run, with NUM_COLLECTORS = 3 and a 163-bit command word. Section 4 lists
the earlier runs.

2 Outlines
==========

With three collectors the slice's cells need 4,116 um², and its core at 51 %
is 113.35 x 100.98 um with channels of 39.9 um. The scheduler's 1,610 um² would
fit 67.7 um at 55 %, but its 652 cmd_data pins at 0.096 um, kept clear of the
M5 straps, need 69.71 um. The floorplan widens an outline to the least width
that holds its north and south pins, so the scheduler starts at 53.5 %.

=========  ====================  ===========  ==================  ===========
Level      Core                  Cell area    Set by              Utilization
=========  ====================  ===========  ==================  ===========
orf_slice  113.35 x 100.98 um    4,116 um²    cell area           51.0 %
orf_sched  69.71 x 43.20 um      1,610 um²    north pins          53.5 %
=========  ====================  ===========  ==================  ===========

3 Results
=========

The figures below are from the placement stage's own timing at SS.

=====================  ====================  ====================
Figure                 orf_slice             orf_sched
=====================  ====================  ====================
Cells, synthesis       26,469 + 12 macros    11,087
Flops                  6,396                 2,845
Cells placed           31,620 (1,872 taps)   12,144 (482 taps)
Utilization, placed    60.2 %                61.8 %
Setup WNS, TNS         +33.6 ps, 0           +65.1 ps, 0
Register to register   +108.4 ps             +65.1 ps
Hold WNS (ideal)       -10.0 ps              -10.8 ps
SLVT share             2.1 %                 4.4 %
Chains                 8 of 799 to 800       8 of 355 to 356
Equivalence            equal, 4 s            equal, 3 s
=====================  ====================  ====================

Both meet the placement target of -62 ps with room. No path needs an RTL fix
at this stage. The hold misses are port paths with a 0 ps minimum input delay
and 8 ps of hold uncertainty under ideal clocks, which repair after the clock
tree covers.

4 Earlier runs
==============

The same flow on earlier states of the RTL gave these figures.

===================================  =========  ==========  =========  ==========
RTL                                  Slice WNS  Slice reg.  Sched WNS  Slice core
===================================  =========  ==========  =========  ==========
4 collectors, 162-bit command        +40.2 ps   +75.9 ps    +91.4 ps   131.49 um
3 collectors, 162-bit command        +34.7 ps   +79.3 ps    +96.6 ps   113.29 um
3 collectors, 163-bit command        +33.6 ps   +108.4 ps   +65.1 ps   113.35 um
===================================  =========  ==========  =========  ==========

5 Worst paths
=============

In the slice the worst ends are scan_en's. It arrives at 850 ps and reaches
6,396 SE pins and the bank enables, which it gates, through a tree of buffers:

::

   850.0 v input external delay
   867.3 v scan_en (in)
  1104.3 ^ _27786_/Y (NOR2x1_ASAP7_75t_SL)
  1126.4 ^ g_bank[0].u_bank.u_lo.u_macro/wen_in      setup 50.0
   slack 33.6 ps

The slice's worst register path runs from the output FIFO's read pointer
through the select of the operand multiplexer, whose select reaches its inputs
through a chain of eight buffers and inverters (680 ps):

::

     85.8 v u_collector.head[2]$_DFFE_PP_/QN
    764.8 v rebuffer4020/Y (BUFx3_ASAP7_75t_R)      fanout 22
   1059.3 ^ u_collector.opd_data[197]$_DFFE_PP_/D   (OA332, NAND2, AO32)
   slack 108.4 ps

Next come the write-back lane masks at +153.8 ps. One command flop,
cmd_wb_lanes[3], drives the 32 mask bits of its lane in all six banks, across
both channels, through a tree of up to fourteen buffers. In the second run of
section 4 that path was the worst, at +79.3 ps. Both meet now, and both are
the ones to watch after the clock tree: a replicated or one-hot read pointer,
and a copy of the write-back fields for each channel registered at the slice
input, would shorten them in the RTL.

The scheduler's worst path is 20 cells deep, from an intake queue entry through
allocation and the grant into the wake sequencer:

::

    127.9 v iq_data_q[23]$_DFF_P_/QN
    594.9 ^ _12951_/Y (AND2x2_ASAP7_75t_R)           fanout 8
    995.5 v _12977_/Y (OR4x1_ASAP7_75t_R)
   1103.4 ^ u_sequencer.base_q[4]$_SDFF_PP0_/D
   slack 65.1 ps

6 Congestion
============

A global route of the placed slice of the second run in section 4, run by hand
and not part of the flow, had
no overflow on M2 to M6 (33 % of the resources used), but the router's own
estimate put 12.3 % of the die above what detailed routing can fill, the
tightest spot at (60.4, 6.8) um beside the back-to-back macro pair near the
command pins. The scheduler used 24 % with no spot above 88 %.

7 Time
======

Wall time of each stage on 8 threads, in seconds.

=========  =========  =========  ====  ====  =========  =====  ===========
Level      Synthesis  Floorplan  PDN   Scan  Placement  Check  Equivalence
=========  =========  =========  ====  ====  =========  =====  ===========
orf_slice  2.1        0.7        0.6   0.6   6.9        3      4
orf_sched  1.7        0.5        0.5   0.4   3.7        1      3
=========  =========  =========  ====  ====  =========  =====  ===========

Peak memory was 0.6 GB. From a clean build, the CI path (slice placement, its
checks and equivalence) took 16 s.

8 Not checked
=============

Hold at the FF corner, clock tree, routing and DRC were not run. The
congestion figures come from a global route outside the flow.
