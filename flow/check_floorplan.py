#!/usr/bin/env python3
"""Hold the placed layouts and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
STAGES = ["finish", "route", "cts", "place"]
CHAIN_SPREAD = 0.05
TILE_UTILIZATION = 0.68
CHANNEL_LIMIT = 12.0
TOP_ASPECT = 5.5
SIGNAL_TOP_LAYER = {"nbic_tile": "M6", "nbic_top": "M7"}
SUPPLY_PIN_LAYER = {"nbic_tile": "M6", "nbic_top": "M9"}
EDGE_TOLERANCE = 0.1


def read_settings(level):
    path = os.path.join(FLOW_DIR, "tile" if level == "nbic_tile" else "top", "settings.tcl")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def plain(name):
    return name.replace("\\", "")


class Library:
    def __init__(self):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            self.size[name] = (float(size.group(1)), float(size.group(2)))
            self.kind[name] = kind.group(1) if kind else "CORE"
            for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                self.pins[name][pin.group(1)] = (
                    direction.group(1) if direction else "INPUT",
                    tuple(float(v) for v in rect.groups()) if rect else None,
                )


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
            site, x, y, count, _, step = row.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count) * int(step) / self.units))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
            else:
                name, master = entry.split()[1:3]
                self.components[name] = (master, None, None, None)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = entry.split()[1]
            net = re.search(r"\+\s+NET\s+(\S+)", entry).group(1)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            point = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            self.pins[name] = (net, layers, point)
        self.nets = {}
        self.routed_layers = set()
        for entry in self.section(text, "NETS"):
            name = entry.split()[1]
            head = entry.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry):
                self.routed_layers.add(layer)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def check(self, name, passed, detail=""):
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} {self.level} {name}" + (f": {detail}" if detail else ""))
        if not passed:
            self.failures += 1


class Netlist:
    """Connectivity of a layout with pin directions from the library."""

    def __init__(self, layout, library, directions):
        self.layout = layout
        self.library = library
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    port = layout.pins.get(pin)
                    self.net_of[("PIN", pin)] = net
                    if port is not None and self.port_direction(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                master = layout.components.get(inst, (None,))[0]
                direction = library.pins.get(master, {}).get(pin, ("INPUT", None))[0]
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def port_direction(self, name):
        return self.directions.get(name, "INPUT")

    def master(self, inst):
        return self.layout.components[inst][0]

    def reached(self, net):
        """Loads of a net, looking through the buffers and inverters that repair put in."""
        found = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in self.loads[current]:
                if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", self.master(inst)):
                    stack.append(self.net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def clock_branch(self, inst):
        net = self.net_of.get((inst, "CLK"))
        gate = ""
        for _ in range(64):
            if net is None:
                return "unclocked"
            driver = self.driver.get(net)
            if driver is None:
                return "undriven"
            if driver[0] == "PIN":
                return f"{driver[1]}/{gate}"
            cell = self.master(driver[0])
            if cell.startswith("ICG"):
                gate = gate or driver[0]
                net = self.net_of.get((driver[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", cell):
                net = self.net_of.get((driver[0], "A"))
            else:
                return f"{driver[0]}/{gate}"
        return "loop"


def port_directions(path):
    directions = {}
    with open(path) as handle:
        text = handle.read()
    for entry in Layout.section(text, "PINS"):
        match = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        directions[entry.split()[1]] = match.group(1) if match else "INPUT"
    return directions


def edge_of(point, die):
    x, y = point
    if abs(y - die[1]) < EDGE_TOLERANCE:
        return "south"
    if abs(y - die[3]) < EDGE_TOLERANCE:
        return "north"
    if abs(x - die[0]) < EDGE_TOLERANCE:
        return "west"
    if abs(x - die[2]) < EDGE_TOLERANCE:
        return "east"
    return "inside"


def trace_chains(report, netlist, chain_ports, first_stage_pattern):
    """Follow each chain from its scan input to its scan output."""
    layout = netlist.layout
    lengths = {}
    seen = set()
    for scan_in, scan_out in chain_ports:
        net = netlist.net_of.get(("PIN", scan_in))
        registers = []
        lockups_missing = 0
        lockups = 0
        previous = None
        pending_lockup = None
        ended = False
        for _ in range(200000):
            if net is None:
                break
            loads = netlist.reached(net)
            if ("PIN", scan_out) in loads:
                ended = True
                break
            scan_loads = [(inst, pin) for inst, pin in loads
                          if inst != "PIN" and ((pin == "SI" and netlist.master(inst).startswith("SDFH"))
                                                or (pin == "D" and netlist.master(inst).startswith("DLL")))]
            if len(scan_loads) != 1:
                break
            inst, pin = scan_loads[0]
            if pin == "D":
                pending_lockup = inst
                lockups += 1
                net = netlist.net_of.get((inst, "Q"))
                continue
            if inst in seen:
                break
            seen.add(inst)
            branch = netlist.clock_branch(inst)
            if previous is not None and previous[1] != branch:
                if pending_lockup is None:
                    lockups_missing += 1
                elif netlist.clock_branch(pending_lockup) != previous[1]:
                    # Once the tree is built the latch may hang on another leaf buffer of the same branch.
                    lockups_missing += 1
            pending_lockup = None
            registers.append(inst)
            previous = (inst, branch)
            net = netlist.net_of.get((inst, "QN"))
        lengths[scan_in] = len(registers)
        report.check(f"chain {scan_in} reaches {scan_out}", ended and len(registers) > 0,
                     f"{len(registers)} registers" + ("" if ended else ", broken after the last"))
        report.check(f"chain {scan_in} lockups", lockups_missing == 0,
                     f"{lockups} lockup latches, {lockups_missing} branch crossings without one")
        if registers:
            last = plain(registers[-1])
            report.check(f"chain {scan_in} end", not fnmatch.fnmatch(last, first_stage_pattern),
                         f"ends on {last}")
    scan_registers = {name for name, entry in layout.components.items() if entry[0].startswith("SDFH")}
    report.check("every scan register in one chain", scan_registers == seen,
                 f"{len(seen)} of {len(scan_registers)} stitched")
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        worst = max(abs(length - mean) / mean for length in lengths.values()) if mean else 1.0
        report.check("chain balance", worst <= CHAIN_SPREAD,
                     f"lengths {sorted(lengths.values())}, {100 * worst:.2f}% from the mean")


def macro_boxes(layout, library, cell_filter):
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        if cell_filter(master) and x is not None:
            width, height = library.size[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient, master)
    return boxes


def std_cells(layout, library):
    for name, (master, x, y, orient) in layout.components.items():
        if library.kind.get(master, "CORE") == "CORE" and x is not None:
            width, height = library.size[master]
            yield name, master, (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_keepouts(report, layout, library, boxes, halos):
    intruders = []
    grown = [(box[0] - halos[name], box[1] - halos[name], box[2] + halos[name], box[3] + halos[name], name)
             for name, box in boxes.items()]
    for name, master, box in std_cells(layout, library):
        if master.startswith("TAPCELL"):
            continue
        for other in grown:
            if overlaps(box, other):
                intruders.append((plain(name), plain(other[4])))
                break
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells inside a halo" + (f", first {intruders[0]}" if intruders else ""))


def check_common(report, level, layout, settings):
    top_layer = settings["signal_layers"].split("-")[1] if isinstance(settings["signal_layers"], str) else ""
    report.check("signal layer setting", top_layer == SIGNAL_TOP_LAYER[level],
                 f"signal layers {settings['signal_layers']}")
    routed_high = [layer for layer in layout.routed_layers if layer_number(layer) > layer_number(SIGNAL_TOP_LAYER[level])]
    report.check("routed layers", not routed_high, f"signal wires on {sorted(layout.routed_layers) or 'no layer yet'}")
    signal_pins_high = [name for name, (net, layers, point) in layout.pins.items()
                        if name not in ("VDD", "VSS") and any(layer_number(l) > layer_number(SIGNAL_TOP_LAYER[level]) for l in layers)]
    report.check("signal pin layers", not signal_pins_high, f"{len(signal_pins_high)} above {SIGNAL_TOP_LAYER[level]}")
    for supply in ("VDD", "VSS"):
        layers = set(layout.pins.get(supply, (None, [], None))[1])
        report.check(f"{supply} pins", layers == {SUPPLY_PIN_LAYER[level]}, f"on {sorted(layers) or 'nothing'}")


def check_tile(report, layout, library, settings):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("square outline", abs(width - height) < 0.01, f"{width:.2f} x {height:.2f} um")

    core_area = sum(row[2] * 0.27 for row in layout.rows)
    cell_area = sum(library.size[m][0] * library.size[m][1] for _, m, _ in std_cells(layout, library)
                    if not re.match(r"(FILLER|DECAP)", m))
    utilization = cell_area / core_area
    growth = float(settings["growth_after_placement"])
    if layout.stage in ("place", "cts"):
        low, high = TILE_UTILIZATION / (1 + growth) - 0.05, TILE_UTILIZATION
    else:
        low, high = TILE_UTILIZATION - 0.03, TILE_UTILIZATION + 0.03
    report.check("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% at {layout.stage}, window {100 * low:.1f} to {100 * high:.1f}%")

    sides = {
        r"^(din|din_valid|ctl_\w+|scan_in|scan_out|core_clk|core_rst_n|scan_en|test_mode)(\[|$)": "south",
        r"^(dout|dout_valid)(\[|$)": "north",
    }
    wrong = []
    for name, (net, layers, point) in layout.pins.items():
        if name in ("VDD", "VSS"):
            continue
        wanted = next((edge for pattern, edge in sides.items() if re.match(pattern, name)), None)
        found = edge_of(point, die) if point else "unplaced"
        if wanted != found:
            wrong.append(f"{name} {found}")
    report.check("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))
    clock = layout.pins["core_clk"][2]
    report.check("clock pin at the south centre", clock is not None and abs(clock[0] - width / 2) <= 1.0,
                 f"core_clk at x = {clock[0]:.2f} um" if clock else "core_clk unplaced")

    check_common(report, "nbic_tile", layout, settings)
    netlist = layout.netlist
    chains = int(settings["scan_chains"])
    trace_chains(report, netlist, [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(chains)],
                 settings["first_stage_pattern"])


def check_top(report, layout, library, settings):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("aspect ratio", abs(width / height - TOP_ASPECT) <= 0.1, f"{width:.2f} x {height:.2f} um, {width / height:.2f}:1")

    tile_cell = settings["tile_cell"]
    tiles = macro_boxes(layout, library, lambda m: m == tile_cell)
    by_index = {}
    for name, box in tiles.items():
        match = re.search(r"g_tile\\?\[(\d+)\\?\]", name)
        by_index[int(match.group(1))] = box
    report.check("eight tiles", sorted(by_index) == list(range(int(settings["tiles"]))), f"{len(by_index)} placed")
    report.check("tiles at R0", all(box[4] == "N" for box in by_index.values()),
                 ", ".join(sorted({box[4] for box in by_index.values()})))
    bottoms = {round(box[1], 3) for box in by_index.values()}
    north_gap = min(die[3] - box[3] for box in by_index.values()) if by_index else 0
    report.check("tiles in one row on the north side", len(bottoms) == 1 and north_gap <= float(settings["north_margin"]) + 0.6,
                 f"bottoms {sorted(bottoms)}, {north_gap:.2f} um below the north edge")
    channels = [by_index[k + 1][0] - by_index[k][2] for k in range(len(by_index) - 1) if k + 1 in by_index]
    report.check("channels", channels and max(channels) <= CHANNEL_LIMIT and min(channels) >= 0,
                 f"{min(channels):.2f} to {max(channels):.2f} um" if channels else "no channels")

    centre = width / 2
    srams = macro_boxes(layout, library, lambda m: m.startswith("fake"))
    report.check("seven SRAMs", len(srams) == 7, f"{len(srams)} placed")
    if by_index:
        left, right = by_index[2][0], by_index[5][2]
        tile_bottom = min(box[1] for box in by_index.values())
        outside = [plain(n) for n, b in srams.items() if b[0] < left or b[2] > right or b[3] > tile_bottom]
        report.check("SRAMs under tiles 2 to 5", not outside, f"outside: {outside}" if outside else f"within {left:.1f} to {right:.1f} um")
    facing = []
    for name, box in srams.items():
        pin_x = min(rect[0] for direction, rect in library.pins[box[5]].values() if rect)
        pin_edge = box[0] if box[4] == "N" and pin_x < 1 else box[2] if box[4] == "FN" and pin_x < 1 else None
        other_edge = box[2] if pin_edge == box[0] else box[0]
        if box[4] not in ("N", "FN") or pin_edge is None or abs(pin_edge - centre) > abs(other_edge - centre):
            facing.append(f"{plain(name)} {box[4]}")
    report.check("SRAM pins face the centre", not facing, f"wrong: {facing}" if facing else "R0 east of the centre, MY west of it")

    halos = {name: float(settings["tile_halo"]) for name in tiles}
    halos.update({name: float(settings["sram_halo"]) for name in srams})
    check_keepouts(report, layout, library, {**tiles, **srams}, halos)
    in_channels = 0
    for name, master, box in std_cells(layout, library):
        for k in range(len(by_index) - 1):
            channel = (by_index[k][2], by_index[k][1], by_index[k + 1][0], by_index[k][3])
            if overlaps(box, channel):
                in_channels += 1
    report.check("channels free of cells", in_channels == 0, f"{in_channels} cells")

    wrong = []
    for name, (net, layers, point) in layout.pins.items():
        if name in ("VDD", "VSS"):
            continue
        found = edge_of(point, die) if point else "unplaced"
        match = re.match(r"^(din|dout)(\d)(_valid)?(\[|$)", name)
        scan = re.match(r"^scan_(in|out)\[(\d+)\]$", name)
        span = None
        if match:
            wanted, span = ("south" if match.group(1) == "din" else "north"), by_index.get(int(match.group(2)))
        elif scan and int(scan.group(2)) < 4 * len(by_index):
            wanted, span = "south", by_index.get(int(scan.group(2)) // 4)
        elif name == "core_clk" or name in ("core_rst_n", "scan_en", "test_mode"):
            wanted = "south"
        else:
            wanted = "west"
        if found != wanted or (span and point and not span[0] <= point[0] <= span[2]):
            wrong.append(f"{name} {found}")
    report.check("pin sides", not wrong, f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))
    clock = layout.pins["core_clk"][2]
    report.check("clock pin at the south centre", clock is not None and abs(clock[0] - centre) <= 1.0,
                 f"core_clk at x = {clock[0]:.2f} um" if clock else "core_clk unplaced")

    check_common(report, "nbic_top", layout, settings)
    netlist = layout.netlist
    unjoined = []
    tile_names = {int(re.search(r"g_tile\\?\[(\d+)\\?\]", name).group(1)): name for name in tiles}
    for k, inst in sorted(tile_names.items()):
        for bit in range(4):
            for direction in ("in", "out"):
                port = ("PIN", f"scan_{direction}[{4 * k + bit}]")
                pin = (inst, f"scan_{direction}[{bit}]")
                source, sink = (port, pin) if direction == "in" else (pin, port)
                if sink not in netlist.reached(netlist.net_of.get(source)):
                    unjoined.append(port[1])
    report.check("tile chains reach their ports", not unjoined, f"{len(unjoined)} unjoined" + (f", first {unjoined[0]}" if unjoined else ""))
    first = int(settings["scan_first_chain"])
    chains = int(settings["scan_chains"])
    trace_chains(report, netlist, [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(first, first + chains)],
                 settings["first_stage_pattern"])


def latest_stage(build, level):
    for stage in STAGES:
        if os.path.exists(os.path.join(build, level, f"{stage}.def")):
            return stage
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", choices=["nbic_tile", "nbic_top"], action="append")
    parser.add_argument("--def", dest="def_file", help="a layout to check in place of the level's latest")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"), "lef")
    failures = 0
    for level in arguments.level or ["nbic_tile", "nbic_top"]:
        report = Report(level)
        stage = latest_stage(arguments.build, level)
        path = arguments.def_file or (os.path.join(arguments.build, level, f"{stage}.def") if stage else None)
        if path is None or not os.path.exists(path):
            report.check("placed layout", False, "no placed DEF to check")
            failures += report.failures
            continue
        library = Library()
        for name in sorted(os.listdir(platform)):
            if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x_220121a\.lef$|fake(ram|regfile).*\.lef$", name):
                library.read(os.path.join(platform, name))
        if level == "nbic_top":
            tile_lef = os.path.join(arguments.build, "nbic_tile", "views", "nbic_tile.lef")
            if not os.path.exists(tile_lef):
                report.check("tile abstract", False, f"{tile_lef} is missing")
                failures += report.failures
                continue
            library.read(tile_lef)
        layout = Layout(path)
        layout.stage = os.path.splitext(os.path.basename(path))[0]
        layout.netlist = Netlist(layout, library, port_directions(path))
        print(f"checking {level} in {path}")
        settings = read_settings(level)
        if level == "nbic_tile":
            check_tile(report, layout, library, settings)
        else:
            check_top(report, layout, library, settings)
        failures += report.failures
    print(f"{'FAIL' if failures else 'PASS'}: {failures} floorplan and scan checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
