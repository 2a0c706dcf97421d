# ============================================================================
# orf.func.sdc  Operand register file top, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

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

# Operation holds scan_en low. Left free, it would be a clk input into the
# enables of the reg_clk flops of chain 8.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Operations, west
set_input_delay  {*}$core -max 500 [get_ports {op_valid op_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core -max 500 [get_ports op_ready]
set_output_delay {*}$core -min 0   [get_ports op_ready]

# Replay hint, west
set_output_delay {*}$core -max 600 [get_ports {hint_valid hint_warp[*] hint_delay[*]}]
set_output_delay {*}$core -min 0   [get_ports {hint_valid hint_warp[*] hint_delay[*]}]

# Operands, north
set_output_delay {*}$core -max 550 [get_ports {opd_valid opd_warp[*] opd_id[*] opd_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {opd_valid opd_warp[*] opd_id[*] opd_data[*]}]
set_input_delay  {*}$core -max 550 [get_ports opd_ready]
set_input_delay  {*}$core -min 0   [get_ports opd_ready]

# Results, north
set_input_delay  {*}$core -max 625 [get_ports {res_valid res_tag[*] res_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {res_valid res_tag[*] res_data[*]}]
set_output_delay {*}$core -max 625 [get_ports res_credit]
set_output_delay {*}$core -min 0   [get_ports res_credit]

# Scan chains 0 to 7
set_input_delay  {*}$core -max 625 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 625 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ----------------------------------------------------------------------------
# Register port clock ports
# ----------------------------------------------------------------------------

set port [at_mean_arrival reg_clk]

# Register port, south
set_input_delay  {*}$port -max 4000 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay  {*}$port -min 0    [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$port -max 4000 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$port -min 0    [get_ports {rp_ack rp_rdata[*]}]

# Scan chain 8
set_input_delay  {*}$port -max 625 [get_ports scan_in[8]]
set_input_delay  {*}$port -min 0   [get_ports scan_in[8]]
set_output_delay {*}$port -max 625 [get_ports scan_out[8]]
set_output_delay {*}$port -min 0   [get_ports scan_out[8]]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# rst_n is asserted at any time and closes op_ready, res_credit, opd_valid
# and hint_valid through one gate each. The bound below stands in for its
# budget. Its delay takes no reference pin: the bound ignores clock latency,
# but a reference pin would still add the tree's insertion delay.
set_input_delay -clock clk 0 [get_ports rst_n]

# Asynchronous pin: one clk period to the synchronizer, and to the gated
# outputs within the cycle that their receivers' budgets leave
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]

# Asynchronous pin: no hold check against clk
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Register port reset
# ----------------------------------------------------------------------------

# reg_rst_n also closes rp_ack through one gate. That path is timed against
# reg_clk like the rest of the port, because a bound of one clk period can't
# hold the 4 ns output budget.
set_input_delay {*}$port -max 625 [get_ports reg_rst_n]
set_input_delay {*}$port -min 0   [get_ports reg_rst_n]

# Asynchronous pin into its synchronizer's first stage: one clk period
set_max_delay -ignore_clock_latency 1250 -from [get_ports reg_rst_n] -to [all_registers -data_pins]

# Asynchronous pin into its synchronizer's first stage: no hold check
set_false_path -hold -from [get_ports reg_rst_n] -to [all_registers -data_pins]

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------

# Request and the acknowledge's echo into two-flop synchronizers, and
# address and write data held stable while the synchronized request
# qualifies them: one clk period
set_max_delay -ignore_clock_latency 1250 -from [get_clocks reg_clk] -to [get_clocks clk]

# Request synchronizer and qualified address and write data: no hold check
# between unrelated clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Acknowledge into a two-flop synchronizer, and read data held stable until
# the synchronized acknowledge takes it: one clk period. After a core reset
# the core side takes no read data until the echo has fallen, so a stale
# acknowledge never takes read data that is changing.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks reg_clk]

# Acknowledge synchronizer and qualified read data: no hold check between
# unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
