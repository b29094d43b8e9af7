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


def table_rows(spec_path):
    """Rows of the list-table under Floorplan, Pins."""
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
            elif underline[0] == "~" and section == "Floorplan" and title == "Pins":
                start = index + 2
                break
    if start is None:
        raise Unreadable(f"{spec_path} has no section Floorplan, Pins")

    rows = []
    for line in lines[start:]:
        if re.match(r"^\S", line) and rows:
            break
        if re.match(r"^\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"^\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.strip() and rows:
            if not re.match(r"^\s{5,}\S", line):
                raise Unreadable(f"pin table line not understood: {line.strip()}")
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2 or rows[0] != ["Edge", "Pins in order"]:
        raise Unreadable("the pin table's header is not Edge, Pins in order")
    return rows[1:]


ITEM = re.compile(r"``([A-Za-z_]\w*)(?:\[(\d+):(\d+)\])?``(?:\s*\(([^)]*)\))?")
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
        if left is None:
            if note:
                raise Unreadable(f"note ({note}) on the single pin {name}")
            pins.append(name)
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


def edge_order(edge, text):
    """Pins of one edge of the table, counted as a pin list counts them."""
    if re.fullmatch(r"None\.?", text.strip()):
        return []
    ahead, behind = ALONG[edge]
    sentences = [sentence.strip() for sentence in re.split(r"(?<=\.)\s+(?=[A-Z])", text.strip()) if sentence.strip()]
    sequence = []
    direction = None
    for sentence in sentences:
        found = re.fullmatch(r"(?P<where>[^:`]*?)(?:,?\s*from (?P<start>\w+) to (?P<end>\w+))?:\s*(?P<pins>.*?)\.?", sentence)
        if not found:
            raise Unreadable(f"{edge} edge: sentence not understood: {sentence}")
        if found.group("start"):
            direction = (found.group("start"), found.group("end"))
        if direction is None:
            raise Unreadable(f"{edge} edge: no direction for: {sentence}")
        if set(direction) != {ahead, behind}:
            raise Unreadable(f"{edge} edge: from {direction[0]} to {direction[1]} does not run along the edge")
        pins = expand(found.group("pins"))
        if direction[0] != ahead:
            pins.reverse()
        relative = re.fullmatch(r"(\w+) of them", found.group("where").strip())
        if relative:
            side = relative.group(1).lower()
            if not sequence or side not in (ahead, behind):
                raise Unreadable(f"{edge} edge: '{found.group('where')}' places nothing along the edge")
            sequence = sequence + pins if side == behind else pins + sequence
        elif sequence:
            raise Unreadable(f"{edge} edge: '{sentence}' does not say where it lies from the pins before it")
        else:
            sequence = pins
    return sequence


def read_specification(spec_path):
    edges = {}
    for row in table_rows(spec_path):
        if len(row) != 2 or row[0].lower() not in EDGES:
            raise Unreadable(f"pin table row not understood: {row}")
        edges[row[0].lower()] = edge_order(row[0].lower(), row[1])
    if set(edges) != set(EDGES):
        raise Unreadable(f"the pin table covers {', '.join(sorted(edges))}, not every edge")
    return edges


def read_list(path):
    with open(path) as file:
        lines = file.read().split("\n")
    if not lines[0].startswith("# generated by flow/pin_list.py"):
        raise Unreadable(f"{path} does not begin with the generator's line")
    rows = list(csv.DictReader(line for line in lines[1:] if line.strip()))
    edges = {edge: [] for edge in EDGES}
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
    for edge, pins in edges.items():
        if sorted(order for order, _, _ in pins) != list(range(1, len(pins) + 1)):
            raise Unreadable(f"the {edge} edge is not counted 1 to {len(pins)}")
        by_order = [pin for _, _, pin in sorted(pins)]
        by_place = [pin for _, _, pin in sorted(pins, key=lambda entry: entry[1])]
        if by_order != by_place:
            raise Unreadable(f"the {edge} edge's order does not follow its coordinates")
        edges[edge] = by_order
    return edges


def compare(specified, listed):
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
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spec")
    parser.add_argument("pin_lists", nargs="+")
    args = parser.parse_args()

    try:
        specified = read_specification(args.spec)
    except (OSError, Unreadable) as error:
        print(f"FAIL pin table: {error}")
        return 1
    total = sum(len(pins) for pins in specified.values())
    status = 0
    for path in args.pin_lists:
        try:
            problems = compare(specified, read_list(path))
        except (OSError, Unreadable) as error:
            problems = [str(error)]
        if problems:
            status = 1
            for problem in problems[:20]:
                print(f"  {path}: {problem}")
            print(f"FAIL pin table: {path} does not match the specification's pin table")
        else:
            print(f"PASS pin table: {path} has the table's {total} pins on their edges in its order")
    return status


if __name__ == "__main__":
    sys.exit(main())
