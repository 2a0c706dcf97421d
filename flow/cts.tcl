# ============================================================================
# cts.tcl  Clock tree, port budgets behind it, setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

read_stage_corners 5_place 0
run_hook cts

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Sign-off wants a buffer between every port and the logic. A partition's
# placement leaves its ports bare, so they get their buffers here.
if {$cts(port_buffers)} {
    buffer_ports
    detailed_placement
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire value is an average over all layers. The tree's
# trunks run on M5 and M6, so M5's figure is nearer to what routing gives.
set_wire_rc -clock -layer $cts(wire_layer)

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    {*}[hook_options clock_tree_synthesis]

detailed_placement
check_placement -verbose

report_cts -out_file $build/6_cts.tree.rpt

# ----------------------------------------------------------------------------
# Port budgets behind the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency > $build/6_cts.latency.rpt
write_figures 6_cts.tree

# ----------------------------------------------------------------------------
# Repair at SS and FF
# ----------------------------------------------------------------------------

repair_electrical
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin)

detailed_placement
check_placement -verbose
check_macros

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_constraints_tree

foreach net [supply_nets] {
    check_power_grid -net $net -error_file $build/6_cts.$net.rpt
}

report_stage 6_cts
write_figures 6_cts

write_stage 6_cts
