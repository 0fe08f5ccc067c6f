#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

MACROS = {"fakeram7_2048x39": 3, "fakeregfile_64x64": 16, "fakeram_256x128": 2}
SIDES = {
    "left": [r"s_axis_.*", r"det_clk", r"det_rst_n"],
    "right": [r"m_axis_.*", r"status_.*"],
    "bottom": [r"core_clk", r"core_rst_n", r"scan_en", r"scan_in.*", r"scan_out.*"],
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIGNAL_LAYERS = "M2-M7"
CHAINS = 12
START_UTILIZATION = 47.0
ASPECT = 1.25
DIE_UM = (202.446, 251.910)
STRAP_SHARE = 25.0
WIDE_SPACING = 0.072
TRACK = {"M6": (0.064, 0.032), "M7": (0.064, 0.032)}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# Compact outline
COMPACT_DIE_AREA = 41000.0
COMPACT_DIE_UM = (176.0, 240.0)
# With the sequencer in its own strip the row-loop channel holds its cells at
# about 0.68 of its rows. Placement adds repair buffers and upsizes cells, so
# the placed design may take two points more.
CHANNEL_DENSITY = 0.70
# The flow's placed-utilization ceiling of 60% counts the macros, which take
# 43% of this core. In the released outline it leaves the standard cells 46%
# of the core outside the macros and their halos, and the derivative keeps that.
OPEN_DENSITY = 46.0
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_lef_pins(paths):
    """Pin directions and sizes of the cells, from LEF."""
    directions, sizes = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, sizes


def read_sites(paths):
    sites, site = {}, None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "SITE" and not line.startswith(" "):
                    site = words[1]
                elif words and words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words and words[0] == "END" and site and words[1:] == [site]:
                    site = None
    return sites


def read_regions(path):
    """Region boxes of the floorplan report, in their order. A unit may have several."""
    regions = []
    with open(path) as report:
        for line in report:
            words = line.split()
            match = re.fullmatch(r"region_(\w+)_um", words[0]) if words else None
            if match and len(words) == 5:
                regions.append((match.group(1), tuple(float(w) for w in words[1:])))
    return regions


def read_report(path):
    values = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = [float(w) for w in words[1:]]
    return values


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.text = text
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        for statement in statements(text, "PINS"):
            name = statement.split()[1]
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None
            self.pins[name] = (location, layer.group(1) if layer else None)
        self.nets = {}
        for statement in statements(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        self.special = statements(text, "SPECIALNETS")


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def macro_box(location, size):
    x, y, _ = location
    return (x, y, x + size[0], y + size[1])


def check(args):
    faults, notes = [], []
    design = Design(args.def_file)
    report = read_report(args.report)
    directions, sizes = read_lef_pins(args.lef)

    # Utilization and outline
    start = report["start_utilization_pct"][0]
    core = report["core_box_um"]
    die = (design.die[2] - design.die[0], design.die[3] - design.die[1])
    if args.outline == "released":
        if abs(start - START_UTILIZATION) > 0.5:
            faults.append("starting utilization %.2f%%, not %.0f%%" % (start, START_UTILIZATION))
        aspect = (core[3] - core[1]) / (core[2] - core[0])
        if abs(aspect - ASPECT) > 0.01:
            faults.append("core aspect %.3f, not %.2f" % (aspect, ASPECT))
        if design.die[:2] != [0.0, 0.0] or any(abs(a - b) > 0.0005 for a, b in zip(die, DIE_UM)):
            faults.append("die %.3f x %.3f um, not the outline's %.3f x %.3f um" % (die + DIE_UM))
    else:
        die_area = die[0] * die[1]
        notes.append("die %.3f x %.3f um, %.1f um2 (at most %.0f x %.0f um, %.0f um2)"
                     % (die + (die_area,) + COMPACT_DIE_UM + (COMPACT_DIE_AREA,)))
        if die_area > COMPACT_DIE_AREA:
            faults.append("die area %.1f um2, over %.0f um2" % (die_area, COMPACT_DIE_AREA))
        if die[0] > COMPACT_DIE_UM[0] + 0.0005:
            faults.append("die width %.3f um, over %.0f um" % (die[0], COMPACT_DIE_UM[0]))
        if die[1] > COMPACT_DIE_UM[1] + 0.0005:
            faults.append("die height %.3f um, over %.0f um" % (die[1], COMPACT_DIE_UM[1]))
    if not inside(core, design.die):
        faults.append("core box lies outside the die")
    notes.append("start utilization %.2f%%, core %.1f x %.1f um" % (start, core[2] - core[0], core[3] - core[1]))

    # Macros: count, orientation, facing, halos
    halo = report["halo_um"][0]
    macros = {}
    for name, (master, location) in design.components.items():
        if master in MACROS:
            macros.setdefault(master, []).append((name, location))
    for master, count in MACROS.items():
        found = len(macros.get(master, []))
        if found != count:
            faults.append("%d instances of %s, not %d" % (found, master, count))
    boxes = []
    for master, instances in macros.items():
        for name, location in instances:
            if location is None:
                faults.append("%s is not placed" % name)
                continue
            if location[2] not in ("N", "FN"):
                faults.append("%s is in %s, not R0 or MY" % (name, location[2]))
            body = macro_box(location, sizes[master])
            side = (0.0 if master == "fakeregfile_64x64" else halo)
            outer = (body[0] - halo, body[1] - side, body[2] + halo, body[3] + side)
            if not inside(outer, core):
                faults.append("%s with its halo leaves the core" % name)
            boxes.append((name, master, location[2], body, outer))
    for name, master, orientation, body, outer in boxes:
        for other, _, _, other_body, _ in boxes:
            if other != name and overlap(outer, other_body):
                faults.append("%s with its halo overlaps %s" % (name, other))
        if master == "fakeram7_2048x39" and orientation != "FN":
            faults.append("%s has its pins away from the sequencer" % name)
    for master in ("fakeregfile_64x64", "fakeram_256x128"):
        mirrored = [b[3][0] for b in boxes if b[1] == master and b[2] == "FN"]
        upright = [b[3][0] for b in boxes if b[1] == master and b[2] == "N"]
        if len(mirrored) != len(upright) or (mirrored and upright and max(mirrored) >= min(upright)):
            faults.append("%s instances do not face each other" % master)
    cells_in_halo = []
    for name, (master, location) in design.components.items():
        if master in MACROS or location is None or master not in sizes:
            continue
        x, y, _ = location
        box = (x, y, x + sizes[master][0], y + sizes[master][1])
        for macro, _, _, body, outer in boxes:
            if overlap(box, outer):
                cells_in_halo.append("%s in the halo of %s" % (name, macro))
                break
    if cells_in_halo:
        faults.append("%d cells inside macro halos, such as %s" % (len(cells_in_halo), cells_in_halo[0]))

    # Pin sides
    x0, y0, x1, y1 = design.die
    for name, (location, layer) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        base = re.sub(r"\\?\[\d+\\?\]$", "", name)
        wanted = [side for side, patterns in SIDES.items() if any(re.fullmatch(p, base) for p in patterns)]
        if not wanted:
            faults.append("port %s has no side in the plan" % name)
            continue
        if location is None:
            faults.append("port %s is not placed" % name)
            continue
        x, y = location
        side = {"left": abs(x - x0) < 1.0, "right": abs(x - x1) < 1.0,
                "bottom": abs(y - y0) < 1.0, "top": abs(y - y1) < 1.0}
        if not side[wanted[0]]:
            faults.append("port %s is not on the %s edge" % (name, wanted[0]))

    # Layers: nothing above M7, signals on M2 to M7
    for word in set(re.findall(r"\b(M8|M9|V7|V8|V9|Pad)\b", design.text)):
        faults.append("the DEF uses %s" % word)
    with open(args.tech_lef) as lef:
        tech = lef.read()
    routing = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", tech, re.M)
    if routing != LAYERS:
        faults.append("technology routing layers %s, not M1 to M7" % " ".join(routing))
    with open(args.setup) as setup:
        settings = setup.read()
    signal = re.search(r"set_routing_layers\s+-signal\s+(\S+)", settings)
    if not signal or signal.group(1) != SIGNAL_LAYERS:
        faults.append("the router's signal layers are not %s" % SIGNAL_LAYERS)
    for match in re.finditer(r"set_routing_layers.*-clock\s+(\S+)", settings):
        top = match.group(1).split("-")[-1]
        if top not in LAYERS:
            faults.append("clock routing reaches %s" % top)

    # Power straps on M6 and M7
    # A strap blocks the tracks within its half width, the wide spacing and half
    # a wire of its centre line. Vias are written as stripes of width 0.
    straps = {"M6": {}, "M7": {}}
    for statement in design.special:
        pattern = r"(?:ROUTED|NEW) (M6|M7) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for layer, width, x, y, x2, y2 in re.findall(pattern, statement):
            if int(width) == 0:
                continue
            centre = int(x) if layer == "M7" else int(y)
            straps[layer][centre] = max(straps[layer].get(centre, 0), int(width))
    for layer, lines in straps.items():
        pitch, wire = TRACK[layer]
        span = (core[2] - core[0]) if layer == "M7" else (core[3] - core[1])
        share = 100.0 * sum(w / design.dbu + 2 * WIDE_SPACING + wire for w in lines.values()) / span
        notes.append("%d straps on %s take %.1f%% of its tracks" % (len(lines), layer, share))
        if share > STRAP_SHARE:
            faults.append("%s straps take %.1f%% of its tracks" % (layer, share))

    if args.outline == "compact":
        check_compact(args, design, sizes, core, boxes, faults, notes)
        check_compact_pins(args, design, core, boxes, faults, notes)

    # Scan chains
    faults.extend(check_chains(design, directions, notes, args.unstitched))
    return faults, notes


def clipped_area(box, outer):
    width = min(box[2], outer[2]) - max(box[0], outer[0])
    height = min(box[3], outer[3]) - max(box[1], outer[1])
    return width * height if width > 0 and height > 0 else 0.0


def union_area(boxes):
    """Area covered by boxes that may overlap, on the grid of their edges."""
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if any(b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def read_rows(design, sites):
    rows = []
    pattern = r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?"
    for site, x, y, across, up, step_x, step_y in re.findall(pattern, design.text, re.M):
        width, height = sites[site]
        x, y = int(x) / design.dbu, int(y) / design.dbu
        step_x = int(step_x) / design.dbu if step_x else width
        step_y = int(step_y) / design.dbu if step_y else height
        for index in range(int(up)):
            top = y + index * step_y
            rows.append((x, top, x + (int(across) - 1) * step_x + width, top + height))
    return rows


def check_compact(args, design, sizes, core, macros, faults, notes):
    sites = read_sites([args.tech_lef] + args.lef)
    rows = read_rows(design, sites)

    # Standard cells, as the placer places them
    # Taps, end caps and fill are left out: the placer does not move them.
    cells = []
    for master, location in design.components.values():
        if master in MACROS or location is None or PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((location[0], location[1], location[0] + width, location[1] + height))

    # Rows in every region
    # Only a row piece of full height inside a box can take the region's cells.
    # The input FIFO and loader have no region of their own. They stand below
    # the map macros, west of the sequencer strip, so that box is taken from
    # the map macros' halos.
    maps = [outer for _, master, _, _, outer in macros if master == "fakeram7_2048x39"]
    regions = read_regions(args.report)
    if maps:
        below_maps = (core[0], core[1], max(box[2] for box in maps), min(box[1] for box in maps))
        regions.append(("below_map_macros", below_maps))
    counted = {}
    for unit, box in regions:
        pieces = [clipped_area(row, box) for row in rows
                  if row[1] >= box[1] - 0.001 and row[3] <= box[3] + 0.001]
        pieces = [area for area in pieces if area > 0]
        counted.setdefault(unit, []).append((box, sum(pieces)))
        notes.append("region %s (%.3f %.3f %.3f %.3f um): %d row%s, %.1f um2"
                     % ((unit,) + box + (len(pieces), "" if len(pieces) == 1 else "s", sum(pieces))))
        if not pieces:
            faults.append("region %s box (%.3f %.3f %.3f %.3f um) has no rows" % ((unit,) + box))

    # Row-loop channel density
    if "row_loop" not in counted:
        faults.append("the floorplan report has no row_loop region")
    else:
        channel = counted["row_loop"]
        row_area = sum(area for _, area in channel)
        cell_area = sum(clipped_area(cell, box) for cell in cells for box, _ in channel)
        density = cell_area / row_area if row_area else float("inf")
        notes.append("row-loop channel density %.3f: %.1f um2 of cells on %.1f um2 of rows (at most %.2f)"
                     % (density, cell_area, row_area, CHANNEL_DENSITY))
        if density > CHANNEL_DENSITY:
            faults.append("row-loop channel density %.3f, over %.2f" % (density, CHANNEL_DENSITY))

    # Density outside the macros and their halos
    blocked = union_area([(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3]))
                          for _, _, _, _, b in macros])
    open_area = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    cell_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in cells)
    share = 100.0 * cell_area / open_area
    notes.append("standard cells outside the macros and halos %.1f%%: %.1f um2 on %.1f um2 (at most %.0f%%)"
                 % (share, cell_area, open_area, OPEN_DENSITY))
    if share > OPEN_DENSITY:
        faults.append("standard cells outside the macros and halos take %.1f%%, over %.0f%%" % (share, OPEN_DENSITY))

    # M7 supply pair over each bank column
    # Any VSS and VDD strap that lie wholly within the banks' x range and run
    # their full height will do.
    stripes = {}
    for statement in design.special:
        net = statement.split()[1]
        pattern = r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x, y, x2, y2 in re.findall(pattern, statement):
            if int(width) == 0 or (x2 != "*" and x2 != x):
                continue
            y2 = y if y2 == "*" else y2
            low, high = sorted((int(y) / design.dbu, int(y2) / design.dbu))
            stripes.setdefault((net, int(x) / design.dbu, int(width) / design.dbu), []).append((low, high))
    banks = sorted((body for _, master, _, body, _ in macros if master == "fakeregfile_64x64"), key=lambda b: b[0])
    columns = {}
    for body in banks:
        columns.setdefault(round(body[0], 3), []).append(body)
    for index, left in enumerate(sorted(columns)):
        bodies = columns[left]
        span = (max(b[0] for b in bodies), min(b[1] for b in bodies), min(b[2] for b in bodies), max(b[3] for b in bodies))
        over = {"VSS": [], "VDD": []}
        for (net, centre, width), pieces in stripes.items():
            if net not in over or centre - width / 2 < span[0] - 1e-6 or centre + width / 2 > span[2] + 1e-6:
                continue
            reach = span[1]
            for low, high in sorted(pieces):
                if low <= reach + 1e-6:
                    reach = max(reach, high)
            if reach >= span[3] - 1e-6:
                over[net].append(centre)
        side = "west" if index == 0 else "east" if index == len(columns) - 1 else "middle"
        column = "%s bank column (x %.3f to %.3f um)" % (side, span[0], span[2])
        if over["VSS"] and over["VDD"]:
            ground = min(over["VSS"])
            power = min(over["VDD"], key=lambda centre: abs(centre - ground))
            notes.append("M7 pair over the %s: VSS at %.3f um, VDD at %.3f um" % (column, ground, power))
        else:
            faults.append("no M7 supply pair over the %s" % column)


