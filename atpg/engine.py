# Fault simulator binding

import ctypes
import itertools
import os

import numpy

from liberty import evaluate

OP_INPUT, OP_ZERO, OP_ONE, OP_NOT, OP_AND, OP_OR, OP_XOR = range(7)
ALL = numpy.uint64(0xFFFFFFFFFFFFFFFF)


def _compile(tree, names, program):
    kind = tree[0]
    if kind == "var":
        program += [OP_INPUT, names.index(tree[1])]
    elif kind == "const":
        program += [OP_ONE if tree[1] else OP_ZERO, 0]
    elif kind == "not":
        _compile(tree[1], names, program)
        program += [OP_NOT, 0]
    else:
        op = {"and": OP_AND, "or": OP_OR, "xor": OP_XOR}[kind]
        _compile(tree[1][0], names, program)
        for term in tree[1][1:]:
            _compile(term, names, program)
            program += [op, 0]


SCAN_FLOP = ("CLK", "@CLK", "D", "SCD", "SCE", "RESET_B", "IQ")


def _scan_flop(clock, low, data, scan, enable, reset, state):
    edge = clock and not low
    return int(reset and ((scan if enable else data) if edge else state))


_shapes = {}


def _shape(node):
    """A fast form for buffers, inverters and the usual scan flop, checked against the node's own function."""
    key = (node.key, tuple(node.names))
    if key not in _shapes:
        _shapes[key] = _find_shape(node)
    return _shapes[key]


def _find_shape(node):
    count = len(node.names)
    order = list(range(count))
    if count == 1:
        for shape, function in ((1, lambda value: value), (2, lambda value: 1 - value)):
            if all(evaluate(node.tree, {node.names[0]: value}) == function(value) for value in (0, 1)):
                return shape, order
    if node.kind == "capture" and sorted(node.names) == sorted(SCAN_FLOP):
        order = [node.names.index(name) for name in SCAN_FLOP]
        if all(evaluate(node.tree, dict(zip(SCAN_FLOP, values))) == _scan_flop(*values)
               for values in itertools.product((0, 1), repeat=len(SCAN_FLOP))):
            return 3, order
        order = list(range(count))
    return 0, order


def _int32(values):
    return numpy.ascontiguousarray(numpy.array(values, dtype=numpy.int32))


def _pointer(array):
    return array.ctypes.data_as(ctypes.c_void_p)


