# ============================================================================
# orf_slice.func.sdc  Register slice partition, functional mode
# ============================================================================

# Port budgets in the 1250 ps cycle. A crossing of the top runs from a flop
# in one partition or top unit to a flop in another:
#
#   driving side, clock to its pin         350 ps
#   top wiring and repeaters               500 ps
#   receiving side, pin to flop and setup  360 ps
#   setup uncertainty                       40 ps
#
# Inputs from the top arrive at 350 + 500 = 850 ps, and outputs reserve
# 500 + 360 = 860 ps beyond the pin. The north ports face the die's pins
# across 75 ps of top wiring, so res_data arrives at 625 + 75 = 700 ps and
# opd_ leaves 550 + 75 = 625 ps. The single res_valid and opd_ready pins feed
# all four slices through a buffer tree of 150 ps. res_valid arrives at
# 625 + 150 = 775 ps. opd_ready reaches ordy_ready unregistered: of the
# 1250 - 550 - 40 = 660 ps behind its pin, the built tree takes about 250 ps
# to slice 3, so it arrives at 800 ps and leaves 410 ps in the slice.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The bank clock gates pass clk to the macros, which are timed through them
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

# The register file macro has a typical view only, so its delays get 10 %
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Operation holds scan_en low, as the top's functional constraints do. Left
# free, its 850 ps budget would reach the clock gate enables and set the
# worst path on a transition that never happens in operation. Its input
# delay stays below for the constraint checks, and shift mode holds it high.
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

# Commands and reset, south
set_input_delay  {*}$core -max 850 [get_ports {rst_n cmd_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {rst_n cmd_data[*]}]

# Results, north
set_input_delay  {*}$core -max 700 [get_ports res_data[*]]
set_input_delay  {*}$core -min 0   [get_ports res_data[*]]
set_input_delay  {*}$core -max 775 [get_ports res_valid]
set_input_delay  {*}$core -min 0   [get_ports res_valid]

# Operands, north
set_output_delay {*}$core -max 625 [get_ports {opd_valid opd_warp[*] opd_id[*] opd_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {opd_valid opd_warp[*] opd_id[*] opd_data[*]}]
set_input_delay  {*}$core -max 800 [get_ports ordy_ready]
set_input_delay  {*}$core -min 0   [get_ports ordy_ready]

# Scan chains
set_input_delay  {*}$core -max 850 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 860 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0   [get_ports scan_out[*]]
