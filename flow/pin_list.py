#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

# neighbour of each port group, first match wins
NEIGHBOURS = [
    ("lkp_", "lookup pipeline"),
    ("upd_", "table manager"),
    ("ring_in_", "upstream ring node"),
    ("ring_out_", "downstream ring node"),
    ("scan_", "scan"),
    ("clk_", "clock"),
    ("rst_", "reset"),
]

# orientation of a placed pin: (x, y) of the shape to (x, y) in the die
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "inout"}
EDGES = ("west", "north", "south", "east")


def read_pins(path):
    units = None
    die = None
    design = None
    statements = []
    with open(path) as file:
        inside = False
        text = []
        for line in file:
            if not inside:
                if design is None and line.startswith("DESIGN "):
                    design = line.split()[1]
                elif units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif die is None and line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                statements.append(" ".join(text))
                text = []
    if units is None or die is None or len(die) != 4 or not statements:
        sys.exit(f"{path}: no units, die area or pins")
    return design, units, die, statements


def parse_pin(statement):
    found = re.match(r"\s*-\s+(\S+)", statement)
    if not found:
        raise ValueError(f"not a pin: {statement.strip()}")
    name = found.group(1).replace("\\", "")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    placed = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
    shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if not direction or not placed or not shapes:
        raise ValueError(f"{name}: no direction, placement or shape")
    x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
    turn = ORIENTATIONS[orientation]
    layers = []
    xs = []
    ys = []
    for layer, x1, y1, x2, y2 in shapes:
        layers.append(layer)
        for corner in ((int(x1), int(y1)), (int(x2), int(y2))):
            dx, dy = turn(*corner)
            xs.append(x + dx)
            ys.append(y + dy)
    return {
        "name": name,
        "direction": DIRECTIONS.get(direction.group(1), direction.group(1).lower()),
        "use": use.group(1) if use else "SIGNAL",
        "special": "+ SPECIAL" in statement,
        "layer": "/".join(sorted(set(layers))),
        "box": (min(xs), min(ys), max(xs), max(ys)),
    }


def edge_of(box, die):
    x1, y1, x2, y2 = box
    touches = [edge for edge, flag in (("west", x1 <= die[0]), ("east", x2 >= die[2]),
                                       ("south", y1 <= die[1]), ("north", y2 >= die[3])) if flag]
    return touches[0] if len(touches) == 1 else None


def neighbour_of(name):
    for prefix, neighbour in NEIGHBOURS:
        if name.startswith(prefix):
            return neighbour
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="the final DEF", help="what the DEF is, for the first line")
    args = parser.parse_args()

    design, units, die, statements = read_pins(args.def_file)
    rows = []
    problems = []
    for statement in statements:
        pin = parse_pin(statement)
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin["box"], die)
        neighbour = neighbour_of(pin["name"])
        if edge is None:
            problems.append(f"{pin['name']} is not on exactly one edge")
        if neighbour is None:
            problems.append(f"{pin['name']} belongs to no known interface")
        x1, y1, x2, y2 = pin["box"]
        rows.append({**pin, "edge": edge, "neighbour": neighbour, "x": (x1 + x2) / 2, "y": (y1 + y2) / 2})
    if problems:
        sys.exit("; ".join(problems))

    # order along each edge as the specification reads it: from the north end on west and east, from the west end
    # on north and south
    for edge in EDGES:
        on_edge = [row for row in rows if row["edge"] == edge]
        if edge in ("west", "east"):
            on_edge.sort(key=lambda row: -row["y"])
        else:
            on_edge.sort(key=lambda row: row["x"])
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    with open(args.out, "w", newline="") as file:
        file.write(f"# generated by flow/pin_list.py from {args.source} ({os.path.basename(args.def_file)} of {design}, "
                   f"die {width:g} x {height:g} um); order runs from the north end on the west and east edges and "
                   f"from the west end on the north and south edges\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um", "neighbour"])
        for row in rows:
            writer.writerow([row["name"], row["direction"], row["edge"], row["order"], row["layer"],
                             f"{row['x'] / units:.3f}", f"{row['y'] / units:.3f}", row["neighbour"]])
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"pin list: {len(rows)} pins ({counts}) written to {args.out}")


if __name__ == "__main__":
    main()
