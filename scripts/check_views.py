# ============================================================================
# check_views.py : hand-off GDS loads with every cell merged
# ============================================================================

"""Usage: check_views.py LEVEL GDS [--lef LEF] [--black-box PREFIX]...

Reads the GDS with KLayout and fails unless it holds exactly one top cell,
named LEVEL, and every cell below it has a layout of its own. Cells whose
name starts with a --black-box prefix may stay empty. With --lef, the top
cell's outline must match the abstract's SIZE.
"""

import argparse
import re
import sys
import time

import klayout.db as db

# The outline may differ from the abstract's SIZE by a pin's overhang at most.
OUTLINE_TOLERANCE_UM = 0.1


def abstract_size(lef_file, macro):
    with open(lef_file) as handle:
        text = handle.read()
    found = re.search(r"^MACRO\s+%s\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro),
                      text, re.S | re.M)
    if not found:
        return None
    return float(found.group(1)), float(found.group(2))


def check(level, gds_file, lef_file, black_boxes):
    faults = []
    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        return [f"KLayout cannot read {gds_file}: {error}".strip()], ""

    # top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        faults.append(f"top cells are {tops[:5]}, not [{level!r}]")
    top = layout.cell(level)
    if top is None:
        return faults, ""

    # merged cells
    # A reference to a structure the file does not define reads as a ghost
    # cell; a defined cell without shapes or children is a layout that the
    # merge did not find.
    missing = []
    empty = []
    boxes = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith(tuple(black_boxes)):
            boxes.append(cell.name)
        elif cell.is_ghost_cell():
            missing.append(cell.name)
        elif cell.is_empty():
            empty.append(cell.name)
    if missing:
        faults.append(f"{len(missing)} referenced cells are not in the file, such as {sorted(missing)[:5]}")
    if empty:
        faults.append(f"{len(empty)} cells are empty, such as {sorted(empty)[:5]}")

    # outline against the abstract
    box = top.dbbox()
    outline = f"{box.width():.3f} x {box.height():.3f} um"
    if lef_file:
        size = abstract_size(lef_file, level)
        if size is None:
            faults.append(f"no MACRO {level} with a SIZE in {lef_file}")
        elif abs(box.width() - size[0]) > OUTLINE_TOLERANCE_UM or abs(box.height() - size[1]) > OUTLINE_TOLERANCE_UM:
            faults.append(f"outline {outline} differs from the abstract's {size[0]:.3f} x {size[1]:.3f} um")

    summary = (f"top cell {level}, {len(top.called_cells())} cells below it, "
               f"{top.hierarchy_levels()} levels, outline {outline}, "
               f"black boxes {', '.join(sorted(boxes)) or 'none'}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("--lef")
    parser.add_argument("--black-box", action="append", default=[])
    arguments = parser.parse_args()

    start = time.time()
    faults, summary = check(arguments.level, arguments.gds, arguments.lef, arguments.black_box)
    wall = time.time() - start
    if faults:
        for fault in faults:
            print(f"views: FAIL {arguments.level} gds: {fault}")
        return 1
    print(f"views: PASS {arguments.level} gds: {summary} ({wall:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
