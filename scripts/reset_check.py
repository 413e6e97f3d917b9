#!/usr/bin/env python3
# ============================================================================
# reset_check.py : reset sources of the registers in front of a macro's inputs
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict, deque
from fnmatch import fnmatchcase
from itertools import product


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'''
    (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<newline>\n)
  | (?P<space>[ \t\r]+|\\\r?\n)
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read Liberty text {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == 'newline':
            tokens.append(('newline', value, line))
        elif kind == 'string':
            tokens.append(('value', value[1:-1].replace('\\\n', ' '), line))
        elif kind in ('punct', 'word'):
            tokens.append((kind, value, line))
        line += value.count('\n')
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, path):
    tokens = liberty_tokens(text, path)
    index = 0
    root = Group('root', [])
    stack = [root]

    def skip_newlines(position):
        while position < len(tokens) and tokens[position][0] == 'newline':
            position += 1
        return position

    while True:
        index = skip_newlines(index)
        if index >= len(tokens):
            break
        kind, value, line = tokens[index]
        if value == '}' and kind == 'punct':
            if len(stack) == 1:
                raise CheckError(f"{path}:{line}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if value == ';' and kind == 'punct':
            index += 1
            continue
        if kind not in ('word', 'value'):
            raise CheckError(f"{path}:{line}: unexpected {value!r}")
        name = value
        index = skip_newlines(index + 1)
        if index >= len(tokens):
            raise CheckError(f"{path}:{line}: statement {name!r} cut off")
        if tokens[index][1] == ':':
            # simple attribute, ended by ';' or the end of its line
            index += 1
            parts = []
            while index < len(tokens) and tokens[index][0] != 'newline' and tokens[index][1] != ';':
                if tokens[index][1] in ('{', '}'):
                    raise CheckError(f"{path}:{tokens[index][2]}: attribute {name} has no value")
                parts.append(tokens[index][1])
                index += 1
            stack[-1].attributes[name] = ' '.join(parts)
            continue
        if tokens[index][1] != '(':
            raise CheckError(f"{path}:{line}: expected ':' or '(' after {name!r}")
        index += 1
        # arguments are split at commas, and a bus range keeps its colon
        args = []
        current = ''
        while index < len(tokens) and tokens[index][1] != ')':
            kind, value, _ = tokens[index]
            if kind in ('word', 'value') or value == ':':
                current += value
            elif value == ',':
                args.append(current)
                current = ''
            elif kind != 'newline':
                raise CheckError(f"{path}:{tokens[index][2]}: unexpected {value!r} in {name}()")
            index += 1
        if current:
            args.append(current)
        if index >= len(tokens):
            raise CheckError(f"{path}:{line}: {name}( not closed")
        index = skip_newlines(index + 1)
        if index < len(tokens) and tokens[index][1] == '{':
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attributes.setdefault(name, args)
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups not closed")
    return root


# Boolean expressions of Liberty: ! and ' negate, * & and a space are AND,
# + and | are OR, ^ is XOR.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def expression_variables(expression):
    return {name for name, _, _ in EXPRESSION_TOKEN.findall(expression) if name}


def evaluate(expression, values):
    tokens = []
    for name, constant, other in EXPRESSION_TOKEN.findall(expression):
        if name:
            tokens.append(('var', name))
        elif constant:
            tokens.append(('const', int(constant)))
        elif other.strip():
            tokens.append(('op', other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ('end', None)

    def parse_or():
        nonlocal position
        value = parse_xor()
        while peek() in (('op', '+'), ('op', '|')):
            position += 1
            value = parse_xor() | value
        return value

    def parse_xor():
        nonlocal position
        value = parse_and()
        while peek() == ('op', '^'):
            position += 1
            value ^= parse_and()
        return value

    def parse_and():
        nonlocal position
        value = parse_unary()
        while True:
            token = peek()
            if token in (('op', '*'), ('op', '&')):
                position += 1
                value &= parse_unary()
            elif token[0] in ('var', 'const') or token in (('op', '!'), ('op', '(')):
                value &= parse_unary()
            else:
                return value

    def parse_unary():
        nonlocal position
        token = peek()
        if token == ('op', '!'):
            position += 1
            value = 1 - parse_unary()
        elif token == ('op', '('):
            position += 1
            value = parse_or()
            if peek() != ('op', ')'):
                raise CheckError(f"unbalanced expression {expression!r}")
            position += 1
        elif token[0] == 'var':
            position += 1
            if token[1] not in values:
                raise CheckError(f"expression {expression!r} names unknown {token[1]}")
            value = values[token[1]]
        elif token[0] == 'const':
            position += 1
            value = token[1]
        else:
            raise CheckError(f"cannot evaluate {expression!r}")
        while peek() == ('op', "'"):
            position += 1
            value = 1 - value
        return value

    result = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot evaluate {expression!r}")
    return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = 'logic'
        self.async_pins = {}
        self.clock_pins = set()
        self.constant = None
        self.latch = False


def classify(group):
    cell = Cell(group.args[0])
    for pin in group.children('pin') + group.children('bus'):
        base = re.sub(r'\[.*', '', pin.args[0])
        direction = pin.attributes.get('direction', '').strip('"')
        if direction and direction != 'internal':
            cell.directions[base] = direction
        if direction == 'output' and 'function' in pin.attributes:
            cell.functions[base] = pin.attributes['function']
        if pin.attributes.get('clock') == 'true':
            cell.clock_pins.add(base)
        for member in pin.children('pin'):
            member_direction = member.attributes.get('direction', '').strip('"')
            if member_direction and base not in cell.directions:
                cell.directions[base] = member_direction
    registers = group.children('ff') + group.children('latch')
    cell.latch = bool(group.children('latch'))
    outputs = [pin for pin, direction in cell.directions.items() if direction == 'output']
    if registers:
        cell.kind = 'register'
        for register in registers:
            for attribute in ('clear', 'preset'):
                if attribute in register.attributes:
                    expression = register.attributes[attribute]
                    for pin in expression_variables(expression):
                        cell.async_pins.setdefault(pin, []).append(expression)
            for attribute in ('clocked_on', 'enable'):
                if attribute in register.attributes:
                    cell.clock_pins |= expression_variables(register.attributes[attribute])
    elif 'clock_gating_integrated_cell' in group.attributes:
        cell.kind = 'clock_gate'
    elif group.children('memory') or group.children('statetable') or any(
            pin not in cell.functions for pin in outputs):
        cell.kind = 'macro'
    else:
        inputs = [pin for pin, direction in cell.directions.items() if direction == 'input']
        if len(outputs) == 1 and not inputs and cell.functions[outputs[0]] in ('0', '1'):
            cell.kind = 'tie'
            cell.constant = int(cell.functions[outputs[0]])
    return cell


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error.strerror}")
        root = parse_liberty(text, path)
        libraries = root.children('library')
        if not libraries:
            raise CheckError(f"{path}: no library group")
        for library in libraries:
            for group in library.children('cell'):
                if group.args:
                    cells[group.args[0]] = classify(group)
    return cells


# ============================================================================
# Structural Verilog
# ============================================================================

VERILOG_TOKEN = re.compile(r'''
    (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\]:;,.=#])
