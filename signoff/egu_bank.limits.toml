# Nereid-EGU bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                      # twice the estimate of 21,000

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz
uncertainty_ns = [0.008, 0.0375]   # hold 8 ps, setup 3%

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.3]

# Static IR drop: 0.5% here and 1.5% at the top, within 2% per rail
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x34 = 1.0

# Outline frozen with the RTL: 97.2 x 97.2 um, from the starting utilization
[[goal]]
figure = "die_area_um2"
max = 9448
