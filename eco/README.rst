..
   ===========================================================================
   README.rst  Patches of the final revision
   ===========================================================================

The final revision is the base revision's sources with the four patches of
this folder applied in name order (``patch -p1``). ``make final-sources`` applies
them to a copy under ``build/final/src`` and leaves the base sources as they
are, and ``make layout-final`` lays the result out in the base revision's
floorplan.

``0001-final-rtl.patch`` holds the final RTL, which releases each register on
its last read. ``0002-final-bench.patch`` holds the final revision's
testbench: a reference model that releases a register on its last read and
follows the live flags, RELEASES and the mid-warp sleep of the banks, and runs
that add last-use bits to the traffic, a bank that sleeps in mid-warp and
wakes again, a dead cache entry that skips its write-back, last uses on
replayed and exit operations and across either reset, and the final directed
cases. The workload's fixed programs, last-use bits included, are the base
bench's own, so that both revisions take the same operations there.

``0003-release-disable-rtl.patch`` adds CTRL bit 1, release_disable, which
turns the release on last read off, and the identifier 0x0F0A0102.
``0004-release-disable-bench.patch`` adds its runs to the final revision's
testbench. Both are part of the final revision's sources and are laid out
with it.

The metal change that first brought release_disable onto the routed final
top (flow/eco.mk and flow/eco_release_disable.tcl, with its sign-off
configuration signoff/orf_final_eco.toml and frame signoff/frame/orf_final_eco.json)
is kept but is outside the build and CI, because the final top is laid out
with release_disable in its RTL. It runs at commit 398adb8.
