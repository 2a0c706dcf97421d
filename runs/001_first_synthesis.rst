..
   ===========================================================================
   001_first_synthesis.rst  First synthesis of both partitions
   ===========================================================================

=============================
001 First Synthesis
=============================

1 Run
=====

Both partitions were synthesized at full size from the first RTL that linted,
at the SS corner with RVT, LVT and SLVT cells, registers kept by name and the
macro's Liberty last. The project's SDC had not landed, so a stand-in kept under
build/ gave the clock (1,250 ps), 40 ps of setup uncertainty and the 5 %
derates, with 10 % late on the macro.

2 Results
=========

The counts below are standard cells without the macros, against the
specification's estimates (section 9.1 of the specification).

=========  ===========  ======  =====  ==========  ===========  ============
Level      Cells        Plan    Flops  Cell area   SLVT share   Slack (est.)
=========  ===========  ======  =====  ==========  ===========  ============
orf_slice  33,758       22,000  7,247  5,051 um²   0.3 %        +96 ps
orf_sched  11,746       17,000  2,951  1,698 um²   3.2 %        +9 ps
=========  ===========  ======  =====  ==========  ===========  ============

The slice is 53 % over its estimate. Its flip-flops alone are 7,247 against
about 5,200: the output FIFO (7 entries of 406 bits), the collector slots
(12 of 128 bits), the result buffer (6 of 128) and the cache (8 of 128) add up
to about 6,900 before the command and port registers. Every flop is a DFFHQN,
whose inverted output costs about one inverter each (6,454 INVx1).

The clock is loose for both, so synthesis spent the slack on area and chose
RVT for 93 to 99 % of the cells.

3 Consequence
=============

At 51 % on the plan's basis the slice core would be
3,370 + 5,051 / 0.51 = 13,276 um², or 131.49 x 100.98 um, against the estimate
of 96 x 101 um, with channels of 49.0 um in place of 31 um. A synthesis of a
scratch copy with NUM_COLLECTORS = 3 gave 26,431 cells and 4,114 um². Three is
the value that the specification's rule for NUM_COLLECTORS (section 6) picks,
being the allowed value nearest 22,000 cells, and the package now holds it.
Run 003 has the outlines that follow from it.

With the project's SDC (850 ps input budgets) and four collectors the
scheduler grew to 12,032 cells (1,738 um²) and its estimate fell to +8 ps, and
the slice stayed at 33,758.
