# ============================================================================
# route.tcl  Global route, repair on its wires, antennas, detailed route
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_stage_corners 6_cts
run_hook route

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro pin access
# ----------------------------------------------------------------------------

# The macro's M4 pins end 24 nm short of its own M4 supply stripes. Where the
# router lands a via on the M5 track just past a pin, the via's M4 pad meets
# the stripe (over 900 markers on one column). An obstruction along the pin
# edge inside the macro keeps those tracks free while routing; it is taken
# out once the wires are drawn.
set keepouts {}
if {$route(pin_keepout) ne ""} {
    lassign $route(pin_keepout) keepout_layer keepout_width keepout_margin
    set keepout_layer [[ord::get_db_tech] findLayer $keepout_layer]
}
foreach inst [$block getInsts] {
    if {$route(pin_keepout) eq "" || ![[$inst getMaster] isBlock]} {
        continue
    }
    set x1 {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set pin [$iterm getBBox]
        if {$x1 eq ""} {
            lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, [$pin xMin])}]
        set y1 [expr {min($y1, [$pin yMin])}]
        set x2 [expr {max($x2, [$pin xMax])}]
        set y2 [expr {max($y2, [$pin yMax])}]
    }
    if {$x1 eq ""} {
        continue
    }
    set box    [$inst getBBox]
    set width  [expr {round($keepout_width * $dbu)}]
    set margin [expr {round($keepout_margin * $dbu)}]
    if {$x1 - [$box xMin] < [$box xMax] - $x2} {
        set left $x2
    } else {
        set left [expr {$x1 - $width}]
    }
    lappend keepouts [odb::dbObstruction_create $block $keepout_layer \
        $left [expr {$y1 - $margin}] [expr {$left + $width}] [expr {$y2 + $margin}]]
}
puts "macro pin access: [llength $keepouts] obstructions"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layers adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layers $adjustment
}

tee -variable ::global_log -quiet [list global_route -verbose \
    -congestion_report_file $build/7_route.congestion.rpt \
    -congestion_iterations $route(congestion_iterations)]
puts $::global_log
set overflow [global_overflow $::global_log]

estimate_parasitics -global_routing
report_stage 7_route.global
write_figures 7_route.global [list overflow $overflow]

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------

if {$route(repair_timing)} {
    global_route -start_incremental
    repair_electrical
    repair_timing -setup -setup_margin $route(setup_margin)
    set hold_repair {}
    if {[info exists route(hold_buffer_percent)]} {
        lappend hold_repair -max_buffer_percent $route(hold_buffer_percent)
    }

    # Input paths that flat timing reads shorter get their extra hold here
    # as a lower early input delay, set back once they are repaired
    if {[info exists route(input_hold_pad)]} {
        lassign $route(input_hold_pad) pad names
        set padded    [get_ports $names]
        set reference [at_mean_arrival clk]
        set_input_delay {*}$reference -min [expr {-$pad}] $padded
    }
    repair_hold $route(hold_margin) {*}$hold_repair
    if {[info exists route(input_hold_pad)]} {
        set_input_delay {*}$reference -min 0 $padded
    }
    detailed_placement
    check_placement -verbose
    tee -variable ::global_log -quiet [list global_route -end_incremental -verbose \
        -congestion_report_file $build/7_route.congestion_repaired.rpt]
    puts $::global_log
    set overflow [global_overflow $::global_log]
    estimate_parasitics -global_routing
}

global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's LEF has no antenna rules and the kit no diode, so the check finds
# nothing there and any repair would use metal bridges alone.
set antennas [check_antennas -report_file $build/7_route.antenna_global.rpt]
if {$antennas > 0} {
    repair_antennas {} -jumper_only
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $common(signal_layers) -] bottom top
detailed_route -output_drc $build/7_route.drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top \
    -droute_end_iter $route(end_iteration) -verbose 1

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# Rule check afresh, as sign-off runs it
drt::check_drc -output_file $build/7_route.check.rpt
set violations [drc_markers $build/7_route.check.rpt]
set antennas   [check_antennas -report_file $build/7_route.antenna.rpt]

# Written ahead of extraction, which drops the router's patches
write_stage 7_route

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

annotate_routed 7_route

report_stage 7_route
report_wire_length -summary > $build/7_route.wire.rpt
write_figures 7_route [list overflow $overflow drc_violations $violations antenna_violations $antennas]
