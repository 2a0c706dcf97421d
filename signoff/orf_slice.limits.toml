# ----------------------------------------------------------------------------
# orf_slice.limits.toml  Register slice partition limits
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 51 % of the core less the macros
[[goal]]
figure = "die_area_um2"
max    = 11450
