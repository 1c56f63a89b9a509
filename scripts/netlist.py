# Gate-level netlist and Liberty reader

import re


class CheckError(Exception):
    pass


# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pin = None
        self.is_flop = False
        self.is_latch = False
        self.is_gate = False
        self.gate_pins = {}
        self.next_state = None


def read_liberty(path, cells):
    """Add every cell of one Liberty file to cells, by name."""
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = group_depth = -1
    group = None
    skip_depth = -1
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if skip_depth >= 0:
                pass
            elif match and match.group(1) == "test_cell":
                # the scan view repeats the pins and holds a plain flop
                skip_depth = depth
            elif match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                    cell_depth = depth
                elif kind in ("pin", "bus") and cell is not None and pin is None:
                    pin = name
                    pin_depth = depth
                    direction = None
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    group = kind
                    group_depth = depth
                    if kind == "ff":
                        cell.is_flop = True
                    elif kind == "latch":
                        cell.is_latch = True
            elif cell is not None:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.is_gate = True
                    elif pin is not None and group is None:
                        if key == "direction":
                            if value == "input":
                                cell.inputs.append(pin)
                            elif value == "output":
                                cell.outputs.setdefault(pin, None)
                        elif key == "function":
                            cell.outputs[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pin = pin
                        elif key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                     "clock_gate_test_pin", "clock_gate_out_pin") and value == "true":
                            cell.gate_pins[key] = pin
                    elif group == "ff" and key == "clocked_on":
                        cell.clock_pin = value.strip("!() '")
                    elif group == "ff" and key == "next_state":
                        cell.next_state = value
            depth += text.count("{") - text.count("}")
            if skip_depth >= 0:
                if depth <= skip_depth:
                    skip_depth = -1
                continue
            if group is not None and depth <= group_depth:
                group = None
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# ---------------------------------------------------------------
# Boolean functions in three values (0, 1, None for unknown)
# ---------------------------------------------------------------

