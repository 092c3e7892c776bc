"""Writes a PNG picture of a GDS layout with KLayout, showing the routing layers.

Run as: klayout -zz -r scripts/layout_picture.py -rd input=GDS -rd output=PNG [-rd size=600]
"""
import pya

source = globals().get("input")
target = globals().get("output")
if not source or not target:
    raise SystemExit("layout_picture: give -rd input=GDS -rd output=PNG")
size = int(globals().get("size", "600"))

# sky130 drawing layers of the routing metals, lowest first
metals = [("met1", 68, "#4060ff"), ("met2", 69, "#ff4080"), ("met3", 70, "#20b040"),
          ("met4", 71, "#e0a000"), ("met5", 72, "#a040ff")]

view = pya.LayoutView()
index = view.load_layout(source, False)
view.clear_layers()
for name, number, color in metals:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/20@{index + 1}"
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.cellview(index).cell.dbbox()
view.zoom_box(box)
height = max(1, round(size * box.height() / box.width()))
view.save_image(target, size, height)
print(f"layout_picture: {target} {size} x {height}")
