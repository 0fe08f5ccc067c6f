#!/usr/bin/env python3
"""Prepares the placed netlist for the scan shift simulation and traces its chains."""

import argparse
import os
import re
import sys

CHAINS = 12
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
STATEMENT = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
FLAVOUR = re.compile(r"^([ \t]*\w+_ASAP7_75t)_(?:L|SL)([ \t])", re.M)

# The scan flops' only delay in the simulation. Without it a flop behind a
# clock gate, which sees its edge a few zero-delay steps late, can take the
# new value of the flop before it.
CLOCK_TO_OUTPUT_NS = 0.020


def read_instances(text):
    instances = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.strip()] = (master, pins, match.span())
    return instances


def read_stitch_report(path):
    """Chains as the stitcher listed them: index, clock and length."""
    chains = {}
    with open(path) as log:
        for line in log:
            if line.startswith("scan: chain"):
                for index, clock, length in re.findall(r"chain (\d+) (\S+) (\d+)", line):
                    chains[int(index)] = (clock, int(length))
    return chains


def trace(instances, loads, chain):
    """Follows a chain from its scan input through buffers and scan flops."""
    net = f"scan_in[{chain}]"
    flops = []
    inverters = 0
    while True:
        inputs, outputs, inverted = [], [], {}
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                outputs.append(current)
            for name, pin in loads.get(current, []):
                master, pins, _ = instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    inputs.append(name)
                    inverted[name] = inversions
                elif pin == "A" and PASS_THROUGH.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions + bool(INVERTING.match(master))))
        if len(inputs) + len(outputs) > 1:
            return flops, inverters, f"forks into {len(inputs)} scan inputs and {len(outputs)} outputs"
        if outputs:
            state = "complete" if outputs[0] == f"scan_out[{chain}]" else f"ends at {outputs[0]}"
            return flops, inverters, state
        if not inputs:
            return flops, inverters, "ends on no scan input"
        if inputs[0] in flops:
            return flops, inverters, "loops"
        flops.append(inputs[0])
        inverters += inverted[inputs[0]]
        net = instances[inputs[0]][1].get("QN", "")


def load_map(instances):
    loads = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "GCLK", "CON", "SN"):
                loads.setdefault(net, []).append((name, pin))
    return loads


def reconnect(text, instances, chains, path):
    """The bad input: a scan flop whose SI takes the net that feeds the SI of the
    flop before it, so its chain skips one flop."""
    edits = []
    with open(path) as case:
        for line in case:
            words = line.split("#")[0].split()
            if not words:
                continue
            chain, position = int(words[0]), int(words[1])
            flops = chains[chain][0]
            if not 1 <= position < len(flops):
                sys.exit(f"scan_chains: chain {chain} has no flop {position} to reconnect")
            target, before = flops[position], flops[position - 1]
            new_net = instances[before][1]["SI"]
            if new_net.startswith("\\"):
                new_net += " "
            start, end = instances[target][2]
            statement = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({new_net})", text[start:end])
            edits.append((start, end, statement))
            print(f"scan_chains: chain {chain}, flop {position} ({target}) now shifts from {new_net}")
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-report", required=True, help="layout log with the stitcher's chain list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reconnect", help="case file naming scan flops to reconnect")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    instances = read_instances(text)
    scan_flops = [name for name, (master, _, _) in instances.items() if SCAN_FLOP.match(master)]

    # Lengths to expect, from the stitcher
    reported = read_stitch_report(args.stitch_report)
    if sorted(reported) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {args.stitch_report} lists chains {sorted(reported)}, not 0 to {CHAINS - 1}")
    total = sum(length for _, length in reported.values())
    if total != len(scan_flops):
        sys.exit(f"scan_chains: the chains hold {total} flops, the netlist {len(scan_flops)} scan flops")

    # Traced chains
    loads = load_map(instances)
    chains = {chain: trace(instances, loads, chain) for chain in range(CHAINS)}
    if args.reconnect:
        text = reconnect(text, instances, chains, args.reconnect)
        instances = read_instances(text)
        loads = load_map(instances)
        chains = {chain: trace(instances, loads, chain) for chain in range(CHAINS)}

    print("chain  clock     stitched  traced  inverters  trace")
    for chain in range(CHAINS):
        clock, length = reported[chain]
        flops, inverters, state = chains[chain]
        print(f"{chain:5d}  {clock:8s}  {length:8d}  {len(flops):6d}  {inverters:9d}  {state}")

    # Length and polarity of each chain for the bench. Every scan flop inverts,
    # and so does an inverter between two of them.
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.hex"), "w") as expected:
        for chain in range(CHAINS):
            length = reported[chain][1]
            flops, inverters, state = chains[chain]
            inversion = (length + (inverters if state == "complete" else 0)) % 2
            expected.write(f"{length:08x} {inversion:08x}\n")

    # The kit's models are RVT only, and the other flavours behave alike.
    with open(os.path.join(args.out, "netlist.v"), "w") as netlist:
        netlist.write(FLAVOUR.sub(r"\1_R\2", text))

    masters = sorted({re.sub(r"_(L|SL)$", "_R", instances[name][0]) for name in scan_flops})
    with open(os.path.join(args.out, "netlist.sdf"), "w") as sdf:
        sdf.write('(DELAYFILE\n  (SDFVERSION "3.0")\n  (DESIGN "corsica_ldpc")\n  (TIMESCALE 1ns)\n')
        for master in masters:
            sdf.write(f'  (CELL (CELLTYPE "{master}") (INSTANCE *)\n'
                      f'    (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN ({CLOCK_TO_OUTPUT_NS})))))\n')
        sdf.write(")\n")


if __name__ == "__main__":
    main()
