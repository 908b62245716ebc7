# ============================================================================
# a2a_slice.toml : sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/a2a_slice.limits.toml"
design  = "designs/a2a_slice.json"
patience = 3

[files]
synth = "build/a2a_slice/synth/netlist.v"
def   = "build/a2a_slice/final.def"
gds   = "build/a2a_slice/final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/a2a_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/a2a_slice/shift.sdc"]

# ============================================================================
# Port budgets of the slice
# ============================================================================

# The spine launches and captures the slice's registered ports at the spine
# centre and takes 384 ps of each cycle; quasi-static inputs split evenly.
[[timing.port]]
name      = "wr*"
modes     = ["func"]
input_ns  = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.0, 0.384]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.32]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.32]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clock
[[timing.port]]
name    = "clk"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow after the floorplan"
