#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summarize.py  Verdict and summary of a scan shift run
# ----------------------------------------------------------------------------

import hashlib
import json
import os
import re
import sys

LEVELS = ("quadrant", "sparse_conv")
ROUNDS = 2
FIELDS = re.compile(r"(\w+)=(\S+)")


def fields(line):
    return dict(FIELDS.findall(line))


def read_names(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            index, name = line.split(" ", 1)
            names[int(index)] = name.strip()
    return names


def main():
    work, outdir = sys.argv[1], sys.argv[2]
    errors = []
    lines = []

    prepare_path = os.path.join(work, "prepare.json")
    if not os.path.isfile(prepare_path):
        errors.append("netlist preparation did not finish")
        prepare = {}
    else:
        with open(prepare_path) as handle:
            prepare = json.load(handle)
    errors.extend(prepare.get("problems", []))

    taps = []
    flush_rows = []
    capture_rows = []
    mismatch_rows = []
    for level in LEVELS:
        log = os.path.join(outdir, f"sim_{level}.log")
        tables = prepare.get(level)
        if tables is None:
            errors.append(f"{level}: no chain tables")
            continue
        if not os.path.isfile(log):
            errors.append(f"{level}: simulation did not run")
            continue
        names = read_names(os.path.join(work, level, "names.txt"))
        with open(log, errors="replace") as handle:
            text = handle.read().splitlines()
        verdicts = [line for line in text if line.startswith("SCAN ")]
        if verdicts != ["SCAN PASS"]:
            errors.append(f"{level}: simulation verdict {verdicts[-1] if verdicts else 'missing'}")
        entries = [fields(line) for line in text if line.startswith("TAP entry ")]
        taps.extend(("SCAN entry", f"{entry['vectors']} TCK, {entry['compared']} tdo bits compared, "
                     f"{entry['wrong']} wrong, tdo_en {entry['enable_wrong']} wrong") for entry in entries)
        if level == "sparse_conv" and len(entries) != 1:
            errors.append(f"{level}: SCAN entry through the TAP not reported")
        flushes = [fields(line) for line in text if line.startswith("FLUSH ")]
        captures = [fields(line) for line in text if line.startswith("CAPTURE ")]
        if len(flushes) != tables["chains"]:
            errors.append(f"{level}: {len(flushes)} chains flushed of {tables['chains']}")
        if len(captures) != ROUNDS:
            errors.append(f"{level}: {len(captures)} captures checked of {ROUNDS}")
        for flush in flushes:
            flush_rows.append((level, flush["chain"], flush["listed"], flush["measured"], flush["errors"]))
            if flush["measured"] != flush["listed"] or flush["errors"] != "0":
                errors.append(f"{level} chain {flush['chain']}: flush measured {flush['measured']} "
                              f"for {flush['listed']}, {flush['errors']} bits wrong")
        for capture in captures:
            capture_rows.append((level, capture["round"], capture["compared"], capture["unknown"],
                                 capture["changed"], capture["mismatches"]))
            if capture["mismatches"] != "0":
                errors.append(f"{level} round {capture['round']}: {capture['mismatches']} captured values wrong")
        for line in text:
            if line.startswith("MISMATCH "):
                item = fields(line)
                mismatch_rows.append((level, item["round"], item["chain"], item["position"],
                                      names.get(int(item["index"]), "?"), item["expected"], item["got"]))
            elif line.startswith("ERROR ") or "%Error" in line:
                errors.append(f"{level}: {line.strip()}")

    # Report
    lines.append("Scan shift simulation")
    lines.append("")
    for label, path in prepare.get("inputs", []):
        lines.append(f"  {label:<22} {path}")
    for label, value in taps:
        lines.append(f"  {label:<22} {value}")
    description = os.path.join(outdir, "chains.txt")
    if os.path.isfile(description):
        with open(description, "rb") as handle:
            lines.append(f"  {'description sha256':<22} {hashlib.sha256(handle.read()).hexdigest()}")
    else:
        errors.append("no chain description")
    for note in prepare.get("spoil", []):
        lines.append(f"  {'spoiled description':<22} {note}")
    lines.append("")
    lines.append(f"  {'Level':<12} {'Chain':>5} {'Listed':>7} {'Measured':>9} {'Flush errors':>13}")
    for row in flush_rows:
        lines.append(f"  {row[0]:<12} {row[1]:>5} {row[2]:>7} {row[3]:>9} {row[4]:>13}")
    lines.append("")
    lines.append(f"  {'Level':<12} {'Round':>5} {'Compared':>9} {'Unknown':>8} {'Changed':>8} {'Mismatches':>11}")
    for row in capture_rows:
        lines.append(f"  {row[0]:<12} {row[1]:>5} {row[2]:>9} {row[3]:>8} {row[4]:>8} {row[5]:>11}")
    lines.append("")
    for level in LEVELS:
        tables = prepare.get(level, {})
        off_chain = prepare.get(f"off_chain_{level}", [])
        lines.append(f"  {level}: {tables.get('chains', '?')} chains, {tables.get('state_bits', '?')} chain flops, "
                     f"{tables.get('compared', '?')} compared after capture "
                     f"({tables.get('retimed', 0)} through a lockup latch), "
                     f"{len(tables.get('uncompared', []))} without reference, "
                     f"{len(off_chain)} scan flops on no chain")
    if mismatch_rows:
        lines.append("")
        lines.append("  First mismatches (level, round, chain, position, flop, expected, got):")
        for row in mismatch_rows:
            lines.append("    " + " ".join(str(item) for item in row))
    if errors:
        lines.append("")
        lines.extend(f"  FAIL {error}" for error in errors)
    lines.append("")
    lines.append("SCAN SHIFT FAIL" if errors else "SCAN SHIFT PASS")

    with open(os.path.join(outdir, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
