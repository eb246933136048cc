# Sign-off of the cpb ECO revision: the drain link moved to the eastern half of the north edge
include = ["signoff/cpb.limits.toml", "signoff/bumps.toml", "signoff/eco_frozen.toml"]
design = "design.json"

[files]
synth = "build/synth/cpb.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Modes, with the drain output and ingress input budgets of the moved memory writer
[[mode]]
name = "func"
sdc = ["constraints/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shift.sdc"]

# ECO targets: cells added and moved together at most 3% of the base's placed cells (logic, ties and macros, the
# components of its final.def less fill, decap and tap cells): 3% of the 95,134 of the base of 89f7945
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 2854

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
scheme = "reset"
from = ["u_core_reset.u_sync.q", "u_hclk_reset.u_sync.q", "u_stc_reset.u_sync.q", "u_regs.u_request_reset.u_sender_seen.q", "u_stc.u_core_reset_flags.u_sender_seen.q", "u_stc.u_load_reset.u_sender_seen.q"]
reason = "Each domain's synchronized reset, and the sender's reset as the receiver sees it, reach the other side of a crossing through a two-flop synchronizer that sets that side's in-reset flag and its echo"

# Word crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_request_cross.toggle", "u_regs.u_request_cross.acknowledge_toggle", "u_stc.u_load_cross.toggle", "u_stc.u_load_cross.acknowledge_toggle", "u_stc.g_stc[*].u_value_cross.toggle", "u_stc.g_stc[*].u_value_cross.acknowledge_toggle"]
reason = "Request and acknowledge toggles of the held-word crossings (AHB requests to the core, STC loads to stc_clk, STC values to the core), each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_request_cross.word", "u_stc.u_load_cross.word", "u_stc.g_stc[*].u_value_cross.word", "u_regs.g_stc_base[*].base_low", "u_regs.g_stc_base[*].base_high", "u_regs.g_stc_base[*].extension", "u_counters.read_data"]
reason = "Words held in the sender's registers until the receiver acknowledges: they are read only on the synchronized request toggle (request, load select, STC value, and the STC base and extension words of a load) or, for a counter read, only after the synchronized acknowledge"

# Interface inputs that the design ignores
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "The AHB-Lite slave serves every access as a single word, so hburst and hprot carry nothing for it, and it tells a transfer by htrans[1] alone, because NONSEQ and SEQ are served alike and IDLE and BUSY start nothing"
