# the specification's targets for the lane partition
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 4.0 }

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# ring clock, functional
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# any other clock in the functional mode
[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.008, 0.030]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze, from 52% utilisation of the routed lane
[[goal]]
figure = "die_area_um2"
min = 22827
max = 22829

[[goal]]
figure = "die_width_um"
min = 107.56
max = 107.58

[[goal]]
figure = "die_height_um"
min = 212.21
max = 212.23
