# Sign-off of the cpb ECO revision: the drain link moved to the eastern half of the north edge
include = ["signoff/cpb.limits.toml", "signoff/bumps.toml"]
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

# The routed base layout, kept but for the drain pins and the cells on the drain output paths
[frozen]
start = "build/route/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "drain_*",
  "output211", "output212", "output213", "output214", "output215", "output216", "output217", "output218",
  "output219", "output220", "output221", "output222", "output223", "output224", "output225", "output226",
  "output227", "output228", "output229", "output230", "output231", "output232", "output233", "output234",
  "output235", "output236", "output237", "output238", "output239", "output240", "output241", "output242",
  "output243", "output244", "output245", "output246", "output247", "output248", "output249", "output250",
  "output251", "output252", "output253", "output254", "output255", "output256", "output257", "output258",
  "output259", "output260", "output261", "output262", "output263", "output264", "output265", "output266",
  "output267", "output268", "output269", "output270", "output271", "output272", "output273", "output274",
  "output275", "output276", "output277", "output278", "output279", "output280", "output281", "output282",
  "output283", "output284", "output285", "output286", "output287", "output288", "output289", "output290",
  "output291", "output292", "output293", "output294", "output295", "output296", "output297", "output298",
  "output299", "output300", "output301", "output302", "output303", "output304", "output305", "output306",
  "output307", "output308", "output309", "output310", "output311", "output312", "output313", "output314",
  "output315", "output316", "output317", "output318", "output319", "output320", "output321", "output322",
  "output323", "output324", "output325", "output326", "output327", "output328", "output329", "output330",
  "output331", "output332", "output333", "output334", "output335", "output336", "output337", "output338",
  "output339", "output340", "output341", "output342", "output343", "output344", "output345", "output346",
  "output347", "output348", "output349", "output350", "output351", "output352", "output353", "output354",
  "output355", "output356", "output357", "output358", "output359", "output360", "output361", "output362",
  "output363", "output364", "output365", "output366", "output367", "output368", "output369", "output370",
  "output371", "output372", "output373", "output375", "output376", "output377", "output378",
  "output379", "output380", "output381",
]
reason = "The drain pins move to the north edge, where the memory writer's new place needs them, so their shapes, edge and order along the edges change. The port buffers of the drain outputs (output211 to output381 in this base, all but output374, which repair set back where it stood) move to rows near their new pins and may be resized."

# ECO targets: cells added and moved together at most 3% of the base's 90,268 placed cells (logic, ties and macros)
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 2708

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
