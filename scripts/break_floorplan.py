#!/usr/bin/env python3
"""Copy of a placed DEF with one standard cell moved into the notch, one RAM turned by 90 degrees, every
sg13g2_buf_1 grown to sg13g2_buf_16, which takes utilization over the L above its band, the spare cells of one
region removed, one input of another spare moved from its tie cell onto a functional net, the first flop of scan
chain 0 moved far from its scan_in pin and that of chain 1 clocked from the clk_adc pin, and the first read register
of the delay line moved far from its RAM."""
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


def net_pins(text):
    """Each net's name and its ( instance pin ) pairs, in the order of the NETS section."""
    start, end = section(text, "NETS")
    nets = []
    for net in text[start.end():end].split(";"):
        head = re.match(r"\s*- (\S+)", net)
        if head:
            nets.append((head.group(1), re.findall(r"\( (\S+) (\S+) \)", net)))
    return nets


def scan_heads(text, count):
    """First flop of each of the first count chains, found from its scan_in pin through buffers."""
    start, end = section(text, "COMPONENTS")
    masters = dict(re.findall(r"^\s*- (\S+) (\w+) \+", text[start.end():end], re.M))
    nets = net_pins(text)
    heads = []
    for index in range(count):
        pins = next(pins for name, pins in nets if ("PIN", f"scan_in[{index}]") in pins)
        head = None
        for _ in range(50):
            load = next((item for item in pins if item[0] != "PIN" and item[1] in ("A", "SCD")), None)
            if load is None:
                break
            if load[1] == "SCD":
                head = load[0]
                break
            if not masters.get(load[0], "").startswith("sg13g2_buf_"):
                break
            pins = next(pins for name, pins in nets if (load[0], "X") in pins)
        if head is None:
            sys.exit(f"break_floorplan: no first flop found behind scan_in[{index}]")
        heads.append(head)
    return heads


def break_scan_heads(text, heads, far):
    """Move the first flop of chain 0 to far, and clock that of chain 1 from the clk_adc pin."""
    text, moved = re.subn(rf"(^\s*- {re.escape(heads[0])} \w+ [^;]*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))",
                          rf"\g<1>{far[0]} {far[1]}\g<2>", text, count=1, flags=re.M)
    start, end = section(text, "NETS")
    nets = text[start.end():end].split(";")
    clock_pin = f"( {heads[1]} CLK )"
    old = next(index for index, net in enumerate(nets) if clock_pin in net)
    new = next(index for index, net in enumerate(nets) if re.match(r"\s*- \S+ .*\( PIN clk_adc \)", net, re.S))
    nets[old] = nets[old].replace(" " + clock_pin, "", 1)
    nets[new] = nets[new].replace("( PIN clk_adc )", f"( PIN clk_adc ) {clock_pin}", 1)
    if not moved:
        sys.exit("break_floorplan: the first flop of chain 0 was not moved")
    return text[:start.end()] + ";".join(nets) + text[end:]


def break_read_register(text, far):
    """Move the first read register of the delay line to far."""
    text, moved = re.subn(r"(^\s*- (u_out\.u_delay_line\.rdata_q\S*) \w+ [^;]*?\+ (?:PLACED|FIXED|FIRM) \( )-?\d+ -?\d+( \))",
                          rf"\g<1>{far[0]} {far[1]}\g<3>", text, count=1, flags=re.M)
    if not moved:
        sys.exit("break_floorplan: no read register of the delay line found")
    return text


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    inside_notch = ((x0 + x1) // 8, (y0 + y1) // 8)
    heads = scan_heads(text, 2)
    placed = re.compile(r"(- \S+ (sg13g2_\w+|RM_IHPSG13_\w+)[^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
    moved = {"cell": False, "ram": False}

    def damage(found):
        head, master, x, y, middle, orient = found.groups()
        if master.startswith("sg13g2_") and not moved["cell"] and " spare_" not in head \
                and head.split()[1] not in heads:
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
    text = break_scan_heads(text, heads, (x0 + (x1 - x0) * 9 // 10, y0 + (y1 - y0) * 9 // 10))
    text = break_read_register(text, (x0 + (x1 - x0) * 6 // 10, y0 + (y1 - y0) * 9 // 10))
    if not all(moved.values()) or grown == 0 or removed == 0:
        sys.exit("break_floorplan: found nothing to break")
    open(target, "w").write(text)
    print(f"break_floorplan: {removed} spares of region out removed, {load} moved onto a functional net, "
          f"{heads[0]} moved away from scan_in[0], {heads[1]} clocked from clk_adc, a delay-line read register moved")


if __name__ == "__main__":
    main()
