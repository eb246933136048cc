# GDS of a routed DEF with the kit's cell layouts placed as instances:
# klayout -b -r flow/stream.py -rd def=FINAL.def -rd gds=FINAL.gds
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["R", "L", "SL"]
macros = ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in vts]

# The kit ships no layout for its SRAMs, so they stay empty cells, as in the platform's own flow.
empty_allowed = ("fakeram", "fakeregfile")

# Reader settings and layer map from the platform's technology file. Its LEF paths are relative to wherever the DEF
# lies, so they are replaced by full ones: a DEF read without them loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 0

cell_layouts = []
for path in gds_files:
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"stream: {len(tops)} top cells in {def_file}")
top = tops[0]

# Every cell but the SRAMs must have come with its layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        if not cell.name.startswith(empty_allowed):
            empty.append(cell.name)
if empty:
    sys.exit(f"stream: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
layout.write(gds)
print(f"stream: {gds} written, top cell {top.name}, {layout.cells()} cells, {vias} via cells")
