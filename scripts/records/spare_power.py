#!/usr/bin/env python3
# ============================================================================
# spare_power.py : power of the spare islands from sign-off's instance table
# ============================================================================
#
# Reads sign-off's per-instance power table (power/instances.tsv) of one
# level and the netlist that it was taken from (layout/final.v), and gives
# the power of the spare cells (instances named spare_*):
#
#   own      each spare cell's own row of the table (internal, switching,
#            leakage), by kind: flops, gates, ties
#   clock    the spare flops' share of the clock buffers that drive them: each
#            buffer whose output net reaches a spare flop's CLK pin gives the
#            fraction of its power that the spare CLK pins make of the pins on
#            that net. The share is an attribution by pin count, not a
#            separate analysis; the buffers would stand without the spares,
#            only smaller or fewer.
#
# Usage: spare_power.py INSTANCES.TSV NETLIST.V [--level NAME] [--copies N]
# --copies multiplies the level's figures for its copies in the chip (4 for
# the partition). It fails on a line of the table it cannot read, on a table
# without spare cells, on a spare cell missing from the table, and on a spare
# flop whose clock pin has no driver in the netlist.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from power_breakdown import read_table, read_netlist, OUTPUT_PINS  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('netlist')
    parser.add_argument('--level', default='level')
    parser.add_argument('--copies', type=int, default=1)
    args = parser.parse_args()

    rows = read_table(args.table)
    cells = read_netlist(args.netlist)

    spares = sorted(name for name in cells if name.startswith('spare_'))
    if not spares:
        sys.exit(f'spare_power: no spare cell in {args.netlist}')
    missing = [name for name in spares if name not in rows]
    if missing:
        sys.exit(f'spare_power: {len(missing)} spare cells are not in the table, first {missing[:3]}')

    own = {'flops': [0, 0.0], 'gates': [0, 0.0], 'ties': [0, 0.0]}
    for name in spares:
        cell, values = rows[name]
        kind = 'flops' if cell.startswith('sg13g2_sdf') else 'ties' if cell.startswith('sg13g2_tie') else 'gates'
        own[kind][0] += 1
        own[kind][1] += values[3]

    # Drivers and loads of every net
    driver = {}
    loads = {}
    for name, (kind, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver.setdefault(net, name)
            else:
                loads.setdefault(net, []).append((name, pin))

    flops = [name for name in spares if rows[name][0].startswith('sg13g2_sdf')]
    share = {}
    for flop in flops:
        net = cells[flop][1].get('CLK')
        if net is None or net not in driver:
            sys.exit(f'spare_power: spare flop {flop} has no driven clock net')
        source = driver[net]
        if source not in rows:
            sys.exit(f'spare_power: clock driver {source} of {flop} is not in the table')
        pins = len(loads[net])
        share[source] = share.get(source, 0.0) + rows[source][1][3] / pins

    clock = sum(share.values())
    total_own = sum(power for _, power in own.values())
    mw = 1e3
    print(f'spare power {args.level}: {len(spares)} cells, table {args.table}')
    for kind, (count, power) in own.items():
        print(f'  own {kind:6s} {count:4d} cells {power * mw:8.4f} mW')
    print(f'  clock share    {len(share):4d} buffers {clock * mw:8.4f} mW '
          f'(by pin count on the nets that reach {len(flops)} spare clock pins)')
    flop_total = own['flops'][1] + clock
    print(f'  spare flops with their clock share {flop_total * mw:.4f} mW; all spares {(total_own + clock) * mw:.4f} mW')
    if args.copies != 1:
        print(f'  x{args.copies} copies: spare flops with clock share {flop_total * mw * args.copies:.4f} mW; '
              f'all spares {(total_own + clock) * mw * args.copies:.4f} mW')


if __name__ == '__main__':
    main()
