.. ===========================================================================
   024_common_workload.rst  One workload for both revisions, mutant 20
   ===========================================================================

==================================
024 Common Workload and Mutant 20
==================================

1 Same operations on both revisions
===================================

Moving the final bench's four-ahead stream builder into the base bench was
not enough, because its operations depended on the block's timing, and the
two revisions still took different operations. Both benches now build fixed
programs, one per warp from a generator of its own, with the last-use marks
of the old stream, and the base's reference model ignores the bits (section
16.2 of the specification). Both revisions print the same checksum of the
programs, 2,693 operations. The first version read an array of queues that
the sign-off simulator built differently from the project's simulator, and
gave different operations there. That part was rewritten, and both
simulators now give the same checksums and figures.

=========  ==============  ============  ============  ===========  ========  ======
Revision   ops_per_cycle   awake_banks   macro_writes  macro_reads  releases  cycles
=========  ==============  ============  ============  ===========  ========  ======
base       0.745           6.00          27616         64600        0         4847
final      0.745           6.00          27616         64600        2720      4927
=========  ==============  ============  ============  ===========  ========  ======

With all 24 warps resident the final revision skips no write-back. The run
workload_few keeps six warps resident, outside the twelve sign-off runs
(``make workload-few``).

=========  ==============  ============  =====  ============  ===========  ========  ============
Revision   ops_per_cycle   awake_banks   wakes  macro_writes  macro_reads  releases  macro power
                                                                                     (estimate)
=========  ==============  ============  =====  ============  ===========  ========  ============
base       0.485           5.88          6      7176          5128         0         204.2 mW
final      0.440           4.62          247    7160          3096         878       160.6 mW
=========  ==============  ============  =====  ============  ===========  ========  ============

The estimate takes the internal energies of the macro's Liberty view (5.38 pJ
for a clocked edge of rclk and wclk together, 0.07 pJ a read, 0.49 pJ a write)
times the counted activity. The clock term is 98 % of it, so the power follows
the awake banks. The difference in macro writes (16) is two skipped
write-backs of eight macros each, counted as the base's writes less the final
revision's, because the bench does not count skipped write-backs directly.

2 The final scheduler's mutant 20
=================================

Mutant 20 forces the term that keeps an entry alive for a registered slot
that still waits to 0 for one slot only, slot 7 (collector 2, source 1). The
first two rounds of the dead entry in wb_hazard put the waiting read in
source 2 of collector 0, so they missed it. A fifth round puts r11 on sources
0 and 1 of an operation in collector 2 with the bit on source 1, and arranges
that source 1 waits one cycle in its slot while an older operation reads a
register that has just moved into the cache.

===========================================  =====================================================
Check                                        Result
===========================================  =====================================================
fault final_kill_waiting_slot (slot 7 only)  wb_hazard fails: operand set 423, source 1 (r11)
                                             wrong in all 16 lanes; passes without the fault
mutants of the final scheduler               whole draw 30 of 30, control 19 of 20 (109 survives
                                             as before)
final bench on the final RTL                 all twelve runs pass
base bench on the base RTL                   all twelve runs pass
``make case-faults``                         32 of 32 patches fail their run and pass without
                                             the fault
===========================================  =====================================================

3 release_disable bench
=======================

The bench patch of release 1.2 (eco/0004) adds directed parts to wb_hazard,
stalls, core_reset and regport, and seven faults in tests/faults, each under
the revision release_disable. Each fails its run and passes without the fault.

============================  ===========  ========================================================
Fault                         Run          First failure
============================  ===========  ========================================================
release_disable_ignored       wb_hazard    a bank 5 macro took 7 writes, 8 expected with the bit
                                           set
release_disable_not_reset     core_reset   CTRL reads 00001003 after the core reset, expected
                                           00001001
release_disable_not_read      regport      CTRL reads 0000ff01, expected ffffffff
release_disable_id            regport      ID reads 0f0a0101, expected 0f0a0102
release_disable_queue_output  stalls       RELEASES reads 465, the model 470 exactly
release_disable_any_write     stalls       RELEASES reads 470, the model 490 to 501
release_disable_port_reset    regport      CTRL reads 00000401 after the port reset, expected
                                           00000403
============================  ===========  ========================================================

In stalls 340 marked operations were accepted with the bit set and one at the
uncertain edge, and at the five CTRL writes that raise the bit the intake
held 5, 2, 1, 1 and 3 marked operations, the collectors 1, 0, 1, 3 and 2 and
the replay queue 0, 0, 0, 1 and 0. The replay queue held a marked operation at
one write only.
