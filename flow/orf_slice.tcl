# ============================================================================
# orf_slice.tcl  Layout settings of the register slice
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

# Straps: width, spacing of the VSS and VDD pair, pitch, offset of VSS.
# The macros' supply stripes run on M4 and reach M5 only where a pair
# crosses them. At a 5.4 um pitch an 8.36 um macro got one pair or two, and
# those with one dropped 0.84 % (run 010), so M5 runs at 2.7 um.
set common(straps)                  {
    M5 {0.120 0.072 2.7 0.300}
    M6 {0.288 0.096 5.4 0.513}
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan(site)                 asap7sc7p5t
set floorplan(utilization)          0.51
# Held at the width that the utilization above gave release 1.2's 4,116 um2
# of cells, so that the outline, pins and macros stay where the chip has
# them. The write gates raised the utilization to 51.2 %, and the register
# gates' removed hold multiplexers lower it (specification, section 11).
set floorplan(sizing_cells)         4116.0
set floorplan(core_width)           113.346
# Three macros of 33.6 um fill 373.3 rows of 0.27 um
set floorplan(rows)                 374
set floorplan(tap_cell)             TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)         25
set floorplan(halo)                 1.08
set floorplan(row_min_width)        14
# Width in um and density in percent beside each macro pin edge
set floorplan(pin_edge_strip)       {2.16 50}
set floorplan(blockages)            {}

# Macros by bank and side, as the RTL names them
set floorplan(macro_pattern)        {bank\\?\[(\d+)\\?\]\..*\.u_(lo|hi)\.}

# Columns west to east: side, banks from north to south, orientation.
# MY turns the pin edge of the two west-facing columns to the east.
set floorplan(macro_columns)        {
    {lo {0 1 2} MY}
    {hi {0 1 2} R0}
    {lo {3 4 5} MY}
    {hi {3 4 5} R0}
}

# Pins: layers with their pitch, then groups west to east
set floorplan(pin_length)           0.192
set floorplan(pin_corner_margin)    1.0
set floorplan(pin_strap_clearance)  0.06
set floorplan(pins,north)           {
    {M5 0.144}
    {
        {interleave res_data[0:31]   opd_data[0:31]   opd_data[128:159] opd_data[256:287]}
        {interleave res_data[32:63]  opd_data[32:63]  opd_data[160:191] opd_data[288:319]}
        {res_valid ordy_ready opd_valid opd_warp opd_id}
        {interleave res_data[64:95]  opd_data[64:95]  opd_data[192:223] opd_data[320:351]}
        {interleave res_data[96:127] opd_data[96:127] opd_data[224:255] opd_data[352:383]}
    }
}
set floorplan(pins,south)           {
    {M5 0.288}
    {
        {scan_in cmd_data[lower]}
        {rst_n clk scan_en}
        {cmd_data[upper] scan_out}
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
# Bank awake flags stay plain flops, cleared while scan_en is high, so that
# a capture edge finds every bank clock gate closed
set scan(keep_plain)                {u_bank\.awake}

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

# Obstruction beside each macro's pin edge while routing: layer, width and
# margin beyond the pins, in um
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
