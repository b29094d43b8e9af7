#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import math
import pathlib
import re
import sys

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}

INTERFACES = [
    ("lookup in", "input", re.compile(r"lkp_req_")),
    ("lookup out", "output", re.compile(r"lkp_rsp_")),
    ("update in", "input", re.compile(r"upd_cmd_(valid|data)")),
    ("update out", "output", re.compile(r"upd_(cmd_ready|cpl_)")),
    ("ring in", "input", re.compile(r"ring_in_")),
    ("ring out", "output", re.compile(r"ring_out_")),
    ("scan in", "input", re.compile(r"scan_(en|in)")),
    ("scan out", "output", re.compile(r"scan_out")),
    ("resets", "input", re.compile(r"rst_(core|ring)_n")),
]


class InputError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()[:16]


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in need(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise InputError("no MACRO with a SIZE in the LEF views")
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, macro_sizes):
    layout = {
        "units": None, "die": None, "macros": [], "pins": {}, "blockages": [],
        "special": collections.defaultdict(lambda: collections.Counter()),
        "special_m9": collections.defaultdict(list),
        "signal_wires": collections.Counter(), "signal_vias": collections.Counter(),
        "sections": set(), "closed": set(),
    }
    section = None
    pin = None
    special_net = None
    layer = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
                continue
            if words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
                continue
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and words[-1] == ";":
                section = words[0]
                layout["sections"].add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                layout["closed"].add(section)
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-" and words[2] in macro_sizes:
                status = line.split("+")[1].split()
                x, y = int(status[2]), int(status[3])
                layout["macros"].append((unescape(words[1]), words[2], x, y, status[5]))

            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": unescape(words[1]), "layers": [], "use": None, "location": None, "direction": None}
                    layout["pins"][pin["name"]] = pin
                    for key in ("DIRECTION", "USE"):
                        if key in words:
                            pin[key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line.split("LAYER")[1])]
                    pin["layers"].append((words[words.index("LAYER") + 1], numbers[-4:]))
                for key in ("FIXED", "PLACED"):
                    if key in words:
                        numbers = re.findall(r"-?\d+", line.split(key)[1])
                        pin["location"] = (int(numbers[0]), int(numbers[1]))

            elif section == "BLOCKAGES" and words[0] == "-":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                kind = words[2] if words[1] == "LAYER" else words[1]
                layout["blockages"].append((kind, numbers[-4:]))

            elif section == "SPECIALNETS":
                if words[0] == "-":
                    special_net = words[1]
                if words[0] in ("+", "NEW") and ("ROUTED" in words or words[0] == "NEW"):
                    at = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                    layer = words[at]
                    points = point.findall(line)
                    if len(points) >= 2:
                        layout["special"][special_net][layer] += 1
                        if layer == "M9" and points[1][0] in ("*", points[0][0]):
                            layout["special_m9"][special_net].append(int(points[0][0]))
                    elif len(points) == 1:
                        layout["special"][special_net]["via"] += 1

            elif section == "NETS" and words[0] in ("+", "NEW") and ("ROUTED" in words or words[0] == "NEW"):
                at = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                layer = words[at]
                points = point.findall(line)
                if len(points) >= 2:
                    layout["signal_wires"][layer] += 1
                elif len(points) == 1:
                    layout["signal_vias"][layer] += 1

    missing = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"} - layout["closed"]
    if missing:
        raise InputError(f"{path} has no complete {', '.join(sorted(missing))} section")
    if layout["units"] is None or layout["die"] is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    if not layout["macros"] or not layout["pins"]:
        raise InputError(f"{path} has no macros or no pins")
    return layout


def edge_of(location, die):
    x, y = location
    if x <= die[0] + 100:
        return "west"
    if x >= die[2] - 100:
        return "east"
    if y <= die[1] + 100:
        return "south"
    if y >= die[3] - 100:
        return "north"
    return "inside"


