=====================================
Operand Register File Specification
=====================================

1 Design
========

The operand register file (orf) of a mobile GPU shader core holds 24 resident
warps of 32 registers. A register is 16 lanes of 32 bits, so the block stores
768 registers of 512 bits (48 KiB). It delivers the three source operands of
one warp operation per cycle at peak. Each of the GPU's 12 shader cores has one
orf. The block is built in ASAP7 for 800 MHz and closed at the SS corner
(0.63 V, 100 C) with OCV, with hold also checked at the FF corner.

Banks that no queued operation needs are put to sleep. A sleeping bank has its
clock and array enables held off and takes four cycles to wake. The product's
macros keep their data in a sleep mode that the kit's abstract views lack, so
the sleep wrapper of each bank stands in for it.

The block is a hierarchy of three levels. Each level name is also the module,
design and sign-off configuration name.

==========  ==================  ==========  ============  ===========  ======
Level       Instances           Base cells  Final cells   Macros       Layers
==========  ==================  ==========  ============  ===========  ======
orf_slice   u_slice0..u_slice3  22,000      about 22,900  12 each      M1-M6
orf_sched   u_sched             17,000      about 18,000  none         M1-M6
orf         top                 9,000 own   about 13,600  48, in the   M1-M7
                                            own           slices
==========  ==================  ==========  ============  ===========  ======

Slice k holds lanes 4k to 4k+3. The four slices hold every register at the same
bank and row and execute one command stream from the scheduler. No slice takes
a decision of its own. Where the command copies differ in timing (wake staging,
section 5.4), the difference is fixed by slice number.

The package orf_pkg holds every size below. NUM_COLLECTORS is set only there
and never by an override at an instance.

==============  =================  ==========================================
Parameter       Value              Meaning
==============  =================  ==========================================
NUM_COLLECTORS  4 (range 3 to 6)   operand collectors per slice
CACHE_ENTRIES   8                  result cache entries per slice
RESULT_DEPTH    6                  result buffer entries, equal to the credits
OUT_DEPTH       NUM_COLLECTORS+3   output FIFO entries per slice
INTAKE_DEPTH    8                  intake queue slots
REPLAY_DEPTH    4                  replay queue entries
WAKE_CYCLES     4                  wake command to first grant
CREDIT_DELAY    16                 cycles from the internal reset to the credits
==============  =================  ==========================================

2 Storage and Address Mapping
=============================

Register r of warp w has the address a = 32 w + r, which is {w, r} in 10 bits.
The bank is a mod 6 and the row is a div 6 (0 to 127), so consecutive registers
of a warp fall in different banks. For example, warp 3 register 7 is address
103, bank 1, row 17.

Each bank of a slice is two fakeregfile_128x64 macros (1R1W, separate read and
write clocks, 64-bit write mask). The lo macro holds lanes 4k and 4k+1 with
lane 4k in bits 31:0, and the hi macro holds lanes 4k+2 and 4k+3. The macro row
is the register row. A lane's write enable is 32 bits of the mask. A slice's
word of one register is 128 bits, with slice lane j (0 to 3) at bits
32j+31:32j.

The kit's behavioural model of the macro has the wrong ports, so the project
keeps its own model in macros/fakeregfile_128x64.sv behind the wrapper
orf_sram. It reads at the rising edge of rclk when ren_in is high and writes
the masked bits at the rising edge of wclk when wen_in is high. A read and a
write of one row at one edge return the old data in the model. The design never
issues them, and orf_sram asserts it.

The kit's Liberty for the macro is a single typical view (0.7 V, 25 C). It is
derated by 10 % for the slow corner, and every figure that rests on it is an
estimate. These include the macro's read access (218 ps typical), its power and
the sizes in section 9.

3 Units
=======

The units of each level are listed below.

=========  ===================  ================================================================
Level      Unit                 Function
=========  ===================  ================================================================
orf_slice  orf_bank (6)         two orf_sram macros, an orf_clock_gate and the awake flag
orf_slice  orf_rcache           eight 128-bit flop entries, written by lane, with a registered
                                operand read port and a write-back read port
orf_slice  orf_result_buffer    RESULT_DEPTH x 128-bit FIFO of result data
orf_slice  orf_xbar             six 128-bit bank read buses and the cache read bus to the slots
orf_slice  orf_collector        NUM_COLLECTORS collectors of three 128-bit slots, the output
                                FIFO and its output register stage
