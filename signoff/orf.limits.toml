# ----------------------------------------------------------------------------
# orf.limits.toml  Operand register file top-level limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.25

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Operations, west
[[timing.port]]
name      = "op_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Results, north
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Operands, north
[[timing.port]]
name      = "opd_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Replay hint, west
[[timing.port]]
name      = "hint_*"
modes     = ["func"]
output_ns = [0.0, 0.6]

# Register port, south
[[timing.port]]
name      = "rp_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Other ports
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Sustained throughput
# ----------------------------------------------------------------------------

# 0.8 operations per cycle from four collectors up, 0.7 at three
[[goal]]
figure = "throughput_margin"
value  = "bench_ops_per_cycle - 0.8 + 0.1 * max(0, min(1, 4 - bench_collectors))"
min    = 0.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four slices at 51 %, the scheduler at 55 %, channels of at most 12 um, and a
# south band no taller than the scheduler and its margin
[[goal]]
figure = "die_area_um2"
max    = 72000
