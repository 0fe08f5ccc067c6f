#!/usr/bin/env python3
"""Worst setup and hold slack of each clock, by mode and corner, from a sign-off run's path reports."""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
GROUPS = ("core_clk", "det_clk", "path delay")


def worst_by_group(path):
    """Worst slack of each path group in one report, in ps."""
    worst = {}
    group = None
    with open(path) as report:
        for line in report:
            match = re.match(r"Path Group: (.+?)\s*$", line)
            if match:
                group = match.group(1)
                continue
            match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if group is None:
                    raise ValueError(f"{path}: a slack line with no path group")
                slack = 1000.0 * float(match.group(1))
                worst[group] = min(slack, worst.get(group, slack))
                group = None
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder, such as build/signoff/full")
    args = parser.parse_args()

    print("mode   corner  check  " + "  ".join(f"{group:>10}" for group in GROUPS))
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                path = os.path.join(args.run, "timing", mode, corner, f"{check}.rpt")
                if not os.path.exists(path):
                    sys.exit(f"clock_slack: {path} is missing")
                worst = worst_by_group(path)
                if not worst:
                    sys.exit(f"clock_slack: {path} holds no path")
                cells = [f"{worst[group]:10.1f}" if group in worst else f"{'-':>10}" for group in GROUPS]
                print(f"{mode:6} {corner:6}  {check:5}  " + "  ".join(cells))


if __name__ == "__main__":
    main()
