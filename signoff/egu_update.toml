# Update partition sign-off
include = "signoff/egu_update.limits.toml"
design = "designs/egu_update.json"
patience = 2

[files]
synth = "build/egu_update/synth/synth.v"
def = "build/egu_update/5_final.def"
gds = "build/egu_update/5_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/egu_update_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/egu_update_shift.sdc"]

# Staging memories, with the project's model
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The banks' memories, which the top bench around this partition needs
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Port budgets, derived in Nereid-EGU constraints, section Port budgets
[[timing.port]]
name = ["rst_n", "ev_*", "rel_*", "cfg_*", "axi_ar*", "axi_aw*", "axi_w*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["axi_r*", "axi_b*"]
modes = ["func"]
input_ns = [0.0, 0.675]
output_ns = [0.0, 0.675]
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
names = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "SLVERR and DECERR both have bit 1 set and count alike, and the engine issues no exclusive access, so bit 0 of a response is not needed"
