import argparse
import re
import sys

parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist from scan_out back to scan_in")
parser.add_argument("netlist")
parser.add_argument("models", nargs="+", help="Verilog models of every cell and macro, for pin directions")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--plusargs", help="file for the simulation's chain lengths, inversions and clocks")
parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, which stay off the chains")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


sys.excepthook = lambda kind, error, trace: fail(f"cannot run: {kind.__name__}: {error}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def declared_names(text, direction):
    names = []
    pattern = rf"\b{direction}\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([\w\s,\\$\[\]]*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)"
    for match in re.finditer(pattern, text):
        for name in match.group(2).split(","):
            name = name.strip()
            if name:
                names.append((name, match.group(1)))
    return names


# pins of every cell: outputs drive nets
outputs = {}
inputs = {}
for path in arguments.models:
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.groups()
        outputs[name] = {pin for pin, _ in declared_names(body, "output")}
        inputs[name] = {pin for pin, _ in declared_names(body, "input")}

try:
    with open(arguments.netlist) as handle:
        netlist = strip_comments(handle.read())
except OSError as error:
    fail(f"cannot read {arguments.netlist}: {error.strerror}")
top = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", netlist, flags=re.S)
if top is None:
    fail(f"no module in {arguments.netlist}")
body = top.group(3)


def bits(name, width):
    if width is None:
        return [name]
    high, low = (int(value) for value in re.findall(r"-?\d+", width))
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


# drivers of nets: input ports, cell outputs, and assigns
driver = {}
for name, width in declared_names(body, "input"):
    for bit in bits(name, width):
        driver[bit] = ("port", bit, None)
ports_out = set()
for name, width in declared_names(body, "output"):
    ports_out.update(bits(name, width))

instances = {}
cell_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", flags=re.S | re.M)
keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}
for match in cell_pattern.finditer(body):
    cell, name, connections = match.groups()
    if cell in keywords:
        continue
    name = net_name(name)
    if cell not in outputs:
        fail(f"cell {cell} of {name} has no model")
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
        if net.strip().startswith("{"):
            continue
        pins[pin] = net_name(net) if net.strip() else None
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if net is not None and pin in outputs[cell]:
            driver[net] = ("cell", name, pin)
for left, right in re.findall(r"\bassign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.']+)\s*;", body):
    driver[net_name(left)] = ("assign", net_name(right), None)

if not instances:
    fail(f"no cell instances found in {arguments.netlist}")


def is_scan_flop(cell):
    return {"SI", "SE", "CLK"} <= inputs.get(cell, set()) and "QN" in outputs.get(cell, set())


def single_input(cell, pins):
    connected = [pin for pin in pins if pin in inputs.get(cell, set())]
    return connected[0] if len(connected) == 1 else None


# back through buffers and inverters; a clock also through clock gates
def trace_back(net, clock=False):
    inversions = 0
    for _ in range(256):
        if net not in driver:
            return ("open", net, inversions)
        kind, name, pin = driver[net]
        if kind == "port":
            return ("port", name, inversions)
        if kind == "assign":
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", name):
                return ("constant", name, inversions)
            net = name
            continue
        cell, pins = instances[name]
        if is_scan_flop(cell) and pin == "QN":
            return ("flop", name, inversions + 1)
        if clock and "GCLK" in outputs[cell]:
            net = pins.get("CLK")
            continue
        first = single_input(cell, pins)
        if first is None or not re.match(r"(BUF|HB|INV|CKINV)", cell):
            return ("logic", name, inversions)
        if re.match(r"(INV|CKINV)", cell):
            inversions += 1
        net = pins[first]
    return ("loop", net, inversions)


flops = {name for name, (cell, _) in instances.items() if is_scan_flop(cell)}
if not flops:
    fail("no scan flops in the netlist")

chains = []
on_chain = set()
for index in range(arguments.chains):
    out_port = f"scan_out[{index}]"
    if out_port not in ports_out:
        fail(f"no output port {out_port}")
    kind, name, inversions = trace_back(out_port)
    members = []
    clocks = set()
    while kind == "flop":
        if name in on_chain:
            fail(f"chain {index} meets {name} a second time")
        on_chain.add(name)
        members.append(name)
        cell, pins = instances[name]
        clock = trace_back(pins.get("CLK"), clock=True)
        clocks.add(clock[1] if clock[0] == "port" else f"{clock[0]} {clock[1]}")
        kind, name, more = trace_back(pins.get("SI"))
        inversions += more
    if kind != "port" or name != f"scan_in[{index}]":
        where = f"SI of {members[-1]}" if members else out_port
        fail(f"chain {index} is cut: {where} comes from {kind} {name}")
    if len(clocks) != 1 or not next(iter(clocks)) in ("clk_core", "clk_ring"):
        fail(f"chain {index} is clocked by {sorted(clocks)}")
    chains.append((index, clocks.pop(), len(members), inversions % 2))

for index, clock, length, parity in chains:
    print(f"chain {index:2d} on {clock}: {length} flops, {'inverting' if parity else 'non-inverting'}")

# spare flops stay off the chains, with their scan inputs tied
spares = {name for name in flops if name.startswith(arguments.spare_prefix)}
if spares & on_chain:
    fail(f"{len(spares & on_chain)} spare flops are on a chain, such as {sorted(spares & on_chain)[0]}")
print(f"{len(spares)} spare flops outside the chains")
outside = flops - spares - on_chain
if outside:
    fail(f"{len(outside)} of {len(flops) - len(spares)} scan flops are on no chain, such as {sorted(outside)[0]}")

if arguments.plusargs:
    with open(arguments.plusargs, "w") as handle:
        for index, clock, length, parity in chains:
            handle.write(f"+length_{index}={length} +invert_{index}={parity} +ring_{index}={int(clock == 'clk_ring')}\n")
print(f"traced {len(chains)} chains through {len(on_chain)} scan flops, every scan flop but the spares on a chain")
