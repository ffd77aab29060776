#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# svf.py  TAP sequences: vectors, fault injection and document tables
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

IR_LENGTH = 4
MBIST_CODE = 0b0011
MBIST_LENGTH = 24
START_BIT = 0
DONE_BIT = 1
FAIL_BIT = 2
INJECT_SHIFT = 21
TCK_MHZ = 20
CLK_MHZ = 100

# Fault injection targets and the flags that a run with each must set
TARGETS = {
    1: ("partition NW, banks 0 to 3", [3, 4, 5, 6]),
    2: ("partition NE, banks 0 to 3", [7, 8, 9, 10]),
    3: ("partition SW, banks 0 to 3", [11, 12, 13, 14]),
    4: ("partition SE, banks 0 to 3", [15, 16, 17, 18]),
    5: ("event FIFO", [19]),
    6: ("window buffer", [20]),
}

# Vector word bits, one word a TCK cycle
TMS, TDI, TRST_N, COMPARE, EXPECT, MARK_START, MARK_RESULT = (1 << bit for bit in range(7))


class SvfError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
SHIFT = re.compile(r"^(SIR|SDR)\s+(\d+)((?:\s+(?:TDI|TDO|MASK)\s*\(\s*[0-9A-Fa-f]+\s*\))*)$")
FIELD = re.compile(r"(TDI|TDO|MASK)\s*\(\s*([0-9A-Fa-f]+)\s*\)")


def read_svf(path):
    """Statements with their line number and the comment lines above them."""
    if not os.path.isfile(path):
        raise SvfError(f"{path}: missing")
    statements = []
    comments = []
    pending = ""
    start_line = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            line = raw.strip()
            if not pending and (line.startswith("!") or line.startswith("//")):
                text = line.lstrip("!/").strip()
                if text and not set(text) <= {"="}:
                    comments.append(text)
                continue
            if not line:
                if not pending:
                    comments = []
                continue
            if not pending:
                start_line = number
            pending = (pending + " " + line).strip()
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                statements.append(parse(statement.strip(), f"{path}:{start_line}", comments))
                comments = []
                pending = pending.strip()
                start_line = number
    if pending:
        raise SvfError(f"{path}: statement without ';' at the end: {pending}")
    if not statements:
        raise SvfError(f"{path}: no statement")
    return statements


def parse(text, where, comments):
    words = text.split()
    statement = {"text": " ".join(words), "where": where, "comments": list(comments)}
    if words in (["TRST", "ON"], ["TRST", "OFF"]):
        statement.update(kind="TRST", on=words[1] == "ON")
    elif len(words) == 2 and words[0] == "STATE" and words[1] in ("RESET", "IDLE"):
        statement.update(kind="STATE", state=words[1])
    elif words in (["ENDIR", "IDLE"], ["ENDDR", "IDLE"]):
        statement.update(kind="END")
    elif len(words) == 3 and words[0] == "RUNTEST" and words[1].isdigit() and words[2] == "TCK":
        statement.update(kind="RUNTEST", cycles=int(words[1]))
    elif len(words) == 3 and words[0] == "FREQUENCY" and words[2] == "HZ":
        statement.update(kind="FREQUENCY")
    else:
        match = SHIFT.match(statement["text"])
        if not match:
            raise SvfError(f"{where}: unparsed statement: {text}")
        length = int(match.group(2))
        fields = dict(FIELD.findall(match.group(3)))
        if "TDI" not in fields:
            raise SvfError(f"{where}: {match.group(1)} without TDI")
        if ("TDO" in fields) != ("MASK" in fields):
            raise SvfError(f"{where}: TDO and MASK must come together")
        values = {}
        for name, digits in fields.items():
            value = int(digits, 16)
            if value >> length or len(digits) != (length + 3) // 4:
                raise SvfError(f"{where}: {name} ({digits}) does not fit {length} bits in "
                               f"{(length + 3) // 4} digits")
            values[name] = value
        statement.update(kind=match.group(1), length=length, tdi=values["TDI"],
                         tdo=values.get("TDO", 0), mask=values.get("MASK", 0))
        if statement["kind"] == "SIR" and length != IR_LENGTH:
            raise SvfError(f"{where}: SIR of {length} bits, the IR has {IR_LENGTH}")
    return statement


def write_svf(statements, path, header):
    lines = [f"! {line}" if line else "!" for line in header] + [""]
    for statement in statements:
        lines.extend(f"! {comment}" for comment in statement["comments"])
        lines.append(statement["text"] + ";")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def shift_text(statement):
    digits = (statement["length"] + 3) // 4
    text = f"{statement['kind']} {statement['length']} TDI ({statement['tdi']:0{digits}X})"
    if statement["mask"]:
        text += f" TDO ({statement['tdo']:0{digits}X}) MASK ({statement['mask']:0{digits}X})"
    return text


