#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summarize.py  Verdict of a strict antenna report
# ----------------------------------------------------------------------------
"""summarize.py REPORT [LIMIT]: one PASS or FAIL line per finding, exit 1 on a miss."""

import math
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
LAYER_TAGS = ("m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio")
SUM_TAGS = ("m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
VIA_SUM_TAGS = ("sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2")
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"])
DECK_LIMIT = 200.0
NEAR_UM = 5.0

SHAPE = re.compile(r"^(polygon|box): \((.*)\)$")
TAGGED = re.compile(r"^\[#(\w+)\] float: (\S+)$")


class Unparsed(Exception):
    pass


def read_shape(text):
    match = SHAPE.match(text)
    if not match:
        raise Unparsed(f"value '{text[:60]}'")
    hull = match.group(2).split("/")[0]
    points = [tuple(float(number) for number in pair.split(",")) for pair in hull.split(";")]
    if len(points) < 2 or any(len(point) != 2 for point in points):
        raise Unparsed(f"shape '{text[:60]}'")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_items(path):
    root = ElementTree.parse(path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Unparsed("report without categories or items")
    names = {entry.findtext("name") for entry in categories.findall("category")}
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        raise Unparsed(f"report lacks rules {' '.join(missing[:4])}")
    top = root.findtext("top-cell") or ""

    markers = []
    for index, item in enumerate(items.findall("item")):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = item.find("values")
        if rule not in RULES or values is None:
            raise Unparsed(f"item {index} of rule '{rule}'")
        shape = None
        tags = {}
        for value in values.findall("value"):
            text = (value.text or "").strip()
            tagged = TAGGED.match(text)
            if tagged:
                number = float(tagged.group(2))
                if not math.isfinite(number):
                    raise Unparsed(f"item {index}: {text}")
                tags[tagged.group(1)] = number
            elif shape is None:
                shape = read_shape(text)
            else:
                raise Unparsed(f"item {index}: second shape '{text[:60]}'")
        if shape is None:
            raise Unparsed(f"item {index} of {rule} has no shape")
        markers.append({"rule": rule, "cell": cell, "box": shape, "tags": tags})
    return top, markers


def layer_span(tags):
    used = [metal for metal, tag in zip(METALS, LAYER_TAGS) if tags.get(tag, 0.0) > 0.0]
    return f"Metal1-{used[-1]}" if used and used[-1] != "Metal1" else "Metal1"


def layer_parts(tags):
    return ", ".join(f"{metal} {tags[tag]:.1f}" for metal, tag in zip(METALS, LAYER_TAGS)
                     if tags.get(tag, 0.0) > 0.0)


def group_places(gates):
    """Gates of one cell with the same layer ratios, within NEAR_UM of each other."""
    places = []
    for gate in sorted(gates, key=lambda entry: (entry["cell"], entry["centre"])):
        key = tuple(round(gate["tags"].get(tag, 0.0), 2) for tag in LAYER_TAGS)
        for place in places:
            if place["cell"] != gate["cell"] or place["key"] != key:
                continue
            if any(math.dist(gate["centre"], other["centre"]) <= NEAR_UM for other in place["gates"]):
                place["gates"].append(gate)
                break
        else:
            places.append({"cell": gate["cell"], "key": key, "gates": [gate]})
    for place in places:
        boxes = [gate["box"] for gate in place["gates"]]
        place["centre"] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                           (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        place["ratio"] = max(gate["ratio"] for gate in place["gates"])
        place["markers"] = sum(len(gate["rules"]) for gate in place["gates"])
        place["tags"] = place["gates"][0]["tags"]
    return sorted(places, key=lambda place: -place["ratio"])


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__.strip())
        return 2
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 220.0
    lines = []

    try:
        top, markers = read_items(sys.argv[1])
    except (OSError, ElementTree.ParseError, Unparsed, ValueError) as error:
        print(f"FAIL strict_antenna_report     {error}")
        return 1

    # Metal sums under Ant.b, every other rule as it stands
    gates = {}
    others = {}
    for marker in markers:
        rule = marker["rule"]
        if not rule.startswith("Ant.b_"):
            others.setdefault(rule, []).append(marker)
            continue
        metal = rule[len("Ant.b_"):]
        tag = SUM_TAGS[METALS.index(metal)]
        if tag not in marker["tags"]:
            print(f"FAIL strict_antenna_report     {rule} marker in {marker['cell']} carries no {tag}")
            return 1
        ratio = marker["tags"][tag]
        box = marker["box"]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        gate = gates.setdefault((marker["cell"], box), {
            "cell": marker["cell"], "box": box, "centre": centre, "tags": {},
            "ratio": 0.0, "rules": []})
        gate["rules"].append(rule)
        gate["ratio"] = max(gate["ratio"], ratio)
        for name in LAYER_TAGS:
            gate["tags"][name] = max(gate["tags"].get(name, 0.0), marker["tags"].get(name, 0.0))

    places = group_places(gates.values())
    failed = any(place["ratio"] > limit for place in places) or bool(others)

    if places:
        worst = places[0]
        verdict = "FAIL" if worst["ratio"] > limit else "PASS"
        lines.append(f"{verdict} strict_antenna_ratio      {worst['ratio']:.1f} over {layer_span(worst['tags'])} "
                     f"(at most {limit:g}) in {worst['cell']} at {worst['centre'][0]:.2f} "
                     f"{worst['centre'][1]:.2f}: {layer_parts(worst['tags'])}")
    else:
        lines.append(f"PASS strict_antenna_ratio      no metal sum at {DECK_LIMIT:g} or over")

    for place in places:
        verdict = "FAIL" if place["ratio"] > limit else "PASS"
        count = len(place["gates"])
        lines.append(f"{verdict} place {place['cell']:<16} {place['centre'][0]:10.2f} {place['centre'][1]:10.2f}  "
                     f"{place['ratio']:7.1f}  {layer_span(place['tags']):<16} "
                     f"{count} gate{'s' if count > 1 else ''}, {place['markers']} markers"
                     f"{'' if place['ratio'] > limit else ', may stand'}")

    for rule, found in sorted(others.items()):
        marker = found[0]
        box = marker["box"]
        values = " ".join(f"{name} {value:.2f}" for name, value in marker["tags"].items()
                          if name in VIA_SUM_TAGS)
        lines.append(f"FAIL {rule:<25} {len(found)} markers, first in {marker['cell']} at "
                     f"{(box[0] + box[2]) / 2:.2f} {(box[1] + box[3]) / 2:.2f} {values}".rstrip())

    lines.append(f"{'FAIL' if failed else 'PASS'} strict_antenna            {len(markers)} markers in {top}, "
                 f"{len(places)} places at {DECK_LIMIT:g} or over, "
                 f"{sum(place['ratio'] > limit for place in places)} over {limit:g}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
