# ============================================================================
# synth.tcl  Gate synthesis of one level at SS
# ============================================================================

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first Liberty sets the units (ps, fF), so the macro's view in ns comes
# last. At the top the partitions' views follow it and stand as black boxes.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, are never joined and store the true value, so
# that equivalence and the sign-off RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.synth.v

report_results                > $out/results.rpt
report_cell_usage             > $out/cells.rpt
report_estimate -path_count 5 > $out/estimate.rpt
report_checks -path_count 5   > $out/paths.rpt
