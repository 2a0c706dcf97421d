# ----------------------------------------------------------------------------
# orf_sched.toml  Bank scheduler partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/orf_sched.limits.toml"
design  = "designs/orf_sched.json"

[files]
synth = "build/orf_sched/1_synth.v"
def   = "build/orf_sched/8_final.def"
gds   = "build/orf_sched/8_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bench builds the slices around the scheduler, so their macro needs the
# project's own model here too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/orf_sched.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orf_sched.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets (doc/plan.rst, section 7)
# ----------------------------------------------------------------------------

# Registered crossings of the top
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.85]
output_ns = [0.0, 0.86]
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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
