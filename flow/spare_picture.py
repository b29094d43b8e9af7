import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

# cluster centres from the placed spares of the DEF
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
clusters = {}
pattern = r"-\s+(" + re.escape(args.prefix) + r"c(\d+)_\S+)\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
for name, cluster, x, y in re.findall(pattern, components, re.S):
    clusters.setdefault(cluster, []).append((float(x) / units, float(y) / units))
if not clusters:
    raise SystemExit(f"no {args.prefix}* cells in {args.def_file}")

view = lay.LayoutView()
index = view.load_layout(args.gds, False)
layout = view.cellview(index).layout()
top = layout.top_cell()

# a square of 8 um on a layer of its own, in this copy only
marker_layer = layout.layer(db.LayerInfo(10000, 0, "spare clusters"))
for cells in clusters.values():
    x = sum(point[0] for point in cells) / len(cells)
    y = sum(point[1] for point in cells) / len(cells)
    top.shapes(marker_layer).insert(db.DBox(x - 4, y - 4, x + 4, y + 4))

view.add_missing_layers()
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    properties = node.dup()
    if properties.source_layer == 10000:
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff2020
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.visible = properties.source_layer in (235, 40, 50, 60)
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"{len(clusters)} spare clusters marked in {args.out}")
