.. ===========================================================================
   020_final_signoff.rst  Whole sign-off of the final revision
   ===========================================================================

================================
020 Final Revision Sign-off
================================

1 Run
=====

The final revision was signed off in the clean checkout of run 017, updated to
commit bd5f8df, whose base sources equal those of b7832fb. ``make
layout-final`` built every level from the base's floorplan and grid databases
(the frozen stage), and ``make signoff-final RECORD=--record`` began its three
sign-off runs one after another. Its bench and mutant builds take eight to ten
minutes each on one core, so the loop was stopped after it had started the
slice's run, and the scheduler's and the top's runs were started by hand with
the same commands and folders, the scheduler beside the slice. The top's first
run was started before the slice's report existed, and its power and IR checks
stopped on the missing partition report; it was stopped and run again once
both partition reports stood, on twelve cores. ``make own-checks-final``,
``make flat-timing-final``, ``make handoff HANDOFF_REVISION=final`` and ``make
equivalence-final`` ran in the same checkout.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF OPEN orf_slice_final (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS orf_sched_final: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN orf_final (not signed off): 28 passed; open: placement, levels; not applicable: antenna, rebuilt, faults, record

The top's open items are the tool row orf_final:placement:legal and the
levels check, which reads the slice's report as OPEN and marks it "listed at
the block's level", that is the slice's own tool row. The scheduler passes.
Every goal is met (die 70,710 um² of 72,000, throughput margin 0.046).

3 Figures
=========

==========================  ==============  ==============  ==============
Figure                      orf_slice       orf_sched       orf
==========================  ==============  ==============  ==============
cells at synthesis          26,447          11,396          7,871 (own)
placed cells                32,410          14,909          16,689 (own)
setup, func SS              +39.0 ps        +49.0 ps        +55.3 ps
hold, func FF               +11.5 ps        +8.7 ps         +9.5 ps
IR drop VDD / VSS           0.338 / 0.345   0.389 / 0.380   0.910 / 0.718 %
power, typical, workload    87.3 mW         5.32 mW         359.2 mW
mutants, all and control    30/30, 20/20    29/30, 19/20    28/30, 17/20
lines and branches covered  100 / 100 %     100 / 100 %     100 / 100 %
==========================  ==============  ==============  ==============

The slice's netlist is the base's, so its layout and figures equal run 017's
but for power, whose workload is the final bench's. The scheduler's utilization
on the basis of section 8 is 56.8 % (1,945.2 um² of placed cells before the
tree against the base's 1,883.6 um² at 55.0 %), short of the 58 % that the
final RTL was expected to reach, and the slice stays at 51.0 % against about
53 %, since the final RTL does not change it.

The own checks and flat timing passed.

.. code-block:: text

   scan shift of orf_slice: 8 chains and 4 captures passed
   scan shift of orf_sched: 8 chains and 4 captures passed
   scan shift of orf: 9 chains and 4 captures passed
   reset from X, RTL: passed
   reset from X, routed top: passed
   orf_slice: SLVT share 3.7 % against 35 %: pass
   orf_sched: SLVT share 0.2 % against 35 %: pass
   orf: SLVT share 4.8 % against 35 %: pass
   orf.func.SS   setup 59.9  hold 23.9  clk 380.1 to 417.3 ps, skew 37.2 ps: pass
   orf.func.FF   setup 342.5 hold 9.9   clk 230.9 to 257.5 ps, skew 26.6 ps: pass
   equivalence of orf_slice, orf_sched, orf: EQUIVALENT (exit 0)

4 Closest to the Limits
=======================

Hold at FF is again the nearest margin. In the scheduler it is +8.7 ps, on
the scan input scan_in[7] into the result tags' row register, and the flow
repairs hold to a few picoseconds and stops there. The top's setup margin
falls from the base's +93.5 to +55.3 ps. Its worst path runs from the
registered release valid (rel_last_valid_q) into bit 31 of the RELEASES
counter in the register port, a 32-bit sum of up to three release lanes a
cycle, which the base does not have.

5 Not Checked
=============

* The slice's frozen check cannot run on a layout identical to its start,
  and stands as the tool row orf_slice_final:frozen:run. The project's own
  frozen check passed on the routed layout in this run, and at 3_pdn and
  5_place on the same layout in a working build.
* The final top's global route overflows in 554 cells before repair (run
  019); sign-off judges the routed layout, whose routing check passes.
* The power and IR figures are estimates from the macro's typical-only view.
