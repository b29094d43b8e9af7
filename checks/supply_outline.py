#!/usr/bin/env python3
import argparse
import collections
import sys

import klayout.db as db

SHOWN = 5

# DEF orientation as a KLayout rotation and mirror at the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}
PIN_ATTRIBUTES = {"NET": 1, "SPECIAL": 0, "DIRECTION": 1, "USE": 1}
NET_ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "VOLTAGE": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
                  "FIXEDBUMP": 0, "PROPERTY": 2}


class Unparsed(Exception):
    pass


def read_lefs(paths, scale):
    """Via shapes by name, and each macro's size, origin and supply pin shapes, in DEF units."""
    vias = {}
    macros = {}
    for path in paths:
        block = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split("#")[0].replace(";", " ").split()
                if not words:
                    continue
                try:
                    if block is None and words[0] == "PROPERTYDEFINITIONS":
                        block = name = words[0]
                    elif block is None and words[0] in ("VIA", "MACRO"):
                        block, name = words[0], words[1]
                        shapes = []
                        pin_use = pin_shapes = layer = None
                        if block == "MACRO":
                            macros[name] = {"size": None, "origin": (0.0, 0.0), "shapes": shapes}
                    elif block and words == ["END", name]:
                        if block == "VIA":
                            vias[name] = shapes
                        block = None
                    elif block == "MACRO" and words[0] == "SIZE":
                        macros[name]["size"] = (float(words[1]) * scale, float(words[3]) * scale)
                    elif block == "MACRO" and words[0] == "ORIGIN":
                        macros[name]["origin"] = (float(words[1]) * scale, float(words[2]) * scale)
                    elif block == "MACRO" and words[0] == "PIN":
                        pin_use, pin_shapes = None, []
                    elif block == "MACRO" and words[0] == "USE" and pin_shapes is not None:
                        pin_use = words[1]
                    elif block == "MACRO" and words[0] == "END" and pin_shapes is not None and len(words) == 2:
                        if pin_use in ("POWER", "GROUND"):
                            shapes += pin_shapes
                        pin_shapes = None
                    elif block and words[0] == "LAYER":
                        layer = words[1]
                    elif block and words[0] in ("RECT", "POLYGON") and (block == "VIA" or pin_shapes is not None):
                        values = [float(value) * scale for value in words[1:] if value != "MASK"]
                        if words[1] == "MASK":
                            values = values[1:]
                        if len(values) % 2 or len(values) < 4 or words[0] == "RECT" and len(values) != 4:
                            raise ValueError(words)
                        box = db.DBox()
                        for x, y in zip(values[0::2], values[1::2]):
                            box += db.DPoint(x, y)
                        (shapes if block == "VIA" else pin_shapes).append((layer, box))
                except (IndexError, ValueError):
                    raise Unparsed(f"{path} line {number}: {line.strip()}")
        if block:
            raise Unparsed(f"{path}: end of file inside {block} {name}")
    return vias, macros


def def_statements(path):
    """Statements of the DEF sections that hold the outline, vias, components, pins and special nets."""
    section = None
    tokens = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("DIEAREA", "UNITS", "DESIGN"):
                    yield words[0], words
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                elif word.endswith(";"):
                    tokens.append(word[:-1])
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)


