#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(__file__))
from netlist import (CheckError, connectivity, evaluate, follows, pin_value, propagate_constants,
                     read_liberty, read_sdc, read_verilog)

CHAINS = 8


def scan_input(instance, cell, constants):
    """The data pin that a scan flop loads in this mode."""
    known = {pin: pin_value(instance, pin, constants) for pin in cell.inputs}
    known = {pin: value for pin, value in known.items() if value is not None}
    chosen = None
    for pin in cell.inputs:
        if pin in known or pin == cell.clock_pin:
            continue
        if evaluate(cell.next_state, {**known, pin: 0}) == 0 and evaluate(cell.next_state, {**known, pin: 1}) == 1:
            if chosen is not None:
                raise CheckError(f"{instance.name} loads more than one pin in this mode")
            chosen = pin
    if chosen is None:
        if evaluate(cell.next_state, known) is not None:
            raise CheckError(f"{instance.name} loads a constant in this mode")
        raise CheckError(f"{instance.name} ({instance.cell}) loads no single pin in this mode")
    return chosen


def trace_chain(netlist, cells, drivers, constants, scan_in, scan_out):
    """Flops from scan_out back to scan_in; returns them input first, and the inversions."""
    flops = []
    inversions = 0
    net = scan_out
    seen = set()
    while True:
        if net == scan_in:
            return list(reversed(flops)), inversions
        if net in seen:
            raise CheckError(f"chain to {scan_out} loops at {net}")
        seen.add(net)
        if net not in drivers:
            raise CheckError(f"chain to {scan_out} stops at undriven net {net}")
        instance, output = drivers[net]
        cell = cells[instance.cell]
        if cell.is_flop:
            flops.append(instance.name)
            pin = scan_input(instance, cell, constants)
        elif cell.is_latch or cell.is_gate:
            raise CheckError(f"chain to {scan_out} passes {instance.name} ({instance.cell})")
        else:
            pin = None
            for candidate in cell.inputs:
                for passed, inverted in follows(instance, cell, candidate, constants):
                    if passed == output and inverted is not None:
                        pin = candidate
                        inversions += int(inverted)
            if pin is None:
                raise CheckError(f"chain to {scan_out} is blocked at {instance.name} ({instance.cell})")
        net = instance.pins.get(pin)
        if net is None or isinstance(net, tuple):
            raise CheckError(f"chain to {scan_out} ends on a constant at {instance.name}/{pin}")


def measure(samples, chain):
    """Shift delay at which the output repeats the input, or None."""
    inputs = [sample[0][chain] for sample in samples]
    outputs = [sample[1][chain] for sample in samples]
    for delay in range(len(samples) // 2):
        if all(outputs[index] == inputs[index - delay] for index in range(delay, len(samples))):
            return delay, False
        if all(outputs[index] in "01" and outputs[index] != inputs[index - delay]
               for index in range(delay, len(samples))):
            return delay, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs one bench run on a netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skew", type=int, default=1, help="largest difference of chain lengths")
    options = parser.parse_args()
    start = time.time()
    os.makedirs(options.out, exist_ok=True)

    # trace the chains in shift mode
    cells = {}
    for path in options.lib:
        read_liberty(path, cells)
    _, cases = read_sdc(options.sdc)
    if cases.get("test_mode") != 1 or cases.get("scan_en") != 1:
        raise CheckError("the constraints do not hold test_mode and scan_en high")
    netlist = read_verilog(options.netlist)
    print(f"read {options.netlist}: {len(netlist.instances)} instances", flush=True)
    drivers, loads = connectivity(netlist, cells)
    constants = propagate_constants(netlist, cells, drivers, loads, cases)
    lengths = []
    inversions = []
    broken = {}
    total = 0
    for chain in range(CHAINS):
        try:
            flops, inverted = trace_chain(netlist, cells, drivers, constants,
                                          f"line_rx_data[{chain}]", f"line_tx_data[{chain}]")
        except CheckError as error:
            # keep going, so that the simulation shows the break too
            broken[chain] = str(error)
            lengths.append(None)
            inversions.append(None)
            print(f"chain {chain + 1}: broken: {error}", flush=True)
            continue
        lengths.append(len(flops))
        inversions.append(inverted % 2 == 1)
        total += len(flops)
        print(f"chain {chain + 1}: line_rx_data[{chain}] to line_tx_data[{chain}], {len(flops)} flops, "
              f"first {flops[0] if flops else '-'}", flush=True)
    traced = [length for length in lengths if length is not None]
    if not traced:
        raise CheckError("no chain could be traced")
    flops_in_design = sum(1 for instance in netlist.instances.values() if cells[instance.cell].is_flop)
    print(f"flops on chains: {total} of {flops_in_design}", flush=True)

    # flush a pattern through the netlist
    cycles = 2 * max(traced) + 32
    command = shlex.split(options.simulate) + [options.netlist, options.out, "scan_flush", f"+cycles={cycles}"]
    log_path = os.path.join(options.out, "scan_flush_sim.txt")
    print(f"shifting {cycles} cycles at 40 ns", flush=True)
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600,
                                env={**os.environ, "BENCH_TOP": "scan_flush_tb",
                                     "BENCH_FILES": "scripts/scan_flush_tb.sv"}).returncode
    bench_log = os.path.join(options.out, "scan_flush.log")
    if status != 0 or not os.path.isfile(bench_log):
        raise CheckError(f"the flush simulation failed, see {log_path}")
    samples = []
    with open(bench_log) as handle:
        text = handle.read()
    for index, inputs, outputs in re.findall(r"^SHIFT (\d+) ([01xz]{8}) ([01xzXZ]{8})$", text, re.M):
        if int(index) != len(samples):
            raise CheckError(f"shift sample {index} out of order")
        samples.append((inputs[::-1], outputs.lower()[::-1]))
    if f"SHIFT DONE {cycles}" not in text or len(samples) != cycles:
        raise CheckError(f"the flush gave {len(samples)} of {cycles} samples, see {bench_log}")

    # compare each chain with its traced length
    failures = []
    lines = [f"{'chain':6s} {'in':16s} {'out':17s} {'traced':>7s} {'shifted':>8s}  verdict"]
    for chain in range(CHAINS):
        delay, inverted = measure(samples, chain)
        shifted = None if delay is None else delay + 1
        if chain in broken:
            verdict = "broken, " + ("pattern lost" if shifted is None else f"shifts {shifted}")
        elif shifted is None:
            verdict = "pattern lost"
        elif shifted != lengths[chain]:
            verdict = "length differs"
        elif inverted != inversions[chain]:
            verdict = "inverted"
        else:
            verdict = "ok"
        if verdict != "ok":
            failures.append(chain + 1)
        lines.append(f"{chain + 1:<6d} line_rx_data[{chain}] line_tx_data[{chain}] "
                     f"{'-' if lengths[chain] is None else lengths[chain]:>7} "
                     f"{'-' if shifted is None else shifted:>8}  {verdict}")
    if max(traced) - min(traced) > options.skew:
        failures.append("balance")
        lines.append(f"chains differ by {max(traced) - min(traced)} flops, at most {options.skew}")
    print("\n".join(lines), flush=True)
    with open(os.path.join(options.out, "scan.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        print(f"SCAN FAIL: chains {', '.join(str(item) for item in failures)} ({time.time() - start:.0f} s)")
        return 1
    print(f"SCAN PASS: {CHAINS} chains, {total} flops shifted ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"SCAN FAIL: cannot run: {error}", flush=True)
        sys.exit(2)
