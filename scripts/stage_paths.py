#!/usr/bin/env python3
"""Worst setup slack per stage of the row loop, from an endpoint report of the placed block."""

import re
import sys

# (stage, edge, endpoint pattern); the first pattern that matches takes the endpoint
STAGES = [
    ("prefetch", "-2", r"u_core\.u_(row_seq|map_mem)\."),
    ("hazard, issue", "-1, 0", r"u_core\.u_hazard\.|u_core\.u_bank_\d+\.u_ram/(raddr|ren)|u_core\.u_bank_\d+\.read_lane|u_core\.u_read_xbar\.select"),
    ("R", "1", r"u_core\.u_cnu\.(c1_|lanes\[\d+\]\.u_lane\.(lambda|old_message)\b)|u_core\.u_msg_mem\."),
    ("C1", "2", r"u_core\.u_cnu\.(c2_|lanes\[\d+\]\.u_lane\.)|u_core\.u_q_buffer\.entries"),
    ("C2", "3", r"u_core\.u_cnu\.c3_"),
    ("C3", "4", r"u_core\.u_cnu\.(row_|closed_)"),
    ("F1", "5", r"u_core\.u_cnu\.u_final\.(f2_|phi_rest)"),
    ("F2", "6", r"u_core\.u_cnu\.u_final\.(f3_|rest_magnitude)"),
    ("F3", "7", r"u_core\.u_cnu\.u_final\.message_"),
    ("W1", "8", r"u_core\.u_vnu\.|u_core\.u_q_buffer\."),
    ("W2", "9", r"u_core\.u_bank_\d+\.write_"),
    ("write", "10", r"u_core\.u_bank_\d+\.u_ram/(w|wen)"),
    ("outside the row loop", "", r"."),
]

ROW = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")
ROW_PORT = re.compile(r"^(\S+)\s+\((?:input|output)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def main(path):
    worst = {}
    group = None
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("max_delay/setup group"):
                group = line.split()[-1]
                continue
            match = ROW.match(line) or ROW_PORT.match(line)
            if not match or group not in ("core_clk", "det_clk"):
                continue
            count += 1
            endpoint, slack = match.group(1), float(match.group(4))
            for stage, edge, pattern in STAGES:
                if re.search(pattern, endpoint):
                    if stage not in worst or slack < worst[stage][1]:
                        worst[stage] = (endpoint, slack, edge)
                    break
    if not count:
        sys.exit(f"stage_paths: no endpoint rows read from {path}")
    print(f"{'stage':<22}{'edge':>7}  {'worst slack (ps)':>16}  endpoint")
    for stage, edge, _ in STAGES:
        if stage in worst:
            endpoint, slack, _ = worst[stage]
            print(f"{stage:<22}{edge:>7}  {slack:>16.1f}  {endpoint}")
        else:
            print(f"{stage:<22}{edge:>7}  {'not among the worst':>16}")


if __name__ == "__main__":
    main(sys.argv[1])
