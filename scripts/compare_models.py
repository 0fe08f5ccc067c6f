#!/usr/bin/env python3
"""Compares two timing models of the block, such as a base level's and its
metal-only ECO's, arc by arc.

An arc is a pin's timing group, named by its related pin, timing type and
sense, with one table for each of cell_rise, cell_fall, rise_transition,
fall_transition, rise_constraint and fall_constraint. The report gives, for
each kind of arc, how many were compared and the largest change of a table
value, in the models' time unit, and the arcs that changed most.

The writer fits each table's indices to the cell that drives its pin, so the
same table can have other indices in the two models (an output load of
11.52 fF in place of 5.76 fF) or another number of them. Values are therefore
compared at equal index points. At every point of the base's table, the
other's table is interpolated, linearly for one index and bilinearly for two,
and the change is the difference from the base's value there. Where the
indices are equal, this sets the two values at the same place against each
other. The arcs that changed most are listed with the table and the point. A
base point outside the other's index range is not extrapolated but counted,
and a change that the other model shows only between the base's points is not
seen. Where the other's points are sparser than the base's, the change
includes the error of the straight line between them. A table's indices are
its own index_1 and index_2, or else its template's.

Every table whose indices differ is listed with the index and its points
before and after, and counted. A table with another number of indices in the
other model (a scalar against a table) is listed, counted and not compared.

It fails when the two models do not have the same pins, or the same arcs, or
when a file cannot be read. With --limit, it also fails when a value changes by
more than the limit.

Usage: compare_models.py BASE.lib OTHER.lib [--report FILE] [--limit PS]
"""
import argparse
import itertools
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_numbers(text, path, number):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise ValueError(f"{path}:{number}: cannot read the values '{text[:40]}'")


def finish_table(path, number, name, own_indices, template, values):
    """Returns a table with its indices resolved against its template."""
    indices = []
    variables = []
    for axis in (1, 2, 3):
        points = own_indices.get(axis, template["indices"].get(axis))
        if points is None:
            break
        indices.append(points)
        variables.append(template["variables"].get(axis, f"index_{axis}"))
    if len(indices) > 2:
        raise ValueError(f"{path}:{number}: {name} has three indices, which are not read")
    for axis, points in enumerate(indices, 1):
        if any(later < earlier for earlier, later in zip(points, points[1:])):
            raise ValueError(f"{path}:{number}: index_{axis} of {name} does not increase")
    size = 1
    for points in indices:
        size *= len(points)
    if len(values) != size:
        shape = " x ".join(str(len(points)) for points in indices) or "none"
        raise ValueError(f"{path}:{number}: {name} has {len(values)} values for indices of {shape} points")
    return {"indices": indices, "variables": variables, "values": values}