''', re.VERBOSE | re.DOTALL)


def verilog_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ('comment', 'space'):
            tokens.append((kind, value, line))
        line += value.count('\n')
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search(r'[xXzZ?]', digits):
        raise CheckError(f"constant {text} holds unknown bits")
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.scalars = set()
        self.instances = {}
        self.aliases = []


class Instance:
    def __init__(self, cell, name, line):
        self.cell = cell
        self.name = name
        self.line = line
        self.pins = {}


def parse_verilog(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error.strerror}")
    tokens = verilog_tokens(text, path)
    netlist = Netlist()
    index = 0

    def token(offset=0):
        position = index + offset
        if position >= len(tokens):
            raise CheckError(f"{path}: netlist cut off")
        return tokens[position]

    def expect(value):
        nonlocal index
        if token()[1] != value:
            raise CheckError(f"{path}:{token()[2]}: expected {value!r}, found {token()[1]!r}")
        index += 1

    def identifier():
        nonlocal index
        kind, value, line = token()
        if kind not in ('name', 'escaped'):
            raise CheckError(f"{path}:{line}: expected a name, found {value!r}")
        index += 1
        return value

    def bus_range():
        nonlocal index
        expect('[')
        high = int(token()[1]) if token()[0] == 'number' else None
        index += 1
        if high is None:
            raise CheckError(f"{path}:{token(-1)[2]}: range bound is not a number")
        low = high
        if token()[1] == ':':
            index += 1
            if token()[0] != 'number':
                raise CheckError(f"{path}:{token()[2]}: range bound is not a number")
            low = int(token()[1])
            index += 1
        expect(']')
        return high, low

    def span(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def declare(name, width):
        if width is None:
            netlist.scalars.add(name)
        else:
            netlist.buses[name] = width

    def bits_of(name, line):
        if name in netlist.buses:
            return [f"{name}[{bit}]" for bit in span(*netlist.buses[name])]
        if name in netlist.scalars:
            return [name]
        raise CheckError(f"{path}:{line}: net {name} is not declared")

    def expression():
        nonlocal index
        kind, value, line = token()
        if value == '{':
            index += 1
            if token()[0] == 'number' and token(1)[1] == '{':
                count = int(token()[1])
                index += 1
                expect('{')
                inner = expression_list('}')
                expect('}')
                return inner * count
            bits = expression_list('}')
            expect('}')
            return bits
        if kind == 'constant':
            index += 1
            return constant_bits(value)
        if kind in ('name', 'escaped'):
            name = identifier()
            if token()[1] == '[':
                high, low = bus_range()
                if name not in netlist.buses:
                    raise CheckError(f"{path}:{line}: {name} is not a declared bus")
                declared = span(*netlist.buses[name])
                for bit in (high, low):
                    if bit not in declared:
                        raise CheckError(f"{path}:{line}: {name}[{bit}] is outside its range")
                return [f"{name}[{bit}]" for bit in span(high, low)]
            return bits_of(name, line)
        raise CheckError(f"{path}:{line}: unparsed expression at {value!r}")

    def expression_list(closer):
        bits = []
        while True:
            bits += expression()
            if token()[1] == ',':
                expect(',')
                continue
            if token()[1] == closer:
                return bits
            raise CheckError(f"{path}:{token()[2]}: unparsed expression at {token()[1]!r}")

    while index < len(tokens):
        kind, value, line = token()
        if value == 'module':
            if netlist.module is not None:
                raise CheckError(f"{path}:{line}: a second module; only a flat netlist is read")
            index += 1
            netlist.module = identifier()
            if token()[1] == '(':
                index += 1
                while token()[1] != ')':
                    if token()[1] != ',':
                        identifier()
                    else:
                        index += 1
                index += 1
            expect(';')
        elif value in ('input', 'output', 'inout', 'wire'):
            index += 1
            width = bus_range() if token()[1] == '[' else None
            while True:
                name = identifier()
                declare(name, width)
                if value != 'wire':
                    netlist.ports[name] = value
                if token()[1] == ',':
                    index += 1
                    continue
                expect(';')
                break
        elif value == 'assign':
            index += 1
            left = expression()
            expect('=')
            right = expression()
            expect(';')
            if len(left) != len(right):
                raise CheckError(f"{path}:{line}: assign of {len(right)} bits to {len(left)}")
            netlist.aliases += [(target, source, line) for target, source in zip(left, right)]
        elif value == 'endmodule':
            index += 1
            if index != len(tokens):
                raise CheckError(f"{path}:{token()[2]}: text after endmodule")
        elif kind in ('name', 'escaped'):
            cell = identifier()
            if token()[1] == '#':
                raise CheckError(f"{path}:{line}: parameters on instance of {cell}")
            name = identifier()
            instance = Instance(cell, name, line)
            expect('(')
            while token()[1] != ')':
                expect('.')
                pin = identifier()
                expect('(')
                bits = [] if token()[1] == ')' else expression()
                expect(')')
                if pin in instance.pins:
                    raise CheckError(f"{path}:{line}: pin {pin} of {name} connected twice")
                instance.pins[pin] = bits
                if token()[1] == ',':
                    index += 1
                elif token()[1] != ')':
                    raise CheckError(f"{path}:{token()[2]}: unparsed connection at {token()[1]!r}")
            index += 1
            expect(';')
            if name in netlist.instances:
                raise CheckError(f"{path}:{line}: instance {name} twice")
            netlist.instances[name] = instance
        else:
            raise CheckError(f"{path}:{line}: unparsed statement at {value!r}")
    if netlist.module is None:
        raise CheckError(f"{path}: no module")
    return netlist


def plain(name):
    return name[1:] if name.startswith('\\') else name


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in netlist.instances.values():
            if instance.cell not in cells:
                raise CheckError(f"line {instance.line}: cell {instance.cell} of {plain(instance.name)} "
                                 "is in no Liberty file")
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in cell.directions:
                    raise CheckError(f"line {instance.line}: {instance.cell} has no pin {pin}")
                direction = cell.directions[pin]
                for bit in bits:
                    if direction == 'output':
                        self.drive(bit, ('pin', instance.name, pin), instance.line)
                    else:
                        self.loads[bit].append((instance.name, pin))
        for name, direction in netlist.ports.items():
            if direction == 'input':
                for bit in self.port_bits(name):
                    self.drive(bit, ('port', name), 0)
        for target, source, line in netlist.aliases:
            self.drive(target, ('alias', source), line)
            self.loads[source].append(('assign', target))

    def port_bits(self, name):
        if name in self.netlist.buses:
            high, low = self.netlist.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def drive(self, bit, source, line):
        if bit.startswith("1'b"):
            raise CheckError(f"line {line}: an output drives a constant")
        if bit in self.driver and self.driver[bit] != source:
            raise CheckError(f"line {line}: net {plain(bit)} has more than one driver")
        self.driver[bit] = source

    def source_of(self, bit):
        # ('constant', value), ('port', name), ('instance', name, pin)
        while True:
            if bit.startswith("1'b"):
                return ('constant', int(bit[-1]))
            if bit not in self.driver:
                raise CheckError(f"net {plain(bit)} has no driver")
            source = self.driver[bit]
            if source[0] == 'alias':
                bit = source[1]
                continue
            if source[0] == 'port':
                return source
            return ('instance', source[1], source[2])

    def cell_of(self, name):
        return self.cells[self.netlist.instances[name].cell]

    def inputs_of(self, name):
        cell = self.cell_of(name)
        instance = self.netlist.instances[name]
        return [(pin, bit) for pin, bits in instance.pins.items()
                if cell.directions[pin] == 'input' for bit in bits]

    def outputs_of(self, name):
        cell = self.cell_of(name)
        instance = self.netlist.instances[name]
        return [(pin, bit) for pin, bits in instance.pins.items()
                if cell.directions[pin] == 'output' for bit in bits]

    # ------------------------------------------------------------------------
    # Case analysis
    # ------------------------------------------------------------------------

    def value_of(self, bit):
        if bit.startswith("1'b"):
            return int(bit[-1])
        return self.constants.get(bit)

    def free_inputs(self, name):
        known = {}
        free = []
        for pin, bit in self.inputs_of(name):
            value = self.value_of(bit)
            if value is None:
                free.append(pin)
            else:
                known[pin] = value
        return known, free

    def output_table(self, name, output):
        """Output value for every assignment of the inputs not held constant."""
        cell = self.cell_of(name)
        known, free = self.free_inputs(name)
        if len(free) > 12:
            raise CheckError(f"{plain(name)}: {len(free)} free inputs")
        table = {}
        for values in product((0, 1), repeat=len(free)):
            assignment = dict(zip(free, values))
            table[values] = evaluate(cell.functions[output], known | assignment)
        return free, table

    def depends(self, name, output, pin):
        free, table = self.output_table(name, output)
        if pin not in free:
            return False
        position = free.index(pin)
        return any(value != table[key[:position] + (1 - key[position],) + key[position + 1:]]
                   for key, value in table.items())

    def set_cases(self, cases):
        self.constants = {}
        queue = deque()

        def settle(bit, value):
            if self.constants.get(bit, value) != value:
                raise CheckError(f"net {plain(bit)} held at both 0 and 1")
            if bit not in self.constants:
                self.constants[bit] = value
                queue.append(bit)

        for port, value in cases.items():
            if self.netlist.ports.get(port) != 'input':
                raise CheckError(f"case analysis names {port}, which is no input port")
            for bit in self.port_bits(port):
                settle(bit, value)
        for name, instance in self.netlist.instances.items():
            cell = self.cells[instance.cell]
            if cell.kind == 'tie':
                for _, bit in self.outputs_of(name):
                    settle(bit, cell.constant)
            elif cell.kind == 'logic':
                queue.extend(bit for _, bit in self.inputs_of(name) if bit.startswith("1'b"))
        for target, source, _ in self.netlist.aliases:
            if source.startswith("1'b"):
                settle(target, int(source[-1]))
        while queue:
            bit = queue.popleft()
            for name, pin in self.loads.get(bit, []):
                if name == 'assign':
                    value = self.value_of(bit)
                    if value is not None:
                        settle(pin, value)
                    continue
                if self.cell_of(name).kind != 'logic':
                    continue
                for output, output_bit in self.outputs_of(name):
                    if output_bit in self.constants:
                        continue
                    _, table = self.output_table(name, output)
                    values = set(table.values())
                    if len(values) == 1:
                        settle(output_bit, values.pop())

    # ------------------------------------------------------------------------
    # Tracing
    # ------------------------------------------------------------------------

    def combinational_cone(self, bits):
        """Sources reached backwards through logic cells from the given nets."""
        registers = set()
        ports = set()
        other = set()
        logic = set()
        seen = set()
        queue = deque(bits)
        while queue:
            bit = queue.popleft()
            if bit in seen or self.value_of(bit) is not None:
                continue
            seen.add(bit)
            source = self.source_of(bit)
            if source[0] == 'constant':
                continue
            if source[0] == 'port':
                ports.add(source[1])
                continue
            name, output = source[1], source[2]
            cell = self.cell_of(name)
            if cell.kind == 'logic':
                logic.add(name)
                queue.extend(bit for pin, bit in self.inputs_of(name) if self.depends(name, output, pin))
            elif cell.kind == 'register':
                registers.add(name)
            elif cell.kind != 'tie':
                other.add(name)
        return registers, ports, other, logic

    def asynchronous_reach(self, port):
        """Nets that a port can move between clock edges: through logic, and
        through the clear, preset and clock pins of registers and macros."""
        reached = {}
        queue = deque((bit, None) for bit in self.port_bits(port))
        while queue:
            bit, step = queue.popleft()
            if bit in reached or self.value_of(bit) is not None:
                continue
            reached[bit] = step
            for name, pin in self.loads.get(bit, []):
                if name == 'assign':
                    queue.append((pin, (None, None, bit)))
                    continue
                cell = self.cell_of(name)
                if cell.kind == 'logic':
                    for output, output_bit in self.outputs_of(name):
                        if self.depends(name, output, pin):
                            queue.append((output_bit, (name, pin, bit)))
                elif pin in cell.clock_pins or (
                        pin in cell.async_pins and any(can_trigger(expression, pin, level)
                                                      for expression in cell.async_pins[pin] for level in (0, 1))):
                    for _, output_bit in self.outputs_of(name):
                        queue.append((output_bit, (name, pin, bit)))
        return reached

    def reach_path(self, reached, bit):
        """Cells from the port to a reached net, nearest the port first."""
        steps = []
        while reached.get(bit) is not None:
            name, pin, bit = reached[bit]
            if name is not None:
                cell = self.cell_of(name)
                if cell.kind == 'logic':
                    steps.append(self.netlist.instances[name].cell)
                else:
                    steps.append(f"{plain(name)} {pin}")
        return list(reversed(steps))

    def through_buffers(self, bit):
        """Source of a net through buffers and inverters, after case analysis,
        with the cells passed."""
        inverted = 0
        passed = []
        for _ in range(len(self.netlist.instances) + 1):
            value = self.value_of(bit)
            if value is not None:
                return ('constant', value), inverted, passed
            source = self.source_of(bit)
            if source[0] in ('constant', 'port'):
                return source, inverted, passed
            name, output = source[1], source[2]
            if self.cell_of(name).kind != 'logic':
                return source, inverted, passed
            free, table = self.output_table(name, output)
            used = [pin for pin in free if self.depends(name, output, pin)]
            if len(used) != 1:
                return source, inverted, passed
            position = free.index(used[0])
            low = next(value for key, value in table.items() if key[position] == 0)
            passed.append(name)
            inverted ^= low
            bit = dict(self.inputs_of(name))[used[0]]
        raise CheckError(f"loop of buffers at {plain(bit)}")


# ============================================================================
# Check
# ============================================================================

MACRO_INPUTS = ['A_MEN', 'A_WEN', 'A_REN', 'A_ADDR', 'A_BM', 'A_DIN']
OPTIONAL_INPUTS = {'A_REN'}


def can_trigger(expression, pin, level):
    """True if the pin at this level can set off a clear or preset."""
    others = sorted(expression_variables(expression) - {pin})
    for values in product((0, 1), repeat=len(others)):
        assignment = dict(zip(others, values))
        if evaluate(expression, assignment | {pin: level}) and not evaluate(expression, assignment | {pin: 1 - level}):
            return True
    return False


def group_name(name):
    text = plain(name)
    return text.split('.')[0] if '.' in text else text


def describe(design, name):
    return f"{plain(name)} ({design.netlist.instances[name].cell})"


def stage_inputs(design, registers, gates):
    """Data and enable inputs of registers and clock gates: every input but
    their clock, clear and preset pins."""
    bits = []
    for name in sorted(registers) + sorted(gates):
        cell = design.cell_of(name)
        for pin, bit in design.inputs_of(name):
            if pin in cell.async_pins or pin in cell.clock_pins:
                continue
            bits.append((name, pin, bit))
    return bits


def clock_gates_of(design, registers, failures):
    """Clock gates in front of registers, and the clock ports behind them."""
    netlist = design.netlist
    gates = set()
    clock_ports = set()
    for name in sorted(registers):
        cell = design.cell_of(name)
        for pin in sorted(cell.clock_pins):
            bit = (netlist.instances[name].pins.get(pin) or [None])[0]
            if bit is None:
                failures.append(f"{plain(name)}: clock {pin} left open")
            for _ in range(len(netlist.instances)):
                if bit is None:
                    break
                source, _, _ = design.through_buffers(bit)
                if source[0] == 'port':
                    clock_ports.add(source[1])
                    break
                if source[0] == 'constant':
                    failures.append(f"{plain(name)}: clock {pin} tied {source[1]}")
                    break
                driver = source[1]
                driver_cell = design.cell_of(driver)
                if driver_cell.kind != 'clock_gate':
                    failures.append(f"{plain(name)}: clock {pin} from {describe(design, driver)}")
                    break
                gates.add(driver)
                bit = next((bit for gate_pin, bit in design.inputs_of(driver)
                            if gate_pin in driver_cell.clock_pins), None)
    return gates, clock_ports


def check_clears(design, registers, reach, reset, failures, bad_registers, prefix):
    """The clear and preset pins of registers: none may move with the reset
    between clock edges or come through logic, a port or a latch."""
    netlist = design.netlist
    sources = defaultdict(list)
    for name in sorted(registers):
        cell = design.cell_of(name)
        instance = netlist.instances[name]
        if not cell.async_pins:
            sources[('-', 'no clear or preset pin')].append(name)
        for pin, expressions in sorted(cell.async_pins.items()):
            if not instance.pins.get(pin):
                failures.append(f"{plain(name)}: {pin} left open")
                bad_registers.add(name)
                continue
            bit = instance.pins[pin][0]
            source, inverted, passed = design.through_buffers(bit)
            path = f" through {len(passed)} buffers/inverters" if passed else ""
            problems = []
            if source[0] == 'constant':
                level = source[1] ^ inverted
                label = f"tied {level}"
                if any(can_trigger(expression, pin, level) for expression in expressions):
                    problems.append(f"{pin} tied active")
            elif source[0] == 'port':
                label = f"input port {source[1]}{path}"
                problems.append(f"{pin} driven from input port {source[1]}")
            else:
                driver = source[1]
                driver_cell = design.cell_of(driver)
                if driver_cell.kind == 'register' and not driver_cell.latch:
                    label = f"flip-flop {plain(driver)}{path}"
                else:
                    label = f"{driver_cell.kind} cell {describe(design, driver)}{path}"
                    problems.append(f"{pin} driven through {driver_cell.kind} cell {describe(design, driver)}")
            if bit in reach:
                moved = ' > '.join([reset] + design.reach_path(reach, bit))
                problems.insert(0, f"{pin} moves with {reset} between edges ({moved})")
            sources[(pin, label)].append(name)
            if problems:
                failures.append(f"{prefix}{plain(name)}: {'; '.join(problems)}")
                bad_registers.add(name)
    print(f"reset sources of the {len(registers)} registers:")
    for (pin, label), names in sorted(sources.items(), key=lambda item: -len(item[1])):
        moved = sum(1 for name in names if name in bad_registers)
        groups = ', '.join(sorted({group_name(name) for name in names}))
        print(f"  {len(names):5d}  {pin} from {label} [{groups}], {moved} refused")


def run_check(arguments):
    cells = read_liberty(arguments.liberty)
    netlist = parse_verilog(arguments.netlist)
    design = Design(netlist, cells)
    cases = {}
    for case in arguments.case:
        port, _, value = case.partition('=')
        if value not in ('0', '1'):
            raise CheckError(f"case {case!r} is not PORT=0 or PORT=1")
        cases[port] = int(value)
    design.set_cases(cases)
    reset = arguments.reset
    if netlist.ports.get(reset) != 'input':
        raise CheckError(f"{arguments.netlist}: no input port {reset}")
    if reset in cases:
        raise CheckError(f"{reset} is held constant by the case analysis")
    if arguments.stages < 1:
        raise CheckError(f"--stages {arguments.stages}: at least one stage")
    failures = []

    # Macros and their inputs: instances under the name given, or whose name
    # matches it as a pattern
    macros = sorted(name for name, instance in netlist.instances.items()
                    if cells[instance.cell].kind == 'macro'
                    and (plain(name).startswith(arguments.macro + '.') or fnmatchcase(plain(name), arguments.macro)))
    if len(macros) != arguments.count:
        raise CheckError(f"{len(macros)} macro instances match {arguments.macro}, not {arguments.count}")
    names = arguments.pins or MACRO_INPUTS
    optional = set() if arguments.pins else OPTIONAL_INPUTS
    start_bits = []
    for macro in macros:
        pins = netlist.instances[macro].pins
        traced = [pin for pin in names if pin in pins]
        for pin in names:
            if pin not in pins and pin not in optional:
                raise CheckError(f"{plain(macro)} has no {pin} connection")
            if pin in pins and not pins[pin]:
                raise CheckError(f"{plain(macro)} leaves {pin} open")
        start_bits += [(macro, pin, bit) for pin in traced for bit in pins[pin]]
    case_text = ', '.join(f"{port}={value}" for port, value in cases.items()) or 'none'
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(design.constants)} nets "
          f"constant (case analysis: {case_text})")
    cell_names = ', '.join(sorted({netlist.instances[macro].cell for macro in macros}))
    macro_text = describe(design, macros[0]) if len(macros) == 1 else \
        f"{len(macros)} macros {', '.join(plain(macro) for macro in macros)} ({cell_names})"
    print(f"macro {macro_text}: {len(start_bits)} input bits traced ({', '.join(names)})")

    # What the reset moves between clock edges
    reach = design.asynchronous_reach(reset)
    for macro in macros:
        pins = netlist.instances[macro].pins
        for pin in names:
            moved = [bit for bit in pins.get(pin, []) if bit in reach]
            if moved:
                path = ' > '.join([reset] + design.reach_path(reach, moved[0]))
                failures.append(f"{plain(macro)} {pin}: {len(moved)} bits move with {reset} between edges ({path})")

    # Stage by stage: the registers in the combinational cone of the macros'
    # inputs, then those in the cone of that stage's data and enable inputs.
    seen = set()
    bad_registers = set()
    total_registers = 0
    total_gates = 0
    count = 0
    stage_bits = start_bits
    all_registers = []
    for stage in range(1, arguments.stages + 1):
        last = stage == arguments.stages
        registers, ports, others, logic = design.combinational_cone([bit for _, _, bit in stage_bits])
        registers -= seen
        seen |= registers
        all_registers += sorted(registers)
        prefix = f"stage {stage}: " if arguments.stages > 1 else ""
        if arguments.stages > 1:
            print(f"stage {stage}:")
        print(f"cone: {len(registers)} registers, {len(logic)} logic cells, "
              f"input ports {', '.join(sorted(ports)) or 'none'}, other cells {len(others)}")
        if stage == 1 and not registers:
            failures.append("no register in the macro's input cone")
        if stage == 1 and reset in ports:
            failures.append(f"{reset} reaches the macro's inputs through logic alone")
        for name in sorted(others):
            print(f"note: cone stops at {describe(design, name)}")
        for name in sorted(registers):
            if design.cell_of(name).latch:
                failures.append(f"{prefix}latch {describe(design, name)} moves the macro's inputs between edges")
        check_clears(design, registers, reach, reset, failures, bad_registers, prefix)
        gates, clock_ports = clock_gates_of(design, registers, failures)
        # Clock pins are covered by the reach of the macro's inputs. Data and
        # gate enables of the last stage are reported, and refused with
        # --inputs; those of every earlier stage are refused.
        print(f"clocks: {len(gates)} clock gates in front of the cone's registers, "
              f"clock ports {', '.join(sorted(clock_ports)) or 'none'}")
        inputs = stage_inputs(design, registers, gates)
        moving_inputs = defaultdict(list)
        for name, pin, bit in inputs:
            if bit not in reach:
                continue
            steps = design.reach_path(reach, bit)
            origin = next((step.split()[0] for step in reversed(steps) if ' ' in step), reset)
            moving_inputs[origin].append(f"{plain(name)} {pin}")
        moving = sum(len(items) for items in moving_inputs.values())
        refuse = not last or arguments.inputs
        word = "FAIL" if refuse else "note"
        print(f"{'' if refuse else 'note: '}{moving} data and gate enable inputs of the cone's registers and clock "
              f"gates move with {reset} between edges, from {len(moving_inputs)} registers or ports")
        by_group = defaultdict(list)
        for origin, items in sorted(moving_inputs.items()):
            by_group[group_name(origin)].append((origin, items))
        for group, origins in sorted(by_group.items()):
            origin, items = origins[0]
            print(f"{'  ' if refuse else 'note:   '}{sum(len(items) for _, items in origins):4d} from "
                  f"{len(origins)} in {group}, such as {items[0]} from {plain(origin)}")
            if refuse:
                failures.append(f"{prefix}{sum(len(items) for _, items in origins)} register and gate inputs move "
                                f"with {len(origins)} registers in {group}, such as {items[0]} with {plain(origin)}")
        total_registers += len(registers)
        total_gates += len(gates)
        count = moving
        stage_bits = inputs

    if arguments.list:
        for name in all_registers:
            for pin in sorted(design.cell_of(name).async_pins):
                print(f"register {plain(name)} {netlist.instances[name].cell} {pin}")

    target = plain(macros[0]) if len(macros) == 1 else f"{len(macros)} macros"
    stages = f" over {arguments.stages} stages" if arguments.stages > 1 else ""
    for failure in failures[:arguments.show]:
        print(f"FAIL: {failure}")
    if len(failures) > arguments.show:
        print(f"FAIL: ... {len(failures) - arguments.show} more")
    if failures:
        print(f"RESET CHECK FAIL: {len(failures)} faults, {len(bad_registers)} of {total_registers} registers "
              f"in the cone of {target}{stages} reset by {reset} between edges or through logic, "
              f"{count} register and gate inputs of the last stage moving")
        return 1
    print(f"RESET CHECK PASS: {total_registers} registers in the cone of {target}{stages}, none reset by {reset} "
          f"between edges or through logic, {total_gates} clock gates, {count} register and gate inputs "
          f"of the last stage moving")
    return 0


def main():
    parser = argparse.ArgumentParser(description='Reset sources of the registers in front of a macro.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--macro', required=True,
                        help='hierarchical name above the macro instance, or a pattern of macro instance names')
    parser.add_argument('--count', type=int, default=1, help='macro instances that --macro must match')
    parser.add_argument('--pins', nargs='+', help='macro input pins traced (default: the SRAM port)')
    parser.add_argument('--stages', type=int, default=1,
                        help='register stages traced back from the macro; the data and enable inputs of every '
                             'stage but the last are refused when they move with the reset')
    parser.add_argument('--reset', default='rst_n')
    parser.add_argument('--case', action='append', default=[], metavar='PORT=VALUE',
                        help='input port held constant in functional mode')
    parser.add_argument('--show', type=int, default=12, help='failures listed')
    parser.add_argument('--inputs', action='store_true',
                        help='also refuse register and clock gate inputs that move with the reset')
    parser.add_argument('--list', action='store_true', help='list the cone registers and their reset pins')
    arguments = parser.parse_args()
    try:
        return run_check(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("RESET CHECK FAIL: the netlist could not be checked")
        return 1


if __name__ == '__main__':
    sys.exit(main())
