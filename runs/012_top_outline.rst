.. ===========================================================================
   012_top_outline.rst  Top outline from the data flow, judged at global route
   ===========================================================================

====================
012 Top Outline
====================

1 Cause
=======

The top was 470.178 x 168.750 um (79,343 um²). Its south band, 52 um high,
held the scheduler and 1,486 um² of the top's own cells, so about 80 % of it was
empty. The sign-off limits now hold the die to at most 72,000 um².

2 Runs
======

Each try was taken through the clock tree and global route with the
scheduler of run 011 and the routed slices, and read at placement and global
route before any detailed route counted.

=====  ==================================================  ==========  ========  ======  =======
Try    Change                                              Die (um²)   Overflow  Setup   Hold FF
=====  ==================================================  ==========  ========  ======  =======
a      band channel 8.64 um, queue entries 5 to 7 north,   69,694      353       -83.4   -857.6
       placement density 0.70
b      placement density 0.50                              69,694      1,054     +71.7   +0.2
c      band channel 10.80 um, queue entries 5 to 7 south   70,710      124       +86.2   +1.4
d      blockage of 30 % over the band channel for the      70,710      1         +112.5  +6.0
       global placement
=====  ==================================================  ==========  ========  ======  =======

Setup is at SS and hold at FF, in ps, at global route. Try a read the
scheduler's fast view from its placed database, not the routed one, because
the views were written at the wrong stage; its hold figure is that mistake's,
not the outline's. Its worst setup path at placement ran from ordy_pop_q in
the north strip to the OPS counter of the register port, 377 um away, with 34
gates of the counter's carry (+36.5 ps).

The overflow lay at the scheduler's north-west corner, x 170 to 220 um and y 30
to 50 um, in horizontal cells. There the command wires of slices 0 and 1 run
west in the band channel, and the top's intake queue and live table, packed at
70 % (and still 50 %) density against the scheduler, filled the channel with
cells and sent the 219 wires of queue entries 5 to 7 up to the north edge.
Moving those pins to the south edge, widening the channel to the wire count's
need (specification, section 9.1) and thinning the cells in the channel cured
it.

3 Result
========

Try d stands: 470.178 x 150.390 um, band channel 10.80 um, south margin 8.64 um.
Its route reached 0 router markers, with setup +130.9 ps at SS and hold +11.3
ps at FF in the flow; 5 global-route cells were over capacity after the
router's repair, all at the same corner, and detailed routing cleared them.
The top's own cells: 14,139 placed, 1,551 um². The insertion delay to the top's
registers is 361 to 387 ps.
