#!/usr/bin/env python3
"""Runs the one-iteration rate probes at the given speed grades and prints their rates."""

import argparse
import os
import re
import subprocess
import sys

RUN = "one_iteration"
GRADES = {"850mhz": ("850 MHz", 1.176), "1ghz": ("1 GHz", 1.0)}
RATE_GOAL = 6.5
RUN_SECONDS = 300

PERIOD_LINE = re.compile(r"core_clk period ([0-9.]+) ns$")
RATE_LINE = re.compile(r"workload: .*, ([0-9]+) edges in ([0-9]+) core cycles, ([0-9.]+) edges/cycle$")
FIGURE_LINE = re.compile(r"FIGURE edges_per_cycle ([0-9.]+)$")


class ProbeError(Exception):
    pass


def parse(text, period_ns):
    """Edges and core cycles of a passing run's workload window."""
    lines = [line.strip() for line in text.splitlines()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        raise ProbeError("no BENCH PASS")
    if verdicts != ["BENCH PASS"]:
        raise ProbeError(next(line for line in verdicts if line != "BENCH PASS"))

    periods = [float(match.group(1)) for match in map(PERIOD_LINE.match, lines) if match]
    if len(periods) != 1 or abs(periods[0] - period_ns) > 1e-6:
        raise ProbeError(f"core_clk period {periods} ns, expected {period_ns} ns")

    rates = [match for match in map(RATE_LINE.match, lines) if match]
    figures = [match.group(1) for match in map(FIGURE_LINE.match, lines) if match]
    if len(rates) != 1 or len(figures) != 1:
        raise ProbeError(f"no edges-per-cycle figure to read ({len(rates)} rate lines, {len(figures)} figures)")
    edges, cycles = int(rates[0].group(1)), int(rates[0].group(2))
    if cycles == 0 or rates[0].group(3) != figures[0] or abs(edges / cycles - float(figures[0])) > 0.0005:
        raise ProbeError(f"figure {figures[0]} does not match {edges} edges in {cycles} cycles")
    return edges, cycles


def run_probe(bench, folder, period_ns, log_path):
    command = [bench, "+verilator+seed+1", f"+cases={folder}", f"+test={RUN}", f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise ProbeError(f"no end after {RUN_SECONDS} s")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise ProbeError(f"bench exited with {result.returncode}")
    return parse(result.stdout, period_ns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="testbench executable")
    parser.add_argument("--logs", required=True, help="folder for the run logs")
    parser.add_argument("--grade", action="append", choices=sorted(GRADES), required=True,
                        help="speed grade to run the probes at (repeatable)")
    parser.add_argument("folders", nargs="+", help="probe case folders")
    arguments = parser.parse_args()
    os.makedirs(arguments.logs, exist_ok=True)

    print(f"{'probe':<12} {'grade':<8} {'period':>9} {'edges':>7} {'cycles':>7} {'edges/cycle':>12} {'edges/ns':>9}")
    failures = []
    grades = [GRADES[name] for name in arguments.grade]
    for folder in arguments.folders:
        probe = os.path.basename(os.path.normpath(folder))
        for grade, period_ns in grades:
            log_path = os.path.join(arguments.logs, f"{probe}_{period_ns:g}ns.log")
            try:
                edges, cycles = run_probe(arguments.bench, folder, period_ns, log_path)
            except ProbeError as error:
                failures.append(f"{probe} at {grade}: {error}")
                print(f"{probe:<12} {grade:<8} {period_ns:>6.3f} ns  failed, see {log_path}")
                continue
            per_cycle = edges / cycles
            per_ns = edges / (cycles * period_ns)
            note = ""
            if per_cycle < RATE_GOAL:
                note = f"  under {RATE_GOAL}"
                failures.append(f"{probe} at {grade}: {per_cycle:.3f} edges per cycle, under {RATE_GOAL}")
            print(f"{probe:<12} {grade:<8} {period_ns:>6.3f} ns {edges:>7} {cycles:>7} {per_cycle:>12.3f} "
                  f"{per_ns:>9.3f}{note}")

    for failure in failures:
        print(f"RATE PROBES FAIL: {failure}")
    if failures:
        sys.exit(1)
    names = " and ".join(grade for grade, _ in grades)
    print(f"RATE PROBES PASS: {len(arguments.folders)} probes at {names}, each at least {RATE_GOAL} edges per cycle")


if __name__ == "__main__":
    main()
