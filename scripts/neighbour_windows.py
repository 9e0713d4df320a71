# Windows of the merged stream of the top and the neighbour's bus, and the
# same windows of the top alone, for the kit's DRC deck. Run with
# klayout -b -r, with -rd in_gds, design_name, block_name, bus_gds and top_gds.
import pya

# Only the layers the bus can touch are kept: M5 to M9 and the cuts between
# them (stream numbers, datatype 0). The bus is routed on M5 to M7, and
# every rule that reads one of its shapes reads no other layer.
KEEP = {50, 55, 60, 65, 70, 75, 80, 85, 90}
BUS_LAYER = 70
MARGIN = 1.0
GAP = 2.0

layout = pya.Layout()
layout.read(in_gds)  # noqa: F821, set by -rd
top = layout.cell(design_name)  # noqa: F821
if top is None:
    raise SystemExit(f"{in_gds} has no cell {design_name}")  # noqa: F821
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer not in KEEP or info.datatype != 0:
        layout.delete_layer(index)
kept = {layout.get_info(index).layer for index in layout.layer_indexes()}
if kept != KEEP:
    raise SystemExit(f"{in_gds} lacks stream layers {sorted(KEEP - kept)}")  # noqa: F821

# One window a group of bus wires, over the block's height, from the bus's
# own M7 shapes in the top cell. The bands to the south and north hold the
# test die's own wiring and nothing of the top: the router's jogs there
# follow the LEF's rules but not every rule of the deck (M6.S.2).
bus_index = layout.find_layer(BUS_LAYER, 0)
spans = sorted((box.left, box.right) for box in
               (shape.bbox() for shape in top.shapes(bus_index).each()))
if not spans:
    raise SystemExit(f"{in_gds} holds no bus wire on stream layer {BUS_LAYER}")  # noqa: F821
margin = int(round(MARGIN / layout.dbu))
gap = int(round(GAP / layout.dbu))
windows = []
for left, right in spans:
    if windows and left - windows[-1][1] <= gap:
        windows[-1][1] = max(windows[-1][1], right)
    else:
        windows.append([left, right])
blocks = [instance.bbox() for instance in top.each_inst() if instance.cell.name == block_name]  # noqa: F821
if len(blocks) != 1:
    raise SystemExit(f"{in_gds} holds {len(blocks)} instances of {block_name}")  # noqa: F821
height = blocks[0]
boxes = [pya.Box(left - margin, height.bottom, right + margin, height.top) for left, right in windows]


def write_windows(cell, path):
    clipped = layout.multi_clip(cell.cell_index(), boxes)
    holder = layout.create_cell(f"{cell.name}_windows")
    for index in clipped:
        holder.insert(pya.CellInstArray(index, pya.Trans()))
    holder.flatten(True)
    holder.write(path)


write_windows(top, bus_gds)  # noqa: F821

# The bus's wires and vias removed, the block kept
for index in KEEP:
    top.shapes(layout.find_layer(index, 0)).clear()
for instance in list(top.each_inst()):
    if instance.cell.name != block_name:  # noqa: F821
        instance.delete()
write_windows(top, top_gds)  # noqa: F821
width = sum(box.width() for box in boxes) * layout.dbu
print(f"neighbour windows: {len(boxes)} windows, {width:.3f} um wide in all, layers {sorted(KEEP)}")
