..
   ===========================================================================
   018_handoff.rst  Hand-off views of the routed top and their checks
   ===========================================================================

=============================
018 Hand-off Views
=============================

1 Run
=====

The views that chip integration takes were written from the routed top of each
revision and checked with the tools that read them. ``make handoff`` and ``make
handoff HANDOFF_REVISION=final`` ran in the clean checkout of the release
run, right after ``make signoff`` (run 017) and ``make signoff-final`` (run
020), on the layouts that those runs signed off. The base's views and checks
took 260 s on four threads. The figures below are the base's; section 7 gives
the final revision's.

The hand-off was first built on an earlier layout of the base, whose figures
differ from these by a few picoseconds. The fault runs of section 5 and the
SDC finding below come from that first build.

Each view is written from ``8_final.odb`` of its level. Parasitics are
extracted once for each corner and level. Each Liberty view has a session of
its own, with only that corner's cells and the partitions' views of the same
corner loaded, and reads the functional SDC without its ``set_driving_cell``
lines. The session stops if the constraints that it writes back still drive a
port. The slow session also writes the abstract. The SDC of each mode is
written from the flat netlists of all three levels with their parasitics,
SS and FF loaded as in the final stage, and the clock tree built.

The SDC was first written from the top with the partitions as blocks, as the
Liberty views are. Read on the netlist that goes with it, its functional
file warned on two exceptions, the reg_rst_n bound and its hold false path:

.. code-block:: text

   [WARNING STA-3440] orf.func.sdc line 11550, set_max_delay: no path can end at
   'u_sched/cfg_sleep_enable' or at 1823 more of the list.

Written out port by port, the register data pins of the reg_rst_n bounds had
become the partitions' input pins, which are no endpoints in the netlist,
and the bounds were lost on the partitions' registers. Written from the flat
netlists, the lists name those registers, and both files read without a
warning.

2 Views
=======

The table lists what ``build/handoff/base`` holds.

==================================  ===========  ===============================================
File                                Size         Content
==================================  ===========  ===============================================
orf.gds                             139 MB       merged layout, as the flow streams it
orf.lef                             0.5 MB       abstract, 2,288 signal pins, VDD and VSS
orf_SS.lib, orf_TT.lib, orf_FF.lib  5.6 MB       timing view of each corner, functional mode
orf.v                               34 MB        routed netlists of the partitions and the top
orf_SS.spef, _TT, _FF               17 MB        parasitics of the top at each corner
orf_slice_*.spef, orf_sched_*.spef  60, 15 MB    parasitics of each partition at each corner
orf.func.sdc, orf.shift.sdc         15, 0.9 MB   constraints of each mode, pin by pin
==================================  ===========  ===============================================

The abstract keeps every supply pin of the layout: 44 M7 straps each of VDD
and VSS, and the rail ends on M1 and M2 at the east and west edges. Every pin
is opened in the obstruction of its layer, supply pins by the layer's spacing
all round, so that the chip's vias land on the straps clear of it.

Each view holds 634 setup and 633 hold checks, early and late clock-to-output
arcs for 1,613 outputs, 10 combinational arcs from the resets and the clock
tree delay of both clocks. The 38 unread inputs of op_data and res_tag have no
arc, nor has scan_en, which the functional SDC holds low.

3 Checks
========

Every check passed on the base views, with these verdict lines among
others.

.. code-block:: text

   pass pins: 2288 signal and 2 supply pins, 3068 shapes, 3 views, 39 inputs without arcs
   pass gds: 597543 cells, 143666 vias, 21 layers, 2290 labelled pins
   pass block: ... die_um 490.158x170.910, placed_cells 2286, link_warnings 0, wrapper_ports 2288,
        connected_pins 2288, route_overflow 0, unconnected_pins 0, unrouted_pins 0
   pass interface_SS: setup_wns_ps 102.1, hold_wns_ps 33.8, untimed_ports 39, ...
   pass flat_SS: 4490 port figures, largest difference 3.1 ps (at most 5.0 ps)
   pass flat_FF: 4490 port figures, largest difference 2.0 ps (at most 5.0 ps)
   pass netlist_SS: cells 1011090, empty_boxes 0, instances_orf_sched 1, instances_orf_slice 4,
        spef_warnings 0, unannotated_drivers 0, partly_annotated_drivers 0
   pass sdc_func: ... sdc_warnings 0, setup_wns_ps 79.5, hold_wns_ps 29.5
   pass sdc_shift: ... sdc_warnings 0, setup_wns_ps 355.3, hold_wns_ps 29.5

