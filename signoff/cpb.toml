# Sign-off of the block cpb, as the flow builds it
include = "signoff/cpb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cpb.v"
def = "build/flow/place.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, each with the project's own model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops after the floorplan and the 16 chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "stc_rst_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and feeds only the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn", "stc_rst_n"]
modes = ["shift"]
reason = "In shift mode every flop takes its scan input, so the reset pins reach no register"
