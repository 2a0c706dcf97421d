=================================
Operand Register File Interface
=================================

1 Ports
=======

The block orf takes decoded operations from the warp scheduler, delivers their
source operands to the execution lanes, takes results back from the lanes and
holds a register port for control. Its ports are listed below by interface. The
budget is the external input or output delay at the pin after the rising edge
of the port's clock in the functional mode.

===========  ===  =====  =======  ======  ======================================================
Port         Dir  Width  Clock    Budget  Meaning
===========  ===  =====  =======  ======  ======================================================
clk          in   1                       core clock, 1.25 ns
rst_n        in   1               async   core reset, active low
reg_clk      in   1                       register port clock, 10 ns, asynchronous to clk
reg_rst_n    in   1               async   register port reset, active low
op_valid     in   1      clk      500 ps  an operation is offered
op_data      in   64     clk      500 ps  operation word (section 2)
op_ready     out  1      clk      500 ps  the intake can take an operation
hint_valid   out  1      clk      600 ps  an operation entered the replay queue
hint_warp    out  5      clk      600 ps  warp of that operation
hint_delay   out  5      clk      600 ps  cycles until its banks can be read (section 5.4)
opd_valid    out  1      clk      550 ps  an operand set is offered
opd_warp     out  5      clk      550 ps  warp of the operand set
opd_id       out  16     clk      550 ps  id of the operation, as given in op_data
opd_data     out  1536   clk      550 ps  three sources of 16 lanes (section 4)
opd_ready    in   1      clk      550 ps  the lanes take the operand set
res_valid    in   1      clk      625 ps  a result is sent, using one credit
res_tag      in   40     clk      625 ps  destination and lane mask (section 3)
res_data     in   512    clk      625 ps  result lanes, lane l at bits 32l+31:32l
res_credit   out  1      clk      625 ps  one credit returned per cycle high
rp_req       in   1      reg_clk  4 ns    register access requested
rp_write     in   1      reg_clk  4 ns    write when high, read when low
rp_addr      in   8      reg_clk  4 ns    word address (section 7)
rp_wdata     in   32     reg_clk  4 ns    write data
rp_ack       out  1      reg_clk  4 ns    access done
rp_rdata     out  32     reg_clk  4 ns    read data
scan_en      in   1                       shift when high, held low in the functional mode
scan_in      in   9                       chain inputs, chains 0 to 7 on clk and 8 on reg_clk
scan_out     out  9                       chain outputs
===========  ===  =====  =======  ======  ======================================================

The scan ports have 625 ps in the functional mode and 2.5 ns in the shift mode,
in which both clocks run at 10 ns. In the shift mode scan_en is an
asynchronous input, because it reaches the flip-flops of both clocks. The
block holds its path from the pin to every load within one clk period
(1.25 ns), so a transition that reaches the pin within the 2.5 ns budget after
a clock edge settles everywhere more than 6 ns before the next edge. Their inputs are driven by BUFx4_ASAP7_75t_R
and their outputs loaded with 4 fF.

Release 1.3 gates each register-file macro's write clock per write inside the
slices (Operand Register File Specification, section 5.6). It changes no port,
budget or register, and every port behaves as in release 1.2, cycle for cycle.

2 Operation Word
================

op_data holds the fields below.

=====  ==========  ===============================================================
Bits   Field       Meaning
=====  ==========  ===============================================================
4:0    warp        warp slot, 0 to 23
9:5    src0        register of source 0
10     src0_valid  source 0 is read
15:11  src1        register of source 1
16     src1_valid  source 1 is read
21:17  src2        register of source 2
22     src2_valid  source 2 is read
25:23  last_use    bit s marks the last read of source s (section 2.1)
26     exit        the warp exits with this operation
42:27  id          returned on opd_id
63:43  reserved    ignored
=====  ==========  ===============================================================

A warp slot of 24 or more is not allowed. An exit operation yields its operand
set like any other. Once it has been allocated, the block releases all 32
registers of the warp, and they read undefined values until results write them
again.

2.1 Last use
------------

The final revision also releases a register on its last read, as last_use marks
it, and the base ignores the bits. The warp scheduler and the shader compiler
must keep these rules in the final revision.

