#!/usr/bin/env python3
"""Table of setup and hold through each changed net of the metal-only ECO, at
SS, TT and FF in both modes, from the reports of scripts/eco_net_timing.tcl;
with --reference, beside those of another layout of the same ECO (release
1.2.1's), and the change.

Usage: eco_net_timing.py FOLDER [--reference FOLDER] [--report FILE]
Each FOLDER holds net_timing_SS.txt, net_timing_TT.txt and net_timing_FF.txt.
It fails on a missing report or line, a line it cannot read, and two folders
that do not name the same nets.
"""
import argparse
import os
import sys

CORNERS = ("SS", "TT", "FF")


def read(folder):
    figures = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"net_timing_{corner}.txt")
        if not os.path.exists(path):
            sys.exit(f"eco_net_timing: {path} is missing")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if len(words) != 4 or words[1] not in ("func", "shift"):
                    sys.exit(f"eco_net_timing: {path}:{number}: line not read: {line.strip()}")
                net, mode, setup, hold = words
                for value in (setup, hold):
                    if value != "none":
                        try:
                            float(value)
                        except ValueError:
                            sys.exit(f"eco_net_timing: {path}:{number}: not a slack: {value}")
                figures[(net, mode, corner)] = (setup, hold)
    nets = sorted({key[0] for key in figures})
    for net in nets:
        for mode in ("func", "shift"):
            for corner in CORNERS:
                if (net, mode, corner) not in figures:
                    sys.exit(f"eco_net_timing: {folder}: no {corner} line for {net} in {mode}")
    return nets, figures


def cell(value, reference=None):
    if reference is None:
        return value
    if value == "none" or reference == "none":
        return f"{value}/{reference}"
    return f"{value}/{reference}({float(value) - float(reference):+.1f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--reference")
    parser.add_argument("--report")
    args = parser.parse_args()
    nets, figures = read(args.folder)
    reference = None
    if args.reference:
        reference_nets, reference = read(args.reference)
        if reference_nets != nets:
            sys.exit("eco_net_timing: the two layouts do not name the same changed nets")
    lines = ["slack through each changed net in ps" + (", this layout/reference(change)" if reference else ""),
             "net mode " + " ".join(f"setup_{c}" for c in CORNERS) + " " + " ".join(f"hold_{c}" for c in CORNERS)]
    worst = {}
    for net in nets:
        for mode in ("func", "shift"):
            cells = []
            for index in (0, 1):
                for corner in CORNERS:
                    value = figures[(net, mode, corner)][index]
                    other = reference[(net, mode, corner)][index] if reference else None
                    cells.append(cell(value, other))
                    if value != "none":
                        key = (mode, index, corner)
                        worst[key] = min(worst.get(key, float("inf")), float(value))
            lines.append(f"{net} {mode} " + " ".join(cells))
    for mode in ("func", "shift"):
        parts = [f"{'setup' if index == 0 else 'hold'} {corner} {worst[(mode, index, corner)]:.1f}"
                 for index in (0, 1) for corner in CORNERS if (mode, index, corner) in worst]
        lines.append(f"worst {mode}: " + ", ".join(parts))
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
