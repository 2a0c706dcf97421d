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

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "orf_sched"
text   = ["if (wb_onehot_q[b] && cmd_q[0].rd_valid[b]"]
reason = "a bank read and a write-back of one bank and row name one register, and the arbiter reads a register from its bank only while its cache entry is absent or clean, never while it is dirty. Only the assertion of that rule reads this flag."

# ----------------------------------------------------------------------------
# Base revision
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
           "iq_data[53]", "iq_data[54]", "iq_data[55]", "iq_data[126]", "iq_data[127]", "iq_data[128]",
           "iq_data[199]", "iq_data[200]", "iq_data[201]", "iq_data[272]", "iq_data[273]", "iq_data[274]",
           "iq_data[345]", "iq_data[346]", "iq_data[347]", "iq_data[418]", "iq_data[419]", "iq_data[420]",
           "iq_data[491]", "iq_data[492]", "iq_data[493]", "iq_data[564]", "iq_data[565]", "iq_data[566]"
]
reason = "last-use bits of the eight intake entries, which only the final revision reads (Operand Register File Specification, section 14)"

[[allow]]
what   = "constant_output"
names  = ["rel_last_valid", "rel_last_addr"]
reason = "single-register release of the final revision, tied off in the base revision (Operand Register File Specification, section 14)"
