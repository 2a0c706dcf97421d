# ============================================================================
# views.tcl  Abstract and timing view of a placed partition
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNER)

# With writing_views set the SDC leaves the clock port without a driver,
# which the timing model would otherwise count into every arc. The session
# stops if the constraints it writes back still drive the clock port.
set ::writing_views 1

read_stage 5_place

write_sdc $build/${level}_$corner.views.sdc
set record [open $build/${level}_$corner.views.sdc]
set written [read $record]
close $record
if {[regexp -line {^set_driving_cell .*\[get_ports \{?clk\}?\]} $written line]} {
    error "views: the clock port keeps its driver: $line"
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
