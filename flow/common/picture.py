# Layout picture
#
# picture.py BOXES PNG [BASE_BOXES]
# With BASE_BOXES (the boxes of the database that an ECO started from), the
# cells that the ECO added are drawn in a colour of their own, and the picture
# shows the window around them.

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]
base_path = sys.argv[3] if len(sys.argv) > 3 else None
# Window around the median of the new cells, in um
WINDOW_UM = (80.0, 40.0)


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 5:
                sys.exit(f"picture: {path}:{number}: line not understood")
            kind = fields[0]
            x0, y0, x1, y1 = (int(value) for value in fields[1:5])
            master = fields[5] if len(fields) > 5 else ""
            name = " ".join(fields[6:])
            if kind in ("cell", "clock", "block") and not name:
                sys.exit(f"picture: {path}:{number}: instance without a name")
            boxes.append((kind, x0, y0, x1, y1, master, name))
    return boxes


boxes = read_boxes(boxes_path)
base = None
if base_path:
    base = {box[6] for box in read_boxes(base_path) if box[6]}
    if not base:
        sys.exit(f"picture: {base_path} has no instances")

# Draw each kind of box on a layer of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = ["die", "block", "macro", "cell", "pin", "new"]
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
counts = dict.fromkeys(layers, 0)
new_centres = []
for kind, x0, y0, x1, y1, master, name in boxes:
    if kind == "cell" and master.startswith("fake"):
        kind = "macro"
    if base is not None and kind in ("cell", "clock") and name not in base:
        kind = "new"
        new_centres.append(((x0 + x1) / 2 * layout.dbu, (y0 + y1) / 2 * layout.dbu))
    if kind not in layers:
        continue
    top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
    counts[kind] += 1
print("picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
window = None
if base is not None:
    if not new_centres:
        sys.exit("picture: no cell is new against the base")
    xs = sorted(x for x, _ in new_centres)
    ys = sorted(y for _, y in new_centres)
    x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    # Keep the window inside the die
    die = [db.Box(*box[1:5]).to_dtype(layout.dbu) for box in boxes if box[0] == "die"][0]
    x = min(max(x, die.left + WINDOW_UM[0] / 2), die.right - WINDOW_UM[0] / 2)
    y = min(max(y, die.bottom + WINDOW_UM[1] / 2), die.top - WINDOW_UM[1] / 2)
    window = db.DBox(x - WINDOW_UM[0] / 2, y - WINDOW_UM[1] / 2, x + WINDOW_UM[0] / 2, y + WINDOW_UM[1] / 2)
    outside = sum(1 for point in new_centres if not window.contains(db.DPoint(*point)))
    print(f"picture: window {window} around the median of {len(new_centres)} new cells, {outside} of them outside it")

# Colour the layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.clear_layers()
colours = {"die": (0x303030, 1), "block": (0x2060c0, 9), "macro": (0xc03030, 0), "cell": (0x40a040, 0),
           "pin": (0xe08000, 0), "new": (0xd000d0, 0)}
for number, (kind, (colour, dither)) in enumerate(colours.items(), 1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Write the picture about 1,000 pixels wide: the whole die, or the window
# around the new cells
if window is None:
    box = layout.top_cell().dbbox()
    view.zoom_fit()
else:
    box = window
    view.zoom_box(box)
width = 1000
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_path, width, height)
print(f"picture: wrote {png_path} ({width} x {height})")
