# ----------------------------------------------------------------------------
# orf_sched_final.toml  Bank scheduler, final revision sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/orf_sched.limits.toml"
design  = "build/final/src/designs/orf_sched.json"

[files]
synth = "build/final/orf_sched/1_synth.v"
def   = "build/final/orf_sched/8_final.def"
gds   = "build/final/orf_sched/8_final.gds"

# ----------------------------------------------------------------------------
# Frozen floorplan
# ----------------------------------------------------------------------------

[frozen]
start  = "build/orf_sched/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is laid out in the base revision's floorplan, so the top's wiring to the scheduler stays as it is"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The bench builds the slices around the scheduler, so their macro needs the
# project's own model here too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/final/src/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/final/src/constraints/orf_sched.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/final/src/constraints/orf_sched.shift.sdc"]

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

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "orf_sched"
text   = ["if (wb_onehot_q[b] && cmd_q[0].rd_valid[b]"]
reason = "a bank read and a write-back of one bank and row name one register, and the arbiter reads a register from its bank only while its cache entry is absent or clean, never while it is dirty. Only the assertion of that rule reads this flag."
