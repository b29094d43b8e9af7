#!/usr/bin/env python3
"""Writes the outline, macros and pins of a routed DEF: header, die area, rows, tracks, the macro instances and the
PINS section."""
import argparse
import hashlib
import sys

KEPT_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                   "GCELLGRID")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sha256", help="the SHA-256 that the DEF must have")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the instances to keep")
    args = parser.parse_args()

    data = open(args.def_file, "rb").read()
    digest = hashlib.sha256(data).hexdigest()
    if args.sha256 and digest != args.sha256:
        sys.exit(f"FAIL {args.def_file} has SHA-256 {digest}, not {args.sha256}")

    kept = []
    in_pins = in_components = False
    component = []
    macros = []
    pins = rows = 0
    for line in data.decode().splitlines():
        word = line.split(maxsplit=1)[0] if line.strip() else ""

        # macro instances, one statement each, which may run over several lines
        if word == "COMPONENTS":
            in_components = True
            continue
        if in_components:
            if word == "END":
                in_components = False
                continue
            component.append(line)
            if line.rstrip().endswith(";"):
                fields = " ".join(component).split()
                if fields[2] in args.macros:
                    macros.extend(component)
                component = []
            continue

        if word == "PINS":
            in_pins = True
        if in_pins:
            kept.append(line)
            if line.lstrip().startswith("- "):
                pins += 1
            if word == "END" and line.split()[1:2] == ["PINS"]:
                in_pins = False
            continue
        if word in KEPT_STATEMENTS:
            kept.append(line)
            rows += word == "ROW"
    count = sum(1 for line in macros if line.lstrip().startswith("- "))
    pins_at = next(index for index, line in enumerate(kept) if line.startswith("PINS"))
    kept[pins_at:pins_at] = [f"COMPONENTS {count} ;", *macros, "END COMPONENTS"]
    kept.append("END DESIGN")

    if count == 0 or pins == 0 or rows == 0 or not any(line.startswith("DIEAREA") for line in kept):
        sys.exit(f"FAIL {args.def_file}: {count} macros, {pins} pins, {rows} rows, die area {'found' if kept else 'missing'}")

    with open(args.out, "w") as out:
        out.write(f"# outline, macros and pins of a DEF with SHA-256 {digest}, written by flow/outline_def.py\n")
        out.write("\n".join(kept) + "\n")
    print(f"{args.out}: {rows} rows, {count} macros, {pins} pins from {args.def_file}")


if __name__ == "__main__":
    main()
