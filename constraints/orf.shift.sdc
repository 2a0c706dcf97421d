# ============================================================================
# orf.shift.sdc  Operand register file top, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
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

# scan_en is left free, so that both of its transitions are timed within
# the 10 ns cycle into the scan flip-flops, the clock gates' test enables,
# the bank clock gates and the awake flags' clears. A capture is one clk
# edge with scan_en low between two shift edges.

# The tester holds both resets inactive while it shifts. Held, the pins need
# no bound of one clk period into outputs with a 2.5 ns budget.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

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

# Scan chains 0 to 7
set_input_delay  {*}$core -max 2500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Operations, hint, operands and results
set_input_delay  {*}$core -max 2500 [get_ports {rst_n op_valid op_data[*] opd_ready res_valid res_tag[*] res_data[*]}]
set_input_delay  {*}$core -min 0    [get_ports {rst_n op_valid op_data[*] opd_ready res_valid res_tag[*] res_data[*]}]
set_output_delay {*}$core -max 2500 [get_ports {op_ready hint_valid hint_warp[*] hint_delay[*] opd_valid opd_warp[*] opd_id[*] opd_data[*] res_credit}]
set_output_delay {*}$core -min 0    [get_ports {op_ready hint_valid hint_warp[*] hint_delay[*] opd_valid opd_warp[*] opd_id[*] opd_data[*] res_credit}]

# ----------------------------------------------------------------------------
# Register port clock ports
# ----------------------------------------------------------------------------

set port [at_mean_arrival reg_clk]

# Scan chain 8
set_input_delay  {*}$port -max 2500 [get_ports scan_in[8]]
set_input_delay  {*}$port -min 0    [get_ports scan_in[8]]
set_output_delay {*}$port -max 2500 [get_ports scan_out[8]]
set_output_delay {*}$port -min 0    [get_ports scan_out[8]]

# Register port, south
set_input_delay  {*}$port -max 2500 [get_ports {reg_rst_n rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay  {*}$port -min 0    [get_ports {reg_rst_n rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_output_delay {*}$port -max 2500 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$port -min 0    [get_ports {rp_ack rp_rdata[*]}]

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

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en reaches flip-flops of both clocks, chain 8's on reg_clk among
# them, so it is timed as an asynchronous input, as rst_n is in the
# functional mode: every load within one clk period of the pin, which leaves
# over 6 ns of the cycle after its 2.5 ns budget. Its delay takes no
# reference pin, which would add the tree's insertion delay to the bound.
set_input_delay -clock clk 0 [get_ports scan_en]

# Asynchronous pin: one clk period to every load
set_max_delay -ignore_clock_latency 1250 -from [get_ports scan_en]

# Asynchronous pin: no hold check against either clock. The partitions
# check hold into their flip-flops in their own shift mode.
set_false_path -hold -from [get_ports scan_en]
