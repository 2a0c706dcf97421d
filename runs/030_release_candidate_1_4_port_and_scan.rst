.. ===========================================================================
   030_release_candidate_1_4_port_and_scan.rst  Register port, scan_en, release run
   ===========================================================================

=====================================================
030 Release Candidate 1.4: Register Port and scan_en
=====================================================

1 Runs
======

Run 030 signs off release candidate 1.4 again after three changes to the
block. The register port handles a core reset at any point of a handshake
(Operand Register File Interface, section 8.3). scan_en is timed in the
shift mode at every level (specification, section 7). release_disable is
part of the final revision's RTL and is laid out with the final top, so
the metal change that carried it before is retired. Every level of both
revisions was laid out anew from one clean checkout of commit 08b4353, with
build/ linked to an empty cache folder. ``make signoff RECORD=--record``
ran beside ``make signoff-final RECORD=--record``, the latter from the
moment the slice's report was written. Both hand-offs, the equivalence
proofs of every level, ``make regport-reset``, ``make regport-reset-fails``,
``make case-faults``, ``make check-frame-fails``, ``make reg-groups``,
``make clock-step`` (both runs), ``make workload-few``, ``make power-split``
and the pictures followed. Every make exited 0 except the final hand-off.

The register port's fault showed in the new directed runs of the testbench.
The reg_clk side took every rise of the synchronized acknowledge as the
acknowledgement of the current request, including one caught before a core
reset. The core side performed again whatever the lagging reg_clk copy of
the request showed. The port side now takes an acknowledge only after it has
seen it low while the request was held, and raises rp_ack only with rp_req
high. A third synchronizer echoes the acknowledge to the core side. After a
core reset the core side performs a held access at once, but takes its read
data and raises its acknowledge only once the echo is low.

scan_en was held by case analysis in both modes, so none of its paths was
timed. The partitions now time it in the shift mode as an input of their one
clock, with 3.75 ns. At the top it reaches chain 8 on reg_clk too, and
sign-off asks a bound of every path between the clocks. A budget on each
clock with the cross launches cut failed its constrained and exceptions
items, so the top bounds it as an asynchronous input, as rst_n in the
functional mode: one clk period from the pin to every load, with no hold
check.

2 Verdicts
==========

The table gives each level's verdict and its figures at sign-off.

================  ===========  ==========  ==========  ==========  ========  ===================
Level             Verdict      Setup, ps   Hold, ps    Power, mW   IR, %     Mutants, control
================  ===========  ==========  ==========  ==========  ========  ===================
orf_slice         PASS         +45.6       +11.7       60.36       0.248     28/30, 17/20
orf_sched         PASS         +72.8       +9.2        4.38        0.412     30/30, 19/20
orf               OPEN         +110.5      +11.1       248.69      0.629     29/30, 15/20
orf_sched_final   PASS         +90.0       +9.1        4.51        0.355     30/30, 19/20
orf_final         OPEN         +119.7      +13.8       249.06      0.629     29/30, 15/20
================  ===========  ==========  ==========  ==========  ========  ===================

Both tops are open only on placement:legal, whose row in signoff/pending
starts with 'tool:'. Tried again in this run, the sign-off's check_placement
stops as before::

    RESULT 1 vector::_M_range_check: __n (which is 545) >= this->size() (which is 173)

Every other item of both tops passes, the levels item and the final top's
frozen check included. Coverage is 100 % of lines and branches at every
level.

3 Figures
=========

Flat timing, worst of both modes (ps; clk insertion and skew at SS):

========  ==========  =========  =========  ================  ======  ===================
Top       Setup SS    Hold SS    Hold FF    clk insertion     Skew    scan_en tree, SS/FF
========  ==========  =========  =========  ================  ======  ===================
base      +55.8       +43.7      +11.1      444.3 to 497.1    52.8    633.5 / 349.3
final     +67.0       +35.7      +10.5      420.0 to 495.9    75.9    705.5 / 390.9
========  ==========  =========  =========  ================  ======  ===================

The scan_en column is the tree's largest delay from the block's pin to any
of its 30,848 (base) and 31,029 (final) loads, against the bound of
1,250 ps. Inside the partitions, scan_en meets hold at FF by 19.1 ps (slice)
and 15.1 and 18.7 ps (scheduler), and its tree takes 86.3 to 321.6 ps in a
slice.

