.. ===========================================================================
   028_release_1_3_1.rst  Release 1.3.1 from one clean checkout
   ===========================================================================

==========================================
028 Release 1.3.1
==========================================

1 Runs
======

Commit 4f452ad holds the design of release candidate 1.3.1 (run 027,
commit 2a4b07e) and one change of the release_disable stage
(flow/eco_release_disable.tcl): the stage looks for the CTRL write strobe and
hold in the whole combinational cone of cfg_sleep_enable's D pin, and takes
the strobe's complement as the hold term where no net computes the hold
itself. The new bit's AND with the core reset makes both forms give the same
next state, and the stage's own check of the changed logic against the RTL
over 1,024 random vectors still decides. In run 027 the stage had looked only
at the inputs of the gate in front of D, which synthesis on the changed slice
built as an OA22 whose strobe stands one gate deeper, and stopped.

It was run from one clean checkout with build/ linked to an empty cache
folder: ``make signoff RECORD=--record`` (6,843 s, exit 0), from the moment
the base slice's report was written ``make signoff-final RECORD=--record``
beside it (9,865 s, exit 0), which built and signed off the
release_disable change in the same run, then ``make handoff`` and ``make
handoff HANDOFF_REVISION=final``, the equivalence proofs of every level of
both revisions, ``make clock-step`` (both runs), ``make workload-few``,
``make check-frame-fails``, ``make case-faults``, ``make power-split``,
``make picture-gates`` and ``make pictures``.

Every make exited 0. ``make handoff`` and ``make handoff
HANDOFF_REVISION=final`` passed every check; the equivalence proofs of the
placed netlists of every level of both revisions passed; ``make
check-frame-fails`` saw the frame check fail as it must on orf_slice's pin clk
moved by 48 DEF units; ``make case-faults`` passed 38 of 38 patches, each run
failing on its fault and passing as is; ``make clock-step`` gave a largest
step of 12 pins (32.28 pJ, 36.9 mA, cycle 85) on the sign-off workload and 16
pins (43.04 pJ, 49.2 mA) on the six-warp run; ``make workload-few`` gave
111.4 mW (base) and 94.7 mW (final) as the macros' estimate, all as in runs
026 and 027.

Every stage that the two runs share with run 027 gave the same layouts and
figures: the flow pins its thread counts, and the sources differ only in the
release_disable stage.

2 Verdicts
==========

================  ===============================  ==========================================
Level             Verdict                          Open
================  ===============================  ==========================================
orf_slice         SIGNOFF PASS                     none
orf_sched         SIGNOFF PASS                     none
orf               SIGNOFF OPEN                     placement:legal (tool row), goals:
                                                   power_mw 273.40 (at most 270)
orf_sched_final   SIGNOFF PASS                     none
orf_final         SIGNOFF OPEN                     placement:legal (tool row), goals:
                                                   power_mw 273.64 (at most 270)
orf_final_eco     SIGNOFF OPEN                     placement:legal (tool row), goals:
                                                   power_mw 273.64 (at most 270)
================  ===============================  ==========================================

The sign-off command (1.6d) was tried again on the tool row: its
check_placement stopped with the same range error, at index 552 of 173 rows
on the base top and 546 on the final top, the indices of run 027.

3 Figures
=========

Sign-off figures (setup at SS, hold at FF, worst of both modes, ps):

================  ============  ============  ============
Level             Setup         Hold          Power, mW
================  ============  ============  ============
orf_slice         +61.4         +12.3         65.93
orf_sched         +94.2         +8.6          5.13
orf               +99.9         +16.5         273.40
orf_sched_final   +89.8         +11.5         5.22
orf_final         +95.9         +15.3         273.64
orf_final_eco     +95.9         +15.3         273.64
================  ============  ============  ============

Flat timing (``make flat-timing`` in ``make signoff``, ``make
flat-timing-final`` and ``make flat-timing-eco`` in ``make signoff-final``),
top in func mode; every session of every level and mode passed:

==================  ==========  =========  =========  ==================  ==========
Top                 Setup SS    Hold SS    Hold FF    clk insertion SS    Skew SS/FF
==================  ==========  =========  =========  ==================  ==========
base                +97.2       +40.0      +10.5      476.1 to 516.9      40.8 / 22.1
final               +67.8       +36.2      +12.2      449.5 to 494.6      45.1 / 25.7
final with change   +67.8       +36.2      +12.2      449.6 to 494.6      45.1 / 25.7
==================  ==========  =========  =========  ==================  ==========

Workload figures, equal to release 1.2's on both revisions: 4,847 and 4,927
cycles, 64,600 macro reads and 27,616 macro writes, 0 and 2,720 releases, 6
awake banks, 0.745 operations per cycle.

