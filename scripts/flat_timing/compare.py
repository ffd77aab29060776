#!/usr/bin/env python3
# ============================================================================
# compare.py : partition pin slack, views against flat
# ============================================================================
# compare.py OUTDIR MARGIN MODE..., on the sessions that compare.sh ran.

import sys
from pathlib import Path

CORNERS = ("slow", "fast")
FORMS = ("flat", "view")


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


def read_pins(folder):
    table = folder / "pins.tsv"
    if not table.is_file():
        raise Unreadable(f"no pin table in {folder}")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "direction", "setup_ns", "hold_ns", "leaves"]:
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


def compare(out, margin, mode, corner, over):
    folders = {form: out / f"{mode}_{corner}_{form}" for form in FORMS}
    summaries = {form: read_summary(folders[form]) for form in FORMS}
    pins = {form: read_pins(folders[form]) for form in FORMS}
    for form in FORMS:
        if int(summaries[form]["partition_pins"]) != len(pins[form]):
            raise Unreadable(f"{folders[form]}: the summary and the pin table disagree")
        if summaries[form].get("mode") != mode:
            raise Unreadable(f"{folders[form]} timed mode {summaries[form].get('mode')}, not {mode}")
    view = f"quadrant_{mode}_{corner}.lib"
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
    row["shared"] = int(summaries["flat"]["shared_drivers"])
    row["verdict"] = "PASS" if (row["missing"] == 0 and abs(row["setup"][2]) <= margin
                                and abs(row["hold"][2]) <= margin) else "FAIL"
    return row


def main():
    if len(sys.argv) < 4:
        print("usage: compare.py OUTDIR MARGIN MODE...", file=sys.stderr)
        return 2
    out = Path(sys.argv[1])
    margin = float(sys.argv[2])
    modes = sys.argv[3:]

    header = ("mode", "corner", "pins", "setup_view", "setup_flat", "setup_diff", "hold_view",
              "hold_flat", "hold_diff", "untimed", "verdict", "largest hold difference at")
    layout = "{:<8} {:<7} {:>5} {:>10} {:>10} {:>10} {:>9} {:>9} {:>9} {:>7} {:<7} {}"
    lines = [layout.format(*header)]
    over = []
    failed = False
    for mode in modes:
        for corner in CORNERS:
            try:
                row = compare(out, margin, mode, corner, over)
            except (Unreadable, KeyError, ValueError) as error:
                failed = True
                lines.append(layout.format(mode, corner, "-", "-", "-", "-", "-", "-", "-", "-", "CRASH",
                                           str(error)))
                continue
            failed = failed or row["verdict"] != "PASS"
            setup_view, setup_flat, setup_diff, _ = row["setup"]
            hold_view, hold_flat, hold_diff, hold_pin = row["hold"]
            lines.append(layout.format(mode, corner, row["pins"], show(setup_view), show(setup_flat),
                                       f"{setup_diff:+.3f}", show(hold_view), show(hold_flat),
                                       f"{hold_diff:+.3f}", row["missing"], row["verdict"], hold_pin))

    lines.append("")
    lines.append(f"Slack in ns at the partition pins. A difference is view less flat at one pin, the largest")
    lines.append(f"over all pins. Margin {margin:.3f} ns; {len(over)} pin checks over it or untimed in one form.")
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
