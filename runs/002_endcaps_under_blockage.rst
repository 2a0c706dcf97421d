..
   ===========================================================================
   002_endcaps_under_blockage.rst  Placement stopped by endcaps in blockages
   ===========================================================================

=================================
002 Endcaps Under Pin Blockages
=================================

1 Failure
=========

The first slice placement stopped at check_placement, after timing-driven
placement, repair and detailed placement had finished. The check named all
1,496 endcaps (PHY_EDGE_ROW_*) as fixed cells under a placement blockage.

::

   [ERROR DPL-0033] detailed placement checks failed during check placement.

2 Cause and fix
===============

The floorplan puts a partial blockage (50 %) beside each macro's pin edge, so
that the hold buffers of the macro inputs find room. Its inner edge was placed
at the macro edge plus the halo and the endcap's width, but the rows end on the
site grid, so each endcap reached 10 to 37 nm into its blockage. The blockage
now starts at the row end snapped to the site grid, plus the endcap's width.

=======================  =====================  =====================
                         Before                 After
=======================  =====================  =====================
Blockage edge, west pin  9.548 um               9.558 um
Endcaps in blockages     1,496                  0
check_placement          failed                 clean
=======================  =====================  =====================
