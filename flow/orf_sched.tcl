# ============================================================================
# orf_sched.tcl  Layout settings of the bank scheduler
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------

set common(signal_layers)           M2-M6
set common(clock_layers)            M4-M6

# Repair aims this far under the slew limit, because the extracted routes
# of sign-off read up to 2 ps over the limit where the flow read under it
set common(slew_margin)             10

# Held low by the functional SDC, and freed for electrical and hold repair
set common(case_ports)              scan_en

# Only the scan enables are padded in the second hold pass: the data,
# scan data and clock gate enable checks are left out
set common(shift_hold_skip)         {SDF* D SDF* SI ICG* ENA}

# Straps: width, spacing of the VSS and VDD pair, pitch, offset of VSS
set common(straps)                  {
    M5 {0.120 0.072 5.4 0.300}
    M6 {0.288 0.096 5.4 0.513}
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan(site)                 asap7sc7p5t
set floorplan(utilization)          0.55
# A wide, low core: 96 rows and 261 sites hold release 1.2's 1,610 um2 of
# cells at 55 % in at most 2,930 um2, and give the command pins a long north
# edge. The register gates lower the utilization in the held outline.
set floorplan(sizing_cells)         1610.0
set floorplan(core_width)           112.968
set floorplan(rows)                 96
set floorplan(tap_cell)             TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)         25
set floorplan(halo)                 1.08
set floorplan(row_min_width)        14
# Width in um and density in percent beside each macro pin edge
set floorplan(pin_edge_strip)       {2.16 50}
set floorplan(blockages)            {}
set floorplan(macro_pattern)        {}
set floorplan(macro_columns)        {}

# Pins: layers with their pitch, then groups west to east or south to north
set floorplan(pin_length)           0.192
set floorplan(pin_corner_margin)    1.0
set floorplan(pin_strap_clearance)  0.06
# The intake queue stands west and south-west of the scheduler, the live
# table and the result tags north-west of it. Entries 0 to 4 of the queue
# take the west edge and entries 5 to 7 the south edge's west end, so their
# wires stay out of the band channel (section 9.3).
set floorplan(pins,north)           {
    {M5 0.096}
    {
        {live_any rel_exit_valid rel_exit_warp rel_last_valid rel_last_addr}
        {rtag_valid rtag_warp rtag_reg rtag_lanes}
        {cred_return ordy_pop}
        {cmd_data}
    }
}
set floorplan(pins,west)            {
    {M4 0.096 M6 0.128}
    {
        {hint_valid hint_warp hint_delay}
        {iq_valid iq_head iq_pop iq_data[0:364]}
    }
}
set floorplan(pins,east)            {
    {M4 0.096}
    {
        {cfg_sleep_enable cfg_idle_limit stat_awake stat_op stat_replay stat_wake}
    }
}
set floorplan(pins,south)           {
    {M5 0.288}
    {
        {scan_in rst_n clk scan_en scan_out}
    }
}
set floorplan(pins,south,start)     {
    {M5 0.096}
    {
        {iq_data[365:583]}
    }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn(pin_layer)                  M6
set pdn(rail_width)                 0.018
set pdn(rail_pitch)                 0.54
set pdn(macro_halo)                 {0 0 0 0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(enable_port)               scan_en
set scan(in_port)                   scan_in
set scan(out_port)                  scan_out
set scan(chains)                    8
set scan(flop_pattern)              {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$}
set scan(scan_master)               SDFHx%s_ASAP7_75t_%s
# A chain never ends on a synchronizer's first stage
set scan(sync_pattern)              {sync}
set scan(out_buffer)                BUFx2_ASAP7_75t_R
set scan(out_inverter)              INVx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)                  0.70
set place(repair_timing)            0
set place(setup_margin)             0

# Spare groups on a grid of this pitch, each moved to the nearest free
# sites within the search distance, and more where a cell lies farther
# than max_distance from every group (um)
set spare(pitch)                    20
set spare(search)                   6
set spare(max_distance)             25
set spare(max_added)                40

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts(port_buffers)               1
set cts(wire_layer)                 M5
set cts(buffers)                    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer)                BUFx16f_ASAP7_75t_L
set cts(max_skew)                   30
set cts(cluster_size)               24
set cts(cluster_diameter)           20
set cts(setup_margin)               20
set cts(hold_margin)                10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(pin_keepout)              {M5 0.100 0.5}
set route(layer_adjustment)         {M2-M5 0.20 M6 0}
set route(congestion_iterations)    50
set route(repair_timing)            1
set route(setup_margin)             10
set route(hold_margin)              10
set route(end_iteration)            64

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

# Each threshold flavour fills its own gaps
set final(fillers)                  {
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
