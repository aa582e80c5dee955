#!/usr/bin/env python3
# Copies of a routed layout for the digest check: one DEF coordinate moved, one GDS structure renamed, and a GDS
# whose header dates alone differ

import struct
import sys

def_in, gds_in, out_dir = sys.argv[1:4]

with open(def_in) as file:
    text = file.read()
start = text.index("\nDIEAREA")
end = text.index(";", start)
moved = text[start:end].replace("0", "1", 1)
if moved == text[start:end]:
    sys.exit(f"{def_in}: no DIEAREA coordinate to move")
with open(f"{out_dir}/moved.def", "w") as file:
    file.write(text[:start] + moved + text[end:])

with open(gds_in, "rb") as file:
    data = bytearray(file.read())
renamed = dated = False
position = 0
while position < len(data):
    length, kind = struct.unpack(">HH", data[position:position + 4])
    if kind == 0x0606 and not renamed:
        data[position + 4] ^= 0x20
        renamed = True
    position += length
if not renamed:
    sys.exit(f"{gds_in}: no structure name to change")
with open(f"{out_dir}/renamed.gds", "wb") as file:
    file.write(data)

with open(gds_in, "rb") as file:
    data = bytearray(file.read())
header = struct.unpack(">H", data[0:2])[0]
length, kind = struct.unpack(">HH", data[header:header + 4])
if kind != 0x0102:
    sys.exit(f"{gds_in}: no library header after the version")
data[header + 4:header + 6] = struct.pack(">H", 1999)
with open(f"{out_dir}/redated.gds", "wb") as file:
    file.write(data)
