import glob
import os
import re
import sys

import pya

# klayout -b -r flow/stream.py -rd def_file=DEF -rd gds=GDS -rd level=LEVEL

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "obw_" + level  # noqa: F821, set by -rd

# TECHNOLOGY
# The platform's .lyt names its LEF relative to the DEF's folder, so every LEF is given here by
# its full path. Otherwise the DEF's vias are lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821, set by -rd
top = layout.cell(design)
if top is None:
    sys.exit(f"{design} is not in the DEF")

# CELL LAYOUTS
# The cells that the DEF brought in are emptied and taken from the kit's GDS. The SRAM macros'
# GDS in the kit is empty, so they stay empty boxes, which sign-off treats as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# BLOCK LAYOUTS
# A hardened block's GDS carries its own copy of every kit cell that it uses, so the kit cells
# read above are kept and the block brings only its own cells. Its placeholder from the DEF is
# marked a ghost cell, which the read fills.
for path in globals().get("blocks", "").split():
    name = os.path.basename(path).rsplit(".", 1)[0]
    if layout.cell(name) is None:
        sys.exit(f"{name} is not placed in {design}")
    layout.cell(name).ghost_cell = True
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(path, block_options)
    print(f"merged {path}")

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(layout.cell(design))

errors = 0
allowed_empty = re.compile(r"fake.*")
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allowed_empty.match(cell.name):
            print(f"{cell.name} has no layout in the kit and stays empty")
        else:
            print(f"ERROR: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

# no time stamps, so that the same database streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(gds, save_options)  # noqa: F821, set by -rd
print(f"wrote {gds}")  # noqa: F821
