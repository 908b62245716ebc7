# ============================================================================
# a2a_slice.toml : sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/a2a_slice.limits.toml"
design  = "designs/a2a_slice.json"
patience = 3

# Build root of the layout under judgement; -D build=FOLDER picks another
[vars]
build = "build"

[files]
synth = "$build/a2a_slice/synth/netlist.v"
def   = "$build/a2a_slice/final.def"
gds   = "$build/a2a_slice/final.gds"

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

# ============================================================================
# Structure
# ============================================================================

# The write ports carry the whole 44-bit tag, as the spine's crossbar sends
# every beat alike. Dispatch stores only the destination, and the combine
# unit reads the generation, destination, slot index and weight, so the
# type, expert and slice-select bits stay unread.
[[allow]]
what   = "unread_input"
names  = ["wr0_tag[0]", "wr0_tag[1]", "wr0_tag[2]", "wr0_tag[3]", "wr0_tag[4]", "wr0_tag[5]",
          "wr0_tag[6]", "wr0_tag[7]", "wr0_tag[8]", "wr0_tag[9]", "wr0_tag[10]", "wr0_tag[11]",
          "wr0_tag[12]", "wr0_tag[13]", "wr0_tag[14]", "wr0_tag[15]", "wr0_tag[16]", "wr0_tag[17]",
          "wr0_tag[18]", "wr0_tag[19]", "wr0_tag[20]", "wr0_tag[21]", "wr0_tag[22]", "wr0_tag[23]",
          "wr0_tag[24]", "wr0_tag[25]", "wr0_tag[26]", "wr0_tag[27]", "wr0_tag[28]", "wr0_tag[29]",
          "wr0_tag[30]", "wr0_tag[31]", "wr0_tag[32]", "wr0_tag[33]", "wr0_tag[34]", "wr0_tag[35]",
          "wr0_tag[42]", "wr0_tag[43]", "wr1_tag[42]", "wr1_tag[24]", "wr1_tag[25]", "wr1_tag[26]",
          "wr1_tag[27]", "wr1_tag[28]", "wr1_tag[29]", "wr1_tag[30]", "wr1_tag[31]", "wr1_tag[32]",
          "wr1_tag[33]", "wr1_tag[34]", "wr1_tag[35]"]
reason = "tag fields that the slice's dispatch and combine paths do not use; the spine already acted on them"
