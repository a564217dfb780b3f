# Nereid-EGU top level sign-off
include = "signoff/nereid_egu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nereid_egu/synth/synth.v"
def = "build/nereid_egu/5_final.def"
gds = "build/nereid_egu/5_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nereid_egu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nereid_egu_shift.sdc"]

# Memories inside the partitions, with the project's own models
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# Hardened partitions
[[macro]]
name = "egu_bank"
lef = "build/egu_bank/views/egu_bank.lef"
gds = "build/egu_bank/views/egu_bank.gds"
lib = { slow = "build/egu_bank/views/egu_bank_SS.lib", typical = "build/egu_bank/views/egu_bank_TT.lib", fast = "build/egu_bank/views/egu_bank_FF.lib" }

[[macro]]
name = "egu_update"
lef = "build/egu_update/views/egu_update.lef"
gds = "build/egu_update/views/egu_update.gds"
lib = { slow = "build/egu_update/views/egu_update_SS.lib", typical = "build/egu_update/views/egu_update_TT.lib", fast = "build/egu_update/views/egu_update_FF.lib" }

# Budgets of the ports that the specification leaves to the design
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are put in after the floorplan, and the RTL ties scan_out low"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_request", "u_regs.ring_acknowledge", "u_regs.core_ready"]
reason = "the ring handshake's request and acknowledge and the core's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_address", "u_ring.core_write", "u_ring.core_write_data", "u_regs.ring_read_data", "u_regs.ring_error"]
reason = "held stable while the request or the acknowledge is up, and loaded only on the synchronized request or acknowledge"

# Supply bumps, 40 um apart on each rail
# The M9 straps alternate every 10 um from the die's west edge, VSS at x = 4 + 20k
# and VDD at x = 14 + 20k, so each rail's bumps sit on every second strap of their
# rail, and the two rails' rows are staggered by 20 um.
[power]
mode = "func"

[power.sources]
VDD = [
    ["M9", 14, 20], ["M9", 54, 20], ["M9", 94, 20], ["M9", 134, 20], ["M9", 174, 20], ["M9", 214, 20], ["M9", 254, 20], ["M9", 294, 20],
    ["M9", 14, 60], ["M9", 54, 60], ["M9", 94, 60], ["M9", 134, 60], ["M9", 174, 60], ["M9", 214, 60], ["M9", 254, 60], ["M9", 294, 60],
    ["M9", 14, 100], ["M9", 54, 100], ["M9", 94, 100], ["M9", 134, 100], ["M9", 174, 100], ["M9", 214, 100], ["M9", 254, 100], ["M9", 294, 100],
    ["M9", 14, 140], ["M9", 54, 140], ["M9", 94, 140], ["M9", 134, 140], ["M9", 174, 140], ["M9", 214, 140], ["M9", 254, 140], ["M9", 294, 140],
    ["M9", 14, 180], ["M9", 54, 180], ["M9", 94, 180], ["M9", 134, 180], ["M9", 174, 180], ["M9", 214, 180], ["M9", 254, 180], ["M9", 294, 180],
]
VSS = [
    ["M9", 24, 40], ["M9", 64, 40], ["M9", 104, 40], ["M9", 144, 40], ["M9", 184, 40], ["M9", 224, 40], ["M9", 264, 40], ["M9", 304, 40],
    ["M9", 24, 80], ["M9", 64, 80], ["M9", 104, 80], ["M9", 144, 80], ["M9", 184, 80], ["M9", 224, 80], ["M9", 264, 80], ["M9", 304, 80],
    ["M9", 24, 120], ["M9", 64, 120], ["M9", 104, 120], ["M9", 144, 120], ["M9", 184, 120], ["M9", 224, 120], ["M9", 264, 120], ["M9", 304, 120],
    ["M9", 24, 160], ["M9", 64, 160], ["M9", 104, 160], ["M9", 144, 160], ["M9", 184, 160], ["M9", 224, 160], ["M9", 264, 160], ["M9", 304, 160],
    ["M9", 24, 200], ["M9", 64, 200], ["M9", 104, 200], ["M9", 144, 200], ["M9", 184, 200], ["M9", 224, 200], ["M9", 264, 200], ["M9", 304, 200],
]

# Structure
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst has the same form, eight incrementing beats of 16 bytes with every byte written, as the interface specifies"
