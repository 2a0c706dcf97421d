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
design and sign-off configuration name, and section 8 gives the cells of each.

=========  ==================  ===========  ========
Level      Instances           Macros       Layers
=========  ==================  ===========  ========
orf_slice  u_slice0..u_slice3  12 each      M1 to M6
orf_sched  u_sched             none         M1 to M6
orf        top                 48, in the   M1 to M7
                               slices
=========  ==================  ===========  ========

Slice k holds lanes 4k to 4k+3. The four slices hold every register at the same
bank and row and execute one command stream from the scheduler. No slice takes
a decision of its own. The four command copies differ only in the wake stage,
which is fixed by slice number (section 5.4), and in res_lanes and wb_lanes,
which carry each slice's own four lanes of the result and write-back masks.

The package orf_pkg holds every size below. NUM_COLLECTORS is set only there
and never by an override at an instance.

==============  =================  ==================================================
Parameter       Value              Meaning
==============  =================  ==================================================
NUM_COLLECTORS  3 (range 3 to 6)   operand collectors per slice, chosen in section 6
CACHE_ENTRIES   8                  result cache entries per slice
RESULT_DEPTH    6                  result buffer entries, equal to the credits
OUT_DEPTH       NUM_COLLECTORS+3   output FIFO entries per slice
INTAKE_DEPTH    8                  intake queue slots
REPLAY_DEPTH    4                  replay queue entries
WAKE_CYCLES     4                  wake command to first grant
CREDIT_DELAY    16                 cycles from the internal reset to the credits
==============  =================  ==================================================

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
the IR figures in section 11.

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
orf_sched  orf_lookahead        the scheduler's own intake head and the source banks of the queue
orf_sched  orf_allocator        collector and output FIFO allocation, replay push and hint
orf_sched  orf_arbiter          per bank, the oldest of the 3 x NUM_COLLECTORS requests, and in
                                the final revision the slots' release marks and entry kills
orf_sched  orf_cache_directory  tags, lane-valid masks, dirty bits, LRU and write-back choice,
                                and in the final revision the drop of dead entries
orf_sched  orf_result_tags      pending result tags, a mirror of the slices' result buffers
orf_sched  orf_replay_queue     REPLAY_DEPTH operations that met a bank not awake
orf_sched  orf_wake_predictor   sleep and wake decision per bank index
orf_sched  orf_wake_sequencer   staged wake starts, at most two physical banks per cycle
orf        orf_intake           operation input register and the intake queue
orf        orf_live_table       one live bit per register and a live flag per bank index
orf        orf_credit           initial and returned result credits (section 5.5)
orf        orf_regport          four-phase register port and the control registers
orf        orf_reset_sync       two-stage reset synchronizer, one per clock domain
=========  ===================  ================================================================

Every partition input and output is registered at the partition boundary, and
the synchronized core reset is registered once more at each partition input. Two
slice inputs are exceptions. The opd_ready copy (ordy_ready) is not registered,
so that it advances the output FIFOs in the cycle in which a transfer takes
place. scan_en is not registered either, because a flip-flop holding it would
itself sit in a scan chain, and the first shift edge could then clock and enable
the macros. The partition port groups are cmd\_ (scheduler to one slice, one
registered copy per slice), iq\_ (intake queue to scheduler), live\_ and rel\_
(live table), rtag\_ (result tag to scheduler), cred\_, ordy\_, hint\_, cfg\_
and stat\_. They carry both revisions' signals from the start. The only
final-only signals are rel_last_valid and rel_last_addr, which the base's
scheduler ties off, and the slices are the same in both revisions.

A slice loads its command fields in every cycle, except the write-back
fields (bank, row, lanes and cache entry) and the cache read entry, which load
only with their own valid and in reset. The write-back entry selects the
cache word that drives the 128-bit write-back data bus to all six banks, and
the cache read entry the word that the cache read register takes after a
cache read command (section 5.7), so a field that followed the scheduler's idle commands toggled these
long buses in cycles that no access uses. Holding them took the slice from
66.27 to 65.93 mW on the workload run (runs 026 and 027). The held fields are
read only together with their valid, so no port sees any difference, cycle
for cycle, and the bench's workload figures are unchanged.

4 Pipeline
==========

Operand sets leave in allocation order. The operations of one warp are allocated
in the order in which they arrived, and operations of different warps pass each
other only through the replay queue. Arrival order therefore holds within a warp
and not across warps (case arrival_order, section 15). Edges are numbered as
follows. Edge I captures the operation at the west pins. Edge G loads the
scheduler's command register with the grant, so the scheduler decides in the
cycle that ends at G.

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
* The top learns of a pop two edges after the grant, so a popped slot still
  looks valid for three cycles. The scheduler keeps its own intake head,
  advanced at each pop, and leaves the slots from the top's head up to its own
  out of its view, so no entry is dispatched twice. This needs at least four
  queue slots (case intake_depth), and eight are built.
* The scheduler compares its output FIFO count less the registered pop, so an
  allocation may use the entry whose transfer it learns of in that cycle.
  Section 6 gives the rates without it.

In the final revision the allocation edge G also loads the release of the
operation's last-use registers, and the grant of a register's last read kills
its cache entry one edge later. Section 14 gives both paths edge by edge.

5 Result Cache and Hazard Rules
===============================

5.1 Result cache
----------------

Each slice holds CACHE_ENTRIES result entries of 128 bits. The directory is
kept once, in the scheduler, and holds per entry the address, a 16-bit
lane-valid mask, a dirty bit and the LRU order. The final revision also drops an
entry when the last read of its register has been granted (section 14.3). Each
slice receives its four lane bits with every command. Results are
written into the cache by lane, and an entry is never filled from the bank on
allocation.

The scheduler applies these rules in every cycle, from registered state.

1. Results. The pending result tags are a FIFO of RESULT_DEPTH that mirrors the
   slices' result buffers. The head is looked up by address. On a hit its lanes
   are merged into the entry's mask and the entry becomes dirty. On a miss the
   victim is the lowest-numbered invalid entry, or else the least recently used
   clean entry. A result write and a cache read both count as a use. If every
   valid entry is dirty, the head waits. One result is moved per cycle, and
   each move returns one credit (section 5.5).
2. Write-back. At most one dirty entry per cycle is written back, the
   lowest-numbered one whose bank is awake. The entry's lane mask is the macro
   write mask. The entry then becomes clean and stays valid.
3. Reads. A source is blocked while a pending result, including the head being
   moved in this cycle, names its address. Otherwise a hit with all 16 lanes
   valid is read from the cache. A hit with some lanes invalid that is dirty is
   blocked until its write-back has been issued. A miss, or a clean partial hit,
   reads the whole word from the bank.
4. Arbitration. Each bank grants its oldest request in allocation order, and
   the cache read port grants its oldest request. Within one collector the
   lower-numbered source is the older, and the operation allocated in the cycle
   is the youngest. Only awake banks grant. When a collector's last source is
   granted, its FIFO entry is completed.

The fixed priority of the write-back is an open point. The models note that
writing back the oldest dirty entry first would keep a read that waits for a
partly valid entry from starving, which fixed priority does not ensure. With
one cache entry the models cannot show the difference.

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
it. A pending result is demand from the second edge after the edge that
accepts it at the pins. A sleep decided at an earlier edge ignores it, and the
bank wakes again for the write-back at the cost of one more wake. A bank with
demand is woken, and it cannot sleep until that demand is served. Demand is
what keeps a bank woken for a replayed operation awake until the operation is
dispatched.

A wake request gets a start cycle t, the later of the current cycle and the
sequencer's next free cycle, and the next free cycle becomes t + 2. The bank's
countdown starts at (t - now) + WAKE_CYCLES. The wake command goes to slices 0
and 1 in the cycle in which the countdown equals WAKE_CYCLES, and to slices 2
and 3 one cycle later. The bank can be granted when the countdown reaches 0. A
wake commanded in cycle T therefore sets the awake flags at T+2 and T+3, allows
the first grant in T+4, and reaches the macro at T+6. The four cycles of a wake
are counted in the scheduler, and the bank wrappers hold no counter. The awake
flag of a physical bank thus rises four edges before its first macro access in
slices 0 and 1 and three edges before it in slices 2 and 3. In general the
macros get WAKE_CYCLES clocked edges after the wake in slices 0 and 1 and
WAKE_CYCLES - 1 in slices 2 and 3, so a product macro that needs four clocked
edges to leave its sleep mode needs WAKE_CYCLES = 5. At most
two physical banks start in any cycle, and the scheduler asserts it. This
follows the staging of array clock enables in *DVFS, Voltage Droop, Adaptive
Clocking, and Thermal Management*, section 5.5 (Current ramp control). The
limit of two physical banks per cycle is the block's own. Sleep commands go to
all four slices at once, because turning a bank off draws no inrush.

An awake bank goes to sleep when sleep_enable is set, it has no demand, no
grant or write-back to it is commanded in this cycle, and either it holds no
live register or it has been idle for idle_limit cycles. Idle cycles are
counted since the last grant or write-back to the bank. Reads and writes
commanded up to the cycle before the sleep reach the macro before its awake
flag falls. In the final revision a register also stops being live at its last
read, so a bank index can sleep while its warps still run (section 14.4).

While scan_en is high, every bank clock gate is closed and the macro enables
are held low, whatever the bank state. The write gates of section 5.6 hang
behind the bank gate, so they pass no edge either.

5.5 Result credits
------------------

The sender of results holds one credit for each free entry of the slices'
result buffers. The scheduler returns a credit from its own credit flip-flop in
the cycle in which it moves a result to the cache, and that flip-flop drives the
top's res_credit flip-flop in orf_credit directly. A freed entry therefore
reaches the pin one edge after the scheduler frees it. The loop from a result
accepted at the pins to the transfer that reuses its credit is six cycles, which
the RESULT_DEPTH entries of the result buffer cover at one result per cycle. The initial credits
wait in a counter and go out in cycles without a returned credit.

A credit returned when the result is commanded is safe, because the buffer pops
two edges before the earliest result sent on that credit is pushed (case
message_credit). A later pop, or an earlier push, would need the credit to be
returned at the pop.

5.6 Write clock gates
---------------------

Each macro's write clock has its own clock gate, an orf_clock_gate behind the
bank gate. The read clock takes the bank gate directly, so it runs from the
rise of the awake flag until the bank sleeps, as before. The write gate passes
the bank clock for two kinds of edge.

* An edge that samples a write enabling at least one of the macro's two lanes.
  The slice registers this decode from the command, one flip-flop a macro
  (cmd_wb_go), at the same edge as cmd_wb_valid, so it is high exactly when
  the macro's write enable is.
* The WAKE_CYCLES edges after the bank's awake flag rises. A counter in the
  bank opens a window with the flag, so a macro leaving its sleep mode sees
  the same clocked edges on both clocks as in section 5.4.

The enable is the OR of those two registers, one gate from a flip-flop. The
macros' enables, addresses and data keep their timing, and no port or
register sees any difference, cycle for cycle. The bench's workload figures
are unchanged (section 16.3, run 026). Three assertions in orf_bank require
each gate to be open for every write to its macro and for every wake edge
while the bank is awake, and closed for every other edge. The faults
write_gate_wake and write_gate_lane drop the wake term and one lane term,
write_gate_any_lane opens the lo gates for every write-back to their bank, and
write_gate_wake_short, write_gate_wake_single and write_gate_wake_held
shorten, cut and hold open the wake window; an assertion fails on each (make
case-faults). The bench's macro watch counts read clock edges only and
passes on the wake faults, whose mutants survive its runs (section 16.2).

A write adds at most one logical bank, whose lo and hi write clocks in four
slices are 8 pins. A staged wake adds 4 macros with both clocks, 8 pins, so
the largest increase of clocked macro clock pins from one cycle to the next
is 16, against 8 with a shared clock. At 1.345 pJ per transition, rise and
fall in each cycle, that is 43.0 pJ more in a cycle, or 49.2 mA averaged
over the 1.25 ns cycle at 0.70 V. make clock-step measures the largest step on
the sign-off workload from the simulation (section 16.3).

The register gates of section 5.7 add flip-flop clock pins to the step. A
scan flip-flop's clock pin takes 1.251 fJ a cycle (SDFHx1, typical Liberty,
SE low), 1/2,151 of a macro clock pin's 2.690 pJ, and after an idle cycle a
slice can start about 1,500 gated flip-flops at one edge, so four slices add
about 3 pin equivalents to the 16 pins above, about 19 in all, or 58 mA
(design review of the register clock gating, J3). ``make clock-step`` adds
the gated flip-flops clocked in each cycle, weighted by that energy, to the
macro pins of the same cycle. In run 029 the combined step is 12.00 pin
equivalents (36.9 mA) on the sign-off workload of both revisions, 12.79
(39.3 mA) on the six-warp run of the base and 16.99 (52.2 mA) on that of the
final revision, against 12, 12 and 16 macro pins alone.

5.7 Register clock gates
------------------------

Register groups that hold their value in most cycles take their clock from a
register gate, orf_reg_gate, which is the kit's clock gate with its SE pin on
scan_en. A register group is a set of at least 8 flip-flops on clk loaded by
one condition. A group is gated when that condition holds in at most half the
cycles of the sign-off workload, and ``make reg-groups`` measures every
group's load rate from the workload simulation and lists it in
doc/reg_groups.rst, with the reason for every group that stays ungated.

The gated groups are listed below. Widths are flip-flops a gate.

