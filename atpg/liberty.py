# Cell functions from Liberty

import itertools
import re


class LibraryError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, parent):
        self.kind = kind
        self.arguments = arguments
        self.name = arguments.strip('"')
        self.parent = parent
        self.attributes = {}
        self.groups = []


def parse(path):
    """Liberty text as a tree of groups with their simple attributes."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    root = Group("library_file", path, None)
    group = root
    # Semicolons are optional after attributes in some kit files.
    token = re.compile(r'\s*(?:(\w+)\s*\(((?:"[^"]*"|[^)"])*)\)\s*(\{|;?)|(\w+)\s*:\s*("[^"]*"|[^;\n{}]*?)\s*(?:;|(?=\n))|(\}))', re.S)
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise LibraryError(f"unreadable Liberty text in {path} near line {line}")
            break
        position = match.end()
        if match.group(6):
            if group.parent is None:
                raise LibraryError(f"unbalanced braces in {path}")
            group = group.parent
        elif match.group(1):
            if match.group(3) == "{":
                child = Group(match.group(1), match.group(2).strip(), group)
                group.groups.append(child)
                group = child
            else:
                group.attributes.setdefault(match.group(1), match.group(2).strip())
        else:
            group.attributes[match.group(4)] = match.group(5).strip().strip('"')
    if group is not root:
        raise LibraryError(f"{path} ends inside a group")
    return root


class Cell:
    """What the generator needs of one cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.bus_directions = {}
        self.clock_pin = None
        self.flop = None
        self.gate_enable = None
        self.is_gate = False
        self.is_macro = False
        self.unmodelled = None

    @property
    def is_flop(self):
        return self.flop is not None

    def direction(self, pin):
        base = pin.split("[")[0]
        if pin in self.outputs or base in self.outputs:
            return "output"
        if pin in self.inputs or base in self.inputs:
            return "input"
        return self.bus_directions.get(base)


def _statetable_enable(group, clock):
    """The enable that a latch-based clock gate holds while its clock is low."""
    inputs = group.arguments.split(",")[0].strip().strip('"').split()
    rows = [row.strip() for row in group.attributes.get("table", "").split(",") if row.strip()]
    if clock not in inputs:
        raise LibraryError(f"clock gate table without {clock}")
    others = [pin for pin in inputs if pin != clock]
    ones = set()
    for assignment in range(1 << len(others)):
        values = {pin: "H" if (assignment >> index) & 1 else "L" for index, pin in enumerate(others)}
        values[clock] = "L"
        result = None
        for row in rows:
            fields = row.split(":")
            if len(fields) != 3:
                raise LibraryError(f"unreadable clock gate table row {row!r}")
            levels = fields[0].split()
            if len(levels) != len(inputs):
                raise LibraryError(f"clock gate table row {row!r} does not match {inputs}")
            if all(level in ("-", values[pin]) for level, pin in zip(levels, inputs)):
                result = fields[2].strip()
                break
        if result not in ("L", "H"):
            raise LibraryError(f"clock gate table gives {result!r} with the clock low")
        if result == "H":
            ones.add(assignment)
    return _prime_sum(others, ones)


def _prime_sum(names, ones):
    """Sum of every prime implicant, so that an unknown input leaves no needless unknown."""
    count = len(names)
    implicants = []
    for cube in itertools.product((0, 1, None), repeat=count):
        covered = [assignment for assignment in range(1 << count)
                   if all(level is None or ((assignment >> index) & 1) == level for index, level in enumerate(cube))]
        if all(assignment in ones for assignment in covered):
            implicants.append(cube)

    def contains(big, small):
        return all(a is None or a == b for a, b in zip(big, small))

    primes = [cube for cube in implicants
              if not any(other != cube and contains(other, cube) for other in implicants)]
    terms = []
    for cube in primes:
        literals = [name if level else f"!{name}" for name, level in zip(names, cube) if level is not None]
        terms.append("(" + "*".join(literals) + ")" if literals else "1")
    return "+".join(terms) if terms else "0"


def read_cells(paths):
    """Cells of the Liberty files, by name. Later files add cells, never replace them."""
    cells = {}
    for path in paths:
        root = parse(path)
        libraries = [group for group in root.groups if group.kind == "library"]
        if not libraries:
            raise LibraryError(f"no library group in {path}")
        for library in libraries:
            for group in library.groups:
                if group.kind != "cell" or group.name in cells:
                    continue
                cells[group.name] = _cell(group)
    return cells


def _cell(group):
    cell = Cell(group.name)
    for child in group.groups:
        if child.kind in ("pin", "bus"):
            direction = child.attributes.get("direction")
            if child.kind == "bus":
                cell.bus_directions[child.name] = direction
                continue
            if child.attributes.get("clock") == "true":
                cell.clock_pin = child.name
            if direction == "input":
                cell.inputs.append(child.name)
            elif direction in ("output", "inout"):
                function = child.attributes.get("function") or child.attributes.get("state_function")
                cell.outputs[child.name] = function
        elif child.kind == "ff":
            states = [name.strip() for name in child.name.split(",")]
            cell.flop = {
                "state": states[0],
                "inverted": states[1] if len(states) > 1 else None,
                "clock": child.attributes.get("clocked_on"),
                "next_state": child.attributes.get("next_state"),
                "clear": child.attributes.get("clear"),
                "preset": child.attributes.get("preset"),
            }
        elif child.kind in ("latch", "statetable") and not group.attributes.get("clock_gating_integrated_cell"):
            cell.unmodelled = child.kind
    if group.attributes.get("clock_gating_integrated_cell"):
        cell.is_gate = True
        tables = [child for child in group.groups if child.kind == "statetable"]
        if len(tables) != 1 or not cell.clock_pin:
            raise LibraryError(f"clock gate {group.name} without one statetable and a clock pin")
        cell.gate_enable = _statetable_enable(tables[0], cell.clock_pin)
    if group.name.startswith("RM_IHPSG13"):
        cell.is_macro = True
    # bit pins inside a bus group
    for child in group.groups:
        if child.kind == "bus":
            for bit in child.groups:
                if bit.kind == "pin":
                    cell.bus_directions.setdefault(child.name, child.attributes.get("direction"))
    return cell


# ---------------------------------------------------------------
# Functions as expression trees
# ---------------------------------------------------------------

def parse_function(expression):
    """('var', name) / ('const', v) / ('not', e) / ('and'|'or'|'xor', [e...])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise LibraryError(f"unreadable function {expression!r}")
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
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise LibraryError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise LibraryError(f"unreadable function {expression!r}")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise LibraryError(f"cannot parse function {expression!r}")
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] != "const":
        for term in tree[1]:
            variables(term, found)
    return found


def evaluate(tree, values):
    """Two-valued value of a tree; values maps every variable to 0 or 1."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    value = 0
    for result in results:
        value ^= result
    return value
