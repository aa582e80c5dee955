#!/usr/bin/env python3
"""Cells of a functional ECO, taken from the synthesized netlist of the patched RTL.

The fan-in cone of every new or changed register is copied, gate by gate, back to the
outputs of registers, macros and clock gates that the layout already has. The result is a
Tcl file of lists that the ECO stage reads: the cells to create, their connections, and
the registers whose data input moves to a new cone.
"""

import argparse
import re
import sys

CELL_RE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN_RE = re.compile(r'\.(\w+)\((.*?)\)\s*(?:,|$)', re.S)


def fail(message):
    print(f'eco_cones: FAIL {message}')
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_liberty(path):
    """Pin directions of every cell, its clock pins, and whether it stores state."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with open(path) as file:
        for line in file:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and cell is None:
                cell = {'outputs': set(), 'inputs': set(), 'clocks': set(), 'state': False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable)\s*\(', text):
                    cell['state'] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cell['outputs' if match.group(1) == 'output' else 'inputs'].add(pin)
                    if re.match(r'clock\s*:\s*"?true"?', text):
                        cell['clocks'].add(pin)
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module')) + 2:]
    instances = {}
    for kind, name, pins in CELL_RE.findall(body):
        if kind in ('wire', 'input', 'output', 'module', 'assign'):
            continue
        connections = {}
        for pin, net in PIN_RE.findall(pins + ','):
            net = net.strip()
            if net:
                connections[pin] = plain(net)
        instances[plain(name)] = (kind, connections)
    if not instances:
        fail(f'no cells read from {path}')
    return instances


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--before', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--changed', nargs='*', default=[], help='registers of the frozen RTL whose logic changes')
    parser.add_argument('--prefix', default='eco1')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    after = read_netlist(args.netlist)
    before = read_netlist(args.before)

    for name, (kind, _) in after.items():
        if kind not in cells:
            fail(f'cell {kind} of {name} is in no Liberty file')

    def is_boundary(kind):
        return cells[kind]['state'] or kind.startswith('RM_') or kind.startswith('sg13g2_slgcp')

    registers_after = {name for name, (kind, _) in after.items() if cells[kind]['state']}
    registers_before = {name for name, (kind, _) in before.items() if cells[kind]['state']}
    new_registers = sorted(registers_after - registers_before)
    for name in args.changed:
        if name not in registers_after or name not in registers_before:
            fail(f'changed register {name} is not in both netlists')
    lost = sorted(registers_before - registers_after)
    if lost:
        fail(f'registers of the frozen netlist are gone: {" ".join(lost[:8])}')

    driver = {}
    for name, (kind, connections) in after.items():
        for pin, net in connections.items():
            if pin in cells[kind]['outputs']:
                driver[net] = (name, pin)

    # Cones, from each target's data pins back to a boundary
    copied = {}
    boundary_nets = {}
    order = []

    def visit(net):
        if net in ("1'b0", "1'b1"):
            fail(f'constant {net} in a cone: tie it in the netlist')
        if net not in driver:
            boundary_nets[net] = ('port', net)
            return
        name, pin = driver[net]
        kind, connections = after[name]
        if is_boundary(kind):
            if name not in registers_before and name not in new_registers:
                fail(f'{name} drives a cone but is neither a frozen nor a new register')
            boundary_nets[net] = (name, pin)
            return
        if name in copied:
            return
        copied[name] = True
        for input_pin in sorted(cells[kind]['inputs']):
            if input_pin in connections:
                visit(connections[input_pin])
        order.append(name)

    targets = new_registers + list(args.changed)
    for name in targets:
        kind, connections = after[name]
        for pin in sorted(cells[kind]['inputs'] - cells[kind]['clocks']):
            if pin.startswith('RESET') or pin.startswith('SET'):
                continue
            if pin in connections:
                visit(connections[pin])

    ports = sorted(net for net, (source, _) in boundary_nets.items() if source == 'port')
    if ports:
        fail(f'cones reach ports or undriven nets: {" ".join(ports)}')

    # Nets inside the copied cones get new names; boundary nets keep theirs.
    def net_ref(net):
        if net in boundary_nets:
            name, pin = boundary_nets[net]
            return f'register {tcl_word(name)} {pin}'
        if net in driver and driver[net][0] in copied:
            return f'new {tcl_word(args.prefix + "_" + re.sub(r"[^A-Za-z0-9]", "_", net))}'
        fail(f'net {net} is neither inside a cone nor on its boundary')

    lines = ['# Written by scripts/eco_cones.py from the synthesized netlist of the patched RTL', '']
    lines.append('set eco_cells {')
    for index, name in enumerate(order):
        kind, connections = after[name]
        pins = ' '.join(f'{pin} {{{net_ref(net)}}}' for pin, net in sorted(connections.items()))
        lines.append(f'    {{{args.prefix}_cell_{index} {kind} {{{pins}}}}}')
    lines.append('}')
    # Each new register is clocked and reset like a frozen one that shares both nets with it.
    def control_nets(name):
        kind, connections = after[name]
        return tuple(sorted((pin, net) for pin, net in connections.items()
                            if pin in cells[kind]['clocks'] or pin.startswith('RESET')))

    peers = {}
    for name in list(args.changed) + sorted(registers_before):
        peers.setdefault(control_nets(name), name)

    lines.append('set eco_registers {')
    for name in new_registers:
        kind, connections = after[name]
        like = peers.get(control_nets(name))
        if like is None:
            fail(f'no frozen register has the clock and reset of {name}')
        pins = []
        for pin, net in sorted(connections.items()):
            if pin in cells[kind]['clocks'] or pin.startswith('RESET'):
                continue
            if pin in cells[kind]['outputs']:
                pins.append(f'{pin} {{new {tcl_word(net)}}}')
            else:
                pins.append(f'{pin} {{{net_ref(net)}}}')
        lines.append(f'    {{{tcl_word(name)} {kind} {tcl_word(like)} {{{" ".join(pins)}}}}}')
    lines.append('}')
    lines.append('set eco_changed {')
    for name in args.changed:
        kind, connections = after[name]
        pins = []
        for pin, net in sorted(connections.items()):
            if pin in cells[kind]['outputs'] or pin in cells[kind]['clocks'] or pin.startswith('RESET'):
                continue
            pins.append(f'{pin} {{{net_ref(net)}}}')
        lines.append(f'    {{{tcl_word(name)} {{{" ".join(pins)}}}}}')
    lines.append('}')
    with open(args.out, 'w') as file:
        file.write('\n'.join(lines) + '\n')

    print(f'eco_cones: {len(new_registers)} new registers, {len(args.changed)} changed, '
          f'{len(order)} cells in their cones, {len(boundary_nets)} boundary nets')
    for net, (name, pin) in sorted(boundary_nets.items()):
        print(f'eco_cones: boundary {net} from {name} {pin}')


if __name__ == '__main__':
    main()
