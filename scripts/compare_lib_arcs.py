#!/usr/bin/env python3
"""Compares the timing arcs of two Liberty timing models of one block, as
write_timing_model writes them: the pins, each pin's arcs (related pin,
timing type and sense) and, table by table, the largest difference of the
values. Used for the integration notes' comparison of two releases' views.

  python3 scripts/compare_lib_arcs.py OLD.lib NEW.lib

Prints one line per kind of table with the largest difference and where it
is, the pins and arcs that only one model has, and a last line
'arcs: N in both, M only in OLD, K only in NEW'. Exit status 1 when the
arcs differ in kind (not in value), 2 when a file cannot be read.
"""
import re
import sys

GROUP = re.compile(r'^\s*([A-Za-z_][\w]*)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][\w]*)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\(')


def numbers(text):
    """The numbers of a values(...) statement."""
    return [float(x) for x in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', text.split("values", 1)[1])]


def parse(path):
    """Pins with their arcs: {pin: {(related, type, sense): {table: [values]}}}
    and pin attributes {pin: {name: value}}."""
    pins, attributes = {}, {}
    stack = []
    arc = None
    table = None
    collecting = None
    with open(path) as file:
        for line in file:
            if collecting is not None:
                collecting.append(line)
                if ");" in line:
                    arc_tables[table] = numbers(" ".join(collecting))
                    collecting = None
                continue
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2)
                stack.append((kind, name))
                if kind in ("pin", "bus") and len(stack) >= 2:
                    attributes.setdefault(name, {})
                if kind == "timing":
                    arc = {"related_pin": "", "timing_type": "combinational", "timing_sense": ""}
                    arc_tables = {}
                elif arc is not None and kind not in ("timing",):
                    table = kind
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue
            if "}" in line and "{" not in line:
                if stack:
                    kind, name = stack.pop()
                    if kind == "timing":
                        pin = current_pin(stack)
                        key = (arc["related_pin"], arc["timing_type"], arc["timing_sense"])
                        pins.setdefault(pin, {})
                        suffix = 0
                        while (key + (suffix,)) in pins[pin]:
                            suffix += 1
                        pins[pin][key + (suffix,)] = arc_tables
                        arc = None
                continue
            if arc is not None and VALUES.search(line):
                collecting = [line]
                if ");" in line:
                    arc_tables[table] = numbers(line)
                    collecting = None
                continue
            match = ATTRIBUTE.match(line)
            if match:
                if arc is not None and match.group(1) in arc:
                    arc[match.group(1)] = match.group(2)
                elif arc is None and stack and stack[-1][0] == "pin":
                    attributes.setdefault(stack[-1][1], {})[match.group(1)] = match.group(2)
    return pins, attributes


def current_pin(stack):
    for kind, name in reversed(stack):
        if kind in ("pin", "bus"):
            return name
    return ""


def main(args):
    if len(args) != 2:
        print(__doc__)
        return 2
    try:
        old, old_attributes = parse(args[0])
        new, new_attributes = parse(args[1])
    except OSError as error:
        print(f"FAIL compare_lib_arcs: {error}")
        return 2
    both = only_old = only_new = 0
    worst = {}
    status = 0
    for pin in sorted(set(old) | set(new)):
        arcs_old, arcs_new = old.get(pin, {}), new.get(pin, {})
        for key in sorted(set(arcs_old) | set(arcs_new)):
            if key not in arcs_new:
                only_old += 1
                print(f"only in old: {pin} {key[:3]}")
                status = 1
                continue
            if key not in arcs_old:
                only_new += 1
                print(f"only in new: {pin} {key[:3]}")
                status = 1
                continue
            both += 1
            for table in sorted(set(arcs_old[key]) | set(arcs_new[key])):
                a, b = arcs_old[key].get(table), arcs_new[key].get(table)
                if a is None or b is None or len(a) != len(b):
                    print(f"table {table} differs in shape: {pin} {key[:3]}")
                    status = 1
                    continue
                difference = max(abs(x - y) for x, y in zip(a, b)) if a else 0.0
                kind = f"{key[1]} {table}"
                if kind not in worst or difference > worst[kind][0]:
                    worst[kind] = (difference, pin, key[0])
    for kind in sorted(worst):
        difference, pin, related = worst[kind]
        print(f"largest change of {kind}: {difference:.4f} at {pin} (related {related or '-'})")
    changed = sorted(pin for pin in set(old_attributes) & set(new_attributes)
                     if old_attributes[pin].get("direction") != new_attributes[pin].get("direction"))
    for pin in changed:
        print(f"direction differs: {pin}")
        status = 1
    print(f"arcs: {both} in both, {only_old} only in old, {only_new} only in new")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
