#!/usr/bin/env python3
"""Power of sign-off runs by part, from each run's report.json and power/instances.tsv."""
import argparse
import csv
import json
import pathlib
import sys


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def read_run(folder):
    report_path = folder / "report.json"
    instances_path = folder / "power" / "instances.tsv"
    for path in (report_path, instances_path):
        if not path.is_file():
            fail(f"{path} is missing")
    figures = json.loads(report_path.read_text()).get("figures", {})
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "leakage_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{report_path} has no {', '.join(missing)}")

    memory_clock = memory_other = memory_leakage = cell_leakage = 0.0
    memories = 0
    with instances_path.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
            except (KeyError, ValueError):
                fail(f"{instances_path}: unreadable row {row}")
            if row["cell"].startswith("fakeram7_"):
                memories += 1
                memory_clock += internal
                memory_other += switching
                memory_leakage += leakage
            elif row["cell"] != "hornet_sensor":
                cell_leakage += leakage
    if memories != 18:
        fail(f"{instances_path} lists {memories} memories, not 18")

    memory_stated = (memory_clock + memory_other + memory_leakage) * 1e3
    return {
        "total": figures["power_mw"],
        "memory clock pins": memory_clock * 1e3,
        "memory data pins and leakage": (memory_other + memory_leakage) * 1e3,
        "memory fixed power": figures["macro_power_mw"] - memory_stated,
        "clock tree": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "logic": figures["combinational_power_mw"],
        "cell leakage (within the rows above)": cell_leakage * 1e3,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run with the power check")
    args = parser.parse_args()
    columns = []
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        if not folder:
            fail(f"'{entry}' is not LABEL=FOLDER")
        columns.append((label, read_run(pathlib.Path(folder))))

    parts = list(columns[0][1])
    print("part (mW)".ljust(30) + "".join(label.rjust(14) for label, _ in columns))
    for part in parts[1:] + parts[:1]:
        print(part.ljust(30) + "".join(f"{values[part]:14.2f}" for _, values in columns))
    print("memory fixed power is macro_power_mw less the memories' own Liberty power, so it holds the sensor's 0.2 mW")


if __name__ == "__main__":
    main()
