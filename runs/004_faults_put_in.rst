..
   ===========================================================================
   004_faults_put_in.rst  The CI path and its checks against known faults
   ===========================================================================

=============================
004 Faults Put In
=============================

1 Run
=====

The CI path (``make ci-flow``, then ``make ci-equivalence``) must stop on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
placement and an unconnected supply. Each fault was put into a copy of the
slice's build in a scratch folder under build/, by an SDC named through
``SDC_orf_slice`` or by a placement hook named through ``PNR_HOOKS``, and the
slice's placement was run with it. The project's files were left as they are.

2 Results
=========

Every fault stopped the placement target with a non-zero exit.

=======================  ===============================  ==========  ==========================================
Fault                    How it was put in                Stopped in  Line of the log
=======================  ===============================  ==========  ==========================================
Unconstrained endpoint   scan_out delays removed          placement   ``There are 8 unconstrained endpoints.``
Unmatched constraint     false path from a missing port   floorplan   ``port 'no_such_port' not found.``
Illegal macro            bank 0 lo moved onto bank 0 hi   placement   ``u_lo.u_macro overlaps u_hi.u_macro``
Unconnected supply       supply vias over a macro cut     placement   ``Check connectivity failed on VDD.``
=======================  ===============================  ==========  ==========================================

The first two stop where the SDC is read or checked: every warning while the
SDC is read stops a stage, and check_setup must print nothing. The macro
fault stops at check_placement, and the supply fault at check_power_grid, which
named the macro's VDD pin as cut off from the rest of the net:

::

   [ERROR PSM-0069] Check connectivity failed on VDD.

3 Floorplan check on a bad input
================================

``scripts/check_floorplan.py`` was run on a copy of the placed DEF in which the
lo macro of bank 0 was turned from FN to N and one flop's SI connection was
renamed, which breaks chain 3. It exited with 1:

::

   FAIL  g_bank[0].u_bank.u_lo.u_macro orientation N, expected MY
   FAIL  chain 3: 776 flops from scan_in[3], does not reach scan_out[3]
   FAIL  chain 3 passes data unchanged (828 inversions)
   FAIL  flops on a chain: 7117 of 7247
   FAIL  chain lengths 776 to 906
   5 checks failed

4 Equivalence on a bad netlist
==============================

In a copy of the slice's equivalence folder one NAND2x1 of the placed netlist
was replaced by an AND2x2. The equivalence check then failed with exit code 1,
where the unchanged netlist is proved equal in 4 s.

5 Not checked
=============

A macro off the manufacturing grid or outside the die is caught by the
placement stage's own macro check, which was not given such a fault. The
floorplan check and the equivalence fault were run with four collectors.
