# a2a_slice: the specification's limits for the hardened bucket slice
kind = "block"
kit = "asap7"
cells = 116000                 # ceiling: twice the planned 58,000

[limits]
ir_drop_pct = 0.3              # the slice's share of the 2% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# No macro_mw: it adds to the kit Liberty's own SRAM power, which at the
# workload already exceeds the specification's 4 mW a bank and 2.5 mW a
# slot macro, so each SRAM is taken once, at no less than that estimate.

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