orf_sched  orf_lookahead        source banks of the queued operations, and the dispatched mask
orf_sched  orf_allocator        collector and output FIFO allocation, replay push and hint
orf_sched  orf_arbiter          per bank, the oldest of the 3 x NUM_COLLECTORS requests
orf_sched  orf_cache_directory  tags, lane-valid masks, dirty bits, LRU and write-back choice
orf_sched  orf_result_tags      pending result tags, a mirror of the slices' result buffers
orf_sched  orf_replay_queue     REPLAY_DEPTH operations that met a bank not awake
orf_sched  orf_wake_predictor   sleep and wake decision per bank index
orf_sched  orf_wake_sequencer   staged wake starts, at most two physical banks per cycle
orf        orf_intake           operation input register and the intake queue
orf        orf_live_table       one live bit per register and a live flag per bank
orf        orf_credit           initial and returned result credits
orf        orf_regport          four-phase register port and the control registers
orf        orf_reset_sync       two-stage reset synchronizer, one per clock domain
=========  ===================  ================================================================

Every partition input and output is registered at the partition boundary. The
one exception is the unregistered opd_ready copy into the slices (ordy_ready),
which advances the output FIFOs in the cycle in which a transfer takes place.
The partition port groups are cmd\_ (scheduler to one slice, one registered
copy per slice), iq\_ (intake queue to scheduler), live\_ and rel\_ (live
table), rtag\_ (result tag to scheduler), cred\_, ordy\_, hint\_, cfg\_ and
stat\_. They carry both revisions' signals from the start, and the base ties
the final-only signals off inside the partitions.

4 Pipeline
==========

Operations of one warp leave in the order in which they arrived. Operations of
different warps may pass each other only through the replay queue. Edges are
numbered as follows. Edge I captures the operation at the west pins. Edge G
loads the scheduler's command register with the grant, so the scheduler decides
in the cycle that ends at G.

==================  ======================================================  =========
Edge                Step                                                    Level
==================  ======================================================  =========
I                   operation input register                                orf
I+1                 intake queue slot written                               orf
I+2                 queue slots registered at the scheduler's input         orf_sched
G, at least I+3     collector allocated and first requests granted          orf_sched
G+1                 command registered at each slice's input                orf_slice
G+2                 read address sampled by the macro, cache read register  orf_slice
G+3                 read data through orf_xbar into the slot or FIFO entry  orf_slice
G+4                 output register stage loaded at the earliest            orf_slice
==================  ======================================================  =========

Grant to operand in a collector is three cycles, inside the six that the warp
scheduler is promised. A cache hit lands at the same edge as a bank read. The
output FIFO entry is reserved at allocation, and the last operand is written
into it together with the collector's other slots. A collector is therefore
free for allocation three cycles after its last grant. Any register added to
the crossbar adds a cycle to every collector's life, and the throughput model
must then be run again.

The slices carry out a command of cycle X as follows.

=============  ================================================================
Command        Effect in the slice
=============  ================================================================
alloc          collector and FIFO entry record warp, id and source mask at X+2
rd_valid[b]    macro read of rd_row[b] at X+2, data in the slot at X+3
crd_valid      cache entry read into the cache read register at X+2
done[c]        FIFO entry of collector c written and marked complete at X+3
res_valid      result buffer head written into cache entry res_entry at X+2
wb_valid       cache entry written to bank wb_bank, row wb_row, at X+2
wake, sleep    awake flag of the bank changes at X+2
=============  ================================================================

The scheduler relies on these consequences.

* A cache read granted in cycle G sees the results commanded in cycles up to
  G-1, and not one commanded in G.
* A write-back commanded in W carries the results commanded up to W-1. A result
  commanded in W lands after the write-back has read the entry, so the entry
  stays dirty.
* A bank read granted after W of a row written back in W returns the new data.
  A read and a write-back of one bank and row in one cycle never occur, and the
  scheduler asserts it.
* The scheduler masks a queue entry from its grant until the top's pop of that
  entry returns, so no entry is dispatched twice.

5 Result Cache and Hazard Rules
===============================

5.1 Result cache
----------------

