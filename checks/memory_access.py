#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MEMORIES = [f"g_bank[{bank}].u_sram.u_ram" for bank in range(16)] + [
    "u_allocator.u_free_list.u_ram",
    "u_allocator.u_owner_table.u_ram",
]
PHASES = ["reset_clear", "first_level", "stream", "background_end", "registers", "sweep", "final"]
STREAM_LENGTH = 17


class CheckError(Exception):
    pass


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                node["attributes"][name] = " ".join(value).strip('"')
                continue
            if tokens[position] != "(":
                raise CheckError(f"{path}: unexpected {tokens[position]!r} after {name}")
            position += 1
            arguments = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group()
                child["type"] = name
                child["arguments"] = arguments
                node["groups"].append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"].setdefault(name, arguments)
        return node

    library = group()
    if not library["groups"]:
        raise CheckError(f"{path}: no library group")
    return library["groups"][0]


def children(node, kind, argument=None):
    return [child for child in node["groups"]
            if child["type"] == kind and (argument is None or child["arguments"][:1] == [argument])]


def energy_unit_pj(library, path):
    load = library["attributes"].get("capacitive_load_unit")
    voltage = library["attributes"].get("voltage_unit", "")
    if not load or len(load) != 2 or voltage != "1V":
        raise CheckError(f"{path}: capacitive_load_unit {load} or voltage_unit {voltage!r} cannot be read")
    scale = {"pf": 1.0, "ff": 1e-3}.get(load[1].lower())
    if scale is None:
        raise CheckError(f"{path}: capacitive_load_unit {load} is neither pf nor ff")
    return float(load[0]) * scale


def table_values(table, path):
    values = table["attributes"].get("values")
    if values is None:
        raise CheckError(f"{path}: a power table has no values")
    if isinstance(values, list):
        values = " ".join(values)
    return [float(number) for number in re.findall(r"-?[0-9.]+(?:[eE]-?[0-9]+)?", values)]