=========  =================================  =====  =====  ===============================
Level      Group                              Gates  Width  Enable
=========  =================================  =====  =====  ===============================
orf_slice  collector slot, per source         9      128    land_valid
orf_slice  output FIFO entry operands         6      384    fill
orf_slice  output FIFO entry warp and ID      6      21     cmd_alloc_slot
orf_slice  result cache entry, per lane       32     32     cmd_res_slot and the lane bit
orf_slice  cache read register                1      128    cmd_crd_valid
orf_slice  result buffer entry                6      128    result_valid, write slot, free
orf_sched  result tag entry                   6      39     rtag_valid_q and the tail
orf_sched  replay queue entry                 4      76     shift or push into the entry
orf_sched  arbiter collector slot fields      3      69     free_q (72 in the final)
orf_sched  wake sequencer start order         1      30     some_asleep_q or reset
orf        intake queue slot                  8      70     op_held and tail_slot
orf        live table word                    24     32     set or release of the warp, or reset
=========  =================================  =====  =====  ===============================

A slice thus has 60 register gates in front of 5,502 of its 6,437 flip-flops,
the scheduler 14 gates in front of 775 of 2,850, and the top 32 gates in front
of 1,328 of its own 1,687 clk flip-flops. The block has 286 register gates in
front of 24,111 of its 30,285 clk flip-flops (synthesis of run 029).

A gate's enable is its group's load condition or its synchronous reset, so a
group with a reset value takes it in every reset cycle, as it did before
(design review of the power recovery, H3). Every enable is a flip-flop output
or one gate from flip-flops. Where the load condition settles late in the
cycle, the stage's valid is registered one cycle earlier: the slice decodes
cmd_alloc_slot and cmd_res_slot from the command, the scheduler registers
bank_down_q and some_asleep_q from the sequencer's next state and each
collector's free flag one edge ahead (free_q), and the top decodes the warp
of each result tag and release into rtag_warp_hit_q and rel_warp_hit_q and
keeps the intake's tail with one bit a slot (tail_slot). A gated group loads unconditionally on its gated clock, so its
hold multiplexers are gone. The collector slots' multiplexer (slot_next) stays
because it also feeds the output FIFO's fill. The replay queue keeps its pop
multiplexer, because the pop settles late and the gate opens for a shift
that the pop may not take. For the same reason the arbiter's collector slot
fields take the collector's free flag as their enable, so their gates open in
49 to 54 % of the workload's cycles while the fields load in 17 to 20 %, and
the fields follow the allocation inputs while the collector is free.

These groups stay on clk:

* The output FIFO's output register, whose advance includes ordy_ready late in
  the cycle (design review of the register clock gating, J4).
* The slice's write-back fields, which load in 72 % of the workload's cycles
  on a valid that arrives late at the command pins.
* Pipeline registers that load in most cycles, such as the command registers,
  the scheduler's queue copy and the lookahead head (56 %).
* The directory entries, whose load follows the address lookup and victim
  choice late in the cycle, while the only early valid holds in 72 % of cycles.
* The reg_clk registers.
* The register port's clk registers (CTRL, SCRATCH and the read data) and the
  final intake's last-use bits, which were left ungated for the release_disable
  metal change (J1). That change is retired (section 14.9), and these groups
  are not regrouped in release 1.4.

Unlike the bank and write gates, which scan_en holds closed, every register
gate passes the clock while scan_en is high, so shift clocks every scan
flip-flop and capture follows each group's functional enable. The cache read
register now loads only in the cycle after a cache read command, which is the
only cycle in which the crossbar reads it.

Each gate has an assertion that its enable is high in every cycle where its
group's load condition or reset is. The faults slice_gate_load and
top_gate_slot drop the load term of a collector slot's and an intake slot's
gate, and top_gate_live_reset drops the reset term of a live table word's
gate. ``make case-faults`` catches each one through its assertion. The
bench compares operand words with a two-state comparison, so an unloaded slot
that stays X passes the bench itself.

6 Throughput
============

The throughput model (model/throughput.py) runs the allocation, arbitration and
delivery rules above cycle by cycle. It draws three source registers per
operation uniformly over all registers, grants the oldest request per bank,
allocates one operation per cycle, frees a collector three cycles after its last
grant and completes its FIFO entry at the same edge. An entry leaves two edges
after completion at the earliest, in allocation order, and the scheduler counts
it delivered as section 4 states. The model has no cache hits, no sleep, no
results and no stalls of opd_ready. It reads NUM_COLLECTORS and OUT_DEPTH from
the package and fails when the package's value misses its target.

The table holds the model's rates with OUT_DEPTH = NUM_COLLECTORS + 3 (seed
20261, 600,000 cycles for each value, standard error 0.0002). The mean life is a
collector's in cycles. About 41.5 % of operations have two sources in one bank.
The last column is the rate without the output FIFO limit.

==========  =========  =========  ======  =========  =============
Collectors  OUT_DEPTH  Ops/cycle  Target  Mean life  Without limit
==========  =========  =========  ======  =========  =============
3           6          0.748      0.70    3.63       0.788
4           7          0.860      0.80    3.71       0.953
5           8          0.946      0.80    3.78       0.995
6           9          0.988      0.80    3.81       1.000
==========  =========  =========  ======  =========  =============

A FIFO entry is counted for four cycles longer than its collector lives, so the
output count, not the collectors, sets the rate. OUT_DEPTH = NUM_COLLECTORS + 3
is the least depth that meets the target at three and at four collectors,
because one entry less gives 0.642 and 0.757. One more cycle in the delivery
path, such as a count compared without the registered pop or an output stage
loaded a cycle later, gives 0.678 and 0.780.

NUM_COLLECTORS may take only a value whose modelled rate meets its target, and
among those it takes the one that brings the slice nearest 22,000 cells at the
first synthesis. The slice synthesized to 33,758 cells at four collectors (run
001) and to 26,469 at three (run 003), so NUM_COLLECTORS is 3. The testbench's
workload run measures 0.750 operations per cycle at three collectors.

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
north pins lie 75 ps of top wire from the slices' own north pins. The single
res_valid pin feeds the four slices through a buffer tree of 150 ps, so the
slices constrain res_valid with an input delay of 775 ps.

===========  ===================================  ========
Path         Split                                Inside
===========  ===================================  ========
op\_ in      pin to the top's input register      710 ps
op_ready     top register to pin                  710 ps
res_data in  top 75 ps, slice 510 ps              585 ps
res_valid    top 150 ps, slice 435 ps             585 ps
res_credit   top register to pin                  585 ps
opd\_ out    slice 585 ps, top 75 ps              660 ps
hint\_ out   top register to pin                  610 ps
rp\_         register port flip-flops on reg_clk  5,960 ps
===========  ===================================  ========

opd_ready is the timing exception. It arrives 550 ps after the clock edge, which
leaves 660 ps behind the pin once the uncertainty is taken off. With the
opd_ready pin above the east end of slice 0, the built tree takes about 250 ps
to slice 3 (run 007), so the slices constrain ordy_ready with an input delay of
800 ps, which leaves 410 ps to steer the load enable of the output register
stage. ordy_ready drives only that enable and the top's pop register, and no
output depends on it combinationally.

The other timing exceptions are these, each with its reason.

* clk and reg_clk are asynchronous groups. The register port's request fields,
  acknowledge and read data cross through two-flop synchronizers, and the data
  buses are held stable while the synchronized control is sampled. Those paths
  carry a datapath-only maximum delay of one clk period instead of a false path,
  so the data settles before the control that samples it.
* The raw rst_n pin gates op_ready, res_credit, opd_valid and hint_valid
  combinationally (section 12), and those paths carry a maximum delay of one clk
  period. The raw reg_rst_n pin gates rp_ack and is timed against reg_clk like
  the rest of the register port, because one clk period cannot hold the port's
  output budget. Into their synchronizers both pins carry one clk period.
* scan_en is held low in the functional mode, at the top and in each
  partition's own constraints, and it enters the slices unregistered (section
  3). Its 850 ps budget would otherwise reach the clock gate enables, where it
  set the slice's worst path (+38.3 ps at SS in run 025) on a transition that
  never happens in operation. The shift mode leaves scan_en free, so both of
  its transitions are timed there into every load: the scan flip-flops, the
  register gates' test enables, the bank clock gates and the awake flags'
  clears. A partition times it as an input of its single clock, with a
  budget of 3.75 ns, which is the block's 2.5 ns and one clk period for the
  top. At the top it reaches chain 8 on reg_clk too, so the top times it as
  an asynchronous input, as rst_n in the functional mode: at most one clk
  period from the pin to every load, flat, with no hold check. Hold into a
  partition's flip-flops is checked in the partition's shift mode. The
  layout repairs scan_en's paths in a second pass with scan_en free, setup
  against its functional budget, which keeps the tree within the top's bound,
  and then hold. Flat timing reports the tree's delay from the pin to its
  loads (section 12).

8 Cells and Utilization
=======================

The table gives the standard cells of each level, without the macros, against
the figures that the plan started from. The placed counts include the tap and
end cap cells. The top's figures are its own logic, without the partitions.

=========  ======  =========  ==========  ======  ===========  =======
Level      Plan    Synthesis  Flip-flops  Placed  Utilization  Runs
                                                  as placed
=========  ======  =========  ==========  ======  ===========  =======
orf_slice  22,000  26,469     6,396       31,620  60.2 %       003
orf_sched  17,000  11,087     2,845       12,144  61.8 %       003
orf        9,000   5,556      1,710       12,383               007
=========  ======  =========  ==========  ======  ===========  =======

With four slices the block holds 122,519 cells at synthesis and 151,007 as
placed. The slice is larger than planned because of its storage. The plan
estimated about 5,200 flip-flops, and the output FIFO with its output stage
(seven words of 406 bits), the nine collector slots, the result buffer and the
cache alone take about 5,800 of them. Every flip-flop is a DFFHQN, whose inverted
output costs about one inverter. The scheduler and the top's own logic came out
smaller than planned.

The final revision leaves the slice RTL unchanged, and its slice netlist is the
base's. It adds cells only in the scheduler, for the slots' release marks, the
kill register and the output register of the release lanes, and in the top's
own logic, for the live table's three last-use clear lanes, the boundary
register of those lanes, RELEASES and the live flags in STATUS. The live bits
with their set and exit clear are in the base already, and the base's tied-off
clear lanes are removed by synthesis. The table compares the cells of one synthesis of the current RTL
of both revisions, so the base's slice and top differ a little from the first
runs above.

==============  =======  =======  ==============
Level           Base     Final    Change
==============  =======  =======  ==============
orf_slice       26,447   26,447   none
orf_sched       11,087   11,396   +309, 2.8 %
orf, own logic  5,583    7,867    +2,284, 40.9 %
Block           122,458  125,051  +2,593, 2.1 %
==============  =======  =======  ==============

The block grows by 2.1 %, against the estimate of about 8 % that the plan
started from, most of it in the top's live table. The added cells are mostly
in the top, as estimated, but the total is about a quarter of the estimate. The
estimate counted the live table as new, and the slices, which hold 86 % of the
block's cells, do not change at all.

Utilization is standard-cell area at synthesis over the core area less the
macros' area. The outlines were sized in release 1.2 and are held since, so
that the chip's floorplan and the final revision keep them. The table gives
the cell area that sized each outline beside the figures of release 1.4,
whose register gates remove the hold multiplexers of the gated groups
(section 5.7). The final figures come from the final revision's synthesis.

=========  =======================  =======================  ====================
Level      Sized (release 1.2)      Release 1.4, base        Release 1.4, final
=========  =======================  =======================  ====================
orf_slice  4,116 um², 51.0 %        3,570 um², 44.2 %        the base's
orf_sched  1,610 um², 55.0 %        1,555 um², 53.1 %        1,611 um², 55.0 %
=========  =======================  =======================  ====================

The slice's core is 11,446 um² with 3,371 um² of macros, and the
scheduler's 2,928 um² (section 9.1). The slice now lies below the
utilization that sized it, by 13 % of its cells, and the freed sites go to
its channels. The floorplan stops unless a held width still follows from the
cell area that sized it at its target, and the floorplan check checks that
derivation and reports the netlist's own utilization in the held outline
(run 029).

SLVT cells are at most 35 % of each level's cells. As placed they are 2.1 % of
the slice's, 4.4 % of the scheduler's and 0.7 % of the top's own cells. In
release 1.3.1 the top's share rose to 19.5 % (base) and 16.3 % (final), and
2,247 of its 2,615 SLVT cells were port buffers, one BUFx3 SLVT a port, which
buffer_ports chose when left to pick the cell. No hold buffer was SLVT; the
rest were 266 repair buffers of the routing stage and 53 cells of synthesis.
The port buffers are now BUFx3 RVT, and the routed shares are 0.0 % (slice),
0.4 % (scheduler) and 2.1 % (top) in run 029. Of the top's 301 SLVT cells,
259 are repair buffers of the routing stage and none is a hold buffer.

9 Floorplan
===========

9.1 Outline
-----------

The die is a rectangle. The four slices stand in a row along the north edge,
slice 0 at the west, each under its own operand and result pins. A south band
holds the scheduler in the middle, so that its distances to slice 0 and slice 3
differ by one grid step. Every partition stands in orientation R0 with its north
pins facing the die's north edge, on a placement grid that keeps its pins on the
top's tracks.

The top's own logic stands beside the scheduler in the south band and in the
band channel above it. The placer puts the intake queue against the
scheduler's west and south-west pins, the live table and the result tags at
its north-west pins, and the register port between the scheduler's east pins
and the south pins. A partial placement blockage of 30 % over the band channel
steers the global placement only, so that the command wires keep their tracks
there. Only a north strip region, between the data pins of slices 0 and 1,
holds the 37 result tag, credit and pop registers together with the buffers of
the tag, credit and ready pins, because a region keeps out every other cell and
larger regions cost slack (run 007).

