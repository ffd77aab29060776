#!/usr/bin/env python3
# ============================================================================
# summarize.py : markers of a KLayout report, one line each, and a verdict
# ============================================================================
# summarize.py LYRDB CATEGORY... prints each marker with its cell and the
# centre of its box in um, then one PASS or FAIL line a category. A two-layer
# check reports a pair of edges once from each side; the pair is counted once.
# It exits 1 on any marker, on a category missing from the report, and on a
# report or value that can't be read.
import re
import sys
import xml.etree.ElementTree as ET


def points(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
    if len(numbers) < 4 or len(numbers) % 2:
        raise ValueError(f"unread marker value: {text}")
    return sorted(zip(numbers[0::2], numbers[1::2]))


def main():
    if len(sys.argv) < 3:
        print("usage: summarize.py LYRDB CATEGORY...")
        return 2
    path, wanted = sys.argv[1], sys.argv[2:]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL report not read: {error}")
        return 1
    names = {node.findtext("name", "").strip("'") for node in root.iter("category")}
    counts = {name: 0 for name in wanted}
    seen = set()
    failed = False
    for name in wanted:
        if name not in names:
            print(f"FAIL {name} missing from the report")
            failed = True
    items = root.find("items")
    for item in ([] if items is None else items.findall("item")):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        if not values:
            print(f"FAIL marker of {category} without a value")
            failed = True
            continue
        try:
            corners = points(values[0])
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
            continue
        key = (category, cell, tuple(corners))
        if key in seen:
            continue
        seen.add(key)
        xs, ys = [x for x, _ in corners], [y for _, y in corners]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        print(f"marker {category} in {cell} at ({x:.2f}, {y:.2f})")
        counts[category] = counts.get(category, 0) + 1
    for name, count in counts.items():
        print(f"{'PASS' if count == 0 else 'FAIL'} {name} {count}")
        failed = failed or count > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
