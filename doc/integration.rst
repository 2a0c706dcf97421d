=========================================
Operand Register File Integration Notes
=========================================

1 Block and Revisions
=====================

The block orf is one shader core's operand register file, delivered as a hard
macro. It contains four orf_slice partitions, one orf_sched partition and the
top's own logic, each hardened on its own and assembled at the top, with 48
SRAM macros inside the slices. Chip integration sees only the top, a rectangle
of 470.178 x 150.390 um. The block routes its signals on M1 to M7 and carries
its supply straps on M7. M8 and M9 over the block belong to the chip, for its
power grid and its own wires, and the chip routes nothing on M1 to M7 inside
the outline.

Two revisions share the outline, pins, macro placement and supply pins, so
either fits the same place in the chip. The base revision releases a warp's
registers when the warp exits, and ignores the last-use bits of op_data. The
final revision releases each register on its last read, as the shader
compiler marks it (Operand Register File Interface, section 2.1), so banks may
sleep in mid-warp. Use the final revision with a compiler that sets the
last-use bits by the interface's rules. Use the base revision where the bits
may be missing or unreliable, since it ignores them and never loses a value
to a wrong bit. The interface's timing, budgets and reset behaviour are the
same for both.

The final revision carries CTRL bit 1, release_disable, and its ID reads
0x0F0A0102. With the bit at 0, which is its reset value and
what every earlier driver writes, the final revision releases on last read as
before. With the bit at 1 it releases registers only at warp exit, as the
base does, and keeps the final revision's other behaviour. A chip that takes
the final revision but cannot trust the compiler's marks writes CTRL with bit
1 set (0x00001003 with the other fields at their reset values) after every
core reset, and holds op_valid low until rp_ack of that write has risen
(Operand Register File Interface, section 8.5). A register port reset alone
leaves the bit as it is. Where no final revision is wanted at all, the base
stays the fallback.

2 Hand-off Views
================

``make handoff`` writes the views of one revision of the top into
``build/handoff/REVISION``, after ``make layout``, and checks each with the
tools that read it. The base revision is the default, and
``HANDOFF_REVISION=final`` takes the final one, whose top and scheduler
are those of ``build/final``. Every
view comes from the routed databases, so the views of a revision always
belong to one layout. The table lists them.

=========  ===================================  ===========  =======================================
View       Files                                Corner/mode  Use at the chip
=========  ===================================  ===========  =======================================
GDS        orf.gds                              none         streamed in for the chip's layout
LEF        orf.lef                              none         placement, routing and the supply grid
Liberty    orf_SS.lib, orf_TT.lib, orf_FF.lib   func         timing of the chip with the block whole
Netlist    orf.v                                none         flat timing, simulation, equivalence
SPEF       LEVEL_SS.spef, _TT, _FF per level    each corner  flat timing with orf.v
SDC        orf.func.sdc, orf.shift.sdc          each mode    the block's clocks, modes and budgets
=========  ===================================  ===========  =======================================

2.1 Abstract
------------

The abstract is 470.178 x 150.39 um, with its origin at the die's lower left
corner. It covers M1 to M7 whole and leaves M8 and M9 free for the chip's
grid. Each pin is opened in the obstruction of its layer, so that a chip
wire can end on it. Its pins are these.

=======  ======================================================================
Pins     Shapes
=======  ======================================================================
signal   2,288 pins on M4 to M7 at the north, west and south edges, as placed in
         the Operand Register File Specification, section 9.3
VDD      44 straps on M7 across the block, 0.544 um wide, and the M1 and M2
         rail ends at the east and west edges
VSS      44 straps on M7, beside the VDD straps, and the M1 and M2 rail ends
=======  ======================================================================

The chip's grid must land on the M7 straps from M8. The openings around a
signal pin reach one layer spacing beyond its sides and 2.5 spacings beyond
its ends. Those around a supply strap reach one spacing all round.

2.2 Timing Views
----------------

Each Liberty view holds the block as one cell at one corner, in the
functional mode, with the partitions' routed views inside it.

