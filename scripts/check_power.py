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
          "SPI quiet after configuration but for one status read in the BIST window")
REFERENCE = ("Power Sensitivity - A New Method to Estimate Power Dissipation Considering Uncertain "
             "Specifications of Primary Inputs")

# Pin groups, each with its pins and the clock that sets its pace. The line
# groups are split at the two ports that partial load runs.
LINE_RATE_MHZ = 2.048
CLOCK_MHZ = {"clk": 1000.0 / 8.695, "line": LINE_RATE_MHZ, "mii_rx": 1000.0 / 39.9, "mii_tx": 1000.0 / 40.1,
             "spi": 10.0}


def line_group(name, first, last):
    return (f"{name}[{last - 1}:{first - 1}]", [f"{name}[{port - 1}]" for port in range(first, last + 1)], "line")


PIN_GROUPS = [("clk", ["clk"], "clk"), ("rst_n", ["rst_n"], "clk")]
for _name in ("line_rx_clk", "line_rx_sync", "line_rx_data", "line_tx_clk", "line_tx_sync", "line_tx_data"):
    PIN_GROUPS += [line_group(_name, 1, 2), line_group(_name, 3, 8)]
PIN_GROUPS += [
    ("mii_rx_clk", ["mii_rx_clk"], "mii_rx"),
    ("mii_rx_dv", ["mii_rx_dv"], "mii_rx"),
    ("mii_rxd[3:0]", [f"mii_rxd[{bit}]" for bit in range(4)], "mii_rx"),
    ("mii_rx_er", ["mii_rx_er"], "mii_rx"),
    ("mii_tx_clk", ["mii_tx_clk"], "mii_tx"),
    ("mii_tx_en", ["mii_tx_en"], "mii_tx"),
    ("mii_txd[3:0]", [f"mii_txd[{bit}]" for bit in range(4)], "mii_tx"),
    ("spi_sclk", ["spi_sclk"], "spi"),
    ("spi_cs_n", ["spi_cs_n"], "spi"),
    ("spi_mosi", ["spi_mosi"], "spi"),
    ("spi_miso", ["spi_miso"], "spi"),
    ("test_mode", ["test_mode"], "clk"),
    ("scan_en", ["scan_en"], "clk"),
    ("bist_start", ["bist_start"], "clk"),
    ("bist_done", ["bist_done"], "clk"),
    ("bist_fail", ["bist_fail"], "clk"),
]

# The clocks that every run states, in toggles per microsecond, within 1%.
STATED_CLOCKS = [("line_rx_clk[1:0]", 2 * LINE_RATE_MHZ), ("line_rx_clk[7:2]", 2 * LINE_RATE_MHZ),
                 ("mii_rx_clk", 2 * CLOCK_MHZ["mii_rx"]), ("mii_tx_clk", 2 * CLOCK_MHZ["mii_tx"]),
                 ("clk", 2 * CLOCK_MHZ["clk"])]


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


def bench_window(simulate, netlist, out, name, plusargs):
    """Run a whole case for its verdict and return its power window in ns."""
    status = run(simulate + [netlist, out, name] + plusargs, os.path.join(out, f"{name}_sim.txt"))
    bench_log = os.path.join(out, f"{name}.log")
    found, last = figures(bench_log)
    if status != 0 or last != "BENCH PASS":
        raise CheckError(f"{name} run on the netlist did not pass ({last!r}), see {bench_log}")
    if "power_from_ns" not in found or "power_to_ns" not in found:
        raise CheckError(f"{name} run prints no power window")
    return int(found["power_from_ns"]), int(found["power_to_ns"])


def window_activity(simulate, netlist, out, name, plusargs, window):
    """Write the activity of the window alone, and return the SAIF."""
    status = run(simulate + [netlist, out, f"{name}_window"] + plusargs,
                 os.path.join(out, f"{name}_window_sim.txt"),
                 {"ACTIVITY_FROM_NS": str(window[0]), "ACTIVITY_TO_NS": str(window[1])})
    saif = os.path.join(out, f"{name}_window.saif")
    if status != 0 or not os.path.isfile(saif):
        raise CheckError(f"{name} window run wrote no activity, see {out}/{name}_window.log")
    found, _ = figures(os.path.join(out, f"{name}_window.log"))
    if found.get("power_from_ns") != window[0]:
        raise CheckError(f"{name} window run opened its window at {found.get('power_from_ns')} ns, not {window[0]}")
    return saif


