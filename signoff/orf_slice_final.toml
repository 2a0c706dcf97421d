# ----------------------------------------------------------------------------
# orf_slice_final.toml  Register slice, final revision sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/orf_slice.limits.toml"
design  = "build/final/src/designs/orf_slice.json"

[files]
synth = "build/final/orf_slice/1_synth.v"
def   = "build/final/orf_slice/8_final.def"
gds   = "build/final/orf_slice/8_final.gds"

# ----------------------------------------------------------------------------
# Frozen floorplan
# ----------------------------------------------------------------------------

[frozen]
start  = "build/orf_slice/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is laid out in the base revision's floorplan, so the top's wiring to the slice stays as it is"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model of this macro has other ports, so the project's own is named.
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/final/src/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/final/src/constraints/orf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/final/src/constraints/orf_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets (doc/plan.rst, section 7)
# ----------------------------------------------------------------------------

# res_valid fans out to four slices through the top's tree
[[timing.port]]
name     = "res_valid"
modes    = ["func"]
input_ns = [0.0, 0.775]

# Results from the north pins
[[timing.port]]
name     = "res_*"
modes    = ["func"]
input_ns = [0.0, 0.7]

# Unregistered opd_ready, the one combinational crossing
[[timing.port]]
name     = "ordy_ready"
modes    = ["func"]
input_ns = [0.0, 0.7]

# Operands to the north pins
[[timing.port]]
name      = "opd_*"
modes     = ["func"]
output_ns = [0.0, 0.625]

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
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cmd_data[122]", "cmd_data[123]", "cmd_data[124]"]
reason = "done bits of collectors 3 to 5, which the slice does not read at three collectors; partition ports carry both revisions (Operand Register File Specification, section 3)"
