# Update partition sign-off
include = ["signoff/egu_update.limits.toml", "signoff/egu_update_grade_$grade.toml"]
name = "egu_update$suffix"
design = "designs/egu_update$suffix.json"
patience = 2

# Speed grade, 800 MHz unless run with -D grade=1000 -D suffix=-1000 -D build=build/1000
[vars]
grade = "800"
suffix = ""
build = "build"

[files]
synth = "$build/egu_update/synth/synth.v"
def = "$build/egu_update/5_final.def"
gds = "$build/egu_update/5_final.gds"

# Hold target H at every corner and mode, at both grades (Nereid-EGU constraints, section Post-route ECO)
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Modes
[[mode]]
name = "func"
sdc = ["constraints/egu_update_func.sdc"]
vars = { SPEED_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/egu_update_shift.sdc"]
vars = { SPEED_GRADE = "$grade" }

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
