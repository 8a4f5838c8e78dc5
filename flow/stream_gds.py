# Streams a level's final DEF to GDS with the platform's cell layouts (klayout -zz -r)
import os
import re
import sys

import pya

level = os.environ["LEVEL"]
level_dir = os.path.join(os.environ.get("BUILD_DIR", "build"), level)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = ["L", "R", "SL"]

# The fakeregfiles have no layout: they stay as empty cells of their own name
empty_allowed = re.compile(r"fakeregfile_\w+$")

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lefs += [os.path.join(platform, "lef", f"fakeregfile_{size}.lef") for size in ("64x64", "32x46")]
layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in vt_tags]
if level == "rob_top":
    bank_dir = os.path.join(os.environ.get("BUILD_DIR", "build"), "rob_bank")
    lefs.append(os.path.join(bank_dir, "abstract", "rob_bank.lef"))
    layouts.append(os.path.join(bank_dir, "6_final.gds"))

# The technology's LEF paths are relative to wherever the DEF lies, so they are given in full
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(level_dir, "6_final.def"), options)
top_index = layout.cell(level).cell_index()

# Cells from the LEFs give way to the layouts; vias made from the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# A block's own GDS repeats the platform's cells, which it replaces with equal copies
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in layouts:
    print(f"Reading {path}")
    layout.read(path, merge)

out = pya.Layout()
out.dbu = layout.dbu
top = out.create_cell(level)
top.copy_tree(layout.cell(level))

errors = 0
for cell in out.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"Empty cell {cell.name}: no layout, streamed as an empty cell")
        else:
            print(f"Error: cell {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"Error: orphan cell {cell.name}")
        errors += 1

out.write(os.path.join(level_dir, "6_final.gds"))
print(f"{level_dir}/6_final.gds: {out.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
