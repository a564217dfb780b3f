# Bank partition at 1.0 GHz

# Clock period of this grade
[[goal]]
figure = "period_ns"
max = 1.0

# Port budgets, derived in Nereid-EGU constraints, section Speed grades
[[timing.port]]
name = ["in_*", "ev_grant"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ev_*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.78]
output_ns = [0.0, 0.78]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.76]
output_ns = [0.0, 0.76]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rel_*", "stat_*", "scan_in*"]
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
