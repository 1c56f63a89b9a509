#!/usr/bin/env python3
# Synthesized size by unit

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, connectivity, read_liberty, read_verilog  # noqa: E402

PORTS = 8
PLANNED_CELLS = 31000

# Register banks that the notes below the tables name, with what they hold
# and what they scale with, as read from the RTL. A bank that synthesis no
# longer keeps under its name stops the script rather than leave a stale note.
NOTED_BANKS = {
    ("u_pw_contexts", "arrived"): ("pseudowire", "arrival bits of 128 frame slots"),
    ("u_pw_contexts", "pw_tx_packets"): ("pseudowire", "transmit packet counter"),
    ("u_pw_contexts", "pw_rx_packets"): ("pseudowire", "receive packet counter"),
    ("u_pw_contexts", "pw_rx_late"): ("pseudowire", "late packet counter"),
    ("u_pw_contexts", "pw_rx_duplicates"): ("pseudowire", "duplicate packet counter"),
    ("u_pw_contexts", "seq_ref"): ("pseudowire", "receive sequence reference"),
    ("u_pw_contexts", "frame_ref"): ("pseudowire", "receive frame reference"),
    ("u_pw_contexts", "tx_seq"): ("pseudowire", "transmit sequence number"),
    ("u_spi_regs", "pw_ts_mask"): ("pseudowire", "timeslot mask"),
    ("u_spi_regs", "pw_tx_label"): ("pseudowire", "transmit label"),
    ("u_spi_regs", "pw_rx_label"): ("pseudowire", "receive label"),
    ("u_pw_contexts", "owned_mask"): ("port", "timeslot ownership"),
    ("u_pw_contexts", "last_take"): ("port", "last frame taken"),
    ("u_clock_recovery", "reference"): ("port", "locked reference delay"),
    ("u_clock_recovery", "increment"): ("port", "NCO increment"),
    ("u_clock_recovery", "window_min"): ("port", "window minimum"),
    ("u_clock_recovery", "integral"): ("port", "PI integrator"),
    ("u_spi_regs", "nco_nominal"): ("port", "nominal NCO increment"),
    ("u_spi_regs", "loop_kp"): ("port", "loop gain"),
    ("u_spi_regs", "loop_ki"): ("port", "loop gain"),
    ("u_line_tx", "phase"): ("port", "NCO phase"),
    ("u_line_tx", "arrived_mask"): ("port", "arrival mask of the frame played"),
    ("u_line_tx", "play_frame"): ("port", "frame played"),
    ("u_line_tx", "take_frame"): ("port", "frame taken"),
    ("u_line_tx", "idle_frames"): ("port", "idle frame counter"),
    ("u_jitter_buffer", "rdata"): ("port", "registered macro read data"),
}


def say(text):
    print(text, flush=True)


def read_stat(path):
    """Cell counts and areas by cell type from the synthesis statistics."""
    counts = {}
    areas = {}
    total = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if match:
                count, area, name = match.groups()
                if name == "cells":
                    total = int(count)
                    continue
                counts[name] = int(count)
                areas[name] = float(area)
    if total is None or not counts:
        raise CheckError(f"{path} has no cell table")
    if sum(counts.values()) != total:
        raise CheckError(f"{path}: cell types add up to {sum(counts.values())}, not {total}")
    return counts, areas


