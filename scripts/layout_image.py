# ----------------------------------------------------------------------------
# layout_image.py  Placement picture coloured by unit
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_image.py -rd boxes=STAGE.boxes.txt -rd out=STAGE.png
import klayout.db as db
import klayout.lay as lay

palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
outline = [0, 0, 0, 0]

with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            continue
        kind = fields[0]
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        outline = [min(outline[0], x0), min(outline[1], y0), max(outline[2], x1), max(outline[3], y1)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()

units = sorted(kind for kind in layers if kind not in ("macro", "tap") and not kind.startswith("flop."))
for kind, layer in sorted(layers.items(), key=lambda item: (item[0] != "macro", item[0])):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}"
    node.name = kind
    unit = kind[5:] if kind.startswith("flop.") else kind
    if kind == "macro":
        color = 0x404040
    elif kind == "tap":
        color = 0xc0c0c0
    else:
        color = palette[units.index(unit) % len(palette)] if unit in units else 0x000000
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if not kind.startswith("flop.") else 5
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_box(db.DBox(outline[0] - 1, outline[1] - 1, outline[2] + 1, outline[3] + 1))
view.save_image(out, int(globals().get("width", 700)), int(globals().get("height", 1300)))
legend = ", ".join(f"{unit}={palette[i % len(palette)]:06x}" for i, unit in enumerate(units))
print(f"layout_image: {out} ({legend})")
