#!/usr/bin/env python3
"""Writes the block's pin map, as read from a placed DEF, as place_pin commands for the floorplan.

With --remap, the map is instead derived from the released table for another outline (the compact
derivative of release 1.3): every pin stays on its released edge in its released order. East-edge pins
move with the edge, and the west and south pins close up the wide gaps between their clusters, so that
they end below the map macros and west of the west bank column, with the released spacing inside each
cluster."""

import argparse
import re
import sys

PIN = re.compile(
    r"^\s*- (\S+) \+ NET \S+.*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    r".*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;",
    re.S | re.M)


def read_pins(path):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        raise ValueError("%s has no UNITS or PINS section" % path)
    scale = float(units.group(1))
    entries = re.split(r"(?m)^(?=\s*- )", section.group(2))
    pins = []
    for entry in entries:
        if not entry.strip():
            continue
        match = PIN.match(entry)
        if not match:
            raise ValueError("unparsed pin entry in %s: %s" % (path, entry.split("\n")[0].strip()))
        name, layer, x0, y0, x1, y1, x, y, orientation = match.groups()
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        if orientation != "N" or x0 != -x1 or y0 != -y1:
            raise ValueError("pin %s is not a centred shape in N" % name)
        pins.append((name, layer, x / scale, y / scale, (x1 - x0) / scale, (y1 - y0) / scale))
    if len(pins) != int(section.group(1)):
        raise ValueError("%s declares %s pins and holds %d" % (path, section.group(1), len(pins)))
    return pins


TABLE = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
M4_Y = (0.012, 0.048)      # M4 and M5 track offsets and pitches of the seven-layer stack (make_tracks)
M5_X = (0.012, 0.048)


def read_table(path):
    pins = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            match = TABLE.match(line.strip())
            if not match:
                raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
            name, layer = match.group(1), match.group(2)
            pins.append((name, layer) + tuple(float(match.group(i)) for i in range(3, 7)))
    return pins


def close_up(pins, axis, lowest, highest, track, cluster_gap=1.0):
    """Pins of one edge in their order along it, with every gap of at most cluster_gap kept and the wider gaps
    shortened alike, so that the last pin lies at or below highest; each new gap is a whole number of tracks."""
    pins = sorted(pins, key=lambda pin: pin[axis])
    offset, pitch = track
    first = pins[0][axis]
    if first < lowest - 1e-6:
        raise ValueError("pin %s lies below %.3f" % (pins[0][0], lowest))
    gaps = [b[axis] - a[axis] for a, b in zip(pins, pins[1:])]
    kept = sum(gap for gap in gaps if gap <= cluster_gap)
    wide = sum(gap for gap in gaps if gap > cluster_gap)
    room = highest - first - kept
    if room < 0:
        raise ValueError("the pins' clusters alone reach beyond %.3f" % highest)
    scale = min(1.0, room / wide) if wide else 1.0
    position = round((first - offset) / pitch)
    placed = [position]
    for gap in gaps:
        steps = gap / pitch if gap <= cluster_gap else gap * scale / pitch
        steps = max(1, round(steps)) if gap <= cluster_gap else max(1, int(steps))
        position += steps
        placed.append(position)
    result = []
    for pin, step in zip(pins, placed):
        value = offset + step * pitch
        result.append(tuple(value if index == axis else field for index, field in enumerate(pin)))
    if result[-1][axis] > highest + 1e-6:
        raise ValueError("pins reach %.3f, beyond %.3f" % (result[-1][axis], highest))
    return result


def remap(pins, old_die, new_die, west_top, south_right):
    """Pins of the released outline old_die (width, height) for the outline new_die: each keeps its edge and its
    order along the edge. The east pins move with the east edge, and the west and south pins close up their wide
    gaps to end at or below west_top and south_right, keeping the spacing inside each cluster."""
    old_width, old_height = old_die
    new_width, new_height = new_die
    west = [pin for pin in pins if pin[2] < 1.0]
    south = [pin for pin in pins if pin[3] < 1.0]
    east = [pin for pin in pins if abs(pin[2] - old_width) < 1.0]
    if len(west) + len(south) + len(east) != len(pins):
        raise ValueError("a pin of the released map lies on no west, south or east edge")
    mapped = []
    for name, layer, x, y, width, height in east:
        if y > new_height - 1.0:
            raise ValueError("east pin %s at y = %.3f lies beyond the new outline" % (name, y))
        mapped.append((name, layer, new_width - (old_width - x), y, width, height))
    mapped += close_up(west, 3, 0.0, west_top, M4_Y)
    mapped += close_up(south, 2, 0.0, south_right, M5_X)
    return mapped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="placed DEF whose pins are the map")
    parser.add_argument("--source", required=True, help="where the DEF or table came from, for the header")
    parser.add_argument("--remap", metavar="TABLE", help="released pin table to derive a map for another outline")
    parser.add_argument("--old-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="released die (um)")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="new die (um)")
    parser.add_argument("--west-top", type=float, help="highest west pin of the new map (um)")
    parser.add_argument("--south-right", type=float, help="easternmost south pin of the new map (um)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.remap:
            if not (args.old_die and args.die and args.west_top and args.south_right):
                raise ValueError("--remap needs --old-die, --die, --west-top and --south-right")
            pins = remap(read_table(args.remap), args.old_die, args.die, args.west_top, args.south_right)
        elif args.def_file:
            pins = read_pins(args.def_file)
        else:
            raise ValueError("give --def or --remap")
    except (OSError, ValueError) as error:
        print("pin_table: %s" % error)
        return 1
    with open(args.out, "w") as out:
        if args.remap:
            out.write("# Pin map of corsica_ldpc_compact (um), generated by scripts/pin_table.py --remap from %s:\n"
                      "# die %.3f x %.3f um, every pin on its released edge in its released order.\n"
                      % (args.source, args.die[0], args.die[1]))
            out.write("# Regenerate it, never edit it.\n")
        else:
            out.write("# Pin map of corsica_ldpc (um), generated by scripts/pin_table.py from %s.\n" % args.source)
            out.write("# Regenerate it, never edit it: the SoC places six copies against this map.\n")
        for name, layer, x, y, width, height in sorted(pins, key=lambda pin: pin[0]):
            out.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}\n"
                      % (name, layer, x, y, width, height))
    print("pin_table: %d pins written to %s" % (len(pins), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
