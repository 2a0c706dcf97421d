.. ===========================================================================
   015_scan_capture.rst  Scan capture no longer starts every bank
   ===========================================================================

==========================
015 Scan Capture
==========================

1 Cause
=======

Each bank's clock gate is enabled by "awake and not scan_en", and the awake
flags were scan flip-flops. When scan_en fell after a load, the capture edge
found every bank whose flag was loaded with a one awake, and clocked and
enabled its macros at once, up to all 48. The staging rule allows two physical
banks to start in a cycle.

2 Check
=======

The scan simulation now follows the shift test with four captures: a load of
all ones and three random loads, each followed by one capture edge with scan_en
low. It fails on any rising macro clock in that edge, and on any macro enable
ahead of it. The bit file that tells which flip-flops sit behind an odd number
of inversions makes the load of ones put a one into every flop; inverted, it
gave 0 of 12 clocked macros, so the load does reach every awake flag.

On the netlists of run 013 (the RTL before this fix) the check failed:

.. code-block:: text

   capture 0 load ones macros 12 clocked 12 enabled 12 FAILED
   capture 1 load random macros 12 clocked 6 enabled 2 FAILED
   FATAL: tb/scan_shift_tb.sv:303: scan shift FAILED: 4 of 4 captures clocked or enabled macros
   (top) capture 0 load ones macros 48 clocked 48 enabled 48 FAILED

3 Fix
=====

The awake flags are plain flip-flops that clear while scan_en is high, and the
scan swap leaves them out (scan(keep_plain)), 6 a slice and 24 in all. With
scan_en low they behave exactly as before, which the slice's equivalence run
proved. The chain check fails when the pattern names a scan flop or leaves a
plain flop unnamed.

==========================  =================  =================
Figure                      Before             After
==========================  =================  =================
Slice chains                799 / 800          798 / 799
Top clk chains 0 to 7       3,754 to 3,760     3,750 to 3,756
Plain flip-flops            0                  24
Slice capture, load of 1s   12 of 12 clocked   0 clocked
Top capture, load of 1s     48 of 48 clocked   0 clocked
Slice setup SS (flow)       +45.8 ps           +35.2 ps
==========================  =================  =================

After the fix every capture passes at every level (8 + 8 + 9 chains), and
reset from X passes on the RTL and the routed top.

4 Open
======

The fix covers one capture edge. A second capture edge with scan_en still low
would start every bank whose wake command was loaded, so a pattern keeps one
capture cycle (specification, section 12). The wake and sleep logic that feeds
the flags is no longer observed by the chains.
