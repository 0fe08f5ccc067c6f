#!/usr/bin/env python3
"""Picture of the routed block for the README, with the standard cells coloured by unit."""

import argparse
import collections
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Units in data-flow order: short label on the die, legend text, colour and
# instance-name patterns. Cells without hierarchy in their names take a unit
# from their neighbours in the netlist.
UNITS = [
    ("sequencer", "sequencer, hazard table", 0xe8890c, [r"u_core\.u_row_seq\.", r"u_core\.u_hazard\."]),
    ("read xbar", "read crossbar", 0xd4b000,
     [r"u_core\.u_read_xbar\.", r"u_core\.issue_", r"u_core\.read_", r"u_core\.u_bank_\d+\.read_lane"]),
    ("CNU", "check-node unit (CNU)", 0xd62728, [r"u_core\.u_cnu\.", r"u_core\.check[12]_"]),
    ("q buffer", "q buffer", 0x9467bd, [r"u_core\.u_q_buffer\."]),
    ("VNU", "variable-node unit (VNU)", 0xe377c2, [r"u_core\.u_vnu\."]),
    ("write xbar", "write crossbar", 0x1f77b4,
     [r"u_core\.u_write_xbar\.", r"u_core\.u_bank_\d+\."]),
    ("message", "message memory logic", 0x17becf, [r"u_core\.u_msg_mem\."]),
    ("loader", "input FIFO, loader", 0x2ca02c,
     [r"u_loader\.", r"u_in_fifo\.", r"u_core_reset\.", r"u_det_reset\."]),
    ("out", "output unit", 0x8c564b, [r"u_out\."]),
]
UNIT_LABEL = {"loader": "FIFO, loader"}
CLOCK = "clock"
CLOCK_COLOUR = 0x9a9a9a
SPARE = "spare"
SPARE_COLOUR = 0x000000
USED = "used"
USED_COLOUR = 0xff00ff
SPARE_CELL = re.compile(r"^spare_(g\d+|gate\d+)")
SPARE_MARK = 1.6
MACRO_COLOUR = 0xdcdcdc
INK = 0x202020

