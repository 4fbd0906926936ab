kind = "block"
kit = "asap7"
cells = 42000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: a square at 58% utilization of the first synthesis
# (5,480 um2 of cells, core 97.20 um, die 99.36 um).
[[goal]]
figure = "die_area_um2"
max = 9873.0
