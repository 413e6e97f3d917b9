#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : changed register cones as a database patch
# ============================================================================

import argparse
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|[()\[\]{}.,;:=]", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*") or token.startswith("//"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = defaultdict(list)
        stream = list(tokens(open(path).read()))
        self.parse(stream)
        for inst, pins in self.pins.items():
            cell = self.cells[inst]
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.output(cell, pin):
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port in self.inputs:
            self.drivers[port] = ("", port)

    def parse(self, stream):
        position = stream.index(";") + 1
        while position < len(stream):
            word = stream[position]
            if word == "endmodule":
                return
            if word in ("input", "output", "wire"):
                position = self.declaration(stream, position)
            else:
                position = self.instance(stream, position)

    def declaration(self, stream, position):
        kind = stream[position]
        position += 1
        bits = None
        if stream[position] == "[":
            high, low = int(stream[position + 1]), int(stream[position + 3])
            bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
            position += 5
        while stream[position] != ";":
            name = stream[position]
            if name != ",":
                names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                if kind == "input":
                    self.inputs.extend(names)
                elif kind == "output":
                    self.outputs.extend(names)
            position += 1
        return position + 1

    def expression(self, stream, position):
        token = stream[position]
        if token == "{":
            nets = []
            position += 1
            while stream[position] != "}":
                if stream[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(stream, position)
                nets.extend(part)
            return nets, position + 1
        if "'" in token:
            value = token.split("'")[1][1:].replace("_", "")
            return [f"const:{bit}" for bit in value], position + 1
        if stream[position + 1] == "[" and stream[position + 3] == "]":
            return [f"{token}[{stream[position + 2]}]"], position + 4
        return [token], position + 1

    def instance(self, stream, position):
        cell, name = stream[position], stream[position + 1]
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            pin = stream[position + 1]
            position += 3
            nets = []
            if stream[position] != ")":
                nets, position = self.expression(stream, position)
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        self.cells[name] = cell
        self.pins[name] = pins
        return position + 2


class Directions:
    """Output pins and their functions, from Liberty"""

    def __init__(self, libraries):
        self.outputs = defaultdict(set)
        self.functions = {}
        self.compiled = {}
        for path in libraries:
            cell = None
            pin = None
            for line in open(path):
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    pin = found.group(2)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    self.outputs[cell].add(pin)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if cell and pin and found:
                    self.functions[(cell, pin)] = found.group(1)

    def output(self, cell, pin):
        return pin.split("[")[0] in self.outputs[cell]

    def evaluator(self, cell, pin):
        if (cell, pin) in self.compiled:
            return self.compiled[(cell, pin)]
        text = self.functions.get((cell, pin))
        if text is None or "IQ" in text:
            return None
        text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"values['\1']", text)
        text = text.replace("!", "~").replace("*", "&").replace("+", "|")
        if (cell, pin) not in self.compiled:
            self.compiled[(cell, pin)] = eval(f"lambda values, ones: ({text}) & ones")
        return self.compiled[(cell, pin)]


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

def base(cell):
    return re.sub(r"_\d+$", "", cell)


def is_register(cell):
    return base(cell).startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp"))


def is_buffer(cell):
    return base(cell) in ("sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3") \
        or base(cell).startswith("sg13g2_dlygate")


def is_diode(cell):
    return "antenna" in cell


def is_tie(cell):
    return base(cell) in ("sg13g2_tiehi", "sg13g2_tielo")


def is_gate(cell):
    return cell.startswith("sg13g2_") and not is_register(cell)


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

# A signal is known by its structure and by its function. The structural
# signature is the gate tree down to the leaves (register and macro
# outputs, input ports, constants), with buffers and delay cells
# transparent and drive strength ignored, so that a gate sized or buffered
# by repair keeps it. Synthesis of changed RTL restructures logic far from
# the change, so functions are compared as well: each signal is simulated
# on the same vectors of its leaves, and its leaf set is kept beside the
# values. Sparse vectors find wide AND and OR terms, which plain random
# vectors would take for constants.

VECTORS = 3072


def leaf_values(seed):
    import random
    generator = random.Random(seed)
    value = generator.getrandbits(1024)
    sparse = generator.getrandbits(512) & generator.getrandbits(512) & generator.getrandbits(512)
    dense = generator.getrandbits(512) | generator.getrandbits(512) | generator.getrandbits(512)
    rare = generator.getrandbits(1024) & generator.getrandbits(1024) & generator.getrandbits(1024) & generator.getrandbits(1024) \
        & generator.getrandbits(1024)
    return value | (sparse << 1024) | (dense << 1536) | (rare << 2048)


class Signatures:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}
        self.ones = (1 << VECTORS) - 1

    def leaf(self, name):
        return (f"leaf:{name}", leaf_values(name), frozenset([name]))

    def of(self, net):
        """(structure, values, leaves) of a net"""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("const:"):
            bit = net[-1]
            result = (net, self.ones if bit == "1" else 0, frozenset())
        elif net not in self.netlist.drivers:
            result = self.leaf(f"undriven:{net}")
        else:
            inst, pin = self.netlist.drivers[net]
            cell = self.netlist.cells.get(inst)
            if inst == "":
                result = self.leaf(f"port:{pin}")
            elif is_tie(cell):
                bit = "1" if "hi" in cell else "0"
                result = (f"const:{bit}", self.ones if bit == "1" else 0, frozenset())
            elif is_buffer(cell):
                result = self.of(self.netlist.pins[inst]["A"])
            elif is_register(cell) and pin == "Q_N":
                structure, values, leaves = self.leaf(f"{inst}:Q")
                result = (f"leaf:{inst}:Q_N", ~values & self.ones, leaves)
            elif is_gate(cell) and self.directions.evaluator(cell, pin):
                inputs = {name: self.of(other) for name, other in self.netlist.pins[inst].items()
                          if other is not None and not self.directions.output(cell, name)}
                text = f"{base(cell)}.{pin}(" + ",".join(f"{name}={inputs[name][0]}" for name in sorted(inputs)) + ")"
                structure = "g:" + hashlib.sha1(text.encode()).hexdigest()
                values = self.directions.evaluator(cell, pin)({name: item[1] for name, item in inputs.items()}, self.ones)
                leaves = frozenset().union(*(item[2] for item in inputs.values()))
                result = (structure, values, leaves)
            else:
                result = self.leaf(f"{inst}:{pin}")
        self.memo[net] = result
        return result

    def function(self, net):
        structure, values, leaves = self.of(net)
        return (values, leaves)

    def rich(self, net):
        """Whether the values alone tell the function apart from a constant"""
        values = self.of(net)[1]
        count = bin(values).count("1")
        return VECTORS // 100 < count < VECTORS - VECTORS // 100


