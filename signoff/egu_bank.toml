# Bank partition sign-off
include = ["signoff/egu_bank.limits.toml", "signoff/egu_bank_grade_$grade.toml"]
name = "egu_bank$suffix"
design = "designs/egu_bank$suffix.json"
patience = 2

# Speed grade, 800 MHz unless run with -D grade=1000 -D suffix=-1000 -D build=build/1000
[vars]
grade = "800"
suffix = ""
build = "build"

[files]
synth = "$build/egu_bank/synth/synth.v"
def = "$build/egu_bank/5_final.def"
gds = "$build/egu_bank/5_final.gds"

# Hold target H at every corner and mode, at both grades (Nereid-EGU constraints, section Post-route ECO)
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Modes
[[mode]]
name = "func"
sdc = ["constraints/egu_bank_func.sdc"]
vars = { SPEED_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/egu_bank_shift.sdc"]
vars = { SPEED_GRADE = "$grade" }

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
