..
   ===========================================================================
   README.rst  Patches of the final revision
   ===========================================================================

The final revision is the base revision's sources with the patches of this
folder applied in name order (``patch -p1``). ``make final-sources`` applies
them to a copy under ``build/final/src`` and leaves the base sources as they
are, and ``make layout-final`` lays the result out in the base revision's
floorplan.
