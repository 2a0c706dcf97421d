# ============================================================================
# orf_sched.shift.sdc  Bank scheduler partition, scan shift mode
# ============================================================================

# In the 10 ns shift cycle every port takes the die's budget of 2500 ps,
# and scan_en also the top's tree.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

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

# scan_en is left free, so that both of its transitions are timed within
# the 10 ns cycle into every load. A capture is one clk edge with scan_en
# low between two shift edges.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Timing views are written with writing_views set and no driver on the clock
# port, because write_timing_model would count it into every arc
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 2500 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0    [all_inputs -no_clocks]

# scan_en reaches the pin through the top, which bounds its path from the
# block's pin by one clk period
set_input_delay  {*}$core -max 3750 [get_ports scan_en]

set_output_delay {*}$core -max 2500 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
