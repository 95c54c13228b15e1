"""Reads the hand-off GDS back with KLayout and compares it with the final DEF."""

import argparse
import re
import sys

import klayout.db as kdb


def read_def(path):
    units = die = None
    fillers = 0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match and match.group(1).startswith("FILLER"):
                    fillers += 1
    if units is None or die is None or not in_components:
        sys.exit(f"handoff: {path} has no UNITS, DIEAREA or COMPONENTS section")
    return [value / units for value in die], fillers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    die, def_fillers = read_def(args.def_file)
    layout = kdb.Layout()
    layout.read(args.gds)
    failures = []

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        sys.exit(f"handoff: gds: top cells {tops}, not {args.design} alone")
    top = layout.top_cell()
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > layout.dbu for a, b in zip(outline, die)):
        failures.append(f"bounding box {outline} um, die {die} um")

    # FILL
    gds_fillers = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("FILLER"))
    if gds_fillers != def_fillers:
        failures.append(f"{gds_fillers} filler cells, the DEF places {def_fillers}")

    for failure in failures:
        print(f"handoff: gds: {failure}")
    if failures:
        sys.exit(f"handoff: {args.gds} does not match {args.def_file}")

    # The macros have LEF views only and stay empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != args.design)
    print(f"handoff: gds: top cell {args.design}, {box.width():.3f} x {box.height():.3f} um as the die, "
          f"{gds_fillers} filler cells, {layout.cells()} cells")
    print(f"handoff: gds: empty cells {' '.join(empty) if empty else 'none'}")


if __name__ == "__main__":
    main()
