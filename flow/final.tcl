# ============================================================================
# final.tcl  Filler, final checks, routed timing and netlist
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_stage_corners 7_route
run_hook final

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break the spacing
# to wires that the router has already drawn.
filler_placement $final(fillers)
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_macros

foreach net [supply_nets] {
    check_power_grid -net $net -error_file $build/8_final.$net.rpt
}

drt::check_drc -output_file $build/8_final.drc.rpt
set violations [drc_markers $build/8_final.drc.rpt]
set antennas   [check_antennas -report_file $build/8_final.antenna.rpt]

# Written ahead of extraction, which drops the router's patches
write_stage 8_final
write_verilog $build/8_final.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

annotate_routed 8_final
check_constraints_tree

report_stage 8_final
report_wire_length -summary > $build/8_final.wire.rpt
write_figures 8_final [list drc_violations $violations antenna_violations $antennas]

if {$violations > 0} {
    error "final: $violations rule violations, see $build/8_final.drc.rpt"
}