The checks and what each compares are these.

============  ==========================  ================================================
Check         Reads                       Compares
============  ==========================  ================================================
pins          LEF, Liberty, netlist, DEF  every pin shape of the DEF in the abstract and
                                          clear of its obstructions, VDD and VSS on M7,
                                          the same pins in netlist, abstract and the three
                                          views, arcs on every input that the netlist reads
gds           GDS, DEF                    top cell, outline, placed cells by name, vias by
                                          name, shapes of every layer, a label on each pin
block         LEF, three Liberty views    a wrapper with the block at its centre: link,
                                          placement of 2,286 port buffers, global route to
                                          every pin, timed ends at each corner
interface     Liberty, hand-off SDC       port timing in the wrapper under the hand-off
                                          budgets, at each corner
flat          Liberty, flat netlists      each input's slack and output's arrival against
                                          flat timing of the same layout, SS and FF
netlist       netlist, SPEF               hierarchical link on the kit's cells, every
                                          driver annotated at each corner
sdc           SDC, netlist, SPEF          each mode's SDC read without a warning on the
                                          netlist at SS, and met there
============  ==========================  ================================================

4 Port Timing
=============

A wrapper that holds the view alone cannot see the register that the
hand-off SDC counts a port's budget from. Its budgets are therefore counted
from the mean clock arrival at the top's own 1,631 clk and 79 reg_clk
registers, which each view session records with the port drivers in place.

=======  ================  ==================  ============  ============
Corner   clk early / late  reg_clk early/late  Worst setup   Worst hold
=======  ================  ==================  ============  ============
SS       371.0 / 427.1 ps  74.6 / 88.2 ps      +102.1 ps     +33.8 ps
TT       280.9 / 322.4 ps  55.7 / 65.3 ps      +259.0 ps     +16.9 ps
FF       229.5 / 262.4 ps  45.2 / 52.7 ps      +334.6 ps     +8.7 ps
=======  ================  ==================  ============  ============

As in the timer, an input's budget
counts from the late arrival for setup and the early one for hold, an
output's the other way round, here without the reconvergence credit that
flat timing gives between the launching register and the reference one.

For the comparison the project's flat timing session ran on the routed
netlists and parasitics of all three levels, and listed every port's worst
slack and arrival. The view was then timed in its wrapper from the same
reference arrivals. An output is compared by its arrival, because its flat
required time holds clock reconvergence credit between the launching
register and the reference register, which the view cannot know (46.7 ps on
hint_delay[0] at SS in the first build).

.. code-block:: text

   left out, under path exceptions: reg_rst_n rst_n
   hold arrival: largest difference +1.4 ps at opd_id[1]
   hold slack: largest difference -2.3 ps at res_data[154]
   setup arrival: largest difference +3.1 ps at opd_data[696]
   setup slack: largest difference -2.2 ps at op_data[6]
   pass flat_SS: 4490 port figures, largest difference 3.1 ps (at most 5.0 ps)

The views' checks already carry the SDC's derates (0.95 early, 1.05 late).
Their clock-to-output arcs are plain delays, and match flat timing only when
the wrapper's SDC derates them. Without the derates in the wrapper the
outputs arrived 5 % early (rp_rdata[0] by 13.5 ps and hint_delay[0] by 35.9 ps
at SS, first build), while the slack of no input but the two resets moved by
more than 2 ps.

5 Faults Put In
===============

Each check was seen to fail on a copy of the first build's base views with faults put in
(``make handoff HANDOFF_REVISION=faulty HANDOFF_SOURCE=build
HANDOFF_CONSTRAINTS=constraints`` after the copy was changed). The checks
that a fault did not touch passed. The last two rows ran the pins check and
the shift SDC's session alone on a changed copy.

