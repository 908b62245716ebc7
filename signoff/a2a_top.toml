# ============================================================================
# a2a_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/a2a_top.limits.toml", "signoff/a2a_top_bumps.toml"]
design  = "designs/a2a_top.json"
patience = 4

# One synchronous family: axi_clk is divided from clk and edge-aligned
related_clocks = [["clk", "axi_clk"]]

# Build root of the layout under judgement; -D build=FOLDER picks another
[vars]
build = "build"
# Whole run of the slice on the same GDS, which the levels and lvs checks
# take; -D slice_run=FOLDER names a run kept in a folder of its own
slice_run = "build/signoff/a2a_slice"

[files]
synth = "$build/a2a_top/synth/netlist.v"
def   = "$build/a2a_top/final.def"
gds   = "$build/a2a_top/final.gds"

# ============================================================================
# Macros and the hardened slice
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "a2a_slice"
lef  = "$build/a2a_slice/abstract/a2a_slice.lef"
gds  = "$build/a2a_slice/final.gds"
lib  = { slow = "$build/a2a_slice/abstract/a2a_slice_ss.lib", typical = "$build/a2a_slice/abstract/a2a_slice_tt.lib", fast = "$build/a2a_slice/abstract/a2a_slice_ff.lib" }
report = "$slice_run/report.json"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Functional interfaces keep their budgets in shift mode, where the tester
# drives them at the functional delays.
[[timing.port]]
name      = "ig*"
modes     = ["shift"]
input_ns  = [0.0, 0.256]
output_ns = [0.0, 0.256]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "eg*"
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "pt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.288]
output_ns = [0.0, 0.288]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan ports carry no functional data, so functional mode leaves them a
# token budget outside the block.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.032]
output_ns = [0.0, 0.032]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and scan enable
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/a2a_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/a2a_top/shift.sdc"]

# ============================================================================
# Clocks, resets and scan
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each taken through a two-flop synchronizer in the spine"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"

# ============================================================================
# Structure
# ============================================================================

# OKAY (00) and SLVERR (10) are the only responses, so bit 0 of each
# response stays low.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers only OKAY or SLVERR, whose low bit is 0"

# Registers are 32-bit words, so the byte offset of an address is not read.
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register map holds only aligned 32-bit words"
