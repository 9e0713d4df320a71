"""Rail feeds: via stacks from the M5 straps down to follow-pin rails that
the power grid left without one, on a routed database, metal only.

pdngen cuts the core grid's M5 straps at a macro grid's halo and trims them
to the first rail that they cross. Where a row of cells begins just inside
that halo, its outer rail of one net is crossed by no strap of its net: it
is fed only through the thin M1 and M2 rail from the next channel. Above
the lanes of the top's east column that is 80 um, and the rail's far end
carries the worst static drop of the die.

For each M5 strap whose end stops short of the next rail of its own net
(one rail pitch at most, with no via of the net on that rail under the
strap), this adds the strap's own via stack from the rail that it does
cross, moved down or up by the rail pitch, and the M5 between. A feed is
added only where every one of its shapes keeps a clearance of one routing
pitch (metals and cuts) from every shape of another net: signal wires and
vias, special wires, ports, and instances' pins and obstructions. No signal
net is touched, so the routing and the timing stay as they are.

Where a strap's stack has no room (lane pins' wires run north through the
halo), the rail is tied to the fed rail of its net one pitch away by
jumpers: a single-cut VIA23 on each rail and M3 between them on an M3
track, at least JUMPER_STEP apart, where every shape keeps the clearance
from every shape of another net and, on V2 and M3, of its own.

Usage (inside OpenROAD's Python):
  openroad -python -exit flow/lib/rail_feed.py -- add IN.odb OUT.odb REPORT
  openroad -python -exit flow/lib/rail_feed.py -- check DB REPORT RESULT

'check' reads the feeds that a report lists and fails where one is not in
the database as a shape of its net or where a shape of another net lies
within the clearance.
"""
import sys

import odb

LAYERS = ("M2", "V2", "M3", "V3", "M4", "V4", "M5")
STRAP_LAYER = "M5"
RAIL_LAYER = "M2"
SUPPLY = ("POWER", "GROUND")
JUMPER_VIA = "VIA23"
JUMPER_LAYER = "M3"
JUMPER_STEP = 540


def arguments():
    args = sys.argv[1:]
    if args and args[0] == "--":
        args = args[1:]
    return args


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        raise SystemExit(f"FAIL rail_feed: {path} has no block")
    return db, block


def clearances(tech):
    """Clearance a layer: the routing pitch of a metal, and of the metal above
    a cut."""
    result = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            raise SystemExit(f"FAIL rail_feed: no layer {name}")
        if layer.getType() == "ROUTING":
            result[name] = layer.getPitch()
        else:
            result[name] = tech.findLayer("M" + str(int(name[1:]) + 1)).getPitch()
    return result