Each slice holds CACHE_ENTRIES result entries of 128 bits. The directory is
kept once, in the scheduler, and holds per entry the address, a 16-bit
lane-valid mask, a dirty bit and the LRU order (the final revision adds a dead
bit). Each slice receives its four lane bits with every command. Results are
written into the cache by lane, and an entry is never filled from the bank on
allocation.

The scheduler applies these rules in every cycle, from registered state.

1. Results. The pending result tags are a FIFO of RESULT_DEPTH that mirrors the
   slices' result buffers. The head is looked up by address. On a hit its lanes
   are merged into the entry's mask and the entry becomes dirty. On a miss the
   victim is an invalid entry, or else the least recently used clean entry. If
   every valid entry is dirty, the head waits. One result is moved per cycle,
   and each move returns one credit.
2. Write-back. At most one dirty entry per cycle is written back, and only to a
   bank that is awake. The entry's lane mask is the macro write mask. The entry
   then becomes clean and stays valid.
3. Reads. A source is blocked while a pending result, including the head being
   moved in this cycle, names its address. Otherwise a hit with all 16 lanes
   valid is read from the cache. A hit with some lanes invalid that is dirty is
   blocked until its write-back has been issued. A miss, or a clean partial hit,
   reads the whole word from the bank.
4. Arbitration. Each bank grants its oldest request in allocation order, and
   the cache read port grants its oldest request. Only awake banks grant. When a
   collector's last source is granted, its FIFO entry is completed.

5.2 Hazards
-----------

Result visibility follows from rule 3. A result accepted at the result port at
or before the edge at which an operation is accepted is seen by that operation.
The warp scheduler must not issue a read of a register whose result is still
outstanding.

A read is served from the cache while the entry is valid, including during its
write-back, so a bank read and a bank write of one row never meet in a cycle. A
read of a partly valid dirty entry waits until the write-back has been issued,
then reads the whole word from the bank at least one cycle later. The bank then
holds every lane that the cache holds, and the lanes never written are
undefined.

Two results to one register are moved in arrival order, and each writes only
its own lanes.

An exit operation is not allocated while a result of its warp is still pending.
The warp scheduler sends a warp's exit only after every result of that warp has
been accepted, so a new warp in the same slot never receives an old result.

5.3 Allocation and replay
-------------------------

One operation is allocated per cycle. The candidate is the replay queue head if
all its source banks are awake, and otherwise the intake queue head. An intake
head is pushed to the replay queue, without holding a collector, when its warp
already has an entry there or when any of its valid sources is in a bank that
is not awake. A full replay queue stalls the intake head. Otherwise the
operation is allocated when a collector is free and the output FIFO has room,
and its requests take part in the same cycle's arbitration as the youngest. An
operation with no valid source is completed in its allocation command.

Every push to the replay queue also gives a replay hint with the warp and the
number of cycles until the operation's last bank that is not awake can be
granted, or zero when the push only keeps its warp's order. The hint is
informational.

5.4 Sleep, wake and staging
---------------------------

Each bank index is asleep, waking (with a countdown) or awake, and is asleep
after reset. A bank has demand when an intake queue entry, a replay entry, an
outstanding collector request, a dirty cache entry or a pending result names
it. A bank with demand is woken, and it cannot sleep until that demand is
served. Demand is what keeps a bank woken for a replayed operation awake until
the operation is dispatched.

A wake request gets a start cycle t, the later of the current cycle and the
sequencer's next free cycle, and the next free cycle becomes t + 2. The bank's
countdown starts at (t - now) + WAKE_CYCLES. The wake command goes to slices 0
and 1 in the cycle in which the countdown equals WAKE_CYCLES, and to slices 2
and 3 one cycle later. The bank can be granted when the countdown reaches 0. A
wake commanded in cycle T therefore sets the awake flags at T+2 and T+3, allows
the first grant in T+4, and reaches the macro at T+6. At most two physical
banks start in any cycle, and the scheduler asserts it. This follows the
staging of array clock enables in *DVFS, Voltage Droop, Adaptive Clocking, and
Thermal Management*, section 5.5 (Current ramp control). The limit of two
physical banks per cycle is the block's own. Sleep commands go to all four
slices at once, because turning a bank off draws no inrush.

