# Capture-frame model of a scan netlist

import collections
import os
import sys

from liberty import LibraryError, evaluate, parse_function, variables

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import CheckError, read_verilog  # noqa: E402


class ModelError(Exception):
    pass


class Node:
    """One evaluated output: a cell's output pin, a flop's capture or a copy of either."""

    __slots__ = ("kind", "instance", "cell", "pin", "tree", "names", "pins", "inputs", "output", "key", "original")

    def __init__(self, kind, instance, cell, pin, tree, names, pins, inputs, output, key):
        self.kind = kind
        self.instance = instance
        self.cell = cell
        self.pin = pin
        self.tree = tree
        self.names = names
        self.pins = pins
        self.inputs = inputs
        self.output = output
        self.key = key
        self.original = None


def _substitute(tree, names):
    kind = tree[0]
    if kind == "var":
        return names.get(tree[1], tree)
    if kind == "const":
        return tree
    if kind == "not":
        return ("not", _substitute(tree[1], names))
    return (kind, [_substitute(term, names) for term in tree[1]])


class Model:
    def __init__(self):
        self.net_names = []
        self.net_id = {}
        self.driver = {}
        self.nodes = []
        self.ports = {}
        self.port_bits = {}
        self.flops = []
        self.macro_inputs = []
        self.macro_outputs = []
        self.instances = {}
        self.instance_cell = {}
        self.units = {}

    def net(self, name):
        if name not in self.net_id:
            self.net_id[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_id[name]


def build(netlist_path, cells, clock):
    """Nodes in topological order, flops, macros and the clock's copy."""
    try:
        netlist = read_verilog(netlist_path)
    except CheckError as error:
        raise ModelError(str(error))
    model = Model()
    zero = model.net("1'b0")
    one = model.net("1'b1")
    model.constant_nets = {zero: 0, one: 1}
    for name, kind in netlist.ports.items():
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits = [name]
        for bit in bits:
            model.ports[bit] = kind
            model.net(bit)

    trees = {}

    def tree_of(key, text):
        if key not in trees:
            try:
                trees[key] = parse_function(text)
            except LibraryError as error:
                raise ModelError(f"{key[0]}: {error}")
        return trees[key]

    def pin_net(instance, pin):
        net = instance.pins.get(pin)
        if net is None:
            return None
        if isinstance(net, tuple):
            return one if net[1] else zero
        return model.net(net)

    nodes = []
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            raise ModelError(f"no Liberty view of {instance.cell} ({instance.name})")
        model.instances[instance.name] = instance
        model.instance_cell[instance.name] = instance.cell
        if cell.is_macro:
            for pin, net in instance.pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise ModelError(f"{instance.cell} has no pin {pin}")
                if isinstance(net, tuple):
                    continue
                if direction == "output":
                    model.macro_outputs.append((instance.name, pin, model.net(net)))
                else:
                    model.macro_inputs.append((instance.name, pin, model.net(net)))
            continue
        if cell.unmodelled:
            raise ModelError(f"{instance.name} is a {cell.unmodelled} cell ({instance.cell}), which is not modelled")
        if not cell.outputs and not cell.inputs:
            continue
        state = None
        if cell.is_flop:
            flop = cell.flop
            state = model.net(f"{instance.name}/{flop['state']}")
            clock_pin = flop["clock"].strip()
            if clock_pin not in cell.inputs:
                raise ModelError(f"{instance.cell} is clocked by {clock_pin}, not by a pin")
            for pin in cell.inputs:
                if pin not in instance.pins:
                    raise ModelError(f"{instance.name} leaves input {pin} open")
            names = {}
            edge = ("and", [("var", clock_pin), ("not", ("var", "@" + clock_pin))])
            next_state = tree_of((instance.cell, "next_state"), flop["next_state"])
            held = ("var", flop["state"])
            body = ("or", [("and", [edge, next_state]), ("and", [("not", edge), held])])
            if flop["preset"]:
                body = ("or", [tree_of((instance.cell, "preset"), flop["preset"]), body])
            if flop["clear"]:
                body = ("and", [("not", tree_of((instance.cell, "clear"), flop["clear"])), body])
            names = sorted(variables(body))
            pins = []
            inputs = []
            for name in names:
                if name == flop["state"]:
                    pins.append(None)
                    inputs.append(state)
                else:
                    pin = name.lstrip("@")
                    pins.append(pin)
                    inputs.append(pin_net(instance, pin))
            capture = model.net(f"{instance.name}/capture")
            nodes.append(Node("capture", instance.name, instance.cell, None, body, names, pins, inputs, capture,
                              (instance.cell, "capture")))
            model.flops.append({"instance": instance.name, "state": state, "capture": capture,
                                "clock": pin_net(instance, clock_pin), "cell": instance.cell})
        for pin, function in cell.outputs.items():
            if pin not in instance.pins or isinstance(instance.pins[pin], tuple):
                continue
            if not function:
                raise ModelError(f"{instance.cell} pin {pin} has no function")
            tree = tree_of((instance.cell, pin), function)
            if cell.is_gate:
                enable = tree_of((instance.cell, "enable"), cell.gate_enable)
                tree = _substitute(tree, {name: enable for name in variables(tree) if name not in cell.inputs})
            names = sorted(variables(tree))
            pins = []
            inputs = []
            for name in names:
                if cell.is_flop and name in (cell.flop["state"], cell.flop["inverted"]):
                    pins.append(None)
                    inputs.append(state)
                    if name == cell.flop["inverted"]:
                        raise ModelError(f"{instance.cell} drives {pin} from the inverted state")
                    continue
                if name not in cell.inputs:
                    raise ModelError(f"{instance.cell} pin {pin} reads {name}, which is no input")
                net = pin_net(instance, name)
                if net is None:
                    raise ModelError(f"{instance.name} leaves input {name} open")
                pins.append(name)
                inputs.append(net)
            output = model.net(instance.pins[pin])
            kind = "gate" if cell.is_gate else "flop_output" if cell.is_flop else "logic"
            nodes.append(Node(kind, instance.name, instance.cell, pin, tree, names, pins, inputs, output,
                              (instance.cell, pin)))

    # the clock's cone, copied for the clock held low
    clock_net = model.net_id.get(clock)
    if clock_net is None:
        raise ModelError(f"no clock port {clock}")
    readers = collections.defaultdict(list)
    for node in nodes:
        for net in node.inputs:
            readers[net].append(node)
    cone = {clock_net}
    cone_nodes = []
    work = [clock_net]
    while work:
        net = work.pop()
        for node in readers[net]:
            if node.kind == "capture" or node in cone_nodes:
                continue
            cone_nodes.append(node)
            if node.output not in cone:
                cone.add(node.output)
                work.append(node.output)
    model.clock_cone = cone
    low = model.net(f"{clock}@low")
    copy_of = {clock_net: low}
    for node in cone_nodes:
        copy_of[node.output] = model.net(model.net_names[node.output] + "@low")
    copies = []
    for node in cone_nodes:
        copy = Node(node.kind, node.instance, node.cell, node.pin, node.tree, node.names, node.pins,
                    [copy_of.get(net, net) for net in node.inputs], copy_of[node.output], node.key)
        copy.original = node
        copies.append(copy)
    for node in nodes:
        if node.kind == "capture":
            for index, name in enumerate(node.names):
                if name.startswith("@"):
                    clock_input = node.inputs[node.names.index(name[1:])]
                    if clock_input not in copy_of:
                        raise ModelError(f"{node.instance} is clocked from outside the cone of {clock}")
                    node.inputs[index] = copy_of[clock_input]
    model.clock_low = low
    nodes += copies

    # drivers, then topological order
    for node in nodes:
        if node.output in model.driver:
            other = model.driver[node.output]
            raise ModelError(f"net {model.net_names[node.output]} has two drivers, {other.instance} and "
                             f"{node.instance}")
        model.driver[node.output] = node
    for _, pin, net in model.macro_outputs:
        if net in model.driver:
            raise ModelError(f"macro output net {model.net_names[net]} has another driver")
    order = []
    waiting = {}
    ready = collections.deque()
    readers = collections.defaultdict(list)
    for index, node in enumerate(nodes):
        count = 0
        for net in set(node.inputs):
            if net in model.driver:
                count += 1
                readers[net].append(index)
        waiting[index] = count
        if count == 0:
            ready.append(index)
    while ready:
        index = ready.popleft()
        order.append(nodes[index])
        for reader in readers[nodes[index].output]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != len(nodes):
        stuck = [nodes[index].instance for index, count in waiting.items() if count > 0][:5]
        raise ModelError(f"combinational loop through {', '.join(stuck)}")
    model.nodes = order
    model.node_index = {id(node): index for index, node in enumerate(order)}
    model.copy_of = {}
    for node in copies:
        model.copy_of[model.node_index[id(node.original)]] = model.node_index[id(node)]
    return model
