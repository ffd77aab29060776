#!/usr/bin/env python3
# ============================================================================
# compare.py : pin and port slack, views against flat
# ============================================================================
# compare.py [--level sparse_conv] [--corners "slow typ fast"] OUTDIR MARGIN
# MODE..., on the sessions that compare.sh ran, or compare_top.sh with
# --level sparse_conv. The corners default to slow and fast.

import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
FORMS = ("flat", "view")

# Partition pins through the partition's views, or the top's ports on its own
LEVELS = {
    "quadrant": {"header": ["pin", "direction", "setup_ns", "hold_ns", "leaves"],
                 "count": "partition_pins", "noun": "partition pins", "short": "pins"},
    "sparse_conv": {"header": ["port", "direction", "setup_ns", "hold_ns", "clocks"],
                    "count": "top_ports", "noun": "top ports", "short": "ports"},
}


class Unreadable(Exception):
    pass


def read_summary(folder):
    status = folder / "status"
    summary = folder / "summary.txt"
    if not status.is_file():
        raise Unreadable(f"no status in {folder}")
    code = status.read_text().split()[0]
    if code != "0":
        raise Unreadable(f"session {folder.name} exited {code}, see {folder}/session.log")
    if not summary.is_file():
        raise Unreadable(f"no summary in {folder}")
    values = {}
    for line in summary.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) != 2:
            raise Unreadable(f"{summary}: unparsed line '{line}'")
        values.setdefault(words[0], words[1])
    if values.get("complete") != "yes":
        raise Unreadable(f"{summary} is incomplete")
    return values