======  =========  ===========
Corner  Supply     Temperature
======  =========  ===========
SS      0.63 V     100 C
TT      0.70 V     25 C
FF      0.77 V     0 C
======  =========  ===========

A view holds a setup and a hold check on every input that a register takes,
early and late clock-to-output arcs on every output, combinational arcs from
rst_n to op_ready, res_credit, opd_valid and hint_valid and from reg_rst_n to
rp_ack, and the clock tree delay from
clk and reg_clk to the block's registers. Its checks already carry the
block's on-chip variation derates (0.95 early, 1.05 late). Its delay arcs do
not, so the chip's SDC must derate the block's cell delays as it derates its
own, and must not derate its checks again.

A view times the inputs of each gate one by one. Where one input reaches a
gate on two pins, as rp_req reaches the next-state gate of each rp_rdata bit
through the load enable and its complement, the timer's default reads those
pins as switching together when the input is timed alone, and would put up
to 7.7 ps on the view's setup arc that flat timing of the block does not
read. ``make handoff`` holds every port figure of the views at SS and FF
within 5.0 ps of flat timing, which keeps the joint reading; they lie
within 3.9 ps (base) and 3.6 ps (final) in run 031.

These inputs have no arc in a view:

* scan_en, which the functional mode holds low. The shift SDC leaves it free
  and bounds both of its transitions to one clk period from the pin into
  every scan flip-flop, clock gate test enable, bank clock gate and awake flag
  clear, as an asynchronous input. The chip judges these paths on the netlist
  and parasitics with the shift SDC (section 2.5). Flat, its tree takes at
  most 633.5 ps (base) and 705.5 ps (final) from the pin to its 30,848 and
  31,029 loads at SS, and 349.3 and 390.9 ps at FF (run 030).
* The bits of op_data and res_tag that the block never reads. These are the 38
  last-use and reserved bits in the base revision and the 35 reserved bits in
  the final revision, whose views check op_data[25:23].

A view holds no path exception. The paths from rst_n and reg_rst_n, which
the block's SDC bounds by set_max_delay with clock latency ignored, are timed
in a view as ordinary setup and hold checks, so their exceptions must stand
in the chip's SDC.

2.3 Clock Insertion Delay
-------------------------

The port budgets of the Operand Register File Interface, section 1, count
from the mean clock arrival at the block's own registers. The chip's clock
tree must bring its units' clock to that arrival, so that the budgets hold.
The table gives the mean arrival from the clock pin, with the block's drivers
and derates, over the top's 81 reg_clk registers and its own clk registers,
1,691 in the base and 1,786 in the final revision (run 030).

======  ======================  ======================  ==================  ==================
Corner  clk, base, early/late   clk, final, early/late  reg_clk, base       reg_clk, final
======  ======================  ======================  ==================  ==================
SS      402.9 / 468.8 ps        390.8 / 453.1 ps        52.8 / 63.4 ps      63.3 / 75.2 ps
TT      300.9 / 348.4 ps        290.3 / 335.2 ps        38.6 / 46.0 ps      45.8 / 54.1 ps
FF      242.4 / 279.7 ps        233.4 / 268.2 ps        31.0 / 36.7 ps      36.4 / 42.7 ps
======  ======================  ======================  ==================  ==================

Counted from these arrivals, the block's budgets are met at every port and
corner, by at least 111.5 ps of setup and 10.6 ps of hold in the base revision
and by at least 107.2 ps of setup and 12.7 ps of hold in the final revision
(run 030). The chip must balance to the arrivals of the revision that it
takes.

2.4 Constraints
---------------

The SDC of each mode is the block's own, written out pin by pin on the flat
netlists, so it serves flat timing with ``orf.v`` and needs no script of the
project. Each port delay counts from one register of the netlist, which may
lie inside a partition, and the lists of register pins in the reset bounds
name every register of the block. Every input is driven by BUFx4_ASAP7_75t_R
of the corner's library and every output loads 4 fF. The clock-domain
crossings between clk and reg_clk and the reset bounds are the exceptions. In
the shift SDC scan_en is bounded in the same way as the resets, because it
reaches the flip-flops of both clocks.

