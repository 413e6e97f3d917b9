#!/usr/bin/env python3
# ============================================================================
# metal_edits.py : edit list checked against the released top
# ============================================================================

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cone_patch import Directions, Netlist  # noqa: E402

# The kit's Liberty allows a fanout of 8 on every net.
FANOUT_LIMIT = 8

# Pins of a spare flop that the islands already wire to the clock tree and
# the scan chain
KEPT_FLOP_PINS = ("CLK", "SCD", "SCE")


def fail(message):
    print(f"FLOW-ERROR {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

def read_edits(path):
    signals = {}
    spares = []
    moves = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "signal" and len(words) == 4:
            signals[words[1]] = (words[2], tuple(words[3].rsplit("/", 1)))
        elif kind == "spare" and len(words) >= 3:
            pins = dict(word.split("=", 1) for word in words[2:])
            spares.append((words[1], pins))
        elif kind == "move" and len(words) == 5:
            moves.append(tuple(words[1:]))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return signals, spares, moves


def tie_nets(inst):
    island = inst.rsplit("_", 1)[0]
    return f"{island}_low", f"{island}_high"


# ----------------------------------------------------------------------------
# Checks and edits
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the released top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="edit script for the stage")
    parser.add_argument("--nets", required=True, help="nets that the change touches, one a line")
    arguments = parser.parse_args()

    directions = Directions(arguments.liberty)
    netlist = Netlist(arguments.netlist, directions)
    signals, spares, moves = read_edits(arguments.edits)

    # Signals exist with the stated driver
    def resolve(name):
        if name in signals:
            return signals[name][0]
        return name

    for name, (net, driver) in signals.items():
        if netlist.drivers.get(net) != driver:
            fail(f"signal {name}: net {net} is driven by {netlist.drivers.get(net)}, not {'/'.join(driver)}")

    loads = defaultdict(set, {net: set(pins) for net, pins in netlist.loads.items()})
    drivers = dict(netlist.drivers)
    commands = []
    touched = set()
    renamed = {}

    # Spares: each input leaves its tie, each output gets its net
    for inst, pins in spares:
        if not inst.startswith("spare_") or inst not in netlist.cells:
            fail(f"{inst} is not a spare cell of the released top")
        cell = netlist.cells[inst]
        low, high = tie_nets(inst)
        current = netlist.pins[inst]
        inputs = [pin for pin in current if not directions.output(cell, pin) and pin not in KEPT_FLOP_PINS]
        missing = [pin for pin in inputs if pin not in pins]
        if missing:
            fail(f"{inst}: inputs {' '.join(missing)} have no net in the edit list")
        commands.append(f"metal_free {inst}")
        for pin, name in pins.items():
            net = resolve(name)
            old = current.get(pin)
            if directions.output(cell, pin):
                if old is not None and old != net:
                    if old in renamed or net in drivers:
                        fail(f"{inst}/{pin}: cannot name its net {old} {net}")
                    renamed[old] = net
                    commands.append(f"metal_rename {{{old}}} {{{net}}}")
                    loads[net] = loads.pop(old)
                    drivers.pop(old)
                elif net in drivers:
                    fail(f"{inst}/{pin}: net {net} already has a driver")
                else:
                    commands.append(f"metal_connect {inst} {pin} {{{net}}}")
                drivers[net] = (inst, pin)
            else:
                if old not in (low, high):
                    fail(f"{inst}/{pin} is on {old}, not on the island's tie")
                loads[old].discard((inst, pin))
                loads[net].add((inst, pin))
                touched.add(old)
                commands.append(f"metal_connect {inst} {pin} {{{net}}}")
            touched.add(net)

    # Released pins moved to new nets
    for inst, pin, name, old_name in moves:
        net, old = resolve(name), resolve(old_name)
        if netlist.pins.get(inst, {}).get(pin) != old:
            fail(f"{inst}/{pin} is on {netlist.pins.get(inst, {}).get(pin)}, not on {old}")
        loads[old].discard((inst, pin))
        loads[net].add((inst, pin))
        touched.update((old, net))
        commands.append(f"metal_move {inst} {pin} {{{net}}}")

    # The islands' ties drive more pins than that, and only lose loads here.
    for net in sorted(touched):
        if net not in drivers:
            fail(f"net {net} has no driver after the change")
        if len(loads[net]) > max(FANOUT_LIMIT, len(netlist.loads.get(net, []))):
            fail(f"net {net} would drive {len(loads[net])} pins, over the limit of {FANOUT_LIMIT}")

    # Gates that the change leaves without a load, back through their
    # inputs, which move to the island tie of the first spare
    low = tie_nets(spares[0][0])[0]
    outputs = set(netlist.outputs)
    frontier = [net for net in touched if not loads[net] and net not in outputs]
    dead = []
    while frontier:
        net = frontier.pop()
        inst, pin = drivers[net]
        cell = netlist.cells.get(inst, "")
        if inst.startswith("spare_") or cell.startswith(("sg13g2_tie", "sg13g2_sdf", "sg13g2_df")):
            continue
        dead.append(inst)
        for input_pin, input_net in netlist.pins[inst].items():
            if not directions.output(cell, input_pin) and input_net is not None:
                loads[input_net].discard((inst, input_pin))
                loads[low].add((inst, input_pin))
                touched.update((input_net, low))
                commands.append(f"metal_move {inst} {input_pin} {{{low}}}")
                if not loads[input_net] and input_net not in outputs and input_net in drivers:
                    frontier.append(input_net)

    with open(arguments.out, "w") as script:
        script.write("\n".join(commands) + "\n")
    with open(arguments.nets, "w") as listing:
        listing.write("\n".join(sorted(touched)) + "\n")
    print(f"metal edits: {len(spares)} spares, {len(moves)} moved pins, {len(dead)} gates left dead, "
          f"{len(touched)} nets touched")


if __name__ == "__main__":
    main()
