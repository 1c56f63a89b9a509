#!/usr/bin/env python3
# Standard-cell power ratios

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

RUNS = ("workload", "partial", "idle", "bist")
ACTIVITY = {
    "workload": "eight E1 ports with every pseudowire at one frame per packet and every loop updating on each arrival",
    "partial": "ports 1 and 2 at full load, the other six unprovisioned",
    "idle": "nothing provisioned and no frame on the MII",
    "bist": "parallel March C- BIST of all ten macros, started by pin, nothing provisioned",
}
COMMON = ("line clocks toggling at their line rate on all eight ports, MII clocks at 25 MHz, "
          "SPI quiet after configuration")


class CheckError(Exception):
    pass


def run(command, log, environment=None, timeout=3600):
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                     env={**os.environ, **(environment or {})})
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s, see {log}")
    return process.returncode


def figures(log):
    found = {}
    with open(log) as handle:
        text = handle.read()
    for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M):
        found[name] = float(value)
    lines = [line for line in text.splitlines() if line and not line.startswith("- ")]
    return found, (lines[-1] if lines else "")


def read_report(path):
    values = {"units": []}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key == "unit":
                unit, power = value.rsplit(" ", 1)
                values["units"].append((unit, float(power)))
            else:
                values[key] = value
    for key in ("standard_cell_mw", "macro_mw", "pad_mw", "total_mw", "annotated_pct"):
        if key not in values:
            raise CheckError(f"{path} gives no {key}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power at idle and partial load against full load")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs one bench run on a netlist")
    parser.add_argument("--layout", required=True, help="command that runs a Tcl script on a database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", default=" ".join(RUNS))
    parser.add_argument("--idle-max", type=float, default=15.0)
    parser.add_argument("--partial-max", type=float, default=40.0)
    parser.add_argument("--plusargs", default="+period_ns=8.695")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    simulate = shlex.split(options.simulate)
    layout = shlex.split(options.layout)
    runs = options.runs.split()
    for needed in ("workload", "partial", "idle"):
        if needed not in runs:
            raise CheckError(f"the ratios need the {needed} run")
    if not os.path.isfile(options.netlist):
        raise CheckError(f"no netlist {options.netlist}")
    for variable in ("LIBS", "DATABASE", "SDC_FILES"):
        if not os.environ.get(variable):
            raise CheckError(f"{variable} is not set")
    print(f"netlist {options.netlist}, database {os.environ['DATABASE']}", flush=True)

    results = {}
    for name in runs:
        start = time.time()

        # run the whole case for its verdict and its window
        log = os.path.join(options.out, f"{name}_sim.txt")
        status = run(simulate + [options.netlist, options.out, name, f"+test={name}"]
                     + options.plusargs.split(), log)
        bench_log = os.path.join(options.out, f"{name}.log")
        found, last = figures(bench_log)
        if status != 0 or last != "BENCH PASS":
            raise CheckError(f"{name} run on the netlist did not pass ({last!r}), see {bench_log}")
        if "power_from_ns" not in found or "power_to_ns" not in found:
            raise CheckError(f"{name} run prints no power window")
        window = (int(found["power_from_ns"]), int(found["power_to_ns"]))
        print(f"{name}: BENCH PASS on the netlist, window {window[0]} to {window[1]} ns", flush=True)

        # write the activity of the window alone
        status = run(simulate + [options.netlist, options.out, f"{name}_window", f"+test={name}"]
                     + options.plusargs.split(),
                     os.path.join(options.out, f"{name}_window_sim.txt"),
                     {"ACTIVITY_FROM_NS": str(window[0]), "ACTIVITY_TO_NS": str(window[1])})
        saif = os.path.join(options.out, f"{name}_window.saif")
        if status != 0 or not os.path.isfile(saif):
            raise CheckError(f"{name} window run wrote no activity, see {options.out}/{name}_window.log")

        # compute power at the slow corner
        report = os.path.join(options.out, f"{name}.power")
        if os.path.exists(report):
            os.remove(report)
        log = os.path.join(options.out, f"{name}_power.log")
        status = run(layout + ["scripts/power_run.tcl"], log,
                     {"RUN": name, "SAIF": saif, "SCOPE": "pwe_tb/dut", "REPORT": report})
        if status != 0 or not os.path.isfile(report):
            with open(log) as handle:
                tail = [line for line in handle.read().splitlines() if "FAIL" in line or "Error" in line]
            raise CheckError(f"power of {name} failed: {' '.join(tail[-2:])}, see {log}")
        results[name] = read_report(report)
        window_ns = float(results[name]["window_ns"])
        if abs(window_ns - (window[1] - window[0])) > 0.01 * (window[1] - window[0]):
            raise CheckError(f"{name} activity covers {window_ns:.0f} ns of a {window[1] - window[0]} ns window")
        print(f"{name}: standard cells {float(results[name]['standard_cell_mw']):.3f} mW, "
              f"macros {float(results[name]['macro_mw']):.3f} mW, pads {float(results[name]['pad_mw']):.3f} mW, "
              f"activity on {results[name]['annotated_pct']}% of pins ({time.time() - start:.0f} s)", flush=True)

    # table and ratios
    full = float(results["workload"]["standard_cell_mw"])
    if full <= 0:
        raise CheckError("full-load standard-cell power is zero")
    wires = results["workload"]["wires"]
    lines = [
        f"Power at the slow corner on {os.path.basename(options.netlist)}, {wires}",
        f"In every run: {COMMON}.",
        "Average power depends on the activity of the primary inputs (Sensitivity - A New Method to",
        "Estimate Dissipation Considering Uncertain Specifications of Primary Inputs), so each",
        "figure holds for the activity stated with it.",
        "",
        f"{'run':10s} {'cells mW':>9s} {'ratio':>7s} {'macros mW':>10s} {'pads mW':>8s} {'total mW':>9s}  activity",
    ]
    for name in runs:
        values = results[name]
        cells = float(values["standard_cell_mw"])
        lines.append(f"{name:10s} {cells:9.3f} {100 * cells / full:6.1f}% {float(values['macro_mw']):10.3f} "
                     f"{float(values['pad_mw']):8.3f} {float(values['total_mw']):9.3f}  {ACTIVITY[name]}")
    lines.append("")
    lines.append("largest units, standard cells in mW:")
    for name in runs:
        lines.append(f"  {name:9s} " + ", ".join(f"{unit} {power:.2f}" for unit, power in results[name]["units"][:5]))
    idle = 100 * float(results["idle"]["standard_cell_mw"]) / full
    partial = 100 * float(results["partial"]["standard_cell_mw"]) / full
    lines.append("")
    lines.append(f"idle {idle:.1f}% of full load (at most {options.idle_max:.0f}%): "
                 + ("met" if idle <= options.idle_max else "MISSED"))
    lines.append(f"partial load {partial:.1f}% of full load (at most {options.partial_max:.0f}%): "
                 + ("met" if partial <= options.partial_max else "MISSED"))
    if "bist" in results:
        larger = max(("workload", "bist"), key=lambda name: float(results[name]["total_mw"]))
        lines.append(f"larger total power of full load and parallel BIST: {larger}")
    if wires != "extracted parasitics":
        lines.append("note: wires are placed estimates, not extracted parasitics")
    print("\n".join(lines), flush=True)
    with open(os.path.join(options.out, "power.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if idle > options.idle_max or partial > options.partial_max:
        print("POWER FAIL", flush=True)
        return 1
    print("POWER PASS", flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"POWER FAIL: cannot run: {error}", flush=True)
        sys.exit(2)