Every other port buffer of the top stands beside its pin. After global
placement each buffer that a pin alone drives or loads moves to the nearest
row position to its pin, and legalization puts it on the nearest free sites.
Left where the global placement put them, near the logic that they feed, the
west input buffers stood up to 97 um inside the edge, so that the pin's net
was a long wire into one buffer. The top's timing view lumps that wire into
the pin, where flat timing sees it behind its resistance, and in the final
hand-off the two parted by 5.2 ps at op_data[41], over the 5.0 ps allowed
(run 026). With the buffers beside their pins the long wires lie inside the
block behind a buffer, the final hand-off passes, and the tops need about
2,100 fewer cells, most of them hold buffers on the input paths (run 027).

The table gives the sizes of the base revision's outlines (runs 011 to 013). The
final revision keeps them exactly.

=============================  ======================  ==================================================
Item                           Size                    Derivation
=============================  ======================  ==================================================
Macro                          8.36 x 33.6 um          kit LEF, 281 um², pins on M4 along one long edge
Slice core                     113.35 x 100.98 um      four macro columns and two channels of 39.9 um,
                                                       374 rows of 0.27 um for three macros; 11,446 um²
Scheduler core                 112.968 x 25.920 um     96 rows and 2,092 sites, 1,610 um² of cells at
                                                       55.0 %; 2,928 um²
Slice placement grid           0.432 x 0.270 um        site, M5 pitch and row
Scheduler placement grid       0.432 x 8.640 um        site, the M5, M4 and M6 pitches and row
Side margin                    2.160 um                west of slice 0 and east of slice 3
Channel, slice to slice        4.158 um                at least 4 um, on the grid
Channel, slices to south band  10.800 um               the command wires below, on the grid
North strip                    4.050 um                4 um, rounded to the row
Scheduler's south margin       8.640 um                at least 4 um, on the scheduler's grid
Die                            470.178 x 150.390 um    70,710 um², the side margins, four slices and
                                                       three channels across, and the south margin,
                                                       scheduler, channel, slice and north strip from
                                                       south to north
=============================  ======================  ==================================================

The scheduler is wide and low. At 96 rows its cells fill 55 % of a core of at
most 2,930 um², and the north edge of 113 um holds the 652 command pins with room
for the live table's and result tags' pins. The final revision keeps the slice
as it is and fills 56.9 % of the same scheduler core (section 8).

The south band is no taller than the scheduler and its margin, 34.56 um, and
about 13,000 um² of it beside the scheduler holds the top's own cells (1,551 um²
placed in the base, about 1,740 um² in the final revision). The scheduler's south margin
follows its 8.64 um placement grid, the least multiple over 4 um.

The band channel carries the command copies of two slices on each side of the
scheduler, 326 wires, and the wires of the live table, result tags, credit and
pop to the scheduler's north-west pins, 74 more. At 10.8 um it gives 300 tracks
on M2, 225 on M4 and 169 on M6, or 588 after the global router's 20 % reserve on
M2 and M4, so the 400 wires take 68 % and the rest serves the top's own cells in
the channel. The global route of the top overflowed in 1,054 cells at the scheduler's
north-west corner with an 8.64 um channel and the queue's entries 5 to 7 on the
north edge, in 124 with the channel at 10.8 um and those entries on the south
edge, and in 1 once the blockage was added (run 012).

The channels between slices and the side margins carry no rows. A row there
would be 4.16 um or 2.16 um wide, under the 14 um below which the tap insertion
places no tap, so each would need taps of its own at both ends, about 2,200 in
all, beside the partitions' edges. The nets that cross these channels (the ready
tree, the result tags and the credit) meet their slew and timing without a
buffer there (runs 010 and 013), so the rows would give nothing that the design
needs. 171 of the core's 553 row positions hold rows, and the sign-off's
placement legality check cannot judge such a core (section 16).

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

A global route of a placed slice, run outside the flow, had no overflow and
used 33 % of the M2 to M6 resources. The router's own estimate still put 12.3 %
of the area above what detailed routing can fill, worst beside the back-to-back
macro pair near the command pins (run 003). Detailed routing will show whether
that spot needs room.

9.3 Pins
--------

The pins of each level are placed by side as follows.

=========  =====  ===================================================  ================
Level      Side   Pins                                                 Layer and pitch
=========  =====  ===================================================  ================
orf_slice  north  opd_data, res_data, opd_valid, opd_warp, opd_id,     M5, 0.144 um
                  res_valid, ordy_ready (536)
orf_slice  south  cmd_data (163), clk, rst_n, scan ports               M5, 0.288 um
orf_sched  north  live_any, rel\_, rtag\_, cred_return, ordy_pop       M5, 0.096 um
                  (74), cmd_data (652)
orf_sched  west   hint\_, iq_valid, iq_head, iq_pop, iq_data of        M4, 0.096 um and
                  entries 0 to 4 (388)                                 M6, 0.128 um
orf_sched  east   cfg\_, stat\_                                        M4, 0.096 um
orf_sched  south  iq_data of entries 5 to 7 (219), at the west end     M5, 0.096 um
orf_sched  south  clk, rst_n, scan ports                               M5, 0.288 um
orf        north  opd_data, res_data (2,048)                           M5, 0.144 um
orf        north  opd_valid, opd_warp, opd_id, opd_ready, res_valid,   M7, 0.128 um
                  res_tag, res_credit (65)
orf        west   clk, rst_n, op\_, hint\_ (79)                        M4, 0.096 um and
                                                                       M6, 0.128 um
orf        south  reg_clk, reg_rst_n, rp\_, scan\_ (96)                M5, 0.288 um
=========  =====  ===================================================  ================

A slice's north pins take 77 um of its edge. The result bits and the three
operand sources of one lane are interleaved, so the result and operand wires of
a lane stay together, and the control and id pins sit between lanes 1 and 2.
The scheduler's inputs from the top's intake queue, live table, result tags,
credit and pop number 681. On the west edge, M4 and M6 give 18 pins per um, or
408 slots on the 23.9 um between the corner margins once the M6 straps are
kept clear. The intake queue stands west of the scheduler, so its control pins
and the 365 data bits of entries 0 to 4 take the west edge (388 pins), and the
219 bits of entries 5 to 7 take the west end of the south edge, where the queue
reaches round the corner through the south margin. The live table's release
pins, the result tags, the credit and the pop arrive from the north-west and
the north strip, so these 74 pins lie on the north edge just west of the
command pins. The north edge holds 726 pins over 76 um of its 113 um. With entries 5 to 7
on the north edge, their wires crowded the band channel at the scheduler's
north-west corner, where the global route overflowed (run 012).

At the die's north edge the 512 data pins of slice k lie on M5 straight above
the slice's own pins. The 65 other north pins lie on M7 beside slice 0's data
pins, split over the two stretches that those leave free. The 22 opd_valid,
opd_warp and opd_id pins lie west of them, and the 43 opd_ready, res_valid,
res_credit and res_tag pins east, nearer the die's middle, where the ready tree
starts. The M7 pins keep 0.30 um from the M7 straps, so the grid keeps every
rail via under the strap next to them (run 006).

The west pins are centred on the scheduler. At the south edge scan_in[7:0] lie
under slice 0's scan inputs, scan_out[7:0] and scan_en under the scheduler, and
the register port with reg_clk, reg_rst_n and the pins of chain 8 east of the
scheduler.

9.4 Spare Cells
---------------

Every level holds spare cells in its base layers, so that a late functional
fix can be made in the metal layers alone. The spares stand in groups, each of
the cells below, in the threshold flavour and drive that repair uses most at
every level. The kit has no two-input multiplexer, so the AO22 with the
group's inverter on its select serves as one.

=======  =====================  ===============================================
Name     Cell                   Use
=======  =====================  ===============================================
tie      TIELOx1_ASAP7_75t_R    drives every input of the group low
flop0    SDFHx1_ASAP7_75t_R     flip-flop of the kind that every level uses
flop1    SDFHx1_ASAP7_75t_R     second flip-flop
nand     NAND2x1_ASAP7_75t_R
nor      NOR2x1_ASAP7_75t_R
and      AND2x2_ASAP7_75t_R
or       OR2x2_ASAP7_75t_R
aoi      AOI22x1_ASAP7_75t_R
oai      OAI22x1_ASAP7_75t_R
ao       AO22x1_ASAP7_75t_R     multiplexer with the inverter
inv      INVx1_ASAP7_75t_R
buf      BUFx2_ASAP7_75t_R
tielo    TIELOx1_ASAP7_75t_R    a constant of its own for a changed reset value
tiehi    TIEHIx1_ASAP7_75t_R    the same, high
=======  =====================  ===============================================

A group's instances are named spare_N_NAME, and every script and check finds
the spares by the prefix spare\_. Every input of a spare, the flip-flops'
clock, data, scan enable and scan input included, is tied to the group's own
tie cell, and every output is left open. The spares are fixed in place and
marked do-not-touch, so that no later stage moves, sizes or removes them.

The placement stage adds the groups after legalization (flow/spares.tcl). The
script reads the rows and marks the sites that cells, partitions, blockages
and regions take, and places each spare on the free site nearest its group's
point. The points form a square grid over the core. A point gets a group only
if a standard cell lies within 25 um of it, and none if another group stands
within half a pitch. The script then adds a group at the standard cell
farthest from every group until none is farther than 25 um, and reports the
largest distance that remains. The top's north strip is a region that keeps
other cells out, so it gets a group of its own at each end, inside the
region. The counts below come from release 1.3's run (run 026), where the
final top's differ from the base's. Release 1.2's (run 025) had 37 and 35
groups at the tops and a largest distance of 18.1 um in the slice.

=============  =====  ======  =====  ========================  ===========
Level          Pitch  Groups  Cells  Share of the level's      Largest
                                     cells                     distance
=============  =====  ======  =====  ========================  ===========
orf_slice      20 um  20      280    0.9 %                     18.5 um
orf_sched      20 um  6       84     0.7 %                     21.1 um
orf            36 um  36      504    0.4 % (5.4 % of own)      24.7 um
orf, final     36 um  36      504    0.4 % (4.2 % of own)      24.6 um
=============  =====  ======  =====  ========================  ===========

The top's own cells are spread thinly over the south band, the band channel
and the north strip, 470 um wide, so the 25 um reach sets its count. Its
spares are 4 to 6 % of the top's own cells and 0.4 % of the level's placed
cells with its partitions. The slice's and the scheduler's spares are about 1 % of
their cells.

The spares count as follows.

* Utilization. The targets of section 8 are judged at the floorplan, before
  the spares. The placed utilization and the placed cell counts include them.
* Equivalence. The spares drive nothing, so the equivalence checker drops
  them with the other instances that no output sees, and every proof is of the
  netlist with its spares.
* Scan. The spare flip-flops are on no chain and scan_en does not reach them.
  The floorplan check and the scan chain check leave out the spare prefix and
  fail on any other flip-flop off the chains.
* Constraints. The spare flip-flops are clocked by nothing, so the flow's
  constraint check leaves their pins out of the unclocked and unconstrained
  lists of check_setup, and fails on any other pin in those lists.

A fix that uses spares reconnects their inputs and outputs by a script on the
routed database and routes only the changed nets.

10 Clocking
===========

The clocks are clk (1.25 ns) and reg_clk (10 ns, asynchronous to clk). The
modes are func, and shift with both clocks at 10 ns and scan_en free. The
uncertainty is 40 ps for setup and 8 ps for hold.

clk enters at the west edge. The top builds a trunk to each partition's clock
pin and to its own register groups, and each partition builds its own tree.
Insertion delay is at most 600 ps from the clk pin to every register and macro
clock pin, and skew at most 100 ps across the whole block measured flat. The
budget is 300 ps for the top's trunk and 250 ps inside a partition. The four
slices have equal internal latency, and the top balances the scheduler and its
own registers to them.

Each bank has one orf_clock_gate (ICGx1_ASAP7_75t_R with its test enable tied
low) that clocks both macros' read clocks and the bank's two write gates. Its
enable is awake and not scan_en. Each macro's write gate is a second
orf_clock_gate behind it (section 5.6), so a write clock pin sees two gates
between it and the slice's tree and a read clock pin one. No flip-flop sits
behind a bank or write gate. The register groups of section 5.7 sit behind
register gates (orf_reg_gate, the same cell with its test enable on scan_en):
60 in each slice, 14 in the scheduler and 32 in the top, 286 in the block.
Synthesis adds no clock gate of its own.

Placement puts each write gate in the channel in front of its macro's wclk
pin, and each register gate at the centre of its flip-flops, because the
global placement pulled register gates up to 77 um toward the logic of their
enables. The tree builder builds each gate's subtree and balances it with the
ungated flip-flops and the partitions' pins. A register gate and its subtree
add about 30 ps to a slice's latency and widen its own spread to about 35 ps,
more than the skew bound of 30 ps that the top's tree had used. With that
bound the top's tree padded every branch, to 640 to 690 ps at its own
registers, so the top's bound is 60 ps, which still keeps the flat skew well
within 100 ps (section 16.3). The clock gating setup and hold checks of every
gate are part of the timing at every level, corner and mode, and every
register gate's enable is a flip-flop output or one cell from flip-flops on
the routed netlists, with no port in its fan-in (``make gate-enables``). In
shift, scan_en holds every register gate open, and flat timing clocks all
30,285 clk flip-flops of the block in both modes (run 029). reg_clk enters at
the south edge and clocks only the register port's own flip-flops and its
reset synchronizer.

