# klayout -zz -rd def=.. -rd top=.. -rd lefs=".." -rd gds=".." -rd lyt=.. -rd out=.. -r flow/top/merge_gds.py
import os
import re

import pya


# KLayout ends a script's sys.exit with status 0, so a failure prints and leaves at once with status 1
def fail(message):
    print(f"merge_gds: {message}", flush=True)
    os._exit(1)


names = globals()
def_file = names["def"]
lefs = names["lefs"].split()
gds_files = names["gds"].split()
top = names["top"]

technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
config = options.lefdef_config
# the reader takes relative LEF paths from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False

# every macro of the DEF must come from a layout, never from its abstract
libraries = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

# a block's layout must be the size of the abstract that the top was laid out with
for path in lefs:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+)\s+[^$]*?CLASS\s+BLOCK\s*;[^$]*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text):
        for library in libraries:
            cell = library.cell(name)
            if cell is not None:
                box = cell.dbbox()
                if abs(box.width() - float(width)) > 0.001 or abs(box.height() - float(height)) > 0.001:
                    fail(f"{name} is {box.width():.3f} x {box.height():.3f} um in its layout, {width} x {height} in {path}")
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
if layout.cell(top) is None:
    fail(f"no cell {top} in {def_file}")

missing = []
for cell in layout.top_cell().each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() or child.bbox().empty():
        missing.append(child.name)
if missing:
    fail(f"{len(missing)} cells have no layout, first {sorted(missing)[:5]}")

# no time stamps, so that the same layouts merge to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(names["out"], save_options)
print(f"merge_gds: wrote {names['out']} with {layout.cells()} cells")
