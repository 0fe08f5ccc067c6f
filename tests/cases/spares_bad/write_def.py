"""Writes placed.def, the bad case of the spare-cell check."""

import math
import os

SITE = 54
ROW = 270
WIDTHS = {
    "INVx1": 162, "BUFx2": 270, "NAND2x1": 324, "NOR2x1": 324, "AOI21x1": 432, "OAI21x1": 432,
    "XOR2x1": 648, "AOI22x1": 540, "OAI22x1": 540, "SDFHx1": 1350, "TIELOx1": 162, "ICGx2": 1026,
    "TAPCELL": 108,
}
ROLES = [
    ("tie", "TIELOx1", []), ("flop", "SDFHx1", ["D"]),
    ("inv0", "INVx1", ["A"]), ("inv1", "INVx1", ["A"]), ("buf", "BUFx2", ["A"]),
    ("nand0", "NAND2x1", ["A", "B"]), ("nand1", "NAND2x1", ["A", "B"]),
    ("nor0", "NOR2x1", ["A", "B"]), ("nor1", "NOR2x1", ["A", "B"]),
    ("aoi21", "AOI21x1", ["A1", "A2", "B"]), ("oai21", "OAI21x1", ["A1", "A2", "B"]),
    ("xor", "XOR2x1", ["A", "B"]),
    ("aoi22", "AOI22x1", ["A1", "A2", "B1", "B2"]), ("oai22", "OAI22x1", ["A1", "A2", "B1", "B2"]),
]
GROUP_ROWS = [37, 111, 185]
GROUP_X = 186 * SITE

# Faults: group 01 without its nor1, an open input and a cell out of reach
MISSING = ("spare_g01_nor1",)
OPEN_PIN = ("spare_g02_aoi22", "B2")
FAR = 40.0

components = []
nets = {}


def place(name, base, x, y, status="PLACED"):
    orientation = "FS" if (y // ROW) % 2 else "N"
    components.append("    - %s %s_ASAP7_75t_R + %s ( %d %d ) %s ;" % (name, base, status, x, y, orientation))


def connect(net, inst, pin):
    nets.setdefault(net, []).append("( %s %s )" % (inst, pin))


# Spare groups, one row each, all on spare_gate0
flop_centres = []
for index, row in enumerate(GROUP_ROWS):
    prefix = "spare_g%02d" % index
    x, y = GROUP_X, row * ROW
    for role, base, inputs in ROLES:
        name = "%s_%s" % (prefix, role)
        if name in MISSING:
            continue
        if role == "flop":
            flop_centres.append((x + WIDTHS[base] / 2, y + ROW / 2))
        place(name, base, x, y, "PLACED" if role == "flop" else "FIXED")
        if role == "tie":
            connect(prefix + "_low", name, "L")
        if role == "flop":
            connect("spare_gate0_clock", name, "CLK")
        for pin in inputs:
            if (name, pin) != OPEN_PIN:
                connect(prefix + "_low", name, pin)
        x += WIDTHS[base] + SITE

# Clock gate, enabled by the core reset
x, y = GROUP_X, 148 * ROW
reset = "u_core_reset.release_stages\\[1\\]$_DFF_PN0_"
place(reset, "DFFASRHQNx1", x, y + 4 * ROW)
connect("core_rst", reset, "QN")
place("spare_gate0", "ICGx2", x + WIDTHS["TIELOx1"] + SITE, y)
connect("core_rst", "spare_gate0", "ENA")
connect("spare_gate0_clock", "spare_gate0", "GCLK")
connect("core_clk", "spare_gate0", "CLK")
connect("scan_en", "spare_gate0", "SE")

# Design cells within reach, taps, and one cell out of reach
x = GROUP_X
for index, row in enumerate([20, 60, 100, 140, 180, 220]):
    place("u_logic_%d" % index, "BUFx2", x + 30 * SITE, row * ROW)
    place("u_logic_%d_inv" % index, "INVx1", x + 120 * SITE, row * ROW)
    place("tap_%d" % index, "TAPCELL", 2160, row * ROW, "FIXED")
flop_x = flop_centres[1][0]
far_x = round((flop_x + FAR * 1000 - WIDTHS["BUFx2"] / 2) / SITE) * SITE
place("u_far", "BUFx2", far_x, GROUP_ROWS[1] * ROW)
far_centre = (far_x + WIDTHS["BUFx2"] / 2, GROUP_ROWS[1] * ROW + ROW / 2)
nearest = min(math.dist(far_centre, centre) for centre in flop_centres) / 1000
connect("core_clk", "PIN", "core_clk")
connect("scan_en", "PIN", "scan_en")

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "placed.def"), "w") as out:
    out.write("# Written by write_def.py. u_far is %.3f um from the nearest spare flop.\n" % nearest)
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spares_bad ;\n")
    out.write("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 80000 70000 ) ;\n")
    out.write("COMPONENTS %d ;\n%s\nEND COMPONENTS\n" % (len(components), "\n".join(components)))
    out.write("PINS 2 ;\n")
    for pin, x in (("core_clk", 30000), ("scan_en", 32000)):
        out.write("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n" % (pin, pin))
        out.write("      + PORT\n        + LAYER M5 ( -12 -12 ) ( 12 12 )\n        + PLACED ( %d 0 ) N ;\n" % x)
    out.write("END PINS\nNETS %d ;\n" % len(nets))
    for net, terminals in nets.items():
        out.write("    - %s %s + USE SIGNAL ;\n" % (net, " ".join(terminals)))
    out.write("END NETS\nEND DESIGN\n")