def read_point(tokens, index, last):
    """A point at tokens[index] == '(', with '*' for the last point's coordinate, and its extension."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unparsed(" ".join(tokens[index:end + 1]))
    x = last[0] if values[0] == "*" else float(values[0])
    y = last[1] if values[1] == "*" else float(values[1])
    extension = float(values[2]) if len(values) == 3 else 0.0
    return (x, y), extension, end + 1


def via_shapes(definition):
    """Via shapes from a DEF via definition, given as RECT and POLYGON or as a via rule's parameters."""
    groups = [group.split() for group in " ".join(definition).split(" + ")[1:]]
    shapes = []
    rule = {}
    for group in groups:
        if group[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for word in group[2:] if word not in ("(", ")")]
            box = db.DBox()
            for x, y in zip(numbers[0::2], numbers[1::2]):
                box += db.DPoint(x, y)
            shapes.append((group[1], box))
        else:
            rule[group[0]] = group[1:]
    if rule:
        cut_width, cut_height = map(float, rule["CUTSIZE"])
        bottom, cut, top = rule["LAYERS"]
        spacing_x, spacing_y = map(float, rule["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = map(float, rule["ENCLOSURE"])
        rows, columns = map(int, rule["ROWCOL"])
        origin = db.DVector(*map(float, rule.get("ORIGIN", (0, 0))))
        offsets = list(map(float, rule.get("OFFSET", (0, 0, 0, 0))))
        width = columns * cut_width + (columns - 1) * spacing_x
        height = rows * cut_height + (rows - 1) * spacing_y
        cuts = db.DBox(-width / 2, -height / 2, width / 2, height / 2)
        shapes.append((cut, cuts.moved(origin)))
        shapes.append((bottom, cuts.enlarged(bottom_x, bottom_y).moved(origin + db.DVector(*offsets[0:2]))))
        shapes.append((top, cuts.enlarged(top_x, top_y).moved(origin + db.DVector(*offsets[2:4]))))
    if not shapes:
        raise Unparsed(" ".join(definition))
    return shapes


def segment(start, start_extension, end, end_extension, width):
    """A wire between two points, widened to both sides and extended past each end."""
    if start > end:
        start, start_extension, end, end_extension = end, end_extension, start, start_extension
    if start[1] == end[1]:
        return db.DBox(start[0] - start_extension, start[1] - width / 2, end[0] + end_extension, end[1] + width / 2)
    if start[0] == end[0]:
        return db.DBox(start[0] - width / 2, start[1] - start_extension, end[0] + width / 2, end[1] + end_extension)
    raise Unparsed(f"diagonal wire from {start} to {end}")


def wire_shapes(tokens, index, vias, net, shapes):
    """One wire of a special net: layer, width, options, then points and vias; returns the index after it."""
    layer, width = tokens[index], float(tokens[index + 1])
    index += 2
    while tokens[index:index + 1] == ["+"] and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
        index += 3
    last = None
    last_extension = 0.0
    while index < len(tokens):
        word = tokens[index]
        if word == "(":
            point, extension, index = read_point(tokens, index, last)
            if last is not None:
                shapes.append((net, layer, segment(last, last_extension, point, extension, width)))
            last, last_extension = point, extension
        elif word == "MASK":
            index += 2
        elif word in vias:
            copies_x = copies_y = 1
            step_x = step_y = 0.0
            if tokens[index + 1:index + 2] == ["DO"]:
                copies_x, copies_y = int(tokens[index + 2]), int(tokens[index + 4])
                step_x, step_y = float(tokens[index + 6]), float(tokens[index + 7])
                index += 7
            for via_layer, box in vias[word]:
                span = db.DBox(box.left, box.bottom,
                               box.right + (copies_x - 1) * step_x, box.top + (copies_y - 1) * step_y)
                shapes.append((net, via_layer, span.moved(db.DVector(*last))))
            index += 1
        else:
            break
    return index


def special_net_shapes(tokens, vias, shapes):
    net = tokens[1]
    index = tokens.index("+") if "+" in tokens else len(tokens)
    use = None
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if word == "+" and following in ("ROUTED", "FIXED", "COVER"):
            index = wire_shapes(tokens, index + 2, vias, net, shapes)
        elif word == "+" and following == "SHIELD":
            index = wire_shapes(tokens, index + 3, vias, net, shapes)
        elif word == "NEW":
            index = wire_shapes(tokens, index + 1, vias, net, shapes)
        elif word == "+" and following in ("RECT", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            box = db.DBox()
            while tokens[index:index + 1] == ["("]:
                point, _, index = read_point(tokens, index, None)
                box += db.DPoint(*point)
            shapes.append((net, layer, box))
        elif word == "+" and following in NET_ATTRIBUTES:
            if following == "USE":
                use = tokens[index + 2]
            index += 2 + NET_ATTRIBUTES[following]
        else:
            raise Unparsed(f"special net {net}: {' '.join(tokens[index:index + 8])}")
    return use


def pin_shapes(tokens):
    """Net name and placed shapes of one DEF pin, port by port."""
    net = None
    placed = []
    port = []
    index = 2
    while index < len(tokens):
        word, following = tokens[index], tokens[index + 1] if index + 1 < len(tokens) else ""
        if word != "+":
            raise Unparsed(f"pin {tokens[1]}: {' '.join(tokens[index:index + 8])}")
        if following in PIN_ATTRIBUTES:
            if following == "NET":
                net = tokens[index + 2]
            index += 2 + PIN_ATTRIBUTES[following]
        elif following == "PORT":
            port = []
            index += 2
        elif following in ("LAYER", "POLYGON"):
            layer = tokens[index + 2]
            index += 3
            box = db.DBox()
            while tokens[index:index + 1] == ["("]:
                point, _, index = read_point(tokens, index, None)
                box += db.DPoint(*point)
            port.append((layer, box))
        elif following in ("PLACED", "FIXED", "COVER"):
            (x, y), _, index = read_point(tokens, index + 2, None)
            rotation, mirror = ORIENTATIONS[tokens[index]]
            transform = db.DCplxTrans(1, rotation * 90, mirror, x, y)
            placed += [(layer, transform * box) for layer, box in port]
            index += 1
        else:
            raise Unparsed(f"pin {tokens[1]}: {' '.join(tokens[index:index + 8])}")
    return net, placed


def check_def(path, lef_paths):
    """Supply shapes of the special nets, their pins and the components' supply pins, each against the die."""
    units = die = design = macros = None
    vias = {}
    supply_nets = {}
    shapes = []
    pins = []
    components = []
    for section, tokens in def_statements(path):
        if section == "UNITS":
            units = float(tokens[3])
            lef_vias, macros = read_lefs(lef_paths, units)
            vias.update(lef_vias)
        elif section == "DESIGN":
            design = tokens[1]
        elif section == "DIEAREA":
            numbers = [float(word) for word in tokens[1:] if word not in ("(", ")", ";")]
            if len(numbers) != 4:
                raise Unparsed(f"DIEAREA is not a rectangle: {' '.join(tokens)}")
            die = db.DBox(*numbers)
        elif section == "VIAS":
            vias[tokens[1]] = via_shapes(tokens)
        elif section == "SPECIALNETS":
            use = special_net_shapes(tokens, vias, shapes)
            if use in ("POWER", "GROUND"):
                supply_nets[tokens[1]] = use
        elif section == "PINS":
            pins.append(pin_shapes(tokens))
        elif section == "COMPONENTS":
            components.append(tokens)
    if macros is None or die is None:
        raise Unparsed(f"{path} has no UNITS or DIEAREA")
    if not supply_nets:
        raise Unparsed(f"{path} has no special net of USE POWER or GROUND")

    checked = [entry for entry in shapes if entry[0] in supply_nets]
    for net, placed in pins:
        if net in supply_nets:
            checked += [(f"{net} pin", layer, box) for layer, box in placed]

    # components' supply pins, placed at the lower left corner of their oriented outline
    cell_shapes = 0
    for tokens in components:
        name, master = tokens[1], tokens[2]
        if master not in macros or macros[master]["size"] is None:
            raise Unparsed(f"component {name}: no LEF macro {master} with a SIZE")
        status = [index for index, word in enumerate(tokens) if word in ("PLACED", "FIXED", "COVER")]
        if not status:
            raise Unparsed(f"component {name} is not placed")
        (x, y), _, index = read_point(tokens, status[0] + 1, None)
        rotation, mirror = ORIENTATIONS[tokens[index]]
        width, height = macros[master]["size"]
        turn = db.DCplxTrans(1, rotation * 90, mirror, 0, 0)
        corner = (turn * db.DBox(0, 0, width, height)).p1
        transform = db.DCplxTrans(db.DVector(x - corner.x, y - corner.y)) * turn \
            * db.DCplxTrans(db.DVector(*macros[master]["origin"]))
        for layer, box in macros[master]["shapes"]:
            checked.append((f"{name} ({master})", layer, transform * box))
            cell_shapes += 1

    outside = [entry for entry in checked if not entry[2].inside(die)]
    scale = 1.0 / units
    summary = f"{len(checked)} shapes of {', '.join(sorted(supply_nets))}, {cell_shapes} of them the supply pins " \
              f"of {len(components)} components,"
    return design, die * scale, summary, [(owner, layer, box * scale) for owner, layer, box in outside]


def check_gds(path, top_name, die):
    """Every shape of the top cell, flattened, against the die; only the frame around the die is searched."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Unparsed(f"{path} has no cell {top_name}")
    inside = die.to_itype(layout.dbu)
    outside = []
    layers = 0
    for layer in layout.layer_indexes():
        extent = top.bbox(layer)
        if extent.empty():
            continue
        layers += 1
        if extent.inside(inside):
            continue
        frame = db.Region(extent) - db.Region(inside)
        info = layout.get_info(layer)
        shapes = db.RecursiveShapeIterator(layout, top, layer, frame, True)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if not box.inside(inside):
                outside.append((layout.cell(shapes.cell_index()).name, f"{info.layer}/{info.datatype}",
                                box.to_dtype(layout.dbu)))
            shapes.next()
    if not layers:
        raise Unparsed(f"{path} has no shapes under {top_name}")
    return f"{layers} layers of {top_name}", outside


def report(kind, path, die, summary, outside):
    limits = f"({die.left:g}, {die.bottom:g}) to ({die.right:g}, {die.top:g})"
    if not outside:
        print(f"PASS supply outline: {kind} {path}: {summary} lie inside {limits}")
        return True
    by_layer = collections.Counter(layer for _, layer, _ in outside)
    first = "; ".join(f"{owner} {layer} ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})"
                      for owner, layer, box in outside[:SHOWN])
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items()))
    print(f"FAIL supply outline: {kind} {path}: {len(outside)} shapes end outside {limits} ({layers}), first {first}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    try:
        design, die, summary, outside = check_def(args.def_file, args.lef)
        passed = report("def", args.def_file, die, summary, outside)
        summary, outside = check_gds(args.gds, design, die)
        passed = report("gds", args.gds, die, f"all shapes on {summary}", outside) and passed
    except (Unparsed, OSError, RuntimeError, KeyError, IndexError, ValueError, TypeError) as error:
        print(f"FAIL supply outline: {type(error).__name__}: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
