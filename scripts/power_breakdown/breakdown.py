#!/usr/bin/env python3
# ============================================================================
# breakdown.py : workload power of a level by part of the design
# ============================================================================
import collections
import csv
import json
import re
import sys


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def report_power(path):
    with open(path) as handle:
        figure = json.load(handle).get("figures", {}).get("power_mw")
    if figure is None:
        sys.exit(f"ERROR {path} gives no power_mw")
    return figure


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: breakdown.py BREAKDOWN_DIR LEVEL [SIGNOFF_REPORT [PARTITION_REPORT]]")
    folder, level = sys.argv[1:3]
    instances = read(f"{folder}/instances.tsv")
    gates = read(f"{folder}/gates.tsv")
    clock_pins = {row["instance"]: float(row["clock_pin_internal_w"])
                  for row in read(f"{folder}/clock_pins.tsv")}
    if not instances or not clock_pins:
        sys.exit(f"ERROR {folder} holds no instances or no register clock pins")

    parts = collections.OrderedDict((name, [0.0, 0.0, 0.0, 0]) for name in (
        "clock tree buffers", "clock gates", "register clock pins", "registers, other pins",
        "hold delay cells", "logic", "macros", "partitions", "physical cells"))
    groups = collections.defaultdict(lambda: [0, 0.0])
    free = collections.defaultdict(lambda: [0, 0.0])
    for row in instances:
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        kind = row["class"]
        if kind == "register":
            if row["instance"] not in clock_pins:
                sys.exit(f"ERROR register {row['instance']} has no clock-pin figure")
            pin = clock_pins[row["instance"]]
            part = parts["register clock pins"]
            part[0] += pin
            part[3] += 1
            parts["registers, other pins"][0] += internal - pin
            parts["registers, other pins"][1] += switching
            parts["registers, other pins"][2] += leakage
            groups[row["group"]][0] += 1
            groups[row["group"]][1] += pin
            if row["group"] in ("clk", "rclk"):
                name = re.sub(r"_reg.*$", "", re.sub(r"\[\d+\]", "[*]", row["instance"]))
                free[name][0] += 1
                free[name][1] += pin
            continue
        name = {"clock_tree": "clock tree buffers", "clock_gate": "clock gates", "macro": "macros",
                "partition": "partitions", "physical": "physical cells"}.get(kind)
        if name is None:
            name = "hold delay cells" if row["cell"].startswith("sg13g2_dlygate") else "logic"
        part = parts[name]
        part[0] += internal
        part[1] += switching
        part[2] += leakage
        part[3] += 1

    total = sum(sum(part[:3]) for part in parts.values())
    # The parts must add up to the sign-off run's own figure, less the
    # partitions' own runs at a top.
    if len(sys.argv) >= 4:
        figure = report_power(sys.argv[3])
        partitions = parts["partitions"][3]
        if partitions:
            if len(sys.argv) != 5:
                sys.exit("ERROR a top needs its partition's sign-off report as well")
            figure -= partitions * report_power(sys.argv[4])
        if abs(total * 1e3 - figure) > 1e-3 * figure:
            sys.exit(f"ERROR the parts add up to {total*1e3:.3f} mW, sign-off gives {figure:.3f} mW")
    print(f"Workload power of {level} by part, typical corner (mW)")
    print()
    print(f"{'part':<24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for name, (internal, switching, leakage, count) in parts.items():
        if count == 0:
            continue
        part_total = internal + switching + leakage
        print(f"{name:<24} {count:>7} {internal*1e3:>9.3f} {switching*1e3:>9.3f} {leakage*1e3:>8.4f} "
              f"{part_total*1e3:>8.3f} {100*part_total/total:>5.1f}%")
    sums = [sum(part[index] for part in parts.values()) for index in range(3)]
    print(f"{'total':<24} {'':>7} {sums[0]*1e3:>9.3f} {sums[1]*1e3:>9.3f} {sums[2]*1e3:>8.4f} {total*1e3:>8.3f}")
    clock = sum(sum(parts[name][:3]) for name in ("clock tree buffers", "clock gates", "register clock pins"))
    print(f"clock network (tree, gates, register clock pins): {clock*1e3:.3f} mW, {100*clock/total:.1f}%")
    print()

    roots = {"clk", "rclk", "tck"}
    registers = sum(count for count, _ in groups.values())
    gated = sum(count for name, (count, _) in groups.items() if name not in roots and name != "unclocked")
    print(f"registers: {registers}, behind a clock gate: {gated} ({100*gated/registers:.1f}%)")
    for name in sorted(roots & set(groups)):
        print(f"registers on the free clock {name}: {groups[name][0]}, clock pins {groups[name][1]*1e3:.3f} mW")
    if "unclocked" in groups:
        print(f"registers without a traced clock: {groups['unclocked'][0]}")
    print()

    print("Registers on the free clocks by name, the twelve largest")
    print()
    print(f"{'registers':<48} {'regs':>5} {'clk pins mW':>11}")
    for name, (count, power) in sorted(free.items(), key=lambda item: -item[1][1])[:12]:
        print(f"{name:<48} {count:>5} {power*1e3:>11.4f}")
    print()

    print("Clock gate groups by register clock-pin power (enable duty on the workload)")
    print()
    print(f"{'gate':<48} {'regs':>5} {'enable':>7} {'gclk/clk':>8} {'clk pins mW':>11}")
    rows = []
    for gate in gates:
        count, power = groups.get(gate["gate"], [0, 0.0])
        clock = float(gate["clk_per_s"])
        ratio = float(gate["gclk_per_s"]) / clock if clock else 0.0
        rows.append((power, gate["gate"], count, float(gate["enable_duty"]), ratio))
    for power, name, count, duty, ratio in sorted(rows, reverse=True):
        print(f"{name.replace(chr(92), ''):<48} {count:>5} {duty:>7.3f} {ratio:>8.3f} {power*1e3:>11.4f}")


if __name__ == "__main__":
    main()
