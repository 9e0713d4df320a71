#!/usr/bin/env python3
"""Bump feed points on the top's M9 straps, for signoff's static IR drop."""
import argparse
import math
import re
import sys


class InputError(Exception):
    pass


def statements(lines):
    text = []
    for line in lines:
        if line.lstrip().startswith("#"):
            continue
        if not text and line.lstrip().startswith("END "):
            yield line
            continue
        text.append(line)
        if ";" in line:
            yield " ".join(text)
            text = []


def read_def(path):
    units, die, nets = None, None, {}
    with open(path) as file:
        lines = iter(file)
        for statement in statements(lines):
            words = statement.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "SPECIALNETS":
                nets = read_special_nets(statements(lines))
                break
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA before SPECIALNETS")
    return units, die, nets


def read_special_nets(block):
    nets = {}
    for statement in block:
        words = statement.replace(";", " ; ").split()
        if words[:2] == ["END", "SPECIALNETS"]:
            return nets
        if words[0] != "-":
            continue
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        nets[words[1]] = {"use": use, "wires": list(wires(words))}
    raise InputError("SPECIALNETS has no END")


def wires(words):
    """Wire segments as (layer, width, (x0, y0), (x1, y1)) and RECT shapes as
    (layer, None, corner, corner), in database units."""
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            if word == "SHIELD":
                index += 1
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
            while index < len(words) and words[index] == "+":
                index += 3
            points = []
            while index < len(words) and words[index] == "(":
                close = words.index(")", index)
                x, y = words[index + 1:index + 3]
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index = close + 1
            for start, end in zip(points, points[1:]):
                yield layer, width, start, end
            continue
        if word == "RECT" and index + 10 < len(words):
            layer = words[index + 1]
            corners = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
            yield layer, None, tuple(corners[:2]), tuple(corners[2:])
            index += 10
            continue
        index += 1


def straps_on(net, layer, units):
    """The net's straps on the layer as (left, bottom, right, top) in um."""
    boxes = []
    for on, width, start, end in net["wires"]:
        if on != layer:
            continue
        (x0, x1), (y0, y1) = sorted((start[0], end[0])), sorted((start[1], end[1]))
        if width is not None:
            if x0 == x1 and y0 != y1:
                x0, x1 = x0 - width / 2, x1 + width / 2
            elif y0 == y1 and x0 != x1:
                y0, y1 = y0 - width / 2, y1 + width / 2
            else:
                continue
        boxes.append(tuple(value / units for value in (x0, y0, x1, y1)))
    return sorted(boxes)


def strap_pitch(boxes):
    centres = sorted({round((box[0] + box[2]) / 2, 3) for box in boxes if box[3] - box[1] > box[2] - box[0]})
    if len(centres) < 2:
        centres = sorted({round((box[1] + box[3]) / 2, 3) for box in boxes if box[2] - box[0] > box[3] - box[1]})
    gaps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    return gaps[0] if gaps else None


def sites(die, pitch, pad):
    """Bump centres of the largest array at this pitch whose pads stay inside the die."""
    left, bottom, right, top = die
    columns = int((right - left - pad) // pitch) + 1
    rows = int((top - bottom - pad) // pitch) + 1
    if columns < 1 or rows < 1:
        raise InputError(f"a {pad:g} um pad does not fit on the die")
    x0 = (left + right) / 2 - (columns - 1) * pitch / 2
    y0 = (bottom + top) / 2 - (rows - 1) * pitch / 2
    return [(column, row, x0 + column * pitch, y0 + row * pitch) for row in range(rows) for column in range(columns)]


def feed_points(boxes, x, y, pad, step):
    """Points along each strap whose whole width lies under the pad, every
    step um over the pad and clipped to the strap's ends."""
    half = pad / 2
    points = []
    for left, bottom, right, top in boxes:
        upright = top - bottom > right - left
        across, along = ((left, right), (bottom, top)) if upright else ((bottom, top), (left, right))
        centre, reach = (x, y) if upright else (y, x)
        if across[0] < centre - half - 1e-6 or across[1] > centre + half + 1e-6:
            continue
        first, last = max(reach - half, along[0]), min(reach + half, along[1])
        if first > last:
            continue
        count = int(math.floor((last - first) / step + 1e-6)) + 1
        offset = (last - first - (count - 1) * step) / 2
        middle = (across[0] + across[1]) / 2
        for index in range(count):
            position = first + offset + index * step
            points.append((middle, position) if upright else (position, middle))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/fgx_top/7_feed.def")
    parser.add_argument("-o", "--output", default="signoff/fgx_top_power.toml")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of the square bump pad in um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap in um")
    arguments = parser.parse_args()

    try:
        units, die, nets = read_def(arguments.def_file)
        supplies = {use: sorted(name for name, net in nets.items() if net["use"] == use) for use in ("POWER", "GROUND")}
        for use, names in supplies.items():
            if len(names) != 1:
                raise InputError(f"{arguments.def_file}: expected one {use} net in SPECIALNETS, found {len(names)}")
        power, ground = supplies["POWER"][0], supplies["GROUND"][0]

        straps = {name: straps_on(nets[name], arguments.layer, units) for name in (power, ground)}
        for name, found in straps.items():
            if not found:
                raise InputError(f"{arguments.def_file}: {name} has no {arguments.layer} strap")
        grid = {name: strap_pitch(found) for name, found in straps.items()}

        die_um = tuple(value / units for value in die)
        sources = {power: [], ground: []}
        for column, row, x, y in sites(die_um, arguments.pitch, arguments.pad):
            name = power if (column + row) % 2 == 0 else ground
            points = feed_points(straps[name], x, y, arguments.pad, arguments.step)
            if not points:
                raise InputError(f"bump {name} at ({x:.3f}, {y:.3f}) um has no {arguments.layer} strap of {name} under its {arguments.pad:g} um pad")
            sources[name].extend(points)
        for name, points in sources.items():
            if not points:
                raise InputError(f"no bump of the array falls to {name}")
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        return 1

    bumps = len(sites(die_um, arguments.pitch, arguments.pad))
    if grid[power] == grid[ground] and grid[power]:
        straps_text = f"{arguments.layer} straps of each net at {grid[power]:g} um pitch"
    else:
        straps_text = f"{arguments.layer} straps of " + " and ".join(
            f"{name} at {grid[name]:g} um pitch" if grid[name] else f"{name} a single one" for name in (power, ground))
    with open(arguments.output, "w") as file:
        file.write(f"# Generated by scripts/bump_sources.py from a {die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um die "
                   f"with {straps_text}\n")
        file.write(f"# {bumps} bumps at {arguments.pitch:g} um pitch in a checkerboard centred on the die, {arguments.pad:g} um pads, "
                   f"feed points every {arguments.step:g} um along each strap under a pad\n")
        file.write("[power.sources]\n")
        for name in (power, ground):
            file.write(f"{name} = [\n")
            for x, y in sources[name]:
                file.write(f'  ["{arguments.layer}", {x:.3f}, {y:.3f}],\n')
            file.write("]\n")
    print(f"{bumps} bumps, {len(sources[power])} {power} and {len(sources[ground])} {ground} feed points written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
