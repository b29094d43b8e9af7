import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="faulty copies of a layout with spare cells, for the spare cell check")
parser.add_argument("good", help="DEF of a layout whose spares pass the check")
parser.add_argument("out", help="folder for each faulty DEF and the reason that the check must give")
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--cluster", type=int, default=1, help="cluster whose cells are removed")
parser.add_argument("--pin", default="spare_c02_nand20/B", help="spare input taken off its tie net")
arguments = parser.parse_args()


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, flags=re.S | re.M)
    if match is None:
        sys.exit(f"{arguments.good}: no {name} section")
    return match


def statements(body):
    return [statement + ";" for statement in body.split(";") if statement.strip()]


def replace_section(text, name, kept):
    match = section(text, name)
    body = "".join(kept) + "\n"
    return text[:match.start()] + f"{name} {len(kept)} ;\n" + body.lstrip("\n") + f"END {name}\n" + text[match.end():]


def write(name, text, reason):
    with open(os.path.join(arguments.out, f"{name}.def"), "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.out, f"{name}.reason"), "w") as handle:
        handle.write(reason + "\n")
    print(f"{name}: {reason}")


with open(arguments.good) as handle:
    good = handle.read()
os.makedirs(arguments.out, exist_ok=True)

# one cluster's cells removed, with its tie nets and its flops' clock pins
cluster = f"{arguments.prefix}c{arguments.cluster:02d}_"
components = statements(section(good, "COMPONENTS").group(2))
kept = [statement for statement in components if not statement.strip().startswith(f"- {cluster}")]
removed = len(components) - len(kept)
if removed == 0:
    sys.exit(f"{arguments.good}: no cells named {cluster}*")
text = replace_section(good, "COMPONENTS", kept)
nets = statements(section(text, "NETS").group(2))
kept = [statement for statement in nets if not statement.strip().startswith(f"- {cluster}tie")]
pin = re.compile(rf"\(\s*{re.escape(cluster)}\w+\s+\w+\s*\)\s*")
kept = [pin.sub("", statement) for statement in kept]
text = replace_section(text, "NETS", kept)
write("missing_cluster", text, f"missing cluster c{arguments.cluster:02d}")
print(f"missing_cluster: {removed} cells and {len(nets) - len(kept)} nets of {cluster}* removed")

# one spare input taken off its tie net
instance, name = arguments.pin.split("/")
connection = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(name)}\s*\)\s*")
match = section(good, "NETS")
body, count = connection.subn("", match.group(2))
if count != 1:
    sys.exit(f"{arguments.good}: {arguments.pin} is on {count} nets")
write("open_input", good[:match.start(2)] + body + good[match.end(2):], f"{arguments.pin} open")
