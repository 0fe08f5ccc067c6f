#!/usr/bin/env python3
"""Holds the spare cells of a placed or routed DEF to their groups, ties, clock gates and reach.

With --eco, the DEF is that of a metal-only ECO: a spare cell whose inputs have
left its tie net, or whose output drives a net, and a spare gate whose enable
is no longer the core reset, count as in use rather than as faults. The reach
is then measured to the free spare flops, and a DEF with no spare in use fails.
"""

import argparse
import math
import os
import re
import sys

from check_floorplan import statements

FLAVOUR = "_ASAP7_75t_R"
ROLES = {
    "inv0": "INVx1", "inv1": "INVx1", "buf": "BUFx2",
    "nand0": "NAND2x1", "nand1": "NAND2x1", "nor0": "NOR2x1", "nor1": "NOR2x1",
    "aoi21": "AOI21x1", "oai21": "OAI21x1", "xor": "XOR2x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
    "flop": "SDFHx1", "tie": "TIELOx1",
}
GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
TIE = "TIELOx1"
GROUP_NAME = re.compile(r"spare_g(\d+)_([a-z0-9]+)$")
GATE_NAME = re.compile(r"spare_gate(\d+)$")
CORE_RESET = re.compile(r"^u_core_reset\.release_stages\\?\[1\\?\]")
CLOCK_NET = re.compile(r"spare_gate(\d+)_clock$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
MAX_DISTANCE = 20.0
BUCKET_UM = 10.0
FAULTS_SHOWN = 10


def read_lef(paths):
    directions, sizes, classes = {}, {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "CLASS" and macro and not pin:
                    classes[macro] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions, sizes, classes


class Design:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        # Components: master, place and status
        self.components = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[words[1]] = (words[2], location, place.group(1) if place else "UNPLACED")

        # Connections only: a routed net's wiring follows its first option
        self.nets = {}
        self.pins_of = {}
        for statement in statements(text, "NETS"):
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            name = head.split()[1]
            terminals = re.findall(r"\( (\S+) (\S+) \)", head)
            self.nets[name] = terminals
            for inst, pin in terminals:
                if inst != "PIN":
                    self.pins_of.setdefault(inst, {})[pin] = name


def orient_size(size, orientation):
    if orientation in ("E", "W", "FE", "FW"):
        return size[1], size[0]
    return size


class Checker:
    def __init__(self, design, directions, sizes, classes):
        self.design = design
        self.directions = directions
        self.sizes = sizes
        self.classes = classes
        self.faults = []
        self.values = {}

    def master(self, inst):
        return self.design.components.get(inst, (None, None, None))[0]

    def direction(self, inst, pin):
        return self.directions.get(self.master(inst), {}).get(pin)

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "OUTPUT"]

    def traced(self, net, wanted):
        """The first net matched by wanted, going back from net through buffers and pairs of inverters."""
        inversions = 0
        for _ in range(64):
            if net is None:
                return None
            if wanted(net):
                return net if inversions % 2 == 0 else None
            sources = self.drivers(net)
            master = (self.master(sources[0][0]) if len(sources) == 1 else None) or ""
            if INVERTER.match(master):
                inversions += 1
            elif not BUFFER.match(master):
                return None
            net = self.design.pins_of.get(sources[0][0], {}).get("A")
        return None

    def is_core_reset(self, net):
        return any(CORE_RESET.match(inst) and pin == "QN" for inst, pin in self.drivers(net))

    def pin_net(self, inst, pin):
        return self.design.pins_of.get(inst, {}).get(pin)

    def expect_master(self, inst, base):
        wanted = base + FLAVOUR
        master = self.master(inst)
        if master == wanted:
            return
        if master and master.rsplit("_", 1)[0] == wanted.rsplit("_", 1)[0]:
            self.faults.append("%s is %s, not regular Vt" % (inst, master))
        else:
            self.faults.append("%s is %s, not %s" % (inst, master, wanted))

    def expect_status(self, inst, fixed):
        status = self.design.components[inst][2]
        if status == "UNPLACED":
            self.faults.append("%s is not placed" % inst)
        elif fixed and status != "FIXED":
            self.faults.append("%s is %s, not FIXED" % (inst, status))

    def expect_tie_net(self, net, tie):
        if net not in self.design.nets:
            self.faults.append("net %s is missing" % net)
            return
        sources = self.drivers(net)
        if sources != [(tie, "L")]:
            found = " and ".join("%s %s" % source for source in sources) or "nothing"
            self.faults.append("%s is driven by %s, not by %s L alone" % (net, found, tie))

    def expect_on(self, inst, pin, net):
        found = self.pin_net(inst, pin)
        if found is None:
            self.faults.append("%s pin %s is unconnected" % (inst, pin))
        elif found != net:
            self.faults.append("%s pin %s is on %s, not %s" % (inst, pin, found, net))

    def check(self, max_distance, eco=False):
        spares = sorted(name for name in self.design.components if name.startswith("spare_"))
        if not spares:
            self.faults.append("the design has no spare cells")

        # Names: groups and gates
        groups, gates = {}, {}
        for name in spares:
            group = GROUP_NAME.match(name)
            gate = GATE_NAME.match(name)
            if group and group.group(2) in ROLES:
                groups.setdefault(group.group(1), {})[group.group(2)] = name
            elif gate:
                gates[int(gate.group(1))] = name
            else:
                self.faults.append("%s follows no spare cell name" % name)
        numbers = {int(number) for number in groups}
        count = max(numbers) + 1 if numbers else 0
        width = 3 if count > 100 else 2
        for number in sorted(groups):
            if len(number) != width:
                self.faults.append("group %s is numbered with %d digits, not %d" % (number, len(number), width))
        for index in sorted(set(range(count)) - numbers):
            self.faults.append("group %0*d has no cells" % (width, index))

        # Groups: roles, masters, placement and ties
        flops = []
        in_use = []
        for number, roles in sorted(groups.items(), key=lambda item: (int(item[0]), item[0])):
            prefix = "spare_g" + number
            low = prefix + "_low"
            for role in ROLES:
                if role not in roles:
                    self.faults.append("group %s lacks its %s cell" % (number, role))
            self.expect_tie_net(low, prefix + "_tie")
            for role, inst in sorted(roles.items()):
                self.expect_master(inst, ROLES[role])
                self.expect_status(inst, role != "flop")
                if role == "tie":
                    continue
                if eco and self.in_use(inst, role, low):
                    in_use.append(inst)
                    continue
                if role == "flop":
                    self.expect_on(inst, "D", low)
                    flops.append(inst)
                    continue
                for pin, direction in sorted(self.directions.get(self.master(inst), {}).items()):
                    if direction == "INPUT":
                        self.expect_on(inst, pin, low)
                    elif direction == "OUTPUT" and self.pin_net(inst, pin):
                        self.faults.append("%s output %s drives %s" % (inst, pin, self.pin_net(inst, pin)))

        # Clock gates: the core reset as functional enable, scan_en as test enable
        for index in sorted(gates):
            gate = "spare_gate%d" % index
            # The tree builder sizes a spare gate, and picks its flavour, like
            # every other gate of the tree.
            if not GATE.match(self.master(gate) or ""):
                self.faults.append("%s is %s, not a clock gate" % (gate, self.master(gate)))
            self.expect_status(gate, False)
            if eco and self.traced(self.pin_net(gate, "ENA"), self.is_core_reset) is None:
                in_use.append(gate)
            elif self.traced(self.pin_net(gate, "ENA"), self.is_core_reset) is None:
                self.faults.append("%s pin ENA is on %s, not the core reset" % (gate, self.pin_net(gate, "ENA")))
            if self.pin_net(gate, "CLK") is None:
                self.faults.append("%s pin CLK is unconnected" % gate)
            scan = self.pin_net(gate, "SE")
            if self.traced(scan, lambda net: net == "scan_en") is None:
                self.faults.append("%s pin SE is on %s, not scan_en" % (gate, scan or "no net"))
            if self.drivers(gate + "_clock") != [(gate, "GCLK")]:
                self.faults.append("%s is not driven by %s GCLK" % (gate + "_clock", gate))

        # Flop clocks: a gate's clock net, or a buffer of it after the clock tree
        clocked = set()
        for flop in flops:
            clock = self.pin_net(flop, "CLK")
            net = self.traced(clock, CLOCK_NET.match)
            if clock is None:
                self.faults.append("%s pin CLK is unconnected" % flop)
            elif net is None or int(CLOCK_NET.match(net).group(1)) not in gates:
                self.faults.append("%s pin CLK is on %s, not a spare gate's clock" % (flop, clock))
            else:
                clocked.add(net)
        for index, gate in sorted(gates.items()):
            if gate + "_clock" not in clocked:
                self.faults.append("%s clocks no spare flop" % gate)

        # Counts, as the stage report counts placed cells
        placed = []
        counted = 0
        for name, (master, location, _) in self.design.components.items():
            kind = self.classes.get(master, "")
            if kind.startswith("BLOCK") or master.startswith("TAPCELL"):
                continue
            if kind == "CORE SPACER" or PHYSICAL_ONLY.match(master):
                continue
            counted += 1
            if not name.startswith("spare_") and location is not None:
                placed.append(name)
        values = self.values
        values["spare_cells"] = len(spares)
        values["spare_groups"] = len(groups)
        values["spare_logic_cells"] = sum(len(roles) - ("flop" in roles) - ("tie" in roles) for roles in groups.values())
        values["spare_flops"] = len(flops)
        values["spare_gates"] = len(gates)
        values["spare_ties"] = sum(1 for roles in groups.values() if "tie" in roles)
        values["placed_cells"] = counted
        values["spare_share_pct"] = "%.2f" % (100.0 * len(spares) / counted if counted else 0.0)
        if eco:
            values["spares_in_use"] = len(in_use)
            values["spares_in_use_cells"] = " ".join(in_use)
            values["spare_cells_free"] = len(spares) - len(in_use)
            values["spare_flops_free"] = len(flops)
            if not in_use:
                self.faults.append("no spare cell is in use, so this is no ECO'd design")

        self.check_distance(placed, flops, max_distance)
        values["faults"] = len(self.faults)

    def in_use(self, inst, role, low):
        """Whether a spare cell has left its ties: an input off the tie net or a driven output."""
        for pin, direction in sorted(self.directions.get(self.master(inst), {}).items()):
            net = self.pin_net(inst, pin)
            if direction == "INPUT" and (role != "flop" or pin == "D") and net != low:
                return True
            if direction == "OUTPUT" and role != "flop" and net:
                return True
        return False

    def centre(self, inst):
        master, (x, y, orientation), _ = self.design.components[inst]
        width, height = orient_size(self.sizes[master], orientation)
        return x + width / 2, y + height / 2

    def check_distance(self, cells, flops, max_distance):
        unsized = sorted({self.master(inst) for inst in cells + flops if self.master(inst) not in self.sizes})
        for master in unsized:
            self.faults.append("%s has no LEF size" % master)
        flops = [flop for flop in flops if self.design.components[flop][1] is not None]
        if unsized or not flops or not cells:
            if not flops:
                self.faults.append("no spare flop is placed")
            return

        # Flops in square buckets
        buckets = {}
        for flop in flops:
            x, y = self.centre(flop)
            buckets.setdefault((int(x // BUCKET_UM), int(y // BUCKET_UM)), []).append((x, y))
        low_column = min(key[0] for key in buckets)
        high_column = max(key[0] for key in buckets)
        low_row = min(key[1] for key in buckets)
        high_row = max(key[1] for key in buckets)
        rings = []

        # Rings of buckets outward until no nearer flop can remain
        total, worst, worst_cell, worst_place, beyond = 0.0, -1.0, None, None, 0
        for inst in cells:
            x, y = self.centre(inst)
            column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
            last = max(column - low_column, high_column - column, row - low_row, high_row - row)
            while len(rings) <= last:
                rings.append(ring_steps(len(rings)))
            best = math.inf
            for ring in range(last + 1):
                for step_column, step_row in rings[ring]:
                    for fx, fy in buckets.get((column + step_column, row + step_row), ()):
                        best = min(best, (fx - x) ** 2 + (fy - y) ** 2)
                if best <= (ring * BUCKET_UM) ** 2:
                    break
            distance = math.sqrt(best)
            total += distance
            if distance > max_distance:
                beyond += 1
            if distance > worst:
                worst, worst_cell, worst_place = distance, inst, (x, y)

        self.values["flop_distance_max_um"] = "%.2f" % worst
        self.values["flop_distance_mean_um"] = "%.2f" % (total / len(cells))
        self.values["flop_distance_max_cell"] = worst_cell
        self.values["flop_distance_max_at_um"] = "%.3f %.3f" % worst_place
        self.values["cells_beyond_limit"] = beyond
        if worst > max_distance:
            self.faults.append("%s over %.1f um from a spare flop, the farthest %s at (%.3f, %.3f) um, %.2f um away"
                               % ((plural(beyond, "cell"), max_distance, worst_cell) + worst_place + (worst,)))


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


def ring_steps(ring):
    """Bucket steps at a Chebyshev distance of ring."""
    if ring == 0:
        return [(0, 0)]
    steps = []
    for step in range(-ring, ring + 1):
        steps += [(step, -ring), (step, ring)]
    for step in range(-ring + 1, ring):
        steps += [(-ring, step), (ring, step)]
    return steps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed or routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--report", help="key and value lines")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE,
                        help="largest distance in um from a placed cell to a spare flop")
    parser.add_argument("--eco", action="store_true",
                        help="the DEF of a metal-only ECO, which has spares in use")
    args = parser.parse_args()
    for path in [args.def_file, args.tech_lef] + args.lef:
        if not os.path.exists(path):
            print("check_spares: %s is missing" % path)
            return 2
    try:
        directions, sizes, classes = read_lef([args.tech_lef] + args.lef)
        checker = Checker(Design(args.def_file), directions, sizes, classes)
        checker.check(args.max_distance, args.eco)
    except (OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print("check_spares: cannot read the design: %r" % error)
        return 2

    values = checker.values
    if args.report:
        with open(args.report, "w") as report:
            for key, value in values.items():
                report.write("%s %s\n" % (key, value))

    faults = checker.faults
    for fault in faults[:FAULTS_SHOWN]:
        print("check_spares: FAIL %s" % fault)
    if len(faults) > FAULTS_SHOWN:
        print("check_spares: FAIL and %d more faults" % (len(faults) - FAULTS_SHOWN))
    reach = ""
    if "flop_distance_max_um" in values:
        reach = ", farthest cell %s um from a spare flop (mean %s um)" % (
            values["flop_distance_max_um"], values["flop_distance_mean_um"])
    if args.eco:
        reach += ", %s in use, %d free" % (plural(values["spares_in_use"], "spare cell"), values["spare_cells_free"])
    print("check_spares: %s %s in %s with %s, %s%% of %d placed cells%s%s" % (
        "FAIL" if faults else "PASS", plural(values["spare_cells"], "spare cell"),
        plural(values["spare_groups"], "group"), plural(values["spare_gates"], "clock gate"),
        values["spare_share_pct"], values["placed_cells"], reach, ", " + plural(len(faults), "fault") if faults else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
