..
   ===========================================================================
   008_own_checks.rst  Scan shift, reset from X and SLVT share
   ===========================================================================

=============================
008 Own Checks
=============================

1 Run
=====

Three checks that the sign-off command does not make were run on the placed
netlists of run 007: a scan shift through every chain of each level, a
four-state simulation of the top from X through the shortest reset, and the
SLVT share of each level. The simulator ran in four states on one thread, with
the kit's cell models and their specify blocks off, so every cell is a gate
without delay. The kit models only its RVT cells, so run-time copies renamed
to the LVT and SLVT cells stand in for those. Every check passed, and each
failed once on a copy with a fault put in (section 5).

2 Scan Shift
============

``scripts/scan_chains.py`` reads the chain list that placement writes, checks
that every scan flop of the netlist lies on exactly one chain, and gives each
chain's length. At the top the length of chain i is the top's own segment
plus chain i of the four slices and the scheduler. The testbench holds scan_en
high from time 0, runs both clocks at 10 ns and leaves the functional inputs
floating. Each scan_in receives eight alternating bits and then single ones at
growing gaps, which start one bit later on each chain. scan_out must return
the pattern unchanged, exactly a chain's length of shift edges later, for 64
bits. A register file stand-in takes the place of each macro and counts every
rising edge of rclk or wclk, and every ren_in or wen_in that is not 0.

The table gives the chains of each level. At the top the testbench links the
partitions' placed netlists under the top's own.

=========  ======  ===============  ======  ============  ============  ======
Level      Chains  Lengths          Shifts  Bits checked  Macro faults  Time
=========  ======  ===============  ======  ============  ============  ======
orf_slice  8       799, 800         864     512           0, 12 macros  0.7 s
orf_sched  8       355, 356         420     512           no macros     0.3 s
orf        9       3,754 to 3,760,  3,824   576           0, 48 macros  3.4 s
                   79 (reg_clk)
=========  ======  ===============  ======  ============  ============  ======

Every chain passes data unchanged. Each scan
flop inverts, so a chain of odd length ends on an inverter and one of even
length on a buffer. At the top, placement took out the buffers of chains 1 to
7, whose scan_out pins are now driven straight from the port buffers. The
largest run held 0.54 GB.

3 Reset from X
==============

The top starts with every register and every input at X. After 4 ns rst_n and
reg_rst_n fall and the control inputs (op_valid, res_valid, rp_req, opd_ready,
scan_en) are driven. Each pin rises after exactly its shortest pulse in the
Operand Register File Interface, section 8.1, which is four rising clk edges
and three rising reg_clk edges. The data inputs stay X for the whole run. At
every falling clk edge from the fall of the pins until 200 clk cycles after
both reset intervals, the testbench checks the following:

* op_ready, opd_valid, hint_valid, res_credit and rp_ack are never X or Z.
* They are 0 in their reset interval, up to the third rising edge of their own
  clock after the pin rises.
* rp_rdata is known, and 0 in the interval, from the third reg_clk edge after
  reg_rst_n falls.

Only the top's ports are observed. The table gives the two runs.

==================================  =======  =========  ===============  ======
Design                              Samples  Unknown    res_credit high  Time
==================================  =======  =========  ===============  ======
RTL, as design.json lists it        243      0          6                0.1 s
Placed top with placed partitions   243      0          6                1.0 s
==================================  =======  =========  ===============  ======

The shortest pulses are exact. In copies of the testbench with a shorter core
pulse, the RTL left opd_valid X for one sample after three clk edges, because
the slices' output register is the fourth stage behind the pin, and op_ready,
opd_valid and res_credit X after two. The placed top with a single clk edge
left 250 unknown samples.

4 SLVT Share
============

``scripts/slvt_share.py`` counts the logic cells of a placed DEF or netlist by
threshold. Taps, end caps, fillers, decaps, macros and partitions are left out,
and the share must not exceed 35 %. The DEF and the netlist of each level gave
the same figures.

=========  ===========  ======  =====  ======  ============
Level      Logic cells  RVT     LVT    SLVT    SLVT share
=========  ===========  ======  =====  ======  ============
orf_slice  29,748       28,647  475    626     2.1 %
orf_sched  11,662       10,548  600    514     4.4 %
orf        9,656        9,494   92     70      0.7 %
=========  ===========  ======  =====  ======  ============

5 Checks on Bad Inputs
======================

Each fault was put into a copy under build/checks/fault, and the make target
was pointed at it through PLACED_NETLIST_LEVEL, RESET_X_RTL_DIR or
SLVT_LAYOUT_LEVEL. Each target exited with an error.

==============================  ====================================  ===========================
Fault                           How it was put in                     Result
==============================  ====================================  ===========================
Slice chain 0 one flop short    SI of result_data[6] moved to the SI  39 of 512 bits wrong
                                net of result_data[5]
Top chains 3 and 4 crossed      u_slice2 scan_in[3] and [4] swapped   35 of 576 bits wrong
Bank clock gate open in shift   ENA of bank 0's ICG tied to 1         3,460 macro clock edges
Macro read enable in shift      ren_in of bank 0 hi tied to 1         1 enable
Intake count without reset      ``count <= '0`` taken out of          op_ready X in 237 samples
                                orf_intake
SLVT over the limit             SDFHx1 and INVx1 of the slice DEF     42.8 %
                                turned to SLVT
==============================  ====================================  ===========================

The broken slice chain passes its first eight bits, because one flop less
both inverts the data and shifts it by one, which leaves alternating bits
alone. The single ones that follow catch it:

::

   ERROR: tb/scan_shift_tb.sv:123: chain 0: scan_out 0 at shift 807, bit 8 of the pattern is 1
   shifted 864 cycles, 512 bits compared, 39 wrong
   FATAL: tb/scan_shift_tb.sv:139: scan shift FAILED

The intake fault shows at the first sample after the core reset interval:

::

   ERROR: tb/reset_x_tb.sv:161: op_ready is x at 12.500 ns

6 Commands
==========

Each check is a make target. The runs above took under 10 s together.

=============================  ==================================================
Target                         Check
=============================  ==================================================
``check-scan-LEVEL``           scan shift of LEVEL (orf_slice, orf_sched, orf)
``check-reset-x``              reset from X of the RTL
``check-reset-x-placed``       reset from X of the placed top with its partitions
``check-slvt-LEVEL``           SLVT share of LEVEL's placed DEF
``own-checks``                 all of the above
=============================  ==================================================

Logs and file lists go to build/checks/LEVEL and build/checks/reset_x.

7 Not Checked
=============

The scan shift ran without delays, before the clock tree, so it shows the
chains' connections and not their hold timing. Capture was not simulated, and
the shift did not run with the clocks apart. The reset check watches the top's
ports only, not the command valid bits at the partitions' boundary. It ran
with the core and register port resets together, and never with one alone or
with a request held across the reset. Neither testbench was tried under
Verilator.
