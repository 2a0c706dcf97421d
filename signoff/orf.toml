# ----------------------------------------------------------------------------
# orf.toml  Operand register file top-level sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/orf.limits.toml"
design  = "design.json"

[files]
synth = "build/orf/1_synth.v"
def   = "build/orf/8_final.def"
gds   = "build/orf/8_final.gds"

# ----------------------------------------------------------------------------
# Macros and hardened partitions
# ----------------------------------------------------------------------------

# The kit's model of this macro has other ports, so the project's own is named.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "orf_slice"
lef  = "build/orf_slice/orf_slice.lef"
gds  = "build/orf_slice/6_final.gds"
lib  = { slow = "build/orf_slice/orf_slice_SS.lib", typical = "build/orf_slice/orf_slice_TT.lib", fast = "build/orf_slice/orf_slice_FF.lib" }

[[macro]]
name = "orf_sched"
lef  = "build/orf_sched/orf_sched.lef"
gds  = "build/orf_sched/6_final.gds"
lib  = { slow = "build/orf_sched/orf_sched_SS.lib", typical = "build/orf_sched/orf_sched_TT.lib", fast = "build/orf_sched/orf_sched_FF.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/orf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orf.shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "each reset pin is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.port_req", "u_regport.core_ack"]
reason = "the register port's request and acknowledge cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.port_addr", "u_regport.port_write", "u_regport.port_wdata", "u_regport.core_rdata"]
reason = "address, write data and read data are held while the request or acknowledge that qualifies them crosses"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"
