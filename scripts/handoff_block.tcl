# ============================================================================
# handoff_block.tcl  The top's abstract and views placed as a block
# ============================================================================

set top $::env(HANDOFF_TOP)
set out $::env(HANDOFF_CHECK_OUT)

set_thread_count $::env(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Kit, abstract and the three timing views
# ----------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(HANDOFF_LEF)

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(HANDOFF_KIT_LIBS_$corner) $::env(HANDOFF_LIB_$corner)] {
        read_liberty -corner $corner $lib
    }
}

# A pin that the abstract and the views do not share is left out of the
# link with a warning, and every warning of the link counts as a fault
read_verilog $::env(HANDOFF_WRAPPER)
tee -variable link_log -quiet [list link_design ${top}_wrapper]
puts $link_log
set link_warnings [llength [regexp -all -nocase -line -inline {^.*warning.*$} $link_log]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The block stands in a ring of rows as wide as the margin, on the grid of
# the rows and sites
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[$block findInst u_$top] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set site_width  0.054
set row_height  0.270
set margin [expr {round($::env(HANDOFF_MARGIN) / $row_height) * $row_height}]
set die_x  [expr {ceil(($width + 2 * $margin) / $site_width) * $site_width}]
set die_y  [expr {ceil(($height + 2 * $margin) / $row_height) * $row_height + 2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
    -core_area [list 0 $row_height $die_x [expr {$die_y - $row_height}]] -site asap7sc7p5t
source $::env(KIT_TRACKS)

set inst [$block findInst u_$top]
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round(($margin + $row_height) * $dbu)}]
$inst setPlacementStatus FIRM
cut_rows

set_routing_layers -signal M2-M7
place_pins -hor_layers M4 -ver_layers M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
buffer_ports
global_placement -density 0.5
detailed_placement
tee -variable placement_log -quiet {check_placement -verbose}
puts $placement_log

# ----------------------------------------------------------------------------
# Routing to the block's pins
# ----------------------------------------------------------------------------

tee -variable route_log -quiet {global_route -verbose}
puts $route_log
set overflow -1
if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    set overflow [expr {$overflow}]
}

# Every signal pin of the block has a net in the wrapper, and every net at
# the block has a route that reaches the block
set unconnected 0
set unrouted 0
set connected 0
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        incr unconnected
        continue
    }
    incr connected
    if {[llength [$net getGuides]] == 0} {
        incr unrouted
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr ports
    }
}

# ----------------------------------------------------------------------------
# Timing at every corner
# ----------------------------------------------------------------------------

# Ports at zero delay from their clock, so that every arc of the views is
# timed at each corner
source $::env(KIT_SET_RC)
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
set_input_delay  0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

set figures [open $out.figures w]
foreach corner $corners {
    foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        puts $figures "${side}_ends_$corner [llength $paths]"
    }
}
set cells 0
foreach other [$block getInsts] {
    if {$other ne $inst} {
        incr cells
    }
}
puts $figures "die_um [format %.3f $die_x]x[format %.3f $die_y]"
puts $figures "placed_cells $cells"
puts $figures "link_warnings $link_warnings"
puts $figures "wrapper_ports $ports"
puts $figures "connected_pins $connected"
puts $figures "route_overflow $overflow"
puts $figures "unconnected_pins $unconnected"
puts $figures "unrouted_pins $unrouted"
close $figures
write_def $out.def
