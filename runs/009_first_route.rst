..
   ===========================================================================
   009_first_route.rst  First clock trees, routing and GDS of every level
   ===========================================================================

=============================
009 First Route
=============================

1 Run
=====

Every level ran from its placed database through the clock tree, routing,
fill and the GDS merge (``make final-orf_slice final-orf_sched``, then
``make VIEW_STAGE=8_final final-orf``) on the flow of commit 7c23789. The
top reads the partitions' views written one corner a session from their
routed blocks. The slice then had one whole sign-off run.

2 Results
=========

The table gives the flow's own routed timing (SS setup, FF hold, extracted
parasitics) and the router's rule check at each level.

==========  ===========  ==========  ===========  ========  =======  ==========
Level       Setup SS     TNS         Hold FF      Overflow  Markers  Cell area
==========  ===========  ==========  ===========  ========  =======  ==========
orf_slice   +29.1 ps     0           +11.7 ps     0         0        5,121 um²
orf_sched   +45.5 ps     0           +6.5 ps      0         0        2,098 um²
orf         +102.0 ps    0           +10.1 ps     0         0        1,594 um²
==========  ===========  ==========  ===========  ========  =======  ==========

Clock latency, from the flow's reports: slice registers 198 to 211 ps
inside the slice, scheduler registers 129 to 135 ps inside the scheduler.
The project's flat timing check (``make flat-timing``) then read all three
final netlists with their own parasitics, one corner a session. It gave
these figures at the top in functional mode, over all 30,060 registers and
96 macro clock pins of the die:

=======  ===========  ==========  =====================  ========
Corner   Setup        Hold        Insertion min / max    Skew
=======  ===========  ==========  =====================  ========
SS       +45.5 ps     +30.8 ps    349.9 / 388.4 ps       38.6 ps
FF       +354.4 ps    +9.5 ps     215.3 / 244.0 ps       28.7 ps
=======  ===========  ==========  =====================  ========

The check itself fails at the top, because eight scan_out nets have one name
in the final netlist and another in the parasitics (332 warnings, those
eight nets annotated twice). With the names mended in a copy of the
parasitics every figure stayed within 0.1 ps. The flow's final stage must
write both with the same names.

3 Top routing
=============

The first top route (views written with ``write_abstract_lef`` as is) ended
with 7,628 router markers, 5,341 of them shorts against the partitions'
obstructions at their M5 and M6 edge pins: the abstract covered each layer
whole and over the pins. The abstract is now cut back to the outline and
opened around each signal pin by the layer's spacing, which left 95 markers:

::

    violation type: Metal Spacing
        srcs: net:opd_data[1035] net:VSS
        bbox = (24.4800, 168.5070) - (24.5040, 168.5580) on Layer M5

These lie between the inner end of a north or south edge pin on M5 and the
M5 pad of a rail via stack under an M7 strap, 0.051 um apart. The top's
core now stops two rows short of the north and south edges, and the route
came out clean.

4 Slice sign-off
================

The whole run on the slice (both modes) passed design, bench, coverage,
size, the constraint checks and every layout check, and left these open:

::

    OPEN  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, ones:
            orf_intake.sv:174: Assertion failed ... no_empty_pop
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 0.80571 % (at most 0.8), 5.64 mV at g_bank[3].u_bank.u_lo.u_macro
            fail drop/VSS: 0.838 % (at most 0.8), 5.87 mV at g_bank[3].u_bank.u_lo.u_macro
    figures: setup_slack_ns=0.035839 hold_slack_ns=0.01078 power_mw=90.342

The gate-level runs fail at the first one or two edges, where assertions of
the top's and scheduler's RTL read state that reset has not reached yet from
a random start. The structure check also listed three unread inputs,
``cmd_data[122:124]``, the done bits of collectors 3 to 5 that only the final
revision drives; they are now allowed with that reason.

Widening the slice's M5 straps from 0.120 to 0.216 um did not cure the drop:
the router's grid generator then cut the VSS straps short of the north edge
pins, and the top row's rail dropped 1.97 %. The change was not kept. The
scheduler and the top have had no whole sign-off run yet.
