#!/usr/bin/env python3
"""Netlist change of a functional ECO, taken from the patched synthesis.

The registers whose next state the RTL change alters are named by a pattern.
Their D-input cones in the patched netlist run back to the outputs of
registers, clock gates, macros and pads, which the routed layout holds under
the same names. Every net of those cones whose function the layout already
computes (or computes inverted) is taken from the layout; the rest of the
cones is added. A net is taken only where its function has at most
MAX_SUPPORT cone inputs and an exhaustive comparison over them agrees;
random simulation only finds the candidates.

The result is a Tcl script for the layout session that creates the added
cells and nets, joins them to the layout's nets and moves each changed
register's D pin. Every new cell gets a start location at the centre of what
it connects to, from the routed DEF; the layout session legalizes them.

Usage: patch_cones.py --reference PATCHED.v --layout-netlist ROUTED.v
         --def ROUTED.def --lib A.lib ... --registers GLOB --prefix NAME
         --tcl OUT.tcl --report OUT.txt
"""

import argparse
import fnmatch
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import CheckError, connectivity, read_liberty, read_verilog  # noqa: E402

TIE_CELLS = {0: ("sg13g2_tielo", "L_LO"), 1: ("sg13g2_tiehi", "L_HI")}
INVERTER = "sg13g2_inv_1"
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
MAX_SUPPORT = 14
WIDTH = 256


def read_def_places(path):
    """Placed location of every component, by unescaped name, in DEF units."""
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    if not places:
        raise CheckError(f"no placed components in {path}")
    return places


