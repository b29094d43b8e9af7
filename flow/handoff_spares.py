#!/usr/bin/env python3
import argparse
import csv
import re
import sys

COLUMNS = ["instance", "master", "threshold", "x", "y", "orientation", "cluster", "clock_net", "clock"]
# the flops' clocks by kind; the CLK net at the final layout is a leaf of that clock's tree
CLOCKS = {"flop": "clk_core", "ring_flop": "clk_ring"}


def fail(message):
    print(f"FAIL handoff spares: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, flags=re.S | re.M)
    if match is None:
        fail(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, prefix):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    if units is None:
        fail(f"{path}: no units")
    units = int(units.group(1))

    spares = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        statement = statement.strip()
        if not statement.startswith(f"- {prefix}"):
            continue
        found = re.match(r"-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         statement, flags=re.S)
        if found is None:
            fail(f"{path}: cannot read '{statement}'")
        name, master, x, y, orientation = found.groups()
        spares[name] = {"master": master, "x": int(x) / units, "y": int(y) / units, "orientation": orientation}

    # spare pins and the nets they are on; the connections come before the first option of a net
    pins = {}
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        if prefix not in statement:
            continue
        found = re.match(r"\s*-\s+(\S+)(.*?)(?:\s\+\s|$)", statement, flags=re.S)
        if found is None:
            fail(f"{path}: cannot read the net '{statement.strip()[:80]}'")
        net, body = found.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets[net] = connections
        for instance, pin in connections:
            if instance in spares:
                pins[(instance, pin)] = net
    return spares, pins, nets


def spare_rows(spares, pins, nets, prefix):
    name_pattern = re.compile(rf"{re.escape(prefix)}c(\d{{2,}})_([a-z0-9_]+\d)$")
    tie_net = re.compile(rf"{re.escape(prefix)}c\d{{2,}}_tie\d+$")
    tie_cell = re.compile(rf"{re.escape(prefix)}c\d{{2,}}_tie(lo|hi)\d+$")
    rows = []
    for name in sorted(spares):
        spare = spares[name]
        found = name_pattern.match(name)
        threshold = re.search(r"_ASAP7_75t_(R|L|SL)$", spare["master"])
        if found is None or threshold is None:
            fail(f"{name} ({spare['master']}) is not named by the plan or has no threshold suffix")
        cluster = int(found.group(1))
        flop = re.fullmatch(r"(ring_flop|flop)\d+", found.group(2))
        clock_net = ""
        clock = ""
        if flop:
            clock_net = pins.get((name, "CLK"), "")
            if not clock_net:
                fail(f"{name}/CLK is on no net")
            others = [connection for connection in nets[clock_net] if connection != (name, "CLK")]
            if tie_net.match(clock_net) or any(tie_cell.match(instance) for instance, _ in others) or not others:
                fail(f"{name}/CLK is on {clock_net}, which is a tie net or has no other pin")
            clock = CLOCKS[flop.group(1)]
        rows.append({
            "instance": name,
            "master": spare["master"],
            "threshold": threshold.group(1),
            "x": f"{spare['x']:.3f}",
            "y": f"{spare['y']:.3f}",
            "orientation": spare["orientation"],
            "cluster": cluster,
            "clock_net": clock_net,
            "clock": clock,
        })
    return sorted(rows, key=lambda row: (row["cluster"], row["instance"]))


def check(path, spares):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != COLUMNS:
                fail(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    listed = {row["instance"]: row for row in rows}
    if len(listed) != len(rows):
        fail(f"{path}: {len(rows) - len(listed)} instances listed twice")
    missing = sorted(set(spares) - set(listed))
    extra = sorted(set(listed) - set(spares))
    if missing or extra:
        fail(f"{len(missing)} spares of the DEF not listed, such as {missing[:1]}, and {len(extra)} listed ones not in "
             f"the DEF, such as {extra[:1]}")
    for name, spare in spares.items():
        row = listed[name]
        place = (row["master"], float(row["x"]), float(row["y"]), row["orientation"])
        if place != (spare["master"], round(spare["x"], 3), round(spare["y"], 3), spare["orientation"]):
            fail(f"{name} is listed as {place}, the DEF places {spare}")
    clocks = {}
    for row in rows:
        clocks[row["clock"]] = clocks.get(row["clock"], 0) + 1
    print(f"readback spares: {len(rows)} rows, {len(spares)} spares in the DEF, "
          f"{clocks.get('clk_core', 0)} flops on clk_core and {clocks.get('clk_ring', 0)} on clk_ring")
    print(f"PASS handoff spares: {path} lists every spare of the final layout at its place")


def main():
    parser = argparse.ArgumentParser(description="list of the spare cells of a layout, or its read-back")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--prefix", required=True, help="name prefix of every spare instance")
    parser.add_argument("--out", help="CSV to write")
    parser.add_argument("--check", help="CSV to read back against the DEF")
    arguments = parser.parse_args()
    if not arguments.prefix or bool(arguments.out) == bool(arguments.check):
        fail("give a prefix, and either --out or --check")

    spares, pins, nets = read_def(arguments.def_file, arguments.prefix)
    if not spares:
        fail(f"{arguments.def_file} has no instance named {arguments.prefix}*")
    if arguments.check:
        check(arguments.check, spares)
        return
    rows = spare_rows(spares, pins, nets, arguments.prefix)
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    flops = sum(1 for row in rows if row["clock"])
    print(f"{arguments.out}: {len(rows)} spares in {len({row['cluster'] for row in rows})} clusters, {flops} flops")


if __name__ == "__main__":
    main()
