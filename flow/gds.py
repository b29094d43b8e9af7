import argparse
import os
import re
import sys

import klayout.db as db


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as file:
            text = file.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            found = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if not found:
                raise SystemExit(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box-lef", nargs="*", default=[], help="LEF files of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's LEF paths count from the DEF's folder, so they are replaced by the given ones
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"{args.def_file} has no design {args.top}")

    # cell layouts fill the empty cells that the DEF's instances name
    for path in args.gds:
        layout.read(path)

    # macros without a layout stay black boxes, drawn as their outline, so that no abstract pin is taken for metal
    outline = layout.layer(235, 0)
    boxes = macro_sizes(args.black_box_lef)
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_ghost_cell():
            continue
        if cell.name not in boxes:
            missing.append(cell.name)
            continue
        width, height = boxes[cell.name]
        cell.ghost_cell = False
        cell.shapes(outline).insert(db.DBox(0, 0, width, height))
    if missing:
        raise SystemExit(f"no layout for {', '.join(sorted(missing))}")

    # layers that the map gives no number would not stream
    for index in list(layout.layer_indexes()):
        if layout.get_info(index).layer < 0:
            layout.delete_layer(index)

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"{args.out}: {len(top.called_cells())} cells under {args.top}, black boxes {', '.join(sorted(boxes))}")


if __name__ == "__main__":
    sys.exit(main())