def read_model(path):
    """Returns {pin: capacitance} and {arc: {table: {indices, variables, values}}}."""
    pins = {}
    arcs = {}
    templates = {}
    template = None
    pin = None
    arc = None
    table = None
    values = []
    depth = 0
    pin_depth = arc_depth = table_depth = template_depth = None
    no_template = {"indices": {}, "variables": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r'^pin\("?([^")]+)"?\)\s*\{', text)
            if match and pin is None:
                pin = match.group(1)
                pins[pin] = None
                pin_depth = depth
            elif pin is not None and text.startswith("timing()") and arc is None:
                arc = {"pin": pin}
                arc_depth = depth
            elif arc is not None and table is None:
                match = re.match(r"^(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]+)\"?\s*;", text)
                if match:
                    arc[match.group(1)] = match.group(2)
                match = re.match(r'^(\w+)\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
                if match and match.group(1) in TABLES:
                    table = match.group(1)
                    table_template = templates.get(match.group(2), no_template)
                    table_depth = depth
                    table_line = number
                    own_indices = {}
                    values = []
            elif pin is not None and arc is None:
                match = re.match(r"^capacitance\s*:\s*([-\d.eE+]+)\s*;", text)
                if match:
                    pins[pin] = float(match.group(1))
            elif pin is None and template is None:
                match = re.match(r'^lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
                if match:
                    template = {"indices": {}, "variables": {}}
                    templates[match.group(1)] = template
                    template_depth = depth
            elif pin is None:
                match = re.match(r"^variable_([123])\s*:\s*(\w+)\s*;", text)
                if match:
                    template["variables"][int(match.group(1))] = match.group(2)
                match = re.match(r'^index_([123])\s*\(\s*"([^"]*)"', text)
                if match:
                    template["indices"][int(match.group(1))] = read_numbers(match.group(2), path, number)

            if table is not None:
                match = re.match(r'^index_([123])\s*\(\s*"([^"]*)"', text)
                if match:
                    own_indices[int(match.group(1))] = read_numbers(match.group(2), path, number)
                elif "values" in text or values or text.startswith('"'):
                    for group in re.findall(r'"([^"]*)"', text):
                        values += read_numbers(group, path, number)

            depth += text.count("{") - text.count("}")
            if template is not None and depth <= template_depth:
                template = None
            if table is not None and depth <= table_depth:
                arc.setdefault("tables", {})[table] = finish_table(path, table_line, table, own_indices,
                                                                   table_template, values)
                table = None
            if arc is not None and table is None and depth <= arc_depth:
                key = (arc["pin"], arc.get("related_pin", "-"), arc.get("timing_type", "combinational"),
                       arc.get("timing_sense", "-"))
                if key in arcs:
                    key = key + (str(sum(1 for other in arcs if other[:4] == key)),)
                arcs[key] = arc.get("tables", {})
                arc = None
            if pin is not None and arc is None and depth <= pin_depth:
                pin = None
    if not pins or not arcs:
        raise ValueError(f"{path}: no pins or no arcs read")
    return pins, arcs


def kind(key):
    timing_type = key[2]
    if "clock_tree_path" in timing_type:
        return "clock tree"
    if timing_type.startswith(("setup", "hold", "recovery", "removal")):
        return timing_type.split("_")[0]
    if timing_type in ("min_pulse_width", "minimum_period"):
        return "clock pin"
    return "delay"


def describe(key):
    return f"{key[0]} from {key[1]} ({key[2]}, {key[3]})"


def locate(axis, point):
    """Returns the neighbours of point on axis and its fraction of the way
    between them, or None when point lies outside the axis."""
    tolerance = 1e-9 * max(abs(axis[0]), abs(axis[-1]), 1.0)
    if point < axis[0] - tolerance or point > axis[-1] + tolerance:
        return None
    for place, value in enumerate(axis):
        if abs(value - point) <= tolerance:
            return place, place, 0.0
    for place in range(len(axis) - 1):
        if axis[place] < point < axis[place + 1]:
            return place, place + 1, (point - axis[place]) / (axis[place + 1] - axis[place])
    return None


def interpolate(table, point):
    places = [locate(axis, value) for axis, value in zip(table["indices"], point)]
    if None in places:
        return None
    result = 0.0
    for corner in itertools.product((0, 1), repeat=len(places)):
        weight = 1.0
        flat = 0
        for (low, high, fraction), side, axis in zip(places, corner, table["indices"]):
            weight *= fraction if side else 1.0 - fraction
            flat = flat * len(axis) + (high if side else low)
        if weight:
            result += weight * table["values"][flat]
    return result


def compare_table(old, new):
    """Returns the largest change, the base point where it is and the number
    of base points outside the other table's indices."""
    worst = 0.0
    where = None
    outside = 0
    for value, point in zip(old["values"], itertools.product(*old["indices"])):
        other = interpolate(new, point)
        if other is None:
            outside += 1
        elif where is None or abs(other - value) > worst:
            worst = abs(other - value)
            where = point
    return worst, where, outside


def index_changes(old, new):
    changes = []
    for axis in range(max(len(old["indices"]), len(new["indices"]))):
        before = old["indices"][axis] if axis < len(old["indices"]) else None
        after = new["indices"][axis] if axis < len(new["indices"]) else None
        if before == after:
            continue
        variable = (old if before is not None else new)["variables"][axis]
        name = f"index_{axis + 1}" + (f" ({variable})" if variable != f"index_{axis + 1}" else "")
        moved = []
        if before is not None and after is not None and len(before) == len(after):
            moved = [f"{a:g} -> {b:g}" for a, b in zip(before, after) if a != b]
        if 0 < len(moved) <= 2:
            changes.append(f"{name} {', '.join(moved)}")
        else:
            listed = [" ".join(f"{value:g}" for value in points) if points is not None else "none"
                      for points in (before, after)]
            changes.append(f"{name} {listed[0]} -> {listed[1]}")
    return changes


def show_point(point):
    return ", ".join(f"index_{axis} {value:g}" for axis, value in enumerate(point, 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--report")
    parser.add_argument("--limit", type=float)
    args = parser.parse_args()
    try:
        base_pins, base_arcs = read_model(args.base)
        other_pins, other_arcs = read_model(args.other)
    except (OSError, ValueError) as error:
        print(f"compare_models: FAIL {error}")
        return 2

    lines = [f"base  {args.base}", f"other {args.other}", f"pins {len(base_pins)} and {len(other_pins)}",
             f"arcs {len(base_arcs)} and {len(other_arcs)}"]
    faults = []
    for name in sorted(set(base_pins) ^ set(other_pins)):
        faults.append(f"pin {name} is in {'the base' if name in base_pins else 'the other'} model alone")
    for key in sorted(set(base_arcs) ^ set(other_arcs)):
        faults.append(f"arc {' '.join(key)} is in {'the base' if key in base_arcs else 'the other'} model alone")

    worst_capacitance = max(((abs(other_pins[name] - base_pins[name]), name)
                             for name in set(base_pins) & set(other_pins)
                             if base_pins[name] is not None and other_pins[name] is not None), default=(0.0, "-"))
    lines.append(f"pin capacitance: largest change {worst_capacitance[0]:.4f} on {worst_capacitance[1]}")

    # Tables of every arc in both models
    by_kind = {}
    changes = []
    moved_indices = []
    moved_tables = 0
    outside = 0
    other_order = 0
    for key in sorted(set(base_arcs) & set(other_arcs)):
        worst = (0.0, "")
        moved = {}
        for table in TABLES:
            old = base_arcs[key].get(table)
            new = other_arcs[key].get(table)
            if old is None and new is None:
                continue
            if old is None or new is None:
                faults.append(f"arc {' '.join(key)} has table {table} in one model alone")
                continue
            changed = index_changes(old, new)
            if changed:
                moved_tables += 1
                moved.setdefault("; ".join(changed), []).append(table)
            if len(old["indices"]) != len(new["indices"]):
                other_order += 1
                continue
            largest, where, missed = compare_table(old, new)
            outside += missed
            if where is not None and largest > worst[0]:
                at = f" at {show_point(where)}" if where else ""
                worst = (largest, f" {table}{at}")
        for text, tables in moved.items():
            moved_indices.append(f"  {describe(key)} {' '.join(tables)}: {text}")
        count, largest = by_kind.get(kind(key), (0, 0.0))
        by_kind[kind(key)] = (count + 1, max(largest, worst[0]))
        changes.append((worst[0], key, worst[1]))
    for name, (count, largest) in sorted(by_kind.items()):
        lines.append(f"{name:12} arcs {count:5}  largest change {largest:8.2f}")

    lines.append(f"tables with changed indices {moved_tables}")
    lines += moved_indices[:20]
    if len(moved_indices) > 20:
        lines.append(f"  and {len(moved_indices) - 20} more")
    lines.append(f"base points outside the other table's indices, not compared {outside}")
    lines.append(f"tables with another number of indices, not compared {other_order}")
    changes.sort(key=lambda change: (change[0], change[1]), reverse=True)
    for worst, key, where in changes[:8]:
        lines.append(f"  {worst:8.2f}  {describe(key)}{where}")
    largest = changes[0][0] if changes else 0.0
    if args.limit is not None and largest > args.limit:
        faults.append(f"a value changed by {largest:.2f}, over the limit of {args.limit}")
    for fault in faults[:20]:
        lines.append("FAIL " + fault)
    lines.append(f"compare_models: {'FAIL' if faults else 'PASS'}, largest change of any arc value {largest:.2f}, "
                 f"tables with changed indices {moved_tables}")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
