#!/usr/bin/env python3
"""Add to a Liberty model the margins by which it was optimistic against the routed block."""
import argparse
import csv
import math
import re
import sys

CHECKS = {
    "setup": {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"},
    "hold": {"hold_rising", "hold_falling", "removal_rising", "removal_falling"},
}
DELAYS = {"rising_edge", "falling_edge"}


def slacks(path):
    rows = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != ["port", "direction", "setup", "hold"]:
            raise ValueError(f"{path}: columns {reader.fieldnames}")
        for row in reader:
            rows[row["port"]] = row
    if not rows:
        raise ValueError(f"{path} holds no ports")
    return rows


def number(text):
    return None if text == "untimed" else float(text)


def shift_values(lines, tables, amount):
    """Adds amount to every entry of the named tables in a timing group's lines."""
    shifted = []
    inside = False
    count = 0
    for line in lines:
        if re.match(r"\s*(%s)\s*\(" % "|".join(tables), line):
            inside = True
        if inside and "values" in line or inside and re.match(r'\s*"', line):
            def add(match):
                return f"{float(match.group(0)) + amount:.2f}".rstrip("0").rstrip(".")
            head, quote, rest = line.partition('"')
            line = head + quote + re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", add, rest)
            count += 1
        if inside and line.strip() == "}":
            inside = False
        shifted.append(line)
    return shifted, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty model as written")
    parser.add_argument("--block", required=True, help="port slacks of the routed block")
    parser.add_argument("--timed", required=True, help="port slacks of the model as written")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", required=True, help="constraints whose derate the chip applies to the delays")
    parser.add_argument("--log", required=True, help="margins added, one line a port and check")
    args = parser.parse_args()

    # the timer derates a model's clock-to-output delays again, so their margins are divided by the derate
    derates = {}
    for line in open(args.sdc):
        found = re.match(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s*$", line)
        if found:
            derates[found.group(1)] = float(found.group(2))
    if set(derates) != {"early", "late"}:
        print(f"FAIL model margin: {args.sdc} gives no plain early and late derate")
        return 1

    block = slacks(args.block)
    timed = slacks(args.timed)
    if set(block) != set(timed):
        print(f"FAIL model margin: ports differ, {sorted(set(block) ^ set(timed))[:4]}")
        return 1

    # margin in ps for each port and check where the model's slack is larger
    margins = {}
    for port, row in block.items():
        for check in ("setup", "hold"):
            at_block = number(row[check])
            at_model = number(timed[port][check])
            if at_block is not None and at_model is not None and at_model > at_block:
                margins[(port, check)] = math.ceil((at_model - at_block) * 100) / 100

    text = open(args.model).read().split("\n")
    out = []
    applied = {}
    pin = None
    index = 0
    while index < len(text):
        line = text[index]
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line) and pin is not None:
            depth = 0
            group = []
            while True:
                group.append(text[index])
                depth += text[index].count("{") - text[index].count("}")
                if depth == 0:
                    break
                index += 1
            kind = re.search(r"timing_type\s*:\s*(\w+)", "\n".join(group))
            kind = kind.group(1) if kind else "combinational"
            early = "sdf_cond" in "\n".join(group)
            direction = block.get(pin, {}).get("direction")
            for check in ("setup", "hold"):
                margin = margins.get((pin, check))
                if margin is None:
                    continue
                if direction == "input" and kind in CHECKS[check]:
                    group, count = shift_values(group, ["rise_constraint", "fall_constraint"], margin)
                elif direction == "output" and kind in DELAYS and early == (check == "hold"):
                    if check == "setup":
                        amount = math.ceil(margin / derates["late"] * 100) / 100
                    else:
                        amount = -math.ceil(margin / derates["early"] * 100) / 100
                    group, count = shift_values(group, ["cell_rise", "cell_fall"], amount)
                else:
                    continue
                if count == 0:
                    print(f"FAIL model margin: no table of {pin} {kind} took the margin")
                    return 1
                applied.setdefault((pin, check), 0)
                applied[(pin, check)] += 1
            out.extend(group)
            index += 1
            continue
        out.append(line)
        index += 1

    missing = sorted(set(margins) - set(applied))
    if missing:
        print(f"FAIL model margin: {len(missing)} margins found no arc, such as {missing[:3]}")
        return 1
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    with open(args.log, "w") as file:
        for (port, check), margin in sorted(margins.items()):
            file.write(f"{port} {check} {margin:.2f} ps in {applied[(port, check)]} groups\n")
    largest = max(margins.values(), default=0.0)
    print(f"model margin: {len(margins)} port checks took a margin, largest {largest:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
