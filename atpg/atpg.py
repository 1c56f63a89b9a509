#!/usr/bin/env python3
# Stuck-at scan pattern generator

import argparse
import collections
import itertools
import json
import multiprocessing
import os
import random
import re
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sat  # noqa: E402
from engine import ALL, Engine  # noqa: E402
from liberty import LibraryError, evaluate, read_cells  # noqa: E402
from model import ModelError, build  # noqa: E402
import stil  # noqa: E402

CLASSES = ["patterns", "chain", "tied", "redundant", "blocked", "aborted"]
CLASS_NAMES = {
    "patterns": "detected by the patterns",
    "chain": "detected by the chain test",
    "tied": "tied",
    "redundant": "redundant",
    "blocked": "blocked by a macro",
    "aborted": "aborted",
}
DETECTED = ("patterns", "chain")
UNTESTABLE = ("tied", "redundant")
START = time.time()


def say(text):
    print(f"[{time.time() - START:7.1f} s] {text}", flush=True)


class Failure(Exception):
    pass


# ---------------------------------------------------------------
# Three-valued logic of one node
# ---------------------------------------------------------------

def node_value(node, known):
    """Output of a node with some inputs known (name -> 0/1), or None."""
    free = [name for name in node.names if name not in known]
    results = set()
    for assignment in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, assignment))
        results.add(evaluate(node.tree, values))
        if len(results) > 1:
            return None
    return results.pop()


_sensitive_cache = {}


def sensitive(node, pin, known):
    """Whether some value of the other unknown inputs lets the pin through, and with which senses."""
    key = (node.key, node.names[pin], tuple(sorted(known.items())))
    if key in _sensitive_cache:
        return _sensitive_cache[key]
    name = node.names[pin]
    free = [other for other in node.names if other not in known and other != name]
    senses = set()
    for assignment in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, assignment))
        values[name] = 0
        low = evaluate(node.tree, values)
        values[name] = 1
        high = evaluate(node.tree, values)
        if low != high:
            senses.add(low == 1)
    _sensitive_cache[key] = senses
    return senses


def known_inputs(node, constant):
    return {name: constant[net] for name, net in zip(node.names, node.inputs) if net in constant}


# ---------------------------------------------------------------
# Set-up
# ---------------------------------------------------------------

class Setup:
    pass


def constants_of(engine, fixed):
    one, zero = engine.values()
    for net, value in fixed.items():
        if value:
            one[net] = ALL
        else:
            zero[net] = ALL
    engine.good(one, zero)
    values = {}
    for net in numpy.nonzero(one == ALL)[0]:
        values[int(net)] = 1
    for net in numpy.nonzero(zero == ALL)[0]:
        values[int(net)] = 0
    return values


def trace_chains(model, engine, setup):
    """Scan cells of each chain from scan in to scan out, with the inversions between them."""
    constant = constants_of(engine, {**setup.tied_fixed, **setup.shift_fixed})
    chains = []
    flop_nodes = {node.instance: node for node in model.nodes if node.kind == "capture"}
    for index, (scan_in, scan_out) in enumerate(zip(setup.scan_ins, setup.scan_outs)):
        cells = []
        inversions = [0]
        net = model.net_id[scan_out]
        seen = set()
        while net != model.net_id[scan_in]:
            if net in seen:
                raise Failure(f"chain {index + 1} loops at {model.net_names[net]}")
            seen.add(net)
            node = model.driver.get(net)
            if node is None:
                raise Failure(f"chain {index + 1} stops at {model.net_names[net]}, which nothing drives")
            if node.kind == "flop_output":
                capture = flop_nodes[node.instance]
                known = known_inputs(capture, constant)
                passed = []
                for pin, name in enumerate(capture.names):
                    if capture.pins[pin] is None or name in known or name.startswith("@"):
                        continue
                    if name == model.flop_clock_name[node.instance]:
                        continue
                    edge = dict(known)
                    clock = model.flop_clock_name[node.instance]
                    edge[clock] = 1
                    edge["@" + clock] = 0
                    senses = sensitive(capture, pin, edge)
                    if senses:
                        passed.append((pin, senses))
                if len(passed) != 1 or len(passed[0][1]) != 1:
                    raise Failure(f"chain {index + 1}: {node.instance} does not load one scan input in shift")
                cells.append(node.instance)
                inversions.append(0)
                pin, senses = passed[0]
                inversions[-1] ^= int(True in senses)
                net = capture.inputs[pin]
                continue
            known = known_inputs(node, constant)
            passed = [(pin, sensitive(node, pin, known)) for pin, name in enumerate(node.names)
                      if name not in known]
            passed = [(pin, senses) for pin, senses in passed if senses]
            if len(passed) != 1 or len(passed[0][1]) != 1:
                raise Failure(f"chain {index + 1} is blocked at {node.instance} ({node.cell})")
            pin, senses = passed[0]
            inversions[-1] ^= int(True in senses)
            net = node.inputs[pin]
        # listed from the scan out; turn to scan-in order
        cells.reverse()
        inversions.reverse()
        chains.append({"cells": cells, "inversions": inversions, "scan_in": scan_in, "scan_out": scan_out})
        say(f"chain {index + 1}: {scan_in} to {scan_out}, {len(cells)} cells, "
            f"{sum(inversions)} inversions")
    return chains


# ---------------------------------------------------------------
# Faults
# ---------------------------------------------------------------

