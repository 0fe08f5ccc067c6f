#!/usr/bin/env python3
"""Compares two abstract LEF views of one block: outline, and each pin's direction, use, layers and shapes."""

import argparse
import re
import sys


def read_abstract(path):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError("%s holds no MACRO" % path)
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError("%s has no SIZE" % path)
    outline = {
        "macro": name,
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
    }
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        pin, pin_body = match.groups()
        direction = re.search(r"^\s*DIRECTION (\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE (\S+)\s*;", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                         "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise ValueError("%s, pin %s: unparsed line '%s'" % (path, pin, line.strip()))
                shapes.append((layer,) + tuple(round(float(value), 4) for value in words[1:]))
            else:
                raise ValueError("%s, pin %s: unparsed line '%s'" % (path, pin, line.strip()))
        if not shapes:
            raise ValueError("%s, pin %s has no shape" % (path, pin))
        pins[pin] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        }
    if not pins:
        raise ValueError("%s holds no PIN" % path)
    return outline, pins


def compare(reference, candidate):
    outline_a, pins_a = reference
    outline_b, pins_b = candidate
    faults = []
    for key in ("macro", "size", "origin"):
        if outline_a[key] != outline_b[key]:
            faults.append("outline: %s %s against %s" % (key, outline_b[key], outline_a[key]))
    for pin in sorted(set(pins_a) - set(pins_b)):
        faults.append("pin %s: missing" % pin)
    for pin in sorted(set(pins_b) - set(pins_a)):
        faults.append("pin %s: not in the reference" % pin)
    for pin in sorted(set(pins_a) & set(pins_b)):
        a, b = pins_a[pin], pins_b[pin]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                faults.append("pin %s: %s %s against %s" % (pin, key, b[key], a[key]))
        if a["shapes"] != b["shapes"]:
            layers_a = sorted({shape[0] for shape in a["shapes"]})
            layers_b = sorted({shape[0] for shape in b["shapes"]})
            if layers_a != layers_b:
                faults.append("pin %s: layers %s against %s" % (pin, ",".join(layers_b), ",".join(layers_a)))
            else:
                moved = [shape for shape in b["shapes"] if shape not in a["shapes"]]
                faults.append("pin %s: %d of %d shapes differ, such as %s %.4f %.4f %.4f %.4f"
                              % (pin, len(moved), len(b["shapes"]), *moved[0]))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the released grade")
    parser.add_argument("--candidate", required=True, help="abstract that must equal it")
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference)
        candidate = read_abstract(args.candidate)
    except (OSError, ValueError) as error:
        print("compare_abstracts: FAIL %s" % error)
        return 1
    faults = compare(reference, candidate)
    for fault in faults:
        print("compare_abstracts: FAIL %s" % fault)
    shapes = sum(len(pin["shapes"]) for pin in reference[1].values())
    if faults:
        print("compare_abstracts: FAIL %d differences between %s and %s" % (len(faults), args.candidate, args.reference))
        return 1
    print("compare_abstracts: PASS %s equals %s: outline %.3f x %.3f um, %d pins, %d shapes"
          % (args.candidate, args.reference, *reference[0]["size"], len(reference[1]), shapes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