# ----------------------------------------------------------------------------
# MBIST register under fault injection
# ----------------------------------------------------------------------------
def with_inject(statements, code):
    """The same sequence with a fault injected into one target.

    inject goes out with every MBIST write from the first start on. A
    capture shows the inject value of the write before it, and a capture
    that expects done also shows fail and the target's flags.
    """
    if code not in TARGETS:
        raise SvfError(f"inject code {code} is not 1 to 6")
    flags = (1 << FAIL_BIT) | sum(1 << bit for bit in TARGETS[code][1])
    result = []
    instruction = None
    written = 0
    injecting = False
    for statement in statements:
        statement = dict(statement)
        if statement["kind"] == "SIR":
            instruction = statement["tdi"]
        elif (statement["kind"] == "STATE" and statement["state"] == "RESET") or \
                (statement["kind"] == "TRST" and statement["on"]):
            instruction = 1
            written = 0
            injecting = False
        elif statement["kind"] == "SDR" and instruction == MBIST_CODE:
            offset = statement["length"] - MBIST_LENGTH
            if offset < 0:
                raise SvfError(f"{statement['where']}: MBIST write of {statement['length']} bits")
            update = (statement["tdi"] >> offset) & ((1 << MBIST_LENGTH) - 1)
            injecting = injecting or bool(update >> START_BIT & 1)
            captured_inject = written
            if injecting:
                statement["tdi"] |= code << (INJECT_SHIFT + offset)
                update |= code << INJECT_SHIFT
            expected_done = (statement["mask"] >> DONE_BIT & 1) and (statement["tdo"] >> DONE_BIT & 1)
            if statement["mask"]:
                statement["tdo"] |= captured_inject << INJECT_SHIFT
                if expected_done:
                    statement["tdo"] |= flags
            written = update >> INJECT_SHIFT
            statement["text"] = shift_text(statement)
        result.append(statement)
    return result


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
NEXT = {
    "RESET": ("IDLE", "RESET"), "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"), "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"), "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"), "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"), "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"), "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"), "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"), "IRUPDATE": ("IDLE", "DRSELECT"),
}


def expand(statements):
    """One vector a TCK cycle, with the TAP state in which it is applied."""
    vectors = []
    steps = []
    state = None
    trst_n = 1
    instruction = None
    start = 0
    awaiting = False

    def cycle(tms, tdi=0, compare=False, expect=0, mark=0):
        nonlocal state
        vectors.append({"word": (TMS if tms else 0) | (TDI if tdi else 0) | (TRST_N if trst_n else 0)
                        | (COMPARE if compare else 0) | (EXPECT if expect else 0) | mark,
                        "state": state})
        if trst_n:
            state = NEXT[state][tms] if state else None

    for statement in statements:
        first = len(vectors)
        kind = statement["kind"]
        if kind == "TRST":
            trst_n = 0 if statement["on"] else 1
            if statement["on"]:
                cycle(1)
                cycle(1)
                state = "RESET"
                instruction = 1
                start = 0
        elif kind == "STATE":
            if statement["state"] == "RESET":
                for _ in range(5):
                    cycle(1)
                instruction = 1
                start = 0
            elif state == "RESET":
                cycle(0)
            elif state != "IDLE":
                raise SvfError(f"{statement['where']}: STATE IDLE from {state}")
            if state is None or state != statement["state"]:
                raise SvfError(f"{statement['where']}: TAP in {state}, not {statement['state']}")
        elif kind == "RUNTEST":
            if state != "IDLE":
                raise SvfError(f"{statement['where']}: RUNTEST from {state}")
            for _ in range(statement["cycles"]):
                cycle(0)
        elif kind in ("SIR", "SDR"):
            if state != "IDLE":
                raise SvfError(f"{statement['where']}: {kind} from {state}, not IDLE")
            path = [1, 1, 0, 0] if kind == "SIR" else [1, 0, 0]
            result_mark = 0
            if kind == "SDR" and instruction == MBIST_CODE and awaiting and \
                    statement["mask"] >> DONE_BIT & 1 and statement["tdo"] >> DONE_BIT & 1:
                result_mark = MARK_RESULT
                awaiting = False
            for index, tms in enumerate(path):
                cycle(tms, mark=result_mark if index == len(path) - 1 else 0)
            for bit in range(statement["length"]):
                cycle(bit == statement["length"] - 1, statement["tdi"] >> bit & 1,
                      statement["mask"] >> bit & 1, statement["tdo"] >> bit & 1)
            start_mark = 0
            if kind == "SIR":
                instruction = statement["tdi"]
            elif instruction == MBIST_CODE:
                offset = statement["length"] - MBIST_LENGTH
                written = statement["tdi"] >> (offset + START_BIT) & 1
                if written and not start:
                    start_mark = MARK_START
                    awaiting = True
                start = written
            cycle(1)
            cycle(0, mark=start_mark)
        steps.append({"statement": statement, "first": first, "cycles": len(vectors) - first})
    if state != "IDLE":
        raise SvfError(f"sequence ends in {state}, not IDLE")
    return vectors, steps


def write_vectors(vectors, path):
    with open(path, "w") as handle:
        for vector in vectors:
            handle.write(f"{vector['word']:02x}\n")


