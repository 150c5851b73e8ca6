# ----------------------------------------------------------------------------
# routed_image.py  Picture of a routed level from its GDS
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/routed_image.py -rd gds=6_final.gds -rd out=6_final.png [-rd width=1000]
#     [-rd spares=7_1_eco_patch.spares.txt]
import klayout.db as db
import klayout.lay as lay

# ASAP7 stream layers shown, bottom up, with their colours. The supply
# straps of M5, M6, M8 and M9 would hide the signal routing, so they are
# left out.
layers = [("M2", 20, 0xc6dbef), ("M3", 30, 0x9ecae1), ("M4", 40, 0x6baed6), ("M7", 70, 0xd62728)]
size = int(globals().get("width", "1000"))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()

# Spare cells, from the spare stage's map, as squares of their own colour
# at each cell's origin
spare_map = globals().get("spares")
if spare_map:
    layout = view.cellview(index).layout()
    marker = layout.layer(1000, 0)
    shapes = view.cellview(index).cell.shapes(marker)
    side = 1.5
    for line in open(spare_map):
        fields = line.split()
        if len(fields) != 4 or fields[0] == "instance":
            continue
        x, y = float(fields[2]), float(fields[3])
        shapes.insert(db.DBox(x, y, x + side, y + side))
    layers.append(("spares", 1000, 0x2ca02c))
view.clear_layers()
for name, number, colour in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# The picture takes the layout's own aspect ratio
box = view.cellview(index).cell.dbbox()
view.zoom_box(box)
height = int(size * box.height() / box.width())
view.save_image(out, size, height)