11 Power Grid
=============

Each partition has M1 and M2 follow-pin rails and straps on M5 and M6 that also
cross the macros, which block M1 to M4. Its supply pins are on M6. The top has
its own rails on M1 and M2 and one layer of straps, on M7, which cross the
partitions' M6 pins. Every M7 strap is a VDD or VSS pin of the block, where the
chip's grid lands, and M8 and M9 above the block are the chip's. Static IR drop
is at most 3 % per rail in total, shared as 0.8 % inside a partition and 2.2 %
in the top, because the two levels' drops add. Sign-off computes it at the
typical corner, 0.70 V.

The sign-off command takes each macro at 2.0 mW, added to the power that the
macro's Liberty gives for its activity, 1.345 pJ on every transition of rclk
and of wclk. Its power run covers the whole workload run, warm-up included, in
which banks still sleep, so the read clocks run in 92 % of the cycles. The
table splits the power of the slice and of the block (make power-split), in
release 1.2 (run 025) and with the write gates of section 5.6 (run 026). The
clock tree is every cell whose output drives a clock net, the clock gates
among them, and leakage is the standard cells' own, since the macros' leakage
is part of their other power. All figures rest on the typical macro Liberty
and are estimates.

=====================  ==========  ==========  ==========  ==========
Power, mW              Slice 1.2   Slice 1.3   Block 1.2   Block 1.3
=====================  ==========  ==========  ==========  ==========
macro clock pins       47.25       26.73       189.00      106.94
other macro power      25.96       25.95       103.84      103.81
clock tree             2.67        2.61        12.86       12.72
registers              6.55        6.59        30.73       30.90
combinational          4.37        4.38        20.34       20.81
leakage                0.03        0.00        0.11        0.06
total                  86.83       66.27       356.88      275.23
=====================  ==========  ==========  ==========  ==========

The write clocks took 23.6 mW of a slice in release 1.2, the same as the read
clocks, and take 3.1 mW now, for the writes and the wake edges. The goals of
this release are at most 66 mW for the slice and 270 mW for each top, and
were set from write clocks of 25.8 mW a slice, every bank awake in every
cycle. On the whole workload run the slice reaches 66.27 mW and the tops
275.23 mW (base), so both goals stay open (signoff/pending). The read clocks
and register groups, which hold the rest of the clocked power, are not gated
in this release.

With the slice's write-back fields and cache read entry held (section 3) and
the top's port buffers beside their pins (section 9.1), the slice draws
65.93 mW, within its goal, its combinational power falling from 4.38 to
4.03 mW, and the tops 273.40 mW (base) and 273.64 mW (final), the top's own
cells needing fewer hold buffers (run 027), and so they do in release 1.3.1
(run 028). The tops' goal stays open.

Release 1.4 gates the register groups of section 5.7. The table splits the
power of each level in release 1.3.1 (run 028) and release 1.4 (run 029), with
the registers and the clock tree split further into the part behind a
register gate and the rest. The register gates themselves are counted in the
clock tree.

=======================  ==========  ==========  ==========  ==========  ==========  ==========
Power, mW                Slice       Slice       Scheduler   Scheduler   Block       Block
                         1.3.1       1.4         1.3.1       1.4         1.3.1       1.4
=======================  ==========  ==========  ==========  ==========  ==========  ==========
macro clock pins         26.73       26.73       0.00        0.00        106.94      106.94
other macro power        25.95       25.98       0.00        0.00        103.81      103.91
clock tree               2.62        1.47        1.13        0.99        12.67       7.42
of it ungated                        0.96                    0.86                    5.23
of it register gates                 0.03                    0.01                    0.16
of it behind the gates               0.47                    0.12                    2.03
registers                6.59        2.57        2.97        2.42        30.88       13.19
of it ungated                        1.19                    2.22                    7.35
of it behind the gates               1.38                    0.20                    5.84
combinational            4.03        3.63        1.02        0.97        19.05       17.53
leakage                  0.00        0.01        0.00        0.00        0.06        0.04
total                    65.93       60.38       5.13        4.38        273.40      249.04
=======================  ==========  ==========  ==========  ==========  ==========  ==========

The register gates take 5.55 mW off each slice and 24.36 mW off the block.
The 24,111 flip-flops behind gates draw 5.84 mW, against about 24 mW
ungated, and the leaf tree below the gates 2.03 mW. The combinational power
falls with the hold multiplexers. The goals of this release are at most
63 mW for the slice and 262 mW for each top, and the slice draws 60.38 mW and
the base top 249.04 mW. The scheduler's and the top's own cells fall by
0.75 mW and about 1.4 mW. The final top's figures are in section 16.3 and
the release notes.

The M7 straps are sized as follows.

* The width is 0.544 um, the widest that the M7 width table allows. The
  platform's RC table gives M7 12.5 ohm per um at 0.032 um, or 0.40 ohm per
  square, so a strap has 0.74 ohm per um.
* The pitch of each rail is 10.8 um, twice the partitions' M6 pitch of 5.4 um.
  Each M7 strap then crosses every M6 strap of its rail over a partition, with
  one via array at each crossing, and the two rails take 10 % of M7, which
  leaves the rest to the north pins and the top's long nets.
* The densest load is a slice, 90.4 mW over its 11,446 um², or 11.3 uA per um²
  at 0.70 V. A strap serves a swath of 10.8 um, so it carries 122 uA per um of
  its length.
* The chip's M8 straps land on every M7 strap, at most L apart. Between two
  landings a strap drops at most i r L² / 8 = 11.2 uV x L², which is 4.5 mV or
  0.64 % at L = 20 um.

Sign-off feeds each rail over its M7 pins along their whole length, so its
figure holds the via arrays down to the partitions' M6 pins and the top's own
rails, but not the spread along M7 between landings. It measured 0.94 % on VDD
and 0.74 % on VSS (run 017). With the chip's landings at most 20 um apart the top
therefore drops at most 1.58 %, which leaves 0.62 % of its 2.2 % share for the
final revision. The final revision keeps the slices as they are and adds about
2,300 cells to the top's own logic and 300 to the scheduler, about 1 mW in the
south band, away from the worst drop over the slices, so that margin holds.
The integration notes give the landing rule.

Inside the partitions, run 017 measured a static drop of 0.36 % in the slice
and 0.45 % in the scheduler. Within a slice, the M5 straps run at a 2.7 um
pitch, so that every 8.36 um macro is crossed by at least two pairs, because at
5.4 um the macros crossed by one pair dropped 0.84 % (run 010).

12 Resets and Scan
==================

Each clock domain has its own active-low reset, asserted asynchronously at the
pin and released through orf_reset_sync, two plain flip-flops. The core reset
is registered once more at each partition input, like every other partition
signal, so the partitions leave reset one edge after the top's own units. Every
other flip-flop uses the synchronized reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset, and only control flip-flops are reset. The
top ANDs its registered op_ready, res_credit, opd_valid and hint_valid with the
raw rst_n pin, and rp_ack with the raw reg_rst_n pin, so no port accepts a
transfer from the moment its reset pin falls. These are the only combinational
uses of the raw resets. The gate holds a port closed only while the pin is low,
so a reset pulse must last until the registered outputs behind it are cleared,
which the partition register makes one edge longer for opd_valid. The minimum
pulse and the behaviour at the pins are specified in the Operand Register File
Interface, section 8.

Scan uses the ASAP7 scan flip-flops (SDFH), swapped in after the floorplan and
stitched by location after a first global placement. The RTL carries the scan
ports and ties their outputs low. Every flip-flop is scanned except the 24 bank
awake flags, six in each slice. These stay non-scan flip-flops and are cleared
at every clk edge while scan_en is high. Each partition has eight chains on clk,
of 803 or 804 flip-flops in a slice and 356 or 357 in the scheduler. At the top,
chain i (0 to 7) runs from scan_in[i] through slices 0 to 3, the scheduler and
211 or 212 of the top's own clk flip-flops to scan_out[i], so a clk chain holds
about 3,782 flip-flops (run 030). Chain 8 holds the 81 reg_clk flip-flops, and
no chain ends on a synchronizer. Shift runs at 100 MHz with a 2.5 ns port
budget. scan_en gets a buffer tree at every level, and it is not registered at
the slice inputs (section 3). Flat, the tree takes 86.3 to 321.6 ps inside a
slice and at most 633.5 ps from the block's pin to any load at SS (run 030). While scan_en is high the macro enables are low
and the bank clock gates closed, so shifting neither writes the arrays nor turns
all 24 banks on at once. The register gates pass every edge while scan_en is
high (section 5.7), so the flip-flops behind them shift with the rest.

Within each chain's strip the flip-flops are stitched clock net by clock net,
the nets in the order of their flip-flops' mean height, and each net's
flip-flops by height. A chain stitched by height alone stepped between two
register gates' subtrees at almost every flip-flop, and each such step needed
hold buffers on the SI pin: 3,535 at the slice's tree stage, against 1,014
once stitched by clock net (trial layouts of release 1.4).

A capture is one clk edge with scan_en low, and scan_en must be high again
before the next clk edge. A load clears every awake flag, so the capture edge
clocks no bank and finds every macro enable low, whatever values were loaded.
A scanned awake flag would instead open every bank clock at that edge after a
load of ones, twelve times the staging limit of section 5.4. The flags take the
captured wake commands at the capture edge, so a second edge with scan_en still
low would start every bank whose wake command was loaded. The wake and sleep
logic in front of the flags is not observed by the chains.

13 Register Map
===============

The register port is a four-phase request and acknowledge handshake on reg_clk
with 8-bit word addresses and 32-bit data. Seven registers are mapped in the
base and eight in the final revision. ID reads a fixed value for each revision,
CTRL holds sleep_enable and idle_limit, STATUS shows the awake banks and an
empty intake queue, OPS, REPLAYS and WAKES count events since the core reset,
and SCRATCH is a free register. The final revision adds the live flags to
STATUS and the count RELEASES (section 14.5). OPS counts operand sets delivered at
opd\_, from the top's pop register, and not allocations. The full map, the
handshake and the reset behaviour are in the Operand Register File Interface,
sections 6 to 8.

The request crosses to the core side through a two-flop synchronizer and the
core side's acknowledge comes back through another. The port side takes an
acknowledge only once it has seen it low while the request was held, and it
raises rp_ack only while rp_req is high, so an access that the core side
performs again after a core reset for a request that the pins have dropped is
never acknowledged. A third synchronizer echoes the port side's synchronized
acknowledge to the core side. After a core reset the first access waits until
the echo is low, so that an acknowledge caught before the reset never takes
read data that the new access is changing. In operation the echo falls long
before the next request can arrive, and the handshake keeps its timing.

14 Revisions
============

Two revisions are delivered, and the base stays as the fallback. Both have the
same pins, the same partition ports and the same slices. The final revision
changes only the scheduler's arbiter, cache directory and output registers and
the top's live table and register port. It is laid out in the base's outlines,
pins and macro placement, which its sign-off configurations hold in a frozen
table.

The base releases a warp's registers when its exit operation is allocated. It
ignores the last-use bits of op_data, and its scheduler ties rel_last_valid and
rel_last_addr off. The final revision releases each register on its last read,
as the shader compiler marks it in op_data[25:23], whose encoding is frozen. The
release has two effects. The register's live bit is cleared, so that a bank
whose live registers are all released may sleep while its warps still run, and
the register's cache entry is dropped, which frees the entry and skips its
write-back if that has not yet gone out. Exits release as in the base and drop
no cache entry.

14.1 Release on last read
-------------------------

A source is marked for release when it is valid and any valid source of the
same operation that names the same register has its last-use bit set. The mark
is the OR over the sources that name the register, so a register read by two
sources is released by either bit. A last-use bit on a source that is not valid
is ignored.

The live bit is cleared when the operation is allocated, from the intake queue
or from the replay queue. A push to the replay queue releases nothing, and an
operation with no valid source releases nothing. At the allocation edge G the
scheduler loads one release lane per marked register into its output register,
lane s for the lowest-numbered source that names it, with rel_last_addr[s]
holding the address {warp, register}. Each register therefore appears once,
and at most three are released per cycle.

The cache entry of a released register is dropped only after its last read has
been granted, because earlier grants and the operation's other sources may
still need the entry (section 14.3).

14.2 Live table
---------------

The live table holds one bit per register address. A result accepted at edge R
sets the bit at R+1. A release allocated at edge G, from an exit or from a last
use, clears it at G+2. A set and a clear of one bit in the same cycle leave it
set. The table below gives the path of a last-use release from the allocation
edge G.

=====  ===================================================================
Edge   Step
=====  ===================================================================
G      operation allocated, rel_last_valid and rel_last_addr loaded in the
       scheduler's output register
G+1    release held in the top's boundary register, RELEASES counts it at
       the next edge
G+2    live bit cleared
G+3    live flag of the bank index (live_any) falls if no other live bit of
       that index is set
G+4    live flag loaded in the scheduler's input register
G+5    earliest sleep command for the bank index
=====  ===================================================================

A result can follow a release of its register only in the order above. The
warp scheduler issues no read of a register whose result is outstanding, so
every result of an earlier operation to that register was accepted before the
releasing operation. Every later result must come after the releasing
operation's operand set has been transferred (Operand Register File Interface,
section 2.1), and that transfer is at G+5 at the earliest, so the result sets
the bit at G+7 or later, after the clear.

The live bits are used for sleep only. A bit that is wrong costs power, never
data, because the macros keep their contents while asleep.

14.3 Dead cache entries
-----------------------

