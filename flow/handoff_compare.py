#!/usr/bin/env python3
"""Compare port slacks of the Liberty model with those of the routed block, by interface, grade, mode and corner."""
import argparse
import csv
import re
import sys

INTERFACES = [
    ("lookup in", r"lkp_req_"),
    ("lookup out", r"lkp_rsp_"),
    ("update in", r"upd_cmd_(valid|data)"),
    ("update out", r"upd_(cmd_ready|cpl_)"),
    ("ring in", r"ring_in_"),
    ("ring out", r"ring_out_"),
    ("scan in", r"scan_(in|en)"),
    ("scan out", r"scan_out"),
    ("resets", r"rst_"),
]


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    raise ValueError(f"port {port} belongs to no interface")


def read(path):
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


def value(text, path):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{path}: slack '{text}' is no number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the port slack tables")
    parser.add_argument("--views", nargs="+", required=True, help="grade_mode_corner names, such as 1p4_func_ss")
    parser.add_argument("--out", required=True)
    parser.add_argument("--model", default="model", help="name of the model's port slack tables")
    parser.add_argument("--report-only", action="store_true", help="write the table, fail only on unreadable input")
    parser.add_argument("--optimistic", type=float, default=1.0, help="ps the model may be optimistic by")
    parser.add_argument("--explain", type=float, default=2.0, help="ps beyond which a difference needs its cause")
    args = parser.parse_args()

    failures = []
    lines = []
    worst_by_view = {}
    grades = {}
    for view in args.views:
        grade, mode, corner = view.split("_")
        grades.setdefault(grade, []).append(view)
        block_path = f"{args.work}/port_slack_{view}_block.csv"
        model_path = f"{args.work}/port_slack_{view}_{args.model}.csv"
        block = read(block_path)
        model = read(model_path)
        if set(block) != set(model):
            failures.append(f"{view}: ports differ between block and model: {sorted(set(block) ^ set(model))[:4]}")
            continue
        worst = {}
        for port in sorted(block):
            name = interface(port)
            for check in ("setup", "hold"):
                at_block = value(block[port][check], block_path)
                at_model = value(model[port][check], model_path)
                entry = worst.setdefault((name, check), {"ports": 0, "largest": None, "optimistic": None})
                if at_block is None and at_model is None:
                    continue
                entry["ports"] += 1
                if at_block is None:
                    lines.append(f"{view} {port} {check}: timed only in the model ({at_model:.2f} ps)")
                    continue
                if at_model is None:
                    failures.append(f"{view} {port} {check}: the model leaves out a check the block has ({at_block:.2f} ps)")
                    continue
                difference = at_model - at_block
                if entry["largest"] is None or abs(difference) > abs(entry["largest"][0]):
                    entry["largest"] = (difference, port, at_block, at_model)
                if entry["optimistic"] is None or difference > entry["optimistic"][0]:
                    entry["optimistic"] = (difference, port, at_block, at_model)
                if difference > args.optimistic:
                    failures.append(f"{view} {port} {check}: model slack {at_model:.2f} ps, block {at_block:.2f} ps")
        worst_by_view[view] = worst

    # for each grade one row per interface and check, one column per view
    with open(args.out, "w") as file:
        for grade, views in grades.items():
            header = ["Interface", "Check"] + [view.split("_", 1)[1] for view in views]
            rows = []
            for name, _ in INTERFACES:
                for check in ("setup", "hold"):
                    cells = [name, check]
                    for view in views:
                        entry = worst_by_view.get(view, {}).get((name, check))
                        if entry is None or entry["ports"] == 0:
                            cells.append("untimed")
                        else:
                            difference, port, at_block, at_model = entry["largest"]
                            cells.append(f"{difference:+.2f}")
                            if abs(difference) > args.explain:
                                lines.append(f"{view} {name} {check}: {difference:+.2f} ps at {port} "
                                             f"(block {at_block:.2f}, model {at_model:.2f})")
                    rows.append(cells)
            widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
            rule = "  ".join("=" * width for width in widths)
            file.write(f"Grade {grade}:\n\n")
            file.write(rule + "\n")
            file.write("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
            file.write(rule + "\n")
            for row in rows:
                file.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            file.write(rule + "\n\n")
        file.write("Largest difference, model slack less block slack, in ps; positive is optimistic.\n")
        optimistic = [(entry["optimistic"], view) for view, worst in worst_by_view.items() for entry in worst.values()
                      if entry["optimistic"] is not None]
        if optimistic:
            (difference, port, at_block, at_model), view = max(optimistic)
            file.write(f"Most optimistic: {difference:+.2f} ps at {port} in {view} (block {at_block:.2f}, "
                       f"model {at_model:.2f})\n")
        for line in lines:
            file.write(line + "\n")
    print(open(args.out).read(), end="")
    for failure in failures[:20]:
        print(f"model differs: {failure}")
    if args.report_only:
        print(f"{len(failures)} port checks where the model is optimistic or missing")
        return 0
    if failures:
        print(f"FAIL handoff compare: {len(failures)} port checks where the model is optimistic or missing")
        return 1
    print(f"PASS handoff compare: {len(args.views)} views, no port check where the model is optimistic by more than "
          f"{args.optimistic} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
