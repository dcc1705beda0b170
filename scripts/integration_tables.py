#!/usr/bin/env python3
"""Tables of the integration notes."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "fab_clk")
CORE_INPUTS = ("ingress in", "completions in")
GROUP_ROW = re.compile(r"^(\S+(?: \S+)*?)\s{2,}\d+\s+\d+ / \d+(?:\s+[-+\d.]+){4}\s+"
                       r"([-+\d.]+) to ([-+\d.]+)\s+([-+\d.]+) to ([-+\d.]+)\s*$")


def progress(message):
    print(f"integration_tables: {message}", file=sys.stderr)


def fail(message):
    progress(f"FAILED, {message}")
    sys.exit(1)


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def signed(value):
    return f"{value:+.1f}" if value else "0.0"


def clock_tree_paths(liberty):
    text = liberty.read_text()
    delays = {}
    for clock in CLOCKS:
        pin = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % clock, text, re.S)
        if pin is None:
            fail(f"{liberty.name} has no pin {clock}")
        for bound in ("min", "max"):
            arc = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*"
                            r'values\("([-0-9.]+)"\)' % bound, pin.group(1))
            if arc is None:
                fail(f"{liberty.name} has no scalar {bound}_clock_tree_path rise on {clock}")
            delays[clock, bound] = float(arc.group(1))
    return delays


def group_differences(compare):
    groups = {}
    inside = False
    for line in compare.read_text().splitlines():
        if line.startswith("Over each group"):
            inside = True
            continue
        match = GROUP_ROW.match(line) if inside else None
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    if not groups:
        fail(f"{compare.name} has no group summary")
    return groups


def drop(log):
    text = log.read_text()
    volts = re.search(r"Worstcase IR drop:\s*([-0-9.e+]+) V", text)
    percent = re.search(r"Percentage drop\s*:\s*([-0-9.]+) %", text)
    if volts is None or percent is None:
        fail(f"{log} has no IR report")
    return float(volts.group(1)) * 1000, float(percent.group(1))


def power_groups(power):
    groups = {}
    for line in (power / "clocks.log").read_text().splitlines():
        if line.startswith("GROUP "):
            _, kind, instance = line.split(" ", 2)
            groups.setdefault(instance, kind)
    sums = {"sequential": 0.0, "clock": 0.0, "combinational": 0.0, "leakage": 0.0}
    with open(power / "instances.tsv") as table:
        next(table)
        for line in table:
            instance, cell, _, _, leakage, total = line.rstrip("\n").split("\t")
            sums["leakage"] += float(leakage) * 1000
            if cell.startswith("fake"):
                continue
            sums[groups.get(instance, "combinational")] += float(total) * 1000
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="build/rtc_collector of the run")
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the run")
    parser.add_argument("--run", required=True, help="run name for the captions")
    args = parser.parse_args()
    run = args.run

    # Read the insertion delay of each abstract
    insertion = {}
    rows = []
    for corner in CORNERS:
        liberty = args.build / "views" / f"rtc_collector_{corner}.lib"
        progress(f"reading {liberty}")
        delays = insertion[corner] = clock_tree_paths(liberty)
        rows.append([corner.upper()] + [f"{delays[clock, 'min']:.1f} to {delays[clock, 'max']:.1f}"
                                        for clock in CLOCKS])
    print(list_table(f"Insertion delay in the abstract, run {run} (ps)",
                     ["corner", "``core_clk``", "``fab_clk``"], rows))

    # Read the abstract-minus-block ranges of each corner
    differences = {}
    for corner in CORNERS:
        compare = args.build / "compare" / f"compare_{corner}.txt"
        progress(f"reading {compare}")
        differences[corner] = group_differences(compare)
    names = list(differences["ss"])
    for corner in CORNERS:
        if list(differences[corner]) != names:
            fail(f"compare_{corner}.txt has other groups than compare_ss.txt")
    header = ["group"]
    for corner in CORNERS:
        header += [f"{corner.upper()} setup or latest", f"{corner.upper()} hold or earliest"]
    rows = []
    for name in names:
        row = [name]
        for corner in CORNERS:
            low_max, high_max, low_min, high_min = differences[corner][name]
            row += [f"{signed(low_max)} to {signed(high_max)}", f"{signed(low_min)} to {signed(high_min)}"]
        rows.append(row)
    print(list_table(f"Abstract minus block over every timed port of a group, run {run} (ps)",
                     header, rows))

    # Summarize the core inputs and the earliest clock-to-output
    for corner in CORNERS:
        inputs = [abs(value) for name in CORE_INPUTS for value in differences[corner][name]]
        outputs = {name: values[2:] for name, values in differences[corner].items() if name.endswith(" out")}
        low = min(values[0] for values in outputs.values())
        high, worst = max((values[1], name) for name, values in outputs.items())
        latest = insertion[corner]["core_clk", "max"]
        progress(f"{corner.upper()} core inputs optimistic by {min(inputs):.1f} to {max(inputs):.1f} ps "
                 f"({100 * min(inputs) / latest:.1f} to {100 * max(inputs) / latest:.1f}% "
                 f"of the latest core_clk insertion)")
        progress(f"{corner.upper()} earliest clock-to-output later by {low:.1f} to {high:.1f} ps ({worst})")

    # Read the power breakdown and check it against the instance table
    report = args.signoff / "report.json"
    progress(f"reading {report}")
    figures = json.loads(report.read_text())["figures"]
    progress(f"summing {args.signoff / 'power' / 'instances.tsv'}")
    sums = power_groups(args.signoff / "power")
    for kind, value in sums.items():
        recorded = figures[f"{kind}_power_mw"]
        if abs(recorded - value) > 0.05:
            fail(f"{kind} power is {recorded:.2f} mW in the report and {value:.2f} mW in the instance table")
        progress(f"{kind} power {value:.2f} mW in the instance table, as in the report")
    parts = sum(figures[f"{kind}_power_mw"] for kind in ("macro", "sequential", "combinational", "clock"))
    if abs(parts - figures["power_mw"]) > 0.05:
        fail(f"the groups add up to {parts:.2f} mW against {figures['power_mw']:.2f} mW in total")
    progress(f"workload of {figures['workload_ns']:.1f} ns")

    # Read the static drop of each rail
    rows = [["total power", f"{figures['power_mw']:.1f} mW"],
            ["SRAM macros", f"{figures['macro_power_mw']:.1f} mW"],
            ["sequential cells", f"{figures['sequential_power_mw']:.1f} mW"],
            ["combinational cells", f"{figures['combinational_power_mw']:.1f} mW"],
            ["clock tree", f"{figures['clock_power_mw']:.1f} mW"],
            ["leakage, included above", f"{figures['leakage_power_mw']:.1f} mW"]]
    for rail in ("VDD", "VSS"):
        log = args.signoff / "ir" / f"{rail}.log"
        progress(f"reading {log}")
        millivolts, percent = drop(log)
        rows.append([f"static drop on {rail}", f"{millivolts:.1f} mV ({percent:.2f}%)"])
    print(list_table(f"Power and static drop, run {run}", ["figure", "value"], rows))

    # Group the chains of equal length and parity
    chains = args.build / "reports" / "scan_chains.txt"
    progress(f"reading {chains}")
    runs = []
    for line in chains.read_text().splitlines():
        fields = line.split()
        if not fields or not fields[0].isdigit():
            continue
        chain, domain, length, parity = int(fields[0]), fields[1], int(fields[2]), fields[3]
        if runs and runs[-1][2:] == [domain, length, parity] and runs[-1][1] == chain - 1:
            runs[-1][1] = chain
        else:
            runs.append([chain, chain, domain, length, parity])
    rows = []
    for first, last, domain, length, parity in runs:
        span = f"{first}" if last == first else f"{first} and {last}" if last == first + 1 \
            else f"{first} to {last}"
        rows.append([span, f"``{domain}``", f"{length:,}", parity])
    progress(f"{sum((last - first + 1) * length for first, last, _, length, _ in runs):,} scan flip-flops "
             f"in {runs[-1][1] + 1} chains")
    print(list_table(f"Scan chains, run {run}", ["chains", "clock", "flip-flops", "parity"], rows), end="")
    progress("done")


if __name__ == "__main__":
    main()