The arbiter keeps the release mark of every collector slot from its allocation.
A cache entry dies when a marked source whose address the entry holds is
granted, from the bank or from the cache, and no source still waits for that
address after the grants of the cycle. Two kinds of source count as waiting:

* a registered slot of any collector that is not granted in the cycle;
* a valid source of the operation allocated in the cycle that is not granted
  in it.

The second kind is needed because an operation's slots are registered only at
its allocation edge, while its requests already take part in the arbitration
of its allocation cycle (section 5.3). For example, an operation r10 = r7 x
r9 + r7 of warp 3 with last use on source 0 is allocated in cycle 100 while
entry 2 holds address 103 dirty, its write-back waiting behind lower-numbered
dirty entries. Source 0 is granted from the cache, and source 2 loses the
cache port to it, because the lower-numbered source of a collector is the
older. Without the allocated operation's sources in the check, the kill would
be loaded at 100, entry 2 would skip its write-back, and source 2, held off
the cache port in cycle 101 by an older collector, would read the stale row
of bank 1 in cycle 102. The arbiter already forms the ungranted sources of
the new collector for its completion, so the check adds one term per source.
Deciding the kill one cycle later from registered slots alone would also be
correct, but it would delay every kill, and the sleep that it allows, by a
cycle.

=====  ===================================================================
Edge   Step
=====  ===================================================================
Gr     last read granted, kill bit of the entry loaded in the arbiter's kill
       register
Gr+1   entry invalid and clean in the directory, its bank demand cleared
Gr+2   macro read or cache read register of the granted read
=====  ===================================================================

The directory applies the kill register in the cycle after the grant, so that
no directory update waits on the late grant logic. These rules follow.

* A write-back chosen in the grant cycle goes out. In the next cycle the
  write-back choice passes over an entry whose kill bit is set, so a dirty
  entry that dies skips its write-back and the bank keeps the older row.
* An entry that is filled by a result, as the victim of a miss, in the grant
  cycle or in the next cycle, keeps its new register, and the kill is dropped.
  A fill commanded at Gr or Gr+1 lands at Gr+2 or Gr+3, no earlier than the
  granted read samples the entry.
* An entry killed on a last use is invalid, so no result merges into it. The
  next result to the register misses, takes a victim by rule 1 of section 5.1,
  and its lane mask holds only its own lanes. The lanes that it does not write
  read from the bank and are undefined.
* A read of a partly valid dirty entry waits for its write-back as in the base,
  so the write-back that a read needs is never skipped.
* A kill of a clean entry, or of an entry whose read went to the bank, only
  frees the entry.

Two facts make the kill safe. The oldest request wins on each bank and on the
cache port, and two reads of one address always take the same route, so the
marked read is the last of all outstanding reads of its register once the
sources still waiting in the cycle are counted. No result to the register can
be pending at the kill, because the read was not blocked, and the interface
allows none before the operand set leaves.

An exit kills no cache entry. The entries of an exited warp stay valid, a
dirty one is written back as in the base, and a result of the slot's next warp
to the same register merges into its entry. The lanes that such a result does
not write are undefined for the new warp (Operand Register File Interface,
section 2), so the only cost is the power of write-backs of dead data, at most
one per entry. Killing the entries at the exit would need a warp compare on
every entry and a wait for every slot of the warp.

Write-back stays eager, as in the base (rule 2 of section 5.1), so a kill
rarely finds a write-back left to skip. A dirty entry is written back in the
first cycle in which it is the lowest-numbered dirty entry whose bank is
awake.
The last read of its register can be granted no earlier than the cycle after
the result is moved, which is also the first cycle in which the write-back can
be chosen, and a write-back chosen in the grant cycle goes out. The operation
cannot be allocated before the bank is awake, so a write-back is skipped only
while lower-numbered dirty entries hold the write-back port from the move of
the result to the grant. What a kill saves in most cases is the entry, which
becomes invalid and is taken before any clean entry, so that the registers
still live stay in the cache longer. The power saved by dead entries is
therefore small. A skipped write-back saves one masked macro write, and a
result to a sleeping bank index still wakes it for its write-back even when the
register dies before the bank is read. The final revision saves power through
mid-warp sleep (section 14.4). A lazy write-back, due only when a victim or a
partly valid read needs the entry or when the bank's idle limit expires, would
skip more, but it would change the demand rule of section 5.4, the progress of
the result buffer and both models, and it is not adopted.

14.4 Sleep in mid-warp
----------------------

The sleep and wake rules of section 5.4 are unchanged, and only their inputs
change. A bank index whose last live register is released has no live register,
so with sleep_enable set and no demand it sleeps at once, without waiting for
idle_limit. A dead entry is no longer dirty, so it is no longer demand for its
bank. After a last use, the earliest sleep command for the bank is loaded at
the latest of these edges:

* G+5, when the live flag reaches the wake predictor;
* Gr+1, when the last read no longer waits, with no dirty entry killed;
* Gr+2, when a dirty entry of the bank was killed, because the registered bank
  demand of dirty entries clears at Gr+1.

The awake flags then fall at Gr+3 at the earliest, after the macro read of the
last grant at Gr+2.

A bank named by a replay entry has demand, so it cannot sleep while a replayed
operation waits for it, whatever releases other operations make. An operation
that meets a bank that slept in mid-warp is pushed to the replay queue with its
hint, like any other operation that meets a bank not awake, and its warp's
later operations queue behind it. The wake predictor gets no new input, and the
idle counter matters only while the bank index holds a live register. Every
wake after a mid-warp sleep is started by the wake sequencer under the staging
rule of section 5.4 and counted in WAKES, so mid-warp sleep changes how often
banks wake and never how many start in a cycle.

With 24 warps resident each bank index holds about five registers of every
warp, and a bank index rarely runs out of live registers. Mid-warp sleep
therefore appears with few resident warps. With warp 0 alone resident and
sleep_enable set, for example, a result to r1 makes bank 1 live, an operation
that reads r1 with its last-use bit set releases it, and bank 1 sleeps without
waiting for idle_limit. A later result to r7, also in bank 1, wakes it again
and advances WAKES by one.

14.5 Registers
--------------

The final revision shows the release in the register map without a port change
at the partitions, because the register port and the live table are both in the
top.

==========  =================================================================
Register    Final revision
==========  =================================================================
ID          reads 0x0F0A0101, so that software can tell the revisions apart
STATUS      bits 21:16 show the live flags by bank index, from the live table
RELEASES    new at 0x07, counts the registers released on last use, up to
            three per cycle, from the top's boundary register
others      as in the base, with higher counts in WAKES and REPLAYS when
            banks sleep in mid-warp
==========  =================================================================

RELEASES counts one for each release lane, so it counts a marked register that
is not live and the marked registers of an exit, as the Operand Register File
Interface, section 7, states. The scheduler's status outputs keep their base meanings, and none of them reports a
skipped write-back, so no count of skipped write-backs is given.

14.6 Resets
-----------

A core reset alone clears the live table, the kill register, the slot marks,
the cache directory and RELEASES with everything else in the core. Afterwards
no register is live, every bank index has a clear live flag, and a release of a
register that no result has written since the reset is harmless. A release in
flight at the reset is lost with the operation that made it. A register port
reset alone leaves the live table, the directory and every register of the map
unchanged.

14.7 Cases settled
------------------

Five cases were raised on this section by reading alone. Each is settled below
with the rule that answers it, the model case that checks the rule and the
bench run that covers it on the final revision. The final revision keeps the
twelve runs of section 16, and each check named below is a part of one of them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 30

   * - Case
     - Verdict
     - Rule
     - Covered by
   * - 1, a result merged into a dead cache entry (r7 = r7 + 1 with last use
       on r7)
     - Right
     - An entry killed on a last use is invalid from Gr+1, so the result
       misses and takes a victim with only its own lanes valid. No killed
       entry is ever dirty. An exit kills no entry (section 14.3).
     - case final_dead_merge, and partial, with last use on a source that
       the same operation writes, then a read of that register
   * - 2, the dead mark follows one source bit (r10 = r7 x r9 + r7, last use
       on source 0)
     - Right
     - The mark is the OR over the sources that name the register. The entry
       dies only when no source waits for its address, the ungranted sources
       of the operation allocated in the cycle included.
     - cases final_shared_source and final_kill_allocation, and wb_hazard,
       with one register on two or three sources and the bit on one of them
       while its dirty entry waits behind lower-numbered dirty entries
   * - 3, last_use has no lane scope
     - Right
     - The last-use bit may be set only when the register is dead in all 16
       lanes. After a last-use read every lane is undefined until a result
       writes it (Operand Register File Interface, section 2.1).
     - partial, with a last-use read, a partial result and a read, the
       unwritten lanes undefined in the reference model
   * - 4, mid-warp sleep is rare in the workload
     - Right
     - The rule stands (section 14.4). Only a run with few resident warps
       shows a bank sleeping after its last release and waking again.
     - case final_release_demand, and sleep_burst, in a directed part with
       warp 0 alone
   * - 5, wake timing of slices 2 and 3
     - Wrong
     - The four cycles are counted at the scheduler, from the wake command to
       the first grant, and the wrappers hold no counter. The macros of slices
       2 and 3 get WAKE_CYCLES - 1 edges (section 5.4), so a check of
       WAKE_CYCLES edges in every wrapper fails on slices 2 and 3 of both
       revisions.
     - an assertion in the slice and one at the top, in every run

The directed part of sleep_burst for case 4 starts from a core reset and uses
warp 0 alone. It writes CTRL with sleep_enable 1 and idle_limit 255 and reads
WAKES. It sends a result to r1 with all lanes, then an operation that reads r1
with its last-use bit set, and reads STATUS once that operation's operand set
has been transferred. It then sends a result to r7 no later than 255 cycles
after the result to r1, and reads WAKES again. The final revision shows STATUS
bits 1 and 17 clear and WAKES two above the first reading. The base shows
STATUS bit 1 set and WAKES one above it, because its bank 1 holds the live r1
and has not reached its idle limit. The reset value of idle_limit, 16, would
not tell the revisions apart, since one register port access takes at least
24 clk cycles and both would sleep bank 1 before the STATUS read. STATUS is
compared only where no bank changes state, because the edge at which the core
samples it cannot be seen at the pins.

Case 5 is checked by two assertions on both revisions. The slice is one design
with no slice number, so its assertion requires only that no macro access of
a bank comes fewer than WAKE_CYCLES - 1 edges after the bank's awake flag rose.
The top asserts, on the command copy of each slice instance, that a wake
command reaches slices 2 and 3 exactly one cycle after slices 0 and 1, and that
the first read or write-back of the bank is commanded no earlier than
WAKE_CYCLES cycles after the wake command to slices 0 and 1. Together they give
WAKE_CYCLES edges in slices 0 and 1 and WAKE_CYCLES - 1 in slices 2 and 3,
exactly so when the first grant comes at its earliest.

The exit run also checks, on the final revision, that RELEASES counts the
last-use bits of an exit and of a register that no result has written since
the reset, and that a partial result of a slot's next warp merges into an
entry that the exited warp left dirty, its other lanes undefined.

The workload run sets last-use bits within the rules of the Operand Register
File Interface, section 2.1, as a compiler would, on both revisions, and the
base ignores them. Each warp's operations are built four ahead, and the newest
read of every value that a later result overwrites carries the bit, so that
every register's last read in a warp's stream is marked. The warp then reads
that register only after the later result has been accepted. The operations
are fixed programs that do not depend on the block's timing, so both revisions
take the same operations (section 16.2). The other runs mark one valid source
in eight on the final revision. The comparison of section 14.8 was made
before, on each revision's own workload.

14.8 Base and Final Compared
----------------------------

Both revisions were signed off in one clean checkout, the base by ``make
signoff`` (run 017) and the final revision by the sign-off runs of ``make
signoff-final`` (run 020), each level with its own workload run of the bench
at three collectors. The table sets them side by side. Power and IR drop rest
on the macro's typical-only view and are estimates. Cells are counted at
synthesis, the top's without its partitions, and utilization on the basis of
section 8 (cells over the core less macros, before the clock tree).

===============================  =====================  =====================
Figure                           Base                   Final
===============================  =====================  =====================
cells, slice / scheduler / top   26,447 / 11,087 /      26,447 / 11,396 /
                                 5,583                  7,871
utilization, slice / scheduler   51.0 % / 55.0 %        51.0 % / 56.8 %
worst setup, func SS             slice +39.0, sched     slice +39.0, sched
                                 +73.4, top +93.5 ps    +49.0, top +55.3 ps
worst hold, func FF              slice +11.5, sched     slice +11.5, sched
                                 +9.5, top +9.5 ps      +8.7, top +9.5 ps
flat timing of the top, SS       +79.5 / +29.5 ps       +59.9 / +23.9 ps
setup / hold
insertion delay, clk, flat SS    412.1 to 445.4 ps      380.1 to 417.3 ps
skew, clk, flat SS / FF          33.3 / 19.2 ps         37.2 / 26.6 ps
IR drop, top VDD / VSS           0.92 / 0.73 %          0.91 / 0.72 %
IR drop, slice / scheduler       0.35 / 0.44 %          0.35 / 0.39 %
power, block                     362.7 mW               359.2 mW
of it in the macros              297.8 mW               294.4 mW
slice / scheduler                88.3 / 5.17 mW         87.3 / 5.32 mW
average awake banks of six       6.00                   6.00
macro writes in the workload     25,904                 25,784
releases on last read            none                   2,553 marked sources
throughput at three collectors   0.750                  0.746
===============================  =====================  =====================

