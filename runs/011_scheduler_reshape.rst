.. ===========================================================================
   011_scheduler_reshape.rst  Scheduler at 55 % in a wide, low outline
   ===========================================================================

===============================
011 Scheduler Reshape
===============================

1 Cause
=======

The scheduler's core was 69.71 x 43.20 um (3,011 um²), set by its 681 west
pins at 18 pins per um, so its 1,610 um² of cells filled only 53.5 % against
the specification's 55 %. The sign-off limits now hold its die to at most
2,930 um².

2 Change
========

The core is 96 rows high and 2,092 sites wide (112.968 x 25.920 um, 2,928 um²),
so the cells fill 55.0 %. The west edge then holds 408 pin slots, so the
scheduler's inputs were split by the unit that drives them (specification,
section 9.3). The partition floorplan gained a pin group that starts at an
edge's west end.

=====================================  ============  ====================  =========
Run                                    Outline (um)  Pins west / north /   Routed
                                                     south                 setup SS
=====================================  ============  ====================  =========
010                                    69.7 x 43.2   681 / 652 / 19        +45.5 ps
011a, queue entries 5 to 7 north       113.0 x 25.9  388 / 945 / 19        +56.1 ps
011b, queue entries 5 to 7 south       113.0 x 25.9  388 / 726 / 238       +69.3 ps
=====================================  ============  ====================  =========

Both tries routed with no router marker. 011a left 2 global-route cells over
capacity inside the scheduler, 011b none. Hold at FF is +10.3 ps in 011b
against +6.5 ps in run 010, and the cells grew from 14,608 to 14,738. 011a's
pin split crowded the top's band channel (run 012), so 011b stands.

3 Not Checked
=============

The whole sign-off run of the new outline is run 017.
