#!/usr/bin/env python3
"""Routing of a metal-only ECO on the lower layers alone, by DEF: the scratch
design that the router sees, and the splice of its result into the ECO'd DEF.

doc/flow.rst, section Metal-only ECO, gives the method. In short:

scratch EDIT_DEF NETS_FILE LEF... --out SCRATCH_DEF [--report FILE]
    EDIT_DEF is the ECO'd design before routing: its netlist is the new one,
    and every net keeps the wires of the base. NETS_FILE lists the changed
    nets and the pins of each (written by the ECO stage). In the scratch DEF
    every other net is special wiring, which the router cannot move. A changed
    net keeps its wires on M4 and below, less what served a pin that it has
    lost: the cut is made at the lowest level, the via or pad on the pin, and
    every piece of wire that then ends in the open is pruned, down from M4. Its
    wires above M4 (from the V4 vias up) leave the scratch design; each V4 via
    is there as its M4 landing pad alone, so that the new wires can join the
    old route there and the router has no reason to go above M4.
splice EDIT_DEF SCRATCH_DEF ROUTED_SCRATCH_DEF NETS_FILE LEF... --out FINAL_DEF
    The changed nets take the scratch design's routing, without the landing
    pads, and their own wires above M4 from EDIT_DEF, untouched. Every other
    line of EDIT_DEF stays as it is. It fails when a changed net has a shape
    above M4 in the scratch result.

bad open|m5 DEF NET --out FILE
    A bad case for the stage's checks: the DEF with NET's first via on M1
    taken away, or with a wire on M5 added to NET.

Each fails on a line of routing that it cannot read, an unknown via, or a net
of NETS_FILE that the DEF lacks.
"""
import argparse
import json
import re
import sys

HELD = ("V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9")
LOWER_METALS = ("M1", "M2", "M3", "M4")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
PAD_MARK = "eco_landing_pad"


def fail(message):
    sys.exit(f"eco_scratch: {message}")


# LEF: layer widths and the shapes of the technology's vias, in DEF units
def read_lefs(paths, units):
    widths = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        via_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "WIDTH" and layer and layer not in widths and via is None:
                    widths[layer] = round(float(words[1]) * units)
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = {}
                elif via is not None and words[0] == "LAYER":
                    via_layer = words[1].rstrip(";")
                elif via is not None and words[0] == "RECT" and via_layer:
                    box = [round(float(value) * units) for value in words[1:5]]
                    vias[via].setdefault(via_layer, []).append(tuple(box))
                elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
                    via = None
                    via_layer = None
    return widths, vias


class Def:
    """A DEF file as lines, with its NETS and SPECIALNETS entries."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.units = None
        self.vias = {}
        self.nets = {}
        self.order = []
        self.sections = {}
        section = None
        current = None
        for index, line in enumerate(self.lines):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(text.split()[3])
            for name in ("VIAS", "PINS", "SPECIALNETS", "NETS"):
                if text.startswith(name + " "):
                    section = name
                    self.sections[name] = [index, None]
                elif text == "END " + name:
                    self.sections[name][1] = index
                    section = None
                    current = None
            if section == "VIAS" and text.startswith("- "):
                self.read_via(text)
            elif section == "NETS" and text.startswith("- "):
                current = text.split()[1]
                self.nets[current] = [line]
                self.order.append(current)
            elif section == "NETS" and current is not None and not text.startswith("NETS "):
                self.nets[current].append(line)
        if "NETS" not in self.sections or self.sections["NETS"][1] is None:
            fail(f"{path} has no NETS section")

    def read_via(self, text):
        name = text.split()[1]
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        shapes = {}
        for layer, *box in rects:
            shapes.setdefault(layer, []).append(tuple(int(value) for value in box))
        self.vias[name] = shapes


def split_entry(lines):
    """An entry's header (connections and properties) and its routing segments."""
    text = " ".join(line.strip() for line in lines)
    text = text.rstrip()
    if text.endswith(";"):
        text = text[:-1]
    parts = re.split(r"\s\+ ROUTED\s", " " + text, maxsplit=1)
    header = parts[0].strip()
    segments = []
    if len(parts) == 2:
        routing, _, tail = parts[1].partition(" + ")
        if tail:
            fail(f"{header.split()[1]}: properties after the routing are not read: + {tail[:60]}")
        for segment in re.split(r"\sNEW\s", " " + routing):
            if segment.strip():
                segments.append(parse_segment(header.split()[1], segment.strip()))
    return header, segments