def macro_clock_energy(path):
    library = read_liberty(path)
    unit = energy_unit_pj(library, path)
    cells = children(library, "cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    pins = children(cells[0], "pin", "clk")
    if len(pins) != 1:
        raise CheckError(f"{path}: no pin clk")
    powers = children(pins[0], "internal_power")
    if len(powers) != 1:
        raise CheckError(f"{path}: pin clk has {len(powers)} internal_power groups, one expected")
    edges = {}
    for edge in ("rise_power", "fall_power"):
        tables = children(powers[0], edge)
        if len(tables) != 1:
            raise CheckError(f"{path}: pin clk has no {edge}")
        values = table_values(tables[0], path)
        if max(values) - min(values) > 1e-9:
            raise CheckError(f"{path}: pin clk {edge} depends on the slew ({values}); one figure expected")
        edges[edge] = values[0] * unit
    return cells[0]["arguments"][0], edges


def gate_clock_energy(path, cell_name):
    library = read_liberty(path)
    unit = energy_unit_pj(library, path)
    cells = children(library, "cell", cell_name)
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {cell_name}")
    pins = children(cells[0], "pin", "CLK")
    if len(pins) != 1:
        raise CheckError(f"{path}: {cell_name} has no pin CLK")
    states = {}
    for power in children(pins[0], "internal_power"):
        state = power["attributes"].get("when", "always")
        supply = power["attributes"].get("related_pg_pin", "")
        rise = [0.0]
        fall = [0.0]
        if children(power, "rise_power"):
            rise = table_values(children(power, "rise_power")[0], path)
        if children(power, "fall_power"):
            fall = table_values(children(power, "fall_power")[0], path)
        if len(rise) == 1:
            rise = rise * len(fall)
        if len(fall) == 1:
            fall = fall * len(rise)
        if len(rise) != len(fall):
            raise CheckError(f"{path}: {cell_name} CLK {state} {supply}: rise and fall tables differ in size")
        states.setdefault(state, {})[supply] = [(r + f) * unit for r, f in zip(rise, fall)]
    if not states:
        raise CheckError(f"{path}: {cell_name} pin CLK has no internal_power")
    per_state = {}
    for state, supplies in states.items():
        sizes = {len(values) for values in supplies.values()}
        if len(sizes) != 1:
            raise CheckError(f"{path}: {cell_name} CLK {state}: supplies have tables of different sizes")
        per_slew = [sum(values[index] for values in supplies.values()) for index in range(sizes.pop())]
        per_state[state] = {"supplies": sorted(supplies), "lowest": min(per_slew), "highest": max(per_slew)}
    return per_state


def read_trace(path):
    names = {}
    edges = []
    clocks = {}
    end = None
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "memory" and len(fields) == 3:
                names[int(fields[1])] = fields[2]
            elif kind == "edge" and len(fields) == 11:
                edges.append({
                    "edge": int(fields[1]),
                    "reset_n": fields[2],
                    "ready": fields[3],
                    "transfer": fields[5],
                    "length": int(fields[6]) if fields[6].isdigit() else -1,
                    "completion": fields[7],
                    "lookup": fields[8],
                    "scan": fields[9],
                    "codes": fields[10],
                })
            elif kind == "clock" and len(fields) == 4:
                clocks[int(fields[1])] = (int(fields[2]), int(fields[3]))
            elif kind == "end" and len(fields) == 3:
                end = (int(fields[1]), float(fields[2]))
            else:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    if [names.get(index) for index in range(len(MEMORIES))] != MEMORIES or len(names) != len(MEMORIES):
        raise CheckError(f"{path}: the memories traced are {sorted(names.items())}, not the {len(MEMORIES)} expected")
    if end is None:
        raise CheckError(f"{path}: no end line, so the run did not finish")
    if end[0] != len(edges) or [item["edge"] for item in edges] != list(range(1, len(edges) + 1)):
        raise CheckError(f"{path}: {len(edges)} edge lines for {end[0]} edges")
    if sorted(clocks) != list(range(len(MEMORIES))):
        raise CheckError(f"{path}: clock edge counts for {len(clocks)} memories")
    for item in edges:
        if len(item["codes"]) != len(MEMORIES) or set(item["codes"]) - set("rw-x"):
            raise CheckError(f"{path}: edge {item['edge']} has access codes {item['codes']}")
        if item["reset_n"] != "0" and "x" in item["codes"]:
            unknown = [MEMORIES[memory] for memory, code in enumerate(item["codes"]) if code == "x"]
            raise CheckError(f"{path}: ce or we of {', '.join(unknown)} unknown at edge {item['edge']}, "
                             f"with rst_core_n {item['reset_n']}")
    return edges, clocks, end


def first_edge(edges, start, condition, what):
    for item in edges[start - 1:]:
        if condition(item):
            return item["edge"]
    raise CheckError(f"{what} not found from edge {start}")


# phases as the ports show them: ready after the reset, the first command of a second-level length, the last
# completion, the first edge without a lookup, then the sweep's back-to-back lookups
def find_phases(edges):
    ready = first_edge(edges, 1, lambda item: item["reset_n"] == "1" and item["ready"] == "1",
                       "upd_cmd_ready high after the core reset")
    stream = first_edge(edges, ready,
                        lambda item: item["transfer"] == "1" and item["length"] >= STREAM_LENGTH,
                        f"a transferred command of length {STREAM_LENGTH} or more")
    completions = [item["edge"] for item in edges if item["completion"] == "1"]
    if not completions or completions[-1] < stream:
        raise CheckError("no completion after the stream started")
    last_completion = completions[-1]
    lookups_stop = first_edge(edges, last_completion + 1, lambda item: item["lookup"] == "0",
                              "an edge without a lookup after the last completion")
    sweep = first_edge(edges, lookups_stop, lambda item: item["lookup"] == "1",
                       "the sweep's first lookup")
    sweep_end = first_edge(edges, sweep, lambda item: item["lookup"] == "0", "the end of the sweep")
    starts = [1, ready, stream, last_completion + 1, lookups_stop, sweep, sweep_end]
    ends = starts[1:] + [len(edges) + 1]
    return [(name, begin, finish - 1) for name, begin, finish in zip(PHASES, starts, ends)]


def count_accesses(edges, phases):
    counts = {}
    for name, begin, finish in phases:
        for memory in range(len(MEMORIES)):
            counts[(memory, name)] = {"r": 0, "w": 0, "x": 0, "scan": 0}
        for item in edges[begin - 1:finish]:
            for memory, code in enumerate(item["codes"]):
                if code in "rwx":
                    counts[(memory, name)][code] += 1
                elif item["scan"] != "0":
                    counts[(memory, name)]["scan"] += 1
    return counts


def check_run(log_path, period):
    lines = Path(log_path).read_text().splitlines() if Path(log_path).exists() else []
    if not lines:
        raise CheckError(f"{log_path} is missing or empty")
    if lines[-1].strip() != "BENCH PASS":
        raise CheckError(f"the last line of {log_path} is {lines[-1].strip()!r}, not BENCH PASS")
    header = [line for line in lines if line.startswith("run workload, clk_core period ")]
    if len(header) != 1:
        raise CheckError(f"{log_path} does not show exactly one workload run")
    seen = float(header[0].split()[4])
    if abs(seen - period) > 1e-4:
        raise CheckError(f"{log_path}: the run's period is {seen} ns, not {period} ns")
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)$", line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


