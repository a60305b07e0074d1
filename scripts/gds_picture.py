import os
import re
import sys

import klayout.lay as lay

source, target = sys.argv[1:3]
width = int(os.environ.get("PICTURE_WIDTH", "900"))
layer_names = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")

for path in (source, layer_names):
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
if not source.endswith((".gds", ".gds.gz")):
    sys.exit(f"{source} is not a GDS file")

# the kit's layer numbers by name; its own colours are pastels that vanish on any background
numbers = {}
with open(layer_names) as stream:
    for name, layer, datatype in re.findall(r"<name>\d+\s*/\s*\d+\s+(\S+) drawing</name>\s*<source>(\d+)/(\d+)@", stream.read()):
        numbers[name] = (int(layer), int(datatype))

# the power mesh on M8 and M9 is left out: with a pair every 6.25 um it hides the wiring below
colours = {
    "M1": ("#3b6fd6", 0), "M2": ("#d9413b", 0), "M3": ("#3fae49", 0), "M4": ("#e8a33d", 0),
    "M5": ("#9b59b6", 0), "M6": ("#17a2b8", 0), "M7": ("#e0609a", 0),
}
for name in colours:
    if name not in numbers:
        sys.exit(f"{layer_names} names no {name} drawing layer")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(source, False)

layout = view.active_cellview().layout()
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"{source} has {len(tops)} top cells: {' '.join(tops[:10])}")
top = layout.top_cell()
if top.bbox().empty():
    sys.exit(f"{source}: top cell {top.name} is empty")

view.clear_layers()
for name, (colour, pattern) in colours.items():
    layer, datatype = numbers[name]
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = node.frame_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    node.transparent = pattern != 0
    view.insert_layer(view.end_layers(), node)

# a layout without wiring on these layers, such as one of abstracts only, would give a blank
# picture; a live shape iterator holds the layout and stops the view from drawing it, so the
# count runs in its own function
def wiring_shapes(limit):
    count = 0
    for name in colours:
        index = layout.find_layer(*numbers[name])
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end() and count < limit:
            count += 1
            shapes.next()
    return count


drawn = wiring_shapes(1000)
if drawn < 1000:
    sys.exit(f"{source}: only {drawn} shapes on M1 to M9 below {top.name}")

# every level drawn, so that the hardened blocks show their own layout rather than a box
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.save_image_with_options(target, width, height, 0, 1, 0, box, False)
print(f"{target}: {top.name}, {box.width():.2f} x {box.height():.2f} um, {width} x {height} px, {os.path.getsize(target)} bytes")