An awake bank goes to sleep when sleep_enable is set, it has no demand, no
grant or write-back to it is commanded in this cycle, and either it holds no
live register or it has been idle for idle_limit cycles. Idle cycles are
counted since the last grant or write-back to the bank. Reads and writes
commanded up to the cycle before the sleep reach the macro before its awake
flag falls.

While scan_en is high, every bank clock gate is closed and the macro enables
are held low, whatever the bank state.

6 Throughput
============

The throughput model (model/throughput.py) runs the allocation, arbitration and
delivery rules above cycle by cycle. It draws three uniform source registers
per operation, grants the oldest request per bank, allocates one operation per
cycle and holds allocations while the output FIFO count has reached OUT_DEPTH.
Collectors are freed as section 4 states, and the count seen by the scheduler
lags each delivery by two cycles. The model has no cache hits, no sleep and no
stalls of opd_ready. Its mean collector life before conflicts is 3.5 cycles,
because 42 % of operations have two sources in one bank and 3 % have all three.

The table holds the model's figures (seed 20261, 600,000 cycles after
2,000 cycles of warm-up, standard error 0.0002). The last column is the rate
without the output FIFO limit.

==========  =========  =========  ======  ============  =============
Collectors  OUT_DEPTH  Ops/cycle  Target  Target met    Without limit
==========  =========  =========  ======  ============  =============
3           6          0.748      0.70    yes           0.788
4           7          0.860      0.80    yes           0.953
5           8          0.946      0.80    yes           0.995
6           9          0.988      0.80    yes           1.000
==========  =========  =========  ======  ============  =============

NUM_COLLECTORS may take only a value whose modelled rate meets its target.
Among those it is set after the first synthesis to bring the slice nearest
22,000 cells. The start value is 4. The testbench's workload run measures the
rate on the RTL of both revisions, and that figure is not yet run.

7 Partition Port Budgets
========================

The clock period is 1,250 ps and the setup uncertainty 40 ps, so a register to
register path has 1,210 ps. Every partition input and output is registered, so
each crossing of the top is one full cycle, shared as follows.

=================================================  ========
Share of a crossing                                Budget
=================================================  ========
Driving side, clock to Q and buffers to its pin    350 ps
Top wire and repeaters                             500 ps
Receiving side, pin to register and setup          360 ps
Total, the period less the uncertainty             1,210 ps
=================================================  ========

A partition input is therefore constrained with an input delay of 850 ps and a
partition output with an output delay of 860 ps. The same split holds between a
partition and a top unit. The flat timing of the whole block, with the built
clock trees, checks these crossings together with the skew between partitions.

The pin budgets of the top leave the times below inside the block. The die's
north pins lie 75 ps of top wire from the slices' own north pins.

==========  ===================================  ========
Path        Split                                Inside
==========  ===================================  ========
op\_ in     pin to the top's input register      710 ps
op_ready    top register to pin                  710 ps
res\_ in    top 75 ps, slice 510 ps              585 ps
res_credit  top register to pin                  585 ps
opd\_ out   slice 585 ps, top 75 ps              660 ps
hint\_ out  top register to pin                  610 ps
rp\_        register port flip-flops on reg_clk  5,960 ps
==========  ===================================  ========

opd_ready is the timing exception. It arrives 550 ps after the clock edge,
which leaves 1,250 - 550 - 40 = 660 ps from the pin. The top's buffer tree to
the four slices takes 150 ps, so ordy_ready arrives at each slice pin at about
700 ps and is constrained there with that input delay. The slice then has
510 ps to steer the load enable of its output register stage. ordy_ready drives
only that enable and the top's pop register, and no output depends on it
combinationally.

The other timing exceptions are these, each with its reason.

* clk and reg_clk are asynchronous groups. The register port's request fields,
  acknowledge and read data cross through two-flop synchronizers, and the data
  buses are held stable while the synchronized control is sampled. Those paths
  carry a datapath-only maximum delay of one clk period instead of a false path,
  so the data settles before the control that samples it.
* The raw rst_n and reg_rst_n pins gate the port outputs combinationally (section
  12), and those paths carry a maximum delay of one clk period.
* scan_en is held low in the functional mode and high in shift.

8 Utilization
=============

Utilization is standard-cell area over the core area less the macros' area.
Only that basis turns the final revision's 4 % more slice cells and 6 % more
scheduler cells into its stated starting figures.

