#!/usr/bin/env python3
# ============================================================================
# dates.py : fixed dates in hand-off GDS and SPEF copies
# ============================================================================
# dates.py write SOURCE COPY   copy with every date fixed
# dates.py check SOURCE COPY   copy written again from SOURCE must be equal
# dates.py stated FILE         the fixed dates that FILE's kind carries
# The kind follows the name's ending, .gds or .spef.

import hashlib
import os
import struct
import sys
import tempfile

# GDS library and cell dates as KLayout writes them with timestamps off
GDS_DATES = bytes(24)
GDS_DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
GDS_END = 0x0400
SPEF_DATE = '*DATE "00:00:00 Thursday January 01, 1970"'


class Unreadable(Exception):
    pass


def kind(path):
    for ending in (".gds", ".spef"):
        if path.endswith(ending):
            return ending[1:]
    raise Unreadable(f"{path}: neither .gds nor .spef")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Only the dates of the library and cell headers change, so every other byte
# of the flow's stream stays as written.
def gds_dated_fields(data, path):
    fields = []
    position = 0
    ended = False
    while position < len(data):
        if ended:
            if any(data[position:]):
                raise Unreadable(f"{path}: data after ENDLIB at byte {position}")
            break
        if position + 4 > len(data):
            raise Unreadable(f"{path}: record header cut at byte {position}")
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise Unreadable(f"{path}: record of {length} bytes at byte {position}")
        if record in GDS_DATED:
            if length != 28:
                raise Unreadable(f"{path}: {GDS_DATED[record]} of {length} bytes at byte {position}")
            fields.append((record, position + 4))
        ended = record == GDS_END
        position += length
    if not ended:
        raise Unreadable(f"{path}: no ENDLIB record")
    libraries = sum(1 for record, _ in fields if record == 0x0102)
    if libraries != 1 or len(fields) < 2:
        raise Unreadable(f"{path}: {libraries} library and {len(fields) - libraries} cell headers")
    return fields


def gds_write(source, copy):
    data = bytearray(open(source, "rb").read())
    fields = gds_dated_fields(data, source)
    for _, offset in fields:
        data[offset:offset + 24] = GDS_DATES
    write_atomic(copy, data)
    return f"{len(fields) - 1} cell and 1 library headers dated 0"


def gds_dates_fixed(path):
    data = open(path, "rb").read()
    return all(data[offset:offset + 24] == GDS_DATES for _, offset in gds_dated_fields(data, path))


# KLayout must read the copy with the same cells, top and extent as the source.
def gds_same_layout(source, copy):
    import klayout.db as db

    found = []
    for path in (source, copy):
        layout = db.Layout()
        layout.read(path)
        tops = sorted(cell.name for cell in layout.top_cells())
        extent = [str(layout.cell(name).bbox()) for name in tops]
        found.append((layout.cells(), tops, extent, layout.dbu))
    if found[0] != found[1]:
        raise Unreadable(f"{copy} reads as {found[1]}, {source} as {found[0]}")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
# The header ends where the name map, the ports or the first net begins.
def spef_write(source, copy):
    dated = 0
    header = True
    handle, part = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(copy)), suffix=".part")
    with open(source, "rb") as reader, os.fdopen(handle, "wb") as writer:
        for line in reader:
            if header and line.split(None, 1)[:1] in ([b"*NAME_MAP"], [b"*PORTS"], [b"*D_NET"]):
                header = False
            if header and line.startswith(b"*DATE"):
                line = SPEF_DATE.encode() + b"\n"
                dated += 1
            writer.write(line)
    if dated != 1:
        os.unlink(part)
        raise Unreadable(f"{source}: {dated} *DATE lines in the header, not one")
    os.chmod(part, 0o644)
    os.replace(part, copy)
    return f"header {SPEF_DATE}"


def spef_dates_fixed(path):
    with open(path, "rb") as reader:
        for line in reader:
            if line.startswith(b"*DATE"):
                return line.rstrip(b"\r\n") == SPEF_DATE.encode()
    return False


# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
def write_atomic(path, data):
    handle, part = tempfile.mkstemp(dir=os.path.dirname(os.path.abspath(path)), suffix=".part")
    with os.fdopen(handle, "wb") as writer:
        writer.write(data)
    os.chmod(part, 0o644)
    os.replace(part, path)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stated(path):
    if kind(path) == "gds":
        return "BGNLIB and BGNSTR dates 0"
    return SPEF_DATE


def write(source, copy, read_back=True):
    if kind(source) != kind(copy):
        raise Unreadable(f"{source} and {copy} are of different kinds")
    if kind(copy) == "spef":
        return spef_write(source, copy)
    done = gds_write(source, copy)
    if read_back:
        gds_same_layout(source, copy)
    return done


# The copy is written a second time from its source, and both must have the
# same SHA-256, with the fixed dates in place of the source's.
def check(source, copy):
    fixed = gds_dates_fixed if kind(copy) == "gds" else spef_dates_fixed
    if not fixed(copy):
        raise Unreadable(f"{copy} carries other dates than {stated(copy)}")
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(copy))) as folder:
        again = os.path.join(folder, os.path.basename(copy))
        write(source, again, read_back=False)
        first, second = digest(copy), digest(again)
    if first != second:
        raise Unreadable(f"{copy} has SHA-256 {first[:16]}, written again from {source} {second[:16]}")
    return first


def main():
    if len(sys.argv) < 3 or (sys.argv[1], len(sys.argv)) not in (("write", 4), ("check", 4), ("stated", 3)):
        print("usage: dates.py write|check SOURCE COPY, or dates.py stated FILE", file=sys.stderr)
        return 2
    try:
        if sys.argv[1] == "stated":
            print(stated(sys.argv[2]))
        elif sys.argv[1] == "write":
            print(f"dates: {sys.argv[3]}: {write(sys.argv[2], sys.argv[3])}")
        else:
            print(f"dates: {sys.argv[3]}: written again from its source, same SHA-256 "
                  f"{check(sys.argv[2], sys.argv[3])[:16]}")
    except (Unreadable, OSError) as error:
        print(f"dates: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
