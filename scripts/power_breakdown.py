#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off's per-instance power by class, unit and register
# ============================================================================
#
# Reads sign-off's per-instance power table (power/instances.tsv) and the
# netlist that it was taken from (layout/final.v), and writes three tables:
#
#   class     scan flops, clock tree buffers, other buffers and inverters,
#             other logic, clock gates, each SRAM kind, fill and taps
#   unit      the first level of the instance name (u_beamformer, ...). A
#             flop, gate or macro carries its unit in its name. A cell of the
#             flat netlist does not: it is given the unit of the registers
#             and macros that it drives, found by walking forward through the
#             netlist to the first sequential cells; clock buffers the unit of
#             the clock pins below them. Cells whose sinks lie in several units
#             are split evenly between them.
#   register  each flop register (bit index and synthesis suffix removed),
#             with its flop count and mean power per flop
#
# Usage: power_breakdown.py INSTANCES.TSV NETLIST.V [--registers N] [--json F]
# It fails on a line of the table it cannot read, on an instance of the
# table with power that is missing from the netlist, and on a table whose sum
# is zero.

import argparse
import collections
import json
import re
import sys

SEQUENTIAL = re.compile(r'^sg13g2_(sdfrbpq|dfrbpq|dfrbp|sdfbbp|dllrq|dlhq|dlhrq|dlhr|dllr|dfrbp)')
CLOCK_GATE = re.compile(r'^sg13g2_(slgcp|lgcp)')
BUF_INV = re.compile(r'^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)')
PHYSICAL = re.compile(r'^sg13g2_(fill|decap|antenna|tie)')
MACRO = re.compile(r'^RM_IHPSG13_')
SRAM_KIND = {
    'RM_IHPSG13_1P_64x64_c2_bm_bist': 'weight SRAM',
    'RM_IHPSG13_1P_512x64_c2_bm_bist': 'corner-turn SRAMs',
    'RM_IHPSG13_2P_512x32_c2_bm_bist': 'integrator SRAMs',
}
CLOCK_PINS = {'CLK', 'A_CLK', 'B_CLK', 'GATE_N'}
OUTPUT_PINS = {'Q', 'Q_N', 'X', 'Y', 'GCLK', 'Z', 'L_HI', 'L_LO', 'COUT', 'S',
               'A_DOUT', 'B_DOUT'}


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        want = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
        if header != want:
            sys.exit(f'power_breakdown: unexpected header in {path}: {header}')
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                sys.exit(f'power_breakdown: {path}:{number}: cannot read {line!r}')
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f'power_breakdown: {path}:{number}: cannot read {line!r}')
            rows[fields[0]] = (fields[1], values)
    return rows


def read_netlist(path):
    """Cells with their pin connections, from a flat structural netlist."""
    with open(path) as handle:
        text = handle.read()
    body = text.split(');', 1)[1] if ');' in text else text
    cells = {}
    statement = re.compile(r'\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S)
    pin = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)')
    for match in statement.finditer(body):
        kind, name, pins = match.group(1), match.group(2), match.group(3)
        if kind in ('wire', 'input', 'output', 'inout', 'assign', 'module'):
            continue
        connections = {}
        for pin_match in pin.finditer(pins):
            net = pin_match.group(2)
            if net is not None:
                connections[pin_match.group(1)] = unescape(net)
        cells[unescape(name)] = (kind, connections)
    return cells


def classify(instance, cell):
    if MACRO.match(cell):
        return SRAM_KIND.get(cell, 'other macros')
    if PHYSICAL.match(cell):
        return 'fill, taps, ties and diodes'
    if CLOCK_GATE.match(cell):
        return 'clock gates'
    if cell.startswith('sg13g2_sdf'):
        return 'scan flops'
    if SEQUENTIAL.match(cell):
        return 'other sequential'
    if instance.startswith('clkbuf_') or instance.startswith('clkload'):
        return 'clock tree buffers'
    if BUF_INV.match(cell):
        return 'other buffers and inverters'
    return 'other logic'


def named_unit(instance):
    if '.' in instance:
        return instance.split('.', 1)[0]
    return None


