#!/usr/bin/env python3
# ============================================================================
# compare.py : stage timing table against a sign-off run
# ============================================================================
"""Usage: compare.py TABLE SIGNOFF_DIR

TABLE is a stage summary of flow/lp/stage_timing.tcl and SIGNOFF_DIR a sign-off
run folder with its report.json.
"""

import json
import math
import pathlib
import re
import sys

LIMIT_NS = 0.02
CORNERS = ("slow", "fast")
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
FIGURE = re.compile(r"^(setup|hold)_slack_(.+)_((?:slow|typ|fast)_[^_]+_[^_]+)_ns$")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_table(path, faults):
    """{(mode, corner, check): slack} of the extracted rows."""
    figures = {}
    if not path.is_file():
        faults.append(f"{path} is missing")
        return figures
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = ROW.match(line.strip())
        try:
            if not match:
                raise ValueError
            mode, setup, _, hold, corner, basis = match.groups()
            setup, hold = number(setup), number(hold)
        except ValueError:
            faults.append(f"{path}:{line_number}: unparsed line '{line.strip()}'")
            continue
        if basis == "estimate":
            faults.append(f"{path}:{line_number}: {mode} at {corner} is an estimate")
            continue
        if basis != "extracted":
            faults.append(f"{path}:{line_number}: unknown basis '{basis}'")
            continue
        for check, value in (("setup", setup), ("hold", hold)):
            key = (mode, corner, check)
            if key in figures:
                faults.append(f"{path}:{line_number}: second row for {mode} at {corner}")
            figures[key] = value
    return figures


def read_signoff(folder, faults):
    """{(mode, corner, check): slack} from the run's report.json."""
    figures = {}
    report = folder / "report.json"
    if not report.is_file():
        faults.append(f"{report} is missing")
        return figures
    try:
        values = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        faults.append(f"{report} has no figures")
        return figures
    for name, value in values.items():
        match = FIGURE.match(name)
        if not match:
            continue
        check, mode, corner_name = match.groups()
        corner = corner_name.split("_")[0]
        if corner not in CORNERS:
            continue
        key = (mode, corner, check)
        if key in figures:
            faults.append(f"{report}: two figures for {mode} {check} at {corner}")
        try:
            figures[key] = number(value)
        except (TypeError, ValueError):
            faults.append(f"{report}: {name} is not a number ({value})")
    if not figures:
        faults.append(f"{report} has no setup or hold slack figures")
    return figures


def cell(value):
    return "missing" if value is None else f"{value:+.3f}"


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    table, folder = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    faults = []
    stage = read_table(table, faults)
    signoff = read_signoff(folder, faults)

    # Every mode on either side, at slow and fast, setup and hold
    modes = sorted({key[0] for key in stage} | {key[0] for key in signoff})
    failing = 0
    print(f"{'mode':8} {'corner':6} {'check':6} {'stage':>8} {'sign-off':>9} {'diff':>8}  verdict")
    for mode in modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                ours = stage.get((mode, corner, check))
                theirs = signoff.get((mode, corner, check))
                if ours is None or theirs is None:
                    difference, verdict = None, "FAIL"
                else:
                    difference = ours - theirs
                    verdict = "FAIL" if abs(difference) > LIMIT_NS else "ok"
                failing += verdict == "FAIL"
                print(f"{mode:8} {corner:6} {check:6} {cell(ours):>8} {cell(theirs):>9} {cell(difference):>8}  {verdict}")

    rows = len(modes) * len(CORNERS) * 2
    for fault in faults:
        print(f"compare: {fault}")
    print(f"compare: {rows} figures, {failing} over {LIMIT_NS} ns or missing")
    if failing or faults or not rows:
        print("compare: FAIL")
        return 1
    print("compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