def report_layout(layout, macro_sizes):
    um = float(layout["units"])
    die = layout["die"]
    width, height = (die[2] - die[0]) / um, (die[3] - die[1]) / um
    print(f"die ({die[0] / um:g}, {die[1] / um:g}) to ({die[2] / um:g}, {die[3] / um:g}) um, "
          f"{width:g} x {height:g} um, {width * height:.1f} um2, height over width {height / width:.3f}")

    print("\nmacros")
    for name, master, x, y, orient in sorted(layout["macros"], key=lambda item: (item[1], -item[3], item[2])):
        size_x, size_y = macro_sizes[master]
        print(f"  {name:40s} {master:18s} {DEF_ORIENT.get(orient, orient):5s} "
              f"x {x / um:8.3f} to {x / um + size_x:8.3f}  y {y / um:8.3f} to {y / um + size_y:8.3f}")

    print("\nblockages")
    for kind, box in layout["blockages"]:
        print(f"  {kind:10s} x {box[0] / um:g} to {box[2] / um:g}  y {box[1] / um:g} to {box[3] / um:g}")

    print("\nsignal pins by edge, in order from south to north or west to east")
    by_edge = collections.defaultdict(list)
    for pin in layout["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None or not pin["layers"]:
            raise InputError(f"pin {pin['name']} has no placement or no shape")
        edge = edge_of(pin["location"], die)
        along = pin["location"][1] if edge in ("west", "east") else pin["location"][0]
        by_edge[edge].append((along, pin["name"], pin["layers"][0][0], pin["direction"]))
    for edge in ("west", "north", "south", "east", "inside"):
        pins = sorted(by_edge.get(edge, []))
        if not pins:
            print(f"  {edge:6s} none")
            continue
        layers = sorted({item[2] for item in pins})
        steps = [b[0] - a[0] for a, b in zip(pins, pins[1:])]
        step = f", pitch {min(steps) / um:g} to {max(steps) / um:g} um" if steps else ""
        directions = collections.Counter(item[3] for item in pins)
        print(f"  {edge:6s} {len(pins):3d} pins on {','.join(layers)}, {pins[0][0] / um:.3f} to {pins[-1][0] / um:.3f} um"
              f"{step}; {dict(directions)}")
        print(f"         first {pins[0][1]}, last {pins[-1][1]}")
        runs = []
        for along, name, _, _ in pins:
            base = re.sub(r"\[\d+\]$", "", name)
            if runs and runs[-1][0] == base:
                runs[-1][2:] = [name, runs[-1][3] + 1, runs[-1][4], along]
            else:
                runs.append([base, name, name, 1, along, along])
        for _, first, last, count, start, end in runs:
            group = f"{first} to {last}" if count > 1 else first
            print(f"         {group:44s} {count:3d} at {start / um:8.3f} to {end / um:8.3f} um")
        shapes = {tuple(pin["layers"][0][1]) for pin in layout["pins"].values()
                  if pin["use"] not in ("POWER", "GROUND") and edge_of(pin["location"], die) == edge}
        print("         shapes " + ", ".join(f"{(box[2] - box[0]) / um:g} x {(box[3] - box[1]) / um:g} um"
                                           for box in sorted(shapes)))

    print("\nsupply pins")
    for pin in layout["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = collections.Counter(layer for layer, _ in pin["layers"])
        x, y = pin["location"]
        extra = ""
        if len(pin["layers"]) == 1:
            box = pin["layers"][0][1]
            extra = (f", shape x {(x + box[0]) / um:g} to {(x + box[2]) / um:g}, "
                     f"y {(y + box[1]) / um:g} to {(y + box[3]) / um:g} um")
        print(f"  {pin['name']:8s} {pin['use']:6s} shapes {dict(layers)}{extra}")

    print("\nsupply wiring, wire segments by layer")
    for net, layers in layout["special"].items():
        print(f"  {net:8s} " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        columns = sorted(set(layout["special_m9"].get(net, [])))
        if columns:
            steps = sorted({b - a for a, b in zip(columns, columns[1:])})
            print(f"           M9 straps at x {columns[0] / um:g} to {columns[-1] / um:g} um, {len(columns)} columns, "
                  f"spacing {', '.join(f'{step / um:g}' for step in steps[:4])} um")

    print("\nsignal routing, wire segments and vias by layer")
    layers = sorted(set(layout["signal_wires"]) | set(layout["signal_vias"]), key=lambda name: (len(name), name))
    for layer in layers:
        print(f"  {layer:4s} wires {layout['signal_wires'][layer]:8d}  vias from it {layout['signal_vias'][layer]:8d}")


def read_ir_log(path):
    fields = {}
    for line in need(path).read_text().splitlines():
        if ":" in line and not line.startswith("["):
            key, _, value = line.partition(":")
            fields[key.strip()] = value.strip()
    for key in ("Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        if key not in fields:
            raise InputError(f"{path} has no '{key}'")
    return fields


def print_check(name, check, every_item):
    print(f"  {check['status']:7s} {name}")
    for item in check.get("items", []):
        if every_item or item.get("status") != "pass":
            print(f"          {item.get('status', '?'):5s} {item['name']}: {item.get('text', '')}")
    for key, figure in sorted((check.get("figures") or {}).items()):
        value = figure.get("value") if isinstance(figure, dict) else figure
        print(f"          figure {key} {value}")
    for note in check.get("notes") or []:
        print(f"          note: {note}")


def report_verdict(run):
    report_path = need(run / "report.json")
    report = json.loads(report_path.read_text())
    if "verdict" not in report or "checks" not in report:
        raise InputError(f"{report_path} has no verdict or no checks")
    print(f"\nsign-off verdict {report['verdict']}, release {report.get('release')}, "
          f"not run: {', '.join(report.get('not_run') or []) or 'none'}")
    by_status = collections.defaultdict(list)
    for name, check in report["checks"].items():
        by_status[check["status"]].append(name)
    for status, names in sorted(by_status.items()):
        print(f"  {status:7s} {len(names):2d}: {', '.join(names)}")

    print("\nchecks that did not pass")
    for name, check in report["checks"].items():
        if check["status"] != "pass":
            print_check(name, check, every_item=False)

    print("\ndesign rule check")
    if "drc" not in report["checks"]:
        raise InputError(f"{report_path} has no drc check")
    print_check("drc", report["checks"]["drc"], every_item=True)
    figures = report["figures"]

    print("\nclock arrival at the registers (mean), from the sign-off run")
    for key in sorted(figures):
        if key.startswith("clock_arrival_") and "_func_" in key:
            print(f"  {key:40s} {1000 * figures[key]:7.1f} ps")
    skews = [item for item in report["checks"]["clocks"]["items"]
             if item["name"].startswith(("port_skew/", "slew/"))]
    if not any(item["name"].startswith("port_skew/") for item in skews):
        raise InputError(f"{report_path} has no port skew item in the clocks check")
    for item in skews:
        print(f"  {item['status']:5s} {item['name']:30s} {item['text']}")

    print("\nsign-off drop items")
    for item in report["checks"]["ir"]["items"]:
        print(f"  {item['status']:5s} {item['name']}: {item['text']}")
    for note in report["checks"]["ir"].get("notes", []) or []:
        print(f"  note: {note}")

    print("\nfigures")
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw", "setup_slack_ns", "hold_slack_ns",
                "die_width_um", "die_height_um", "utilisation_pct", "cell_area_um2", "placed_cells", "registers",
                "wire_length_um", "router_violations", "drc_violations", "port_skew_ns", "clock_skew_ns"):
        if key not in figures:
            raise InputError(f"{report_path} has no figure {key}")
        print(f"  {key:24s} {figures[key]}")
    for key in sorted(figures):
        if key.startswith("wire_length_M") or key.startswith("setup_slack_") or key.startswith("hold_slack_"):
            print(f"  {key:24s} {figures[key]}")


def report_ports(run):
    print("\nports: worst routed slack by interface, setup/hold in ps, over endpoints whose worst path starts or ends "
          "at the port")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            table = need(run / "timing" / mode / corner / "sta.tsv")
            worst = {}
            references = []
            for line in table.read_text().splitlines():
                cells = line.split("\t")
                if cells[0] == "reference":
                    references.append(f"{cells[1]} {1000 * float(cells[3]):.1f} ps at {cells[2]}")
                if cells[0] != "slack":
                    continue
                if len(cells) != 7:
                    raise InputError(f"{table}: unparsed slack line: {line}")
                _, side, kind, _, value, endpoint, startpoint = cells
                check = "setup" if side == "max" else "hold"
                port = endpoint if kind.startswith("output") else startpoint
                if "/" in port:
                    continue
                for label, direction, pattern in INTERFACES:
                    if pattern.match(port) and (direction == "output") == kind.startswith("output"):
                        key = (label, check)
                        if 1000 * float(value) < worst.get(key, (math.inf, ""))[0]:
                            worst[key] = (1000 * float(value), port)
            if not worst:
                raise InputError(f"{table} has no slack at a port")
            if len(references) != 2:
                raise InputError(f"{table} has no reference register for each clock")
            print(f"  {mode} {corner}, budgets from the mean arrival: {'; '.join(references)}")
            for label, _, _ in INTERFACES:
                cells = []
                for check in ("setup", "hold"):
                    if (label, check) in worst:
                        value, port = worst[(label, check)]
                        cells.append(f"{check} {value:8.1f} ({port})")
                    else:
                        cells.append(f"{check} none")
                print(f"    {label:11s} " + "  ".join(cells))


def worst_node(path, ground):
    worst = None
    with open(need(path)) as stream:
        header = stream.readline().strip().split(",")
        if header[-1] != "Voltage":
            raise InputError(f"{path}: unexpected header {header}")
        for line in stream:
            cells = line.strip().split(",")
            voltage = float(cells[-1])
            if worst is None or (voltage > worst[3] if ground else voltage < worst[3]):
                worst = (cells[0], cells[3], cells[4], voltage)
    if worst is None:
        raise InputError(f"{path} has no node")
    return worst


def instance_power(path):
    for line in need(path).read_text().splitlines():
        if line.startswith("set ::so::watts"):
            items = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
            return {unescape(name): float(value) for name, value in zip(items[0::2], items[1::2])}
    raise InputError(f"{path} sets no instance power")


def applied_load(path):
    return sum(instance_power(path).values())


def report_ir(run, macros):
    print("\nstatic drop and current by rail, from the sign-off run")
    nominal = float(read_ir_log(run / "ir" / "VDD.log")["Supply voltage"].split()[0])
    missing = []
    for net in ("VDD", "VSS", "VDD_SNS"):
        try:
            fields = read_ir_log(run / "ir" / f"{net}.log")
            load = applied_load(run / "ir" / f"{net}.tcl")
            worst = worst_node(run / "ir" / f"{net}.voltage.csv", ground=net == "VSS")
        except InputError as error:
            print(f"  {net:8s} not available: {error}")
            missing.append(net)
            continue
        drop = float(fields["Worstcase IR drop"].split()[0])
        print(f"  {net:8s} load {1000 * load:8.3f} mW, current {1000 * load / nominal:8.3f} mA at {nominal:g} V, "
              f"worst drop {1000 * drop:6.2f} mV ({fields['Percentage drop']}) at {worst[0]} ({worst[1]}, {worst[2]}) um")
    if missing:
        raise InputError(f"no drop figure for {', '.join(missing)}")

    print("\nload of the macros in the analysis, by cell")
    for net in ("VDD", "VDD_SNS"):
        powers = instance_power(run / "ir" / f"{net}.tcl")
        by_master = collections.defaultdict(list)
        for name, master, *_ in macros:
            if name in powers:
                by_master[master].append(powers[name])
        if not by_master:
            raise InputError(f"{run / 'ir' / (net + '.tcl')} loads no macro of the DEF")
        total = sum(powers.values())
        for master, values in sorted(by_master.items()):
            print(f"  {net:8s} {master:18s} {len(values):2d} instances, {1000 * sum(values):8.3f} mW "
                  f"({1000 * min(values):.3f} to {1000 * max(values):.3f} mW each) of {1000 * total:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="figures of the integration notes from a routed DEF and a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the macros")
    parser.add_argument("--signoff", help="folder of a sign-off run, with report.json, timing/ and ir/")
    parser.add_argument("--parts", default="layout,ports,ir,verdict",
                        help="comma-separated: layout, and with --signoff ports, ir and verdict")
    arguments = parser.parse_args()
    parts = set(arguments.parts.split(","))
    unknown = parts - {"layout", "ports", "ir", "verdict"}
    if unknown:
        parser.error(f"unknown parts {', '.join(sorted(unknown))}")
    if parts - {"layout"} and not arguments.signoff:
        parser.error("ports, ir and verdict need --signoff")

    try:
        inputs = [need(arguments.def_file)] + [need(path) for path in arguments.lef]
        run = pathlib.Path(arguments.signoff) if arguments.signoff else None
        if "verdict" in parts:
            inputs.append(need(run / "report.json"))
        if "ir" in parts:
            inputs += [need(run / "ir" / f"{net}.{kind}") for net in ("VDD", "VSS", "VDD_SNS") for kind in ("log", "tcl")]
        if "ports" in parts:
            inputs += [need(run / "timing" / mode / corner / "sta.tsv")
                       for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
        for path in inputs:
            print(f"input {path} sha256 {digest(path)}")
        macro_sizes = read_lef_sizes(arguments.lef)
        layout = read_def(arguments.def_file, macro_sizes) if parts & {"layout", "ir"} else None
        if "layout" in parts:
            report_layout(layout, macro_sizes)
        if "ports" in parts:
            report_ports(run)
        if "ir" in parts:
            report_ir(run, layout["macros"])
        if "verdict" in parts:
            report_verdict(run)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
