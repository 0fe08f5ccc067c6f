#!/usr/bin/env python3
"""Prints the pin map of a block's abstract LEF as reStructuredText tables, by side and layer."""

import argparse
import re
import sys

SIDES = ["west", "south", "east", "north"]
CLUSTER_GAP = 10.0


def read_abstract(path):
    with open(path) as lef:
        text = lef.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError("%s has no SIZE" % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\S+)", body).group(1).lower()
        use = re.search(r"USE (\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins.append((name, direction, use.group(1) if use else "SIGNAL", shapes))
    return width, height, pins


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


def ranges(indices):
    indices = sorted(indices)
    parts = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        parts.append("%d" % start if start == previous else "%d:%d" % (previous, start))
        if index is not None:
            start = previous = index
    return ", ".join(reversed(parts))


def table(rows, headers):
    widths = [max(len(str(row[i])) for row in rows + [headers]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    args = parser.parse_args()
    try:
        width, height, pins = read_abstract(args.lef)
    except (OSError, ValueError, AttributeError) as error:
        print("pin_map: cannot read the abstract: %s" % error, file=sys.stderr)
        return 2

    # Signal pins grouped by bus, side and layer, and split where a bus leaves a gap
    groups = {}
    supplies = []
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            supplies.append((name, use, shapes))
            continue
        layer, box = shapes[0]
        side = side_of(box, width, height)
        along = (box[1] + box[3]) / 2 if side in ("west", "east") else (box[0] + box[2]) / 2
        bus = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        groups.setdefault((base, side, layer, direction), []).append((along, index))

    rows = []
    for (base, side, layer, direction), members in groups.items():
        members.sort()
        cluster = [members[0]]
        for member in members[1:] + [None]:
            if member is not None and member[0] - cluster[-1][0] <= CLUSTER_GAP:
                cluster.append(member)
                continue
            indices = [index for _, index in cluster if index is not None]
            port = "``%s[%s]``" % (base, ranges(indices)) if indices else "``%s``" % base
            span = "%.3f" % cluster[0][0] if len(cluster) == 1 else "%.3f to %.3f" % (cluster[0][0], cluster[-1][0])
            rows.append((SIDES.index(side), cluster[0][0], side, layer, port, direction, span))
            cluster = [member]
    rows.sort()
    print(table([row[2:] for row in rows], ["side", "layer", "port", "dir", "position (um)"]))
    print()

    supply_rows = []
    for name, use, shapes in sorted(supplies):
        layers = sorted({layer for layer, _ in shapes})
        centres = sorted((box[0] + box[2]) / 2 for _, box in shapes)
        widths = sorted({round(box[2] - box[0], 3) for _, box in shapes})
        spans = sorted({(box[1], box[3]) for _, box in shapes})
        supply_rows.append((
            "``%s``" % name, " ".join(layers), len(shapes),
            " ".join("%.3f" % value for value in widths),
            "%.3f to %.3f" % (centres[0], centres[-1]),
            " ".join("%.3f to %.3f" % span for span in spans)))
    print(table(supply_rows, ["pin", "layer", "straps", "width (um)", "centres x (um)", "extent y (um)"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
