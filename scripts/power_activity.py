#!/usr/bin/env python3
# Standard-cell power against pin activity

import argparse
import concurrent.futures
import hashlib
import json
import os
import shlex
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_power import (LINE_RATE_MHZ, REFERENCE, CheckError, PIN_GROUPS, bench_window, cell_power,  # noqa: E402
                         pin_activity, stated_clocks, window_activity)

HEADLINE = ("workload", "partial", "idle", "bist")
HEADLINE_NAMES = {"workload": "Full load", "partial": "Partial load", "idle": "Idle", "bist": "Parallel BIST"}
IN_TEXT = {"workload": "full load", "partial": "partial load", "idle": "idle", "bist": "parallel BIST"}
ALL_PORTS = list(range(1, 9))
UNPROVISIONED = {"idle": ALL_PORTS, "partial": list(range(3, 9)), "workload": []}
GROUPS = ("line receive data", "line clocks and syncs", "MII receive")


def port_mask(ports):
    return f"{sum(1 << (port - 1) for port in ports):02x}"


def port_text(ports):
    if ports == ALL_PORTS:
        return "all eight ports"
    return f"ports {ports[0]} to {ports[-1]}"


# Each bound case moves one pin group of its base run to the least or the
# most that an access multiplexer can present there. A case is judged by
# the testbench unless its stimulus differs from what the bench checks.
def bound_cases():
    cases = []
    for base in ("idle", "partial"):
        data_sets = [(UNPROVISIONED[base], True)]
        if base == "partial":
            data_sets.append((ALL_PORTS, False))
        for ports, judged in data_sets:
            suffix = "" if ports == UNPROVISIONED[base] or base == "idle" else "_all"
            cases.append({"name": f"{base}_data_zero{suffix}", "base": base, "group": "line receive data",
                          "end": "least", "setting": f"held at 0 on {port_text(ports)}",
                          "plusargs": ["+line_data=zero", f"+line_data_ports={port_mask(ports)}"],
                          "expect": [("data_zero", ports)], "judged": judged})
            cases.append({"name": f"{base}_data_random{suffix}", "base": base, "group": "line receive data",
                          "end": "most", "setting": f"random on {port_text(ports)}",
                          "plusargs": ["+line_data=random", f"+line_data_ports={port_mask(ports)}"],
                          "expect": [("data_random", ports)], "judged": judged})
        ports = UNPROVISIONED[base]
        cases.append({"name": f"{base}_lines_stopped", "base": base, "group": "line clocks and syncs",
                      "end": "least", "setting": f"stopped on {port_text(ports)}",
                      "plusargs": [f"+line_stop_ports={port_mask(ports)}"],
                      "expect": [("stopped", ports)], "judged": True})
        cases.append({"name": f"{base}_mii_noise", "base": base, "group": "MII receive", "end": "most",
                      "setting": "frames with unknown labels on 50% of the time",
                      "plusargs": ["+mii_noise_percent=50"], "expect": [("noise", None)], "judged": True})
        top_ports = ALL_PORTS
        cases.append({"name": f"{base}_top", "base": base, "group": "all at the most", "end": "most",
                      "setting": f"random data on {port_text(top_ports)} and MII noise on 50% of the time",
                      "plusargs": ["+line_data=random", f"+line_data_ports={port_mask(top_ports)}",
                                   "+mii_noise_percent=50"],
                      "expect": [("data_random", top_ports), ("noise", None)], "judged": base == "idle"})

    # The full load at its least data activity gives the ratios' least denominator.
    cases.append({"name": "workload_data_zero", "base": "workload", "group": "line receive data", "end": "least",
                  "setting": "held at 0 on all eight ports",
                  "plusargs": ["+line_data=zero", f"+line_data_ports={port_mask(ALL_PORTS)}"],
                  "expect": [("data_zero", ALL_PORTS)], "judged": False})
    return cases


