import fnmatch
import re
import pya

# run by klayout -zz with -rd design_def, lefs, gds, tech, top, abstract and out
lef_files = lefs.split()
gds_files = gds.split()
abstract_patterns = abstract.split()

# the platform's layer map, with the LEF files named here in place of its relative paths
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
# the placement blockages are the flow's halos; one reaches past the die at the east edge, and a merge into the top
# refuses a layout larger than its abstract
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design_def, options)
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"stream: no cell {top} in {design_def}")

# standard cells: the LEF views give way to the kit's layouts, placed as instances
with open(design_def) as handle:
    components = handle.read().partition("\nCOMPONENTS ")[2].partition("\nEND COMPONENTS")[0]
placed = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
for name in placed:
    layout.cell(name).clear_shapes()

cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, cell_options)

# memories without a layout stay empty black boxes; any other cell without one is a fault
missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if any(fnmatch.fnmatch(name, pattern) for pattern in abstract_patterns):
        cell.clear()
        continue
    if cell.bbox().empty():
        missing.append(name)
if missing:
    raise RuntimeError(f"stream: no layout for {', '.join(missing)}")

# cells of the kit's files that the design does not place are left out
keep = {design.cell_index(), *design.called_cells()}
for index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep]:
    if layout.is_valid_cell_index(index) and layout.cell(index).is_top():
        layout.prune_cell(index, -1)

# no time stamps, so that the same database streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"stream: {out}, {len(placed)} cells, black boxes: "
      + ", ".join(sorted(name for name in placed if layout.cell(name).is_empty())))
