"""The kit's DRC markers in the windows round the neighbour's bus, less
those the same windows of the top alone give."""
import collections
import sys
import xml.etree.ElementTree as ElementTree


def markers(path):
    found = collections.Counter()
    for item in ElementTree.parse(path).getroot().iter("item"):
        values = item.find("values")
        shapes = tuple(value.text for value in values) if values is not None else ()
        found[(item.findtext("category").strip("'"), shapes)] += 1
    return found


def main():
    merged, alone = sys.argv[1:3]
    try:
        with_bus = markers(merged)
        without = markers(alone)
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL neighbour_drc: {error}")
        return 1
    new = with_bus - without
    if new:
        rules = collections.Counter(rule for rule, _ in new.elements())
        first = next(iter(new))
        print(f"FAIL neighbour_drc: {sum(new.values())} markers beyond the top's own "
              f"({', '.join(f'{rule} {count}' for rule, count in rules.most_common())}), "
              f"first {first[0]} at {first[1][0] if first[1] else '?'}")
        return 1
    print(f"PASS neighbour_drc: no marker beyond the top's own {sum(without.values())} in the windows "
          f"({sum(with_bus.values())} with the bus)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