=========  ====  =====  ====================================================
Level      Base  Final  Derivation of the base figure (section 9.1)
=========  ====  =====  ====================================================
orf_slice  51 %  53 %   3,200 um² of cells over 9,700 - 3,370 um² of core
orf_sched  55 %  58 %   2,090 um² of cells over 3,800 um² of core
=========  ====  =====  ====================================================

SLVT cells are at most 35 % of each level's cells.

9 Floorplan
===========

9.1 Outline
-----------

The die is a rectangle. The four slices stand in a row along the north edge,
slice 0 at the west, each under its own operand and result pins. A south band
holds the scheduler in the middle, so that its paths to slice 0 and slice 3 are
equal. The top's intake queue and live table lie west of it near the operation
pins, and the register port east of it near the south pins. A strip along the
north edge holds the top's north port buffers, the opd_ready buffer tree, the
result tag register, the credit register and the pop register.

The sizes below are estimates to be replaced with the figures of the first
synthesis.

=============================  ======================  ===================================================
Item                           Estimate                Derivation
=============================  ======================  ===================================================
Macro                          8.36 x 33.6 um          kit LEF, 281 um², pins on M4 along one long edge
Slice macro area               3,370 um²               12 macros
Slice cell area                3,200 um²               about 5,200 flip-flops and the crossbar
Slice core                     96 x 101 um             width 4 x 8.36 + 2 x 31.3, height 3 x 33.6
                                                       (374 rows of 0.27 um)
Scheduler cell area            2,090 um²               about 0.12 um² per cell
Scheduler core                 88 x 43.2 um            3,800 um², 160 rows set by its west pins
Top's own area                 4,000 um²               sized for the final revision, 1,600 um² of it
                                                       in a 4 um north strip
Channel, slices to south band  12 um                   the limit, for the cmd\_ wires of two slices
Channel, slice to slice        4 um
Die                            about 400 x 160 um      width 4 x 96 + 3 x 4 + 4, height 4 + 101 + 12 + 43
=============================  ======================  ===================================================

The channel between the slices and the south band carries the cmd\_ copies of
two slices on each side of the scheduler. It holds about 770 horizontal tracks
on M2, M4 and M6, against 324 wires.

9.2 Slice
---------

The twelve macros stand in four full-height columns of three. The outer columns
abut the slice's west and east edges with their pins facing inward, and the
middle pair stands back to back. No row narrower than 14 um is then left beside
a macro, because such rows get no tap cells. Each facing pair of columns
borders one channel. Channel A serves banks 0 to 2 and channel B banks 3 to 5,
and the lo and hi macros of one bank stand opposite each other across their
channel. The result buffer and the cache sit at the north end of the channels
next to the write pins, and the collectors, crossbar and output FIFO across the
north part. Read data flows north and write data south.

9.3 Pins
--------

The pins of each level are placed by side as follows.

=========  =====  ===================================================  ================
Level      Side   Pins                                                 Layer and pitch
=========  =====  ===================================================  ================
orf_slice  north  opd_data, res_data, opd_valid, opd_warp, opd_id,     M5, 0.144 um
                  res_valid, ordy_ready (536)
orf_slice  south  cmd_data (162), clk, rst_n, scan ports               M5, 0.288 um
orf_sched  north  cmd_data (648)                                       M5, 0.096 um
orf_sched  west   hint\_, iq\_, rtag\_, live_any, rel\_, cred_return,  M4, 0.096 um and
                  ordy_pop (681)                                       M6, 0.128 um
orf_sched  east   cfg\_, stat\_                                        M4, 0.096 um
orf_sched  south  clk, rst_n, scan ports                               M5, 0.288 um
orf        north  opd\_, res\_ (2,113)                                 M5 and M7
orf        west   clk, rst_n, op\_, hint\_ (79)                        M4 and M6
orf        south  reg_clk, reg_rst_n, rp\_, scan\_ (96)                M5
=========  =====  ===================================================  ================

A slice's north pins take 77 um of its edge. Its operand and result bits of one
lane pair are interleaved, so the result and operand wires of a lane stay
together. The scheduler's west pins give 18 pins per um, so its 681 west pins
need 37 um of edge, and 160 rows leave margin for the corners. At the die's
north edge the 512 data pins of slice k lie on M5 straight above the slice's
own pins. The other 65 north pins lie on M7 at 0.192 um above the 22 um that
slice 0's data pins leave free.