def _tokens(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", expression)


def evaluate(expression, values):
    """Evaluate a Liberty function; a pin missing from values is unknown."""
    tokens = _tokens(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = primary()
            value = None if value is None else 1 - value
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values.get(token)
        while peek() == "'":
            take()
            value = None if value is None else 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            other = primary()
            if value == 0 or other == 0:
                value = 0
            elif value is None or other is None:
                value = None
            else:
                value = 1
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            other = conjunction()
            value = None if value is None or other is None else value ^ other
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            other = exclusive()
            if value == 1 or other == 1:
                value = 1
            elif value is None or other is None:
                value = None
            else:
                value = 0
        return value

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot parse function {expression!r}")
    return result


# ---------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.constants = {}
        self.aliases = []


def _lex(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"unreadable netlist text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append(value)
    return tokens


def _constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
    if not match:
        return [int(token) & 1]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise CheckError(f"unknown value in constant {token}")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [(value >> bit) & 1 for bit in reversed(range(width))]


def read_verilog(path):
    """Read a flat gate-level netlist; every signal comes back as one bit."""
    with open(path) as handle:
        tokens = _lex(handle.read())
    netlist = Netlist()
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise CheckError(f"expected {value!r} but found {tokens[position]!r} in {path}")
        position += 1

    def bits_of(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        """One connection as a list of bits, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if token == ")":
            return []
        position += 1
        if token[0].isdigit():
            return [("const", bit) for bit in _constant_bits(token)]
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            expect("]")
            return [f"{token}[{high}]"]
        return bits_of(token)

    def declaration(kind):
        nonlocal position
        position += 1
        bounds = None
        if tokens[position] == "[":
            bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while True:
            name = tokens[position]
            position += 1
            if bounds:
                netlist.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                netlist.ports[name] = kind
            if tokens[position] == ",":
                position += 1
                continue
            expect(";")
            return

    expect("module")
    netlist.top = tokens[position]
    position += 1
    expect("(")
    while tokens[position] != ")":
        position += 1
    position += 1
    expect(";")

    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            position += 1
            if position != len(tokens):
                raise CheckError(f"{path} holds more than one module; a flat netlist is needed")
            break
        if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            declaration(token)
        elif token == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise CheckError(f"assign of {len(right)} bits to {len(left)} in {path}")
            netlist.aliases += list(zip(left, right))
        elif token[0] == "`":
            raise CheckError(f"compiler directive {token} in {path}")
        else:
            cell = token
            name = tokens[position + 1]
            position += 2
            if tokens[position] == "#":
                raise CheckError(f"parameter override on {name} in {path}")
            instance = Instance(name, cell)
            expect("(")
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = expression()
                expect(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = bit
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            netlist.instances[name] = instance
    else:
        raise CheckError(f"{path} ends before endmodule")

    _join_aliases(netlist)
    return netlist


def _join_aliases(netlist):
    """Replace each net that an assign joins to another by one name."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if isinstance(right, tuple):
            netlist.constants[find(left)] = right[1]
            continue
        a, b = find(left), find(right)
        if a != b:
            # keep a port's own name
            if b in netlist.ports or b.split("[")[0] in netlist.ports:
                a, b = b, a
            parent[b] = a
    if not parent:
        return
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if not isinstance(net, tuple):
                instance.pins[pin] = find(net)


def connectivity(netlist, cells):
    """Drivers and loads of every net: net -> (driver, [loads]) as (instance, pin)."""
    drivers = {}
    loads = {}
    unknown = set()
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            unknown.add(instance.cell)
            continue
        for pin, net in instance.pins.items():
            if isinstance(net, tuple):
                continue
            base = pin.split("[")[0]
            if pin in cell.outputs or base in cell.outputs:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    if unknown:
        raise CheckError("cells without a Liberty view: " + ", ".join(sorted(unknown)))
    return drivers, loads


def propagate_constants(netlist, cells, drivers, loads, fixed):
    """Nets that are constant once the ports in fixed hold their values."""
    values = dict(netlist.constants)
    for port, value in fixed.items():
        values[port] = value
    work = list(values)
    for instance in netlist.instances.values():
        cell = cells[instance.cell]
        # tie cells
        if not cell.inputs:
            for pin, function in cell.outputs.items():
                if function in ("0", "1") and pin in instance.pins:
                    values[instance.pins[pin]] = int(function)
                    work.append(instance.pins[pin])
        for pin, net in instance.pins.items():
            if isinstance(net, tuple):
                work.append(("tie", instance.name, pin, net[1]))
    queue = []
    for item in work:
        if isinstance(item, tuple):
            queue.append(netlist.instances[item[1]])
        else:
            queue += [instance for instance, _ in loads.get(item, [])]
    seen = 0
    while queue:
        instance = queue.pop()
        seen += 1
        if seen > 50 * len(netlist.instances) + 1000:
            raise CheckError("constant propagation does not settle")
        cell = cells[instance.cell]
        if cell.is_flop or cell.is_latch or cell.is_gate:
            continue
        inputs = {}
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if isinstance(net, tuple):
                inputs[pin] = net[1]
            elif net in values:
                inputs[pin] = values[net]
        for pin, function in cell.outputs.items():
            net = instance.pins.get(pin)
            if net is None or isinstance(net, tuple) or not function or net in values:
                continue
            value = evaluate(function, inputs)
            if value is not None:
                values[net] = value
                queue += [load for load, _ in loads.get(net, [])]
    return values


def pin_value(instance, pin, constants):
    net = instance.pins.get(pin)
    if isinstance(net, tuple):
        return net[1]
    return constants.get(net)


def follows(instance, cell, pin, constants):
    """Output pins that pass pin through under the constants, with their sense.

    The sense is True for an inversion, False for none, and None where the
    other, unknown inputs decide it (a clock through logic)."""
    known = {}
    free = []
    for other in cell.inputs:
        if other == pin:
            continue
        value = pin_value(instance, other, constants)
        if value is None:
            free.append(other)
        else:
            known[other] = value
    passed = []
    for output, function in cell.outputs.items():
        if not function:
            continue
        senses = set()
        for assignment in range(1 << len(free)):
            values = dict(known)
            for index, other in enumerate(free):
                values[other] = (assignment >> index) & 1
            low = evaluate(function, {**values, pin: 0})
            high = evaluate(function, {**values, pin: 1})
            if low != high:
                senses.add(high == 0)
            else:
                senses.add("blocked")
        if senses == {"blocked"}:
            continue
        if len(senses) == 1:
            passed.append((output, senses.pop()))
        else:
            passed.append((output, None))
    return passed


def read_sdc(paths):
    """Clock ports and case-analysis values from SDC files."""
    clocks = {}
    cases = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            if line.startswith("create_clock"):
                name = re.search(r"-name\s+(\S+)", line)
                port = re.search(r"\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
                if not port:
                    raise CheckError(f"clock without a port in {path}: {line}")
                for each in port.group(1).split():
                    clocks[each] = name.group(1) if name else each
            elif line.startswith("set_case_analysis"):
                match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
                if not match:
                    raise CheckError(f"unread case analysis in {path}: {line}")
                for each in match.group(2).split():
                    cases[each] = int(match.group(1))
    return clocks, cases