def read_results(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(cells|registers|area)\s+(\S+)$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
    for key in ("cells", "registers"):
        if key not in values:
            raise CheckError(f"{path} gives no {key}")
    return values


def core_instances(path):
    """Module of each instance in the core, by instance name."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for module, name in re.findall(r"\b(\w+)\s*(?:#\s*\([^;]*?\)\s*)?\b(u_\w+)\s*\(", text):
        found[name] = module
    if not found:
        raise CheckError(f"no instances found in {path}")
    return found


def unit_of_name(name, modules):
    """Unit of a hierarchical name, or None where the name does not tell."""
    match = re.match(r"u_core\.port\[(\d+)\]\.(u_\w+)", name)
    if match:
        return ("port", match.group(2), int(match.group(1)))
    match = re.match(r"u_core\.(u_\w+)[.\[]", name + ".")
    if match and match.group(1) in modules:
        return ("core", match.group(1))
    if name.startswith("u_core."):
        return ("core", "pwe_core")
    return None


def vote(votes):
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def main():
    parser = argparse.ArgumentParser(description="Synthesized cells, flops, clock gates and area by unit")
    parser.add_argument("--synth", required=True, help="synthesis folder")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--run", required=True, help="run that made the synthesis results")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    netlist_path = os.path.join(options.synth, "pwe_chip.v")
    stat_path = os.path.join(options.synth, "synth_stat.txt")
    results_path = os.path.join(options.synth, "synth_results.txt")
    for path in (netlist_path, stat_path, results_path):
        if not os.path.exists(path):
            raise CheckError(f"no {path}")

    # read the views, the statistics and the netlist
    cells = {}
    for path in options.lib:
        read_liberty(path, cells)
    say(f"read {len(options.lib)} Liberty files: {len(cells)} cells")
    counts, areas = read_stat(stat_path)
    results = read_results(results_path)
    modules = core_instances(os.path.join(options.rtl, "pwe_core.sv"))
    say(f"read {stat_path}: {sum(counts.values())} cells of {len(counts)} types")
    netlist = read_verilog(netlist_path)
    instances = list(netlist.instances.values())
    say(f"read {netlist_path}: {len(instances)} instances")

    # check the netlist against the statistics
    found = collections.Counter(instance.cell for instance in instances)
    if found != collections.Counter(counts):
        different = sorted(set(found) ^ set(counts) | {name for name in found if found[name] != counts.get(name)})
        raise CheckError("netlist and statistics differ in " + ", ".join(different[:10]))
    unit_area = {name: areas[name] / counts[name] for name in counts}

    # classify the instances
    kind = {}
    for instance in instances:
        cell = cells[instance.cell]
        if instance.cell.startswith("sg13g2_IOPad"):
            kind[instance.name] = "pad"
        elif instance.cell.startswith("RM_IHPSG13"):
            kind[instance.name] = "macro"
        elif cell.is_gate:
            kind[instance.name] = "gate"
        elif cell.is_flop or cell.is_latch:
            kind[instance.name] = "flop"
        else:
            kind[instance.name] = "logic"
    flops = sum(1 for value in kind.values() if value == "flop")
    if flops != int(results["registers"]):
        raise CheckError(f"the netlist holds {flops} flops, the synthesis report {int(results['registers'])}")

    # label by the instance's own name, then by the name of the net it drives
    drivers, loads = connectivity(netlist, cells)
    unit = {}
    method = collections.Counter()
    for instance in instances:
        if kind[instance.name] == "pad":
            unit[instance.name] = ("chip", "pads")
            method["pad cell"] += 1
            continue
        named = unit_of_name(instance.name, modules)
        if named:
            unit[instance.name] = named
            # macros are placed by their name too, but are not standard cells
            method["macro" if kind[instance.name] == "macro" else "their own name"] += 1
    for net, (instance, pin) in drivers.items():
        if instance.name in unit:
            continue
        named = unit_of_name(net, modules)
        if named and named != ("core", "pwe_core"):
            unit[instance.name] = named
            method["the name of the net they drive"] += 1

    # Give each unnamed cell the unit of the nearest cells that it feeds,
    # by majority at the same depth, and what is left that of the nearest
    # cells that feed it. Pads pass nothing on, so the core logic in front
    # of an output pad is not counted as pad.
    def spread(frontier, neighbours, label):
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                for other in neighbours(instance):
                    if other.name not in unit:
                        votes[other.name][unit[instance.name]] += 1
            frontier = []
            for name, counter in votes.items():
                unit[name] = vote(counter)
                method[label] += 1
                frontier.append(netlist.instances[name])

    def feeders(instance):
        cell = cells[instance.cell]
        for pin, net in instance.pins.items():
            if isinstance(net, tuple) or pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                continue
            if net in drivers:
                yield drivers[net][0]

    def readers(instance):
        cell = cells[instance.cell]
        for pin, net in instance.pins.items():
            if isinstance(net, tuple) or not (pin in cell.outputs or pin.split("[")[0] in cell.outputs):
                continue
            for other, _ in loads.get(net, []):
                yield other

    seeds = [instance for instance in instances if instance.name in unit and unit[instance.name] != ("chip", "pads")]
    spread(seeds, feeders, "the cells they feed")
    seeds = [instance for instance in instances if instance.name in unit and unit[instance.name] != ("chip", "pads")]
    spread(seeds, readers, "the cells that feed them")
    for instance in instances:
        if instance.name not in unit:
            unit[instance.name] = ("chip", "rest")
            method["nothing, as the rest of the chip"] += 1
    for label, count in method.most_common():
        say(f"unit by {label}: {count}")

    # add up by unit, the per-port units by port
    totals = collections.defaultdict(collections.Counter)
    banks = collections.Counter()
    macros = collections.Counter()
    flop_area = 0.0
    for instance in instances:
        key = unit[instance.name]
        sort = kind[instance.name]
        if sort == "macro":
            macros[key[1]] += 1
            continue
        row = totals[key]
        row["count"] += 1
        row["area"] += unit_area[instance.cell]
        if sort == "flop":
            row["flops"] += 1
            flop_area += unit_area[instance.cell]
            register = re.sub(r"(\[\d+\])+\$.*$|\$.*$", "", instance.name).split(".")[-1]
            banks[(key[1], register)] += 1
        elif sort == "gate":
            row["gates"] += 1

    pads = totals.pop(("chip", "pads"))
    cell_total = sum(row["count"] for row in totals.values())
    area_total = sum(row["area"] for row in totals.values())
    standard = sum(count for name, count in counts.items() if name.startswith("sg13g2_") and "IOPad" not in name)
    if cell_total != standard:
        raise CheckError(f"units hold {cell_total} standard cells, the statistics {standard}")
    for bank_key in NOTED_BANKS:
        if banks[bank_key] == 0:
            raise CheckError(f"no register bank {bank_key[1]} in {bank_key[0]}")
    say(f"standard cells {cell_total}, flops {flops}, area {area_total:.0f} um2")

    port_units = collections.defaultdict(dict)
    for key, row in totals.items():
        if key[0] == "port":
            port_units[key[1]][key[2]] = row
    for name, ports in port_units.items():
        if sorted(ports) != list(range(PORTS)):
            raise CheckError(f"{name} is not found in every port: {sorted(ports)}")

    # write the document
    def number(value):
        return f"{value:,.0f}"

    def share(value, total):
        return f"{100.0 * value / total:.1f}"

    def table(header, rows, widths):
        lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
        for entry in [header] + rows:
            for index, value in enumerate(entry):
                lines.append(("   * - " if index == 0 else "     - ") + str(value))
        return lines + [""]

    def label(name):
        return "own logic of pwe_core" if name == "pwe_core" else f"{name} ({modules[name]})"

    summary = []
    for key, row in totals.items():
        if key[0] == "core":
            summary.append((label(key[1]), row))
    port_sum = collections.Counter()
    for ports in port_units.values():
        for row in ports.values():
            port_sum.update(row)
    summary.append(("line ports, eight (table below)", port_sum))
    summary.sort(key=lambda item: -item[1]["count"])
    if ("chip", "rest") in totals:
        summary.append(("rest of the chip", totals[("chip", "rest")]))
    all_cells = collections.Counter()
    for row in totals.values():
        all_cells.update(row)
    summary.append(("all standard cells", all_cells))
    rows = [[name, number(row["count"]), number(row["flops"]), number(row["gates"]), number(row["area"]),
             share(row["count"], cell_total)] for name, row in summary]

    port_rows = []
    for name in sorted(port_units, key=lambda name: -sum(row["count"] for row in port_units[name].values())):
        ports = port_units[name]
        each = sorted({row["count"] for row in ports.values()})
        per_port = number(each[0]) if len(each) == 1 else f"{number(each[0])} to {number(each[-1])}"
        total = collections.Counter()
        for row in ports.values():
            total.update(row)
        port_rows.append([label(name), per_port, number(total["flops"] / PORTS), number(total["gates"] / PORTS),
                          number(total["area"] / PORTS), number(total["count"]), number(total["area"])])

    # state that scales with the pseudowires and the ports
    scale_flops = collections.Counter()
    for bank_key, (scale, _) in NOTED_BANKS.items():
        scale_flops[scale] += banks[bank_key]
    noted = scale_flops["pseudowire"] + scale_flops["port"]

    bank_rows = []
    for key, (scale, text) in sorted(NOTED_BANKS.items(), key=lambda item: (item[1][0] != "pseudowire",
                                                                            -banks[item[0]], item[0])):
        bank_rows.append([f"``{key[1]}``", key[0], text, scale, number(banks[key])])

    big_flops = port_sum["flops"] + sum(totals[("core", name)]["flops"]
                                        for name in ("u_pw_contexts", "u_clock_recovery", "u_spi_regs"))
    contexts = totals[("core", "u_pw_contexts")]
    registers = totals[("core", "u_spi_regs")]
    recovery = totals[("core", "u_clock_recovery")]
    excess = cell_total - PLANNED_CELLS
    order = ["their own name", "the name of the net they drive", "the cells they feed",
             "the cells that feed them", "nothing, as the rest of the chip"]
    ways = [f"{number(method[how])} from {how}" for how in order if method[how]]
    ways[0] = ways[0].replace(" from ", " take their unit from ", 1)
    placed = ", ".join(ways[:-1]) + " and " + ways[-1] if len(ways) > 1 else ways[0]

    lines = [
        ".. Generated by scripts/size_by_unit.py (make size-table) from the synthesis",
        ".. results. Do not edit it by hand.",
        "",
        "Size by unit",
        "~~~~~~~~~~~~",
        "",
        f"The synthesis of run {options.run} at ``NUM_PW`` = 8 gives {number(cell_total)} standard "
        f"cells in {number(area_total)} um2, {number(excess)} cells ({100.0 * excess / PLANNED_CELLS:.0f}%) "
        f"over the planned {number(PLANNED_CELLS)}. Of these cells, {number(flops)} are flops, and they take "
        f"{100.0 * flop_area / area_total:.0f}% of the area. Pads and macros are counted apart.",
        "",
        "Synthesis is flat, so each cell is given the unit that its instance name holds. An unnamed cell "
        "takes the unit of the nearest cells that it feeds, by majority, and failing that the unit of the "
        "nearest cells that feed it. Logic shared between units is therefore counted once, in the unit "
        f"that reads it. Of the standard cells, {placed}.",
        "",
    ]
    lines += table(["Unit (module)", "Cells", "Flops", "Clock gates", "Area (um2)", "Cells (%)"],
                   rows, [34, 12, 12, 12, 14, 10])
    lines += [
        "Each line port holds the same units. Per port and for all eight:",
        "",
    ]
    lines += table(["Unit (module)", "Cells per port", "Flops per port", "Clock gates per port",
                    "Area per port (um2)", "Cells, eight ports", "Area, eight ports (um2)"],
                   port_rows, [28, 10, 10, 10, 12, 10, 12])
    lines += [
        f"The pad ring holds {number(pads['count'])} pad cells in {number(pads['area'])} um2. The "
        f"{sum(macros.values())} macros sit in "
        + ", ".join(f"{name} ({count})" for name, count in sorted(macros.items(), key=lambda item: -item[1])) + ".",
        "",
        "Where the excess lies",
        "^^^^^^^^^^^^^^^^^^^^^",
        "",
        f"Three units hold {number(contexts['count'] + registers['count'] + recovery['count'])} cells, "
        f"{100.0 * (contexts['count'] + registers['count'] + recovery['count']) / cell_total:.0f}% of the chip: "
        f"the pseudowire contexts ({number(contexts['count'])}), the recovery loop "
        f"({number(recovery['count'])}) and the SPI registers ({number(registers['count'])}). Together "
        f"with the line ports ({number(port_sum['count'])} cells) they hold {number(big_flops)} flops, and "
        f"{number(noted)} of these are the state that the function keeps for each pseudowire or each port, "
        "in the register banks of the table below. Their meaning is read from the RTL, and their flops are "
        "summed over the eight pseudowires or the eight ports.",
        "",
    ]
    lines += table(["Register", "Unit", "Holds", "One per", "Flops"], bank_rows, [22, 22, 32, 12, 10])
    lines += [
        f"The state kept per pseudowire comes to {number(scale_flops['pseudowire'])} flops, and that kept per "
        f"port to {number(scale_flops['port'])}. These {number(noted)} flops are {100.0 * noted / flops:.0f}% of all flops. The clock gates and the "
        "enable and read multiplexers in front of them are counted in the same units but cannot be told "
        f"apart bank by bank in a flat netlist. The state alone, before the logic that reads and writes it, "
        f"comes to {100.0 * noted / excess:.0f}% of the excess of {number(excess)} cells, and the arrival bits "
        f"to {100.0 * banks[('u_pw_contexts', 'arrived')] / excess:.0f}%.",
        "",
    ]

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    say(f"wrote {options.out}")
    for entry in rows:
        say("  " + " | ".join(str(value) for value in entry))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"SIZE TABLE FAIL: {error}", flush=True)
        sys.exit(2)