2.5 Netlist and Parasitics
--------------------------

``orf.v`` holds the routed netlists of orf_slice, orf_sched and orf, in that
order, and links on the kit's cells and the register file macro. Each level
has its own parasitics at each corner. A partition's file is read under each
of its instances (u_slice0 to u_slice3, u_sched) with ``read_spef -path``,
and every driver with a load is then annotated. The kit's extraction rules
hold a single model, so the three corners' files carry the same values.

2.6 Layout
----------

``orf.gds`` is the merged layout of the top and the partitions, on the kit's
layer map: drawing on datatype 0, pin shapes on 251 and labels on 2. Every pin
has a label on its own shape. The 48 register file macros are empty cells,
because the kit has no layout of them.

3 Pins by Side and Layer
========================

The pins are placed by side toward the units that they connect to. The full
port list with budgets is in the Operand Register File Interface, section 1.

======  =====================================================  ====================  ==================
Side    Pins                                                   Layer and pitch       Connects to
======  =====================================================  ====================  ==================
north   opd_data, res_data (2,048)                             M5, 0.144 um          execution lanes
north   opd_valid, opd_warp, opd_id, opd_ready, res_valid,     M7, 0.128 um          execution lanes
        res_tag, res_credit (65)
west    clk, rst_n, op_valid, op_data, op_ready, hint_valid,   M4, 0.096 um and      warp scheduler
        hint_warp, hint_delay (79)                             M6, 0.128 um
south   reg_clk, reg_rst_n, rp\_, scan_en, scan_in,            M5, 0.288 um          chip control, test
        scan_out (96)
east    none
======  =====================================================  ====================  ==================

The operand and result pins of lanes 4k to 4k+3 lie above slice k, so the
execution lanes are best placed in lane order from west to east. The 65 M7
pins lie above slice 0 and keep 0.30 um from the supply straps.

4 Clocks and Resets
===================

clk runs at 800 MHz and must come from the source that clocks the warp
scheduler and the execution lanes. The chip's clock tree must bring those
units' clock to the block's mean register arrival of section 2.3, so that the
port budgets hold. Inside the block, insertion delay is at most 600 ps and
skew at most 100 ps, measured flat (Operand Register File Specification,
section 10). reg_clk runs at 100 MHz from any source and is asynchronous to
clk. In the shift mode both clocks run at 100 MHz.

rst_n resets the core domain and reg_rst_n the register port. Either can be
asserted asynchronously at any time, alone or with the other, and each must be
held low for the minimum time of the Operand Register File Interface, section
8.1, with both clocks running. The block releases each reset through its own
synchronizer. What each reset does alone, in both revisions, is in the
Operand Register File Interface, section 8.

5 Result Credits
================

The unit that sends results keeps a credit count. rst_n resets it to zero, and
its reset must end no later than the block's, so that it is counting before the
first credit. It adds one for each cycle in which res_credit is high, subtracts
one for each cycle in which it drives res_valid, and may drive res_valid only
while the count is above zero. The block returns its first credits a fixed
number of cycles after rst_n rises (Operand Register File Interface, section
5.3), and the count never exceeds RESULT_DEPTH.

6 Warp Scheduler Obligations
============================

The warp scheduler must keep these rules, which the block does not check.

* A warp slot is below 24.
* A warp's exit is sent only after every result of that warp has been accepted
  at the result port.
* No operation reads a register whose result has not yet been accepted at the
  result port.
* In the final revision, a last-use bit is set only on the last read of the
  register before it is written again, and only when the register is dead in
  all 16 lanes (Operand Register File Interface, section 2.1). Until a result
  writes it again, every lane of a released register reads undefined.

The replay hint tells the warp scheduler that an operation of the warp waits
for a bank and for how many cycles. It may use the hint to issue other warps
first and to time that warp's next issue. It may also ignore the hint, because
the block replays the operation itself.