def analyse_grade(grade, period, folder):
    figures = check_run(Path(folder) / "run.log", period)
    edges, clocks, end = read_trace(Path(folder) / "trace.txt")
    phases = find_phases(edges)
    counts = count_accesses(edges, phases)
    for memory, name in enumerate(MEMORIES):
        clocked = sum(counts[(memory, phase)][code] for phase in PHASES for code in ("r", "w", "x", "scan"))
        if clocks[memory][0] != clocked:
            raise CheckError(f"grade {grade}: {name} took {clocks[memory][0]} clock edges, but ce or scan_en was "
                             f"high or unknown at {clocked} core edges")
    return {"grade": grade, "period": period, "edges": end[0], "time_ns": end[1], "phases": phases,
            "counts": counts, "clocks": clocks, "figures": figures}


def read_signoff(folder):
    report_path = Path(folder) / "report.json"
    instances_path = Path(folder) / "power" / "instances.tsv"
    if not report_path.exists() or not instances_path.exists():
        raise CheckError(f"{report_path} or {instances_path} is missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    wanted = ["power_mw", "macro_power_mw", "internal_power_mw", "workload_ns"]
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise CheckError(f"{report_path} has no {', '.join(missing)}")
    internal = {}
    with open(instances_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "internal_w"]:
            raise CheckError(f"{instances_path}: header {header} not understood")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in MEMORIES:
                internal[fields[0]] = (fields[1], float(fields[2]))
    if sorted(internal) != sorted(MEMORIES):
        raise CheckError(f"{instances_path} holds {len(internal)} of the {len(MEMORIES)} memories")
    return {key: figures[key] for key in wanted}, internal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="GRADE:PERIOD_NS:FOLDER")
    parser.add_argument("--memory-lib", action="append", required=True)
    parser.add_argument("--gate-lib", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--signoff", metavar="GRADE:FOLDER", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # energy per clock edge of each memory, and per cycle of its clock gate
    edge_energy = {}
    for path in arguments.memory_lib:
        cell, edges = macro_clock_energy(path)
        edge_energy[cell] = edges
    energies = {value for edges in edge_energy.values() for value in edges.values()}
    if len(energies) != 1:
        raise CheckError(f"the memories' clock edges differ in energy: {edge_energy}")
    memory_edge_pj = energies.pop()
    gate_states = gate_clock_energy(arguments.gate_lib, arguments.gate_cell)
    gate_cycle_pj = max(state["highest"] for state in gate_states.values())

    runs = []
    for run in arguments.run:
        grade, period, folder = run.split(":", 2)
        runs.append(analyse_grade(grade, float(period), folder))

    # accesses by memory and phase
    with open(out / "accesses.tsv", "w") as table:
        table.write("grade\tmemory\tphase\tfirst_edge\tlast_edge\tcycles\treads\twrites\taccessed\tunknown\tscan\n")
        for run in runs:
            for memory, name in enumerate(MEMORIES):
                for phase, begin, finish in run["phases"]:
                    count = run["counts"][(memory, phase)]
                    table.write(f"{run['grade']}\t{name}\t{phase}\t{begin}\t{finish}\t{finish - begin + 1}\t"
                                f"{count['r']}\t{count['w']}\t{count['r'] + count['w']}\t{count['x']}\t"
                                f"{count['scan']}\n")
    with open(out / "phases.tsv", "w") as table:
        table.write("grade\tphase\tfirst_edge\tlast_edge\tcycles\n")
        for run in runs:
            for phase, begin, finish in run["phases"]:
                table.write(f"{run['grade']}\t{phase}\t{begin}\t{finish}\t{finish - begin + 1}\n")

    # clock pin power of each memory, gated against free-running, over the whole run
    signoff_figures = None
    signoff_internal = {}
    signoff_grade = ""
    signoff_name = ""
    if arguments.signoff:
        signoff_grade, signoff_folder = arguments.signoff.split(":", 1)
        signoff_name = Path(signoff_folder).name
        signoff_figures, signoff_internal = read_signoff(signoff_folder)
    rows = []
    totals = {}
    for run in runs:
        time_ns = run["time_ns"]
        cycles = run["edges"]
        free_mw = 2 * memory_edge_pj * cycles / time_ns
        total_gated = 0.0
        total_free = 0.0
        total_clocked = 0
        for memory, name in enumerate(MEMORIES):
            clocked = run["clocks"][memory][0]
            gated_mw = 2 * memory_edge_pj * clocked / time_ns
            measured = ""
            predicted_internal = ""
            if run["grade"] == signoff_grade:
                measured_w = signoff_internal[name][1]
                other_mw = measured_w * 1e3 - 2 * memory_edge_pj * cycles / time_ns
                measured = f"{measured_w * 1e3:.4f}"
                predicted_internal = f"{gated_mw + other_mw:.4f}"
            rows.append((run["grade"], name, cycles, clocked, f"{clocked / cycles:.4f}", f"{free_mw:.4f}",
                         f"{gated_mw:.4f}", measured, predicted_internal))
            total_gated += gated_mw
            total_free += free_mw
            total_clocked += clocked
        gate_mw = len(MEMORIES) * gate_cycle_pj * cycles / time_ns
        totals[run["grade"]] = {"free_mw": total_free, "gated_mw": total_gated, "gate_mw": gate_mw,
                                "clocked": total_clocked}
    with open(out / "power.tsv", "w") as table:
        table.write("grade\tmemory\tcycles\tclocked_cycles\tclocked_share\tclock_free_running_mw\tclock_gated_mw\t"
                    "signoff_internal_mw\tpredicted_internal_mw\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")

    # summary
    lines = []
    lines.append(f"memory clock pin energy: {memory_edge_pj:.3f} pJ at each rising and falling edge "
                 f"({', '.join(sorted(edge_energy))}, pin clk internal_power)")
    lines.append(f"{arguments.gate_cell} pin CLK energy per cycle, rise plus fall over "
                 f"{', '.join(gate_states[next(iter(gate_states))]['supplies'])}:")
    for state, figures in gate_states.items():
        lines.append(f"  when {state}: {figures['lowest'] * 1e3:.3f} to {figures['highest'] * 1e3:.3f} fJ "
                     f"over the slew index")
    lines.append(f"  used: the highest, {gate_cycle_pj * 1e3:.3f} fJ in every cycle")
    for run in runs:
        lines.append("")
        lines.append(f"grade {run['grade']} GHz, +period_ns={run['period']}: {run['edges']} core cycles, "
                     f"workload {run['time_ns']:.3f} ns ({run['time_ns'] / run['edges']:.4f} ns a cycle), update interval "
                     f"{run['figures'].get('update_interval_cycles', '?')} cycles, BENCH PASS")
        lines.append("  phase            first    last  cycles")
        for phase, begin, finish in run["phases"]:
            lines.append(f"  {phase:<15} {begin:>6} {finish:>7} {finish - begin + 1:>7}")
        header = f"  {'memory':<34}" + "".join(f"{phase:>16}" for phase in PHASES) + f"{'total':>16}"
        lines.append("  accessed cycles as reads/writes")
        lines.append(header)
        for memory, name in enumerate(MEMORIES):
            cells = []
            total_reads = 0
            total_writes = 0
            for phase in PHASES:
                count = run["counts"][(memory, phase)]
                cells.append(f"{count['r']}/{count['w']}")
                total_reads += count["r"]
                total_writes += count["w"]
            unknown = sum(run["counts"][(memory, phase)]["x"] for phase in PHASES)
            note = f" +{unknown} unknown" if unknown else ""
            lines.append(f"  {name:<34}" + "".join(f"{cell:>16}" for cell in cells) +
                         f"{total_reads}/{total_writes}".rjust(16) + note)
        lines.append("  clock pin power by memory, mW")
        lines.append(f"  {'memory':<34}{'clocked':>9}{'share':>8}{'free-running':>14}{'gated':>8}"
                     f"{'sign-off internal':>19}{'predicted internal':>20}")
        for row in rows:
            if row[0] == run["grade"]:
                lines.append(f"  {row[1]:<34}{row[3]:>9}{row[4]:>8}{row[5]:>14}{row[6]:>8}{row[7] or '-':>19}"
                             f"{row[8] or '-':>20}")
        total = totals[run["grade"]]
        lines.append(f"  clock pins of the 18 memories: {total['free_mw']:.2f} mW free-running, "
                     f"{total['gated_mw']:.2f} mW gated ({total['clocked']} clocked cycles of "
                     f"{len(MEMORIES) * run['edges']}), {total['gate_mw']:.3f} mW for the 18 clock gates, "
                     f"saving {total['free_mw'] - total['gated_mw'] - total['gate_mw']:.2f} mW")
    if len(runs) > 1:
        lines.append("")
        base = runs[0]
        for other in runs[1:]:
            same_cycles = base["edges"] == other["edges"]
            same_counts = sum(base["clocks"][memory][0] == other["clocks"][memory][0]
                              for memory in range(len(MEMORIES)))
            lines.append(f"grade {base['grade']} against {other['grade']}: core cycles {base['edges']} and "
                         f"{other['edges']} ({'equal' if same_cycles else 'different'}), clocked cycles "
                         f"equal for {same_counts} of {len(MEMORIES)} memories")
            for (phase, begin, finish), (_, other_begin, other_finish) in zip(base["phases"], other["phases"]):
                if finish - begin != other_finish - other_begin:
                    lines.append(f"  {phase}: {finish - begin + 1} and {other_finish - other_begin + 1} cycles")
    if signoff_figures:
        lines.append("")
        lines.append(f"sign-off {signoff_name} at {signoff_grade} GHz, memory clocks free-running: power {signoff_figures['power_mw']:.2f} mW, "
                     f"macros {signoff_figures['macro_power_mw']:.2f} mW, internal {signoff_figures['internal_power_mw']:.2f} mW, "
                     f"workload {signoff_figures['workload_ns']:.3f} ns")
        measured_total = sum(value[1] for value in signoff_internal.values()) * 1e3
        run = next((run for run in runs if run["grade"] == signoff_grade), None)
        if run:
            predicted_total = sum(float(row[8]) for row in rows if row[0] == signoff_grade)
            change = predicted_total - measured_total + totals[signoff_grade]["gate_mw"]
            lines.append(f"  memories' internal power: {measured_total:.2f} mW measured, {predicted_total:.2f} mW "
                         f"predicted with gated clocks; with the gates the block would be {change:+.2f} mW, "
                         f"about {signoff_figures['power_mw'] + change:.1f} mW")
    else:
        lines.append("")
        lines.append("no sign-off run was given, so the prediction is not compared with one")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"PASS memory access: {out / 'accesses.tsv'}, {out / 'power.tsv'}, {out / 'summary.txt'}")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL memory access: {error}", file=sys.stderr)
        sys.exit(1)