=======================================  =========================================================
Fault                                    Verdict
=======================================  =========================================================
op_valid taken out of the abstract       fail pins: 2 faults; fail block: link_warnings 2,
                                         connected_pins 2287 against == wrapper_ports
SS setup checks raised by 300 ps         fail interface_SS: setup_wns_ps -162.3;
                                         fail flat_SS: 632 faults, largest difference 303.9 ps
TT view given as the FF one              fail interface_FF: hold_wns_ps -27.7;
                                         fail flat_FF: 4444 faults, largest difference 160.8 ps
a label and a tap cell taken out         fail gds: 3 faults (TAPCELL count, layer 50/2,
of the GDS                               opd_data[5] label)
two nets taken out of the TT SPEF        fail netlist_TT: unannotated_drivers 2
orf_sched taken out of the netlist       fail netlist_SS, _TT, _FF: the session stopped
VDD taken out of the abstract            fail pins: 3 faults (pin missing, no POWER pin,
                                         no pin shape on M7)
scan_en misspelt in the shift SDC        sdc_warnings 8 (STA-0366, port 'scan_enable' not found)
=======================================  =========================================================

The abstract writer was also run on a copy of the earlier top with its M7
straps made supply pins, before the grid change was built. It kept them and
opened the M7 obstruction around each, and the pins check passed on that
abstract with M7 required and failed on the abstract without them (178
faults).

7 Final Revision
================

``make handoff HANDOFF_REVISION=final`` wrote the same views from the final
revision's routed layout under ``build/final`` and ran the same checks, and
every check passed. The abstract has the base's pins, supply pins and outline,
as the frozen floorplan requires, and three more inputs have arcs, since the
final revision reads the last-use bits op_data[25:23].

.. code-block:: text

   pass pins: 2288 signal and 2 supply pins, 3068 shapes, 3 views, 36 inputs without arcs
   pass gds: 585485 cells, 212627 vias, 21 layers, 2290 labelled pins
   pass interface_SS: setup_wns_ps 101.4, hold_wns_ps 26.9, untimed_ports 36, ...
   pass interface_TT: setup_wns_ps 269.2, hold_wns_ps 16.0, untimed_ports 36, ...
   pass interface_FF: setup_wns_ps 346.5, hold_wns_ps 9.5, untimed_ports 36, ...
   pass flat_SS: 4496 port figures, largest difference 3.1 ps (at most 5.0 ps)
   pass flat_FF: 4496 port figures, largest difference 2.1 ps (at most 5.0 ps)
   pass netlist_SS: cells 996955, empty_boxes 0, instances_orf_sched 1, instances_orf_slice 4, ...
   pass sdc_func: ... sdc_warnings 0, setup_wns_ps 59.9, hold_wns_ps 24.1
   pass sdc_shift: ... sdc_warnings 0, setup_wns_ps 231.7, hold_wns_ps 24.1

The final top's own registers arrive earlier than the base's, because its tree
is built over 1,723 clk registers placed in the same band.

=======  ================  ==================  ============  ============
Corner   clk early / late  reg_clk early/late  Worst setup   Worst hold
=======  ================  ==================  ============  ============
SS       344.4 / 395.2 ps  55.1 / 66.1 ps      +101.4 ps     +26.9 ps
TT       258.6 / 296.0 ps  40.2 / 47.9 ps      +269.2 ps     +16.0 ps
FF       210.1 / 239.8 ps  32.3 / 38.1 ps      +346.5 ps     +9.5 ps
=======  ================  ==================  ============  ============

8 Not Checked
=============

* The abstract's pin openings were reached by global routing in the
  wrapper only. No detailed route ran to them.
* The Liberty views are of functional mode only. Shift is checked on the
  netlist with the shift SDC, at SS only.
* rst_n and reg_rst_n are left out of the flat comparison. Their paths run
  under set_max_delay -ignore_clock_latency, which the views cannot carry
  (the timing model writer warns of it), so the views time them as ordinary
  checks.
* The TT view has no flat comparison, since flat timing runs at SS and FF.
* The three SPEF files of a level carry the same values, because the kit's
  extraction rules hold one model.
* The supply guard of the abstract writer, which stops the session when a
  supply pin is left out, was not seen to fire.