def check_compact_pins(args, design, core, macros, faults, notes):
    """Every pin on its released edge in its released order, and no west or south pin beside a macro that stands
    at that edge, whose halo the pin's wires would have to go round."""
    released = {}
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}")
    with open(args.released_pins) as table:
        for line in table:
            match = pattern.match(line)
            if match:
                released[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    x0, y0, x1, y1 = design.die
    old_x1 = max(x for x, _ in released.values())

    def edge(x, y, right):
        if abs(x - x0) < 1.0:
            return "west", y
        if abs(x - right) < 1.0:
            return "east", y
        if abs(y - y0) < 1.0:
            return "south", x
        return "north", x

    orders = {}
    for name, (location, _) in design.pins.items():
        if name in ("VDD", "VSS") or location is None:
            continue
        plain = name.replace("\\", "")
        if plain not in released:
            faults.append("pin %s is not in the released map" % plain)
            continue
        side, along = edge(location[0], location[1], x1)
        old_side, old_along = edge(released[plain][0], released[plain][1], old_x1)
        if side != old_side:
            faults.append("pin %s is on the %s edge, released on the %s edge" % (plain, side, old_side))
            continue
        orders.setdefault(side, []).append((old_along, along, plain))
    for side, pins in sorted(orders.items()):
        new_order = [name for _, _, name in sorted(pins, key=lambda pin: (pin[1], pin[0]))]
        old_order = [name for _, _, name in sorted(pins, key=lambda pin: (pin[0], pin[1]))]
        if new_order != old_order:
            moved = next(a for a, b in zip(new_order, old_order) if a != b)
            faults.append("pins of the %s edge are not in their released order, from %s on" % (side, moved))
        notes.append("%d pins on the %s edge in their released order" % (len(pins), side)
                     if new_order == old_order else "%d pins on the %s edge" % (len(pins), side))

    # Macros standing at the west or south edge, with their halos
    near = 5.0
    beside = []
    for name, (location, _) in design.pins.items():
        if name in ("VDD", "VSS") or location is None:
            continue
        x, y = location
        for macro, _, _, _, outer in macros:
            if abs(x - x0) < 1.0 and outer[0] < core[0] + near and outer[1] - 1e-6 <= y <= outer[3] + 1e-6:
                beside.append("%s beside %s" % (name.replace("\\", ""), macro))
            elif abs(y - y0) < 1.0 and outer[1] < core[1] + near and outer[0] - 1e-6 <= x <= outer[2] + 1e-6:
                beside.append("%s below %s" % (name.replace("\\", ""), macro))
    if beside:
        faults.append("%d west or south pins stand beside a macro at their edge, such as %s" % (len(beside), beside[0]))


def check_chains(design, directions, notes, unstitched):
    faults = []
    drivers, loads = {}, {}
    pins_of = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                if pin.startswith("scan_in") or pin in ("core_clk", "det_clk"):
                    drivers[net] = ("PIN", pin)
                continue
            master = design.components.get(inst, (None, None))[0]
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                direction = "OUTPUT" if pin in OUTPUT_PINS else "INPUT"
            pins_of.setdefault(inst, {})[pin] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def master(inst):
        return design.components[inst][0]

    def domain(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            kind = master(source)
            if kind.startswith("ICG"):
                net = pins_of[source].get("CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", kind):
                net = pins_of[source].get("A")
            else:
                return None
        return None

    def next_scan_pins(net):
        """SI pins reached from a net through buffers, delay cells and inverters, clock inverters among them,
        which repair may take for a long scan hop."""
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    found.append(inst)
                elif re.match(r"(BUF|INV|CKINV|HB)", master(inst)) and pin == "A":
                    stack.append(pins_of[inst].get("Y"))
        return found

    def reaches_port(net, port):
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if ("PIN", port) in design.nets.get(current, []):
                return True
            for inst, pin in loads.get(current, []):
                if re.match(r"(BUF|INV|CKINV|HB)", master(inst)) and pin == "A":
                    stack.append(pins_of[inst].get("Y"))
        return False

    def samples_other_domain(inst):
        """A register of another clock in the fan-in of D, through up to six cells."""
        own = domain(inst)
        nets, seen = [pins_of[inst].get("D")], set()
        for _ in range(6):
            following = []
            for net in nets:
                if net is None or net in seen or net not in drivers:
                    continue
                seen.add(net)
                source, _ = drivers[net]
                if source == "PIN":
                    continue
                kind = master(source)
                if re.match(r"(SDFH|DFF)", kind):
                    if domain(source) != own:
                        return True
                    continue
                if kind in MACROS:
                    continue
                following += [n for pin, n in pins_of[source].items()
                              if directions.get(kind, {}).get(pin, "INPUT") == "INPUT"]
            nets = following
        return False

    lengths = []
    for index in range(CHAINS):
        port = "scan_in[%d]" % index
        start = [net for net, terminals in design.nets.items() if ("PIN", port) in terminals]
        flops = next_scan_pins(start[0]) if start else []
        if not flops:
            if unstitched:
                continue
            faults.append("%s drives no chain" % port)
            continue
        chain, seen = [], set()
        current = flops[0]
        while current and current not in seen:
            seen.add(current)
            chain.append(current)
            following = next_scan_pins(pins_of[current].get("QN"))
            current = following[0] if following else None
        if not reaches_port(pins_of[chain[-1]].get("QN"), "scan_out[%d]" % index):
            faults.append("chain %d does not end on scan_out[%d]" % (index, index))
        domains = {domain(inst) for inst in chain}
        if len(domains) != 1 or None in domains:
            faults.append("chain %d spans clock domains %s" % (index, ", ".join(sorted(str(d) for d in domains))))
        if samples_other_domain(chain[-1]):
            faults.append("chain %d ends on a register that samples another clock domain (%s)" % (index, chain[-1]))
        lengths.append(len(chain))
    if lengths:
        notes.append("%d scan chains of %d to %d flops" % (len(lengths), min(lengths), max(lengths)))
        unchained = [name for name, (kind, _) in design.components.items()
                     if kind.startswith("SDFH")]
        if sum(lengths) != len(unchained) and not unstitched:
            faults.append("%d scan flops, %d of them on chains" % (len(unchained), sum(lengths)))
    elif unstitched:
        notes.append("scan chains not stitched yet")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the floorplan stage's report")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--setup", required=True, help="the flow's setup script")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--unstitched", action="store_true", help="accept a design before scan stitching")
    parser.add_argument("--released-pins", default="flow/pins.tcl",
                        help="the released pin map, whose edges and order the compact derivative keeps")
    parser.add_argument("--outline", choices=("released", "compact"), default="released",
                        help="the outline's targets: the released one, or the compact derivative's")
    args = parser.parse_args()
    for path in [args.def_file, args.report, args.tech_lef, args.setup] + args.lef:
        if not os.path.exists(path):
            print("check_floorplan: %s is missing" % path)
            return 2
    try:
        faults, notes = check(args)
    except (KeyError, ValueError, AttributeError, IndexError) as error:
        print("check_floorplan: cannot read the design: %r" % error)
        return 2
    for note in notes:
        print("check_floorplan: %s" % note)
    for fault in faults:
        print("check_floorplan: FAIL %s" % fault)
    print("check_floorplan: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