def parse_segment(net, text):
    """(layer, kind, points, via or rect, taper) from one piece of routing."""
    words = text.split()
    layer = words[0]
    body = " ".join(words[1:])
    taper = ""
    match = re.match(r"^(TAPER|TAPERRULE \S+)\s*", body)
    if match:
        taper = match.group(1)
        body = body[match.end():]
    if body.startswith("STYLE") or body.startswith("MASK") or "VIRTUAL" in body:
        fail(f"net {net}: routing not read: {text[:80]}")
    points = []
    last = None
    position = 0
    for match in POINT.finditer(body):
        if body[position:match.start()].strip():
            break
        if match.group(3) is not None:
            fail(f"net {net}: an end extension is not read: {text[:80]}")
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        last = (x, y)
        points.append(last)
        position = match.end()
    rest = body[position:].split()
    if len(points) == 2 and not rest:
        return (layer, "wire", points, None, taper)
    if len(points) == 1 and rest and rest[0] == "RECT":
        box = re.findall(r"-?\d+", " ".join(rest[1:]))
        if len(box) != 4:
            fail(f"net {net}: patch not read: {text[:80]}")
        return (layer, "patch", points, tuple(int(value) for value in box), taper)
    if len(points) == 1 and len(rest) == 1:
        return (layer, "via", points, rest[0], taper)
    fail(f"net {net}: routing not read: {text[:80]}")


def segment_text(segment):
    layer, kind, points, extra, taper = segment
    words = [layer] + ([taper] if taper else [])
    if kind == "wire":
        (x1, y1), (x2, y2) = points
        second = f"( {'*' if x2 == x1 else x2} {'*' if y2 == y1 else y2} )"
        words += [f"( {x1} {y1} )", second]
    elif kind == "patch":
        x, y = points[0]
        words += [f"( {x} {y} )", "RECT ( " + " ".join(str(value) for value in extra) + " )"]
    else:
        x, y = points[0]
        words += [f"( {x} {y} )", extra]
    return " ".join(words)


def routing_lines(segments):
    lines = []
    for index, segment in enumerate(segments):
        prefix = "      + ROUTED " if index == 0 else "      NEW "
        lines.append(prefix + segment_text(segment))
    return lines