def marks(vectors):
    starts = [index for index, vector in enumerate(vectors) if vector["word"] & MARK_START]
    results = [index for index, vector in enumerate(vectors) if vector["word"] & MARK_RESULT]
    return starts, results


# ----------------------------------------------------------------------------
# Document tables
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["   " + rule, "   " + "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def document(statements, source):
    vectors, steps = expand(statements)
    starts, results = marks(vectors)
    if len(starts) > 1 or len(results) != len(starts):
        raise SvfError(f"{source}: {len(starts)} starts and {len(results)} result reads, at most one of each")
    lines = [
        f".. Generated by scripts/mbist/svf.py from {source}. Do not edit.",
        "",
        "The sequence is given in the following table, one SVF statement a row.",
        "",
        f".. table:: Sequence of ``{os.path.basename(source)}``",
        "",
    ]
    rows = []
    for number, step in enumerate(steps, start=1):
        statement = step["statement"]
        if statement["kind"] in ("SIR", "SDR"):
            digits = (statement["length"] + 3) // 4
            tdi = f"{statement['tdi']:0{digits}X}"
            tdo = f"{statement['tdo']:0{digits}X}" if statement["mask"] else "-"
            mask = f"{statement['mask']:0{digits}X}" if statement["mask"] else "-"
            command = f"{statement['kind']} {statement['length']}"
        else:
            command, tdi, tdo, mask = statement["text"], "-", "-", "-"
        comment = "; ".join(statement["comments"]) if statement["comments"] else ""
        rows.append((number, command, tdi, tdo, mask, step["cycles"], comment))
    lines += table(("Step", "Statement", "TDI", "TDO", "MASK", "TCK", "Purpose"), rows)
    if not starts:
        lines.append("")
        return "\n".join(lines)

    # start is written on the falling edge in Update-DR, and the flags are
    # taken on the rising edge that leaves Capture-DR, half a cycle later
    wait_tck = results[0] - starts[0] + 0.5
    lines += [
        "",
        "The figures that follow from the sequence are given in the following table.",
        "",
        ".. table:: MBIST sequence figures",
        "",
    ]
    lines += table(("Figure", "Value"), [
        ("TCK cycles in the sequence", f"{len(vectors):,}"),
        ("TCK cycles from the start's Update-DR to the result's Capture-DR", f"{wait_tck:,.1f}"),
        (f"clk cycles in that time at {CLK_MHZ} MHz and TCK at {TCK_MHZ} MHz",
         f"{wait_tck * CLK_MHZ / TCK_MHZ:,.1f}"),
        ("Sequence time", f"{len(vectors) / TCK_MHZ:,.1f} us"),
    ])
    lines += [
        "",
        "A failing run reads done and fail set, with the flags of the failing banks and macros, as",
        "the following table gives. The fault injection codes make a run fail in one target.",
        "",
        ".. table:: MBIST result flags",
        "",
    ]
    rows = [("-", "none, every macro passes", "0x000003", "-", "-")]
    for code, (name, bits) in TARGETS.items():
        value = (1 << START_BIT) | (1 << DONE_BIT) | (1 << FAIL_BIT) | sum(1 << bit for bit in bits)
        span = f"{bits[0]}" if len(bits) == 1 else f"{bits[-1]}:{bits[0]}"
        rows.append((span, name, f"0x{value:06X}", code, f"0x{value | code << INJECT_SHIFT:06X}"))
    lines += table(("Flag bits", "Failing", "Result", "Inject code", "Result with inject"), rows)
    lines.append("")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="TAP sequences: vectors, fault injection and document tables")
    parser.add_argument("action", choices=("vectors", "inject", "document", "check"))
    parser.add_argument("svf")
    parser.add_argument("output")
    parser.add_argument("--inject", type=int, default=0)
    args = parser.parse_args()

    statements = read_svf(args.svf)
    source = os.path.relpath(args.svf, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
    if args.action == "inject":
        write_svf(with_inject(statements, args.inject), args.output,
                  [f"{os.path.basename(args.svf)} with inject code {args.inject} "
                   f"({TARGETS[args.inject][0]}), written by scripts/mbist/svf.py"])
        return 0
    if args.action == "vectors":
        vectors, steps = expand(statements)
        write_vectors(vectors, args.output)
        with open(args.output + ".map", "w") as handle:
            for step in steps:
                statement = step["statement"]
                handle.write(f"{step['first']} {step['cycles']} {statement['where']} {statement['text']}\n")
        starts, results = marks(vectors)
        print(f"{len(vectors)} TCK cycles, {len(steps)} statements, start at {starts}, result read at {results}")
        return 0
    text = document(statements, source)
    if args.action == "document":
        with open(args.output, "w") as handle:
            handle.write(text)
        return 0
    if not os.path.isfile(args.output):
        raise SvfError(f"{args.output}: missing")
    with open(args.output) as handle:
        if handle.read() != text:
            raise SvfError(f"{args.output} differs from the tables of {source}; "
                           f"rewrite it with scripts/mbist/svf.py document")
    print(f"{args.output} matches {source}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SvfError as error:
        print(f"ERROR {error}")
        sys.exit(1)
