# ============================================================================
# gds.py : top GDS from its DEF, the cells and the partition
# ============================================================================

# Run as klayout -zz -r flow/socorro_lpi/gds.py -rd def_file=DEF -rd gds_file=GDS
# -rd platform=PLATFORM_DIR -rd block_lef=LEF -rd block_gds=GDS. Cells and the
# partition stay instances of their own layouts.

import glob
import os
import sys

import klayout.db as db

def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
platform = globals()["platform"]
block_lef = globals()["block_lef"]
block_gds = globals()["block_gds"]

# The fake SRAMs have no layout and stay black boxes.
EMPTY_ALLOWED = ("fakeram",)

# GDS datatypes of the platform's layer map
DRAWN = 0
PIN = 251


def fail(message):
    print(f"gds: ERROR {message}")
    sys.exit(1)


for path in (def_file, block_lef, block_gds):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# ---------------------------------------------------------------- technology
# The technology file's LEF paths count from the DEF's folder, so every LEF is
# named here in full; without them the wires lose their vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = sorted(glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef"))) + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
    sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef"))) + [os.path.abspath(block_lef)]
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.macro_resolution_mode = 2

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

for path in cell_files:
    layout.read(path)

# The partition's GDS brings its own copies of the cells, which are the kit's
# and are skipped; only its own cell fills the empty one of the DEF.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(block_gds, block_options)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(layout.cell(index).name for index in top.called_cells()
                 if layout.cell(index).is_ghost_cell() and not layout.cell(index).name.startswith(EMPTY_ALLOWED))
if missing:
    fail(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if not layout.cell(index).is_ghost_cell() and layout.cell(index).bbox().empty())
if empty:
    fail(f"{len(empty)} cells are empty, such as {', '.join(empty[:5])}")

# ---------------------------------------------------------------- pins
# The top's pin shapes are copied onto the drawn metal of their layer, so
# that wires meet drawn metal at every pin.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN or top.shapes(index).is_empty():
        continue
    target = layout.layer(info.layer, DRAWN)
    for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
        top.shapes(target).insert(shape)
        copied += 1

# ---------------------------------------------------------------- write
layout.write(gds_file)
instances = sum(1 for _ in top.each_inst())
blocks = sum(1 for inst in top.each_inst() if inst.cell.name == os.path.splitext(os.path.basename(block_lef))[0])
print(f"gds: top cell {top.name}, {instances} instances, {blocks} partitions, "
      f"{len(list(top.called_cells()))} cell layouts, {copied} pin shapes copied to drawn metal, dbu {layout.dbu}")