* Bit s may be set only when the register is dead in all 16 lanes, that is,
  when no later operation of the warp reads any lane of it before a result
  writes it again. A register that one path of a divergent warp still reads is
  not dead, so its last read on the other path carries no last-use bit.
* After a last-use read, every lane of the register reads an undefined value
  until a result writes it. A partial result defines only the lanes of its
  mask, and the other lanes stay undefined.
* A result to the register must not be sent before the operand set of the
  operation that released it has been transferred. A result of a later
  operation of the warp always meets this rule, because that operation's
  operand set leaves after the releasing operation's and its result follows
  its own operand set.
* A last-use bit on a source whose valid bit is 0 is ignored. If two sources of
  one operation name the same register, a bit on either releases it.

Every source of the releasing operation reads the register's value, including a
source whose register the same operation writes with its result. A last-use
bit that breaks the first or the third rule is a protocol error, after which
reads of the register may return stale values.

3 Result Tag
============

res_tag holds the fields below. res_data carries all 16 lanes, and only the
lanes set in the mask are written.

=====  ==========  ===============================================================
Bits   Field       Meaning
=====  ==========  ===============================================================
4:0    warp        warp slot, 0 to 23
9:5    register    destination register
25:10  lanes       bit l set writes lane l. A result with no lane set writes
                   nothing. It still uses and returns a credit, makes its
                   register live and wakes its bank, as any other result does.
39:26  reserved    ignored
=====  ==========  ===============================================================

4 Operand Set
=============

Source s (0 to 2), lane l (0 to 15) of an operand set is opd_data[512s+32l +:
32], so source 2 lane 15 is bits 1535:1504. A source whose valid bit is 0 reads
as zeros. A lane that no result has written since the core reset, since its
warp's exit or, in the final revision, since a last-use read of its register
(section 2.1) reads an undefined value.

5 Transfer Rules
================

5.1 Operations
--------------

An operation is accepted at each rising clk edge at which op_valid and op_ready
are both high, and op_data is sampled at that edge only. op_ready comes from a
flip-flop and does not depend on op_valid. It is low while the input register
and the intake queue together hold INTAKE_DEPTH (8) operations, and during the
core reset. The sender may raise or drop op_valid in any cycle.

5.2 Operand sets
----------------

Every accepted operation yields one operand set. Operand sets leave in the
order of allocation. The operations of one warp are allocated in arrival order,
and an operation sent to the replay queue can be passed by newer operations of
other warps.

An operand set is transferred at each rising clk edge at which opd_valid and
opd_ready are both high. opd_valid, opd_warp, opd_id and opd_data come from
flip-flops. Once opd_valid is high, all four hold until the transfer, except
that a core reset drops opd_valid at once. opd_ready is not registered inside
the block. It reaches the output stage of every slice in the same cycle, so a
new operand set can follow in the next cycle and the port carries one operand
set per cycle. No output depends combinationally on opd_ready, so the receiver
may derive opd_ready from opd_valid.

An operation accepted at edge I can give its operand set on the pins after edge
I+7 at the earliest. Later than that, the latency depends on bank conflicts,
wakes and stalls, and no bound is given.

5.3 Results and credits
-----------------------

The result port is credit based, with RESULT_DEPTH (6) credits and no ready
signal. Each cycle in which res_credit is high returns one credit. The sender
may assert res_valid only while it holds a credit, and each rising clk edge at
which res_valid is high transfers one result and uses one credit. res_tag and
res_data are sampled at that edge. A credit whose pulse ends at edge t can be
used for a transfer at edge t+1 at the earliest. The sender never holds more
than RESULT_DEPTH credits.

The block returns a credit when a result leaves its result buffer for the
result cache. While results move on without waiting, the credits come back in
time for one result per cycle. A result can wait in the buffer while every cache
entry is dirty and the banks that their write-backs need are waking, so the
sender must not assume a rate of return.

After rst_n the sender holds no credit. It must be reset by the same rst_n, or
held in reset at least as long, and must be counting before the first credit
arrives. Let E1 be the first rising clk edge after rst_n rises, with rst_n
rising at least a setup time before it. The block returns its RESULT_DEPTH
initial credits as pulses on consecutive cycles. res_credit is high in the
cycles that follow edges E(CREDIT_DELAY + 3) to E(CREDIT_DELAY + 8), which is
E19 to E24 at CREDIT_DELAY = 16. The first result can then be transferred at
E21.

