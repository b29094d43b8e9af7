#!/usr/bin/env python3
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 5

if len(sys.argv) != 2:
    sys.exit("usage: abstract_outline.py BLOCK.lef")

macros = []
size = None
origin = (Decimal(0), Decimal(0))
owner = None
section = None
layer = None
closed = False
statement = []
shapes = []
unparsed = []

try:
    with open(sys.argv[1]) as file:
        lines = list(enumerate(file, 1))
except OSError as error:
    print(f"FAIL abstract outline: {error}")
    sys.exit(1)

for number, text in lines:
    words = text.split("#")[0].replace(";", " ; ").split()
    if not words:
        continue
    unreadable = f"line {number}: {' '.join(words)}"

    # a shape may run over several lines up to its semicolon
    if statement or (section and words[0] in ("RECT", "POLYGON")):
        statement += words
        if ";" not in statement:
            continue
        kind, values = statement[0], statement[1:statement.index(";")]
        statement = []
        if values[:1] == ["MASK"]:
            values = values[2:]
        try:
            values = [Decimal(value) for value in values]
        except InvalidOperation:
            values = []
        if kind == "RECT" and len(values) != 4 or kind == "POLYGON" and (len(values) < 6 or len(values) % 2):
            unparsed.append(unreadable)
        else:
            shapes.append((section, owner, layer, values))
        continue

    key = words[0]
    try:
        if key == "MACRO":
            macros.append(words[1])
        elif key == "SIZE" and macros:
            size = (Decimal(words[1]), Decimal(words[3])) if words[2] == "BY" else None
        elif key == "ORIGIN" and macros:
            origin = (Decimal(words[1]), Decimal(words[2]))
        elif key == "PIN":
            owner = words[1]
        elif key == "PORT":
            section, layer = "pin", None
        elif key == "OBS":
            section, owner, layer = "obstruction", "OBS", None
        elif section and key == "END":
            section = None
        elif key == "END" and words[1:] == macros[-1:]:
            closed = True
        elif section and key == "LAYER" and words[-1] == ";":
            layer = words[1]
        elif section and key != "CLASS":
            unparsed.append(unreadable)
    except (IndexError, InvalidOperation):
        unparsed.append(unreadable)

# file structure
if statement:
    unparsed.append(f"end of file inside {' '.join(statement)}")
problems = []
if len(macros) != 1:
    problems.append(f"{len(macros)} MACRO statements, one expected")
if size is None:
    problems.append("no SIZE")
if macros and not closed:
    problems.append(f"no END {macros[-1]}")
if not any(kind == "pin" for kind, *_ in shapes):
    problems.append("no pin shapes")
if unparsed:
    problems.append(f"{len(unparsed)} lines not understood, first {'; '.join(unparsed[:SHOWN])}")
if problems:
    print(f"FAIL abstract outline: {sys.argv[1]}: {', '.join(problems)}")
    sys.exit(1)

# shapes against the outline
width, height = size
outside = {"pin": [], "obstruction": []}
counts = {"pin": 0, "obstruction": 0}
for kind, name, layer, values in shapes:
    counts[kind] += 1
    xs = [value + origin[0] for value in values[0::2]]
    ys = [value + origin[1] for value in values[1::2]]
    if min(xs) < 0 or min(ys) < 0 or max(xs) > width or max(ys) > height:
        outside[kind].append(f"{name} {layer} {' '.join(str(value) for value in values)}")

failed = False
for kind in ("pin", "obstruction"):
    if outside[kind]:
        failed = True
        print(f"FAIL abstract outline: {len(outside[kind])} of {counts[kind]} {kind} shapes of {macros[0]} "
              f"lie outside (0, 0) to ({width}, {height}), first {'; '.join(outside[kind][:SHOWN])}")
if failed:
    sys.exit(1)
print(f"PASS abstract outline: {counts['pin']} pin shapes and {counts['obstruction']} obstruction shapes of "
      f"{macros[0]} lie inside (0, 0) to ({width}, {height})")