10 Clocking
===========

The clocks are clk (1.25 ns) and reg_clk (10 ns, asynchronous to clk). The
modes are func, and shift with both clocks at 10 ns and scan_en high. The
uncertainty is 40 ps for setup and 8 ps for hold.

clk enters at the west edge. The top builds a trunk to each partition's clock
pin and to its own register groups, and each partition builds its own tree.
Insertion delay is at most 600 ps from the clk pin to every register and macro
clock pin, and skew at most 100 ps across the whole block measured flat. The
budget is 300 ps for the top's trunk and 250 ps inside a partition. The four
slices have equal internal latency, and the top balances the scheduler and its
own registers to them.

Each bank has one orf_clock_gate (ICGx1_ASAP7_75t_R with its test enable tied
low) that clocks both macros. Its enable is awake and not scan_en. These 24
gates are the only clock gates unless synthesis adds more, and no flip-flop
sits behind one. reg_clk enters at the south edge and clocks only the register
port's own flip-flops and its reset synchronizer.

11 Power Grid
=============

Each partition has M1 and M2 follow-pin rails and straps on M5 and M6 that also
cross the macros, which block M1 to M4. Its supply pins are on M6. The top
carries its grid on M7 to M9 and connects to the partitions' M6 pins through
M7. Static IR drop is at most 3 % per rail in total, shared as 0.8 % inside a
partition and 2.2 % in the top, because the two levels' drops add.

The sign-off command takes each macro at 2.0 mW, added to the power that the
macro's Liberty gives for its clock activity (about 4.3 mW for an awake macro).
A slice may then draw about 75 mW, and its own drop is estimated at 0.6 to 0.8
%. Both figures rest on the typical macro Liberty and are estimates.

The top is fed from a bump array whose pitch is derived here.

* The top's share is 2.2 % of 0.63 V, or 13.9 mV. Half of it, 6.9 mV, is left
  for the lateral spread in M8 and M9, and the rest for M7, the via stacks and
  the top's own cells.
* The densest load is a slice, 75 mW over 9,700 um², which is 12.3 uA per um²
  at 0.63 V.
* The platform's RC table gives M7 12.5 ohm per um at 0.032 um width, or
  0.40 ohm per square, and M8 and M9 are taken as no better. Each rail's straps
  cover a quarter of each of M8 and M9, so the mesh is 1.6 ohm per square.
* For a sheet fed at a square array of landings of pitch p, each a quarter of p
  wide, a finite-difference solution of one cell gives a largest drop of
  0.16 J R p².
* So p² = 6.9 mV / (0.16 x 12.3 uA/um² x 1.6 ohm) = 2,200 um², and each rail's
  bumps may be at most 47 um apart.

With VDD and VSS bumps in a checkerboard, the bump pitch is p / 1.41, or 33 um.
The array is set at a 30 um pitch, which brings the lateral drop to 0.9 %. The
IR figures of the first full runs replace this estimate, and the split is
revisited only if one level fails while the other has room.

12 Resets and Scan
==================

Each clock domain has its own active-low reset, asserted asynchronously at the
pin and released through orf_reset_sync, two plain flip-flops. Every other
flip-flop uses the synchronized reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset, and only control flip-flops are reset. The
top ANDs its registered op_ready, res_credit, opd_valid and hint_valid with the
raw rst_n pin, and rp_ack with the raw reg_rst_n pin, so no port accepts a
transfer from the moment its reset pin falls. These are the only combinational
uses of the raw resets. The behaviour at the pins is specified in the Operand
Register File Interface, section 8.

Scan uses the ASAP7 scan flip-flops (SDFH), swapped in after the floorplan and
stitched by location after a first global placement. The RTL carries the scan
ports and ties their outputs low. Each partition has eight chains on clk. At
the top, chain i (0 to 7) runs from scan_in[i] through slices 0 to 3, the
scheduler and the top's own clk flip-flops to scan_out[i], and chain 8 holds
the reg_clk flip-flops. A clk chain holds about 3,000 flip-flops, an estimate.
Shift runs at 100 MHz with a 2.5 ns port budget, and scan_en gets a buffer tree
at every level. While scan_en is high the macro enables are low and the bank
clock gates closed, so shifting neither writes the arrays nor turns all 24
banks on at once.