Hand-offs::

    base   pass flat_SS: 4490 port figures, largest difference 3.9 ps (at most 5.0 ps)
           pass flat_FF: largest difference 3.1 ps
           pass interface_SS: setup_wns_ps 111.5, hold_wns_ps 61.1, untimed_ports 39
           pass pins, gds, block, netlist, sdc_func, sdc_shift (setup 535.8 ps)
    final  fail flat_SS: rp_req setup slack: view 5544.4 ps, flat 5551.5 ps
           pass flat_FF: largest difference 3.6 ps
           pass interface_SS: setup_wns_ps 107.2, hold_wns_ps 61.0, untimed_ports 36
           pass pins, gds, block, netlist, sdc_func, sdc_shift

Register port runs (make regport-reset, both revisions, and make
regport-reset-fails on the register port of 398adb8):

==============  ======  =======================  ================================
Run             Trials  This revision            Register port of 398adb8
==============  ======  =======================  ================================
rp_reset_long   80      pass                     fails: rp_ack with rp_req low 76,
                                                 wrong read data 51
rp_reset_short  1,240   pass                     fails: rp_ack with rp_req low 546,
                                                 assertion 15, closest load 175 ps
rp_reset_rdata  168     pass, closest load       fails: assertion 48, loads 74 to
                        2,574 ps from a change   76 ps from a change
==============  ======  =======================  ================================

Other figures: global route overflow before repair 0 (slice, scheduler, base
top), 1 (final scheduler) and 3 (final top); spare groups at most 18.7, 21.2
and 24.2 um from any cell (base) and 23.3 and 24.8 um (final); SLVT shares
3.2 %, 0.7 % and 4.3 % (base) and 0.4 % and 4.3 % (final). Scan shift through
8, 8 and 9 chains with 4 captures each, reset from X on the RTL and the
routed tops, the gate enables of all 106 register gates and the frame check
pass on both revisions. ``make case-faults`` catches 43 of 43 faults, and
the equivalence proofs of every placed netlist pass. The workload figures are
release 1.3.1's: 4,847 and 4,927 cycles, 64,600 reads, 27,616 writes, 0 and
2,720 releases, 0.745 operations a cycle. ``make clock-step`` gives 12.00 pin
equivalents (36.9 mA) on the workload of both revisions and 12.79 (base) and
16.99 (final) on the six-warp run, and ``make workload-few`` 111.4 and
94.7 mW for the macros.

4 Trial layouts
===============

The layouts before this run changed three settings of the flow. A second
hold pass over every end with scan_en free padded the slice's input paths,
and the hold repair then started a setup repair over every end, which took
the slice's port buffers (sign-off's electrical item failed in a first
release run, which was stopped). The second pass now repairs scan_en's setup
first against its functional budget, which also keeps its tree within the
top's bound (1,777 ps flat without it), and then hold, with the data, scan
data and clock gate enable checks left out at the partitions.

At 700 ps of input delay on ordy_ready, that slice then met its budget and
the top missed by up to 131 ps at its tree stage. The input delay is now
800 ps, the built tree's delay to slice 3. The top's own input paths into
the intake read hold up to 44 ps shorter in flat timing than in the top's
layout, whose port delays count from the top's own registers alone. They get
45 ps more hold margin during repair, where a margin of 45 ps on every end
ran out of hold buffers.

5 Failed or unchecked
=====================

* The final hand-off's flat check fails at one port figure, rp_req's setup
  slack, 7.1 ps apart (view 5,544.4 ps, flat 5,551.5 ps) against 5.0 ps.
  Every other figure of the final revision lies within 3.6 ps.
* The tops' placement:legal (tool row).
* At the top, scan_en has no hold check. Its hold into the partitions'
  flip-flops is checked in their shift mode, and the top's own flip-flops
  rely on the layout's hold repair against the functional constraints.
* Mutants of the draw survive as in run 029: the slice's 11, 25, 92, 101
  and 110 on the write gates' wake counter, the scheduler's 108, and the
  tops' 10 (output FIFO entry decode), 91, 92 (OPS bit 28), 94 and 102. Each
  is listed with its reason or fault in the specification, section 16.2.
* CI (``bash .ci/run`` on a clean clone of commit b517f30, with CI set and
  an empty HOME) passed in 17 minutes.