def compile_function(text):
    """A Liberty function as a Python expression over ints."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_~&|^() ]", expression):
        raise CheckError(f"function {text!r} is not understood")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return compile(expression, text, "eval"), names


class Simulator:
    """Bit-parallel values of every net of a flat netlist."""

    def __init__(self, netlist, cells, sources, mask):
        self.netlist = netlist
        self.cells = cells
        self.drivers, self.loads = connectivity(netlist, cells)
        self.mask = mask
        self.sources = sources
        self.functions = {}
        self.order = self._order()

    def combinational(self, instance):
        cell = self.cells[instance.cell]
        if cell.is_flop or cell.is_latch or cell.is_gate:
            return False
        if instance.cell.startswith("sg13g2_IOPad") or instance.cell.startswith("RM_IHPSG13"):
            return False
        outputs = [pin for pin in instance.pins if pin in cell.outputs]
        return len(outputs) == 1 and cell.outputs[outputs[0]] is not None

    def _order(self):
        order = []
        state = {}
        for name in sorted(self.netlist.instances):
            if state.get(name):
                continue
            stack = [(name, False)]
            while stack:
                current, done = stack.pop()
                instance = self.netlist.instances[current]
                if done:
                    state[current] = 2
                    order.append(current)
                    continue
                if state.get(current):
                    continue
                if not self.combinational(instance):
                    state[current] = 2
                    continue
                state[current] = 1
                stack.append((current, True))
                for pin, net in instance.pins.items():
                    if pin in self.cells[instance.cell].inputs and not isinstance(net, tuple) and net in self.drivers:
                        driver = self.drivers[net][0]
                        if state.get(driver.name) == 1 and self.combinational(driver):
                            raise CheckError(f"combinational loop through {driver.name}")
                        if not state.get(driver.name):
                            stack.append((driver.name, False))
        return [name for name in order if self.combinational(self.netlist.instances[name])]

    def output_net(self, instance):
        return [net for pin, net in instance.pins.items() if pin in self.cells[instance.cell].outputs][0]

    def value(self, net, values):
        if isinstance(net, tuple):
            return self.mask if net[1] else 0
        if net in self.netlist.constants:
            return self.mask if self.netlist.constants[net] else 0
        if net in values:
            return values[net]
        driver = self.drivers.get(net)
        key = (driver[0].name, driver[1]) if driver else ("port", net)
        return self.sources(key)

    def run(self, names=None, values=None, sources=None):
        values = {} if values is None else values
        saved = self.sources
        if sources is not None:
            self.sources = sources
        for name in (self.order if names is None else names):
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            pin = [p for p in instance.pins if p in cell.outputs][0]
            text = cell.outputs[pin]
            if text not in self.functions:
                self.functions[text] = compile_function(text)
            code, inputs = self.functions[text]
            scope = {i: self.value(instance.pins[i], values) for i in inputs}
            values[instance.pins[pin]] = eval(code, {}, scope) & self.mask
        self.sources = saved
        return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        read_liberty(path, cells)
    mask = (1 << WIDTH) - 1
    generator = random.Random(1)
    random_sources = {}

    def random_source(key):
        if key not in random_sources:
            random_sources[key] = generator.getrandbits(WIDTH)
        return random_sources[key]

    reference = Simulator(read_verilog(args.reference), cells, random_source, mask)
    layout = Simulator(read_verilog(args.layout_netlist), cells, random_source, mask)
    places = read_def_places(args.def_path)

    pattern = re.compile(fnmatch.translate(args.registers))
    registers = sorted(name for name, instance in reference.netlist.instances.items()
                       if pattern.fullmatch(name) and cells[instance.cell].is_flop)
    if not registers:
        raise CheckError(f"no register of the reference matches {args.registers}")
    for name in registers:
        if name not in layout.netlist.instances or name not in places:
            raise CheckError(f"register {name} is not in the layout")

    # the cones, and what feeds them
    cone = set()
    sources = {}
    stack = [reference.netlist.instances[name].pins["D"] for name in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if isinstance(net, tuple) or net in reference.netlist.constants or net in seen:
            continue
        seen.add(net)
        driver = reference.drivers.get(net)
        if driver is None:
            raise CheckError(f"cone net {net} has no driver in the reference")
        instance, pin = driver
        if reference.combinational(instance):
            cone.add(instance.name)
            stack += [n for p, n in instance.pins.items() if p in cells[instance.cell].inputs]
        else:
            if instance.name not in layout.netlist.instances:
                raise CheckError(f"cone input {instance.name} is not in the layout")
            term = layout.netlist.instances[instance.name].pins.get(pin)
            if term is None or isinstance(term, tuple):
                raise CheckError(f"cone input {instance.name}/{pin} is not connected in the layout")
            sources[net] = (instance.name, pin, term)
    cone_order = [name for name in reference.order if name in cone]

    # candidates by random simulation over the whole layout
    layout_values = layout.run()
    for net in sources.values():
        layout_values.setdefault(net[2], layout.value(net[2], layout_values))
    reference_values = reference.run(cone_order)
    by_value = {}
    for net, value in layout_values.items():
        driver = layout.drivers.get(net)
        rank = 0 if driver and not BUFFER.match(driver[0].cell) and driver[0].cell != INVERTER else 1
        current = by_value.get(value)
        if current is None or rank < current[0]:
            by_value[value] = (rank, net)

    # supports, for the exhaustive comparison
    def support(sim, net, memo):
        if net in memo:
            return memo[net]
        result = frozenset()
        if not (isinstance(net, tuple) or net in sim.netlist.constants):
            driver = sim.drivers.get(net)
            if driver is None:
                result = frozenset([("port", net)])
            elif not sim.combinational(driver[0]):
                result = frozenset([(driver[0].name, driver[1])])
            else:
                inputs = [n for p, n in driver[0].pins.items() if p in cells[driver[0].cell].inputs]
                parts = set()
                for n in inputs:
                    parts |= support(sim, n, memo)
                    if len(parts) > MAX_SUPPORT:
                        break
                result = frozenset(parts)
        memo[net] = result
        return result

    def cone_cells(sim, net, limit):
        """Combinational cells behind a net, in evaluation order."""
        names = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if isinstance(current, tuple) or current in sim.netlist.constants:
                continue
            driver = sim.drivers.get(current)
            if driver and sim.combinational(driver[0]) and driver[0].name not in names:
                names.add(driver[0].name)
                if len(names) > limit:
                    return None
                todo += [n for p, n in driver[0].pins.items() if p in cells[driver[0].cell].inputs]
        return [name for name in sim.order if name in names]

    def exhaustive(variables):
        count = 1 << len(variables)
        full = (1 << count) - 1
        patterns = {}
        for index, key in enumerate(sorted(variables)):
            block = (1 << (1 << index)) - 1
            value = 0
            period = 1 << (index + 1)
            for start in range(1 << index, count, period):
                value |= block << start
            patterns[key] = value
        return patterns, full

    reference_memo = {}
    layout_memo = {}

    def equal_function(reference_net, layout_net, inverted):
        variables = support(reference, reference_net, reference_memo)
        if len(variables) > MAX_SUPPORT or variables != support(layout, layout_net, layout_memo):
            return False
        patterns, full = exhaustive(variables)
        source = lambda key: patterns[key]  # noqa: E731
        names_r = cone_cells(reference, reference_net, 4000)
        names_l = cone_cells(layout, layout_net, 4000)
        if names_r is None or names_l is None:
            return False
        saved_r, saved_l = reference.mask, layout.mask
        reference.mask = layout.mask = full
        try:
            value_r = reference.value(reference_net, reference.run(names_r, {}, source))
            value_l = layout.value(layout_net, layout.run(names_l, {}, source))
        finally:
            reference.mask, layout.mask = saved_r, saved_l
        return value_r == (value_l ^ full if inverted else value_l)

    # each cone net: taken from the layout (plain or inverted), or added
    found = {}      # reference net -> ("net", layout net) or ("not", layout net)
    for net, (_, _, term) in sources.items():
        found[net] = ("net", term)
    added = []
    for name in cone_order:
        instance = reference.netlist.instances[name]
        net = reference.output_net(instance)
        value = reference_values[net]
        match = None
        if value in by_value and equal_function(net, by_value[value][1], False):
            match = ("net", by_value[value][1])
        elif (value ^ mask) in by_value and equal_function(net, by_value[value ^ mask][1], True):
            match = ("not", by_value[value ^ mask][1])
        if match:
            found[net] = match
        else:
            added.append(name)
            found[net] = ("new", f"{args.prefix}_n{len(added) - 1}")

    # what the added cells and the registers' D pins are joined to
    def ident_of(net):
        if isinstance(net, tuple):
            return ("const", net[1])
        if net in reference.netlist.constants:
            return ("const", reference.netlist.constants[net])
        return found[net]

    inverters = {}    # layout or new net -> inverter number
    constants_used = set()
    connections = []  # (instance name, master, [(pin, ident)])
    for name in added:
        instance = reference.netlist.instances[name]
        pins = []
        for pin, net in sorted(instance.pins.items()):
            ident = found[net] if pin in cells[instance.cell].outputs else ident_of(net)
            if ident[0] == "not":
                inverters.setdefault(ident[1], len(inverters))
            if ident[0] == "const":
                constants_used.add(ident[1])
            pins.append((pin, ident))
        connections.append((f"{args.prefix}_{len(connections)}", instance.cell, pins))
    changed = []
    for name in registers:
        ident = ident_of(reference.netlist.instances[name].pins["D"])
        layout_d = layout.netlist.instances[name].pins["D"]
        if ident == ("net", layout_d):
            continue
        if ident[0] == "not":
            inverters.setdefault(ident[1], len(inverters))
        if ident[0] == "const":
            constants_used.add(ident[1])
        changed.append((name, ident))

    # start locations: layout cells stay where they are, and each new cell
    # moves to the mean of what it connects to, over a few rounds
    def net_place(net):
        driver = layout.drivers.get(net)
        if driver and driver[0].name in places:
            return places[driver[0].name]
        return None

    owner = {}
    for inst_name, master, pins in connections:
        for pin, ident in pins:
            if pin in cells[master].outputs:
                owner[ident[1]] = inst_name
    links = {inst_name: [] for inst_name, _, _ in connections}
    for inst_name, master, pins in connections:
        for pin, ident in pins:
            if ident[0] in ("net", "not"):
                links[inst_name].append(("fixed", net_place(ident[1])))
            elif ident[0] == "new" and owner[ident[1]] != inst_name:
                links[inst_name].append(("cell", owner[ident[1]]))
                links[owner[ident[1]]].append(("cell", inst_name))
    for name, ident in changed:
        if ident[0] == "new":
            links[owner[ident[1]]].append(("fixed", places[name]))
    position = {}
    for _ in range(80):
        for inst_name in links:
            points = [p if kind == "fixed" else position.get(p) for kind, p in links[inst_name]]
            points = [p for p in points if p is not None]
            if points:
                position[inst_name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    missing = [name for name in links if name not in position]
    if missing:
        raise CheckError("cells without a start location: " + ", ".join(missing[:5]))

    # the Tcl edit
    def tcl(text):
        return "{" + text + "}"

    def target(ident):
        if ident[0] == "const":
            return f"[$block findNet {tcl(args.prefix + '_const' + str(ident[1]))}]"
        if ident[0] in ("new",):
            return f"[$block findNet {tcl(ident[1])}]"
        if ident[0] == "net":
            return f"[patch_net {tcl(ident[1])}]"
        return f"[$block findNet {tcl(args.prefix + '_ninv' + str(inverters[ident[1]]))}]"

    lines = [
        "# Written by flow/patch_cones.py from the patched synthesis; do not edit.",
        f"# {len(registers)} registers named, {len(changed)} changed; {len(cone)} cone cells in the reference,",
        f"# {len(added)} added with {len(inverters)} inverters and {len(constants_used)} tie cells",
        "set block [ord::get_db_block]",
        "set patch_new_insts {}",
        "set patch_touched_nets {}",
        "set patch_old_d_nets {}",
        "proc patch_net {name} {",
        "  set net [[ord::get_db_block] findNet $name]",
        "  if {$net == \"NULL\"} { error \"layout has no net $name\" }",
        "  lappend ::patch_touched_nets $net",
        "  return $net",
        "}",
    ]
    new_nets = [ident[1] for _, master, pins in connections for pin, ident in pins if pin in cells[master].outputs]
    new_nets += [f"{args.prefix}_ninv{number}" for number in inverters.values()]
    new_nets += [f"{args.prefix}_const{value}" for value in sorted(constants_used)]
    for net in new_nets:
        lines += [f"set n [odb::dbNet_create $block {tcl(net)}]", "$n setSigType SIGNAL",
                  "lappend patch_touched_nets $n"]

    def create(inst_name, master, point, pins):
        out = [f"set i [odb::dbInst_create $block [[ord::get_db] findMaster {master}] {tcl(inst_name)}]",
               "if {$i == \"NULL\"} { error \"could not create " + inst_name + "\" }",
               "lappend patch_new_insts $i",
               f"$i setLocation {int(point[0])} {int(point[1])}"]
        for pin, text in pins:
            out.append(f"[$i findITerm {pin}] connect {text}")
        return out

    for value in sorted(constants_used):
        master, pin = TIE_CELLS[value]
        point = next(iter(position.values()))
        lines += create(f"{args.prefix}_tie{value}", master, point, [(pin, target(("const", value)))])
    for layout_net, number in sorted(inverters.items(), key=lambda item: item[1]):
        point = net_place(layout_net) if not layout_net.startswith(args.prefix + "_n") else position[owner[layout_net]]
        source = ("new", layout_net) if layout_net.startswith(args.prefix + "_n") else ("net", layout_net)
        lines += create(f"{args.prefix}_inv{number}", INVERTER, point,
                        [("A", target(source)), ("Y", target(("new", f"{args.prefix}_ninv{number}")))])
    for inst_name, master, pins in connections:
        lines += create(inst_name, master, position[inst_name], [(pin, target(ident)) for pin, ident in pins])
    for name, ident in changed:
        lines += [f"set term [[$block findInst {tcl(name)}] findITerm D]",
                  "set old [$term getNet]",
                  "if {$old == \"NULL\"} { error \"" + name + "/D is not connected in the layout\" }",
                  "lappend patch_old_d_nets $old",
                  "$term disconnect",
                  f"$term connect {target(ident)}"]
    lines.append("set patch_registers {" + " ".join(tcl(name) for name, _ in changed) + "}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    by_cell = {}
    for _, master, _ in connections:
        by_cell[master] = by_cell.get(master, 0) + 1
    taken = sum(1 for name in cone_order if name not in set(added))
    summary = (f"registers named {len(registers)}, D cone changed {len(changed)}\n"
               f"reference cone cells {len(cone)}: {taken} taken from the layout, {len(added)} added\n"
               f"inverters added {len(inverters)}, tie cells {len(constants_used)}\n"
               f"cells added {len(added) + len(inverters) + len(constants_used)}\n"
               f"cone inputs {len(sources)}\n")
    with open(args.report, "w") as handle:
        handle.write(summary)
        for cell, count in sorted(by_cell.items(), key=lambda item: (-item[1], item[0])):
            handle.write(f"  {cell} {count}\n")
    print(summary, end="")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"ERROR: {error}")
        sys.exit(1)
