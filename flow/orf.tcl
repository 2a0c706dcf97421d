# ============================================================================
# orf.tcl  Layout settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------

set common(signal_layers)           M2-M7
set common(clock_layers)            M4-M7

# Repair aims this far under the slew limit, because the extracted routes
# of sign-off read up to 2 ps over the limit where the flow read under it
set common(slew_margin)             10

# Held low by the functional SDC, and freed for electrical and hold repair
set common(case_ports)              scan_en

# The second hold pass pads the scan enables and the data pins, whose
# shift-mode hold into gated flip-flops read up to 16 ps shorter in flat
# timing
set common(shift_hold_skip)         {SDF* SI}

# Straps: width, spacing of the VSS and VDD pair, pitch, offset of VSS.
# The grid ends on M7, which crosses the partitions' M6 supply pins and
# carries the block's supply pins. M8 and M9 belong to the chip's grid.
set common(straps)                  {
    M7 {0.544 0.544 10.8 2.7}
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set floorplan(site)                 asap7sc7p5t
set floorplan(tap_cell)             TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)         25
set floorplan(row_min_width)        14

# Partitions: the slices west to east along the north edge, then the
# scheduler, centred in the south band below them
set floorplan(slices)               {u_slice0 u_slice1 u_slice2 u_slice3}
set floorplan(scheduler)            u_sched
set floorplan(orientation)          R0
set floorplan(halo)                 1.08

# Least channel between slices, most between the slices and the south band,
# and the least margins, all in um. The band channel carries the command
# wires of slices 0 and 3 (section 9.1).
set floorplan(slice_channel)        4.0
set floorplan(band_channel)         10.8
# Most density of the top's own cells in the band channel, in percent
set floorplan(band_channel_density) 30
set floorplan(side_margin)          2.0
set floorplan(south_margin)         4.0
set floorplan(north_strip)          4.0
set floorplan(core_inset_rows)      2

# Regions of the top's own registers, by instance name. The result tag,
# credit and pop registers stand in the north strip between the data pins
# of slices 0 and 1, where the tag, credit and ready pins are.
set floorplan(regions)              {
    {strip {between u_slice0 u_slice1} {^rtag_ ^ordy_pop_q ^u_credit\.}}
}