class Grid:
    """Rectangles of the layers in LAYERS by net, in buckets of 2 um."""

    STEP = 2000

    def __init__(self):
        self.buckets = {}

    def add(self, layer, rect, owner):
        if layer not in LAYERS:
            return
        x0, y0, x1, y1 = rect
        for bx in range(x0 // self.STEP, x1 // self.STEP + 1):
            for by in range(y0 // self.STEP, y1 // self.STEP + 1):
                self.buckets.setdefault((layer, bx, by), []).append((rect, owner))

    def near(self, layer, rect, gap):
        x0, y0, x1, y1 = rect[0] - gap, rect[1] - gap, rect[2] + gap, rect[3] + gap
        seen = set()
        for bx in range(x0 // self.STEP, x1 // self.STEP + 1):
            for by in range(y0 // self.STEP, y1 // self.STEP + 1):
                for other, owner in self.buckets.get((layer, bx, by), []):
                    if other[0] < x1 and other[2] > x0 and other[1] < y1 and other[3] > y0:
                        key = (other, owner)
                        if key not in seen:
                            seen.add(key)
                            yield other, owner


def box_rect(box, dx=0, dy=0):
    return (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def via_shapes(box):
    """Layer shapes of a special via box, placed."""
    via = box.getBlockVia() or box.getTechVia()
    x, y = box.getViaXY()
    return [(b.getTechLayer().getName(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)) for b in via.getBoxes()]


def sbox_shapes(box):
    if box.isVia():
        return via_shapes(box)
    return [(box.getTechLayer().getName(), box_rect(box))]


def obstacles(block):
    """Every shape of the layers in LAYERS, with its net's name or another
    owner's."""
    grid = Grid()
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                for layer, rect in sbox_shapes(box):
                    grid.add(layer, rect, name)
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    # The via's outline on each of its layers, which holds
                    # every enclosure
                    via = item.getTechVia() or item.getVia()
                    for layer in {box.getTechLayer().getName() for box in via.getBoxes()}:
                        grid.add(layer, box_rect(item), name)
                else:
                    grid.add(item.getTechLayer().getName(), box_rect(item), name)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    grid.add(box.getTechLayer().getName(), box_rect(box), bterm.getNet().getName() if bterm.getNet() else "port " + bterm.getName())
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            # A hardened block counts as filled on every layer up to its edge
            for layer in LAYERS:
                grid.add(layer, box_rect(inst.getBBox()), "block " + inst.getName())
            continue
        # A cell's own shapes on these layers count as its whole outline
        for obs in master.getObstructions():
            if obs.getTechLayer() is not None and obs.getTechLayer().getName() in LAYERS:
                grid.add(obs.getTechLayer().getName(), box_rect(inst.getBBox()), "obstruction of " + inst.getName())
        for mterm in master.getMTerms():
            iterm = inst.findITerm(mterm.getName())
            owner = iterm.getNet().getName() if iterm is not None and iterm.getNet() is not None else "pin of " + inst.getName()
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() in LAYERS:
                        grid.add(box.getTechLayer().getName(), box_rect(inst.getBBox()), owner)
    return grid


def conflicts(grid, gaps, net, shapes):
    found = []
    for layer, rect in shapes:
        for other, owner in grid.near(layer, rect, gaps[layer]):
            if owner != net:
                found.append((layer, rect, other, owner))
    return found


def supply_nets(block):
    return [net for net in block.getNets() if net.getSigType() in SUPPLY and net.getSWires()]


def candidates(block, net):
    """Stack feeds that a net's grid lacks, one for each strap end that stops
    one rail short: the rail it crosses ('from') and the one it misses
    ('to'), the stack's via boxes and metal patches on the crossed rail
    (the template), and the M5 that joins the strap to the moved stack."""
    rails, straps, vias, fills = [], [], [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                vias.append(box)
            elif box.getWireShapeType() == "DRCFILL":
                fills.append(box)
            elif box.getTechLayer().getName() == RAIL_LAYER and box.getWireShapeType() == "FOLLOWPIN":
                rails.append(box)
            elif box.getTechLayer().getName() == STRAP_LAYER and box.getDY() > box.getDX():
                straps.append(box)
    if not rails or not straps:
        return []
    centres = sorted({(r.yMin() + r.yMax()) // 2 for r in rails})
    pitch = min(b - a for a, b in zip(centres, centres[1:])) if len(centres) > 1 else None
    if pitch is None:
        return []
    by_y = {}
    for rail in rails:
        by_y.setdefault((rail.yMin() + rail.yMax()) // 2, []).append(rail)
    stacks = {}
    for box in vias:
        x, y = box.getViaXY()
        stacks.setdefault(y, []).append(box)
    result = []
    for strap in straps:
        x0, x1 = strap.xMin(), strap.xMax()
        xc = (x0 + x1) // 2
        for end, sign in ((strap.yMin(), -1), (strap.yMax(), 1)):
            # The rail that the strap crosses next to this end, and the one
            # beyond it that it stops short of
            inside = [y for y in centres if strap.yMin() <= y <= strap.yMax() and abs(y - end) < pitch]
            if not inside:
                continue
            crossed = min(inside, key=lambda y: abs(y - end))
            target = crossed + sign * pitch
            if target not in by_y or (sign < 0 and target >= end) or (sign > 0 and target <= end):
                continue
            if not any(r.xMin() <= x0 and r.xMax() >= x1 for r in by_y[target]):
                continue
            template = [b for b in stacks.get(crossed, []) if x0 <= b.getViaXY()[0] <= x1]
            if not template or any(x0 <= b.getViaXY()[0] <= x1 for b in stacks.get(target, [])):
                continue
            # Metal patches that pdngen added to the stack for the minimum area
            patches = [b for b in fills if x0 <= (b.xMin() + b.xMax()) // 2 <= x1
                       and b.yMin() <= crossed <= b.yMax()]
            dy = target - crossed
            new_end = end + dy
            strap_rect = (x0, min(end, new_end), x1, max(end, new_end))
            result.append({"net": net.getName(), "x": xc, "from": crossed, "to": target, "dy": dy,
                           "template": template, "patches": patches, "strap": strap_rect, "strap_box": strap})
    return result


def feed_shapes(feed):
    shapes = [(STRAP_LAYER, feed["strap"])]
    for box in feed["patches"]:
        shapes.append((box.getTechLayer().getName(), box_rect(box, 0, feed["dy"])))
    for box in feed["template"]:
        for layer, rect in via_shapes(box):
            shapes.append((layer, (rect[0], rect[1] + feed["dy"], rect[2], rect[3] + feed["dy"])))
    return shapes


def jumper_sites(block, tech, grid, gaps, net, target, crossed):
    """M3 tracks along a rail where a jumper to the fed rail fits, greedily
    from the west at least JUMPER_STEP apart."""
    via = tech.findVia(JUMPER_VIA)
    layer = tech.findLayer(JUMPER_LAYER)
    if via is None or layer is None:
        raise SystemExit(f"FAIL rail_feed: no via {JUMPER_VIA} or layer {JUMPER_LAYER}")
    tracks = block.findTrackGrid(layer)
    if tracks is None:
        raise SystemExit(f"FAIL rail_feed: no track grid on {JUMPER_LAYER}")
    spans = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == RAIL_LAYER and box.getWireShapeType() == "FOLLOWPIN":
                if (box.yMin() + box.yMax()) // 2 in (target, crossed):
                    spans.append(((box.yMin() + box.yMax()) // 2, box.xMin(), box.xMax()))
    low = [(x0, x1) for y, x0, x1 in spans if y == target]
    high = [(x0, x1) for y, x0, x1 in spans if y == crossed]
    boxes = via.getBoxes()
    enclosure = max(max(-b.yMin(), b.yMax()) for b in boxes if b.getTechLayer().getName() == JUMPER_LAYER)
    half = layer.getWidth() // 2
    last = None
    for x in sorted(tracks.getGridX()):
        if last is not None and x - last < JUMPER_STEP:
            continue
        if not any(a + 100 <= x <= b - 100 for a, b in low) or not any(a + 100 <= x <= b - 100 for a, b in high):
            continue
        shapes = []
        for y in (target, crossed):
            for b in boxes:
                shapes.append((b.getTechLayer().getName(), (b.xMin() + x, b.yMin() + y, b.xMax() + x, b.yMax() + y)))
        y0, y1 = min(target, crossed) - enclosure, max(target, crossed) + enclosure
        shapes.append((JUMPER_LAYER, (x - half, y0, x + half, y1)))
        blocked = False
        for name, rect in shapes:
            for other, owner in grid.near(name, rect, gaps[name]):
                if owner != net.getName() or name != RAIL_LAYER:
                    blocked = True
                    break
            if blocked:
                break
        if blocked:
            continue
        last = x
        yield x, shapes


def add(args):
    source, destination, report = args
    db, block = read(source)
    tech = db.getTech()
    gaps = clearances(tech)
    grid = obstacles(block)
    lines, added, skipped = [], 0, 0
    for net in supply_nets(block):
        swire = net.getSWires()[0]
        for feed in sorted(candidates(block, net), key=lambda f: (f["to"], f["x"])):
            shapes = feed_shapes(feed)
            found = conflicts(grid, gaps, feed["net"], shapes)
            where = f"{feed['net']} x {feed['x'] / 1000:.3f} rail y {feed['to'] / 1000:.3f}"
            if found:
                skipped += 1
                layer, rect, other, owner = found[0]
                lines.append(f"skip {where}: {layer} within {gaps[layer] / 1000:.3f} um of {owner}")
                continue
            x0, y0, x1, y1 = feed["strap"]
            odb.dbSBox_create(swire, tech.findLayer(STRAP_LAYER), x0, y0, x1, y1, feed["strap_box"].getWireShapeType())
            for box in feed["template"]:
                x, y = box.getViaXY()
                via = box.getBlockVia() or box.getTechVia()
                odb.dbSBox_create(swire, via, x, y + feed["dy"], box.getWireShapeType())
            for box in feed["patches"]:
                x0, y0, x1, y1 = box_rect(box, 0, feed["dy"])
                odb.dbSBox_create(swire, box.getTechLayer(), x0, y0, x1, y1, box.getWireShapeType())
            for layer, rect in shapes:
                grid.add(layer, rect, feed["net"])
                lines.append(f"shape {feed['net']} {layer} {rect[0]} {rect[1]} {rect[2]} {rect[3]}")
            lines.append(f"feed {where} from rail y {feed['from'] / 1000:.3f}, {len(feed['template'])} vias, {len(feed['patches'])} patches")
            added += 1
    jumpers = 0
    for net in supply_nets(block):
        swire = net.getSWires()[0]
        pairs = sorted({(f["to"], f["from"]) for f in candidates(block, net)})
        for target, crossed in pairs:
            for x, shapes in jumper_sites(block, tech, grid, gaps, net, target, crossed):
                via = tech.findVia(JUMPER_VIA)
                odb.dbSBox_create(swire, via, x, target, "STRIPE")
                odb.dbSBox_create(swire, via, x, crossed, "STRIPE")
                layer, rect = shapes[-1]
                odb.dbSBox_create(swire, tech.findLayer(layer), rect[0], rect[1], rect[2], rect[3], "STRIPE")
                for layer, rect in shapes:
                    grid.add(layer, rect, net.getName())
                    lines.append(f"shape {net.getName()} {layer} {rect[0]} {rect[1]} {rect[2]} {rect[3]}")
                lines.append(f"jumper {net.getName()} x {x / 1000:.3f} rail y {target / 1000:.3f} to rail y {crossed / 1000:.3f}")
                jumpers += 1
    summary = f"rail feeds: {added} stacks added, {skipped} skipped for another net's shape, {jumpers} jumpers"
    with open(report, "w") as file:
        file.write("# Written by flow/lib/rail_feed.py add\n")
        file.write("\n".join(lines + [summary]) + "\n")
    print(summary)
    odb.write_db(db, destination)


def check(args):
    path, report, result = args
    db, block = read(path)
    gaps = clearances(db.getTech())
    grid = obstacles(block)
    own = Grid()
    for net in supply_nets(block):
        for swire in net.getSWires():
            for box in swire.getWires():
                for layer, rect in sbox_shapes(box):
                    own.add(layer, rect, net.getName())
    failures, shapes = [], 0
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        lines = []
        failures.append(f"FAIL cannot read {report}: {error}")
    for line in lines:
        words = line.split()
        if not words or words[0] in ("#", "feed", "skip", "rail", "jumper"):
            continue
        if words[0] != "shape" or len(words) != 7:
            failures.append(f"FAIL unparsed line: {line}")
            continue
        shapes += 1
        net, layer = words[1], words[2]
        rect = tuple(int(word) for word in words[3:])
        if not any(other == rect and owner == net for other, owner in own.near(layer, rect, 0)):
            failures.append(f"FAIL {net} {layer} {rect} is not a shape of {net} in the database")
        for layer_, rect_, other, owner in conflicts(grid, gaps, net, [(layer, rect)]):
            failures.append(f"FAIL {net} {layer} {rect} is within {gaps[layer] / 1000:.3f} um of {owner} {other}")
    if shapes == 0 and not failures:
        failures.append(f"FAIL {report} lists no feed shape")
    verdict = f"{'FAIL' if failures else 'PASS'} rail_feed: {shapes} shapes read back, {len(failures)} failures"
    with open(result, "w") as file:
        file.write("\n".join(failures + [verdict]) + "\n")
    print(verdict)
    return 1 if failures else 0


def main():
    args = arguments()
    if len(args) == 4 and args[0] == "add":
        add(args[1:])
        return 0
    if len(args) == 4 and args[0] == "check":
        return check(args[1:])
    print(__doc__)
    return 2


sys.exit(main())
