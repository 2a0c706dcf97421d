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
gds  = "build/orf_slice/8_final.gds"
lib  = { slow = "build/orf_slice/orf_slice_SS.lib", typical = "build/orf_slice/orf_slice_TT.lib", fast = "build/orf_slice/orf_slice_FF.lib" }

[[macro]]
name = "orf_sched"
lef  = "build/orf_sched/orf_sched.lef"
gds  = "build/orf_sched/8_final.gds"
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
from   = ["u_regport.port_req", "u_regport.core_ack", "u_regport.u_ack_sync.sync_out"]
reason = "the register port's request, its acknowledge and the acknowledge's echo cross through two-flop synchronizers"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["shift"]
reason = "scan_en changes only between a shift and a capture, within its 2.5 ns shift budget against each clock (Operand Register File Interface, section 1), and holds for the whole of either; the shift constraints time it on each clock into that clock's flip-flops"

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

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "orf_sched"
text   = ["if (wb_onehot_q[b] && cmd_q[0].rd_valid[b]"]
reason = "a bank read and a write-back of one bank and row name one register, and the arbiter reads a register from its bank only while its cache entry is absent or clean, never while it is dirty. Only the assertion of that rule reads this flag."

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["op_data[23]", "op_data[24]", "op_data[25]"]
reason = "last-use bits, which only the final revision reads (Operand Register File Interface, section 2; Operand Register File Specification, section 14)"

[[allow]]
what   = "unread_input"
names  = [
           "op_data[43]", "op_data[44]", "op_data[45]", "op_data[46]", "op_data[47]", "op_data[48]",
           "op_data[49]", "op_data[50]", "op_data[51]", "op_data[52]", "op_data[53]", "op_data[54]",
           "op_data[55]", "op_data[56]", "op_data[57]", "op_data[58]", "op_data[59]", "op_data[60]",
           "op_data[61]", "op_data[62]", "op_data[63]", "res_tag[26]", "res_tag[27]", "res_tag[28]",
           "res_tag[29]", "res_tag[30]", "res_tag[31]", "res_tag[32]", "res_tag[33]", "res_tag[34]",
           "res_tag[35]", "res_tag[36]", "res_tag[37]", "res_tag[38]", "res_tag[39]"
]
reason = "reserved bits of the operation word and the result tag, ignored (Operand Register File Interface, sections 2 and 3)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Sign-off power on the workload run with each macro write clock gated per
# write and the register groups gated (Operand Register File Specification,
# section 11)
[[goal]]
figure = "power_mw"
max    = 262
