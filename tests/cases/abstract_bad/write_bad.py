#!/usr/bin/env python3
"""Writes a copy of an abstract LEF with four faults that the abstract comparison must find."""

import re
import sys

# Faults, one per line of the comparison's report:
#   m_axis_tvalid one M4 track (0.048 um) north
#   scan_en on M4 in place of M5, same box
#   the first VDD strap 0.096 um east
#   the outline 0.054 um (one site) wider


def shift_rect(line, dx, dy):
    words = line.split()
    x0, y0, x1, y1 = (float(value) for value in words[1:5])
    indent = line[:len(line) - len(line.lstrip())]
    return "%sRECT  %.3f %.3f %.3f %.3f ;" % (indent, x0 + dx, y0 + dy, x1 + dx, y1 + dy)


def main(source, target):
    with open(source) as lef:
        lines = lef.read().split("\n")
    pin = None
    first_vdd_rect = True
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["SIZE"]:
            lines[number] = re.sub(r"SIZE (\S+)", lambda match: "SIZE %.3f" % (float(match.group(1)) + 0.054), line)
        elif words[:1] == ["RECT"] and pin == "m_axis_tvalid":
            lines[number] = shift_rect(line, 0.0, 0.048)
        elif words[:1] == ["RECT"] and pin == "VDD" and first_vdd_rect:
            lines[number] = shift_rect(line, 0.096, 0.0)
            first_vdd_rect = False
        elif words[:1] == ["LAYER"] and pin == "scan_en":
            lines[number] = line.replace("M5", "M4")
    with open(target, "w") as lef:
        lef.write("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
