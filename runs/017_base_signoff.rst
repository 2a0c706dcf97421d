.. ===========================================================================
   017_base_signoff.rst  Whole sign-off of the base revision, clean checkout
   ===========================================================================

==============================
017 Base Revision Sign-off
==============================

1 Run
=====

``make signoff RECORD=--record`` ran from a clean clone of commit b7832fb, with
build/ linked to an empty cache folder, on sign-off 1.6d. It rebuilt every level
from its sources to GDS (synthesis, floorplan, grid, scan, placement, clock
tree, routing, fill, views), ran one whole sign-off run a level on eight cores,
and then the project's own checks and flat timing. ``make handoff`` and the
equivalence proofs of all three levels followed in the same checkout. The whole
run took 5,617 s for the sign-off target and 5,901 s in all. The machine was
shared with other runs throughout, so the times are long: the function checks
(bench, coverage, mutants, gate simulation) and DRC each took 15 to 45 minutes
a level.

The outlines are those of runs 011 to 013: the slice at 113.346 x 100.98 um,
the scheduler at 112.968 x 25.92 um, the top at 470.178 x 150.39 um with its
grid ending on M7. The RTL is the base revision after the scan capture change
of run 015, and the bench the one of run 016.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS orf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS orf_sched: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN orf (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  placement    3 of 4 items passed, 132 s
           error legal: check_placement gave no verdict [open: tool: the sign-off's check_placement stops
           with "vector::_M_range_check: __n (which is 552) >= this->size() (which is 173)" ...]

The top's only open item is the tool row orf:placement:legal of
signoff/pending, whose text was checked against the crash line of this run.
Every goal is met: the slice's die is 11,446 um² (at most 11,450), the
scheduler's 2,928 um² (at most 2,930) and the top's 70,710 um² (at most
72,000), with a throughput margin of 0.05 operations per cycle.

3 Figures
=========

The table gives each level's figures from its sign-off report. Power and IR
drop rest on the macro's typical-only view and are estimates.

==========================  ==============  ==============  ==============
Figure                      orf_slice       orf_sched       orf
==========================  ==============  ==============  ==============
cells at synthesis          26,447          11,087          5,583 (own)
placed cells                32,410          14,350          11,930 (own)
setup, func SS              +39.0 ps        +73.4 ps        +93.5 ps
hold, func FF               +11.5 ps        +9.5 ps         +9.5 ps
hold, func SS               +28.3 ps        +18.5 ps        +31.8 ps
IR drop VDD / VSS           0.342 / 0.349   0.438 / 0.318   0.921 / 0.727 %
power, typical, workload    88.3 mW         5.17 mW         362.7 mW
of it in the macros         74.5 mW         none            358.5 mW (all)
lines and branches covered  100 / 100 %     100 / 100 %     100 / 100 %
mutants, all and control    30/30, 20/20    30/30, 19/20    28/30, 17/20
DRC markers beyond stock    0               0               0
==========================  ==============  ==============  ==============

The top's power counts the four slices and the scheduler through their views,
so that 358.5 mW of its 362.7 mW lie in the partitions, 297.8 mW of them in the
48 macros' typical view.

The own checks passed on the same build.

.. code-block:: text

   scan shift of orf_slice: 8 chains and 4 captures passed
   scan shift of orf_sched: 8 chains and 4 captures passed
   scan shift of orf: 9 chains and 4 captures passed
   reset from X, RTL: passed
   reset from X, routed top: passed
   orf_slice: SLVT share 3.7 % against 35 %: pass
   orf_sched: SLVT share 0.4 % against 35 %: pass
   orf: SLVT share 2.6 % against 35 %: pass
   check-floorplan: all checks passed

Flat timing of the top across the three levels gave these figures (ps).

=============  =======  =====  ===================  ====  ==================
Mode, corner   Setup    Hold   clk insertion        Skew  reg_clk insertion
=============  =======  =====  ===================  ====  ==================
func, SS       +79.5    +29.5  412.1 to 445.4       33.3  87.2 to 89.3
func, FF       +333.5   +8.1   254.8 to 274.0       19.2  51.7 to 53.9
shift, SS      +355.3   +29.5  412.1 to 445.4       33.3  87.2 to 89.3
shift, FF      +809.9   +8.1   254.8 to 274.0       19.2  51.7 to 53.9
=============  =======  =====  ===================  ====  ==================

4 Closest to the Limits
=======================

Hold at FF is the nearest margin at every level, at 8 to 12 ps. In the slice
it is a scan path between two collector registers (slot_data[1097] to the SI
pin of entry_data[337]), in the scheduler the input rtag_lanes[13] into its
register, and at the top a scan path inside the intake queue (slot[324] to
slot[309]). The flow repairs hold with a margin of a few picoseconds and
stops there, since more buffers cost area and setup on paths that already
pass. Flat timing gives the top's hold at FF 1.4 ps less than the top's own
run, because the partitions' internal paths are timed there too.

Setup at SS is nearest in the slice, +39.0 ps, from scan_en to a bank's clock
gate enable: scan_en fans out to all 24 gates and every scan flop of the
slice, and the gate needs its enable before the low phase of the clock.

The top's IR drop, 0.92 % of 2.2 %, is the largest share of any budget that
is not a slack, and lies at slice 3's macros, furthest from the centre of the
M7 pins.

5 Not Checked
=============

* The DRC deck runs on the sample of windows that the sign-off command
  draws. Its markers beyond those of a stock block were zero at every level.
* The figures for power and IR drop are estimates from the macro's
  typical-only view.
* The run was made on a machine shared with other work, so its times are not
  those of an idle machine.
