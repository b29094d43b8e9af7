import argparse
import gzip
import random
import re
import sys

WORD = 1024
MASK = (1 << WORD) - 1
COMPILED = {}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def compiled(function):
    if function not in COMPILED:
        text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        if re.search(r"[^\w\s~&|^()]", text):
            raise SystemExit(f"function {function!r} is not understood")
        names = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", text)))
        COMPILED[function] = (names, compile(re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).strip(), function, "eval"))
    return COMPILED[function]


def read_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():]
            end = re.search(r"\n\s*cell\s*\(", body)
            body = body[:end.start()] if end else body
            cell = {"outputs": {}, "state": None, "gate": "clock_gating_integrated_cell" in body}
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(pins):
                span = body[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", span)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", span)
                if direction and direction.group(1) == "output" and function:
                    cell["outputs"][pin.group(1)] = function.group(1)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
            if flop:
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
                cell["state"] = (flop.group(1), flop.group(2), next_state)
            if name not in cells:
                cells[name] = cell
    return cells


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = read_text(path)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    inputs = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            if direction == "input":
                inputs.extend(bits)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                # a bus in a concatenation, most significant bit first
                parts = [net_name(part) for part in net.strip("{}").split(",")]
                for position, part in enumerate(parts):
                    connections[f"{pin}[{len(parts) - 1 - position}]"] = part
            else:
                connections[pin] = net_name(net)
        instances.append((master, net_name(name), connections))
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    return inputs, instances


class Design:
    def __init__(self, path, cells, held, values):
        self.inputs, self.instances = read_netlist(path)
        self.cells = cells
        self.held = held
        self.values = values
        self.drivers = {}
        self.points = {}
        opaque = []
        for master, name, connections in self.instances:
            cell = cells.get(master)
            if cell is None or not (cell["outputs"] or cell["state"] or cell["gate"]):
                opaque.append((name, connections))
                continue
            for pin, function in cell["outputs"].items():
                if pin in connections and connections[pin]:
                    if cell["state"] and re.fullmatch(r"\s*!?\s*(" + "|".join(cell["state"][:2]) + r")\s*", function):
                        self.drivers[connections[pin]] = ("state", name, function)
                    else:
                        self.drivers[connections[pin]] = ("logic", master, pin, connections)
            if cell["state"]:
                self.points[name] = ("state", master, connections)
            elif cell["gate"]:
                self.points[f"{name}/ENA"] = ("gate", master, connections)
        # macros: the nets on their pins that nothing else drives are their outputs, and free
        for name, connections in opaque:
            for pin, net in connections.items():
                self.drivers.setdefault(net, ("free", f"{name}/{pin}"))
        self.cache = {}

    def free(self, key):
        if key not in self.values:
            self.values[key] = random.getrandbits(WORD)
        return self.values[key]

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        if net in ("1'b0", "1'h0", ""):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = MASK
        elif net in self.held:
            value = MASK if self.held[net] else 0
        elif net in self.inputs:
            value = self.free(f"port {net}")
        elif net not in self.drivers:
            raise SystemExit(f"net {net} has no driver")
        else:
            driver = self.drivers[net]
            if driver[0] == "free":
                value = self.free(f"pin {driver[1]}")
            elif driver[0] == "state":
                _, name, function = driver
                state = self.free(f"register {name}")
                iq, iqn = self.cells[self.points[name][1]]["state"][:2]
                # registers are keyed by the value of their first state variable
                value = eval(compiled(function)[1], {}, {"v": {iq: state, iqn: ~state & MASK}}) & MASK
            else:
                _, master, pin, connections = driver
                value = self.evaluate(self.cells[master]["outputs"][pin], connections)
        self.cache[net] = value
        return value

    def evaluate(self, function, connections):
        names, code = compiled(function)
        values = {name: self.net(connections.get(name, "")) for name in names}
        return eval(code, {}, {"v": values}) & MASK

    def point(self, key):
        kind, master, connections = self.points[key]
        if kind == "state":
            return self.evaluate(self.cells[master]["state"][2], connections)
        return self.evaluate("ENA + SE", connections)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a value")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    random.seed(1)
    cells = read_cells(args.liberty)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    released = Design(args.released, cells, held, {})
    patched = Design(args.patched, cells, held, {})
    common = sorted(set(released.points) & set(patched.points))
    differing = set()
    for _ in range(args.rounds):
        values = {}
        released.values = patched.values = values
        released.cache = {}
        patched.cache = {}
        for key in common:
            if released.point(key) != patched.point(key):
                differing.add(key)
    only_released = sorted(set(released.points) - set(patched.points))
    only_patched = sorted(set(patched.points) - set(released.points))
    with open(args.out, "w") as file:
        for key in sorted(differing):
            file.write(f"differs {key}\n")
        for key in only_released:
            file.write(f"released only {key}\n")
        for key in only_patched:
            file.write(f"patched only {key}\n")
    print(f"{len(common)} registers and clock gate enables in both netlists, compared on {args.rounds * WORD} random "
          f"vectors with {', '.join(args.hold)}: {len(differing)} differ, {len(only_released)} only in the released "
          f"netlist, {len(only_patched)} only in the patched one")
    for key in sorted(differing):
        print(f"differs {key}")


if __name__ == "__main__":
    main()