def endpoints(netlist, directions):
    """Register inputs, macro inputs and output ports, with their nets"""
    found = {}
    for inst, cell in netlist.cells.items():
        if is_register(cell) or not cell.startswith("sg13g2_"):
            for pin, net in netlist.pins[inst].items():
                if net is None or pin in ("CLK", "SCD", "SCE", "GATE_N"):
                    continue
                if directions.output(cell, pin):
                    continue
                found[(inst, pin)] = net
    for port in netlist.outputs:
        found[("", port)] = port
    return found


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    directions = Directions(args.liberty)
    release = Netlist(args.release, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions)

    old = Signatures(release, directions)
    new = Signatures(patched, directions)
    placed = Signatures(layout, directions)

    # Signals that the database already carries, by structure and, where the
    # values tell the function apart, by function. A driver that is not a
    # buffer is preferred, and so is an input port's own buffer: every input
    # port meets one buffer and nothing else, so a new gate reads the
    # buffer's output, never the port's net.
    def port_buffer(inst):
        if not is_buffer(layout.cells[inst]):
            return False
        driver = layout.drivers.get(layout.pins[inst]["A"])
        return driver is not None and driver[0] == ""

    by_structure = {}
    by_function = {}
    for net, (inst, pin) in layout.drivers.items():
        reference = ("port", pin) if inst == "" else ("pin", inst, pin)
        root = inst != "" and (not is_buffer(layout.cells[inst]) or port_buffer(inst))
        structure = placed.of(net)[0]
        if structure not in by_structure or root:
            by_structure[structure] = reference
        if placed.rich(net):
            key = placed.function(net)
            if key not in by_function or root:
                by_function[key] = reference

    release_ends = endpoints(release, directions)
    patched_ends = endpoints(patched, directions)
    release_registers = {inst for inst, cell in release.cells.items() if is_register(cell)}
    patched_registers = {inst for inst, cell in patched.cells.items() if is_register(cell)}
    added_registers = sorted(patched_registers - release_registers)
    removed_registers = sorted(release_registers - patched_registers)

    changed = []
    for key, net in sorted(patched_ends.items()):
        inst, pin = key
        if inst in added_registers:
            changed.append(key)
        elif key not in release_ends or old.function(release_ends[key]) != new.function(net):
            changed.append(key)

    for inst in added_registers + removed_registers:
        if not release.cells.get(inst, patched.cells.get(inst)).startswith("sg13g2_"):
            sys.exit(f"ECO-ERROR macro {inst} is added or removed, which a cone patch cannot do")

    lines = []
    added_gates = {}
    counter = [0]

    # The database's source of a patched-netlist signal: a signal that it
    # already carries, a register of the patch, or a new gate.
    def source(net):
        structure = new.of(net)[0]
        driver = patched.drivers.get(net)
        if driver and driver[0] in added_registers:
            return ("new", driver[0], driver[1])
        if structure.startswith("const:"):
            return ("const", structure[-1])
        if structure in by_structure:
            return by_structure[structure]
        if new.rich(net) and new.function(net) in by_function:
            return by_function[new.function(net)]
        if driver is None:
            sys.exit(f"ECO-ERROR net {net} of the patched netlist has no driver")
        inst, pin = driver
        cell = patched.cells[inst]
        if is_buffer(cell):
            return source(patched.pins[inst]["A"])
        if not is_gate(cell):
            sys.exit(f"ECO-ERROR {inst} ({cell}) drives a changed cone but is missing from the database")
        if inst not in added_gates:
            counter[0] += 1
            name = f"{args.prefix}{counter[0]}"
            added_gates[inst] = name
            lines.append(f"eco_add_gate {{{name}}} {cell}")
            for other_pin, other in sorted(patched.pins[inst].items()):
                if other is None or other_pin == pin or directions.output(cell, other_pin):
                    continue
                lines.append(f"eco_connect {{{name}}} {other_pin} {tcl(source(other))}")
        reference = ("new", added_gates[inst], pin)
        by_structure[structure] = reference
        if new.rich(net):
            by_function.setdefault(new.function(net), reference)
        return reference

    for inst in added_registers:
        lines.append(f"eco_add_register {{{inst}}} {patched.cells[inst]}")
    # A gate of the database that computes a changed signal is kept when the
    # patched netlist has a gate of the same kind there and nothing else
    # reads it. Only its inputs that differ are rewired, down the cone, so
    # that a changed enable moves a few pins instead of bringing in a new
    # multiplexer for every bit it selects.
    def same(net, layout_net):
        if new.of(net)[0] == placed.of(layout_net)[0]:
            return True
        return new.rich(net) and placed.rich(layout_net) and new.function(net) == placed.function(layout_net)

    def single_load(layout_net):
        loads = [(inst, pin) for inst, pin in layout.loads.get(layout_net, []) if not is_diode(layout.cells[inst])]
        return len(loads) == 1 and not any(port == layout_net for port in layout.outputs)

    rewired = [0]

    def align(net, layout_net):
        """None where the database's net already carries the signal, else the source to connect"""
        if same(net, layout_net):
            return None
        structure = new.of(net)[0]
        if structure in by_structure or (new.rich(net) and new.function(net) in by_function):
            return source(net)
        driver = layout.drivers.get(layout_net)
        if not driver or driver[0] == "" or not single_load(layout_net):
            return source(net)
        inst, pin = driver
        cell = layout.cells[inst]
        if is_buffer(cell):
            reference = align(net, layout.pins[inst]["A"])
            if reference is not None:
                lines.append(f"eco_rewire {{{inst}}} A {tcl(reference)}")
                rewired[0] += 1
            return None
        new_driver = patched.drivers.get(net)
        while new_driver and new_driver[0] and is_buffer(patched.cells[new_driver[0]]):
            net = patched.pins[new_driver[0]]["A"]
            new_driver = patched.drivers.get(net)
        if not new_driver or not new_driver[0] or new_driver[0] in added_registers:
            return source(net)
        new_inst, new_pin = new_driver
        new_cell = patched.cells[new_inst]
        if not is_gate(cell) or not is_gate(new_cell) or base(cell) != base(new_cell) or pin != new_pin:
            return source(net)
        for input_pin, input_net in sorted(patched.pins[new_inst].items()):
            if input_net is None or directions.output(new_cell, input_pin):
                continue
            reference = align(input_net, layout.pins[inst][input_pin])
            if reference is not None:
                lines.append(f"eco_rewire {{{inst}}} {input_pin} {tcl(reference)}")
                rewired[0] += 1
        return None

    for inst, pin in changed:
        if inst in added_registers:
            lines.append(f"eco_connect {{{inst}}} {pin} {tcl(source(patched_ends[(inst, pin)]))}")
            continue
        layout_net = layout.pins[inst][pin] if inst else pin
        reference = align(patched_ends[(inst, pin)], layout_net)
        if reference is None:
            continue
        if inst == "":
            lines.append(f"eco_rewire_port {{{pin}}} {tcl(reference)}")
        else:
            lines.append(f"eco_rewire {{{inst}}} {pin} {tcl(reference)}")
    for inst in added_registers:
        clock = patched.pins[inst].get("CLK")
        peers = sorted(other for other, pin in patched.loads.get(clock, [])
                       if pin == "CLK" and base(patched.cells[other]).startswith("sg13g2_df") and other not in added_registers)
        lines.append(f"eco_clock {{{inst}}} {{{' '.join('{' + peer + '}' for peer in peers)}}}")
    for inst in removed_registers:
        lines.append(f"eco_remove_register {{{inst}}}")

    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"cones: {len(added_registers)} registers added, {len(removed_registers)} removed, "
          f"{len(changed)} register, macro and port inputs changed, {len(added_gates)} gates to add, "
          f"{rewired[0]} gate inputs of the database rewired")
    for inst, pin in changed[:40]:
        print(f"  changed {inst or 'port'} {pin}")
    return 0


def tcl(reference):
    return "{" + " ".join("{" + part + "}" for part in reference) + "}"


if __name__ == "__main__":
    sys.exit(main())
