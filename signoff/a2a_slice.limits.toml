# a2a_slice: the specification's limits for the hardened bucket slice
kind = "block"
kit = "asap7"
cells = 116000                 # ceiling: twice the planned 58,000

[limits]
ir_drop_pct = 0.3              # the slice's share of the 2% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.64
uncertainty_ns = [0.008, 0.019]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.019]

# Outline at RTL freeze: 141.696 x 216.000 um at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30607
