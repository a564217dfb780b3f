# Bank partition sign-off
include = "signoff/egu_bank.limits.toml"
design = "designs/egu_bank.json"
patience = 2

[files]
synth = "build/egu_bank/synth/synth.v"
def = "build/egu_bank/5_final.def"
gds = "build/egu_bank/5_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/egu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egu_bank_shift.sdc"]

# Memories, with the project's models
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The update partition's memory, which the top bench around this partition needs
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Port budgets, derived in Nereid-EGU constraints, section Port budgets
[[timing.port]]
name = ["rst_n", "in_*", "ev_*", "rel_*", "cfg_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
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
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan, and the RTL ties scan_out low"

# Structure
[[allow]]
what = "unread_input"
names = ["cfg_data"]
reason = "the configuration bus is shared by every partition; a bank takes only LOW_WATER, bits 4:0 of a write"
