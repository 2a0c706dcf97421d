.. ===========================================================================
   013_top_grid.rst  Top grid ending on M7, with its supply pins there
   ===========================================================================

=========================
013 Top Grid on M7
=========================

1 Cause
=======

The top carried straps on M7, M8 and M9 and was fed at sign-off from a 30 um
bump checkerboard on M9 (signoff/orf.bumps.toml). The specification gives the
top M7, and the chip must be able to route and lay its own grid over the
block, so the sign-off limits now hold the top's supply to M7.

2 Change
========

The M8 and M9 straps, the M8 to M9 cut pitch, the bump feed points and ``make
bumps`` are gone. The M7 straps keep their width of 0.544 um and their pitch of
10.8 um for each net, which the specification, section 11, now derives from
the partitions' M6 pitch and the slices' load. Every M7 strap is a block pin
(44 each of VDD and VSS, 149.35 um long), and sign-off feeds each net over
those pins. The project's floorplan check now wants supply pins on M7 and no
supply wire above it.

3 Results
=========

All levels were rebuilt with the outlines of runs 011 and 012 and the plain
awake flags of run 015, and each was run through sign-off without the function
checks (``--only logic,timing,layout,decks,goals``).

=======================  ==================  ==================
Figure                   Run 010 (bumps)     Run 013 (M7 pins)
=======================  ==================  ==================
Top supply layers        M7, M8, M9          M7
Top IR drop, VDD         2.111 %             0.94 %
Top IR drop, VSS         1.831 %             0.74 %
Top power (workload)     370.5 mW            371.3 mW
Top setup / hold         +104.5 / +8.4 ps    +136.8 / +10.0 ps
Slice setup / hold       +48.0 / +6.0 ps     +39.0 / +11.5 ps
Scheduler setup / hold   +56.4 / +5.0 ps     +73.4 / +9.5 ps
Slice IR drop            0.357 %             0.36 %
Scheduler IR drop        0.432 %             0.45 %
=======================  ==================  ==================

Grid, routing, DRC, LVS, power and IR passed at every level, the top's DRC
on its sampled windows. The lower top figure comes from feeding every M7 strap
along its length, which stands for a chip grid that lands everywhere. The
spread along M7 between the chip's real landings (0.64 % at a 20 um landing
pitch) comes on top, as the specification states. The top's only open item
was the placement legality tool row (run 014). The goals check failed only for
want of the workload's figure, since the bench was not run.
