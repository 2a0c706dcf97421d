..
   ===========================================================================
   005_partition_views.rst  Abstract and timing views of the placed partitions
   ===========================================================================

=============================
005 Partition Views
=============================

1 Run
=====

Each placed partition was turned into the views that the top reads: an
abstract LEF and a Liberty view for each of the SS, TT and FF corners
(``make views-orf_slice views-orf_sched``). The views come from
``5_place.odb`` with placement parasitics and ideal clocks, and will be
written again from the routed database.

Each corner runs in a session of its own with only that corner's cells
loaded. The functional SDC is read with ``writing_views`` set, so that the
clock port has no driving cell, and the session stops if the SDC that it
writes back still gives the clock port a driver. The check was seen to work
both ways: without the flag the written SDC holds one ``set_driving_cell`` on
``clk``, with it none.

2 Results
=========

The abstracts carry every signal pin on the layer and edge of the partition's
own floorplan, and the supply pins on M6.

=========  ===================  ====  ================  =======================
Level      Size                 Pins  Supply pins       Obstruction
=========  ===================  ====  ================  =======================
orf_slice  113.346 x 100.98 um  720   VDD, VSS on M6    M1 to M6, whole block
orf_sched  69.714 x 43.2 um     1372  VDD, VSS on M6    M1 to M6, whole block
=========  ===================  ====  ================  =======================

Each corner's view has its own clock-to-output, so the fast view does not
hide hold at the top. The table gives the first entry of three arcs.

==============================================  ======  ======  ======
Arc                                             SS      TT      FF
==============================================  ======  ======  ======
orf_slice clk to opd_valid, ps                  212.0   140.4   99.8
orf_sched clk to cmd_data[0], ps                95.6    62.3    43.6
orf_slice setup of ordy_ready, ps               348.1   262.9   206.7
==============================================  ======  ======  ======

A session takes 1.6 to 2.3 s, and all six take 12 s.

3 Not checked
=============

The obstruction reaches 23 nm beyond the block's north and south edges, over
its pins, as the abstract writer draws it. Whether the router reaches the
pins through it is seen only at routing. The views were not compared with
flat timing, and the scheduler's 33 tied-off outputs (rel_last) have no arc.
