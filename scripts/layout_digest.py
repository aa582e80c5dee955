#!/usr/bin/env python3
# Digests of a routed layout, to show that a rebuild gives the released layout again

import argparse
import hashlib
import struct
import sys

# GDSII records whose payload starts with two dates (modified, accessed) of six 2-byte fields each
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


def fail(message):
    print(f"layout: FAIL {message}")
    sys.exit(1)


def def_digest(path):
    with open(path, "rb") as file:
        data = file.read()
    if b"\nEND DESIGN" not in data:
        fail(f"{path} has no END DESIGN line")
    return hashlib.sha256(data).hexdigest()


# The stream writer stamps the library and each structure with the time of writing. Those dates are zeroed, and
# every other byte of the stream goes into the digest as written.
def gds_digest(path):
    with open(path, "rb") as file:
        data = bytearray(file.read())
    position = 0
    dates = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path}: a record header is cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"{path}: a record of {length} bytes at byte {position} does not fit the stream")
        if kind in DATED_RECORDS:
            if length != 28:
                fail(f"{path}: {DATED_RECORDS[kind]} at byte {position} has {length} bytes, not 28")
            data[position + 4:position + 28] = bytes(24)
            dates += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        fail(f"{path} has no ENDLIB record")
    if dates == 0:
        fail(f"{path} has no library or structure header")
    return hashlib.sha256(bytes(data[:position])).hexdigest(), dates


def digests(def_path, gds_path):
    gds, dates = gds_digest(gds_path)
    return {"def": def_digest(def_path), "gds": gds}, dates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("reference", help="digest file")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--source", default="", help="name of the layout, for the header of a written file")
    args = parser.parse_args()

    found, dates = digests(args.def_file, args.gds_file)
    if args.action == "write":
        with open(args.reference, "w") as file:
            file.write(f"# Digests of the routed layout {args.source}, written by scripts/layout_digest.py\n")
            file.write("# def: SHA-256 of the DEF. gds: SHA-256 of the GDS with the dates of its library and\n")
            file.write("# structure headers zeroed.\n")
            for key, value in found.items():
                file.write(f"{key} {value}\n")
        print(f"layout: wrote {args.reference}")
        return

    expected = {}
    with open(args.reference) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("def", "gds"):
                fail(f"{args.reference}:{number}: cannot read '{line.rstrip()}'")
            expected[fields[0]] = fields[1]
    if set(expected) != {"def", "gds"}:
        fail(f"{args.reference} does not give both digests")

    differ = [key for key in ("def", "gds") if expected[key] != found[key]]
    if differ:
        names = " and ".join(name.upper() for name in differ)
        fail(f"{names} {'differ' if len(differ) > 1 else 'differs'} from {args.reference}")
    print(f"layout: PASS {args.def_file} equals the reference byte for byte, {args.gds_file} equals it in every "
          f"byte but the dates of its {dates} library and structure headers")


if __name__ == "__main__":
    main()
