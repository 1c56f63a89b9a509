#!/usr/bin/env python3
"""Case for the pattern check: faults that hold scan enables at 1.

From the fault sample it takes the faults whose stuck value reaches the scan
enable (SCE) of scan flops as a 1, through buffers and inverters or on the
pin itself, and keeps those credited to the pattern that holds most of them.
It writes a copy of the pattern file cut after that pattern and a sample of
those faults alone. The pattern check then runs that pattern's good run and
each of these faults directly, one after another, so that every faulty run
follows a run of the same pattern, and it must catch every one of them.

Usage: scan_enable_faults.py --netlist N --stil S --faults SAMPLE --out DIR
Exit 0 with the files written, 2 when it cannot make the case.
"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "atpg"))
import stil_sim  # noqa: E402

BUFFER = re.compile(r"sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class CannotMake(Exception):
    pass


def connections(netlist, instance):
    return {pin: net.strip() for pin, net in netlist.connections(instance).items()}


def loads_by_net(netlist, models):
    """Every input pin of the netlist, by the net on it."""
    loads = {}
    for instance, match in netlist.instances.items():
        cell = match.group(1)
        pins = models.pins.get(cell, {})
        for pin, net in connections(netlist, instance).items():
            if pins.get(pin, ("",))[0] == "input" and not net.startswith("{"):
                loads.setdefault(net, []).append((instance, cell, pin))
    return loads


def enables_held(net, value, loads, netlist, models, seen):
    """Scan enables of scan flops that net, held at value, holds at 1."""
    if (net, value) in seen:
        return 0
    seen.add((net, value))
    count = 0
    for instance, cell, pin in loads.get(net, []):
        if pin == "SCE" and cell in models.load_node:
            count += value == 1
        elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
            output = connections(netlist, instance)["X" if BUFFER.match(cell) else "Y"]
            count += enables_held(output, value if BUFFER.match(cell) else 1 - value, loads, netlist, models, seen)
    return count


def held_by(fault, loads, netlist, models):
    stuck = int(fault["stuck"])
    cell, pin, instance = fault["kind"], fault["pin"], fault["instance"]
    pins = connections(netlist, instance)
    if pin == "SCE" and cell in models.load_node:
        return int(stuck == 1)
    if BUFFER.match(cell) or INVERTER.match(cell):
        output = "X" if BUFFER.match(cell) else "Y"
        value = stuck if pin == output or BUFFER.match(cell) else 1 - stuck
        return enables_held(pins[output], value, loads, netlist, models, set())
    if models.pins.get(cell, {}).get(pin, ("",))[0] == "output" and pin in pins:
        return enables_held(pins[pin], stuck, loads, netlist, models, set())
    return 0


def cut(text, pattern, count):
    """The pattern file's text ending with the unload of the given pattern."""
    if pattern == count:
        return text
    label = re.search(r'^\s*"pattern %d"\s*:' % (pattern + 1), text, re.M)
    if not label:
        raise CannotMake(f"the pattern file has no label for pattern {pattern + 1}")
    capture = re.compile(r'^\s*Call\s+"(capture|capture_reset)"', re.M).search(text, label.end())
    if not capture:
        raise CannotMake(f"the pattern file has no capture after the label of pattern {pattern + 1}")
    return text[:capture.start()] + "\n}\n"


def make(options):
    netlist = stil_sim.Netlist(options.netlist)
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    models = stil_sim.Models(kit)
    loads = loads_by_net(netlist, models)
    try:
        with open(options.faults, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            columns = reader.fieldnames
            rows = list(reader)
    except (OSError, csv.Error) as error:
        raise CannotMake(f"cannot read the fault sample: {error}")
    for needed in ("index", "kind", "instance", "pin", "stuck", "pattern"):
        if not columns or needed not in columns:
            raise CannotMake(f"the fault sample has no column {needed}")
    chosen = []
    for row in rows:
        if row["instance"] not in netlist.instances:
            raise CannotMake(f"fault {row['index']}: no instance {row['instance']} in the netlist")
        held = held_by(row, loads, netlist, models)
        if held and int(row["pattern"]) > 0:
            chosen.append((row, held))
    if not chosen:
        raise CannotMake("no sampled fault holds a scan enable at 1 in a capture pattern")
    counts = {}
    for row, _ in chosen:
        counts[int(row["pattern"])] = counts.get(int(row["pattern"]), 0) + 1
    pattern = min(counts, key=lambda number: (-counts[number], number))
    chosen = [(row, held) for row, held in chosen if int(row["pattern"]) == pattern]

    stil = stil_sim.Stil(options.stil)
    _, _, patterns = stil_sim.arrange(stil)
    text = cut(stil.text, pattern, len(patterns))
    os.makedirs(options.out, exist_ok=True)
    stil_path = os.path.join(options.out, "scan_enable.stil")
    with open(stil_path, "w") as handle:
        handle.write(text)
    _, _, kept = stil_sim.arrange(stil_sim.Stil(stil_path))
    if len(kept) != pattern:
        raise CannotMake(f"the cut pattern file holds {len(kept)} capture patterns, {pattern} wanted")
    with open(os.path.join(options.out, "scan_enable_faults.tsv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row, _ in chosen:
            writer.writerow(row)
    print(f"pattern {pattern}, the first {pattern} of {len(patterns)} capture patterns kept; "
          f"{len(chosen)} faults hold scan enables at 1:")
    for row, held in chosen:
        print(f"  fault {row['index']}: {row['instance']}/{row['pin']} stuck-at-{row['stuck']} ({row['kind']}), "
              f"{held} scan enable{'s' if held != 1 else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Faults that hold scan enables at 1, for the pattern check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        return make(options)
    except (CannotMake, stil_sim.CannotRun) as error:
        print(f"scan-enable case: cannot make it: {error}")
        return 2
    except (OSError, KeyError, ValueError) as error:
        print(f"scan-enable case: cannot make it: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