The final revision costs area in the scheduler and the top and gains nothing
measurable in this workload. The scheduler's dead-entry and kill logic adds 309
cells (2.8 %), and the top's live table, which decodes a release lane for
every marked source, grows from 2,559 to about 4,600 placed cells. In the
frozen outline that live table meets the scheduler's north-west pins, so the
final top's global route overflows before repair (run 019), and its tree holds
92 more registers. The top's setup margin falls from +93.5 to +55.3 ps on the
RELEASES counter, which sums up to three release lanes a cycle. The workload keeps all 24 warps
resident, so every bank index always holds live registers, no bank sleeps in
mid-warp and both revisions keep six banks awake. Dead entries skip their
write-backs, but the two workloads are not the same operations (section 16.2),
so the difference of 120 macro writes (0.5 %) is not a measured saving. On
the same operations, which both benches have taken since (section 16.2), the
two revisions write the macros equally often in the workload. The
power of the two revisions differs by 3.5 mW (1.0 %), within what the different
operations explain. Throughput falls from 0.750 to 0.746, because results are
held back until the releasing operation's operand set has left, a rule of the
bench's warp scheduler that follows the Operand Register File Interface,
section 2.1.

The final revision pays off where few warps are resident. The directed part of
sleep_burst runs warp 0 alone, and there a bank whose last live register is
released sleeps at once and wakes again for the next result, which the base
cannot do until the warp exits (section 16.2). In the run workload_few, six
warps on the same operations in both revisions, the final revision keeps 4.62
banks awake against 5.88 and its macros take an estimated 6 % less energy
an operand set, at 9 % less throughput (section 16.2). The gap was 13 % with
the shared macro clock of release 1.2, because every wake also opens the
write gates, while the base's write clocks run only for writes.

14.9 Release Disable
--------------------

Release 1.2 adds CTRL bit 1, release_disable, to the final revision, so that
a chip whose last-use marks prove wrong can fall back to release at warp exit
without new base layers. The bit resets to 0 with rst_n, so that every driver
of the earlier register map, which writes bit 1 as 0, keeps the release on
last read (Operand Register File Interface, sections 7 to 9). While the bit is
1, the intake writes each operation that it accepts into its queue with the
last-use bits cleared. The operation then keeps that setting through the
intake queue, the replay queue and the collectors, its releases and their
count included, and a register released before the bit rose stays released
until a result writes it. The intake applies the bit one edge after
acceptance, as it writes the slot, and CTRL loads at the edge at which the
core performs the write, so an operation accepted before that edge keeps the
old setting and one accepted at it or later takes the new one. The final
revision's ID reads 0x0F0A0102.

The bit is part of the final revision's RTL and testbench, the patches
eco/0003-release-disable-rtl.patch and eco/0004-release-disable-bench.patch,
which apply after the final revision's first two, and it is laid out with the
final top. Its register is a scan flip-flop on a clk chain like the rest of
CTRL. Releases 1.2 to 1.3.1 brought the bit onto the routed final top of
release 1.1 as a change of its metal layers alone, on spare cells, with a
script that found its taps by what they compute (flow/eco.mk and
flow/eco_release_disable.tcl, signed off by signoff/orf_final_eco.toml). That
change is kept outside the build and CI and runs at commit 398adb8.

15 Protocol Models
==================

15.1 Models
-----------

Three models check the scheduler's rules. The throughput model of section 6
gives the rate of the collectors and the output FIFO. Two Murphi models cover
the bank and cache messages (model/orf_messages.m) and the scheduler pipeline
cycle by cycle (model/orf_pipeline.m), with the rules of sections 4 and 5, and
each runs once more in a final configuration with the rules of section 14. make
model runs all of them outside CI, on four threads, in 12 minutes on a shared
machine, and they pass. The Operand Register File Models describe them in full.

The table gives the size of each Murphi run and its cost.

============================  ========================================  =========  ========
Model                         Size                                      States     Run time
============================  ========================================  =========  ========
orf_messages.m                2 registers, 2 banks, 2 lanes, 1 cache    4,684,473  89 s
                              entry, 1 collector
orf_pipeline.m, collide       3 banks, 4 registers, 2 lanes,            5,154,804  224 s
                              2 collectors, 2 operations
orf_pipeline.m, resource      as above with 1 collector, 3 operations   575,468    27 s
                              and 1 result
orf_messages.m, final         as orf_messages.m, 5 kinds of operation   5,296,535  105 s
                              with last use
orf_pipeline.m, final         as collide, 6 kinds of operation with     3,777,369  172 s
                              last use, write-back port held at will
============================  ========================================  =========  ========

The message model holds the scheduler's directory, result queue, replay queue,
bank states and collector view, and the slice's banks, cache, result buffer,
collectors and output FIFO. Commands reach the slice as one ordered stream and
take effect at any later step, and a message that its receiver does not expect
is an error. Arbitration and sleep are left free. It checks data, ownership,
order and progress. It leaves out timing, order across warps, hints and wake
staging, returns a credit at the buffer's pop and the output count at delivery.

The pipeline model runs one clock edge per rule and holds the top's registers,
the scheduler's tables with the intake head, countdowns, wake sequencer and
output count, and the slice's command registers, banks, cache, buffers, slots
and output FIFO. Lane 0 stands for slices 0 and 1, lane 1 for slices 2 and 3.
The collide configuration makes requests meet, and the resource configuration
makes allocation wait for a collector and for the output count. The sender
leaves reset two cycles after the block, and CREDIT_DELAY is 2. Besides the
message model's checks it checks the following.

* No operation is dispatched twice, and every one is delivered exactly once, in
  allocation order and in each warp's arrival order.
* Operands land three edges after their grant in the collector that asked for
  them, and the FIFO entry is written with every operand present.
* A woken bank is granted four cycles after its wake command, every macro access
  finds its awake flags set, and at most two physical banks start in a cycle.
* No bank read meets a write-back of its row, and no exit passes a result of its
  warp.
* Every replay hint is exact, and no credit reaches the sender in reset.
* Once inputs stop, every operation and result completes within 64 cycles.

The pipeline model leaves out the register port, scan and every reset but the
credit start-up, stalls at a full operation port, hint saturation, LRU order
among several entries and the write-back choice among several dirty entries. It
runs sleep with an idle limit of one cycle and gives the live table one register
stage less than the block. Progress is not checked while inputs keep arriving.

The final configurations add last-use bits to the operations, the release of
the live bit after allocation, the slots' release marks and the death of cache
entries by the rules of section 14. In the pipeline model the kill is applied
one cycle after the grant, an operation's requests take part in the arbitration
of its allocation cycle as in the block, and another entry may take the
write-back port in any cycle, which stands in for the lower-numbered dirty
entries that delay a write-back in the block. The message model applies the
kill at the grant. The reference holds a released flag per lane, set when a
releasing operation arrives and cleared by a result's lanes, and the sender
holds back a result to a register whose releasing operation has not been
delivered. Three checks are added.

* No operand reads stale data of a released register, including the other
  sources of the releasing operation.
* No dead entry's write-back is skipped while a later read needs it.
* No bank sleeps while a collector read, a replay entry or a dirty entry waits
  for it.

The final configurations leave out the lane scope of the last-use bit, which is
the compiler's rule, so a release covers both model lanes. They also leave out
several cache entries and the register port, and the message model has no live
table, because its sleep is free.

15.2 Variants and cases
-----------------------

Each rule can be replaced by a faulty variant, or a check made stricter, by a
constant that is false in the models. make model-faults runs all 28 variants,
each on one thread so that its counterexample does not depend on thread timing,
requires each to fail, and writes each counterexample as a directed case in
tests/cases. The cases and their failures are listed below. The final cases
also give the last-use bits and the cycles in which another entry holds the
write-back port, which a test arranges with dirty entries of lower number.

============================  ============  ========================  ===============================================
Case                          Model         Variant                   Failure
============================  ============  ========================  ===============================================
arrival_order                 pipeline      CHECK_ARRIVAL_ORDER       delivery out of arrival order
replay_bank_sleep             pipeline      FAULT_REPLAY_DEMAND       replay hint does not match the bank wake
partial_read_writeback        pipeline      FAULT_SAME_CYCLE_WB       bank read and write-back of one row in a cycle
credit_in_reset               pipeline      FAULT_CREDIT_EARLY        credit returned while the sender is in reset
merge_during_writeback        pipeline      FAULT_MERGE_CLEAN         operand is not the visible result
exit_behind_result            pipeline      FAULT_EXIT_EARLY          exit passes a result of its warp
read_behind_result            pipeline      FAULT_PENDING_READ        operand is not the visible result
partial_lanes                 pipeline      FAULT_PARTIAL_HIT         operand is not the visible result
intake_double_dispatch        pipeline      FAULT_TOP_HEAD            operation dispatched twice
wake_staging                  pipeline      FAULT_WAKE_SPACING        more than two physical banks start in a cycle
wake_four_cycles              pipeline      FAULT_WAKE_EARLY          grant before the wake completes
operand_landing               pipeline      FAULT_DONE_EARLY          collector done before allocation
intake_depth                  pipeline      INTAKE_DEPTH = 3          operation dispatched twice
message_replay_sleep          message       FAULT_REPLAY_DEMAND       bank woken twice for one replayed operation
message_writeback_mask        message       FAULT_WB_ALL_LANES        bank does not hold every clean lane
message_lane_mask             message       FAULT_NO_LANE_MASK        operand is not the visible result
message_exit                  message       FAULT_EXIT_EARLY          exit passes a result of its warp
message_collector_reuse       message       FAULT_FREE_EARLY          allocation of an active collector
message_dirty_read            message       FAULT_WB_WHILE_READ       operand is not the visible result
message_credit                message       FAULT_CREDIT_EARLY        result buffer overflow
final_dead_merge              pipeline      FAULT_DEAD_MARK           dead entry's write-back skipped while a later
                                                                      read needs it
final_shared_source           pipeline      FAULT_DEAD_FIRST          operand reads stale data of a released register
final_kill_refill             pipeline      FAULT_KILL_REFILL         dead entry's write-back skipped while a later
                                                                      read needs it
final_release_demand          pipeline      FAULT_RELEASE_DEMAND      bank sleeps while a read, replay or write-back
                                                                      waits for it
final_kill_allocation         pipeline      FAULT_KILL_ALLOC          operand reads stale data of a released register
final_message_dead_merge      message       FAULT_DEAD_MARK           dead entry's write-back skipped while a later
                                                                      read needs it
final_message_shared_source   message       FAULT_DEAD_FIRST          operand reads stale data of a released register
final_message_release_demand  message       FAULT_RELEASE_DEMAND      bank sleeps while a read, replay or write-back
                                                                      waits for it
============================  ============  ========================  ===============================================

intake_depth runs in the resource configuration, the final cases in the final
configurations and every other pipeline case in the collide configuration.
FAULT_DEAD_MARK keeps a dead entry valid with a mark and evicts it as clean,
FAULT_DEAD_FIRST kills the entry at the grant of the source with the bit,
FAULT_KILL_REFILL applies a kill to an entry that a result has taken,
FAULT_RELEASE_DEMAND drops a marked read's demand before its grant, and
FAULT_KILL_ALLOC leaves the sources of the operation allocated in the cycle out
of the kill check. On one
thread, FAULT_MERGE_CLEAN first shows as a stale operand, and the bank invariant
fails on a longer trace. The pipeline model's drain check also fails when the
replay hint check is taken out of FAULT_REPLAY_DEMAND, and the message model's
progress check fails when write-backs are disabled and a bank may always idle.

15.3 Points settled
-------------------

The rules of sections 4 and 5 pass both models, which settle these points.

1. Delivery follows allocation order, and arrival order holds only within a
   warp (section 4).
2. The scheduler's own intake head needs at least four queue slots
   (section 4).
3. The output count must be compared less the registered pop, and at
   OUT_DEPTH = NUM_COLLECTORS + 3 the count, not the collectors, limits the
   rate (section 6).
4. A credit may be returned when its result is commanded (section 5.5).
5. A collector freed one cycle after its last grant also passes, because its
   slots are read at the FIFO write before the next operand lands. It gives no
   higher rate while the output count limits, so the collector stays busy three
   cycles.
6. The sleep condition of no grant or write-back in the same cycle follows from
   demand, since every grant and write-back serves demand in that cycle. The
   pipeline model passes without it, and it stays only as a guard.
7. The models take the idle count as cycles without a grant or write-back, and
   update the LRU order on result writes only. The RTL also counts a cache read
   as a use, which changes only which clean entry is evicted. The write-back
   order remains open (section 5.1).

The rules of section 14 pass both final configurations, which settle these
points.

8. A dead entry is invalid at once. A dead mark on a valid entry lets a later
   result merge into it and then skips that result's write-back (case 1 of
   section 14.7).
9. An entry dies only when no collector slot waits for its register, and the
   mark is the OR over the sources that name it (case 2 of section 14.7).
10. A kill applied in the cycle after the grant is dropped for an entry that a
    result takes as its victim in the grant cycle or the next.
11. A marked read is demand for its bank until it is granted, so a bank sleeps
    after a release only once the last read has been granted.
12. The kill check counts the ungranted sources of the operation allocated in
    the cycle. Without them, an operation granted one source of a register in
    its allocation cycle loses its entry while another source of that register
    still waits, and that source reads the stale row (case
    final_kill_allocation).

16 Verification and Status
==========================

16.1 Base revision
------------------

