"""Streams a routed DEF to GDS with KLayout, with the library cells kept as instances.

Run as: klayout -zz -r scripts/stream_gds.py -rd def_file=DEF -rd out_file=GDS
-rd layer_map=LYT -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd empty="PATTERN ..."
"""

import fnmatch
import sys

import pya

settings = {name: globals().get(name, "") for name in ("def_file", "out_file", "layer_map", "lefs", "gds", "empty")}
missing = [name for name in ("def_file", "out_file", "layer_map", "lefs", "gds") if not settings[name]]
if missing:
    sys.exit(f"stream_gds: missing settings {', '.join(missing)}")

# the platform's layer map and LEF/DEF options, with absolute LEF paths
technology = pya.Technology()
technology.load(settings["layer_map"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = settings["lefs"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(settings["def_file"], options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"stream_gds: the DEF gives {len(top_cells)} top cells")
top = top_cells[0]

# the abstracts from LEF give way to the library's drawn cells; vias of the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in settings["gds"].split():
    layout.read(path)

# every placed cell must now be drawn, unless it is a macro known to have no layout
allowed = settings["empty"].split()
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used
               if layout.cell(name).is_empty() and not name.startswith("VIA")
               and not any(fnmatch.fnmatch(name, pattern) for pattern in allowed))
if empty:
    sys.exit(f"stream_gds: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# library cells that the design does not place are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

write_options = pya.SaveLayoutOptions()
write_options.format = "GDS2"
write_options.gds2_write_timestamps = False
layout.write(settings["out_file"], write_options)
print(f"stream_gds: wrote {settings['out_file']} with top cell {top.name} and {len(used)} cell types")
