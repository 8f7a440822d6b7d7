# ============================================================================
# gds.py : final GDS from the DEF and the cells' layouts
# ============================================================================

# Run as klayout -zz -r flow/common/gds.py -rd def_file=DEF -rd gds_file=GDS
# -rd platform=PLATFORM_DIR, and for a level that holds hardened blocks
# -rd block_lefs="LEF ..." -rd block_gds="GDS ...". The cells stay instances
# of their own layouts.

import glob
import os
import sys

import klayout.db as db

def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
platform = globals()["platform"]
block_lefs = globals().get("block_lefs", "").split()
block_gds = globals().get("block_gds", "").split()

# Cells without a layout of their own: the fake SRAMs are black boxes.
EMPTY_ALLOWED = ("fakeram",)

# GDS datatypes of the platform's layer map
DRAWN = 0
PIN = 251


def fail(message):
    print(f"gds: ERROR {message}")
    sys.exit(1)


# ---------------------------------------------------------------- technology
# The technology file gives the layer map and the LEF/DEF options; its LEF
# paths count from the DEF's folder, so the LEF files are named here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = sorted(glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef"))) + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
    sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))) + block_lefs
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.macro_resolution_mode = 2

# The cells' layouts are drawn on a quarter nanometre, finer than the DEF.
cell_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*.gds")))
probe = db.Layout()
probe.read(cell_files[0])
config.dbu = probe.dbu

# ---------------------------------------------------------------- merge
layout = db.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"the DEF gives {len(top_cells)} top cells")
top = top_cells[0]

for path in cell_files + block_gds:
    layout.read(path)

# The libraries bring every cell they hold; those the design does not use go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(layout.cell(index).name for index in top.called_cells()
                 if layout.cell(index).is_ghost_cell() and not layout.cell(index).name.startswith(EMPTY_ALLOWED))
if missing:
    fail(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

# ---------------------------------------------------------------- pins
# The block's pin shapes are copied onto the drawn metal of their layer, so
# that the top's wires meet drawn metal at every pin.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN or top.shapes(index).is_empty():
        continue
    target = layout.layer(info.layer, DRAWN)
    shapes = top.shapes(index)
    for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        top.shapes(target).insert(shape)
        copied += 1

# ---------------------------------------------------------------- write
layout.write(gds_file)
instances = sum(1 for _ in top.each_inst())
print(f"gds: top cell {top.name}, {instances} instances, {len(list(top.called_cells()))} cell layouts, "
      f"{copied} pin shapes copied to drawn metal, dbu {layout.dbu}")
