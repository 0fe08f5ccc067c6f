#!/usr/bin/env python3
"""Holds the routed DEF and the merged GDS to the stack, Vt and utilization targets."""

import argparse
import os
import re
import sys

import klayout.db as kdb

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
SLVT_SHARE = 28.0
PLACED_UTILIZATION = 60.0
# The compact derivative's macros take 43% of its core, so its ceiling counts
# the standard cells and taps over the core outside the macros and their halos:
# 46%, what the released ceiling of 60% leaves there in the released outline.
OPEN_UTILIZATION = 46.0
HALOS = {"fakeram7_2048x39": (2.0, 2.0), "fakeregfile_64x64": (2.0, 0.0), "fakeram_256x128": (2.0, 2.0)}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(text, name):
    return [s.strip() for s in section(text, name).split(";") if s.strip().startswith("-")]


def lef_macros(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1]
    return sizes, classes


def lef_via_layers(path):
    vias = {}
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
        vias[name] = set(re.findall(r"^\s*LAYER (\S+)", body, re.M))
    return vias


def components(text):
    found = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        found[words[1]] = words[2]
    return found


def check_def_layers(text, tech_vias, faults, notes):
    """Every layer and via that the wiring, pins and vias of the DEF use stays at or below M7."""
    vias = dict(tech_vias)
    for statement in statements(text, "VIAS"):
        name = statement.split()[1]
        layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        if rule:
            layers |= set(rule.groups())
        vias[name] = layers
    used_layers, used_vias = set(), set()
    for part in ("PINS", "NETS", "SPECIALNETS"):
        for statement in statements(text, part):
            used_layers |= set(re.findall(r"(?:ROUTED|NEW|LAYER|RECT|POLYGON|FIXED|COVER)\s+(M\d+|V\d+|Pad)\b", statement))
            for after in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", statement):
                used_vias.add(after)
    for via in sorted(used_vias):
        if via not in vias:
            if re.match(r"(?:VIA|M\d|V\d)", via):
                faults.append("the DEF uses via %s, which is defined nowhere" % via)
            continue
        used_layers |= vias[via]
    high = sorted(layer for layer in used_layers if layer in REMOVED_LAYERS)
    for layer in high:
        faults.append("the DEF has shapes on %s" % layer)
    notes.append("DEF layers in use: %s" % " ".join(sorted(used_layers)))


def removed_gds_layers(lyt):
    with open(lyt) as handle:
        text = handle.read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text):
        if name in REMOVED_LAYERS:
            numbers.setdefault(int(layer), name)
    missing = [name for name in REMOVED_LAYERS if name != "Pad" and name not in numbers.values()]
    if missing:
        raise ValueError("the layer map has no GDS number for %s" % ", ".join(missing))
    return numbers


def check_gds(path, top_name, numbers, faults, notes):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        faults.append("the GDS has no cell %s" % top_name)
        return
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = sum(1 for _ in top.begin_shapes_rec(index))
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    for (layer, datatype), shapes in sorted(counts.items()):
        faults.append("the GDS has %d shapes on %d/%d (%s)" % (shapes, layer, datatype, numbers[layer]))
    notes.append("GDS layers checked above M7: %s" % " ".join("%s=%d" % (n, l) for l, n in sorted(numbers.items())))


def check_flavours(cells, faults, notes):
    logic = [master for master in cells.values() if FLAVOUR.search(master) and not PHYSICAL_ONLY.match(master)]
    if not logic:
        faults.append("the DEF holds no standard cells")
        return
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic)
    notes.append("SLVT %d of %d cells, %.1f%%" % (slvt, len(logic), share))
    if share > SLVT_SHARE:
        faults.append("SLVT takes %.1f%% of the cells, over %.0f%%" % (share, SLVT_SHARE))


def check_utilization(cells, sizes, classes, core, faults, notes):
    area = 0.0
    for name, master in cells.items():
        if master not in sizes:
            faults.append("%s has no LEF size" % master)
            return
        if PHYSICAL_ONLY.match(master) and not master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100.0 * area / core_area
    notes.append("placed utilization %.1f%% (cells, taps and macros over the core)" % share)
    if share > PLACED_UTILIZATION:
        faults.append("placed utilization %.1f%%, over %.0f%%" % (share, PLACED_UTILIZATION))


def macro_halo_area(text, sizes, core):
    """Area of the core under the macros and their halos (x, y), counted once where they meet."""
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    region = kdb.Region()
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if words[2] not in HALOS:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise ValueError("macro %s is not placed" % words[1])
        width, height = sizes[words[2]]
        if place.group(3) not in ("N", "FN", "S", "FS"):
            width, height = height, width
        x, y = int(place.group(1)), int(place.group(2))
        halo_x, halo_y = (round(value * dbu) for value in HALOS[words[2]])
        region.insert(kdb.Box(x - halo_x, y - halo_y, x + round(width * dbu) + halo_x, y + round(height * dbu) + halo_y))
    core_box = kdb.Region(kdb.Box(*(round(value * dbu) for value in core)))
    return (region.merged() & core_box).area() / dbu / dbu


def check_open_utilization(text, cells, sizes, core, faults, notes):
    area = 0.0
    for name, master in cells.items():
        if master in HALOS or (PHYSICAL_ONLY.match(master) and not master.startswith("TAPCELL")):
            continue
        width, height = sizes[master]
        area += width * height
    open_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_halo_area(text, sizes, core)
    share = 100.0 * area / open_area
    notes.append("placed utilization outside the macros and halos %.1f%% (cells and taps, %.1f of %.1f um2)"
                 % (share, area, open_area))
    if share > OPEN_UTILIZATION:
        faults.append("placed utilization outside the macros and halos %.1f%%, over %.0f%%" % (share, OPEN_UTILIZATION))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="corsica_ldpc")
    parser.add_argument("--floorplan-report", required=True, help="the floorplan stage's report, for the core box")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True, help="the KLayout technology of the merge, for the GDS layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--outline", choices=("released", "compact"), default="released",
                        help="the compact derivative's utilization counts the core outside the macros and halos")
    parser.add_argument("--stack-only", action="store_true",
                        help="judge only the layers, for the hand-off views; SLVT and utilization are noted")
    args = parser.parse_args()
    for path in [args.def_file, args.gds, args.floorplan_report, args.tech_lef, args.lyt] + args.lef:
        if not os.path.exists(path):
            print("check_layout: %s is missing" % path)
            return 2

    faults, notes = [], []
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        with open(args.floorplan_report) as handle:
            core = [float(v) for v in re.search(r"^core_box_um (.*)$", handle.read(), re.M).group(1).split()]
        sizes, classes = lef_macros(args.lef)
        cells = components(text)
        check_def_layers(text, lef_via_layers(args.tech_lef), faults, notes)
        check_gds(args.gds, args.top, removed_gds_layers(args.lyt), faults, notes)
        targets = [] if args.stack_only else faults
        check_flavours(cells, targets, notes)
        if args.outline == "compact":
            check_open_utilization(text, cells, sizes, core, targets, notes)
        else:
            check_utilization(cells, sizes, classes, core, targets, notes)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, RuntimeError) as error:
        print("check_layout: cannot read the layout: %s" % error)
        return 2

    for note in notes:
        print("check_layout: %s" % note)
    for fault in faults:
        print("check_layout: FAIL %s" % fault)
    print("check_layout: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
