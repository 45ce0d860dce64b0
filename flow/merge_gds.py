# ==========================================================================
# merge_gds.py   Stream the routed DEF and merge the cell layouts
# ==========================================================================

import pya

tech = pya.Technology()
tech.load(tech_file)

# LEF and map paths are given whole, so the vias survive wherever the DEF lies.
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Abstracts from the LEF give way to the full cell layouts.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every cell that the DEF places must have a layout of its own. KLayout
# ends with status 0 on SystemExit, so a failure raises an error instead.
missing = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        missing.add(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:20]))

layout.write(out_file)
print("wrote %s with top cell %s" % (out_file, top.name))
