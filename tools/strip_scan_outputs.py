#!/usr/bin/env python3
"""Copies a netlist with the scan outputs turned into inner wires, for the equivalence check."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
header = re.search(r"module\s+corsica_ldpc\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in header.group(1).split(",") if p.strip() not in ("scan_out", "")]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[11:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit("strip_scan_outputs: no scan_out declaration in %s" % source)
with open(target, "w") as handle:
    handle.write(text)
