#!/usr/bin/env python3
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: power_sources_match.py WRITTEN.toml CONFIG.toml")

try:
    with open(sys.argv[1], "rb") as handle:
        written = tomllib.load(handle)["power"]["sources"]
    with open(sys.argv[2], "rb") as handle:
        config = tomllib.load(handle)["power"]["sources"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    print(f"FAIL power sources: cannot read the sources: {error}")
    sys.exit(1)

if not written or not config:
    print("FAIL power sources: no sources in one of the files")
    sys.exit(1)

differences = []
for net in sorted(set(written) | set(config)):
    ours = sorted(tuple(point) for point in written.get(net, []))
    theirs = sorted(tuple(point) for point in config.get(net, []))
    if ours != theirs:
        differences.append(f"{net}: {len(ours)} points from the layout, {len(theirs)} in {sys.argv[2]}")

if differences:
    print("FAIL power sources: the configuration's sources differ from the layout's bumps (make power-sources): "
          + "; ".join(differences))
    sys.exit(1)
counts = ", ".join(f"{net} {len(points)}" for net, points in sorted(config.items()))
print(f"PASS power sources: the configuration's sources are the layout's bumps ({counts})")
