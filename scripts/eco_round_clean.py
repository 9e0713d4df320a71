#!/usr/bin/env python3
"""Exit 0 when an ECO round's summary shows nothing left to repair."""
import argparse
import re
import sys

FIELDS = {
    "setup": r"^worst setup slack \(ps\): (-?[0-9.]+)$",
    "hold": r"^worst hold slack \(ps\): (-?[0-9.]+)$",
    "slew": r"^slew violations: ([0-9]+)$",
    "capacitance": r"^capacitance violations: ([0-9]+)$",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary")
    parser.add_argument("--hold-floor", type=float, required=True)
    args = parser.parse_args()
    try:
        text = open(args.summary).read()
    except OSError as error:
        print(f"ECO summary unreadable: {error}")
        return 1
    values = {}
    for name, pattern in FIELDS.items():
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            print(f"ECO summary {args.summary}: {len(found)} lines for {name}, 1 expected")
            return 1
        values[name] = float(found[0])
    left = []
    if values["setup"] < 0:
        left.append(f"setup {values['setup']:.1f} ps")
    if values["hold"] < args.hold_floor:
        left.append(f"hold {values['hold']:.1f} ps under {args.hold_floor:.1f}")
    if values["slew"]:
        left.append(f"{values['slew']:.0f} slew violations")
    if values["capacitance"]:
        left.append(f"{values['capacitance']:.0f} capacitance violations")
    if left:
        print("ECO left " + ", ".join(left))
        return 1
    print(f"ECO left nothing: setup {values['setup']:.1f} ps, hold {values['hold']:.1f} ps, no slew or capacitance violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
