# Layout picture for the README and run records
#
# python3 scripts/layout_picture.py LAYOUT.gds OUT.png [WIDTH]
import os
import sys

import klayout.lay as lay

layout_file = sys.argv[1]
picture = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1400

kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, True)
view.load_layer_props(os.path.join(kit, "sg13g2.lyp"))
view.max_hier()

# Only the routing metals and the macro outlines, since the lower layers and the top grid hide
# the cells and wires at this scale
shown = ("Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing", "prBoundary.drawing", "prBoundary.boundary")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    properties.visible = properties.name in shown
    view.set_layer_properties(node, properties)
    node.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = max(100, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height} px from {layout_file}")
