#!/usr/bin/env python3
"""Which mask layers a metal-only ECO changes: compares the routing of the
base DEF with that of the ECO'd DEF, shape by shape.

Each net's routing is cut into shapes: a wire on its layer, a via at its point
(which draws its cut and both metal pads), and a patch rectangle. A shape that
is in one DEF and not in the other changes its layers. Special nets (the
supply grid) are compared whole. The report gives, for each layer, the shapes
changed and the nets that hold them.

Usage: eco_layers.py BASE_DEF ECO_DEF [--report FILE] [--expect LAYERS] [--lengths]
With --expect (comma-separated, such as M1,V1,M2,V2,M3,V3,M4), the script
fails when a layer outside that list changes. It fails too on a DEF without a
NETS section, on a line of routing that it cannot read, and on two equal DEFs
(no ECO). With --lengths, it also gives each changed net's wire length on
each metal, in the base and after the ECO, in microns.
"""
import argparse
import collections
import re
import sys

LAYER = re.compile(r"^(M\d+|V\d+|Pad)$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_def(path):
    """Returns the via layers, the nets' routing text and the special nets' text."""
    vias = {}
    nets = {}
    special = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("VIAS "):
                section = "vias"
                continue
            if text.startswith("SPECIALNETS "):
                section = "special"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                current = None
                continue
            if section == "vias" and text.startswith("- "):
                name = text.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                if layers:
                    vias[name] = list(layers.groups())
                else:
                    vias[name] = sorted(set(re.findall(r"\+ RECT (\S+)", text)))
            elif section == "special":
                special.append(text)
            elif section == "nets":
                if text.startswith("- "):
                    current = text.split()[1]
                    nets[current] = []
                elif current is not None:
                    nets[current].append(text)
    if not nets:
        sys.exit(f"eco_layers: {path} has no NETS section")
    return vias, nets, special


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"^VIA(\d)(\d)", name)
    if match:
        low, high = match.groups()
        return [f"M{low}", f"V{low}", f"M{high}"]
    return None


def shapes(net, lines, vias):
    """The net's routing as a multiset of (layer, shape) pairs."""
    result = collections.Counter()
    text = " ".join(lines)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\s|\sNEW\s", " " + text)
    for segment in routing[1:]:
        segment = segment.split(" + ")[0].strip().rstrip(";").strip()
        tokens = segment.split()
        if not tokens or not LAYER.match(tokens[0]):
            raise ValueError(f"net {net}: cannot read routing '{segment[:80]}'")
        layer = tokens[0]
        body = " ".join(tokens[1:])
        body = re.sub(r"^TAPER(RULE \S+)?\s*", "", body)
        body = re.sub(r"^STYLE \d+\s*", "", body)
        if body.startswith("RECT"):
            result[(layer, "rect " + body)] += 1
            continue
        points = []
        last = None
        position = 0
        for match in POINT.finditer(body):
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else x
            y = last[1] if y == "*" else y
            last = (x, y)
            points.append(last)
            position = match.end()
        rest = body[position:].split()
        if len(points) >= 2:
            result[(layer, f"wire {points}")] += 1
        if rest and rest[0] == "RECT":
            result[(layer, f"patch {points[-1]} {' '.join(rest)}")] += 1
        elif rest:
            name = rest[0]
            layers = via_layers(name, vias)
            if layers is None:
                raise ValueError(f"net {net}: unknown via {name}")
            for via_layer in layers:
                result[(via_layer, f"via {name} {points[-1]}")] += 1
        elif len(points) < 2 and not rest:
            raise ValueError(f"net {net}: cannot read routing '{segment[:80]}'")
    return result


def def_units(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    sys.exit(f"eco_layers: {path} gives no units")


def wire_lengths(net_shapes):
    """Length of the wires on each layer, in DEF units, from the shapes."""
    result = collections.Counter()
    for (layer, shape), count in net_shapes.items():
        if not shape.startswith("wire "):
            continue
        points = re.findall(r"\('(-?\d+)', '(-?\d+)'\)", shape)
        (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points[:2]]
        result[layer] += count * (abs(x2 - x1) + abs(y2 - y1))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--report")
    parser.add_argument("--expect")
    parser.add_argument("--lengths", action="store_true")
    args = parser.parse_args()

    base_vias, base_nets, base_special = read_def(args.base)
    eco_vias, eco_nets, eco_special = read_def(args.eco)
    vias = dict(base_vias)
    vias.update(eco_vias)

    changed = collections.Counter()
    nets_by_layer = collections.defaultdict(set)
    changed_nets = []
    for net in sorted(set(base_nets) | set(eco_nets)):
        old = base_nets.get(net, [])
        new = eco_nets.get(net, [])
        if old == new:
            continue
        try:
            old_shapes = shapes(net, old, vias)
            new_shapes = shapes(net, new, vias)
        except ValueError as error:
            sys.exit(f"eco_layers: {error}")
        difference = (old_shapes - new_shapes) + (new_shapes - old_shapes)
        if not difference and net in base_nets and net in eco_nets:
            continue
        changed_nets.append(net)
        for (layer, _), count in difference.items():
            changed[layer] += count
            nets_by_layer[layer].add(net)

    lines = [f"base {args.base}", f"eco  {args.eco}"]
    lines.append(f"nets with changed routing {len(changed_nets)}")
    lines.append(f"special nets {'unchanged' if base_special == eco_special else 'CHANGED'}")
    order = sorted(changed, key=lambda name: (int(re.sub(r'\D', '', name) or 0), name[0] == 'M'))
    for layer in order:
        lines.append(f"layer {layer:4} shapes {changed[layer]:5} nets {len(nets_by_layer[layer])}")
    lines.append("layers changed " + (",".join(order) if order else "none"))
    for net in changed_nets:
        lines.append(f"net {net}")
    if args.lengths:
        units = def_units(args.eco)
        metals = [f"M{number}" for number in range(1, 8)]
        lines.append("wire length of the changed nets in um, base / ECO: net " + " ".join(metals))
        totals = {"base": collections.Counter(), "eco": collections.Counter()}
        for net in changed_nets:
            old = wire_lengths(shapes(net, base_nets.get(net, []), vias))
            new = wire_lengths(shapes(net, eco_nets.get(net, []), vias))
            totals["base"].update(old)
            totals["eco"].update(new)
            cells = [f"{old[m] / units:.1f}/{new[m] / units:.1f}" for m in metals]
            lines.append(f"length {net} " + " ".join(cells))
        cells = [f"{totals['base'][m] / units:.1f}/{totals['eco'][m] / units:.1f}" for m in metals]
        lines.append("length all " + " ".join(cells))

    status = 0
    if not changed_nets:
        lines.append("FAIL: the two DEFs route every net alike, so there is no ECO to judge")
        status = 1
    if base_special != eco_special:
        lines.append("FAIL: the supply grid changed")
        status = 1
    if args.expect:
        allowed = set(args.expect.split(","))
        extra = [layer for layer in order if layer not in allowed]
        if extra:
            lines.append("FAIL: layers outside " + args.expect + " changed: " + ",".join(extra))
            status = 1
        else:
            lines.append("PASS: only " + args.expect + " may change, and no other layer did")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