class Engine:
    def __init__(self, model, library, threads):
        self.model = model
        self.threads = threads
        self.library = ctypes.CDLL(os.path.abspath(library))
        self.moved = {}
        nets = len(model.net_names)
        outputs, input_start, inputs, program_start, program, shapes = [], [0], [], [0], [], []
        for node in model.nodes:
            outputs.append(node.output)
            shape, order = _shape(node)
            shapes.append(shape)
            if order != sorted(order):
                self.moved[len(shapes) - 1] = {old: new for new, old in enumerate(order)}
            inputs += [node.inputs[index] for index in order]
            input_start.append(len(inputs))
            _compile(node.tree, [node.names[index] for index in order], program)
            program_start.append(len(program))
        fanout = [[] for _ in range(nets)]
        for index, node in enumerate(model.nodes):
            for net in set(node.inputs):
                fanout[net].append(index)
        fanout_start = [0]
        flat = []
        for readers in fanout:
            flat += sorted(readers)
            fanout_start.append(len(flat))
        self.fanout = fanout
        self.arrays = [_int32(values) for values in (outputs, input_start, inputs, program_start, program,
                                                      fanout_start, flat, shapes)]
        self.library.fsim_model(ctypes.c_int(nets), ctypes.c_int(len(model.nodes)),
                                *[_pointer(array) for array in self.arrays])
        self.nets = nets

    def values(self):
        """Arrays of lanes at one and at zero; every net starts unknown."""
        return numpy.zeros(self.nets, dtype=numpy.uint64), numpy.zeros(self.nets, dtype=numpy.uint64)

    def good(self, one, zero):
        self.library.fsim_good(_pointer(one), _pointer(zero))

    def faults(self, one, zero, sites, observed, lanes):
        """Detected lanes of each fault; sites is a list of site lists."""
        start, node, pin, value = [0], [], [], []
        for fault in sites:
            for site in fault:
                node.append(site[0])
                pin.append(self.moved[site[0]][site[1]] if site[0] in self.moved and site[1] >= 0 else site[1])
                value.append(site[2])
            start.append(len(node))
        detected = numpy.zeros(len(sites), dtype=numpy.uint64)
        arrays = [_int32(start), _int32(node), _int32(pin), _int32(value)]
        self.library.fsim_faults(_pointer(one), _pointer(zero), ctypes.c_int(len(sites)),
                                 *[_pointer(array) for array in arrays], _pointer(observed),
                                 ctypes.c_uint64(int(lanes)), _pointer(detected), ctypes.c_int(self.threads))
        return detected

    def shift(self, sites, cycles, fixed, scan_nets, scan_bits, states, captures, initial, strobes,
              compare_states, trace=False, nodes=None):
        """First differing cycle of each fault (or -1), 63 faults to a group.

        nodes gives each group's nodes in topological order, by default all."""
        groups = [0]
        while groups[-1] < len(sites):
            groups.append(min(len(sites), groups[-1] + 63))
        if not sites:
            groups = [0, 0]
        if nodes is None or not sites:
            nodes = [range(len(self.model.nodes))] * (len(groups) - 1)
        if len(nodes) != len(groups) - 1:
            raise ValueError("one node list is needed for each group")
        node_start = [0]
        for group_nodes in nodes:
            node_start.append(node_start[-1] + len(group_nodes))
        node_flat = numpy.concatenate([numpy.asarray(group_nodes, dtype=numpy.int32) for group_nodes in nodes])
        start, node, pin, value = [0], [], [], []
        for fault in sites:
            for site in fault:
                node.append(site[0])
                pin.append(self.moved[site[0]][site[1]] if site[0] in self.moved and site[1] >= 0 else site[1])
                value.append(site[2])
            start.append(len(node))
        first = numpy.full(max(1, len(sites)), -1, dtype=numpy.int32)
        strobe_trace = numpy.zeros(cycles * len(strobes) if trace else 1, dtype=numpy.uint8)
        arrays = [_int32(groups), _int32(node_start), _int32(node_flat), _int32(start), _int32(node), _int32(pin),
                  _int32(value)]
        fixed_nets = _int32([net for net, _ in fixed])
        fixed_values = _int32([level for _, level in fixed])
        bits = numpy.ascontiguousarray(numpy.array(scan_bits, dtype=numpy.uint8).reshape(-1))
        if bits.size != cycles * len(scan_nets):
            raise ValueError("scan bits do not fill every cycle")
        more = [_int32(scan_nets), bits, _int32(states), _int32(captures),
                numpy.ascontiguousarray(numpy.array(initial, dtype=numpy.uint8)), _int32(strobes)]
        self.library.fsim_shift(ctypes.c_int(len(groups) - 1), *[_pointer(array) for array in arrays],
                                ctypes.c_int(cycles), ctypes.c_int(len(fixed)), _pointer(fixed_nets),
                                _pointer(fixed_values), ctypes.c_int(len(scan_nets)), _pointer(more[0]),
                                _pointer(more[1]), ctypes.c_int(len(states)), _pointer(more[2]),
                                _pointer(more[3]), _pointer(more[4]), ctypes.c_int(len(strobes)),
                                _pointer(more[5]), ctypes.c_int(int(compare_states)), _pointer(first),
                                _pointer(strobe_trace) if trace else None, ctypes.c_int(self.threads))
        if trace:
            return first[:len(sites)], strobe_trace.reshape(cycles, len(strobes))
        return first[:len(sites)]