# Pins: edge, layers with their pitch, what the group is centred on, ports.
# "over" puts each pin straight above the partition pin that its net
# reaches. "west_of INST" and "east_of INST" centre the group on the part
# of INST's edge that its own pins leave free on that side, "centre X" on
# an instance or a partition's pin bus, and "east_band INST" on the stretch
# of the edge between INST and the east corner, where the register port
# lies.
set floorplan(pin_length)           0.192
set floorplan(pin_corner_margin)    1.0
# The rail vias under an M7 strap reach past it near the north edge: with
# 0.06 um between pin and strap the grid dropped one stack (PDN-0195).
set floorplan(pin_strap_clearance)  0.30
set floorplan(pin_groups)           {
    {north {M5 0.144}          over               {res_data opd_data}}
    {north {M7 0.128}          {west_of u_slice0} {opd_valid opd_warp opd_id}}
    {north {M7 0.128}          {east_of u_slice0} {opd_ready res_valid res_credit res_tag}}
    {west  {M4 0.096 M6 0.128} {centre u_sched}   {hint_valid hint_warp hint_delay op_ready op_valid op_data clk rst_n}}
    {south {M5 0.288}          {centre u_slice0/scan_in} {scan_in[0:7]}}
    {south {M5 0.288}          {centre u_sched}   {scan_out[0:7] scan_en}}
    {south {M5 0.288}          {east_band u_sched} {rp_req rp_write rp_addr rp_wdata rp_ack rp_rdata reg_clk reg_rst_n scan_in[8:8] scan_out[8:8]}}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Every M7 strap is a supply pin, where the chip's grid lands
set pdn(pin_layer)                  M7
set pdn(rail_width)                 0.018
set pdn(rail_pitch)                 0.54
set pdn(macro_halo)                 {0 0 0 0}

# Via cut pitch between strap layers, where the kit's default breaks the
# spacing rules of V6 and of the thick layers. The rails' stacks up to M7
# hold a V6 array too (18,127 V6 spacing markers at 0.034 um).
set pdn(cut_pitch)                  {
    M2-M7 0.078
    M6-M7 0.078
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(enable_port)               scan_en
set scan(in_port)                   scan_in
set scan(out_port)                  scan_out
set scan(chains)                    9
set scan(flop_pattern)              {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$}
set scan(scan_master)               SDFHx%s_ASAP7_75t_%s
# A chain never ends on a synchronizer's first stage
set scan(sync_pattern)              {_sync\.|_rst\.}
set scan(out_buffer)                BUFx2_ASAP7_75t_R
set scan(out_inverter)              INVx2_ASAP7_75t_R

# Chains by clock port: the chains that its flops fill, and where each
# chain's top segment begins. Chains 0 to 7 leave the scheduler and end on
# the top's clk flops, chain 8 holds the register port's reg_clk flops.
set scan(groups)                    {
    {clk     {0 1 2 3 4 5 6 7} {u_sched scan_out}}
    {reg_clk {8}               {port scan_in}}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's own cells cluster west of the scheduler, under its west and
# north pins: a low density spreads them over the band. The final
# revision's larger live table overflowed global route at 0.50 (run 019).
set place(density)                  0.40
# The band channel's blockage steers only the global placement
set place(release_blockages)        1
set place(port_buffers)             1
set place(port_buffer_cell)         BUFx3_ASAP7_75t_R
# Each port buffer is moved beside its pin after global placement, so that
# the pin's net is a stub and the views and flat timing agree at the ports
set place(port_buffers_at_pins)     1

# The live table's decode and summary lie in a region of their own, west of
# the intake. Spread round the scheduler, its lanes overflowed global route
# at the scheduler's north-west corner, where its pins are. The 36 um next
# to the scheduler hold the intake, whose queue feeds the scheduler's west
# and south-west pins. Name, anchor, gap and width (um), register patterns.
set place(unit_regions)             {
    {live_table {west_of u_sched} 36.0 40.0 {^u_live\.}}
}

set place(repair_timing)            1
set place(setup_margin)             0

# Spare groups on a grid of this pitch, each moved to the nearest free
# sites within the search distance, and more where a cell lies farther
# than max_distance from every group (um)
set spare(pitch)                    36
set spare(search)                   6
set spare(max_distance)             25
set spare(max_added)                40

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The placement buffered the ports already. The tree counts the partitions'
# own insertion delay from their views, so their pins are clocked ahead of
# the top's registers by that much.
set cts(port_buffers)               0
set cts(wire_layer)                 M5
set cts(buffers)                    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer)                BUFx16f_ASAP7_75t_L
# The register gates add a gate and its subtree to most of the top's own
# registers and widen each slice's own spread of latency to 35 ps. With a
# skew bound of 30 ps and clusters of 24 sinks within 20 um the tree padded
# every branch to 640 to 690 ps at the top's registers, and a bound of 60 ps
# still left the final top's at 532 to 597 ps, 54 ps short of setup on
# opd_ready into slice 3 (run 029). Clusters of 40 within 40 um give each
# gate's 32 to 70 registers one or two leaf buffers, and with a bound of
# 80 ps the final top's registers lie at 431 to 488 ps and the base top's at
# 458 to 531 ps, with setup +49.0 and +18.8 ps at global route (trials on
# run 029's placements).
set cts(max_skew)                   80
set cts(cluster_size)               40
set cts(cluster_diameter)           40
set cts(setup_margin)               20
set cts(hold_margin)                10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# No macro of the top's own needs the pin keepout
set route(pin_keepout)              {}
set route(layer_adjustment)         {M2-M5 0.20 M6-M7 0}
set route(congestion_iterations)    50
set route(repair_timing)            1
set route(setup_margin)             10

# The top's own input paths read hold shorter in flat timing than here,
# because their port delays count from the mean arrival over every
# partition's registers too, which lies earlier than the top's own: in
# release 1.4's trial layouts op_data into the intake read -7.9 ps flat at FF
# at a margin of 20 ps, and up to 44 ps shorter than here on the final top.
# Those inputs get that much more, as a lower early input delay. A margin of
# 45 ps on every end instead took 8,608 hold buffers, mostly on the scan
# data of the live table, and ran out of them.
set route(hold_margin)              20
set route(input_hold_pad)           {45 {op_valid op_data[*]}}

# At the margin of 20 ps the repair stopped at its buffer limit (RSZ-0508, 2,907
# hold buffers, release 1.3's release checkout) with op_data[33] to
# u_intake.op_id[6] left at +5.8 ps, -2.7 ps in flat timing at FF. The
# limit, a share of the top's instances, is raised so that every endpoint
# reaches the margin.
set route(hold_buffer_percent)      50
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