def fault_list(model):
    """Pin faults with the simulator's sites, and their equivalence classes."""
    by_instance = collections.defaultdict(list)
    for index, node in enumerate(model.nodes):
        by_instance[node.instance].append(index)
    faults = []
    sites = []
    for instance in sorted(by_instance):
        indices = by_instance[instance]
        pins = []
        for index in indices:
            node = model.nodes[index]
            if node.original is not None:
                continue
            for pin in node.pins:
                if pin is not None and pin not in pins:
                    pins.append(pin)
            if node.kind != "capture" and node.pin not in pins:
                pins.append(node.pin)
        for pin in pins:
            for value in (0, 1):
                here = []
                for index in indices:
                    node = model.nodes[index]
                    if node.kind != "capture" and node.pin == pin:
                        here.append((index, -1, value))
                    for position, name in enumerate(node.pins):
                        if name == pin:
                            here.append((index, position, value))
                faults.append((instance, pin, value))
                sites.append(here)

    # equivalence: one-load nets, then controlling values through simple cells
    number = {fault: index for index, fault in enumerate(faults)}
    parent = list(range(len(faults)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[max(a, b)] = min(a, b)

    loads = collections.defaultdict(set)
    for node in model.nodes:
        if node.original is not None:
            continue
        for pin, net in zip(node.pins, node.inputs):
            if pin is not None:
                loads[net].add((node.instance, pin))
    for _, _, net in model.macro_inputs:
        loads[net].add(("macro", net))
    strobed = set(model.net_id[name] for name, kind in model.ports.items() if kind == "output")
    for node in model.nodes:
        if node.original is not None or node.kind == "capture":
            continue
        net = node.output
        if len(loads[net]) != 1 or net in strobed:
            continue
        (instance, pin), = loads[net]
        for value in (0, 1):
            if (instance, pin, value) in number:
                join(number[(node.instance, node.pin, value)], number[(instance, pin, value)])
    for node in model.nodes:
        if node.original is not None or node.kind != "logic":
            continue
        for name in node.names:
            for value in (0, 1):
                result = node_value(node, {name: value})
                if result is not None:
                    join(number[(node.instance, name, value)], number[(node.instance, node.pin, result)])
    classes = collections.defaultdict(list)
    for index in range(len(faults)):
        classes[find(index)].append(index)
    return faults, sites, classes


def tied_faults(model, engine, setup, faults, sites, representatives):
    """Faults that need test_mode low or a tie cell at its other value, by structure."""
    constant = constants_of(engine, setup.tied_fixed)
    observable = bytearray(len(model.net_names))
    for net in setup.strobe_nets | setup.capture_nets | {net for _, _, net in model.macro_inputs}:
        observable[net] = 1
    passes = {}
    for index in range(len(model.nodes) - 1, -1, -1):
        node = model.nodes[index]
        known = known_inputs(node, constant)
        for pin, (name, net) in enumerate(zip(node.names, node.inputs)):
            ok = observable[node.output] and bool(sensitive(node, pin, {k: v for k, v in known.items() if k != name}))
            passes[(index, pin)] = ok
            if ok:
                observable[net] = 1
    # nets with no path at all to a strobe, a scan cell or a macro
    reaches = bytearray(len(model.net_names))
    for net in setup.strobe_nets | setup.capture_nets | {net for _, _, net in model.macro_inputs}:
        reaches[net] = 1
    for index in range(len(model.nodes) - 1, -1, -1):
        node = model.nodes[index]
        if reaches[node.output]:
            for net in node.inputs:
                reaches[net] = 1
    tied = set()
    unused = set()
    for fault in representatives:
        instance, pin, value = faults[fault]
        excited = False
        seen = False
        used = False
        for node_index, position, _ in sites[fault]:
            node = model.nodes[node_index]
            if position < 0:
                net = node.output
                seen |= bool(observable[net])
                used |= bool(reaches[net])
            else:
                net = node.inputs[position]
                seen |= passes[(node_index, position)]
                used |= bool(reaches[node.output])
            excited |= constant.get(net) != value
        if not used:
            unused.add(fault)
        elif not excited or not seen:
            tied.add(fault)
    return tied, unused


# ---------------------------------------------------------------
# Chain test
# ---------------------------------------------------------------

_flush = {}


def flush_data(chain_index, cycle):
    """Bit of the flush: a 16-bit LFSR for each chain, since a regular 0011 flush let some functional
    D inputs equal the scan input in every cycle and so hid a scan enable stuck at 0."""
    sequence = _flush.setdefault(chain_index, {"bits": [], "state": 0xACE1 ^ (chain_index * 0x1F35)})
    while len(sequence["bits"]) <= cycle:
        bit = sequence["state"] & 1
        sequence["bits"].append(bit)
        sequence["state"] = (sequence["state"] >> 1) ^ (0xB400 if bit else 0)
    return sequence["bits"][cycle]


def shift_view(model, engine, setup, strobes):
    """Constants of shift, and the nodes and pins that can reach a scan cell or a scan out in it."""
    constant = constants_of(engine, {**setup.tied_fixed, **setup.shift_fixed})
    observable = bytearray(len(model.net_names))
    for net in list(setup.capture_nets) + strobes:
        observable[net] = 1
    passes = {}
    base = []
    for index in range(len(model.nodes) - 1, -1, -1):
        node = model.nodes[index]
        if not observable[node.output]:
            continue
        base.append(index)
        known = known_inputs(node, constant)
        for pin, (name, net) in enumerate(zip(node.names, node.inputs)):
            ok = bool(sensitive(node, pin, {key: value for key, value in known.items() if key != name}))
            passes[(index, pin)] = ok
            if ok:
                observable[net] = 1
    return constant, observable, passes, sorted(base)


def chain_test(model, engine, setup, chains, faults, sites, candidates):
    """Faults that change the unloaded chains when the flush is simulated as a pattern."""
    longest = max(len(chain["cells"]) for chain in chains)
    fixed = [(net, value) for net, value in {**setup.tied_fixed, **setup.shift_fixed}.items()]
    fixed += [(net, 0) for net in setup.free_inputs if net not in setup.scan_in_nets]
    states, captures, initial = [], [], []
    flop_of = {flop["instance"]: flop for flop in model.flops}
    distance = {}
    for chain_index, chain in enumerate(chains):
        length = len(chain["cells"])
        parity = 0
        for position, cell in enumerate(chain["cells"]):
            parity ^= chain["inversions"][position]
            # a cell holds the bit shifted in (length-1-position) cycles before the end of the load
            bit = flush_data(chain_index, longest - 1 - position) ^ parity
            states.append(flop_of[cell]["state"])
            captures.append(flop_of[cell]["capture"])
            initial.append(bit)
            distance[flop_of[cell]["capture"]] = length - position
    in_chains = set(states)
    for flop in model.flops:
        if flop["state"] not in in_chains:
            raise Failure(f"{flop['instance']} is on no chain")
    scan_nets = [model.net_id[chain["scan_in"]] for chain in chains]
    strobes = [model.net_id[chain["scan_out"]] for chain in chains]

    def bits(cycles):
        return [[flush_data(index, longest + cycle) for index in range(len(chains))] for cycle in range(cycles)]

    # the fault-free flush must read back what was loaded
    cycles = 2 * longest
    constant, observable, passes, base = shift_view(model, engine, setup, strobes)
    say(f"shift: {len(base)} of {len(model.nodes)} nodes reach a scan cell or a scan out")
    _, trace = engine.shift([], cycles, fixed, scan_nets, bits(cycles), states, captures, initial, strobes,
                            False, trace=True, nodes=[base])
    for chain_index, chain in enumerate(chains):
        length = len(chain["cells"])
        offset = sum(len(other["cells"]) for other in chains[:chain_index])
        expected = []
        for strobe in range(cycles):
            if strobe < length:
                position = length - 1 - strobe
                after = sum(chain["inversions"][position + 1:]) & 1
                expected.append(initial[offset + position] ^ after)
            else:
                shifted = strobe - length
                expected.append(flush_data(chain_index, longest + shifted) ^ (sum(chain["inversions"]) & 1))
        got = list(trace[:, chain_index])
        if got != expected:
            first = next(index for index, (a, b) in enumerate(zip(got, expected)) if a != b)
            raise Failure(f"chain {chain_index + 1}: the fault-free flush differs at shift {first}")
    say(f"fault-free flush of {cycles} shifts reads back every chain")

    # faults that shift can excite and pass on
    active = []
    for fault in candidates:
        excited = seen = False
        for node_index, position, value in sites[fault]:
            node = model.nodes[node_index]
            net = node.output if position < 0 else node.inputs[position]
            excited |= constant.get(net) != value
            seen |= bool(observable[net]) if position < 0 else passes.get((node_index, position), False)
        if excited and seen:
            active.append(fault)
    say(f"chain test: {len(active)} of {len(candidates)} faults can change a shift")

    # each fault's nodes: the shift's own, or all where the fault reaches an input that masks another
    base_set = set(base)
    masker_cache = {}

    def maskers(index, pin):
        """Constant inputs of a node that, once free, would let the pin through."""
        node = model.nodes[index]
        known = known_inputs(node, constant)
        key = (node.key, pin, tuple(sorted(known.items())))
        if key not in masker_cache:
            found = set()
            for other, name in enumerate(node.names):
                if other != pin and name in known:
                    rest = {item: value for item, value in known.items() if item not in (name, node.names[pin])}
                    if sensitive(node, pin, rest):
                        found.add(other)
            masker_cache[key] = found
        return masker_cache[key]

    extra = {}
    order = {}
    for fault in active:
        site_pins = {(node_index, position) for node_index, position, _ in sites[fault]}
        reached_nets = set()
        reached = set()
        work = [node_index for node_index, _, _ in sites[fault]]
        while work:
            index = work.pop()
            if index in reached:
                continue
            reached.add(index)
            node = model.nodes[index]
            if node.kind == "capture":
                continue
            reached_nets.add(node.output)
            # a change leaves the shift's own nodes only where shift ignores it
            work += [reader for reader in engine.fanout[node.output] if reader in base_set]
        needed = False
        nearest = 10 ** 6
        for index in reached:
            node = model.nodes[index]
            if node.kind == "capture":
                nearest = min(nearest, distance.get(node.output, nearest))
            affected = {pin for pin, net in enumerate(node.inputs)
                        if net in constant and (net in reached_nets or (index, pin) in site_pins)}
            if not affected:
                continue
            if any(not passes.get((index, pin), False) and affected & maskers(index, pin)
                   for pin in range(len(node.inputs))):
                needed = True
        extra[fault] = needed
        order[fault] = (needed, nearest)
    active.sort(key=lambda fault: (order[fault], fault))

    # A group with a fault that can free a masked input evaluates every node.
    every = list(range(len(model.nodes)))

    def node_lists(group_faults):
        return [every if any(extra[fault] for fault in group_faults[start:start + 63]) else base
                for start in range(0, len(group_faults), 63)]

    # screen by the cells' contents, then confirm at the scan outs
    start = time.time()
    screen = engine.shift([sites[fault] for fault in active], 64, fixed, scan_nets, bits(64), states, captures,
                          initial, strobes, True, nodes=node_lists(active))
    changed = [fault for fault, cycle in zip(active, screen) if cycle >= 0]
    say(f"chain test: {len(changed)} of {len(active)} faults change the chains within 64 shifts "
        f"({time.time() - start:.0f} s)")
    start = time.time()
    # A change within the screen's 64 shifts reaches the scan out within one chain length more.
    cycles = longest + 64
    first = engine.shift([sites[fault] for fault in changed], cycles, fixed, scan_nets, bits(cycles), states,
                         captures, initial, strobes, False, nodes=node_lists(changed))
    detected = {fault for fault, cycle in zip(changed, first) if cycle >= 0}
    say(f"chain test: {len(detected)} faults seen at the scan outs within {cycles} shifts "
        f"({time.time() - start:.0f} s)")

    # A fault that shift excites but that only shows as an unknown, because a
    # cell then loads a macro output, would be seen with that output known.
    rest = [fault for fault in active if fault not in detected]
    known = fixed + [(net, index & 1) for index, (_, _, net) in enumerate(model.macro_outputs)]
    blocked = set()
    if rest:
        first = engine.shift([sites[fault] for fault in rest], cycles, known, scan_nets, bits(cycles), states,
                             captures, initial, strobes, False, nodes=[every] * ((len(rest) + 62) // 63))
        blocked = {fault for fault, cycle in zip(rest, first) if cycle >= 0}
    say(f"chain test: {len(blocked)} more faults seen with the macro outputs known")
    unseen = set(rest) - blocked
    return detected, blocked, unseen


# ---------------------------------------------------------------
# Patterns
# ---------------------------------------------------------------

class Pattern:
    def __init__(self, kind, inputs, states):
        self.kind = kind
        self.inputs = inputs
        self.states = states


def random_pattern(rng, setup, kind):
    inputs = {net: rng.getrandbits(1) for net in setup.free_inputs}
    states = [rng.getrandbits(1) for _ in setup.model.flops]
    return Pattern(kind, inputs, states)


def pack_states(patterns, flops):
    """State words of a block, one column per flop."""
    matrix = numpy.array([pattern.states for pattern in patterns], dtype=numpy.uint8)
    weights = (numpy.uint64(1) << numpy.arange(len(patterns), dtype=numpy.uint64))
    return (matrix.astype(numpy.uint64) * weights[:, None]).sum(axis=0, dtype=numpy.uint64)


def simulate(engine, setup, patterns):
    model = setup.model
    one, zero = engine.values()
    fixed = dict(setup.tied_fixed)
    fixed.update(setup.capture_fixed if patterns[0].kind == "capture" else setup.reset_fixed)
    for net, value in fixed.items():
        if value:
            one[net] = ALL
        else:
            zero[net] = ALL
    count = len(patterns)
    lanes = ALL if count == 64 else numpy.uint64((1 << count) - 1)
    weights = [1 << lane for lane in range(count)]
    for net in setup.free_inputs:
        word = 0
        for lane, pattern in enumerate(patterns):
            if pattern.inputs[net]:
                word |= weights[lane]
        one[net] = numpy.uint64(word)
        zero[net] = numpy.uint64(~word & int(lanes))
    words = pack_states(patterns, model.flops)
    states = setup.state_array
    one[states] = words
    zero[states] = ~words & lanes
    engine.good(one, zero)
    return one, zero, lanes


def fault_simulate(engine, setup, patterns, faults, sites, targets):
    """First detecting pattern (index into patterns) of each target, by blocks of one kind."""
    first = {}
    remaining = list(targets)
    position = 0
    while position < len(patterns) and remaining:
        kind = patterns[position].kind
        block = []
        while position < len(patterns) and len(block) < 64 and patterns[position].kind == kind:
            block.append(patterns[position])
            position += 1
        one, zero, lanes = simulate(engine, setup, block)
        observed = setup.observed_capture if kind == "capture" else setup.observed_reset
        detected = engine.faults(one, zero, [sites[fault] for fault in remaining], observed, lanes)
        still = []
        base = position - len(block)
        for fault, word in zip(remaining, detected):
            word = int(word)
            if word:
                first[fault] = base + ((word & -word).bit_length() - 1)
            else:
                still.append(fault)
        remaining = still
    return first


def main():
    parser = argparse.ArgumentParser(description="Stuck-at scan patterns and their coverage")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--engine", required=True, help="the fault simulator's shared library")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the test")
    parser.add_argument("--scan-in", default="line_rx_data[{}]")
    parser.add_argument("--scan-out", default="line_tx_data[{}]")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--random-blocks", type=int, default=256)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--target", type=float, default=95.0, help="least test coverage, percent")
    parser.add_argument("--sample", type=int, default=120, help="detected faults to inject in the simulation")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # read the views and the netlist
    say(f"reading {len(options.lib)} Liberty files")
    cells = read_cells(options.lib)
    say(f"reading {options.netlist}")
    model = build(options.netlist, cells, options.clock)
    say(f"model: {len(model.nodes)} nodes, {len(model.net_names)} nets, {len(model.flops)} flops, "
        f"{len(model.clock_cone)} clock nets, {len(model.macro_outputs)} macro outputs")
    engine = Engine(model, options.engine, options.threads)
    model.flop_clock_name = {}
    for node in model.nodes:
        if node.kind == "capture":
            model.flop_clock_name[node.instance] = next(name[1:] for name in node.names if name.startswith("@"))

    # the protocol's fixed values
    setup = Setup()
    setup.model = model
    net = model.net_id
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        if port not in net:
            raise Failure(f"no port {port}")
        held[net[port]] = int(value)
    test_mode = net[options.test_mode]
    setup.tied_fixed = {**model.constant_nets, test_mode: 1, model.clock_low: 0}
    setup.shift_fixed = {**held, net[options.scan_enable]: 1, net[options.reset]: 1, net[options.clock]: 1,
                         model.clock_low: 0}
    setup.capture_fixed = {**held, net[options.scan_enable]: 0, net[options.reset]: 1, net[options.clock]: 1,
                           model.clock_low: 0}
    setup.reset_fixed = {**held, net[options.scan_enable]: 0, net[options.reset]: 0, net[options.clock]: 0,
                         model.clock_low: 0}
    setup.clock_name = options.clock
    setup.reset_name = options.reset
    setup.scan_enable_name = options.scan_enable
    setup.test_mode_name = options.test_mode
    setup.hold_values = {item.split("=")[0]: int(item.split("=")[1]) for item in options.hold}
    fixed_ports = {options.clock, options.reset, options.scan_enable, options.test_mode}
    fixed_ports |= {item.split("=")[0] for item in options.hold}
    setup.inputs = sorted(name for name, kind in model.ports.items() if kind == "input")
    setup.outputs = sorted(name for name, kind in model.ports.items() if kind == "output")
    setup.free_names = [name for name in setup.inputs if name not in fixed_ports]
    setup.free_inputs = [net[name] for name in setup.free_names]
    setup.scan_ins = [options.scan_in.format(index) for index in range(options.chains)]
    setup.scan_outs = [options.scan_out.format(index) for index in range(options.chains)]
    setup.scan_in_nets = {net[name] for name in setup.scan_ins}
    setup.strobe_nets = {net[name] for name in setup.outputs}
    setup.capture_nets = {flop["capture"] for flop in model.flops}
    setup.state_array = numpy.array([flop["state"] for flop in model.flops], dtype=numpy.int64)
    for name in setup.outputs:
        if net[name] in model.clock_cone:
            raise Failure(f"output {name} is in the clock's cone, which the capture model does not strobe")

    # macro outputs reach only buffers and the read registers' D pins
    x_region = set(output for _, _, output in model.macro_outputs)
    work = list(x_region)
    x_captures = set()
    while work:
        item = work.pop()
        for reader in engine.fanout[item]:
            node = model.nodes[reader]
            if node.kind == "capture":
                x_captures.add(node.output)
                continue
            if len(node.inputs) != 1:
                raise Failure(f"a macro output reaches {node.instance} ({node.cell}), which the solver's "
                              f"model does not cover")
            if node.output not in x_region:
                x_region.add(node.output)
                work.append(node.output)
    say(f"macro outputs reach {len(x_captures)} scan cells through {len(x_region)} nets")
    observed = numpy.zeros(len(model.net_names), dtype=numpy.uint8)
    for item in setup.strobe_nets | setup.capture_nets:
        observed[item] = 1
    setup.observed_capture = observed
    setup.observed_reset = numpy.zeros(len(model.net_names), dtype=numpy.uint8)
    for item in setup.capture_nets:
        setup.observed_reset[item] = 1

    # chains
    chains = trace_chains(model, engine, setup)
    on_chains = sum(len(chain["cells"]) for chain in chains)
    if on_chains != len(model.flops):
        raise Failure(f"{on_chains} of {len(model.flops)} flops are on the chains")

    # fault list
    faults, sites, classes = fault_list(model)
    representatives = sorted(classes)
    say(f"faults: {len(faults)} pin faults, {len(representatives)} after collapsing")
    status = {}
    tied, unused = tied_faults(model, engine, setup, faults, sites, representatives)
    for fault in tied:
        status[fault] = "tied"
    # a fault on a net that reaches nothing is redundant in every model
    for fault in unused:
        status[fault] = "redundant"
    say(f"tied by structure: {len(tied)}, redundant for want of any load: {len(unused)}")

    # chain test
    candidates = [fault for fault in representatives if fault not in status]
    detected, blocked, unseen = chain_test(model, engine, setup, chains, faults, sites, candidates)
    for fault in detected:
        status[fault] = "chain"
    for fault in blocked:
        status[fault] = "blocked"
    say(f"detected by the chain test: {sum(1 for value in status.values() if value == 'chain')}")

    # random patterns
    rng = random.Random(options.seed)
    patterns = []
    targets = [fault for fault in representatives if fault not in status]
    first_pattern = {}
    for block in range(options.random_blocks):
        batch = [random_pattern(rng, setup, "capture") for _ in range(64)]
        found = fault_simulate(engine, setup, batch, faults, sites, targets)
        useful = sorted(set(found.values()))
        renumber = {}
        for index in useful:
            renumber[index] = len(patterns)
            patterns.append(batch[index])
        for fault, index in found.items():
            first_pattern[fault] = renumber[index]
        targets = [fault for fault in targets if fault not in found]
        say(f"random block {block + 1}: {len(found)} new detections, {len(useful)} patterns kept, "
            f"{len(targets)} faults left")
        if block >= 7 and len(found) < 16:
            break
    random_count = len(patterns)

    # reset captures
    batch = [random_pattern(rng, setup, "reset") for _ in range(64)]
    found = fault_simulate(engine, setup, batch, faults, sites, targets)
    useful = sorted(set(found.values()))
    renumber = {}
    for index in useful:
        renumber[index] = len(patterns)
        patterns.append(batch[index])
    for fault, index in found.items():
        first_pattern[fault] = renumber[index]
    targets = [fault for fault in targets if fault not in found]
    say(f"reset captures: {len(found)} detections, {len(useful)} patterns kept, {len(targets)} faults left")

    # deterministic patterns
    protocol = sat.Circuit(model, {**setup.tied_fixed, **setup.capture_fixed},
                           set(setup.free_inputs) | set(setup.state_array.tolist()),
                           (setup.strobe_nets | setup.capture_nets) - x_captures, x_region)
    free_model = sat.Circuit(model, {**setup.tied_fixed, **setup.capture_fixed},
                             set(setup.free_inputs) | set(setup.state_array.tolist()) |
                             {item for _, _, item in model.macro_outputs},
                             setup.strobe_nets | setup.capture_nets | {item for _, _, item in model.macro_inputs})
    untied_fixed = {key: value for key, value in free_model.fixed.items()
                    if key != test_mode and key not in model.constant_nets}
    tie_nets = {node.output for node in model.nodes if node.kind == "logic" and not node.inputs}
    loose = sat.Circuit(model, untied_fixed, free_model.free | {test_mode} | tie_nets, free_model.strobes)
    for item in tie_nets:
        loose.fixed.pop(item, None)
    state_index = {flop["state"]: index for index, flop in enumerate(model.flops)}
    deterministic = []
    start = time.time()
    solver_runs = collections.Counter()
    global _WORK
    _WORK = (protocol, free_model, loose, engine, sites, options.conflicts,
             ({**setup.tied_fixed, **setup.capture_fixed}, setup.observed_capture), unseen)

    def fill(cubes):
        batch = []
        for cube in cubes:
            pattern = random_pattern(rng, setup, "capture")
            for item, value in cube.items():
                if item in state_index:
                    pattern.states[state_index[item]] = value
                else:
                    pattern.inputs[item] = value
            batch.append(pattern)
        return batch

    def drop(cubes, pending):
        batch = fill(cubes)
        left = sorted(item for item in pending if item not in status and item not in first_pattern)
        found = fault_simulate(engine, setup, batch, faults, sites, left)
        renumber = {}
        for index in sorted(set(found.values())):
            renumber[index] = len(patterns)
            patterns.append(batch[index])
            deterministic.append(len(patterns) - 1)
        for item, index in found.items():
            first_pattern[item] = renumber[index]

    # Faults go to the solver in fixed chunks and their cubes are merged in
    # fault order, so the patterns do not depend on the number of workers.
    pending = list(targets)
    with multiprocessing.get_context("fork").Pool(options.threads) as pool:
        while True:
            pending = [item for item in pending if item not in status and item not in first_pattern]
            if not pending:
                break
            chunk, pending = pending[:SOLVER_CHUNK], pending[SOLVER_CHUNK:]
            results = pool.map(classify, chunk, chunksize=4)
            cubes = []
            for fault, result, cube in results:
                solver_runs[result] += 1
                if result != "test":
                    status[fault] = result
                    continue
                for open_cube in cubes:
                    if all(open_cube.get(item, value) == value for item, value in cube.items()):
                        open_cube.update(cube)
                        break
                else:
                    cubes.append(dict(cube))
            for first in range(0, len(cubes), 64):
                drop(cubes[first:first + 64], chunk + pending)
            missed = [item for item, result, _ in results if result == "test" and item not in first_pattern]
            for item in missed:
                status[item] = "aborted"
            say(f"solver: {dict(solver_runs)}, {len(deterministic)} patterns, {len(missed)} cubes missed, "
                f"{len([item for item in pending if item not in first_pattern])} faults left "
                f"({time.time() - start:.0f} s)")
    for fault in targets:
        if fault not in first_pattern and fault not in status:
            status[fault] = "aborted"

    # compaction by reverse-order fault simulation
    before = len(patterns)
    credited = [fault for fault in first_pattern]
    reverse = list(reversed(patterns))
    found = fault_simulate(engine, setup, reverse, faults, sites, credited)
    keep = sorted(set(len(patterns) - 1 - index for index in found.values()))
    patterns = [patterns[index] for index in keep]
    say(f"compaction: {before} patterns to {len(patterns)} ({random_count} random before)")

    # final simulation in order, for the records
    first_pattern = fault_simulate(engine, setup, patterns, faults, sites, credited)
    lost = [fault for fault in credited if fault not in first_pattern]
    if lost:
        raise Failure(f"{len(lost)} faults lost their detection in the final simulation")
    for fault in first_pattern:
        status[fault] = "patterns"

    report(options, setup, model, faults, classes, representatives, status, first_pattern, patterns, chains,
           before, random_count, engine, sites)


SOLVER_CHUNK = 512
_WORK = None


def classify(fault):
    """Solver's class of one fault: a test cube, or why there is none."""
    protocol, free_model, loose, engine, sites, conflicts, relax_setup, unseen = _WORK
    engine.threads = 1
    result, cube = sat.generate(protocol, engine, sites[fault], conflicts)
    if result == "test":
        return fault, "test", relax(engine, relax_setup, sites[fault], cube)
    # Shift excites this fault, so the capture frame cannot prove it untestable.
    if result == "aborted" or fault in unseen:
        return fault, "aborted", None
    blocked, _ = sat.generate(free_model, engine, sites[fault], conflicts)
    if blocked == "test":
        return fault, "blocked", None
    if blocked == "aborted":
        return fault, "aborted", None
    needs, _ = sat.generate(loose, engine, sites[fault], conflicts)
    return fault, {"test": "tied", "untestable": "redundant"}.get(needs, "aborted"), None


def relax(engine, relax_setup, fault_sites, cube):
    """The cube with every assignment dropped that detection does not need, by three-valued simulation."""
    fixed, observed = relax_setup
    keys = sorted(cube)
    chunks = [keys[index::63] for index in range(min(63, len(keys)))]

    def detects(lane_cubes):
        one, zero = engine.values()
        for net, value in fixed.items():
            if value:
                one[net] = ALL
            else:
                zero[net] = ALL
        for lane, lane_cube in enumerate(lane_cubes):
            bit = numpy.uint64(1 << lane)
            for net, value in lane_cube.items():
                if value:
                    one[net] |= bit
                else:
                    zero[net] |= bit
        engine.good(one, zero)
        lanes = numpy.uint64((1 << len(lane_cubes)) - 1)
        return int(engine.faults(one, zero, [fault_sites], observed, lanes)[0])

    # drop one chunk at a time, then every droppable chunk in turn
    word = detects([cube] + [{net: cube[net] for net in keys if net not in set(chunk)} for chunk in chunks])
    if not word & 1:
        return cube
    droppable = [chunk for index, chunk in enumerate(chunks) if word >> (index + 1) & 1]
    trials = []
    removed = set()
    for chunk in droppable:
        removed |= set(chunk)
        trials.append({net: cube[net] for net in keys if net not in removed})
    if not trials:
        return cube
    word = detects(trials)
    best = cube
    for index, trial in enumerate(trials):
        if word >> index & 1:
            best = trial
    return best


def unit_names(model):
    """The unit of every instance: its name under the core, else the nearest cells it feeds."""
    unit = {}

    def named(name):
        match = re.match(r"u_core\.(port\[\d+\]|u_\w+)", name)
        if match:
            return match.group(1)
        if name.startswith("u_pad_"):
            return "pads"
        return None

    for instance in model.instances:
        label = named(instance)
        if label:
            unit[instance] = label
    feeds = collections.defaultdict(set)
    fed_by = collections.defaultdict(set)
    for node in model.nodes:
        if node.original is not None:
            continue
        for net in node.inputs:
            driver = model.driver.get(net)
            if driver is not None and driver.instance != node.instance:
                feeds[driver.instance].add(node.instance)
                fed_by[node.instance].add(driver.instance)
    for neighbours in (feeds, fed_by):
        frontier = [instance for instance in unit if unit[instance] != "pads"]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                for other in (fed_by if neighbours is feeds else feeds)[instance]:
                    if other not in unit:
                        votes[other][unit[instance]] += 1
            frontier = []
            for other, counter in votes.items():
                unit[other] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
                frontier.append(other)
    for instance in model.instances:
        unit.setdefault(instance, "rest of chip")
    return unit


def report(options, setup, model, faults, classes, representatives, status, first_pattern, patterns, chains,
           before, random_count, engine, sites):
    unit = unit_names(model)
    counts = {name: [0, 0] for name in CLASSES}
    by_unit = collections.defaultdict(lambda: {name: [0, 0] for name in CLASSES})
    for representative in representatives:
        state = status.get(representative)
        if state is None:
            raise Failure(f"fault {faults[representative]} has no class")
        members = classes[representative]
        counts[state][0] += 1
        counts[state][1] += len(members)
        for member in members:
            by_unit[unit[faults[member][0]]][state][1] += 1
        by_unit[unit[faults[representative][0]]][state][0] += 1

    def coverage(table, column):
        total = sum(table[name][column] for name in CLASSES)
        detected = sum(table[name][column] for name in DETECTED)
        untestable = sum(table[name][column] for name in UNTESTABLE)
        test = 100.0 * detected / (total - untestable) if total > untestable else 0.0
        fault = 100.0 * detected / total if total else 0.0
        return test, fault, total

    test, fault, total = coverage(counts, 0)
    test_full, fault_full, total_full = coverage(counts, 1)
    shifts = max(len(chain["cells"]) for chain in chains)
    cycles = (len(patterns) + 1) * (shifts + 1) + sum(2 if p.kind == "reset" else 1 for p in patterns) + 1
    lines = ["class,collapsed,full"]
    for name in CLASSES:
        lines.append(f"{CLASS_NAMES[name]},{counts[name][0]},{counts[name][1]}")
    lines.append(f"total,{total},{total_full}")
    with open(os.path.join(options.out, "faults.txt"), "w") as handle:
        for representative in representatives:
            for member in classes[representative]:
                instance, pin, value = faults[member]
                handle.write(f"{instance} {pin} {value} {status[representative]} {unit[instance]}\n")
    with open(os.path.join(options.out, "classes.csv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    unit_lines = ["unit,faults," + ",".join(CLASS_NAMES[name] for name in CLASSES) + ",test coverage,fault coverage"]
    unit_rows = []
    for name, table in by_unit.items():
        unit_test, unit_fault, unit_total = coverage(table, 1)
        unit_rows.append((unit_test, name, unit_total, table, unit_fault))
    for unit_test, name, unit_total, table, unit_fault in sorted(unit_rows, key=lambda row: (row[0], row[1])):
        unit_lines.append(f"{name},{unit_total}," + ",".join(str(table[c][1]) for c in CLASSES) +
                          f",{unit_test:.2f},{unit_fault:.2f}")
    with open(os.path.join(options.out, "units.csv"), "w") as handle:
        handle.write("\n".join(unit_lines) + "\n")
    # responses and the pattern file
    responses = stil.responses(engine, setup, patterns, simulate)
    flush = ["".join(str(flush_data(index, cycle)) for cycle in range(shifts)) for index in range(len(chains))]
    stil.write(os.path.join(options.out, "pwe_chip.stil"), setup, model, chains, patterns, responses,
               os.path.basename(options.netlist), flush)
    enable_sampled = sample(options, setup, model, faults, status, first_pattern, representatives, unit, patterns,
                            chains)
    summary = {
        "faults_full": total_full, "faults_collapsed": total,
        "classes_collapsed": {name: counts[name][0] for name in CLASSES},
        "classes_full": {name: counts[name][1] for name in CLASSES},
        "test_coverage_collapsed": round(test, 3), "fault_coverage_collapsed": round(fault, 3),
        "test_coverage": round(test_full, 3), "fault_coverage": round(fault_full, 3),
        "patterns": len(patterns), "patterns_before_compaction": before, "random_patterns_kept": random_count,
        "reset_patterns": sum(1 for pattern in patterns if pattern.kind == "reset"),
        "test_cycles": cycles, "test_time_ms": round(cycles * 40e-6, 3),
        "seed": options.seed, "threads": options.threads, "run_time_s": round(time.time() - START, 1),
        "target": options.target,
    }
    with open(os.path.join(options.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)


    say(f"faults: {total_full} ({total} collapsed)")
    for name in CLASSES:
        say(f"  {CLASS_NAMES[name]:28s} {counts[name][1]:7d} ({counts[name][0]} collapsed)")
    say(f"test coverage {test_full:.2f}%, fault coverage {fault_full:.2f}% "
        f"(collapsed {test:.2f}% and {fault:.2f}%)")
    say(f"patterns: {len(patterns)} ({before} before compaction), test time {cycles * 40e-6:.2f} ms at 40 ns")
    if test_full < options.target:
        print(f"ATPG FAIL: test coverage {test_full:.2f}% below {options.target:.1f}%", flush=True)
        sys.exit(1)
    if not enable_sampled:
        print("ATPG FAIL: no scan enable pin stuck at 1 is detected by the patterns, so none is sampled", flush=True)
        sys.exit(1)
    print(f"ATPG PASS: test coverage {test_full:.2f}%, fault coverage {fault_full:.2f}%, "
          f"{len(patterns)} patterns", flush=True)


def sample(options, setup, model, faults, status, first_pattern, representatives, unit, patterns, chains):
    """Detected faults to inject into the pattern simulation, spread over units and cells."""
    rng = random.Random(options.seed + 1)
    chosen = []
    pools = collections.defaultdict(list)
    for fault in representatives:
        state = status[fault]
        if state in DETECTED:
            instance, pin, value = faults[fault]
            pools[(state, unit[instance], model.instance_cell[instance])].append(fault)
    keys = sorted(pools)
    rng.shuffle(keys)
    chain_keys = [key for key in keys if key[0] == "chain"]
    pattern_keys = [key for key in keys if key[0] == "patterns"]
    for key in chain_keys[:12]:
        chosen.append(rng.choice(pools[key]))
    for key in pattern_keys:
        if len(chosen) >= options.sample:
            break
        chosen.append(rng.choice(pools[key]))
    scan_enable = setup.model.net_id[options.scan_enable]
    enables = [fault for fault in representatives if status[fault] == "patterns" and faults[fault][2] == 1
               and faults[fault][1] == "SCE" and model.instance_cell[faults[fault][0]].startswith("sg13g2_sdf")]
    if enables:
        chosen.append(enables[0])
    del scan_enable
    lines = ["index\tclass\tunit\tkind\tinstance\tpin\tstuck\tpattern"]
    for number, fault in enumerate(sorted(set(chosen))):
        instance, pin, value = faults[fault]
        pattern = 0 if status[fault] == "chain" else first_pattern[fault] + 1
        lines.append(f"{number}\t{status[fault]}\t{unit[instance]}\t{model.instance_cell[instance]}\t{instance}\t"
                     f"{pin}\t{value}\t{pattern}")
    with open(os.path.join(options.out, "fault_sample.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"fault sample: {len(lines) - 1} faults")
    return bool(enables)


if __name__ == "__main__":
    try:
        main()
    except (Failure, ModelError, LibraryError, OSError, ValueError, KeyError) as error:
        print(f"ATPG FAIL: cannot run: {error}", flush=True)
        sys.exit(2)