# Clock buffers, clock gates and the banks' write-clock inverters are drawn
# grey. Taps, end caps, fill and decaps are left out.
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload)|\.u_gate\.u_cell$|\.u_clock_gate\.u_cell$|\.u_write_clock\.u_cell$")
CLOCK_MASTER = re.compile(r"^(ICG|CKINV)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MAX_VOTING_PINS = 64
TEXT = 3.8
NOTE = 3.2

MACRO_LABEL = [
    (re.compile(r"u_map_mem\.u_map_(\d+)$"), "map {}"),
    (re.compile(r"u_bank_(\d+)\.u_ram$"), "LLR {}"),
    (re.compile(r"u_msg_mem\.u_msg_(\w+)$"), "message {}"),
]


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
    return sizes, blocks


def read_def(path):
    """Die, placed components and pins; reading stops before the nets."""
    units = 1000
    die = None
    components = []
    pins = []
    section = None
    pin_name = None
    done = set()
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS") and {"COMPONENTS", "PINS"} <= done:
                    break
            elif words[0] == "END":
                done.add(section)
                section = None
                if {"COMPONENTS", "PINS"} <= done:
                    break
            elif section == "COMPONENTS" and words[0] == "-":
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    name = words[1].replace("\\", "")
                    components.append((name, words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1]
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
                    special = "SPECIAL" in words
                if ("PLACED" in words or "FIXED" in words) and pin_name and not special:
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    pins.append((pin_name, direction, int(words[at + 2]), int(words[at + 3])))
    return units, die, components, pins


def read_netlist(path):
    """Instance name to the nets on its pins."""
    with open(path) as text:
        source = text.read()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.S | re.M)
    constant = re.compile(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
    pin = re.compile(r"\.[A-Za-z_]\w*\s*\(")
    net = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
    instances = {}
    for match in statement.finditer(source):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        connections = pin.sub(" ", constant.sub(" ", match.group(3)))
        nets = [token.lstrip("\\") for token in net.findall(connections)]
        instances[match.group(2).lstrip("\\")] = nets
    return instances


def seed_unit(name, patterns):
    for unit, expressions in patterns:
        if any(expression.match(name) for expression in expressions):
            return unit
    return None


def propagate(labels, instances, skip, places):
    """Label the unnamed cells outwards from the named ones, nearest first, by weighted majority."""
    cells_on = collections.defaultdict(list)
    for name, nets in instances.items():
        if name in skip:
            continue
        for net in sorted(set(nets)):
            cells_on[net].append(name)
    voting = {net: cells for net, cells in cells_on.items() if 1 < len(cells) <= MAX_VOTING_PINS}
    nets_of = collections.defaultdict(list)
    for net, cells in voting.items():
        for cell in cells:
            nets_of[cell].append(net)

    # A tie goes to the unit of the nearest voting cell on the die, then to
    # the unit that comes first in the data flow.
    rank = {unit: number for number, (unit, _, _, _) in enumerate(UNITS)}
    far = float("inf")
    waves = 0
    frontier = set(labels)
    while frontier:
        candidates = set()
        for cell in frontier:
            for net in nets_of[cell]:
                candidates.update(other for other in voting[net] if other not in labels)
        new_labels = {}
        for cell in candidates:
            votes = collections.Counter()
            distance = collections.defaultdict(lambda: far)
            x, y = places.get(cell, (0, 0))
            for net in nets_of[cell]:
                cells = voting[net]
                weight = 1.0 / (len(cells) - 1)
                for other in cells:
                    if other in labels:
                        unit = labels[other]
                        votes[unit] += weight
                        other_x, other_y = places.get(other, (far, far))
                        distance[unit] = min(distance[unit], abs(other_x - x) + abs(other_y - y))
            if votes:
                new_labels[cell] = min(votes, key=lambda unit: (-round(votes[unit], 6), distance[unit], rank[unit]))
        labels.update(new_labels)
        frontier = set(new_labels)
        waves += 1
    return waves


def text_region(text, height, dbu):
    generator = kdb.TextGenerator.default_generator()
    return generator.text(text, dbu, height / generator.dheight())


def place_text(region, x, y, rotate=False, anchor="center"):
    """Move text to (x, y), optionally turned to read bottom to top."""
    if rotate:
        region = region.transformed(kdb.Trans.R90)
    box = region.bbox()
    if anchor == "center":
        dx = x - box.center().x
        dy = y - box.center().y
    else:
        dx = x - box.left
        dy = y - box.center().y
    return region.moved(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--report", action="store_true", help="print the cell count and area of each unit")
    parser.add_argument("--in-use", help="a spare report of check_spares.py --eco, whose spares in use are ringed")
    args = parser.parse_args()

    sizes, blocks = lef_sizes(args.lef)
    units, die, components, pins = read_def(args.def_file)
    if die is None or not components:
        sys.exit("layout_picture: no die area or no components in %s" % args.def_file)
    instances = read_netlist(args.netlist)
    dbu = 1.0 / units
    microns = units

    # Units of the named cells
    patterns = [(unit, [re.compile(expression) for expression in expressions]) for unit, _, _, expressions in UNITS]
    masters = {name: master for name, master, _, _, _ in components}
    labels = {}
    clock_cells = set()
    missing = []
    for name, master, _, _, _ in components:
        if master not in sizes:
            missing.append(master)
        if master in blocks or PHYSICAL_ONLY.match(master):
            continue
        if SPARE_CELL.match(name):
            continue
        if CLOCK_CELL.search(name) or CLOCK_MASTER.match(master):
            clock_cells.add(name)
            continue
        unit = seed_unit(name, patterns)
        if unit:
            labels[name] = unit
    if missing:
        sys.exit("layout_picture: no LEF size for %s" % ", ".join(sorted(set(missing))))
    named = len(labels)

    # Units of the unnamed cells
    skip = clock_cells | {name for name, master in masters.items() if master in blocks}
    skip.update(name for name in masters if SPARE_CELL.match(name))
    skip.update(name for name in instances if name not in masters)
    places = {name: (x, y) for name, _, x, y, _ in components}
    waves = propagate(labels, instances, skip, places)

    # Layout
    view = klay.LayoutView()
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = dbu
    top = layout.create_cell("picture")
    layer_of = {}
    order = [unit for unit, _, _, _ in UNITS] + [CLOCK, "macro", SPARE, USED, "outline", "halo", "ink"]
    for number, key in enumerate(order, start=1):
        layer_of[key] = layout.layer(number, 0)

    x0, y0, x1, y1 = die
    die_width = x1 - x0
    die_height = y1 - y0
    ring = kdb.Region(kdb.Box(x0, y0, x1, y1))
    ring -= kdb.Region(kdb.Box(x0, y0, x1, y1).enlarged(-int(0.8 * microns), -int(0.8 * microns)))
    top.shapes(layer_of["outline"]).insert(ring)

    # Standard cells
    unit_cells = collections.defaultdict(list)
    counts = collections.Counter()
    unit_area = collections.Counter()
    unassigned = 0
    spare_groups = collections.defaultdict(list)
    in_use = set()
    if args.in_use:
        with open(args.in_use) as report:
            for line in report:
                key, _, value = line.strip().partition(" ")
                if key == "spares_in_use_cells":
                    in_use = set(value.split())
        if not in_use:
            sys.exit("layout_picture: %s names no spare in use" % args.in_use)
    used_boxes = []
    for name, master, x, y, orient in components:
        if master in blocks or PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + round(width * microns), y + round(height * microns))
        spare = SPARE_CELL.match(name)
        if spare:
            spare_groups[spare.group(1)].append(box.center())
            if name in in_use:
                used_boxes.append(box)
            continue
        unit = CLOCK if name in clock_cells else labels.get(name)
        if unit is None:
            unassigned += 1
            continue
        unit_cells[unit].append(box)
        counts[unit] += 1
        unit_area[unit] += width * height
    for unit, boxes in unit_cells.items():
        region = kdb.Region(boxes)
        region.merge()
        top.shapes(layer_of[unit]).insert(region)

    # Spare groups and gates, one mark each, since their cells are too small
    # to see at this scale
    mark = int(SPARE_MARK * microns)
    for group, centres in spare_groups.items():
        x = sum(centre.x for centre in centres) // len(centres)
        y = sum(centre.y for centre in centres) // len(centres)
        size = mark if group.startswith("g") else mark * 2
        top.shapes(layer_of[SPARE]).insert(kdb.Box(x - size // 2, y - size // 2, x + size // 2, y + size // 2))

    # Spares that an ECO took: a ring round each
    for box in used_boxes:
        centre = box.center()
        outer = kdb.Region(kdb.Box(centre.x - 3 * mark, centre.y - 3 * mark, centre.x + 3 * mark, centre.y + 3 * mark))
        outer -= kdb.Region(kdb.Box(centre.x - 2 * mark, centre.y - 2 * mark, centre.x + 2 * mark, centre.y + 2 * mark))
        top.shapes(layer_of[USED]).insert(outer)
    if in_use and len(used_boxes) != len(in_use):
        sys.exit("layout_picture: %d of the %d spares in use are not in the DEF" % (len(in_use) - len(used_boxes), len(in_use)))

    # Macros with their names
    ink = kdb.Region()
    halo = kdb.Region()
    macro_boxes = []
    for name, master, x, y, orient in components:
        if master not in blocks:
            continue
        width, height = sizes[master]
        box = kdb.Box(x, y, x + round(width * microns), y + round(height * microns))
        top.shapes(layer_of["macro"]).insert(box)
        macro_boxes.append(box)
        text = name
        for expression, form in MACRO_LABEL:
            match = expression.search(name)
            if match:
                text = form.format(match.group(1))
        ink += place_text(text_region(text, 4.2 if height > 80 else 2.6, dbu), box.center().x, box.center().y,
                          rotate=box.height() > box.width())

    # Unit names at the densest spot of each unit that keeps clear of the
    # macros and of the other names
    bin_size = 10 * microns
    taken = kdb.Region(macro_boxes)
    for unit, _, _, _ in UNITS:
        density = collections.Counter()
        for box in unit_cells.get(unit, []):
            density[(box.center().x // bin_size, box.center().y // bin_size)] += box.area()
        if not density:
            continue
        text = None
        for (column, row), _ in density.most_common():
            candidate = place_text(text_region(UNIT_LABEL.get(unit, unit), TEXT, dbu),
                                   int((column + 0.5) * bin_size), int((row + 0.5) * bin_size))
            border = candidate.bbox().enlarged(int(1.2 * microns), int(1.2 * microns))
            if text is None:
                text = candidate
            if border.left > x0 and border.right < x1 and (taken & kdb.Region(border)).is_empty():
                text = candidate
                break
        taken.insert(text.bbox().enlarged(int(1.2 * microns), int(1.2 * microns)))
        ink += text
        halo += text.sized(int(0.9 * microns))

    # Ports: input stream on the west edge, output stream and status on the
    # east, clocks, resets and scan on the south
    tick = int(2.0 * microns)
    half = int(0.15 * microns)
    for _, _, x, y in pins:
        if x <= x0 + microns:
            ink.insert(kdb.Box(x0 - tick, y - half, x0, y + half))
        elif x >= x1 - microns:
            ink.insert(kdb.Box(x1, y - half, x1 + tick, y + half))
        elif y <= y0 + microns:
            ink.insert(kdb.Box(x - half, y0 - tick, x + half, y0))
    west = [y for name, _, _, y in pins if name.startswith("s_axis")]
    east = [y for name, _, _, y in pins if name.startswith(("m_axis", "status"))]
    south = [x for name, _, x, y in pins if y <= y0 + microns]
    if west:
        ink += place_text(text_region("s_axis in", TEXT, dbu), x0 - 5 * microns, (min(west) + max(west)) // 2,
                          rotate=True)
    if east:
        ink += place_text(text_region("m_axis, status out", TEXT, dbu), x1 + 5 * microns,
                          (min(east) + max(east)) // 2, rotate=True)
    if south:
        ink += place_text(text_region("clocks, resets, scan", NOTE, dbu), (min(south) + max(south)) // 2,
                          y0 - 6 * microns)

    # Legend
    legend_x = x1 + 12 * microns
    line = 8.5 * microns
    swatch = int(5 * microns)
    legend_y = y1 - 12 * microns
    ink += place_text(text_region("units in data-flow order", NOTE, dbu), legend_x, legend_y + line, anchor="left")
    entries = [(unit, text) for unit, text, _, _ in UNITS]
    entries += [(CLOCK, "clock buffers, gates"), ("macro", "SRAM macros")]
    if spare_groups:
        entries.append((SPARE, "spare groups, gates"))
    if used_boxes:
        entries.append((USED, "spares the ECO took"))
    for number, (key, text) in enumerate(entries):
        y = int(legend_y - number * line)
        top.shapes(layer_of[key]).insert(kdb.Box(legend_x, y - swatch // 2, legend_x + swatch, y + swatch // 2))
        ink += place_text(text_region(text, TEXT, dbu), legend_x + swatch + 2 * microns, y, anchor="left")
    notes = ["fill, taps and power", "straps not drawn", "",
             "die %.2f x %.2f um" % (die_width * dbu, die_height * dbu)]
    if args.title:
        notes.append(args.title)
    for number, note in enumerate(notes):
        y = int(legend_y - (len(entries) + 0.4 + number * 0.75) * line)
        if note:
            ink += place_text(text_region(note, NOTE, dbu), legend_x, y, anchor="left")

    top.shapes(layer_of["halo"]).insert(halo.merged())
    top.shapes(layer_of["ink"]).insert(ink)

    # Drawing
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("no-stipple", "false")
    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.clear_layers()
    fills = {unit: colour for unit, _, colour, _ in UNITS}
    fills[CLOCK] = CLOCK_COLOUR
    fills["macro"] = MACRO_COLOUR
    fills[SPARE] = SPARE_COLOUR
    fills[USED] = USED_COLOUR
    for key in order:
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (order.index(key) + 1, index + 1)
        properties.dither_pattern = 0
        properties.width = 0
        if key in fills:
            properties.fill_color = fills[key]
            properties.frame_color = fills[key]
        if key == "macro":
            properties.frame_color = INK
            properties.width = 1
        if key in ("outline", "ink"):
            properties.fill_color = INK
            properties.frame_color = INK
        if key == "halo":
            properties.fill_color = 0xffffff
            properties.frame_color = 0xffffff
        view.insert_layer(view.end_layers(), properties)

    margin = 12 * microns
    legend_width = 108 * microns
    target = kdb.DBox((x0 - margin) * dbu, (y0 - margin) * dbu, (x1 + legend_width) * dbu, (y1 + margin) * dbu)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, target, False)

    total = sum(counts.values())
    print("layout_picture: %d cells drawn, %d named, %d by their nets in %d waves, %d clock, %d unassigned left out"
          % (total, named, len(labels) - named, waves, len(clock_cells), unassigned))
    print("layout_picture: %d spare groups and gates marked" % len(spare_groups))
    if args.report:
        for unit, text, _, _ in UNITS:
            print("  %-12s %6d cells %9.1f um2" % (unit, counts[unit], unit_area[unit]))
        print("  %-12s %6d cells %9.1f um2" % (CLOCK, counts[CLOCK], unit_area[CLOCK]))
    print("layout_picture: wrote %s (%d x %d)" % (args.out, args.width, height))


if __name__ == "__main__":
    main()