5.4 Replay hint
---------------

An operation whose valid source lies in a bank that is not awake, or whose warp
already has an operation waiting, enters the replay queue instead of a
collector. hint_valid is high for one cycle for each such operation, one cycle
after the operation entered the queue. hint_warp is its warp. hint_delay is the
number of cycles, counted from the second cycle before the one in which
hint_valid is high, until the last of its banks that was not awake can be
granted a read. It is zero when every bank was awake and the operation only
keeps its warp's order, and it saturates at 31. If edge h samples hint_valid,
the operation's operand set can be transferred at edge h + hint_delay + 3 at
the earliest. For example, an isolated operation accepted at edge I whose
sources lie in one sleeping bank gives hint_valid sampled at I+5 with
hint_delay 4, and its operand set can be transferred at I+12. The hint is
informational and asks nothing of the warp scheduler.

6 Register Port
===============

The register port is a four-phase handshake on reg_clk.

1. The requester drives rp_write, rp_addr and, for a write, rp_wdata, and raises
   rp_req. These stay stable until rp_ack rises.
2. The block performs the access in the core domain and raises rp_ack. After a
   read, rp_rdata holds the register's value from the edge at which rp_ack rises
   until the next access is acknowledged. After a write, rp_rdata is zero.
3. The requester drops rp_req.
4. The block drops rp_ack, and the next request may then start.

In the functional mode rp_ack rises at the third rising reg_clk edge after the
edge that first samples rp_req high, and falls likewise after rp_req falls. A
core reset delays an access as section 8.3 states.

7 Register Map
==============

The registers are listed below by word address. Unused bits read 0, writes to
read-only registers and to unlisted addresses are ignored, and unlisted
addresses read 0. Every register is reset by rst_n, and reg_rst_n resets none.

=======  ========  ======  ==========  ======================================================
Address  Name      Access  Reset       Fields
=======  ========  ======  ==========  ======================================================
0x00     ID        RO      0x0F0A0100  31:0 block identifier, 0x0F0A0102 in the final
                                       revision (0x0F0A0101 before release 1.2)
0x01     CTRL      RW      0x00001001  0 sleep_enable, 1 release_disable in the final
                                       revision, 15:8 idle_limit in cycles
0x02     STATUS    RO      0x00000100  5:0 awake mask by bank index, 8 intake queue empty,
                                       21:16 live mask by bank index in the final revision
0x03     OPS       RO      0x00000000  31:0 operand sets delivered at opd\_, wrapping
0x04     REPLAYS   RO      0x00000000  31:0 operations entered into the replay queue, wrapping
0x05     WAKES     RO      0x00000000  31:0 bank wakes started, one per bank index, wrapping
0x06     SCRATCH   RW      0x00000000  31:0 free for software
0x07     RELEASES  RO      0x00000000  31:0 registers released on last use, wrapping, in the
                                       final revision only
=======  ========  ======  ==========  ======================================================

A register is live from the result that writes it until the allocation of its
warp's exit and, in the final revision, until the allocation of its last-use
read. A bank index is live while any of its registers is live. With
sleep_enable low, no bank goes to sleep, but the banks still start asleep after
reset and wake on demand. With it high, an awake bank with no demand sleeps at
once if its index holds no live register, and otherwise after idle_limit cycles
without a read or write-back. RELEASES counts each register that last-use bits
mark in an allocated operation once, up to three in a cycle, two edges after
the operation is allocated. It counts a marked register that is not live, such
as one never written since the reset, and the marked registers of an exit
operation, but not the exit's release of the whole warp.

