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

# Supply bumps, 40 um apart on each rail, spread over the whole die
# The M9 straps alternate every 5 um, VSS centred at x = 9 + 10k and VDD at
# x = 14 + 10k, so each rail's bumps sit on every fourth strap of their rail, and
# the two rails' bumps are staggered by 15 um across and 20 um up. The rows start 9 um from
# the south edge, so the outer rows lie within 10 um of the north and south edges.
# A bump is a pad about 16 um across that meets the strap under it along its
# width, so each bump feeds its strap at three points 7 um apart.
[power]
mode = "func"

[power.sources]
VDD = [
    ["M9", 14, 2], ["M9", 14, 9], ["M9", 14, 16], ["M9", 54, 2], ["M9", 54, 9], ["M9", 54, 16], ["M9", 94, 2], ["M9", 94, 9], ["M9", 94, 16], ["M9", 134, 2], ["M9", 134, 9], ["M9", 134, 16], ["M9", 174, 2], ["M9", 174, 9], ["M9", 174, 16], ["M9", 214, 2], ["M9", 214, 9], ["M9", 214, 16], ["M9", 254, 2], ["M9", 254, 9], ["M9", 254, 16], ["M9", 294, 2], ["M9", 294, 9], ["M9", 294, 16],
    ["M9", 14, 42], ["M9", 14, 49], ["M9", 14, 56], ["M9", 54, 42], ["M9", 54, 49], ["M9", 54, 56], ["M9", 94, 42], ["M9", 94, 49], ["M9", 94, 56], ["M9", 134, 42], ["M9", 134, 49], ["M9", 134, 56], ["M9", 174, 42], ["M9", 174, 49], ["M9", 174, 56], ["M9", 214, 42], ["M9", 214, 49], ["M9", 214, 56], ["M9", 254, 42], ["M9", 254, 49], ["M9", 254, 56], ["M9", 294, 42], ["M9", 294, 49], ["M9", 294, 56],
    ["M9", 14, 82], ["M9", 14, 89], ["M9", 14, 96], ["M9", 54, 82], ["M9", 54, 89], ["M9", 54, 96], ["M9", 94, 82], ["M9", 94, 89], ["M9", 94, 96], ["M9", 134, 82], ["M9", 134, 89], ["M9", 134, 96], ["M9", 174, 82], ["M9", 174, 89], ["M9", 174, 96], ["M9", 214, 82], ["M9", 214, 89], ["M9", 214, 96], ["M9", 254, 82], ["M9", 254, 89], ["M9", 254, 96], ["M9", 294, 82], ["M9", 294, 89], ["M9", 294, 96],
    ["M9", 14, 122], ["M9", 14, 129], ["M9", 14, 136], ["M9", 54, 122], ["M9", 54, 129], ["M9", 54, 136], ["M9", 94, 122], ["M9", 94, 129], ["M9", 94, 136], ["M9", 134, 122], ["M9", 134, 129], ["M9", 134, 136], ["M9", 174, 122], ["M9", 174, 129], ["M9", 174, 136], ["M9", 214, 122], ["M9", 214, 129], ["M9", 214, 136], ["M9", 254, 122], ["M9", 254, 129], ["M9", 254, 136], ["M9", 294, 122], ["M9", 294, 129], ["M9", 294, 136],
    ["M9", 14, 162], ["M9", 14, 169], ["M9", 14, 176], ["M9", 54, 162], ["M9", 54, 169], ["M9", 54, 176], ["M9", 94, 162], ["M9", 94, 169], ["M9", 94, 176], ["M9", 134, 162], ["M9", 134, 169], ["M9", 134, 176], ["M9", 174, 162], ["M9", 174, 169], ["M9", 174, 176], ["M9", 214, 162], ["M9", 214, 169], ["M9", 214, 176], ["M9", 254, 162], ["M9", 254, 169], ["M9", 254, 176], ["M9", 294, 162], ["M9", 294, 169], ["M9", 294, 176],
    ["M9", 14, 202], ["M9", 14, 209], ["M9", 14, 216], ["M9", 54, 202], ["M9", 54, 209], ["M9", 54, 216], ["M9", 94, 202], ["M9", 94, 209], ["M9", 94, 216], ["M9", 134, 202], ["M9", 134, 209], ["M9", 134, 216], ["M9", 174, 202], ["M9", 174, 209], ["M9", 174, 216], ["M9", 214, 202], ["M9", 214, 209], ["M9", 214, 216], ["M9", 254, 202], ["M9", 254, 209], ["M9", 254, 216], ["M9", 294, 202], ["M9", 294, 209], ["M9", 294, 216],
]
VSS = [
    ["M9", 29, 22], ["M9", 29, 29], ["M9", 29, 36], ["M9", 69, 22], ["M9", 69, 29], ["M9", 69, 36], ["M9", 109, 22], ["M9", 109, 29], ["M9", 109, 36], ["M9", 149, 22], ["M9", 149, 29], ["M9", 149, 36], ["M9", 189, 22], ["M9", 189, 29], ["M9", 189, 36], ["M9", 229, 22], ["M9", 229, 29], ["M9", 229, 36], ["M9", 269, 22], ["M9", 269, 29], ["M9", 269, 36], ["M9", 309, 22], ["M9", 309, 29], ["M9", 309, 36],
    ["M9", 29, 62], ["M9", 29, 69], ["M9", 29, 76], ["M9", 69, 62], ["M9", 69, 69], ["M9", 69, 76], ["M9", 109, 62], ["M9", 109, 69], ["M9", 109, 76], ["M9", 149, 62], ["M9", 149, 69], ["M9", 149, 76], ["M9", 189, 62], ["M9", 189, 69], ["M9", 189, 76], ["M9", 229, 62], ["M9", 229, 69], ["M9", 229, 76], ["M9", 269, 62], ["M9", 269, 69], ["M9", 269, 76], ["M9", 309, 62], ["M9", 309, 69], ["M9", 309, 76],
    ["M9", 29, 102], ["M9", 29, 109], ["M9", 29, 116], ["M9", 69, 102], ["M9", 69, 109], ["M9", 69, 116], ["M9", 109, 102], ["M9", 109, 109], ["M9", 109, 116], ["M9", 149, 102], ["M9", 149, 109], ["M9", 149, 116], ["M9", 189, 102], ["M9", 189, 109], ["M9", 189, 116], ["M9", 229, 102], ["M9", 229, 109], ["M9", 229, 116], ["M9", 269, 102], ["M9", 269, 109], ["M9", 269, 116], ["M9", 309, 102], ["M9", 309, 109], ["M9", 309, 116],
    ["M9", 29, 142], ["M9", 29, 149], ["M9", 29, 156], ["M9", 69, 142], ["M9", 69, 149], ["M9", 69, 156], ["M9", 109, 142], ["M9", 109, 149], ["M9", 109, 156], ["M9", 149, 142], ["M9", 149, 149], ["M9", 149, 156], ["M9", 189, 142], ["M9", 189, 149], ["M9", 189, 156], ["M9", 229, 142], ["M9", 229, 149], ["M9", 229, 156], ["M9", 269, 142], ["M9", 269, 149], ["M9", 269, 156], ["M9", 309, 142], ["M9", 309, 149], ["M9", 309, 156],
    ["M9", 29, 182], ["M9", 29, 189], ["M9", 29, 196], ["M9", 69, 182], ["M9", 69, 189], ["M9", 69, 196], ["M9", 109, 182], ["M9", 109, 189], ["M9", 109, 196], ["M9", 149, 182], ["M9", 149, 189], ["M9", 149, 196], ["M9", 189, 182], ["M9", 189, 189], ["M9", 189, 196], ["M9", 229, 182], ["M9", 229, 189], ["M9", 229, 196], ["M9", 269, 182], ["M9", 269, 189], ["M9", 269, 196], ["M9", 309, 182], ["M9", 309, 189], ["M9", 309, 196],
]

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst has the same form, eight incrementing beats of 16 bytes with every byte written, as the interface specifies"