13 Register Map
===============

The register port is a four-phase request and acknowledge handshake on reg_clk
with 8-bit word addresses and 32-bit data. Seven registers are mapped. ID reads
a fixed value, CTRL holds sleep_enable and idle_limit, STATUS shows the awake
banks and an empty intake queue, OPS, REPLAYS and WAKES count events since the
core reset, and SCRATCH is a free register. The full map, the handshake and the
reset behaviour are in the Operand Register File Interface, sections 6 to 8.

14 Revisions
============

Two revisions are delivered, and the base stays as the fallback.

The base releases a warp's registers when its exit operation is allocated. It
ignores the last-use bits of op_data and ties the rel_last\_ outputs off.

The final revision releases each register on its last read, as the shader
compiler marks it in the last-use bits. The release clears the register's live
bit when the operation is allocated, which is before its operand set leaves, so
a later result of the same warp always follows the release. The cache entry of
a released register is marked dead only after the last read has been granted,
and a dead entry skips its write-back. A bank whose live registers are all
released may sleep in mid-warp, once the read has been granted. The final
revision adds about 8 % of total cells, most of them in the top's live table.
It is implemented in the base's outlines, pins and macro placement, which its
sign-off configurations hold in a frozen table. Its RTL awaits the compiler's
freeze of the last-use encoding and is not yet written.

15 Protocol Models
==================

The bank, cache and result rules of section 5 are model-checked in Murphi at
the smallest size at which requests collide. make model runs the models outside
CI, and each counterexample becomes a test in tests/cases.

The pipeline model (model/orf_pipeline.m) steps the scheduler and the slices
cycle by cycle with all their tables, the command delays of section 4 and only
the stalls and bypasses stated here. It holds two collectors, three banks, two
lanes, four register addresses in two warps, two cache entries, two result
buffer entries, an output FIFO of two, an intake queue of four and a replay
queue of two, with two operations and two results in flight. The sender of
results has its own reset and credit count. The model checks the following.

* Ownership. Each register has at most one cache entry, and no operation,
  operand set or queue entry is dispatched or delivered twice.
* Data. Every operand is the result that section 5.2 makes visible, or zero for
  an invalid source. The cache holds every valid lane and the bank every clean
  lane.
* Order. Operand sets leave in allocation order and in each warp's order, and
  an exit never passes a result of its warp.
* Hazards. No bank is read or written asleep or granted before its wake
  completes, no bank read meets a write of its row, at most two physical banks
  start per cycle, and no credit is returned while the sender is in reset.
* Deadlock. Once input stops, every operation and result completes.

Each rule of section 5 can be switched off in the model to show that the checks
find its failing case. The message model of the bank and cache messages, in
which a message that a state does not expect is an error, is not yet written.
Neither model has been run, and what each leaves out is not yet stated.

16 Verification and Status
==========================

The top-level testbench is written from this specification and the Operand
Register File Interface, apart from the RTL. Each run below is selected by the
plusarg ``+test=NAME``.

===========  =====================================================================
Run          Content
===========  =====================================================================
workload     all 24 warps resident, three uniform sources, results 8 to 24 cycles
             after the operands, opd_ready high, prints FIGURE ops_per_cycle and
             FIGURE collectors
stalls       random opd_ready stalls, every operand set delivered once and in order
sleep_burst  a burst that finds every bank asleep
partial      random partial lane masks against the reference model
exit         exits right after a warp's last result, and slot reuse
core_reset   rst_n alone in mid-traffic, and an access in the first cycle after it
reg_reset    reg_rst_n alone in mid-traffic, and an access in the first cycle after it
full_rate    one operation per cycle, no operation delivered twice
regport      every register, and unmapped addresses
wake_replay  replayed operations whose banks were woken for them
credit       initial credits after reset, with the sender counting from zero
wb_hazard    reads of partial dirty entries meeting their write-back
===========  =====================================================================

Sign-off uses the installed command with one configuration per level and
revision. The project's own scripts cover flat timing across the hierarchy,
insertion delay and skew, utilization and channels, the SLVT share, scan shift
through every chain, the four-state reset simulation and the final revision's
frozen macro placement.

The RTL is not frozen. No synthesis, placement or sign-off run has been made,
so the cell counts, sizes and IR figures above are estimates, and every
measured figure is not yet run.
