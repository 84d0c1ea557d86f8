"""Streams a routed DEF to GDS with the cells' own layouts; klayout -zz -r with -rd def_file, out, platform, top."""

import os
import sys

import pya

# Given by klayout -rd
platform = globals()["platform"]
def_file = globals()["def_file"]
out = globals()["out"]
top = globals()["top"]

# Technology
# The kit's .lyt gives the layer map and database unit; its LEF paths are
# relative to a folder we don't use, so the LEF files are named here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef")]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
if layout.cell(top) is None:
    sys.exit(f"merge: {def_file} has no cell {top}")

# Cell layouts replace the abstracts that the DEF reader made from LEF
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name), gds_options)

# Every cell used must have a layout, but the SRAM, which ships as an
# abstract only and stays as its LEF outline and pins.
used = {inst.cell.name for inst in layout.cell(top).each_inst()}
empty = [c.name for c in layout.each_cell() if c.name in used and c.is_empty() and not c.name.startswith("fakeram")]
if empty:
    sys.exit(f"merge: cells without a layout: {empty[:10]}")

# Cells that nothing in the top uses go
keep = layout.cell(top)
for cell in list(layout.top_cells()):
    if cell.cell_index() != keep.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"merge: wrote {out} with {layout.cells()} cells")
