#!/usr/bin/env python3
# Memory BIST on a netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(__file__))
from netlist import CheckError, read_verilog

MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
EXPECTED_MACROS = 10

# pins that must toggle in the BIST window of every macro
CONTROLS = ("A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")
BUSES = ("A_BIST_ADDR", "A_BIST_DIN", "A_DOUT")


def simulate(command, out, name, extra, environment=None):
    log = os.path.join(out, f"{name}_sim.txt")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command) + extra, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=3600, env={**os.environ, **(environment or {})}).returncode
    return status, os.path.join(out, f"{name}.log")


def read_toggles(path):
    toggles = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)$", line.strip())
            if match:
                toggles[match.group(1).replace("\\", "")] = int(match.group(2))
    if not toggles:
        raise CheckError(f"{path} holds no net activity")
    return toggles


def main():
    parser = argparse.ArgumentParser(description="BIST of every macro in a simulation of the netlist")
    parser.add_argument("netlist")
    parser.add_argument("--simulate", required=True, help="command that runs one bench run on a netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusargs", default="+period_ns=8.695")
    options = parser.parse_args()
    start = time.time()
    os.makedirs(options.out, exist_ok=True)

    # find the macros and their BIST pins
    netlist = read_verilog(options.netlist)
    macros = {name: instance for name, instance in netlist.instances.items() if instance.cell in MACROS}
    print(f"read {options.netlist}: {len(macros)} macros", flush=True)
    if len(macros) != EXPECTED_MACROS:
        raise CheckError(f"{len(macros)} macros in the netlist, {EXPECTED_MACROS} expected")

    # run the bench's BIST case
    arguments = [options.netlist, options.out, "bist", "+test=bist"] + options.plusargs.split()
    status, log = simulate(options.simulate, options.out, "bist", arguments)
    with open(log) as handle:
        text = handle.read()
    for line in re.findall(r"^\[.*BIST.*$", text, re.M):
        if "ERROR" not in line:
            print(line, flush=True)
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    window = re.search(r"^FIGURE power_from_ns (\d+)$.*^FIGURE power_to_ns (\d+)$", text, re.M | re.S)
    if status != 0 or last != "BENCH PASS":
        errors = [line for line in lines if "ERROR" in line][:5]
        for line in errors:
            print(line)
        print(f"BIST FAIL: the BIST run on the netlist ended with {last!r}, see {log}")
        return 1
    if not window:
        raise CheckError("the BIST run prints no window around the parallel BIST")

    # record the activity of the parallel BIST by pin
    arguments = [options.netlist, options.out, "bist_window", "+test=bist"] + options.plusargs.split()
    status, log = simulate(options.simulate, options.out, "bist_window", arguments,
                           {"ACTIVITY_FROM_NS": window.group(1), "ACTIVITY_TO_NS": window.group(2)})
    saif = os.path.join(options.out, "bist_window.saif")
    if status != 0 or not os.path.isfile(saif):
        raise CheckError(f"the window run wrote no activity, see {log}")
    toggles = read_toggles(saif)

    # every macro must have been written and read over all its addresses and bits
    failures = []
    table = [f"{'macro':56s} {'controls':>8s} {'address':>8s} {'data in':>8s} {'data out':>8s}"]
    for name in sorted(macros):
        instance = macros[name]
        counts = []
        quiet = []
        for control in CONTROLS:
            net = instance.pins.get(control)
            if isinstance(net, tuple) or toggles.get(net, 0) == 0:
                quiet.append(control)
        counts.append(f"{len(CONTROLS) - len(quiet)}/{len(CONTROLS)}")
        for bus in BUSES:
            bits = sorted((pin for pin in instance.pins if pin.startswith(bus + "[")),
                          key=lambda pin: int(pin[len(bus) + 1:-1]))
            if not bits:
                raise CheckError(f"{name} has no {bus} connection")
            moving = [pin for pin in bits
                      if not isinstance(instance.pins[pin], tuple) and toggles.get(instance.pins[pin], 0) > 0]
            counts.append(f"{len(moving)}/{len(bits)}")
            quiet += [pin for pin in bits if pin not in moving]
        table.append(f"{name:56s} {counts[0]:>8s} {counts[1]:>8s} {counts[2]:>8s} {counts[3]:>8s}")
        if quiet:
            failures.append(f"{name}: {', '.join(quiet[:4])}{' ...' if len(quiet) > 4 else ''} never toggled")
    print("\n".join(table), flush=True)
    with open(os.path.join(options.out, "bist.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    for failure in failures:
        print(failure)
    if failures:
        print(f"BIST FAIL: {len(failures)} macros not exercised ({time.time() - start:.0f} s)")
        return 1
    print(f"BIST PASS: {len(macros)} macros tested and read back on the netlist ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"BIST FAIL: cannot run: {error}", flush=True)
        sys.exit(2)
