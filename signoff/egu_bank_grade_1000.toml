# Bank partition at 1.0 GHz

# Clock period of this grade
[[goal]]
figure = "period_ns"
max = 1.0

# Port budgets, derived in Nereid-EGU constraints, section Port budgets
[[timing.port]]
name = ["rst_n", "in_*", "ev_*", "rel_*", "cfg_*", "stat_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
