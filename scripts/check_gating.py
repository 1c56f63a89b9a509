#!/usr/bin/env python3
# Gated-flop share

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(__file__))
from netlist import (CheckError, connectivity, follows, pin_value, propagate_constants,
                     read_liberty, read_sdc, read_verilog)

GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def group_of(name):
    parts = name.split(".")[:-1] or ["(top)"]
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts))


def trace(netlist, cells, loads, constants, roots):
    """Walk each clock root to the flops; returns flop -> (root, gates passed)."""
    reached = {}
    stopped = []
    for root in roots:
        queue = [(root, 0)]
        visited = set()
        while queue:
            net, gates = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            for instance, pin in loads.get(net, []):
                cell = cells[instance.cell]
                if cell.is_flop:
                    if pin == cell.clock_pin:
                        reached[instance.name] = (root, gates)
                    continue
                if cell.is_gate:
                    if pin != cell.gate_pins.get("clock_gate_clock_pin"):
                        continue
                    enable = pin_value(instance, cell.gate_pins["clock_gate_enable_pin"], constants)
                    test = pin_value(instance, cell.gate_pins.get("clock_gate_test_pin", ""), constants)
                    # An enable held high in this mode leaves the gate open for good.
                    if instance.cell in GATE_CELLS and enable != 1 and test != 1:
                        passed = gates + 1
                    else:
                        passed = gates
                    out = instance.pins.get(cell.gate_pins["clock_gate_out_pin"])
                    if out is not None:
                        queue.append((out, passed))
                    continue
                if cell.is_latch or not cell.outputs:
                    continue
                for output, inverted in follows(instance, cell, pin, constants):
                    if inverted is None:
                        stopped.append(f"{instance.name} ({instance.cell}) pin {pin}")
                        continue
                    out = instance.pins.get(output)
                    if out is not None and not isinstance(out, tuple):
                        queue.append((out, gates))
    return reached, stopped


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--report")
    options = parser.parse_args()
    start = time.time()
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    cells = {}
    for path in options.lib:
        read_liberty(path, cells)
        say(f"read {path.split('/')[-1]}: {len(cells)} cells so far")
    missing = [name for name in GATE_CELLS if name not in cells or not cells[name].is_gate]
    if missing:
        raise CheckError("no clock gate view for " + ", ".join(missing))

    clocks, cases = read_sdc(options.sdc)
    if not clocks:
        raise CheckError("the constraints create no clock on a port")
    say("clock roots: " + ", ".join(sorted(clocks)))
    say("mode: " + (", ".join(f"{port}={value}" for port, value in sorted(cases.items())) or "no case analysis"))

    netlist = read_verilog(options.netlist)
    say(f"read {options.netlist}: {len(netlist.instances)} instances, top {netlist.top}")
    for port in list(clocks) + list(cases):
        if port not in netlist.ports:
            raise CheckError(f"port {port} of the constraints is not in the netlist")

    drivers, loads = connectivity(netlist, cells)
    constants = propagate_constants(netlist, cells, drivers, loads, cases)
    say(f"constant nets in this mode: {len(constants)}")

    reached, stopped = trace(netlist, cells, loads, constants, clocks)
    for place in stopped[:10]:
        say(f"warning: clock path not decided at {place}")
    if len(stopped) > 10:
        say(f"warning: {len(stopped) - 10} more undecided clock paths")

    flops = [instance for instance in netlist.instances.values() if cells[instance.cell].is_flop]
    if not flops:
        raise CheckError("the netlist has no flops")
    gated = 0
    per_root = collections.Counter()
    ungated = collections.Counter()
    depth = collections.Counter()
    for instance in flops:
        root, gates = reached.get(instance.name, (None, 0))
        if root is None:
            ungated[group_of(instance.name) + " (no clock root)"] += 1
            continue
        per_root[root] += 1
        depth[gates] += 1
        if gates:
            gated += 1
        else:
            ungated[f"{group_of(instance.name)} ({root})"] += 1

    share = 100.0 * gated / len(flops)
    gate_count = sum(1 for instance in netlist.instances.values() if instance.cell in GATE_CELLS)
    say(f"clock gates: {gate_count}")
    for root in sorted(per_root):
        say(f"flops on {root}: {per_root[root]}")
    for gates in sorted(depth):
        say(f"flops behind {gates} gates in series: {depth[gates]}")
    say("ungated flops by group:")
    for group, count in ungated.most_common(25):
        say(f"  {count:6d}  {group}")
    if len(ungated) > 25:
        say(f"  {sum(count for _, count in ungated.most_common()[25:]):6d}  in {len(ungated) - 25} more groups")
    verdict = "PASS" if share >= options.target else "FAIL"
    say(f"gated flops: {gated} of {len(flops)} ({share:.1f}%), target at least {options.target:.0f}%")
    say(f"GATING {verdict} ({time.time() - start:.0f} s)")
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, IndexError, ValueError, KeyError) as error:
        print(f"GATING FAIL: cannot run: {error}", flush=True)
        sys.exit(2)