def check_pins(case, pins, base_pins):
    """Raise where a window does not present the activity that its case sets."""
    groups = pins["groups"]
    problems = []
    for kind, ports in case["expect"]:
        if kind in ("data_zero", "data_random"):
            for port in ports:
                rate, one = groups[_group_of("line_rx_data", port)]["each"][f"line_rx_data[{port - 1}]"]
                clock, _ = groups[_group_of("line_rx_clk", port)]["each"][f"line_rx_clk[{port - 1}]"]
                per_bit = rate / (clock / 2) if clock > 0 else 0.0
                if kind == "data_zero" and (rate > 0 or one > 0):
                    problems.append(f"line_rx_data[{port - 1}] toggles {rate:.3f} per us with P(1) {one:.2f}, "
                                    "where it is held at 0")
                if kind == "data_random" and not (0.45 <= per_bit <= 0.55 and 0.45 <= one <= 0.55):
                    problems.append(f"line_rx_data[{port - 1}] has activity {per_bit:.3f} per bit and P(1) "
                                    f"{one:.2f}, where random data gives 0.5 and 0.5")
        elif kind == "stopped":
            for port in ports:
                for name in ("line_rx_clk", "line_rx_sync"):
                    rate, _ = groups[_group_of(name, port)]["each"][f"{name}[{port - 1}]"]
                    if rate > 0:
                        problems.append(f"{name}[{port - 1}] toggles {rate:.3f} per us on a stopped port")
        elif kind == "noise":
            share = groups["mii_rx_dv"]["one"] - base_pins["groups"]["mii_rx_dv"]["one"]
            if not 0.40 <= share <= 0.60:
                problems.append(f"mii_rx_dv is high {100 * share:.1f}% more of the time than in {case['base']}, "
                                "where the noise takes 50%")
    if problems:
        raise PinMismatch(f"{case['name']} does not present its activity: " + "; ".join(problems))


def _group_of(name, port):
    return f"{name}[1:0]" if port <= 2 else f"{name}[7:2]"


class PinMismatch(Exception):
    pass


