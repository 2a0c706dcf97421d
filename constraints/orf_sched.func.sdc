# ============================================================================
# orf_sched.func.sdc  Bank scheduler partition, functional mode
# ============================================================================

# Port budgets in the 1250 ps cycle. A crossing of the top runs from a flop
# in one partition or top unit to a flop in another:
#
#   driving side, clock to its pin         350 ps
#   top wiring and repeaters               500 ps
#   receiving side, pin to flop and setup  360 ps
#   setup uncertainty                       40 ps
#
# Every scheduler port is such a crossing, so inputs arrive at 350 + 500 =
# 850 ps and outputs reserve 500 + 360 = 860 ps beyond the pin. The top's
# share covers the longest run, from the scheduler to slice 0 or slice 3.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Operation holds scan_en low, as the top's and the slices' functional
# constraints do, so that the scan flops' select pins are timed in shift
# alone. Its input delay stays below for the constraint checks.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with writing_views set and no driver on any
# port. write_timing_model counts a clock port's driver into every arc, and
# the top times the views behind drivers of its own.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Intake queue, west
set_input_delay  {*}$core -max 850 [get_ports {iq_valid[*] iq_data[*] iq_head[*]}]
set_input_delay  {*}$core -min 0   [get_ports {iq_valid[*] iq_data[*] iq_head[*]}]
set_output_delay {*}$core -max 860 [get_ports iq_pop]
set_output_delay {*}$core -min 0   [get_ports iq_pop]

# Result tags and operand pops from the north strip
set_input_delay  {*}$core -max 850 [get_ports {rtag_valid rtag_warp[*] rtag_reg[*] rtag_lanes[*] ordy_pop}]
set_input_delay  {*}$core -min 0   [get_ports {rtag_valid rtag_warp[*] rtag_reg[*] rtag_lanes[*] ordy_pop}]
set_output_delay {*}$core -max 860 [get_ports cred_return]
set_output_delay {*}$core -min 0   [get_ports cred_return]

# Live table
set_input_delay  {*}$core -max 850 [get_ports live_any[*]]
set_input_delay  {*}$core -min 0   [get_ports live_any[*]]
set_output_delay {*}$core -max 860 [get_ports {rel_exit_valid rel_exit_warp[*] rel_last_valid[*] rel_last_addr[*]}]
set_output_delay {*}$core -min 0   [get_ports {rel_exit_valid rel_exit_warp[*] rel_last_valid[*] rel_last_addr[*]}]

# Register port: control in, status out
set_input_delay  {*}$core -max 850 [get_ports {rst_n cfg_sleep_enable cfg_idle_limit[*]}]
set_input_delay  {*}$core -min 0   [get_ports {rst_n cfg_sleep_enable cfg_idle_limit[*]}]
set_output_delay {*}$core -max 860 [get_ports {stat_awake[*] stat_op stat_replay stat_wake}]
set_output_delay {*}$core -min 0   [get_ports {stat_awake[*] stat_op stat_replay stat_wake}]

# Commands to the slices, north
set_output_delay {*}$core -max 860 [get_ports cmd_data[*]]
set_output_delay {*}$core -min 0   [get_ports cmd_data[*]]

# Replay hint to the top's hint register
set_output_delay {*}$core -max 860 [get_ports {hint_valid hint_warp[*] hint_delay[*]}]
set_output_delay {*}$core -min 0   [get_ports {hint_valid hint_warp[*] hint_delay[*]}]

# Scan chains
set_input_delay  {*}$core -max 850 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 860 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0   [get_ports scan_out[*]]
