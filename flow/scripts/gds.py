# ----------------------------------------------------------------------------
# gds.py  Stream of the final layout with the cell layouts
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/scripts/gds.py -rd in_def=DEF -rd out_gds=GDS
import os
import re
import sys

import pya

env = os.environ
top_name = env["DESIGN_TOP"]
macro_pattern = re.compile("|".join(f"(?:{p})" for p in env["FINISH_GDS_ALLOW_EMPTY"].split()))

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The technology file's LEF list counts from the DEF's folder, and a DEF
# read from elsewhere silently loses its vias, so the LEFs are given here
# by absolute path.
technology = pya.Technology()
technology.load(env["LAYER_MAP"])
options = technology.load_layout_options
lefs = [env["TECH_LEF"]] + env["SC_LEFS"].split() + env.get("MACRO_LEFS", "").split() + env.get("BLOCK_LEFS", "").split()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
# Cells are drawn from their LEF, not left as references to a foreign layout
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821 (set by klayout -rd)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"[ERROR] the DEF holds no cell {top_name}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Standard cells are emptied and filled from the kit's GDS. The macros have
# no layout in the kit and keep only their outline, so that sign-off takes
# them as black boxes with their LEF pins. Drawn pins would also put the
# abstract's own spacing (a signal pin 24 nm from a supply bar) into the DRC.
outline = layout.find_layer(pya.LayerInfo(235, 0))
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if macro_pattern.fullmatch(cell.name):
        for index in layout.layer_indexes():
            if index != outline:
                cell.shapes(index).clear()
        continue
    cell.clear()

for gds in env["SC_GDS"].split():
    layout.read(gds)

# A hardened partition's own stream replaces its abstract. Its standard
# cells are the kit's, so the copies that it brings overwrite equal cells.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in env.get("FINISH_BLOCK_GDS", "").split():
    layout.read(gds, merge)

# ----------------------------------------------------------------------------
# Top cell and its tree only
# ----------------------------------------------------------------------------
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif macro_pattern.fullmatch(cell.name):
        print(f"[INFO] macro {cell.name} kept as its outline")
    if cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed in {top_name}")
        errors += 1

final.write(out_gds)  # noqa: F821 (set by klayout -rd)
print(f"[INFO] {len(list(final.each_cell()))} cells written to {out_gds}")  # noqa: F821
sys.exit(1 if errors else 0)