Global route overflow before repair (the router's last pass before repair):
slice 1, scheduler 2, base top 3, final scheduler 4, final top 2 gcell edges.
The tops have 15,370 and 18,638 cells.

Hand-offs (largest difference between the views and flat timing at the
ports, at most 5.0 ps)::

    base   pass flat_SS: 4490 port figures, largest difference 4.0 ps
           pass flat_FF: 4490 port figures, largest difference 2.5 ps
           pass interface_SS: setup_wns_ps 101.9, hold_wns_ps 43.9
           pass interface_FF: setup_wns_ps 340.6, hold_wns_ps 15.1
    final  pass flat_SS: 4496 port figures, largest difference 4.1 ps
           pass flat_FF: 4496 port figures, largest difference 2.6 ps
           pass interface_SS: setup_wns_ps 97.5, hold_wns_ps 48.9
           pass interface_FF: setup_wns_ps 344.5, hold_wns_ps 14.4

The final hand-off, which failed flat_SS by 0.2 ps in release 1.3 (run 026)
and was not made in run 027, passes.

Own checks: scan shift through 8, 8 and 9 chains with 4 captures each, reset
from X on the RTL and the routed tops, and SLVT shares of 0.0 %, 0.3 % and
19.5 % (base) and 0.0 %, 0.2 % and 16.3 % (final) against 35 %. IR drop:
0.256 % (slice), 0.385 % (scheduler) and 0.687 % (top, VDD), 0.382 % in the
final scheduler. Spare groups lie at most 20.1, 21.1 and 23.9 um from any
cell (base) and 19.5 and 24.7 um (final scheduler and top). Mutants: slice
28 of 30 and 18 of 20 control, scheduler 30 of 30 and 19 of 20, top 29 of 30
and 14 of 20, final scheduler 30 of 30 and 19 of 20, final top 29 of 30 and
14 of 20; coverage 100 % of lines and branches at every level.

4 The release_disable change
============================

The stage ran on the new routed final top in 17 s. It took the CTRL
strobe from _04332_, one gate behind the OA22 in front of cfg_sleep_enable's
D pin, and the hold term from _04343_, the strobe's complement, which the
OA22 reads through an inverter; the changed logic matched the RTL over 1,024
vectors. It used 13 spare cells of groups 9, 10, 7, 31 and 22, created 13
nets, moved 14 pins and rerouted 33 nets (9_eco.changes.rpt), with the
flip-flop spare_9_flop0 off the scan chains and release_disable's reset from
its own tie cell spare_9_tielo::

    Worst slack through the new nets (ps)
      net                    setup_SS  hold_SS setup_FF  hold_FF  setup endpoint at SS
      release_disable_d         545.2    155.7    882.8     65.4  spare_9_flop0/D
      release_disable_west      474.4    352.4    853.2    168.5  u_intake.slot[565]$_DFFE_PP_/D
      last_use_0                497.2    147.9    868.1     57.6  u_intake.slot[564]$_DFFE_PP_/D
      read1_new                 526.5    206.3    905.1     90.6  u_regport.core_rdata[1]$_DFFE_PP_/D
      every path through the new nets meets setup and hold

The flow's worst slack and cell count are the same before and after the
change (setup +98.4 ps at SS, hold +14.7 ps at FF, 18,638 cells, 0 router
markers). The sign-off run of the changed top proved its netlist equal to
the changed RTL, and the project's own checks passed on it: scan shift
through 9 chains with 4 captures, and reset from X on the RTL and the routed
top.

The frozen check against the routed final top reported 0 changes in
base_layers, ports, pins, pin_order and outline, and the figures cells_added
2, cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 33. Its
own dumps of the start and final layouts (frozen/start.txt and final.txt)
hold the same 586,780 lines, none of which differs, so no instance is added.
The two counted are spare_9_tielo and spare_10_tiehi, which the start's
netlist lists with no pin connected (``TIELOx1_ASAP7_75t_R spare_9_tielo
();``) and the change connects to release_disable_reset and id_bit0_high,
as in release 1.3 (run 026).

5 Power split
=============

``make power-split`` on this run, against release 1.2 (run 025, as in the
specification, section 11)::

    kind                 orf_slice 1.2   orf_slice   orf 1.2    orf      orf_final  orf_final_eco
    macro clock pins         47.25         26.73     189.00    106.94    106.94     106.94
    other macro              25.96         25.95     103.84    103.81    103.81     103.81
    clock tree                2.67          2.62      12.86     12.67     12.70      12.70
    registers                 6.55          6.59      30.73     30.88     31.05      31.06
    combinational             4.37          4.03      20.34     19.05     19.08      19.08
    leakage                   0.03          0.00       0.11      0.06      0.06       0.06
    total                    86.83         65.93     356.88    273.40    273.64     273.64
    of the macro clock pins: rclk 23.62 and wclk 3.11 mW a slice, 94.50 and 12.44 mW at the block

The write clocks take 3.11 mW a slice, near the 3.0 mW that the workload's
writes alone give (27,616 macro writes in 4,847 cycles over 48 macros, 12 %
of the cycles at 25.8 mW a slice for every edge), the rest being wake edges.
The block's remaining power above the goal of 270 mW, 3.4 mW, lies outside
the write clocks: the macros' fixed 2.0 mW and their read clocks, gated by
sleep alone (design review of the power recovery, H2), the flip-flops' clock
pins, 30,509 flip-flops at about 1 uW each, which this release does not gate
(H3, H6), and 31.7 mW of clock tree and combinational logic.

6 Records
=========

runs/signoff.csv holds this run's figures for every level (--record); only
orf_final_eco's rows changed, the others being equal to run 027's. ``make
pictures`` and ``make picture-gates`` in this run drew every picture of
doc/pictures but the final top's byte for byte as committed from run 027;
the final top's placed picture is run 026's.
