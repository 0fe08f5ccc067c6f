#!/usr/bin/env python3
"""Compares two timing models of the block, such as a base level's and its
metal-only ECO's, arc by arc.

An arc is a pin's timing group, named by its related pin, timing type and
sense, with one table for each of cell_rise, cell_fall, rise_transition,
fall_transition, rise_constraint and fall_constraint. The report gives, for
each kind of arc, how many were compared and the largest change of a table
value, in the models' time unit, and the arcs that changed most. Table
indices (input transitions) may move a little between two layouts; values are
compared place by place, and tables whose number of values differs (the
writer fits each table's indices to its arc) are counted and not compared.

It fails when the two models do not have the same pins, or the same arcs, or
when a file cannot be read. With --limit, it also fails when a value changes by
more than the limit.

Usage: compare_models.py BASE.lib OTHER.lib [--report FILE] [--limit PS]
"""
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_model(path):
    """Returns {pin: capacitance} and {arc: {table: [values]}}."""
    pins = {}
    arcs = {}
    pin = None
    arc = None
    table = None
    values = []
    depth = 0
    pin_depth = arc_depth = table_depth = None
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
                match = re.match(r"^(\w+)\s*\(\s*[\w]+\s*\)\s*\{", text)
                if match and match.group(1) in TABLES:
                    table = match.group(1)
                    table_depth = depth
                    values = []
            elif pin is not None and arc is None:
                match = re.match(r"^capacitance\s*:\s*([-\d.eE+]+)\s*;", text)
                if match:
                    pins[pin] = float(match.group(1))
            if table is not None:
                for group in re.findall(r'"([^"]*)"', text if "values" in text or values or text.startswith('"') else ""):
                    try:
                        values += [float(value) for value in group.split(",") if value.strip()]
                    except ValueError:
                        raise ValueError(f"{path}:{number}: cannot read the values '{group[:40]}'")
            depth += text.count("{") - text.count("}")
            if table is not None and depth <= table_depth:
                arc.setdefault("tables", {})[table] = values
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

    worst_capacitance = max((abs(other_pins[name] - base_pins[name]), name) for name in set(base_pins) & set(other_pins)
                            if base_pins[name] is not None and other_pins[name] is not None)
    lines.append(f"pin capacitance: largest change {worst_capacitance[0]:.4f} on {worst_capacitance[1]}")
    by_kind = {}
    changes = []
    reshaped = 0
    for key in sorted(set(base_arcs) & set(other_arcs)):
        worst = 0.0
        for table in TABLES:
            old = base_arcs[key].get(table)
            new = other_arcs[key].get(table)
            if old is None and new is None:
                continue
            if old is None or new is None:
                faults.append(f"arc {' '.join(key)} has table {table} in one model alone")
                continue
            if len(old) != len(new):
                reshaped += 1
                continue
            worst = max([worst] + [abs(a - b) for a, b in zip(old, new)])
        count, largest = by_kind.get(kind(key), (0, 0.0))
        by_kind[kind(key)] = (count + 1, max(largest, worst))
        changes.append((worst, key))
    for name, (count, largest) in sorted(by_kind.items()):
        lines.append(f"{name:12} arcs {count:5}  largest change {largest:8.2f}")
    lines.append(f"tables of another shape, not compared {reshaped}")
    changes.sort(reverse=True)
    for worst, key in changes[:8]:
        lines.append(f"  {worst:8.2f}  {key[0]} from {key[1]} ({key[2]}, {key[3]})")
    largest = changes[0][0] if changes else 0.0
    if args.limit is not None and largest > args.limit:
        faults.append(f"a value changed by {largest:.2f}, over the limit of {args.limit}")
    for fault in faults[:20]:
        lines.append("FAIL " + fault)
    lines.append(f"compare_models: {'FAIL' if faults else 'PASS'}, largest change of any arc value {largest:.2f}")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