def cell_power(layout, out, name, saif, window):
    report = os.path.join(out, f"{name}.power")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(out, f"{name}_power.log")
    status = run(layout + ["scripts/power_run.tcl"], log,
                 {"RUN": name, "SAIF": saif, "SCOPE": "pwe_tb/dut", "REPORT": report})
    if status != 0 or not os.path.isfile(report):
        with open(log) as handle:
            tail = [line for line in handle.read().splitlines() if "FAIL" in line or "Error" in line]
        raise CheckError(f"power of {name} failed: {' '.join(tail[-2:])}, see {log}")
    values = read_report(report)
    window_ns = float(values["window_ns"])
    if abs(window_ns - (window[1] - window[0])) > 0.01 * (window[1] - window[0]):
        raise CheckError(f"{name} activity covers {window_ns:.0f} ns of a {window[1] - window[0]} ns window")
    return values


def pin_activity(saif):
    """Toggles per microsecond and probability of one of every pin group in a SAIF."""
    with open(saif) as handle:
        text = handle.read()
    match = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not match or int(match.group(1)) == 0 or not re.search(r"\(TIMESCALE\s+1\s+ps\)", text):
        raise CheckError(f"{saif} gives no duration in picoseconds")
    duration_us = int(match.group(1)) / 1.0e6
    pins = {}
    for name, t0, t1, toggles in re.findall(r"^\(([A-Za-z_\\\[\]0-9]+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$",
                                            text, re.M):
        pins[name.replace("\\", "")] = (int(t0), int(t1), int(toggles))
    groups = {}
    for group, members, clock in PIN_GROUPS:
        rates = []
        ones = []
        for pin in members:
            if pin not in pins:
                raise CheckError(f"{saif} has no pin {pin}")
            t0, t1, toggles = pins[pin]
            if t0 + t1 == 0:
                raise CheckError(f"{saif} gives pin {pin} no known time")
            rates.append(toggles / duration_us)
            ones.append(t1 / (t0 + t1))
        rate = sum(rates) / len(rates)
        groups[group] = {"pins": len(members), "rate": rate, "one": sum(ones) / len(ones),
                         "activity": rate / CLOCK_MHZ[clock], "clock": clock,
                         "each": dict(zip(members, zip(rates, ones)))}
    return {"duration_us": duration_us, "groups": groups}


def stated_clocks(name, pins):
    for group, rate in STATED_CLOCKS:
        seen = pins["groups"][group]["rate"]
        if abs(seen - rate) > 0.01 * rate:
            raise CheckError(f"{name} window has {group} at {seen:.3f} toggles per us, where {rate:.3f} is stated")


def pin_table(results, runs):
    lines = ["pin activity in each window, toggles per us and probability of one, mean over the group's pins:",
             f"  {'group':18s}" + "".join(f" {name:>16s}" for name in runs)]
    for group, _, _ in PIN_GROUPS:
        cells = "".join(f" {results[name]['pins']['groups'][group]['rate']:9.3f} {results[name]['pins']['groups'][group]['one']:5.2f}"
                        for name in runs)
        lines.append(f"  {group:18s}{cells}")
    return lines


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
        plusargs = [f"+test={name}"] + options.plusargs.split()
        window = bench_window(simulate, options.netlist, options.out, name, plusargs)
        print(f"{name}: BENCH PASS on the netlist, window {window[0]} to {window[1]} ns", flush=True)
        saif = window_activity(simulate, options.netlist, options.out, name, plusargs, window)
        pins = pin_activity(saif)
        stated_clocks(name, pins)
        results[name] = cell_power(layout, options.out, name, saif, window)
        results[name]["pins"] = pins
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
        f"Average power depends on the activity of the primary inputs ({REFERENCE},",
        "section 4), so each figure holds for the pin activity measured with it below.",
        "",
        f"{'run':10s} {'cells mW':>9s} {'ratio':>7s} {'macros mW':>10s} {'pads mW':>8s} {'total mW':>9s}  activity",
    ]
    for name in runs:
        values = results[name]
        cells = float(values["standard_cell_mw"])
        lines.append(f"{name:10s} {cells:9.3f} {100 * cells / full:6.1f}% {float(values['macro_mw']):10.3f} "
                     f"{float(values['pad_mw']):8.3f} {float(values['total_mw']):9.3f}  {ACTIVITY[name]}")
    lines.append("")
    lines += pin_table(results, runs)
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
