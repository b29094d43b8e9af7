import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


def layer_names(lyt_path):
    """Names by (layer, datatype): the LEF/DEF map of the technology, then the layer properties beside it."""
    with open(lyt_path) as file:
        technology = file.read()
    names = {}
    properties = re.search(r"<layer-properties_file>([^<]+)<", technology)
    if properties:
        tree = ElementTree.parse(os.path.join(os.path.dirname(lyt_path), properties.group(1)))
        for entry in tree.iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
            name = re.match(r"\d+\s*/\s*\d+\s+(.+)", entry.findtext("name", ""))
            if source and name:
                names[int(source.group(1)), int(source.group(2))] = name.group(1).strip()
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", technology):
        names[int(layer), int(datatype)] = name
    if not names:
        raise ValueError(f"{lyt_path} names no layers")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def flat_counts(layout, top):
    """Shapes of every layer after flattening, from each cell's shapes times its placements."""
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index]:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.cell_inst.size()
    counts = collections.Counter()
    for index, copies in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layout.get_info(layer).layer, layout.get_info(layer).datatype] += copies * cell.shapes(layer).size()
    return counts


def flat_texts(layout, top, key):
    layer = layout.find_layer(*key)
    if layer is None:
        return collections.Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--expect", nargs="*", default=[], help="layers allowed to differ, by name (M9, M9.PIN) or as LAYER/DATATYPE")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--threads", type=int, default=os.cpu_count())
    args = parser.parse_args()

    try:
        names = layer_names(args.lyt)
        first, first_top = read(args.first)
        second, second_top = read(args.second)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL gds layers: {error}")
        return 1
    if first_top.name != second_top.name:
        print(f"FAIL gds layers: top cells differ ({first_top.name}, {second_top.name})")
        return 1
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"FAIL gds layers: database units differ ({first.dbu}, {second.dbu})")
        return 1

    # expected layers
    numbers = {name: key for key, name in names.items()}
    expected = set()
    for item in args.expect:
        found = re.fullmatch(r"(\d+)(?:/(\d+))?", item)
        if found:
            expected.add((int(found.group(1)), int(found.group(2) or 0)))
        elif item in numbers:
            expected.add(numbers[item])
        else:
            print(f"FAIL gds layers: no layer is named {item}")
            return 1

    keys = sorted({(info.layer, info.datatype) for layout in (first, second)
                   for info in map(layout.get_info, layout.layer_indexes())})

    # flat xor, tile by tile
    # Each tile's area is clipped to the tile, because a shape that crosses a tile edge is taken into both tiles.
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    sums = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", first_top.begin_shapes_rec(first.layer(*key)))
        processor.input(f"b{number}", second_top.begin_shapes_rec(second.layer(*key)))
        sums[key] = AreaSum()
        processor.output(f"x{number}", sums[key])
    # a layout smaller than one tile is processed whole, without a tile
    processor.queue("".join(f"_output(x{n}, _tile ? (a{n} ^ b{n}).area(_tile.bbox) : (a{n} ^ b{n}).area);"
                            for n in range(len(keys))))
    try:
        processor.execute("gds layers")
    except RuntimeError as error:
        print(f"FAIL gds layers: the comparison stopped: {error}")
        return 1

    first_counts = flat_counts(first, first_top)
    second_counts = flat_counts(second, second_top)

    print(f"first  {args.first}\nsecond {args.second}")
    print(f"{'layer':<8} {'name':<18} {'shapes first':>14} {'shapes second':>14}  xor (um2)")
    unexpected = []
    changed = []
    for key in keys:
        area = sums[key].area * first.dbu * first.dbu
        labels = flat_texts(first, first_top, key) != flat_texts(second, second_top, key)
        notes = ([f"{area:.6g}"] if area else []) + (["labels differ"] if labels else [])
        label = f"{key[0]}/{key[1]} {names.get(key, '')}".strip()
        if notes:
            (changed if key in expected else unexpected).append(label)
        print(f"{key[0]:>3}/{key[1]:<4} {names.get(key, ''):<18} {first_counts[key]:>14} "
              f"{second_counts[key]:>14}  {', '.join(notes) or 'same'}")

    if unexpected:
        print(f"FAIL gds layers: {', '.join(unexpected)} differ and are not expected to")
        return 1
    print(f"PASS gds layers: {len(keys)} layers compared, changed only where expected ({', '.join(changed) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
