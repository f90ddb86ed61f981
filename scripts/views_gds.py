#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_gds.py  Read-back of the hand-off GDS
# ----------------------------------------------------------------------------
"""Usage: views_gds.py GDS DEF

Reads the GDS with KLayout, and holds its top cell to the DEF's die and
component count (vias aside). Cells without shapes are allowed only for the SRAM
abstracts (fakeram*). Exits 1 on any failure.
"""

import re
import sys

import klayout.db as db

DESIGN = "guadiana_esu"
EMPTY_ALLOWED = re.compile(r"fakeram.*")


def def_header(path):
    die = components = units = None
    with open(path) as channel:
        for line in channel:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match.group(1))
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = [int(value) for value in match.groups()]
            elif match := re.match(r"COMPONENTS (\d+) ;", line):
                components = int(match.group(1))
                break
    if None in (die, components, units):
        print(f"views_gds: FAIL {path}: no UNITS, DIEAREA or COMPONENTS")
        sys.exit(1)
    return [value / units for value in die], components


def main():
    if len(sys.argv) != 3:
        print(f"views_gds: FAIL {__doc__.splitlines()[0]}")
        sys.exit(1)
    gds, def_file = sys.argv[1:]
    die, components = def_header(def_file)
    failures = []

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"views_gds: FAIL {gds}: {error}")
        sys.exit(1)

    tops = [cell.name for cell in layout.top_cells()]
    print(f"views_gds: {layout.cells()} cells, top cells {tops}, dbu {layout.dbu} um")
    if tops != [DESIGN]:
        failures.append(f"top cells are {tops}, expected [{DESIGN}]")
        top = None
    else:
        top = layout.cell(DESIGN)

    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    allowed = [name for name in empty if EMPTY_ALLOWED.fullmatch(name)]
    print(f"views_gds: cells without shapes {len(empty)}: {' '.join(empty) or '(none)'}")
    for name in empty:
        if name not in allowed:
            failures.append(f"cell {name} has no shapes")

    if top is not None:
        box = top.dbbox()
        print(f"views_gds: top {DESIGN} box ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um,"
              f" DEF die ({die[0]:.3f}, {die[1]:.3f}) ({die[2]:.3f}, {die[3]:.3f}) um")

        # The stream writes each via as an instance of a VIA_ cell.
        names = [layout.cell(inst.cell_index).name for inst in top.each_inst()]
        vias = sum(1 for name in names if name.startswith("VIA_"))
        placed = len(names) - vias
        print(f"views_gds: top {DESIGN} holds {placed} cell instances and {vias} vias,"
              f" the DEF {components} components")
        edges = [box.left, box.bottom, box.right, box.top]
        if any(abs(edge - bound) > 0.001 for edge, bound in zip(edges, die)):
            failures.append("the top cell's box differs from the DEF's die")
        if placed != components:
            failures.append(f"{placed} instances in the top cell against {components} components")

    for failure in failures:
        print(f"views_gds: FAIL {failure}")
    print(f"views_gds: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