def read_slack(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: unparsed slack '{text}'")


def read_pins(folder, level):
    table = folder / "pins.tsv"
    if not table.is_file():
        raise Unreadable(f"no pin table in {folder}")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != LEVELS[level]["header"]:
        raise Unreadable(f"{table} has no header")
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Unreadable(f"{table}:{number}: unparsed line '{line}'")
        where = f"{table}:{number}"
        pins[fields[0]] = (fields[1], read_slack(fields[2], where), read_slack(fields[3], where))
    if not pins:
        raise Unreadable(f"{table} lists no pin")
    return pins


def worst(values):
    found = [value for value in values if value is not None]
    return min(found) if found else None


def show(value):
    return "-" if value is None else f"{value:.3f}"


def compare(out, margin, mode, corner, over, level):
    folders = {form: out / f"{mode}_{corner}_{form}" for form in FORMS}
    summaries = {form: read_summary(folders[form]) for form in FORMS}
    pins = {form: read_pins(folders[form], level) for form in FORMS}
    for form in FORMS:
        if int(summaries[form][LEVELS[level]["count"]]) != len(pins[form]):
            raise Unreadable(f"{folders[form]}: the summary and the pin table disagree")
        if summaries[form].get("mode") != mode:
            raise Unreadable(f"{folders[form]} timed mode {summaries[form].get('mode')}, not {mode}")
        if summaries[form].get("corner", "").split("_")[0] != corner:
            raise Unreadable(f"{folders[form]} timed corner {summaries[form].get('corner')}, not {corner}")
    view = f"{level}_{mode}_{corner}.lib"
    if summaries["view"].get("view") != view:
        raise Unreadable(f"{folders['view']} read {summaries['view'].get('view')}, not the view {view}")
    if set(pins["flat"]) != set(pins["view"]):
        raise Unreadable(f"{mode} {corner}: the two forms list different pins")

    row = {"mode": mode, "corner": corner, "pins": len(pins["flat"]), "missing": 0}
    for index, check in ((1, "setup"), (2, "hold")):
        largest = 0.0
        largest_pin = "-"
        for pin in sorted(pins["flat"]):
            flat = pins["flat"][pin][index]
            view = pins["view"][pin][index]
            if flat is None and view is None:
                continue
            if flat is None or view is None:
                row["missing"] += 1
                over.append((mode, corner, check, pin, show(view), show(flat), "untimed in one form"))
                continue
            difference = view - flat
            if abs(difference) > margin:
                over.append((mode, corner, check, pin, show(view), show(flat), f"{difference:+.3f}"))
            if abs(difference) > abs(largest):
                largest = difference
                largest_pin = pin
        row[check] = (worst(value[index] for value in pins["view"].values()),
                      worst(value[index] for value in pins["flat"].values()), largest, largest_pin)
    if level == "quadrant":
        row["shared"] = int(summaries["flat"]["shared_drivers"])
    row["verdict"] = "PASS" if (row["missing"] == 0 and abs(row["setup"][2]) <= margin
                                and abs(row["hold"][2]) <= margin) else "FAIL"
    return row


def main():
    arguments = sys.argv[1:]
    level = "quadrant"
    corners = ["slow", "fast"]
    while arguments[:1] in (["--level"], ["--corners"]) and len(arguments) > 1:
        if arguments[0] == "--level":
            level = arguments[1]
        else:
            corners = arguments[1].split()
        arguments = arguments[2:]
    known = all(corner in CORNERS for corner in corners)
    if len(arguments) < 3 or level not in LEVELS or not corners or not known:
        print('usage: compare.py [--level sparse_conv] [--corners "slow typ fast"] OUTDIR MARGIN MODE...',
              file=sys.stderr)
        return 2
    out = Path(arguments[0])
    margin = float(arguments[1])
    modes = arguments[2:]

    # The top's table names the port of the larger difference, setup or hold.
    last = "largest hold difference at" if level == "quadrant" else "largest difference at"
    header = ("mode", "corner", LEVELS[level]["short"], "setup_view", "setup_flat", "setup_diff", "hold_view",
              "hold_flat", "hold_diff", "untimed", "verdict", last)
    layout = "{:<8} {:<7} {:>5} {:>10} {:>10} {:>10} {:>9} {:>9} {:>9} {:>7} {:<7} {}"
    lines = [layout.format(*header)]
    over = []
    failed = False
    for mode in modes:
        for corner in corners:
            try:
                row = compare(out, margin, mode, corner, over, level)
            except (Unreadable, KeyError, ValueError) as error:
                failed = True
                lines.append(layout.format(mode, corner, "-", "-", "-", "-", "-", "-", "-", "-", "CRASH",
                                           str(error)))
                continue
            failed = failed or row["verdict"] != "PASS"
            setup_view, setup_flat, setup_diff, setup_pin = row["setup"]
            hold_view, hold_flat, hold_diff, hold_pin = row["hold"]
            where = hold_pin
            if level != "quadrant":
                where = f"{setup_pin} (setup)" if abs(setup_diff) > abs(hold_diff) else f"{hold_pin} (hold)"
            lines.append(layout.format(mode, corner, row["pins"], show(setup_view), show(setup_flat),
                                       f"{setup_diff:+.3f}", show(hold_view), show(hold_flat),
                                       f"{hold_diff:+.3f}", row["missing"], row["verdict"], where))

    lines.append("")
    if level == "quadrant":
        lines.append(f"Slack in ns at the partition pins. A difference is view less flat at one pin, the largest")
        lines.append(f"over all pins. Margin {margin:.3f} ns; {len(over)} pin checks over it or untimed in one form.")
    else:
        lines.append(f"Slack in ns at the top ports. A difference is view less flat at one port, the largest")
        lines.append(f"over all ports. Margin {margin:.3f} ns; {len(over)} port checks over it or untimed in one form.")
    left_out = [corner for corner in CORNERS if corner not in corners]
    if left_out:
        noun = "corner" if len(left_out) == 1 else "corners"
        lines.append(f"Views of the {' and '.join(left_out)} {noun} are not compared.")
    text = "\n".join(lines) + "\n"
    (out / "compare.txt").write_text(text)
    with open(out / "over.tsv", "w") as handle:
        handle.write("mode\tcorner\tcheck\tpin\tview_ns\tflat_ns\tdifference_ns\n")
        for entry in over:
            handle.write("\t".join(entry) + "\n")
    print(text, end="")
    print("compare: FAIL" if failed else "compare: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