def copy_inputs(options, out):
    """Copy the layout into the build folder, so that a new one landing mid-run does not mix in."""
    folder = os.path.join(out, "inputs")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = {}
    for key, path in (("netlist", options.netlist), ("database", options.database), ("spef", options.spef)):
        if not path or not os.path.isfile(path):
            raise CheckError(f"no {key} {path}")
        target = os.path.join(folder, os.path.basename(path))
        shutil.copy2(path, target)
        digest = hashlib.sha256()
        with open(target, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        copies[key] = {"source": path, "copy": target, "sha256": digest.hexdigest()[:16]}
        print(f"copied {path} ({copies[key]['sha256']})", flush=True)
    return copies


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at the least and the most pin activity")
    parser.add_argument("--netlist")
    parser.add_argument("--database")
    parser.add_argument("--spef")
    parser.add_argument("--simulate", help="command that runs one bench run on a netlist")
    parser.add_argument("--layout", help="command that runs a Tcl script on a database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cases", help="bound cases to run, all by default")
    parser.add_argument("--idle-max", type=float, default=15.0)
    parser.add_argument("--partial-max", type=float, default=40.0)
    parser.add_argument("--plusargs", default="+period_ns=8.695")
    parser.add_argument("--doc", help="reStructuredText file to write")
    parser.add_argument("--run-name", default="")
    parser.add_argument("--layout-run", default="")
    parser.add_argument("--check-pins", nargs=2, metavar=("CASE", "SAIF"),
                        help="only check that SAIF presents the activity of CASE")
    parser.add_argument("--doc-only", action="store_true", help="only write the document from the last results")
    options = parser.parse_args()
    cases = {case["name"]: case for case in bound_cases()}
    runs = os.path.join(options.out, "runs")

    # check one activity file against its case
    if options.check_pins:
        name, saif = options.check_pins
        if name not in cases:
            raise CheckError(f"no case {name}")
        check_pins(cases[name], pin_activity(saif),
                   pin_activity(os.path.join(runs, f"{cases[name]['base']}_window.saif")))
        print(f"{name}: {saif} presents its activity", flush=True)
        return 0

    # rewrite the document from the results of the last run
    if options.doc_only:
        with open(os.path.join(options.out, "results.json")) as handle:
            record = json.load(handle)
        record["summary"] = summarize(record["results"], cases, options)
        with open(options.doc, "w") as handle:
            handle.write(document(record, cases))
        print(f"wrote {options.doc} from run {record['run']} on {record['layout_run']}", flush=True)
        return 0

    for needed in ("netlist", "database", "spef", "simulate", "layout"):
        if not getattr(options, needed):
            raise CheckError(f"--{needed} is not given")
    for variable in ("LIBS", "SDC_FILES"):
        if not os.environ.get(variable):
            raise CheckError(f"{variable} is not set")
    if options.cases:
        selected = options.cases.split()
        unknown = [name for name in selected if name not in cases]
        if unknown:
            raise CheckError(f"no case {' '.join(unknown)}")
        cases = {name: cases[name] for name in selected}
    bases = ["workload"] + sorted({case["base"] for case in cases.values()}, key=HEADLINE.index)
    if not options.cases:
        bases = list(HEADLINE)
    os.makedirs(runs, exist_ok=True)
    os.environ.setdefault("SIM_THREADS", "1")
    inputs = copy_inputs(options, options.out)
    os.environ["DATABASE"] = inputs["database"]["copy"]
    os.environ["SPEF"] = inputs["spef"]["copy"]
    netlist = inputs["netlist"]["copy"]
    simulate = shlex.split(options.simulate)
    layout = shlex.split(options.layout)
    common = options.plusargs.split()
    results = {}

    def headline(name):
        start = time.time()
        plusargs = [f"+test={name}"] + common
        window = bench_window(simulate, netlist, runs, name, plusargs)
        saif = window_activity(simulate, netlist, runs, name, plusargs, window)
        pins = pin_activity(saif)
        stated_clocks(name, pins)
        values = cell_power(layout, runs, name, saif, window)
        print(f"{name}: BENCH PASS, window {window[0]} to {window[1]} ns, standard cells "
              f"{float(values['standard_cell_mw']):.3f} mW ({time.time() - start:.0f} s)", flush=True)
        return {"window": window, "pins": pins, "cells_mw": float(values["standard_cell_mw"]),
                "wires": values["wires"], "judged": True}

    # A case holds its pins until its base run's window closes, so that the
    # rest of the run checks what it always does. A case that is not judged
    # is cut at the window's close, so only its window is simulated.
    def bound(case):
        start = time.time()
        base = results[case["base"]]
        plusargs = ([f"+test={case['base']}"] + common + case["plusargs"]
                    + [f"+activity_until_ns={base['window'][1]}"])
        if case["judged"]:
            window = bench_window(simulate, netlist, runs, case["name"], plusargs)
            if tuple(window) != tuple(base["window"]):
                raise CheckError(f"{case['name']} window {window} differs from {case['base']}'s {base['window']}")
            verdict = "BENCH PASS"
        else:
            window = base["window"]
            verdict = "not judged"
        saif = window_activity(simulate, netlist, runs, case["name"], plusargs, window)
        pins = pin_activity(saif)
        check_pins(case, pins, base["pins"])
        values = cell_power(layout, runs, case["name"], saif, window)
        print(f"{case['name']}: {verdict}, {case['group']} {case['setting']}, standard cells "
              f"{float(values['standard_cell_mw']):.3f} mW ({time.time() - start:.0f} s)", flush=True)
        return {"window": window, "pins": pins, "cells_mw": float(values["standard_cell_mw"]),
                "wires": values["wires"], "judged": case["judged"]}

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for name, result in zip(bases, pool.map(headline, bases)):
            results[name] = result
        for name, result in zip(cases, pool.map(bound, cases.values())):
            results[name] = result

    summary = summarize(results, cases, options)
    record = {"run": options.run_name, "layout_run": options.layout_run, "inputs": inputs,
              "results": results, "summary": summary}
    with open(os.path.join(options.out, "results.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    if options.doc:
        with open(options.doc, "w") as handle:
            handle.write(document(record, cases))
        print(f"wrote {options.doc}", flush=True)
    for line in summary["lines"]:
        print(line, flush=True)
    if summary["missed"]:
        print("POWER RANGE FAIL: " + "; ".join(summary["missed"]), flush=True)
        return 1
    print("POWER RANGE PASS", flush=True)
    return 0


def summarize(results, cases, options):
    """Bound each base run from its cases, one pin group at a time."""
    full = results["workload"]["cells_mw"]
    full_least = min([full] + [results[name]["cells_mw"] for name, case in cases.items()
                               if case["base"] == "workload" and name in results])
    limits = {"idle": options.idle_max, "partial": options.partial_max}
    ranges = {}
    lines = [f"full load: {full:.3f} mW, {full_least:.3f} mW at its least data activity"]
    missed = []
    for base in ("idle", "partial"):
        if base not in results:
            continue
        headline = results[base]["cells_mw"]
        groups = {}
        for group in GROUPS:
            figures = [results[name]["cells_mw"] for name, case in cases.items()
                       if case["base"] == base and case["group"] == group and name in results]
            if figures:
                groups[group] = {"least": min(figures + [headline]), "most": max(figures + [headline])}
        least = headline + sum(values["least"] - headline for values in groups.values())
        summed = headline + sum(values["most"] - headline for values in groups.values())
        top = results.get(f"{base}_top", {}).get("cells_mw")
        most = max(summed, top if top is not None else summed)
        strongest = max(groups, key=lambda group: groups[group]["most"] - groups[group]["least"]) if groups else None
        ratio = 100 * most / full
        worst = 100 * most / full_least
        ranges[base] = {"headline": headline, "least": least, "most": most, "summed": summed, "top": top,
                        "groups": groups, "strongest": strongest, "limit": limits[base],
                        "ratio_top": ratio, "ratio_worst": worst}
        lines.append(f"{base}: {headline:.3f} mW ({100 * headline / full:.1f}%), range {least:.3f} to {most:.3f} mW, "
                     f"{ratio:.1f}% of full load at the top and {worst:.1f}% of full load at its least data "
                     f"activity (at most {limits[base]:.0f}%), moved most by {strongest}")
        if worst > limits[base]:
            missed.append(f"{base} reaches {worst:.1f}% of full load at the top of its range "
                          f"({most:.3f} of {full_least:.3f} mW), above {limits[base]:.0f}%")
    return {"full_mw": full, "full_least_mw": full_least, "ranges": ranges, "lines": lines, "missed": missed}


def rst_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def document(record, cases):
    results = record["results"]
    summary = record["summary"]
    full = summary["full_mw"]
    full_least = summary["full_least_mw"]
    inputs = record["inputs"]
    heads = [name for name in HEADLINE if name in results]
    out = [".. Generated by scripts/power_activity.py (make power-activity). Do not edit: rerun the target.", ""]
    out.append(
        f"The figures below come from run {record['run']} on the final netlist and database of "
        f"{record['layout_run']} (``{os.path.basename(inputs['database']['source'])}`` with "
        f"``{os.path.basename(inputs['spef']['source'])}``), at the slow corner (1.08 V, 125 C) with "
        f"{results['workload']['wires']}. Each figure rests on the pin activity of one testbench run on that "
        "netlist, measured over the run's power window from the activity file that the simulation writes. "
        "A toggle rate is given in transitions per microsecond and averaged over the pins of a group. The "
        "probability of one is the share of the window in which a pin is high.")
    out.append("")
    rows = []
    for group, members, _ in PIN_GROUPS:
        rows.append([f"``{group}``", str(len(members))] +
                    [f"{results[name]['pins']['groups'][group]['rate']:.3f} / "
                     f"{results[name]['pins']['groups'][group]['one']:.2f}" for name in heads])
    out += rst_table("Pin activity in the power windows (toggles per us / probability of one)",
                     ["Pin group", "Pins"] + [HEADLINE_NAMES[name] for name in heads], rows,
                     [22, 6] + [18] * len(heads))
    windows = [f"{results[name]['window'][1] - results[name]['window'][0]:,} ns at {IN_TEXT[name]}" for name in heads]
    windows = ", ".join(windows[:-1]) + " and " + windows[-1] if len(windows) > 1 else windows[0]
    out.append(
        f"The windows last {windows}. In every window ``clk`` runs at 115 MHz, the line clocks at the E1 rate "
        "on all eight ports and both MII clocks at 25 MHz. The line data is the testbench's pattern, in which "
        "each byte is a function of its port, timeslot and frame number. At the pins it is close to random, "
        "with about 0.5 transitions per bit. SPI is quiet except for one status read in the BIST window.")
    out.append("")
    out.append(
        f"Average power lies between a least and a most value that the activity of the inputs sets, and a few "
        f"inputs can dominate it ({REFERENCE}, sections 2.1, 4 and 5). The idle and partial-load figures are "
        "therefore bounded by the least and the most activity that an access multiplexer can present at each "
        "pin group to which they can be sensitive. Each case moves one group of its headline run and leaves "
        "the rest as they were. The range adds the moves of the groups, as the first-order bounds of that "
        "document do, and one case per figure sets every group at its most together. ``clk`` and the MII "
        "clocks are not varied, because the chip needs them at their rates, and SPI is left quiet.")
    out.append("")
    out.append(
        "A case is judged by the testbench (BENCH PASS) unless it changes the data of a running port, whose "
        "payload the testbench checks against its own pattern. A case that is not judged is simulated up to "
        "the end of its window only. Every case is checked to present its activity at the pins before its "
        "power is taken. The ratios are taken against the headline full load, and against the full load with "
        "its line data held at 0, which is the least full-load figure that these cases give.")
    out.append("")
    rows = []
    for base in ("idle", "partial", "workload"):
        if base not in results:
            continue
        headline = results[base]["cells_mw"]
        rows.append([f"{HEADLINE_NAMES[base]}, headline", "as in the table above", "", f"{headline:.3f}",
                     f"{100 * headline / full:.1f}%", "BENCH PASS"])
        for name, case in cases.items():
            if case["base"] != base or name not in results:
                continue
            value = results[name]["cells_mw"]
            rows.append([f"``{name}``", f"{case['group']}: {case['setting']}", activity_text(case, results[name]),
                         f"{value:.3f}", f"{100 * value / full:.1f}%",
                         "BENCH PASS" if results[name]["judged"] else "not judged"])
    out += rst_table("Standard-cell power with one pin group at its least or most",
                     ["Case", "Pin group and setting", "Measured at the pins (toggles per us / probability of one)",
                      "Cells (mW)", "Of full load", "Testbench"], rows, [18, 26, 24, 10, 10, 12])
    rows = []
    for group in GROUPS:
        row = [group]
        for base in ("idle", "partial"):
            values = summary["ranges"].get(base, {}).get("groups", {}).get(group)
            if values is None:
                row.append("not run")
                continue
            headline = summary["ranges"][base]["headline"]
            row.append(f"{values['least'] - headline:+.3f} to {values['most'] - headline:+.3f}")
        rows.append(row)
    out += rst_table("Move of each pin group from the headline figure (mW)", ["Pin group", "Idle", "Partial load"],
                     rows, [30, 35, 35])
    rows = []
    for base, values in summary["ranges"].items():
        held = "held" if values["ratio_worst"] <= values["limit"] else "**missed**"
        top = "not run" if values["top"] is None else f"{values['top']:.3f}"
        rows.append([HEADLINE_NAMES[base], f"{values['headline']:.3f} ({100 * values['headline'] / full:.1f}%)",
                     f"{values['least']:.3f}", f"{values['most']:.3f} (all at the most: {top})",
                     f"{values['ratio_top']:.1f}% / {values['ratio_worst']:.1f}%", values["strongest"],
                     f"{values['limit']:.0f}%, {held}"])
    out += rst_table("Range of the idle and partial-load figures",
                     ["Figure", "Headline, mW (of full load)", "Least, mW", "Most, mW",
                      f"Most of full load ({full:.3f} / {full_least:.3f} mW)", "Moved most by", "Budget at the top"],
                     rows, [12, 16, 10, 18, 16, 14, 14])
    out.append("The figures judged against the budgets are the headline ones, from the headline runs of the "
               "first table.")
    for base, values in summary["ranges"].items():
        out[-1] += (f" The {IN_TEXT[base].replace(' ', '-')} figure ({100 * values['headline'] / full:.1f}% of full "
                    f"load) lies {values['most'] - values['headline']:.3f} mW under the top of its range and "
                    f"{values['headline'] - values['least']:.3f} mW over its bottom.")
    out.append("")
    for text in summary["missed"]:
        out.append(f"Finding: {text}.")
        out.append("")
    return "\n".join(out).rstrip() + "\n"


def activity_text(case, result):
    groups = result["pins"]["groups"]
    parts = []
    for kind, ports in case["expect"]:
        if kind in ("data_zero", "data_random"):
            rates = [groups[_group_of("line_rx_data", port)]["each"][f"line_rx_data[{port - 1}]"] for port in ports]
            rate = sum(value for value, _ in rates) / len(rates)
            one = sum(value for _, value in rates) / len(rates)
            parts.append(f"data {rate:.3f} / {one:.2f} ({rate / LINE_RATE_MHZ:.2f} per bit)")
        elif kind == "stopped":
            clocks = [groups[_group_of("line_rx_clk", port)]["each"][f"line_rx_clk[{port - 1}]"][0] for port in ports]
            parts.append(f"clocks {max(clocks):.3f} / 0.00")
        elif kind == "noise":
            parts.append(f"``mii_rx_dv`` {groups['mii_rx_dv']['rate']:.3f} / {groups['mii_rx_dv']['one']:.2f}, "
                         f"``mii_rxd`` {groups['mii_rxd[3:0]']['rate']:.3f} / {groups['mii_rxd[3:0]']['one']:.2f}")
    return ", ".join(parts)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PinMismatch as error:
        print(f"POWER RANGE FAIL: {error}", flush=True)
        sys.exit(1)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"POWER RANGE FAIL: cannot run: {error}", flush=True)
        sys.exit(2)
