.. ===========================================================================
   019_final_top_density.rst  Final revision's top in the frozen outline
   ===========================================================================

==================================
019 Final Top Placement Density
==================================

1 Cause
=======

The final revision's top, laid out in the base's frozen floorplan, grew from
11,326 to 15,038 placed cells before the clock tree, most of them in the live
table, which decodes the release lanes (4,629 cells against 2,559). At the
base's placement density of 0.50 the global route overflowed in 1,104 cells,
against 1 in the base. The placed picture showed the live table wrapped round
the scheduler, west, south and east, and the overflow lay in horizontal cells
at the scheduler's north-west corner, x 180 to 200 um, and under its south-west
corner.

2 Tries
=======

Each try was taken through global and detailed routing of the final top, from
the base floorplan that the frozen stage copies. Figures are the final top's.

=====  ===================================================  ========  =========  =========
Try    Change                                               Overflow  Setup SS   Hold FF
=====  ===================================================  ========  =========  =========
a      density 0.50 (the base's setting)                    1,104     +127.2 ps  +5.7 ps
b      density 0.40                                         554       +59.9 ps   +7.2 ps
c      b, and a 20 % blockage under the scheduler           920       +114.7 ps  +3.9 ps
d      c, and a region for the live table's registers        5,197     failed
       west of the scheduler, 80 um wide
=====  ===================================================  ========  =========  =========

In c the live table left the south margin and settled east of the scheduler,
and its wires to the scheduler's north-west pins crossed the band channel. In d
the region drew the live table's registers west, but its gates followed the
scheduler's pins, and extraction stopped on the routed database (RCX-0577).
Both were dropped.

3 Result
========

Density 0.40 stands for both revisions. The base top then routes with 1
overflowing global-route cell before repair and none after, setup +94.5 ps and
hold +8.1 ps in the flow. The final top's global route still overflows in 554
cells, and its detailed route ends with no marker (setup +59.9 ps, hold +7.2
ps). The final revision's overflow is left open: its detailed routing is clean
and sign-off judges the routed layout, but the outline gives its larger live
table less room at the scheduler's north-west corner than the base's.
