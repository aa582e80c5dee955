#!/usr/bin/env python3
"""Copy of a placed DEF with one standard cell moved into the notch, one RAM turned by 90 degrees, and every
sg13g2_buf_1 grown to sg13g2_buf_16, which takes utilization over the L above its band."""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    inside_notch = ((x0 + x1) // 8, (y0 + y1) // 8)
    placed = re.compile(r"(- \S+ (sg13g2_\w+|RM_IHPSG13_\w+)[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
    moved = {"cell": False, "ram": False}

    def damage(found):
        head, master, x, y, middle, orient = found.groups()
        if master.startswith("sg13g2_") and not moved["cell"]:
            moved["cell"] = True
            return f"{head}{inside_notch[0]} {inside_notch[1]}{middle}{orient}"
        if master.startswith("RM_") and not moved["ram"]:
            moved["ram"] = True
            return f"{head}{x} {y}{middle}W"
        return found.group(0)

    text = placed.sub(damage, text)
    text, grown = re.subn(r"(- \S+ )sg13g2_buf_1( )", r"\1sg13g2_buf_16\2", text)
    if not all(moved.values()) or grown == 0:
        sys.exit("break_floorplan: found nothing to break")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