release_disable turns the release on last read off. While it is 1, the intake
takes every operation that it accepts with its last-use bits cleared, so the
final revision releases the registers of those operations only at warp exit, as
the base does. No register is released on a read, no cache entry dies, RELEASES
does not count, and banks sleep in mid-warp only as in the base. The bit is
taken per operation when the operation is accepted, and the operation keeps
that setting through the intake queue, the replay queue and its allocation,
with its releases and their count in RELEASES (section 9). A register released
before the bit rose stays released, and reads undefined, until a result writes
it. A write to CTRL that leaves bit 1 at 0 keeps the release on last read. The
base reads 0 at address 0x07, in STATUS bits 21:16 and in CTRL bit 1, and
ignores writes to CTRL bit 1.

A write to sleep_enable or idle_limit applies from the second clk cycle after
the core performs it. The events that a read of a counter includes are given
in section 9.

8 Resets
========

8.1 Reset interval
------------------

rst_n and reg_rst_n are asserted asynchronously, with both clocks running.
rst_n must stay low for at least four rising edges of clk, because the core
reset passes two synchronizer stages and then one more register at each
partition input before it clears the slices' output stage. reg_rst_n must stay
low for at least three rising edges of reg_clk. The reset
interval at the pins lasts from the pin falling until the third rising edge of
its own clock after the pin rises. During the core reset interval op_ready,
res_credit, opd_valid and hint_valid are low from the moment rst_n falls.
During the register port reset interval rp_ack is low from the moment reg_rst_n
falls, and rp_rdata is zero from the third reg_clk edge after it.

8.2 First access after a reset
------------------------------

The table gives the first transfer that each port can make after its reset.
Edges are counted from the rising edge of reset as in section 5.3.

=========  ===================================================================
Port       First transfer
=========  ===================================================================
op\_       op_ready rises after E3, and an operation can be accepted at E4
res\_      at E21, after the first initial credit
opd\_      the operand set of the first operation
rp\_       rp_req is sampled from the third reg_clk edge, and a request raised
           in the first cycle after the reset interval is performed normally
=========  ===================================================================

8.3 Core reset alone
--------------------

A core reset clears the intake queue, collectors, output FIFOs, result buffers,
cache directory, replay queue, live table and bank states (all banks asleep),
and resets the registers of the map. Operations not yet delivered and results
already accepted are lost, and no hint follows. The macros keep their data, but
every register reads undefined until a result writes it after the reset.

The warp scheduler sees op_ready fall at once. The lanes see opd_valid fall at
once, possibly without a transfer, and must discard any operand set not taken.
The result sender is reset with the block and starts again at zero credits.

On the register port, a core reset ends the core side's part of any access in
progress. An access that the core side performed before rst_n fell may still be
acknowledged up to the third rising reg_clk edge after rst_n falls, with its
read data from before the reset. By the fifth rising reg_clk edge after rst_n
falls, rp_ack is low, also while rp_req is still high, unless it acknowledges
a held request's access after the reset, with read data from after it. It
rises again only for an access performed after the reset, and it never rises
while rp_req is low.

A request counts as held across the reset if the last rising reg_clk edge
before the end of the core reset interval (the third rising clk edge after
rst_n rises) samples rp_req high, and a reg_clk edge less than one clk period
before that point may count either way. A held request is performed at the
second clk edge after that point, even if it was performed before the reset,
so a write that is held across a core reset takes effect after it. If rp_req
is still high, rp_ack then rises for the access, with read data taken after the
reset, by the fourth rising reg_clk edge after the later of that point and the
edge at which rp_ack falls. A request raised after that point while rp_ack is
low is acknowledged at its third edge as in section 6, with its own read data.

8.4 Register port reset alone
-----------------------------

A register port reset clears the register port's reg_clk flip-flops. The
requester must keep rp_req low during reg_rst_n and start a new access after
the reset interval. The core side sees the request fall and completes its half
of the handshake. A write whose request had already crossed may have taken
effect, and no rp_ack is given for it. Core traffic and the register map are
not affected, and neither are the live table and the cache directory.

8.5 Release disable after a core reset
--------------------------------------

A core reset clears release_disable with the rest of CTRL, and a register port
reset alone leaves it as it is. A chip that runs the final revision without
release on last read must therefore write CTRL with bit 1 set after every core
reset, before its first operation. The warp scheduler must hold op_valid low
from the end of the core reset until rp_ack of that write has risen, because an
operation accepted before the core performs the write is released on its last
reads. The write keeps the other fields as wanted, for example 0x00001003 with
their reset values. It may be requested while the core reset is still asserted,
and is then performed after the reset ends (section 8.3).