The top-level testbench is written from this specification and the Operand
Register File Interface, apart from the RTL. Each run below is selected by the
plusarg ``+test=NAME``. Every run checks each operand set against a reference
model, and delivery exactly once in allocation order and in each warp's order.
The reference model also follows the awake state of each bank index and the
wake count, so STATUS and WAKES are compared wherever the ports determine them.
A watch on the macro models fails any clock edge or enable of a bank that the
model has asleep, more than two physical bank starts in a cycle, and an access
before the fourth edge of a started clock (the third in slices 2 and 3). It
finds the macros by their instance names, which the slice netlists keep.

===========  =====================================================================
Run          Content
===========  =====================================================================
workload     all 24 warps resident on fixed programs (section 16.2), three uniform
             sources, results 8 to 24 cycles after the operands, opd_ready high,
             prints FIGURE ops_per_cycle, collectors, awake_banks, macro_writes,
             macro_reads and releases
stalls       random opd_ready stalls, every operand set delivered once and in order
sleep_burst  bursts that find every bank asleep, live registers against idle
             limits of 8, 96 and 255, every bank sleeping at one edge at idle
             limits 252 to 255 once its count has saturated, and scan_en pulses
             at macro accesses
partial      random partial lane masks against the reference model
exit         exits at or right after the edge of a warp's last result, and slot
             reuse
core_reset   rst_n alone in mid-traffic, and an access in the first cycle after it
full_rate    one operation per cycle, no operation delivered twice
regport      every register and unmapped addresses, then reg_rst_n alone in
             mid-traffic and an access in the first cycle after it
wake_replay  replayed operations whose banks were woken for them
credit       initial credits after reset, with the sender counting from zero
wb_hazard    reads of partial dirty entries meeting their write-back
cases        the 20 base cases of section 15.2, replayed
===========  =====================================================================

All twelve runs pass on the base RTL with three collectors (run 016). The exit
run also requires an exit's operand set to leave at least four edges after the
credit of its warp's last result, which section 5 gives as the shortest path.

The cases run replays a pipeline case from the core reset as written, and then
from registers that hold known values outside the cache with every bank
asleep. A message case starts from such a quiet block, with one arrival per
cycle in step order. The last replay of each case puts eight dirty entries of
the bank that wakes last into the cache just before the case's first result.
They stand in for the models' single cache entry, so the case's results wait in
the result buffer. An exit goes without sources in that replay, because a read
of the result that it waits for would hold it just as long. A result that a
case lists in the cycle of its warp's exit is accepted at the exit's edge.
After each replay the WAKES count is compared with the model, and every
register that the case wrote is read from the cache and then from its bank.
The cache is read twice in a row, first on two sources, so that the first
read's last grant falls in the cycle of the second read's allocation. The
final cases belong to the final revision.

Each case is also seen to fail on the fault that it describes. The patches in
tests/faults put each model variant of section 15.2 into the RTL, four more
break the bank sleep checks above, and one puts the final scheduler's mutant
20 into the final RTL (section 16.2). ``make case-faults`` applies each patch
to a copy of rtl/, tb/ and macros/ under build/case_faults, and requires the
patch's run to fail on the copy and to pass on the RTL as it stands. A patch
whose header holds ``Revision: final`` is applied after the patches of eco/,
and its run must pass on the copy's final sources without it. A patch that
does not apply, a compile error, a missing verdict or a time-out fails the
target. Four simulations run at a time, about 10 s for all 25 patches, and the
target is not part of CI. The faults and the first failure of each are listed
below. A case run takes only its own case (``+case=NAME``).

=========================  ===========================================  ===========  ==========================================
Patch                      Fault in the RTL                             Run          First failure
=========================  ===========================================  ===========  ==========================================
arrival_order              an intake head waits behind a replayed       cases        hint of delay 0 for a warp with no
                           operation of any warp                                     replay entry
replay_bank_sleep          replay entries wake their banks but do not   cases        replayed operation never delivered
                           hold them awake
partial_read_writeback     a read of a partly valid dirty entry takes   cases        macro row read and written at one edge
                           the bank in the cycle of its write-back
credit_in_reset            initial credits without CREDIT_DELAY         cases        6 credits while the sender is in reset
merge_during_writeback     a result merged in the cycle of its          cases        stale operand from the bank
                           entry's write-back leaves the entry clean
exit_behind_result         an exit is allocated while a result of its   cases        exit before its warp's last credit
                           warp waits in the result buffer
read_behind_result         a read is granted while a result to its      cases        stale operand from the bank
                           register waits in the result buffer
partial_lanes              an entry with any lane valid serves a read   cases        stale lanes from the cache
intake_double_dispatch     the intake head follows the top's            cases        macros clocked with their bank asleep,
                           registered head pointer                                   by a popped entry dispatched again
wake_staging               bank index starts one cycle apart            cases        4 physical banks started at one edge
wake_four_cycles           a bank is awake one cycle before its         cases        macro accessed at the third edge of its
                           countdown ends                                            clock
operand_landing            the output entry is written one edge         cases        operation never delivered
                           before the last operand lands
intake_depth               three intake slots                           cases        operand set matching no waiting
                                                                                     operation
message_replay_sleep       as replay_bank_sleep                         cases        replayed operations never delivered
message_writeback_mask     a write-back writes every lane               cases        stale lanes from the bank
message_lane_mask          every entry counts as holding 16 lanes       cases        stale lanes from the cache
message_exit               as exit_behind_result                        cases        exit before its warp's last credit
message_collector_reuse    a collector is free in the cycle of its      cases        operations never delivered
                           last grant
message_dirty_read         a read of a partly valid dirty entry takes   cases        macro row read and written at one edge
                           the bank before its write-back
message_credit             a credit is returned when the result's tag   cases        credit 4 edges after its result
                           reaches the scheduler
sleep_status_awake         STATUS shows bank 3 awake                    sleep_burst  STATUS against the model's states
sleep_wakes_stages         WAKES counts both stages of each wake        cases        WAKES 2 where the model counts 1
sleep_idle_saturation      a saturated idle count drops back to 251     sleep_burst  banks stop at different edges at idle
                                                                                     limit 252
sleep_clock_gate           the bank clock gate ignores the awake flag   sleep_burst  macro clocked with its bank asleep
final_kill_waiting_slot    final revision: a registered slot of         wb_hazard    stale operand from the bank, source 1
                           collector 2, source 1, never counts as                    (r11) of the fifth dead entry round
                           waiting for a dying entry (sched mutant 20)
=========================  ===========================================  ===========  ==========================================

Two variants need a choice in the RTL. CHECK_ARRIVAL_ORDER is a stricter check
rather than a fault, so its patch keeps arrival order across warps, and the
case run requires an operation to pass the replayed one. A collector freed one
cycle after its last grant passes every run, as the models found (section
15.3, point 5), so the patch of FAULT_FREE_EARLY frees it in the cycle of the
grant itself.

Mutants that the bench does not catch are listed below, by the number of their
draw, with the reason that no legal input shows them at the ports or
registers. Each level meets its mutant limits with them (run 016). The slice
catches 30 of 30 mutants of its whole draw and 20 of 20 of its control draw,
the scheduler 30 of 30 and 19 of 20, and the top 28 of 30 and 17 of 20.

=====  ==========================================  ================================================
Level  Mutant                                      Reason
=====  ==========================================  ================================================
sched  109: tag match not set on a push in the     the pushed result was accepted after the
       allocation cycle                            operation, whose read may or may not see it
                                                   (Operand Register File Interface, section 9),
                                                   and a stale match only delays the read
orf    5: wake base bit 3 stuck high for five      five requests need five banks asleep, while a
       requests in one cycle                       base of 7 or more needs two of the six still
                                                   waking
orf    32: slice 2 result command valid not reset  it differs only at the first edge of a core
                                                   reset, where it writes a cache entry that the
                                                   reset invalidates and pops a buffer held in reset
orf    91: slice 0 collector 1 hit without         the scheduler sends alloc_coll as zero in every
       alloc_valid                                 cycle without an allocation
orf    92: OPS counter bit 28 stuck low            it shows after 2\ :sup:`28` operand sets, and
                                                   OPS cannot be written
orf    95: collector 2 chosen while collectors 0   every unit that acts on the choice also needs
       and 1 are busy                              alloc_valid, and with it the choice is
                                                   collector 2 anyway
=====  ==========================================  ================================================

16.2 Final revision
-------------------


The final revision runs the same twelve runs as the base, from the testbench
patch eco/0002-final-bench.patch, which ``make final-sources`` applies after
the RTL patch. The bench is written from sections 14 and 15 of this
specification and from the Operand Register File Interface, section 2.1,
apart from the final RTL.

The reference model releases a register when an operation that marks it is
accepted. A valid source is marked when any valid source of the operation
that names the same register has its last-use bit set. The releasing
operation's own sources still read the old value, and from then on every lane
of the register is undefined until a result writes it. A partial result
defines only its own lanes, so the model checks the written lanes and never
the others. The model's bank states clear the live bit of a released register
on the path of an exit, from five edges after acceptance up to the delivery,
so a bank index whose live registers are all released sleeps without waiting
for idle_limit. The model also counts the release lanes of each operation,
one per marked register, between five edges after acceptance and three edges
before delivery, and it follows the live flag of each bank index.

Every run of the final revision compares these registers with the model.

==========  =====================================================================
Register    Check
==========  =====================================================================
ID          reads 0x0F0A0101
STATUS      bits 21:16 equal the model's live flags once the last change of a
            flag reached the scheduler two edges before the access, and read 0
            after a core reset
RELEASES    lies between the release lanes surely counted and those possibly
            counted at the access, reads 0 after a core reset and ignores
            writes, compared at the end of every run
others      as in the base, with the awake flags and WAKES of the mid-warp
            sleep in the model
==========  =====================================================================

The warp scheduler of the bench keeps the rules of the Operand Register File
Interface, section 2.1. A register that it releases is read again only after
a result to it has been accepted, and a result to a register is held back
until the releasing operation's operand set has been transferred. Directed
parts may still read a released register, which the model then leaves
unchecked.

The runs add the following on the final revision.

===========  =====================================================================
Run          Content on the final revision
===========  =====================================================================
workload     the programs of the base, whose last-use bits the final revision
             acts on (below), RELEASES in FIGURE releases
stalls       last-use bits on one valid source in eight
sleep_burst  mid-warp sleep with warp 0 alone after a core reset and an idle_limit
             of 255, in three rounds (a last use of r1, r1 on two sources with
             the bit on the second, and r1 and r7 released together beside an
             unwritten register of a sleeping bank), in which STATUS shows bank 1
             asleep with its live flag clear, a result to r7 wakes it again, and
             WAKES rises by two, or by three in the round that also wakes the
             sleeping bank
partial      last-use bits on one valid source in six, then sixteen last-use
             reads of a register, every second one by an operation whose result
             writes it, each followed by a partial result and reads from the
             cache and from the bank
exit         last-use bits in the traffic, a last use of registers that no result
             has written since the reset, exits with last-use bits on two
             registers, and a partial result of the slot's next warp merged into
             the entry that the exit left dirty
core_reset   rst_n alone in traffic with last-use bits, then a last use of an
             unwritten register as the first operation after the reset, and
             RELEASES and STATUS read at once after the first access
full_rate    last-use bits on one valid source in eight
regport      ID and RELEASES, every register address in groups of six, one in
             each bank, made live and released again with STATUS showing six
             live flags and then none, and reg_rst_n alone in traffic with
             last-use bits, with RELEASES read in the first reg_clk cycle after
             it
wake_replay  in each bank, the last read of its only live register together with
             an unwritten register of the next bank, which is asleep, so the
             operation is replayed with a hint of one wake, both banks are asleep
             after it, and a partial result wakes the bank again
credit       as in the base
wb_hazard    a dead entry that skips its write-back (below), in four rounds with
             the entry at positions 7 to 4 and the bit on source 0 or source 2
             of two sources that name the register, and a fifth round in which
             the second source waits in its slot of collector 2
cases        the 28 cases of section 15.2, the eight final cases included
===========  =====================================================================

The dead entry is arranged after a core reset, which leaves every cache entry
invalid. Operations two cycles ahead queue the wakes of banks 0 to 4, so bank
5 wakes last while eight of its registers fill the cache dirty. The register
under test (warp 21 r11) takes entry 7, 6, 5 or 4, and warp 21 r5 takes entry
0. An operation reads r11 on sources 0 and 2 and r5 on source 1, with the
last-use bit on source 0 or source 2. It is replayed until bank 5 wakes, and
its reads come from the cache while the lower entries are written back one
per cycle, so r11's entry dies before its turn. The bench requires seven
writes in each of the eight bank 5 macros, counted by the macro models, for
the eight dirty entries. Before the reset r11 was written and written back
with another value, and the bank keeps that row. A partial result to r11 is
then written back, and a read from the bank must return the new lanes and, in
the lanes that the result leaves out, the kept row. Source 2 reads stale data
if the entry dies before its own grant, because source 1 holds the cache port
between the two reads of r11. In the first two rounds an older operation
reads two other entries first, so that source 0 loses the cache port in its
allocation cycle and is granted while sources 1 and 2 wait in their slots.

The fifth round puts r11 in entry 7 again and reads it on sources 0 and 1 of
an operation in collector 2, with the bit on source 1. A third read of bank 4
by the second operation of warp 19 keeps collector 0 busy, and the older
operation, in collector 1, reads two entries and warp 20 r4 of bank 4, whose
result waits in the result buffer behind one more result. Source 0 loses the
cache port in its allocation cycle and is granted in the next, and source 1
then waits in its slot for one cycle more, while the older operation reads
r4, which has just moved into the cache. If the entry dies at the grant of
source 0, source 1 reads the stale row from the bank. This round catches the
scheduler's mutant 20, which leaves the registered slot of collector 2,
source 1 out of the sources that still wait, and which the first two rounds
did not show because their waiting source is source 2 of collector 0.

