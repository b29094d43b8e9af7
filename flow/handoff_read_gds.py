import argparse
import collections
import os
import re
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds import macro_sizes  # noqa: E402

OUTLINE = (235, 0)


def def_contents(path):
    units = None
    die = None
    components = collections.Counter()
    inside = False
    with open(path) as file:
        for line in file:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if die is None:
                found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    die = [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    components[found.group(1)] += 1
    if units is None or die is None or not components:
        raise SystemExit(f"FAIL handoff gds: {path} lacks units, die area or components")
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box-lef", nargs="+", required=True)
    args = parser.parse_args()

    units, die, components = def_contents(args.def_file)
    boxes = macro_sizes(args.black_box_lef)
    failures = []

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL handoff gds: top cells {tops}, not {args.top}")
        return 1
    top = layout.cell(args.top)

    # outline against the final DEF; rails may reach a few nanometres past the die
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    extent = top.dbbox()
    if abs(extent.left - die[0] / units) > 0.1 or abs(extent.bottom - die[1] / units) > 0.1 \
            or abs(extent.right - die[2] / units) > 0.1 or abs(extent.top - die[3] / units) > 0.1:
        failures.append(f"extent {extent} against the die {width} x {height} um")

    # every component of the DEF, beside the via cells that the DEF reader makes, and every cell with a layout
    placed = collections.Counter(instance.cell.name for instance in top.each_inst())
    differing = sorted(name for name in set(placed) | set(components)
                       if placed[name] != components[name] and not (name.startswith("VIA_") and name not in components))
    if differing:
        failures.append(f"instances differ from the DEF's components for {', '.join(differing[:5])}")
    empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
    if empty:
        failures.append(f"cells without shapes: {', '.join(sorted(empty)[:5])}")

    # black boxes: the macro's outline and nothing else
    outline = layout.find_layer(*OUTLINE)
    found = []
    for name, (box_width, box_height) in sorted(boxes.items()):
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        shapes = [(index, shape) for index in layout.layer_indexes() for shape in cell.shapes(index).each()]
        expected = db.DBox(0, 0, box_width, box_height)
        if len(shapes) != 1 or shapes[0][0] != outline or shapes[0][1].dbox != expected or cell.child_cells() > 0:
            failures.append(f"{name} holds more than its outline on {OUTLINE[0]}/{OUTLINE[1]}")
        found.append(f"{name} x{placed[name]}")

    print(f"readback gds: {os.path.basename(args.gds)} top {args.top}, {extent.width():.3f} x {extent.height():.3f} um "
          f"(die {width:.3f} x {height:.3f}), {sum(components.values())} instances of {len(components)} cells as in the DEF, "
          f"{len(list(layout.layer_indexes()))} layers")
    print(f"readback gds: black boxes {', '.join(found)}")
    if failures:
        print(f"FAIL handoff gds: {'; '.join(failures[:5])}")
        return 1
    print("PASS handoff gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