class Geometry:
    def __init__(self, widths, lef_vias, def_vias):
        self.widths = widths
        self.vias = dict(lef_vias)
        self.vias.update(def_vias)

    def via_layers(self, name):
        if name not in self.vias or not self.vias[name]:
            fail(f"via {name} has no shapes that this script can read")
        return self.vias[name]

    def via_cut(self, name):
        cuts = [layer for layer in self.via_layers(name) if layer.startswith("V")]
        if len(cuts) != 1:
            fail(f"via {name}: cut layer not found")
        return cuts[0]

    def segment_layers(self, segment):
        """Every (layer, rectangle) of a segment, in absolute coordinates."""
        layer, kind, points, extra, _ = segment
        if kind == "wire":
            half = self.widths[layer] // 2
            (x1, y1), (x2, y2) = points
            return [(layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
        x, y = points[0]
        if kind == "patch":
            return [(layer, (x + extra[0], y + extra[1], x + extra[2], y + extra[3]))]
        result = []
        for via_layer, boxes in self.via_layers(extra).items():
            for box in boxes:
                result.append((via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
        return result

    def is_held(self, segment):
        layer, kind, _, extra, _ = segment
        if kind == "via":
            return self.via_cut(extra) in HELD
        return layer in HELD


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def read_nets_file(path):
    """The changed nets: for each, its pins (kept) and the pins it lost, as
    (layer, box) in DEF units."""
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net" and len(words) == 2:
                nets.setdefault(words[1], {"pins": [], "lost": []})
            elif words[0] in ("pin", "lost") and len(words) == 8:
                net = words[1]
                if net not in nets:
                    fail(f"{path}:{number}: pin of a net not listed before it")
                box = tuple(int(value) for value in words[4:8])
                nets[net]["pins" if words[0] == "pin" else "lost"].append((words[3], box, words[2]))
            else:
                fail(f"{path}:{number}: line not read: {line.strip()}")
    if not nets:
        fail(f"{path} lists no changed net")
    return nets


def prune(net, segments, info, geometry, log):
    """Cuts the wires that served lost pins and prunes open ends on M4 and
    below. Returns the segments that stay."""
    shapes = [geometry.segment_layers(segment) for segment in segments]
    alive = [True] * len(segments)
    held = [geometry.is_held(segment) for segment in segments]

    def on_pin(index, pins):
        return any(layer == pin_layer and touches(box, pin_box)
                   for layer, box in shapes[index] for pin_layer, pin_box, _ in pins)

    for index, segment in enumerate(segments):
        if not held[index] and on_pin(index, info["lost"]) and not on_pin(index, info["pins"]):
            alive[index] = False
            log.append(f"cut {net}: {segment_text(segment)}")
    anchored = [held[index] or on_pin(index, info["pins"]) for index in range(len(segments))]

    def neighbours(index, rects):
        count = 0
        for other, other_shapes in enumerate(shapes):
            if other == index or not alive[other]:
                continue
            if segments[other][1] == "patch":
                continue
            for layer, box in rects:
                if any(layer == other_layer and touches(box, other_box) for other_layer, other_box in other_shapes):
                    count += 1
                    break
        return count

    changed = True
    while changed:
        changed = False
        for index, segment in enumerate(segments):
            if not alive[index] or anchored[index]:
                continue
            layer, kind, points, extra, _ = segment
            if kind == "wire":
                ends = [[(layer, (x, y, x, y))] for x, y in points]
                open_end = any(neighbours(index, end) == 0 for end in ends)
                if open_end:
                    # A wire that something joins between its ends is a trunk: it stays.
                    far = [end for end in ends if neighbours(index, end) > 0]
                    total = neighbours(index, shapes[index])
                    open_end = total == 0 or (far and neighbours(index, far[0]) == total)
            elif kind == "via":
                rects = geometry.segment_layers(segment)
                metals = sorted({rect_layer for rect_layer, _ in rects if rect_layer.startswith("M")})
                open_end = any(neighbours(index, [r for r in rects if r[0] == metal]) == 0 for metal in metals)
            else:
                open_end = neighbours(index, shapes[index]) == 0
            if open_end:
                alive[index] = False
                changed = True
                log.append(f"prune {net}: {segment_text(segment)}")
    return [segment for index, segment in enumerate(segments) if alive[index]]


def special_lines(name, header, segments, geometry):
    """A held net as special wiring: the same connections and shapes."""
    connections = re.findall(r"\(\s*\S+\s+\S+\s*\)", header)
    use = re.search(r"\+ USE (\S+)", header)
    lines = [f"    - {name} " + " ".join(connections) + (f" + USE {use.group(1)}" if use else "")]
    first = True
    rects = []
    for segment in segments:
        layer, kind, points, extra, _ = segment
        prefix = "      + ROUTED " if first else "      NEW "
        if kind == "wire":
            width = geometry.widths[layer]
            half = width // 2
            (x1, y1), (x2, y2) = points
            lines.append(f"{prefix}{layer} {width} ( {x1} {y1} {half} ) ( {x2} {y2} {half} )")
        elif kind == "via":
            x, y = points[0]
            lines.append(f"{prefix}{layer} 0 ( {x} {y} ) {extra}")
        else:
            x, y = points[0]
            rects.append(f"      + RECT {layer} ( {x + extra[0]} {y + extra[1]} ) ( {x + extra[2]} {y + extra[3]} )")
            continue
        first = False
    lines += rects
    lines[-1] += " ;"
    return lines


def plain(name):
    return name.replace("\\", "")


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return dx + dy


def islands(name, lower, info, connections, geometry):
    """The pieces of a net's wires on M4 and below that its route above M4
    joins. Returns, for each piece, its segments and its pins; the pins that
    touch no piece go to the nearest one."""
    shapes = [geometry.segment_layers(segment) for segment in lower]
    parent = list(range(len(lower)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for one in range(len(lower)):
        for two in range(one + 1, len(lower)):
            if any(l1 == l2 and touches(b1, b2) for l1, b1 in shapes[one] for l2, b2 in shapes[two]):
                parent[find(one)] = find(two)
    groups = {}
    for index in range(len(lower)):
        groups.setdefault(find(index), []).append(index)
    pieces = [{"segments": [lower[index] for index in members], "pins": [], "new": []}
              for members in sorted(groups.values())]
    member_of = {}
    for number, members in enumerate(sorted(groups.values())):
        for index in members:
            member_of[index] = number
    boxes = {}
    for layer, box, pin in info["pins"]:
        boxes.setdefault(pin, []).append((layer, box))
    loose = []
    for pin, connection in connections.items():
        if pin not in boxes:
            fail(f"net {name}: no box for the pin {pin}")
        touching = {member_of[index] for index in range(len(lower))
                    for layer, box in boxes[pin]
                    for shape_layer, shape_box in shapes[index]
                    if layer == shape_layer and touches(box, shape_box)}
        if touching:
            pieces[min(touching)]["pins"].append(connection)
        elif pieces:
            loose.append((boxes[pin][0][1], connection))

    def gap(box, number):
        return min(distance(box, shape_box) for segment in pieces[number]["segments"]
                   for _, shape_box in geometry.segment_layers(segment))

    # A piece that only lands wires from above M4 lost the pin those wires
    # served, and the held wires would end there: it takes the nearest new pin
    # first, so that the route joins them again.
    stranded = [number for number, piece in enumerate(pieces)
                if not piece["pins"] and any(segment[1] == "patch" for segment in piece["segments"])]
    for number in stranded:
        if not loose:
            break
        box, connection = min(loose, key=lambda item: gap(item[0], number))
        loose.remove((box, connection))
        pieces[number]["new"].append(connection)
    for box, connection in loose:
        nearest = min(range(len(pieces)), key=lambda number: gap(box, number))
        pieces[nearest]["new"].append(connection)
    return pieces


def scratch(args):
    design = Def(args.edit)
    widths, lef_vias = read_lefs(args.lef, design.units)
    geometry = Geometry(widths, lef_vias, design.vias)
    changed = read_nets_file(args.nets)
    for net in changed:
        if net not in design.nets:
            fail(f"{args.edit} has no net {net}")
    log = []
    special = []
    regular = []
    plan = {}
    pad_segments = []
    pad_pins = []
    for name in design.order:
        header, segments = split_entry(design.nets[name])
        if name not in changed:
            special.append(special_lines(name, header, segments, geometry))
            continue
        segments = prune(name, segments, changed[name], geometry, log)
        lower = []
        upper = False
        for segment in segments:
            if not geometry.is_held(segment):
                lower.append(segment)
                continue
            upper = True
            layer, kind, points, extra, _ = segment
            if kind == "via" and geometry.via_cut(extra) == "V4":
                boxes = geometry.via_layers(extra).get("M4")
                if not boxes or len(boxes) != 1:
                    fail(f"via {extra}: one M4 pad expected")
                lower.append(("M4", "patch", points, boxes[0], ""))
                pad_segments.append(lower[-1])
                log.append(f"pad {name}: M4 ( {points[0][0]} {points[0][1]} ) of {extra}")
        use = re.search(r"\+ USE (\S+)", header)
        use = f" + USE {use.group(1)}" if use else ""
        connections = {}
        for connection in re.findall(r"\(\s*\S+\s+\S+\s*\)", header):
            inst, pin = connection[1:-1].split()
            connections[f"{plain(inst)}/{pin}"] = connection
        plan[name] = {"regular": [], "held": []}
        if not upper:
            # The whole net is on M4 and below: one net, joined by the router.
            pieces = [{"segments": lower, "pins": list(connections.values()), "new": []}]
            work = [pieces[0]]
        else:
            pieces = islands(name, lower, changed[name], connections, geometry)
            work = [piece for piece in pieces if piece["new"]]
            if not work:
                # A net that only lost pins keeps what is left of its wires, and nothing is routed.
                if not changed[name]["lost"]:
                    fail(f"net {name}: changed, yet no pin joins it")
                log.append(f"hold {name}: pins lost and none gained, nothing to route")
        for number, piece in enumerate(pieces):
            if piece in work:
                scratch_name = name if not plan[name]["regular"] else f"{name}__eco_{number}"
                plan[name]["regular"].append(scratch_name)
                # Each landing pad is a pin of the piece, so that the router keeps it joined.
                for segment in piece["segments"]:
                    if segment in pad_segments:
                        (x, y), box = segment[2][0], segment[3]
                        pad_pins.append(
                            f"    - eco_landing_pad_{len(pad_pins)} + NET {scratch_name} + DIRECTION INOUT + USE SIGNAL\n"
                            f"      + PORT\n        + LAYER M4 ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
                            f"        + FIXED ( {x} {y} ) N ;")
                        piece["pins"].append(f"( PIN eco_landing_pad_{len(pad_pins) - 1} )")
                entry = [f"    - {scratch_name} " + " ".join(piece["pins"] + piece["new"]) + use]
                entry += routing_lines(piece["segments"])
                entry[-1] += " ;"
                regular.append(entry)
                log.append(f"route {name}: piece {number} as {scratch_name}, {len(piece['segments'])} shapes, "
                           f"{len(piece['pins'])} pins joined, {len(piece['new'])} to join")
            else:
                held_name = f"{name}__held_{number}"
                special.append(special_lines(held_name, " ".join(piece["pins"]) + use, piece["segments"], geometry))
                plan[name]["held"] += [segment_text(segment) for segment in piece["segments"]]
                log.append(f"hold {name}: piece {number}, {len(piece['segments'])} shapes, {len(piece['pins'])} pins")

    pins_start, pins_end = design.sections["PINS"]
    start, end = design.sections["SPECIALNETS"]
    old_special = design.lines[start + 1:end]
    count = int(design.lines[start].split()[1])
    out = design.lines[:pins_start]
    out.append(f"PINS {int(design.lines[pins_start].split()[1]) + len(pad_pins)} ;")
    out += design.lines[pins_start + 1:pins_end]
    out += pad_pins
    out += design.lines[pins_end:start]
    out.append(f"SPECIALNETS {count + len(special)} ;")
    out += old_special
    for entry in special:
        out += entry
    out.append("END SPECIALNETS")
    nets_start, nets_end = design.sections["NETS"]
    out += design.lines[end + 1:nets_start]
    out.append(f"NETS {len(regular)} ;")
    for entry in regular:
        out += entry
    out += design.lines[nets_end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    with open(args.out + ".plan.json", "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    text = [f"changed nets {len(changed)}, held nets {len(special)}"] + log
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(text) + "\n")
    print(text[0])


def splice(args):
    design = Def(args.edit)
    routed = Def(args.routed)
    widths, lef_vias = read_lefs(args.lef, design.units)
    geometry = Geometry(widths, lef_vias, design.vias)
    geometry.vias.update(routed.vias)
    changed = read_nets_file(args.nets)
    with open(args.scratch + ".plan.json") as handle:
        plan = json.load(handle)
    replaced = {}
    for name in changed:
        if name not in design.nets or name not in plan:
            fail(f"net {name} is missing from {args.edit if name not in design.nets else 'the plan'}")
        header, old = split_entry(design.nets[name])
        pads = set()
        for segment in old:
            if segment[1] == "via" and geometry.is_held(segment) and geometry.via_cut(segment[3]) == "V4":
                boxes = geometry.via_layers(segment[3])["M4"]
                pads.add(("M4", "patch", tuple(segment[2]), boxes[0]))
        all_pads = set(pads)
        lower = [parse_segment(name, text) for text in plan[name]["held"]]
        for key in [(s[0], s[1], tuple(s[2]), s[3]) for s in lower]:
            pads.discard(key)
        kept_pads = set()
        for scratch_name in plan[name]["regular"]:
            if scratch_name not in routed.nets:
                fail(f"{args.routed} has no net {scratch_name}")
            _, new = split_entry(routed.nets[scratch_name])
            for segment in new:
                key = (segment[0], segment[1], tuple(segment[2]), segment[3])
                if key in pads:
                    kept_pads.add(key)
                    continue
                if geometry.is_held(segment):
                    fail(f"net {name}: the router drew above M4: {segment_text(segment)}")
                lower.append(segment)
        for pad in pads - kept_pads:
            # The router may fold a pad into a wire; the pad must stay joined.
            x, y = pad[2][0]
            box = (x + pad[3][0], y + pad[3][1], x + pad[3][2], y + pad[3][3])
            if not any(layer == "M4" and touches(box, shape_box) for segment in lower
                       for layer, shape_box in geometry.segment_layers(segment)):
                fail(f"net {name}: the landing pad at {pad[2][0]} is left without wire on M4")
        lower = [s for s in lower if (s[0], s[1], tuple(s[2]), s[3]) not in all_pads]
        lower = join_pads(name, lower, pads)
        upper = [segment for segment in old if geometry.is_held(segment)]
        entry = header_lines(design.nets[name])
        entry += routing_lines(lower + upper)
        entry[-1] += " ;"
        replaced[name] = entry
    out = []
    start, end = design.sections["NETS"]
    out += design.lines[:start + 1]
    for name in design.order:
        out += replaced.get(name, design.nets[name])
    out += design.lines[end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spliced {len(replaced)} nets")


def join_pads(name, lower, pads):
    """Joins each landing pad's centre, where the V4 via stands, to the new
    wiring at a point, as the router would: the router may meet a pad away
    from its centre, pass across it, or fold a short wire into a patch. A wire
    across the centre is split there, and its end beyond the centre, inside the
    pad, is taken back to it; else a short M4 wire joins the centre to the
    nearest point of the new wiring inside the pad. Every change lies inside
    the pad's own metal. Returns the new list of segments."""
    lower = list(lower)

    def joints():
        result = {}
        for segment in lower:
            layer, kind, points, extra, _ = segment
            if kind == "via" and extra.startswith(("VIA34", "VIA45")):
                result[tuple(points[0])] = result.get(tuple(points[0]), 0) + 1
            elif kind == "wire" and layer == "M4":
                for point in points:
                    result[tuple(point)] = result.get(tuple(point), 0) + 1
        return result

    for pad in sorted(pads):
        (x, y), box = pad[2][0], pad[3]

        def in_pad(point):
            return x + box[0] <= point[0] <= x + box[2] and y + box[1] <= point[1] <= y + box[3]

        points = joints()
        if (x, y) in points:
            continue
        across = [index for index, segment in enumerate(lower) if segment[0] == "M4" and segment[1] == "wire"
                  and min(p[0] for p in segment[2]) <= x <= max(p[0] for p in segment[2])
                  and min(p[1] for p in segment[2]) <= y <= max(p[1] for p in segment[2])]
        if across:
            layer, kind, (one, two), extra, taper = lower.pop(across[0])
            for near, far in ((one, two), (two, one)):
                if in_pad(near) and points.get(tuple(near), 0) == 1:
                    lower.append((layer, kind, [(x, y), far], extra, taper))
                    break
            else:
                lower.append((layer, kind, [one, (x, y)], extra, taper))
                lower.append((layer, kind, [(x, y), two], extra, taper))
            continue
        inside = [point for point in points if in_pad(point) and (point[0] == x or point[1] == y)]
        if not inside:
            fail(f"net {name}: no new wire meets the landing pad at ({x}, {y}) in line with its centre")
        nearest = min(inside, key=lambda point: (abs(point[0] - x) + abs(point[1] - y), point))
        lower.append(("M4", "wire", [nearest, (x, y)], None, ""))
    return lower


def header_lines(lines):
    """The entry's lines up to its routing, with a closing ';' taken off."""
    result = []
    for line in lines:
        if line.strip().startswith("+ ROUTED"):
            break
        result.append(line)
    if result and result[-1].rstrip().endswith(";"):
        result[-1] = result[-1].rstrip()[:-1].rstrip()
    return result


def bad(args):
    """Bad cases for the stage's own checks: a copy of a DEF whose net NET
    lacks its first via on M1 (an open), or has a wire on M5 more."""
    design = Def(args.def_file)
    if args.net not in design.nets:
        fail(f"{args.def_file} has no net {args.net}")
    lines = list(design.nets[args.net])
    if args.kind == "open":
        index = next((i for i, line in enumerate(lines) if line.strip().startswith("NEW M1") and "VIA12" in line), None)
        if index is None:
            fail(f"net {args.net} has no via on M1 to take away")
        if lines[index].rstrip().endswith(";"):
            lines[index - 1] = lines[index - 1].rstrip() + " ;"
        del lines[index]
    else:
        _, segments = split_entry(lines)
        x, y = segments[0][2][0]
        lines[-1] = lines[-1].rstrip().rstrip(";").rstrip()
        lines.append(f"      NEW M5 ( {x} {y} ) ( {x + 480} * ) ;")
    start, end = design.sections["NETS"]
    out = design.lines[:start + 1]
    for name in design.order:
        out += lines if name == args.net else design.nets[name]
    out += design.lines[end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"bad case {args.kind} on {args.net} written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    three = commands.add_parser("bad")
    three.add_argument("kind", choices=["open", "m5"])
    three.add_argument("def_file")
    three.add_argument("net")
    three.add_argument("--out", required=True)
    one = commands.add_parser("scratch")
    one.add_argument("edit")
    one.add_argument("nets")
    one.add_argument("lef", nargs="+")
    one.add_argument("--out", required=True)
    one.add_argument("--report")
    two = commands.add_parser("splice")
    two.add_argument("edit")
    two.add_argument("scratch")
    two.add_argument("routed")
    two.add_argument("nets")
    two.add_argument("lef", nargs="+")
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "scratch":
        scratch(args)
    elif args.command == "splice":
        splice(args)
    else:
        bad(args)


if __name__ == "__main__":
    main()
