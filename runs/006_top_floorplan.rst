..
   ===========================================================================
   006_top_floorplan.rst  Top outline, pins and power grid from the partitions
   ===========================================================================

=============================
006 Top Floorplan
=============================

1 Run
=====

The top's floorplan is derived from the partitions' abstracts and the
netlist alone (``make floorplan-orf pdn-orf``). Each partition stands on a
placement grid that keeps its pins on the top's tracks: the site grid, and
the track pitch of every layer that holds its signal pins. The slices have
pins on M5 only, and the scheduler also on M4 and M6, whose pitches set its
grid in y.

2 Outline
=========

The figures below are those that the floorplan derived.

===============================  ======================  ==========================
Item                             Value                   Set by
===============================  ======================  ==========================
Placement grid, slices           0.432 x 0.270 um        site, M5 pitch, row
Placement grid, scheduler        0.432 x 8.640 um        site, M5, M4, M6, row
Slices at x                      2.160, 119.664,         side margin, least channel
                                 237.168, 354.672 um     of 4 um, on the grid
Channels between slices          4.158 um                the least channel, snapped
Scheduler                        (200.448, 8.640) um     centred, least margin 4 um
Channel, slices to south band    11.880 um               at most 12 um, snapped
North strip                      4.050 um                4 um, to the row
Die                              470.178 x 168.750 um    79,343 um²
===============================  ======================  ==========================

The plan's estimate was about 400 x 160 um for slices of 96 um. The slices
came out 113.35 um wide (run 003), which accounts for the width. The
scheduler's centre lies 176.472 um from slice 0's and 176.040 um from slice
3's, one grid step apart. All partitions stand in orientation R0, so their
north pins face the die's north edge.

3 Pins
======

Every port has a side and a layer as the plan states. The groups are placed
as follows.

===============================  =====  =====  =================================
Group                            Pins   Layer  Where
===============================  =====  =====  =================================
res_data, opd_data               2,048  M5     straight above the slice's pin
opd_valid, opd_warp, opd_id      22     M7     7.504 to 11.536 um, west of
                                               slice 0's pins
opd_ready, res_valid,            43     M7     102.992 to 113.296 um, east of
res_credit, res_tag                            slice 0's pins
clk, rst_n, op\_, hint\_         79     M4/M6  west, centred on the scheduler
scan_in[7:0]                     8      M5     south, under slice 0's scan_in
scan_out[7:0], scan_en           9      M5     south, under the scheduler
rp\_, reg_clk, reg_rst_n,        79     M5     south, centred east of the
scan_in[8], scan_out[8]                        scheduler
===============================  =====  =====  =================================

The 65 pins on M7 did not fit east of slice 0's pins alone: the 12.6 um there
held 59 slots between two pairs of M7 straps. They are split over both free
stretches of slice 0's edge, the ready, result and credit pins east, nearer
the die's middle, where the ready tree starts.

With 0.06 um between an M7 pin and an M7 strap, the grid dropped the rail vias
under one strap next to the pins (``PDN-0195: Removing 43 via(s) between M2
and M7``). The pins now keep 0.30 um from the straps, and the warning is gone.

4 Power grid
============

The top's rails on M1 and M2 join the M7 straps, which cross the partitions'
M6 supply pins, and M8 and M9 carry the mesh. Each rail covers a quarter of
M8 and of M9.

=====  ========  ========  ========  =========
Layer  Width     Spacing   Pitch     Cut pitch
=====  ========  ========  ========  =========
M7     0.544 um  0.544 um  10.8 um   0.078 um from M6
M8     1.6 um    1.6 um    6.4 um
M9     1.6 um    1.6 um    6.4 um    0.114 um from M8
=====  ========  ========  ========  =========

check_power_grid found all shapes of VDD and VSS connected, the partitions'
pins included. The top has no supply pins of its own yet: pdngen puts the M8
and M9 strap ends on the die edge as pins, and the bumps come at sign-off.

5 Not checked
=============

No IR drop was computed, and M8 and M9 still have no resistance in the
platform's tables. The via cut pitches follow the notes on the kit and were
not seen against its rules.
