#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the power figures of two windows of the workload run.

Standard-cell power is the total less the macros' and pads' share. The limit is the specification's 15%.
"""

import argparse
import json
import sys

LIMIT_PCT = 15.0


def cell_power(path):
    try:
        with open(path) as report:
            figures = json.load(report)["figures"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"idle_power: cannot read the power figures in {path}: {error}")
    missing = [name for name in ("power_mw", "macro_power_mw") if name not in figures]
    if missing:
        sys.exit(f"idle_power: {path} has no {', '.join(missing)}")
    total = figures["power_mw"]
    macros = figures["macro_power_mw"]
    pads = figures.get("pad_power_mw", 0.0)
    return total - macros - pads, total, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True, help="report.json of the idle window")
    parser.add_argument("--load", required=True, help="report.json of the full-load window")
    arguments = parser.parse_args()

    idle_cells, idle_total, idle_macros = cell_power(arguments.idle)
    load_cells, load_total, load_macros = cell_power(arguments.load)
    if load_cells <= 0:
        sys.exit(f"idle_power: full-load standard-cell power is {load_cells:.3f} mW, which cannot be right")
    share = 100.0 * idle_cells / load_cells
    print(f"{'window':<10}{'total mW':>10}{'macros mW':>11}{'cells mW':>10}")
    print(f"{'idle':<10}{idle_total:>10.3f}{idle_macros:>11.3f}{idle_cells:>10.3f}")
    print(f"{'load':<10}{load_total:>10.3f}{load_macros:>11.3f}{load_cells:>10.3f}")
    print(f"idle_power_pct {share:.1f} (limit {LIMIT_PCT:.0f})")
    if share > LIMIT_PCT:
        print("idle_power: FAIL")
        sys.exit(1)
    print("idle_power: PASS")


if __name__ == "__main__":
    main()
