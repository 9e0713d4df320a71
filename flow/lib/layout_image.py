# Placement picture from the boxes that the flow writes (write_layout_boxes):
# klayout -z -r flow/lib/layout_image.py -rd boxes=X.boxes -rd png=X.png
# With -rd report=R.txt (flow/lib/rail_feed.py's report) it draws the rail
# feeds' shapes too, one colour a layer, and with -rd window="x0 y0 x1 y1"
# (um) it shows that window, 1,000 pixels wide, instead of the die.
import pya

report = globals().get("report")
window = globals().get("window")

# kind: colour, fill pattern
STYLES = {
    "die": (0x404040, 1),
    "macro": (0x3060c0, 0),
    "flop": (0x20a040, 0),
    "gate": (0xd09020, 0),
    "buffer": (0xc03030, 0),
    "logic": (0x909090, 0),
    "physical": (0xd8d8d8, 0),
    "pin": (0xc00000, 0),
    "supply": (0xf0c080, 1),
}
FEED_STYLES = {
    "M2": (0x8000ff, 0),
    "M3": (0xe000e0, 0),
    "M4": (0x8000ff, 0),
    "M5": (0x000000, 0),
    "V2": (0x000000, 0),
    "V3": (0x000000, 0),
    "V4": (0x000000, 0),
}
if report:
    # First in the list, so drawn over the cells
    STYLES = {**{"feed " + layer: style for layer, style in FEED_STYLES.items()}, **STYLES}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for number, kind in enumerate(STYLES):
    layers[kind] = layout.layer(number + 1, 0)

die = None
with open(boxes) as file:
    for line in file:
        kind, x0, y0, x1, y1 = line.split()
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        if kind == "die":
            die = pya.DBox(x0 * layout.dbu, y0 * layout.dbu, x1 * layout.dbu, y1 * layout.dbu)
            corners = [pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)]
            top.shapes(layers[kind]).insert(pya.Path(corners, 200))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

if report:
    shapes = 0
    with open(report) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "shape" and "feed " + words[2] in layers:
                top.shapes(layers["feed " + words[2]]).insert(pya.Box(*[int(word) for word in words[3:7]]))
                shapes += 1
    if shapes == 0:
        raise SystemExit(f"{report}: no feed shape")

drawing = png.rsplit(".", 1)[0] + ".oas"
layout.write(drawing)
view = pya.LayoutView()
view.load_layout(drawing, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# A layer later in the list is drawn over the ones before it: the supply
# straps go first, under the cells
for number, (kind, (color, pattern)) in reversed(list(enumerate(STYLES.items()))):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.name = kind
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
# The picture has the die's own aspect, its longer side 800 pixels, and
# shows the die with no margin
if die is None:
    raise SystemExit(f"{boxes}: no die box")
longest = 800
if window:
    die = pya.DBox(*[float(word) for word in window.split()])
    width, height = 1000, max(1, round(1000 * die.height() / die.width()))
elif die.width() >= die.height():
    width, height = longest, round(longest * die.height() / die.width())
else:
    width, height = round(longest * die.width() / die.height()), longest
view.zoom_box(die)
view.save_image(png, width, height)
