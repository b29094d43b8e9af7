#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGES = ("west", "north", "south", "east")
# the direction in which a pin list counts along each edge
ALONG = {"west": ("north", "south"), "east": ("north", "south"), "north": ("west", "east"), "south": ("west", "east")}


class Unreadable(Exception):
    pass


def table_rows(spec_path, section_name="Floorplan", subsection_name="Pins"):
    """Rows of the first list-table under a section's subsection."""
    with open(spec_path) as file:
        lines = file.read().split("\n")
    section = None
    start = None
    for index in range(len(lines) - 1):
        underline = lines[index + 1]
        if lines[index].strip() and underline and set(underline) <= set("=-~^") and len(underline) >= len(lines[index].strip()):
            title = lines[index].strip()
            if underline[0] == "-":
                section = title
            elif underline[0] == "~" and section == section_name and title == subsection_name:
                start = index + 2
                break
    if start is None:
        raise Unreadable(f"{spec_path} has no section {section_name}, {subsection_name}")

    rows = []
    for line in lines[start:]:
        if re.match(r"^\S", line) and rows:
            break
        if re.match(r"^\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"^\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif re.match(r"^\s+-$", line) and rows:
            rows[-1].append("")
        elif line.strip() and rows:
            if not re.match(r"^\s{5,}\S", line):
                raise Unreadable(f"pin table line not understood: {line.strip()}")
            rows[-1][-1] += " " + line.strip()
    if not rows:
        raise Unreadable(f"no list-table under {section_name}, {subsection_name}")
    return rows


def mouths(spec_path, section_name):
    """West and east ends of each pair's channel and of the sensor gap, from the bank row's table, in um."""
    rows = table_rows(spec_path, section_name, "Bank row")
    try:
        west, width = rows[0].index("West bank from west (um)"), rows[0].index("Channel (um)")
        gap_row = next(index for index, row in enumerate(rows) if row[0] == "Sensor gap")
        gap = (float(rows[gap_row][west]), float(rows[gap_row][west]) + float(rows[gap_row][width]))
        # the gap's row gives the east end of the pair before it, and so the width of a bank
        before = rows[gap_row - 1]
        bank = (gap[0] - float(before[west]) - float(before[width])) / 2
        channels = [(float(row[west]) + bank, float(row[west]) + bank + float(row[width]))
                    for row in rows[1:] if row[0].isdigit()]
    except (ValueError, IndexError, StopIteration):
        raise Unreadable(f"the bank row's table under {section_name} gives no channels and sensor gap")
    if bank <= 0 or not channels:
        raise Unreadable(f"the bank row's table under {section_name} gives no channels and sensor gap")
    return {"channels": channels, "gap": gap}


ITEM = re.compile(r"``([A-Za-z_]\w*)(?:\[(\d+)(?::(\d+))?\])?``(?:\s*\(([^)]*)\))?")
MOUTH_PAIRS = re.compile(r"``([A-Za-z_]\w*)\[i\]``\s+and\s+``([A-Za-z_]\w*)\[i\]``\s+side by side, for i from (\d+) to (\d+) "
                         r"at the mouth of the channel or gap nearest the middle of the i-th (\w+) of the width"
                         r"(?:, two pairs to a channel where two strips share one)?\.?")
AT_GAP = re.compile(r"(?P<pins>.+?)\s+at the mouth of the sensor gap\.?")
SAME_HEIGHT = re.compile(r"(?P<pins>.+?),\s*each at the height of the ``([A-Za-z_]\w*)`` pin of the same bit")
PARTS = {"half": 2, "third": 3, "quarter": 4, "fourth": 4, "fifth": 5, "sixth": 6, "seventh": 7, "eighth": 8, "ninth": 9,
         "tenth": 10, "eleventh": 11, "twelfth": 12, "thirteenth": 13, "fourteenth": 14, "fifteenth": 15, "sixteenth": 16}
# two heights of the pin list within this many um are one height
SAME_UM = 0.001
PAIRS = re.compile(r"``([A-Za-z_]\w*)\[i\]``\s+and\s+``([A-Za-z_]\w*)\[i\]``\s+side by side for i from (\d+) to (\d+)")
SEPARATOR = re.compile(r"\s*(?:,|\bthen\b|\band\b|\s)\s*")


def expand(text):
    """Pins of one list, in the order written."""
    pins = []
    position = 0
    while position < len(text):
        separator = SEPARATOR.match(text, position)
        if separator and separator.end() > position:
            position = separator.end()
            continue
        pairs = PAIRS.match(text, position)
        if pairs:
            first, second, low, high = pairs.group(1), pairs.group(2), int(pairs.group(3)), int(pairs.group(4))
            step = 1 if high >= low else -1
            for bit in range(low, high + step, step):
                pins += [f"{first}[{bit}]", f"{second}[{bit}]"]
            position = pairs.end()
            continue
        item = ITEM.match(text, position)
        if not item:
            raise Unreadable(f"pin list not understood at: {text[position:]}")
        name, left, right, note = item.groups()
        if left is None or right is None:
            if note:
                raise Unreadable(f"note ({note}) on the single pin {name}")
            pins.append(name if left is None else f"{name}[{left}]")
        else:
            left, right = int(left), int(right)
            step = -1 if left > right else 1
            bits = list(range(left, right + step, step))
            if note is not None:
                stated = re.fullmatch(r"bit (\d+) first|(high|low) bits first", note)
                if not stated:
                    raise Unreadable(f"note ({note}) on {name} not understood")
                first = int(stated.group(1)) if stated.group(1) else (max(bits) if stated.group(2) == "high" else min(bits))
                if first == bits[-1]:
                    bits.reverse()
                elif first != bits[0]:
                    raise Unreadable(f"{name}[{left}:{right}] has no end at bit {first}, which its note puts first")
            pins += [f"{name}[{bit}]" for bit in bits]
        position = item.end()
    return pins


def edge_order(edge, text, places, partners, context):
    """Pins of one edge of the table, counted as a pin list counts them; places gets the stated span of each pin
    along the edge in um, and partners the pin at whose height each one stands."""
    if re.fullmatch(r"None\.?", text.strip()):
        return []
    ahead, behind = ALONG[edge]
    sentences = [sentence.strip() for sentence in re.split(r"(?<=\.)\s+(?=[A-Z`])", text.strip()) if sentence.strip()]
    sequence = []
    located = []
    direction = None
    # a list at a channel's mouth states no direction and runs from west to east
    mouth_direction = ("west", "east") if edge in ("north", "south") else None

    def along(pins, heading):
        if heading is None:
            raise Unreadable(f"{edge} edge: no direction for: {sentence}")
        if set(heading) != {ahead, behind}:
            raise Unreadable(f"{edge} edge: from {heading[0]} to {heading[1]} does not run along the edge")
        return pins if heading[0] == ahead else pins[::-1]

    for sentence in sentences:
        pairs = MOUTH_PAIRS.fullmatch(sentence)
        gap = AT_GAP.fullmatch(sentence)
        if pairs:
            first, second, low, high, part = pairs.groups()
            if part not in PARTS or "width" not in context:
                raise Unreadable(f"{edge} edge: the {part} of the width is not known")
            openings = context["mouths"]()
            openings = openings["channels"] + [openings["gap"]]
            step = context["width"] / PARTS[part]
            for i in range(int(low), int(high) + 1):
                middle = (i + 0.5) * step
                west, east = min(openings, key=lambda opening: abs((opening[0] + opening[1]) / 2 - middle))
                located.append(((west + east) / 2, along([f"{first}[{i}]", f"{second}[{i}]"], mouth_direction), (west, east)))
            continue
        if gap:
            west, east = context["mouths"]()["gap"]
            located.append(((west + east) / 2, along(expand(gap.group("pins")), mouth_direction), (west, east)))
            continue
        found = re.fullmatch(r"(?P<where>[^:`]*):\s*(?P<pins>.*?)\.?", sentence)
        if not found:
            raise Unreadable(f"{edge} edge: sentence not understood: {sentence}")
        where = found.group("where")
        heading = re.search(r"\bfrom (\w+) to (\w+)", where, re.IGNORECASE)
        if heading:
            direction = (heading.group(1).lower(), heading.group(2).lower())
        span = re.search(r"\bbetween ([\d.]+) and ([\d.]+) um\b", where, re.IGNORECASE)
        listed = found.group("pins")
        facing = SAME_HEIGHT.fullmatch(listed)
        if facing:
            listed, stem = facing.group("pins"), facing.group(2)
            words = stem.count("_") + 1
            for pin in expand(listed):
                own = "_".join(pin.split("_")[:words])
                partners[pin] = stem + pin[len(own):]
        pins = along(expand(listed), direction)
        if span:
            low, high = float(span.group(1)), float(span.group(2))
            located.append(((low + high) / 2, pins, (low, high)))
            continue
        relative = re.match(r"(\w+) of them\b", where.strip())
        if relative:
            side = relative.group(1).lower()
            if not sequence or side not in (ahead, behind):
                raise Unreadable(f"{edge} edge: '{where}' places nothing along the edge")
            sequence = sequence + pins if side == behind else pins + sequence
        elif sequence:
            raise Unreadable(f"{edge} edge: '{sentence}' does not say where it lies from the pins before it")
        else:
            sequence = pins

    if located and sequence:
        raise Unreadable(f"{edge} edge: some of its pins have a place along the edge and some have none")
    # the pins with a place follow one another in the order of their places, counted from the edge's first end,
    # and pins that share a place in the order written
    for _, pins, (low, high) in sorted(located, key=lambda entry: entry[0], reverse=ahead in ("north", "east")):
        sequence += pins
        for pin in pins:
            places[pin] = (low, high)
    return sequence


def read_specification(spec_path, section, width):
    rows = table_rows(spec_path, section)
    if len(rows) < 2 or rows[0] != ["Edge", "Pins in order"]:
        raise Unreadable("the pin table's header is not Edge, Pins in order")
    context = {"mouths": lambda: mouths(spec_path, section)}
    if width is not None:
        context["width"] = width
    edges = {}
    places = {}
    partners = {}
    for row in rows[1:]:
        if len(row) != 2 or row[0].lower() not in EDGES:
            raise Unreadable(f"pin table row not understood: {row}")
        edges[row[0].lower()] = edge_order(row[0].lower(), row[1], places, partners, context)
    if set(edges) != set(EDGES):
        raise Unreadable(f"the pin table covers {', '.join(sorted(edges))}, not every edge")
    named = {pin for pins in edges.values() for pin in pins}
    for pin, partner in partners.items():
        if partner not in named:
            raise Unreadable(f"{pin} is to stand at the height of {partner}, which the table does not list")
    return edges, places, partners


def die_width(path):
    """Die width that the pin list's first line gives, in um."""
    with open(path) as file:
        found = re.search(r"\bdie ([\d.]+) x ([\d.]+) um", file.readline())
    return float(found.group(1)) if found else None


def read_list(path):
    with open(path) as file:
        lines = file.read().split("\n")
    if not lines[0].startswith("# generated by flow/pin_list.py"):
        raise Unreadable(f"{path} does not begin with the generator's line")
    rows = list(csv.DictReader(line for line in lines[1:] if line.strip()))
    edges = {edge: [] for edge in EDGES}
    positions = {}
    for row in rows:
        try:
            edge = row["edge"]
            order = int(row["order"])
            x, y = float(row["x_um"]), float(row["y_um"])
        except (KeyError, TypeError, ValueError):
            raise Unreadable(f"row not understood: {row}")
        if edge not in edges:
            raise Unreadable(f"{row['pin']} on edge {edge}")
        edges[edge].append((order, -y if edge in ("west", "east") else x, row["pin"]))
        positions[row["pin"]] = y if edge in ("west", "east") else x
    for edge, pins in edges.items():
        if sorted(order for order, _, _ in pins) != list(range(1, len(pins) + 1)):
            raise Unreadable(f"the {edge} edge is not counted 1 to {len(pins)}")
        by_order = [pin for _, _, pin in sorted(pins)]
        by_place = [pin for _, _, pin in sorted(pins, key=lambda entry: entry[1])]
        if by_order != by_place:
            raise Unreadable(f"the {edge} edge's order does not follow its coordinates")
        edges[edge] = by_order
    return edges, positions


def compare(specified, listed, places=None, partners=None, positions=None):
    places, partners, positions = places or {}, partners or {}, positions or {}
    problems = []
    specified_edge = {pin: edge for edge, pins in specified.items() for pin in pins}
    listed_edge = {pin: edge for edge, pins in listed.items() for pin in pins}
    for pin in sorted(set(specified_edge) - set(listed_edge)):
        problems.append(f"{pin} is in the table but not in the list")
    for pin in sorted(set(listed_edge) - set(specified_edge)):
        problems.append(f"{pin} is in the list but not in the table")
    for pin in sorted(set(specified_edge) & set(listed_edge)):
        if specified_edge[pin] != listed_edge[pin]:
            problems.append(f"{pin} is on the {listed_edge[pin]} edge, the table puts it on the {specified_edge[pin]} edge")
    for edge in EDGES:
        ahead = ALONG[edge][0]
        common = set(specified[edge]) & set(listed[edge])
        wanted = [pin for pin in specified[edge] if pin in common]
        found = [pin for pin in listed[edge] if pin in common]
        misplaced = [(index, want, have) for index, (want, have) in enumerate(zip(wanted, found)) if want != have]
        if misplaced:
            shown = "; ".join(f"place {index + 1}: table {want}, list {have}" for index, want, have in misplaced[:3])
            problems.append(f"{edge} edge, counted from the {ahead}: {len(misplaced)} of {len(wanted)} places differ ({shown})")
    for pin, (low, high) in sorted(places.items()):
        if pin in positions and not low <= positions[pin] <= high:
            problems.append(f"{pin} at {positions[pin]:.3f} um along its edge, the table puts it between {low:.3f} and {high:.3f} um")
    for pin, partner in sorted(partners.items()):
        if pin in positions and partner in positions and abs(positions[pin] - positions[partner]) > SAME_UM:
            problems.append(f"{pin} at {positions[pin]:.3f} um, {partner} at {positions[partner]:.3f} um, the table puts them at one height")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spec")
    parser.add_argument("pin_lists", nargs="+")
    parser.add_argument("--section", default="Floorplan", help="the specification's section whose Pins table applies")
    args = parser.parse_args()

    try:
        specified, places, partners = read_specification(args.spec, args.section, die_width(args.pin_lists[0]))
    except (OSError, Unreadable) as error:
        print(f"FAIL pin table: {error}")
        return 1
    total = sum(len(pins) for pins in specified.values())
    status = 0
    for path in args.pin_lists:
        try:
            if places and die_width(path) != die_width(args.pin_lists[0]):
                raise Unreadable(f"the die width of {path} is not that of {args.pin_lists[0]}")
            listed, positions = read_list(path)
            problems = compare(specified, listed, places, partners, positions)
        except (OSError, Unreadable) as error:
            problems = [str(error)]
        if problems:
            status = 1
            for problem in problems[:20]:
                print(f"  {path}: {problem}")
            print(f"FAIL pin table: {path} does not match the specification's pin table")
        else:
            within = f", {len(places)} of them inside the spans that the table gives" if places else ""
            if partners:
                within += f", {len(partners)} at the height of the pin that the table pairs them with"
            print(f"PASS pin table: {path} has the table's {total} pins on their edges in its order{within}")
    return status


if __name__ == "__main__":
    sys.exit(main())
