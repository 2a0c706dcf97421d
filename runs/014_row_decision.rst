.. ===========================================================================
   014_row_decision.rst  No rows in the slice channels and side margins
   ===========================================================================

=========================
014 Row Decision
=========================

1 Question
==========

The top's rows stop at the partitions, and none are kept in the 4.158 um
channels between slices or in the 2.160 um side margins. The sign-off's
placement legality check cannot judge such a core. On the top of run 013 it
stops with:

.. code-block:: text

   RESULT 1 vector::_M_range_check: __n (which is 548) >= this->size() (which is 173)

171 of the core's 553 row positions hold rows, at distinct heights.

2 Decision
==========

The rows stay out, on design grounds (specification, section 9.1).

* A row there would be 4.16 um or 2.16 um wide. The tap insertion places no
  tap in a row under 14 um, so each row would need its own taps at both ends,
  about 2,200 in the three channels and two margins, each beside a partition's
  edge, where the abstracts reach 43 nm past the outline.
* Buffer sites would serve only nets that cross these channels: the ready tree,
  the result tags and the credit. They meet slew and timing without one: the
  top's routed worst setup is +130.9 ps and no slew limit is missed (run 013),
  and no repair in run 010 asked for a site there.
* Filler in these channels would add nothing that the decks ask for: the
  channels passed DRC in run 010 and pass in run 017.

3 Check of the Tool Row
=======================

The tool row's text was checked again on the new outline. A copy of the top's
final DEF with a one-site row at each of the 382 empty row positions passes
the same sign-off check (``--only placement``: 4 of 4 items), and the flow's
own check_placement on the final database passes. signoff/pending carries the
new crash line and counts. No row was added to the design.