def register_name(instance):
    name = instance.split('$', 1)[0]
    return re.sub(r'\[\d+\]', '', name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('netlist')
    parser.add_argument('--registers', type=int, default=40)
    parser.add_argument('--json')
    args = parser.parse_args()

    rows = read_table(args.table)
    cells = read_netlist(args.netlist)
    # Physical cells (fill, taps) are in the table but not in the netlist;
    # they may be missing only while they carry no power.
    missing = [name for name in rows if name not in cells and rows[name][1][3] != 0.0]
    if missing:
        sys.exit(f'power_breakdown: {len(missing)} instances with power are not in the '
                 f'netlist, first {missing[:3]}')
    total = sum(values[3] for _, values in rows.values())
    if total <= 0:
        sys.exit('power_breakdown: the table sums to zero')

    # Net -> loads (cell, pin) and the unit of each sequential cell or macro.
    loads = collections.defaultdict(list)
    for name, (kind, connections) in cells.items():
        for pin_name, net in connections.items():
            if pin_name not in OUTPUT_PINS and not pin_name.startswith(('A_DOUT', 'B_DOUT')):
                loads[net].append((name, pin_name))
    endpoint_unit = {}
    for name, (kind, _) in cells.items():
        if SEQUENTIAL.match(kind) or MACRO.match(kind) or CLOCK_GATE.match(kind):
            endpoint_unit[name] = named_unit(name) or 'top level'

    memo = {}

    def sink_units(name):
        """Units of the first sequential cells and macros reached from name."""
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        steps = 0
        while frontier and steps < 64:
            steps += 1
            following = []
            for current in frontier:
                kind, connections = cells[current]
                for pin_name, net in connections.items():
                    if pin_name not in OUTPUT_PINS:
                        continue
                    for load, _ in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in endpoint_unit:
                            found[endpoint_unit[load]] += 1
                        else:
                            following.append(load)
            if found:
                break
            frontier = following
        if not found:
            found['unattributed'] = 1
        memo[name] = found
        return found

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_register = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, values) in rows.items():
        power = values[3]
        cls = classify(name, cell)
        by_class[cls][0] += 1
        by_class[cls][1] += power
        unit = named_unit(name) if (cls in ('scan flops', 'other sequential', 'clock gates')
                                    or MACRO.match(cell)) else None
        if unit is None and (SEQUENTIAL.match(cell) or MACRO.match(cell)):
            unit = 'top level'
        if unit is not None:
            by_unit[unit][cls] += power
        elif cls == 'fill, taps, ties and diodes':
            by_unit['physical'][cls] += power
        else:
            found = sink_units(name)
            count = sum(found.values())
            for sink, weight in found.items():
                by_unit[sink][cls] += power * weight / count
        if SEQUENTIAL.match(cell):
            register = by_register[register_name(name)]
            register[0] += 1
            register[1] += power

    mw = 1e3
    print(f'total {total * mw:.3f} mW over {len(rows)} instances')
    print()
    print('class\tcells\tmW')
    for cls, (count, power) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        print(f'{cls}\t{count}\t{power * mw:.3f}')
    print()
    classes = sorted(by_class, key=lambda cls: -by_class[cls][1])
    print('unit\tmW\t' + '\t'.join(classes))
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f'{unit}\t{sum(parts.values()) * mw:.3f}\t'
              + '\t'.join(f'{parts.get(cls, 0.0) * mw:.3f}' for cls in classes))
    print()
    print('register\tflops\tmW\tuW per flop')
    ranked = sorted(by_register.items(), key=lambda item: -item[1][1])
    for register, (count, power) in ranked[:args.registers]:
        print(f'{register}\t{count}\t{power * mw:.3f}\t{power / count * 1e6:.2f}')

    if args.json:
        with open(args.json, 'w') as handle:
            json.dump({
                'total_mw': total * mw,
                'class': {cls: {'cells': count, 'mw': power * mw}
                          for cls, (count, power) in by_class.items()},
                'unit': {unit: {cls: power * mw for cls, power in parts.items()}
                         for unit, parts in by_unit.items()},
                'register': {register: {'flops': count, 'mw': power * mw}
                             for register, (count, power) in by_register.items()},
            }, handle, indent=1, sort_keys=True)


if __name__ == '__main__':
    main()
