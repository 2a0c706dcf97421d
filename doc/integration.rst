=========================================
Operand Register File Integration Notes
=========================================

1 Hierarchy and Views
=====================

The block orf is one shader core's operand register file, delivered as a hard
macro. It contains four orf_slice partitions, one orf_sched partition and the
top's own logic, each hardened on its own and assembled at the top, with 48
SRAM macros inside the slices. Chip integration sees only the top. It routes
signals on M1 to M7 and carries its power grid on M7 to M9, so the chip routes
nothing over it. Its outline and pin positions are those of the Operand Register
File Specification, section 9, as placed.

The Makefile builds the hand-off views below from a clean checkout. ``make
layout`` writes the GDS, the netlists and the parasitics of every level. The
top's own LEF, Liberty and SDC for the chip are not yet written.

========  =====================================================================
View      Content
========  =====================================================================
GDS       merged layout of the top, its partitions and the macros
LEF       outline, pins and obstructions, with the supply landings
Liberty   timing of the pins at the slow and fast corners, functional mode
Netlist   Verilog of the top and its partitions
SPEF      parasitics of the top and each partition at each corner
SDC       clocks, port budgets and modes of the pins
========  =====================================================================

The kit's SRAM model is a single typical view, so the Liberty and every timing
and power figure that rests on the macros are estimates.

2 Pins by Side
==============

The pins are placed by side toward the units that they connect to. The full
port list with budgets is in the Operand Register File Interface, section 1,
and the pin layers and counts are in the Operand Register File Specification,
section 9.3.

======  ==================================================  ====================
Side    Pins                                                Connects to
======  ==================================================  ====================
north   opd_valid, opd_warp, opd_id, opd_data, opd_ready,   execution lanes
        res_valid, res_tag, res_data, res_credit
west    clk, rst_n, op_valid, op_data, op_ready,            warp scheduler
        hint_valid, hint_warp, hint_delay
south   reg_clk, reg_rst_n, rp_req, rp_write, rp_addr,      chip control and test
        rp_wdata, rp_ack, rp_rdata, scan_en, scan_in,
        scan_out
east    none
======  ==================================================  ====================

The operand and result pins of lanes 4k to 4k+3 lie above slice k, so the
execution lanes are best placed in lane order from west to east.

3 Clocks and Resets
===================

clk runs at 800 MHz and must come from the source that clocks the warp
scheduler and the execution lanes. The chip's clock tree must balance those
units to the block's insertion delay (Operand Register File Specification,
section 10), so that the pin budgets hold. reg_clk runs at 100 MHz from any
source and is asynchronous to clk. In the shift mode both clocks run at
100 MHz.

rst_n resets the core domain and reg_rst_n the register port. Either can be
asserted asynchronously at any time, alone or with the other, and each must be
held low for the minimum time of the Operand Register File Interface, section
8.1, with both clocks running. The block releases each reset through its own
synchronizer. What each reset does alone is in the Operand Register File
Interface, section 8.

4 Result Credits
================

The unit that sends results keeps a credit count. rst_n resets it to zero, and
its reset must end no later than the block's, so that it is counting before the
first credit. It adds one for each cycle in which res_credit is high, subtracts
one for each cycle in which it drives res_valid, and may drive res_valid only
while the count is above zero. The block returns its first credits a fixed
number of cycles after rst_n rises (Operand Register File Interface, section
5.3), and the count never exceeds RESULT_DEPTH.

5 Warp Scheduler Obligations
============================

The warp scheduler must keep these rules, which the block does not check.

* A warp slot is below 24.
* A warp's exit is sent only after every result of that warp has been accepted
  at the result port.
* No operation reads a register whose result has not yet been accepted at the
  result port.
* In the final revision, the last-use bit of a source is set only on the last
  read before the register is written again. A later read of a released
  register returns an undefined value.

The replay hint tells the warp scheduler that an operation of the warp waits
for a bank and for how many cycles. It may use the hint to issue other warps
first and to time that warp's next issue. It may also ignore the hint, because
the block replays the operation itself.

6 Scan
======

The block has nine scan chains. Chains 0 to 7 run on clk through the four
slices, the scheduler and the top's clk flip-flops, and chain 8 holds the
reg_clk flip-flops. The chip's scan controller drives scan_en and scan_in and
reads scan_out in the shift mode, and it holds scan_en low in the functional
mode. While scan_en is high the macros' enables are held low and the bank
clocks stopped, so shifting leaves the arrays unchanged and draws no wake
current. The macros themselves are not on any chain.

7 Power
=======

The block has one supply, VDD and VSS, with no power switches. Bank sleep gates
clocks and enables only. Its supply pins are landings on M9 for the bump array
of the Operand Register File Specification, section 11, and the chip's bumps
must fall on them. The block keeps its static IR drop within 3 % of the supply
measured from those landings, and the package and bump drop is the chip's. The
block draws 370.5 mW in the workload run at the TT corner, of which each
slice takes 90.3 mW, and its own static drop from the bump landings is 2.11 %
on VDD and 1.83 % on VSS (run 010). Both figures rest on the macro's typical
view and are estimates.

8 Final Revision
================

The final revision keeps the base's outline, pins, macro placement and bump
pattern, so its LEF is the base's and the swap needs no change at the chip. It
honours the last-use bits of op_data and releases each register on its last
read. Banks then sleep in mid-warp, and the cache skips write-back of released
registers. The revision adds about 8 % of cells, so its Liberty, netlist, SPEF
and power change. The base stays available with the same pins as a fallback.
The final RTL awaits the shader compiler's freeze of the last-use encoding and
is not yet written.
