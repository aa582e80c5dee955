#!/usr/bin/env python3
"""Copy of a placed DEF with one standard cell moved into the notch, one RAM turned by 90 degrees, every
sg13g2_buf_1 grown to sg13g2_buf_16, which takes utilization over the L above its band, the spare cells of one
region removed, and one input of another spare moved from its tie cell onto a functional net."""
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.index(f"\nEND {name}\n", start.end())
    return start, end


def drop_region_spares(text, region):
    """Remove the spares of one region, their pins from every net and their tie nets."""
    prefix = f"spare_{region}_"
    start, end = section(text, "COMPONENTS")
    lines = text[start.end():end].split("\n")
    kept = [line for line in lines if not line.strip().startswith(f"- {prefix}")]
    removed = len(lines) - len(kept)
    count = int(start.group(1)) - removed
    text = text[:start.start()] + f"COMPONENTS {count} ;\n" + "\n".join(kept) + text[end:]

    start, end = section(text, "NETS")
    nets = [net for net in text[start.end():end].split(";") if net.strip()]
    kept = []
    for net in nets:
        if net.split()[1].startswith(prefix):
            continue
        kept.append(re.sub(rf"\( {prefix}\S+ \S+ \) ?", "", net))
    text = text[:start.start()] + f"NETS {len(kept)} ;\n" + ";".join(kept) + ";" + text[end:]
    return text, removed


def rewire_spare_input(text):
    """Move the first load of the first remaining tie net onto the first functional net."""
    start, end = section(text, "NETS")
    nets = text[start.end():end].split(";")
    tie = next(index for index, net in enumerate(nets) if re.match(r"\s*- spare_\S+_tielo_\d+_net ", net))
    functional = next(index for index, net in enumerate(nets) if re.match(r"\s*- (?!spare_)\S+ \( ", net))
    pins = re.findall(r"\( spare_\S+ \S+ \)", nets[tie])
    load = pins[1]
    nets[tie] = nets[tie].replace(" " + load, "", 1)
    if " + USE" not in nets[functional]:
        sys.exit("break_floorplan: no functional net to take a spare input")
    nets[functional] = nets[functional].replace(" + USE", f" {load} + USE", 1)
    return text[:start.end()] + ";".join(nets) + text[end:], load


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
        if master.startswith("sg13g2_") and not moved["cell"] and " spare_" not in head:
            moved["cell"] = True
            return f"{head}{inside_notch[0]} {inside_notch[1]}{middle}{orient}"
        if master.startswith("RM_") and not moved["ram"]:
            moved["ram"] = True
            return f"{head}{x} {y}{middle}W"
        return found.group(0)

    text = placed.sub(damage, text)
    text, grown = re.subn(r"(- \S+ )sg13g2_buf_1( )", r"\1sg13g2_buf_16\2", text)
    text, removed = drop_region_spares(text, "out")
    text, load = rewire_spare_input(text)
    if not all(moved.values()) or grown == 0 or removed == 0:
        sys.exit("break_floorplan: found nothing to break")
    open(target, "w").write(text)
    print(f"break_floorplan: {removed} spares of region out removed, {load} moved onto a functional net")


if __name__ == "__main__":
    main()