7 Scan
======

The block has nine scan chains. Chains 0 to 7 run on clk from scan_in[i]
through the four slices (803 or 804 flip-flops each), the scheduler (356 or
357, and 367 in the final revision) and 211 or 212 of the top's own
flip-flops (223 or 224 in the final revision) to scan_out[i], 3,779 to 3,785
flip-flops a chain (3,802 to 3,807 in the final revision). Chain 8 holds the
81 reg_clk flip-flops (run 030). The chip's scan
controller drives scan_en and scan_in and reads scan_out in the shift mode, and
holds scan_en low in the functional mode. While scan_en is high the macros'
enables are held low and the bank clocks stopped, so shifting leaves the
arrays unchanged and draws no wake current. The 24 bank awake flags are plain
flip-flops that clear while scan_en is high, so the capture edge that follows
a load starts no bank. A pattern must use one capture edge per load, because a
second one would start every bank whose wake command was loaded. The macros
themselves are on no chain, and neither are the spare flip-flops (prefix
spare\_).

8 Supply and the Chip's Grid
============================

The block has one supply, VDD and VSS, with no power switches. Bank sleep gates
clocks and enables only. Its supply pins are its 44 VDD and 44 VSS straps on
M7, 0.544 um wide, running north to south over the whole block at a pitch of
10.8 um for each net, as the abstract shows (section 2.1). The chip's grid
must land on every one of these straps from M8, with its M8 straps at most
20 um apart over the block, so that the spread along M7 between landings stays
within 0.64 % of the supply (Operand Register File Specification, section 11).
The chip may run its M8 and M9 grid and wires anywhere over the block.

The block keeps its static IR drop within 3 % of the supply measured from the
landings, 0.8 % inside a partition and 2.2 % in the top. Sign-off fed from
the M7 pins measured 0.92 % on VDD and 0.73 % on VSS in the top and 0.35 %
inside a slice (run 017, base revision). In release 1.3 (run 026) the top
measured 0.69 % on VDD and the slice 0.25 %. In release 1.3.1 (run 028) the
block draws 273.4 mW in the workload run at the TT corner, each slice 65.9 mW,
and the final revision 273.6 mW with or without release_disable, against
356.9 and 357.1 mW in release 1.2, since each macro's write clock now runs
only for writes and wakes. The figures rest on the macro's typical view and
are estimates.

Release 1.3 gates each macro's write clock per write (Operand Register File
Specification, section 5.6), so the block's clock load changes from cycle to
cycle more than before. The chip's supply must allow for the largest rise of
clocked macro clock pins from one cycle to the next, which the design bounds
at 16 pins, a staged wake of two physical banks and a write after an idle
cycle. At 1.345 pJ a transition, rise and fall, that is 43.0 pJ more in one
cycle, or 49.2 mA averaged over the 1.25 ns cycle at 0.70 V, against 8 pins
and 24.6 mA in release 1.2. In simulation (make clock-step, run 026) the
sign-off workload reaches 12 pins (36.9 mA) on both revisions, and the
six-warp run reaches the full 16 pins on the final revision, 59 times. Bank
starts stay at two physical banks a cycle.

Release candidate 1.4 gates the clocks of register groups (Operand Register
File Specification, section 5.7), so up to about 1,500 flip-flops a slice
also start at one edge after an idle cycle. A flip-flop's clock pin takes
1/2,151 of a macro clock pin's energy, and the chip should allow for a
combined step of about 19 macro pin equivalents, 58 mA over a cycle. In
simulation (make clock-step, run 030) the combined step is 12.00 pin
equivalents (36.9 mA) on the sign-off workload of both revisions and 16.99
(52.2 mA) on the final revision's six-warp run. The block draws 248.7 mW
(base) and 249.1 mW (final) on the workload run, each slice 60.4 mW, and its
top measured 0.63 % static drop on VDD (run 030). These figures are
estimates on the macro's typical view.
