#!/usr/bin/env python3
# ============================================================================
# route_detours.py : routed nets far longer than their pins' bounding box
# ============================================================================
# Usage: route_detours.py DEF [MIN_UM] [RATIO]
#
# Reads a routed DEF and lists every net whose routed wire length (the sum of
# its wire segments, vias not counted) is over MIN_UM (1,000 um) and over RATIO
# (3) times the half perimeter of the box around its pins. A pin stands at its
# cell's origin or at the port's placed point, so the box is exact to a cell's
# size. The listing is a report for reading congestion detours, not a check:
# it passes no judgement and exits 1 only when the DEF has no routed net.
import re
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: route_detours.py DEF [MIN_UM] [RATIO]")
    min_um = float(sys.argv[2]) if len(sys.argv) > 2 else 1000.0
    ratio = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
    units = 1000
    place = {}
    ports = {}
    nets = []
    section = None
    current = None
    port = None
    for line in open(sys.argv[1]):
        text = line.strip()
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            units = int(match.group(1))
        for name in ("COMPONENTS", "PINS", "NETS"):
            if text.startswith(name + " "):
                section = name
            elif text.startswith("END " + name):
                section = None
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", text)
            if match:
                place[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif section == "PINS":
            if text.startswith("- "):
                port = text.split()[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if match and port:
                ports[port] = (int(match.group(1)), int(match.group(2)))
        elif section == "NETS":
            if text.startswith("- "):
                current = {"name": text.split()[1], "pins": [], "length": 0,
                           "clock": False}
                nets.append(current)
            if current is None:
                continue
            if "USE CLOCK" in text:
                current["clock"] = True
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                if inst == "PIN":
                    current["pins"].append(ports.get(pin))
                elif not re.match(r"-?\d+$", inst) and inst != "*":
                    current["pins"].append(place.get(inst))
            match = re.search(r"(?:Metal\d|TopMetal\d) \( (-?\d+) (-?\d+) \) "
                              r"\( (-?\d+|\*) (-?\d+|\*)", text)
            if match:
                x1, y1 = int(match.group(1)), int(match.group(2))
                x2 = x1 if match.group(3) == "*" else int(match.group(3))
                y2 = y1 if match.group(4) == "*" else int(match.group(4))
                current["length"] += abs(x2 - x1) + abs(y2 - y1)
    routed = [net for net in nets if net["length"] > 0]
    if not routed:
        sys.exit("route_detours.py: no routed net in " + sys.argv[1])
    rows = []
    for net in routed:
        points = [point for point in net["pins"] if point is not None]
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        box = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        length = net["length"] / units
        if length > min_um and length > ratio * max(box, 1.0):
            rows.append((length, box, net["clock"], net["name"]))
    rows.sort(reverse=True)
    print("%d routed nets; %d over %.0f um and %.1f times their pin box"
          % (len(routed), len(rows), min_um, ratio))
    print("%10s %10s %6s  %s" % ("length_um", "box_um", "clock", "net"))
    for length, box, clock, name in rows:
        print("%10.0f %10.0f %6s  %s" % (length, box, "yes" if clock else "no", name))


main()