The workload's operations are fixed programs, one for each warp, from a
generator of the warp's own, so that they do not depend on the block's timing
and both revisions take the same operations. A program reads no register that
one of the warp's last six results writes, nor one that a last use
released before the program writes it again, and an operation waits for
issue while a result that it reads or overwrites is outstanding. Every warp
runs 112 operations, and warps 2, 7, 12, 17 and 22 exit after their 100th, a
new occupant going on with the program. Both revisions print the same
checksum of the programs (2,693 operations) and give the figures below at
three collectors.

=========  ==============  ============  ============  ===========  ========  ======
Revision   ops_per_cycle   awake_banks   macro_writes  macro_reads  releases  cycles
=========  ==============  ============  ============  ===========  ========  ======
base       0.745           6.00          27616         64600        0         4847
final      0.745           6.00          27616         64600        2720      4927
=========  ==============  ============  ============  ===========  ========  ======

On the same operations the final revision skips no write-back and reads and
writes the macros exactly as the base does. With 24 warps resident a value's
last read comes long after its cache entry was written back and evicted, and
every bank index keeps live registers, so no bank sleeps in the window, as
case 4 of section 14.7 expects.

The run workload_few, outside the twelve runs, keeps six warps on eight
registers each for 150 operations, with idle_limit 255, no warm-up and a
last-use bit on one source in three besides, so that a bank index runs out of
live registers while its warps still run. ``make workload-few`` runs it on the
base and on final sources made from eco/ in its own folder, and
scripts/workload_figures.py prints both revisions' figures and an estimate of
the macros' power from the internal energies of their Liberty view and the
activity that the macro models count. Since release 1.3 the clock term
charges each macro for the rclk and wclk edges that the clock probe
(tests/probe/macro_clock_probe.sv) counts on its own pins in the window, so
the write gates' saving shows. On the same 900 operations the base gives 0.485
operand sets per cycle with 5.88 banks awake and 6 wakes, and the final
revision 0.440 with 4.62 banks awake and 247 wakes, 878 releases and 16 macro
writes fewer. The base's macros see 87,384 rclk and 7,312 wclk edges in its
window of 1,857 cycles, the final revision's 75,656 and 13,044 in 2,046, since
each wake opens the write gates for four edges. The estimate is 111.4 mW
against 94.7 mW, or 287 against 269 pJ an operand set. With the shared clock
of release 1.2 it was 204.2 mW against 160.6 mW (run 024).

A case's "write-back held" lines are read and not acted on, because which
entry takes the write-back port in a cycle depends on entry numbers that the
model does not hold. The directed dead entry of wb_hazard holds the port with
lower-numbered dirty entries instead.

The final bench was seen to fail on the base RTL and on four broken copies of
the final RTL, built outside the repository. The base RTL was taken with only
the bench patch applied, and each broken copy is the final RTL with one
change. The first failure of each run is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - RTL
     - Change
     - Runs that fail, and first failure
   * - base
     - none
     - All twelve. Workload shows STATUS live 000000 where the model has
       bank 0 live, and regport reads ID 0f0a0100. RELEASES reads 0 in exit
       and core_reset. In wake_replay a bank 0 macro is clocked while the
       model has the bank asleep after its last live register was released,
       and in wb_hazard a bank 5 macro takes 8 writes for 8 dirty entries,
       one of them dead.
   * - dead entry written back
     - a killed dirty entry stays valid and is written back
     - wb_hazard alone. A bank 5 macro takes 8 writes for 8 dirty entries,
       and r11 lane 8 then reads f13b773a from the bank, where the kept row
       holds a2ed2bcd.
   * - last use ignored
     - the intake ties the last-use bits of op_data to zero
     - Eleven, all but credit, which sets no last-use bit. RELEASES reads 0
       in workload, stalls, partial, exit, core_reset and full_rate. In the
       mid-warp part of sleep_burst a bank 1 macro is clocked while the model
       has the bank asleep, and a bank 0 macro likewise in wake_replay and
       regport. wb_hazard sees 8 writes for 8 dirty entries, and cases reads
       STATUS live 000001 after the last read of bank 0's live register.
   * - kill without the allocated sources
     - the kill check leaves out the sources of the operation allocated in
       the cycle (FAULT_KILL_ALLOC)
     - wb_hazard, in its third round (entry 5). Source 2 (r11) of the
       operation that reads r11, r5 and r11 returns 8a01b7c9 where the model
       has e798c1ff, in all 16 lanes.
   * - kill at the first marked grant
     - an entry dies at any marked grant, whatever still waits for it
       (FAULT_DEAD_FIRST)
     - wb_hazard, with a stale source 2 as above.

The kill at the first marked grant was run with the bench before the older
operation of the dead entry's first two rounds was added, which failed in
its first round, and the last two rounds keep that arrangement.

The sources were made with scripts/final_sources.py (``--copy "rtl tb macros
constraints design.json designs"``) from the base with the bench patch alone,
and from the final sources with the one change in rtl/. The bench was built
with the simulator's options of the sign-off command and run with each of the
twelve plusargs of design.json.

Coverage of the final revision reaches its limits at every level, with the
exclusion that the base already holds for the flag read only by the
scheduler's assertion on bank reads and write-backs. The sign-off mutant
draws of release 1.3 (run 026) give the counts below, each against limits of
85 % and 70 %. A draw depends on the design, so its numbers differ from those
of release 1.2, in which the slice caught 30 of 30 and 20 of 20 and the top
28 of 30 and 17 of 20.

================  ==========  ==============
Level             Whole draw  Control draw
================  ==========  ==============
orf               28 of 30    15 of 20
orf_sched         30 of 30    19 of 20
orf_slice         28 of 30    18 of 20
orf_sched, final  30 of 30    19 of 20
orf, final        28 of 30    15 of 20
================  ==========  ==============

The mutants that survive are listed below, by the number of their draw, with
the reason that no legal input shows them at the ports or registers, or, for
the write gates, the test that shows them. Every level meets its mutant
limits with them.

=====  ==========================================  ================================================
Level  Mutant                                      Reason
=====  ==========================================  ================================================
sched  109: tag match not set on a push in the     the pushed result was accepted after the
       allocation cycle                            operation, whose read may or may not see it
                                                   (Operand Register File Interface, section 9),
                                                   and a stale match only delays the read
slice  10: the wake counter's bit 0 left out of    the write gates lose a wake edge, which the
       its zero test                               locked bench does not watch (the macro model
                                                   does nothing on a write clock edge without a
                                                   write); fault write_gate_wake_short copies it
                                                   and write_gate_passes_wake fails (section 5.6)
slice  24 and 102: the wake counter's bit 1        the window never closes and the write gates
       stuck at 1                                  pass every edge, which costs power alone; fault
                                                   write_gate_wake_held copies it and
                                                   write_gate_passes_no_other fails
slice  93: the wake counter's zero test stuck at   the window closes after its first edge; fault
       0                                           write_gate_wake_single copies it and
                                                   write_gate_passes_wake fails
orf    5: wake base bit 3 stuck high for five      five requests need five banks asleep, while a
       requests in one cycle                       base of 7 or more needs two of the six still
                                                   waking
orf    32: slice 2 result command valid not        it differs only at the first edge of a core
       reset                                       reset, where it writes a cache entry that the
                                                   reset invalidates and pops a buffer held in
                                                   reset
orf    30, final revision only: entry 0 taken      entry 0 then counts as clean only while it is
       as valid when the directory finds the       invalid, and an invalid entry is the victim
       clean entries                               before any clean one and lets the result move,
                                                   so no choice and no wait changes
orf    91: slice 0 collector 1 hit without         the scheduler sends alloc_coll as zero in every
       alloc_valid                                 cycle without an allocation
orf    92: OPS counter bit 28 stuck low            it shows after 2\ :sup:`28` operand sets, and
                                                   OPS cannot be written
orf    95: collector 2 chosen while collectors 0   every unit that acts on the choice also needs
       and 1 are busy                              alloc_valid, and with it the choice is
                                                   collector 2 anyway
orf    104 and 105: the wake counter reloaded on   the scheduler wakes only a bank that is asleep
       a wake to a bank that is already awake      (its sequencer asserts so) and each slice sees
                                                   one wake a bank, so a bank never takes a wake
                                                   while awake; the same fault in every bank left
                                                   every gate edge unchanged in eight bench runs
=====  ==========================================  ================================================

The slice's survivors differ only in the write gates' edges. The mutant runs
judge the bench alone, without the RTL's assertions, and the locked bench
watches read clock edges but not write clock edges, so the tests that show
them are the faults of section 5.6 with the assertions (make case-faults).

Two survivors of a first draw on the final revision led to stronger tests.
The top's mutant 12, which kept cache entry 6 from ever dying, showed that
the dead entry sat only in entry 7, so the dead entry now takes entries 7 to
4 in turn. Mutant 28, which let one register's live bit fall one cycle after
its result, needed every register address to be live alone in its bank, which
the regport run now does in groups of six. Both are caught by the bench as
it stands. The scheduler's mutant 20, an entry that dies while the registered
slot of collector 2, source 1 still waits for its register, survived the first
draw of the final bench because the dead entry's waiting source was source 2
of collector 0. The fifth round of the dead entry puts the waiting source in
that slot, and the fault final_kill_waiting_slot of section 16.1 shows it.

The register gates of release 1.4 rewrite many enables and resets, and the
sign-off draw depends on the design, so the mutant check ran on the gated RTL
of every level of both revisions before layout (``signoff run --only
mutants`` in each level's function run, commit 5f3ea33), and again in run
029. Every level meets its limits: the slice 28 of 30 and 17 of 20 control,
the scheduler 30 of 30 and 19 of 20 in both revisions, and the tops 29 of 30
and 15 of 20 (14 of 20 in run 028). The survivors of run 029's draw are those
of the table above under new numbers (slice 11, 25, 92 and 101; scheduler
108; top 91, 92, 94, 101 and 103) and two new ones. Run 030 gives the same
figures and the same survivors, the tops' under the numbers 10, 91, 92, 94
and 102. Each new one has a fault
in tests/faults, which ``make case-faults`` catches through the assertions,
and stays listed. The design and the draw are unchanged.

=====  ==========================================  ================================================
Level  Mutant                                      Reason and fault
=====  ==========================================  ================================================
slice  110: the wake window's opening condition    the write gates pass every edge, which costs
       stuck at 1                                  power alone and which the locked bench does not
                                                   watch; write_gate_wake_always copies it into
                                                   every bank and the write gate assertions fail
orf    10: the output FIFO's entry decode of       every allocation also marks the other entries
       alloc_slot stuck at any allocation          occupied, and the locked bench passes on it in
                                                   all its runs; fifo_alloc_slot_any copies it and
                                                   the entry operation gates' assertion fails
=====  ==========================================  ================================================

16.3 Sign-off and runs
----------------------

Sign-off uses the installed command with one configuration per level and
revision. The project's own scripts cover flat timing across the hierarchy,
insertion delay and skew, utilization and channels, the SLVT share, scan shift
through every chain, the four-state reset simulation and the final revision's
frozen macro placement.

The runs made so far are recorded in runs/, one record per run, as follows.

=====  ====================================================================
Run    Content
=====  ====================================================================
001    first synthesis of both partitions, at four collectors
002    slice placement stopped by end caps under the pin edge blockages
003    both partitions placed with scan and the project's constraints
004    the CI path stopped by each of four faults put in
005    abstracts and timing views of the placed partitions
006    the top's outline, pins and power grid
007    the top synthesized and placed against the partitions' views
008    scan shift, reset from X and SLVT share on the placed netlists
009    clock trees, routing, fill and GDS of every level
010    the first whole sign-off runs of every level, with the own checks
011    the scheduler at 55 % in a wide, low outline
012    the top's outline from the data flow, judged at global route
013    the top's grid ending on M7, with its supply pins there
014    no rows in the slice channels and side margins
015    scan capture no longer starts every bank
016    directed cases replayed and seen to fail on their faults, bank sleep
       checks seen to fail, and the surviving mutants
017    whole sign-off of the base revision from a clean checkout
018    hand-off views of both revisions and their checks
019    the final revision's top in the frozen outline
020    whole sign-off of the final revision in the same checkout
021    release 1.0
022    spare cells in every level, and the checks that leave them out
023    the live table's region and the final top's global route
024    one workload for both revisions, the scheduler's mutant 20 and the
       release_disable bench
025    releases 1.1 and 1.2, with the release_disable metal change
026    release 1.3, the macros' write clocks gated per write
027    held slice fields and top port buffers; the release_disable stage
       stopped on the new final top
028    release 1.3.1, the release_disable stage finding the CTRL strobe in
       the whole cone of the sleep enable
029    release candidate 1.4, register groups behind register gates at
       every level; the base hand-off's flat check fails
030    release candidate 1.4 with the register port's core reset mended,
       scan_en timed in the shift mode and release_disable in the final
       RTL; the final hand-off's flat check fails at rp_req
031    release 1.4, the hand-off's timing views written with a gate's
       inputs timed one by one
=====  ====================================================================

The base revision's RTL is frozen at commit a59a975, and changed once after
the freeze, so that scan capture starts no bank (run 015, review row C3). The
final revision's RTL and bench are the patches of eco/. Coverage and mutants
run in CI on both revisions. The base is signed off at every level but the
top's placement legality, which the sign-off command cannot judge (run 017),
and the final revision likewise, with the slice's frozen check as a second
tool row (run 020). Release 1.0 rests on those two runs (run 021).