9 Ordering Rules
================

The outcome wherever two requests meet on one register, address or resource is
given below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Read and result on one register
     - A result accepted at or before the edge at which the operation is
       accepted is seen by the operation's read. A result accepted later may
       or may not be seen, and that order is free. It is seen in all its lanes
       or in none, and a later operation of the warp never reads an older
       value than an earlier one read. The warp scheduler must not
       issue a read of a register whose result is still outstanding.
   * - Two results to one register
     - They are applied in arrival order, and each writes only the lanes of its
       mask. A lane set in both masks holds the later result.
   * - Partial lane masks
     - A lane holds the last result whose mask included it. A lane that no mask
       has included since the core reset, the warp's exit or, in the final
       revision, a last-use read of the register is undefined.
   * - Last-use read and a later result to the register (final revision)
     - The result may be sent only after the releasing operation's operand set
       has been transferred. It defines the lanes of its mask, and the other
       lanes stay undefined.
   * - Last-use read and a later read of the register (final revision)
     - A read after a result defines the lanes of that result's mask. A read
       before any result breaks the last-use rule and returns undefined values.
   * - Last use on a source that the same operation writes (final revision)
     - The operation reads the old value, and its result then defines the
       lanes of its mask.
   * - Read that hits during a write-back
     - The read returns the newest data. It is taken from the cache entry while
       all 16 lanes are valid. A partly valid entry waiting for its write-back
       holds the read until the write-back is issued, and the read then takes
       the bank at least one cycle later. Only the latency is visible.
   * - Exit and results of its warp
     - The warp scheduler must send the exit only after every result of the
       warp has been accepted. The block also holds the exit until those
       results have left its result buffer. A result of the warp accepted after
       its exit is a protocol error and may reach the slot's next warp.
   * - Exit and older operations of its warp
     - Older operations and the exit's own sources read the warp's values. The
       release does not change them.
   * - New warp in an exited slot
     - Its operations follow the exit in warp order, and its registers read
       undefined values until written.
   * - Replay and newer operations of the same warp
     - Newer operations of the warp enter the replay queue behind it and leave
       after it. Newer operations of other warps may leave before it.
   * - Operations of different warps
     - Their operand sets leave in allocation order, and no other order is
       given.
   * - Credit and result in one cycle
     - A transfer at edge t uses a credit held before t. A credit sampled at
       edge t serves a transfer at t+1 at the earliest.
   * - Result without a credit
     - A protocol error, with an undefined outcome.
   * - Register port write to CTRL and bank decisions
     - Decisions up to the first clk cycle after the core performs the write
       may use the old value, and that order is free.
   * - Register port write to release_disable and operations (final
       revision)
     - Let A be the clk edge at which the core performs the write. An
       operation accepted before A keeps the old setting, and one accepted at
       A or later takes the new one. The window in which an operation may
       follow either setting is therefore zero cycles after A, because CTRL
       loads at A and the intake applies the bit one edge after acceptance,
       as it writes the operation into its queue. Outside a core reset, A is
       the third or fourth rising clk edge after the reg_clk edge that first
       samples rp_req high, depending on the request synchronizer. Seen from
       the pins, an operation accepted at the third edge may follow either
       setting.
   * - Counter read and counted event
     - A read performed at clk edge A counts the operand sets transferred up
       to edge A-2 (OPS), the operations whose hint_valid was sampled up to
       edge A-1 (REPLAYS), the bank wakes commanded up to edge A-3 (WAKES)
       and, in the final revision, the last-use releases of the operations
       allocated up to edge A-3 (RELEASES). Wake commands and allocations
       are timed as in the Operand Register File Specification, sections 4
       and 5.4. Later events may or may not be counted, and that order is
       free. For example, with an operand set transferred at every edge, a
       read of OPS performed at A misses the transfer at A-1.
   * - Register port and operations
     - Independent, and the order is free.
   * - Register port and either reset
     - As sections 8.3 and 8.4 state.
   * - Two register port accesses
     - Sequential by protocol, because a request starts only after rp_ack of
       the previous one has fallen.
