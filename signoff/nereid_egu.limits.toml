# Nereid-EGU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                      # twice the top logic's estimate of 11,000

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                   # 800 MHz
uncertainty_ns = [0.008, 0.0375]   # hold 8 ps, setup 3%

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                    # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.3]

# Gradient link
[[timing.port]]
name = "grad_credit*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "grad_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4: a channel's budget holds for its ready signal too
[[timing.port]]
name = "axi_ar*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_aw*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_w*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_r*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_b*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Static IR drop: 1.5% here and 0.5% in each partition, within 2% per rail
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Intake throughput with half of the rows merging
[[goal]]
figure = "bench_intake_cycles_per_row"
max = 8.0

# Outline frozen with the RTL: 315.576 x 218.43 um, from the starting utilization
[[goal]]
figure = "die_area_um2"
max = 68932
