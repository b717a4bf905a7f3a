#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Chain counts are the package constants of each level.
CHAIN_CONSTANTS = {
    "deagg_slice": "SLICE_SCAN_CHAINS",
    "deagg_resequencer": "RESEQ_SCAN_CHAINS",
    "deagg_top": "TOP_SCAN_CHAINS",
}

# Allowed orientations (DEF names) of macros by master, and of each
# partition instance at the top
ORIENTATIONS = {
    "fakeram_256x128": {"N", "FN"},
    "fakeram7_64x256": {"N", "FN"},
    "fakeregfile_64x64": {"N", "FN"},
}
PARTITION_ORIENTATIONS = {
    "u_resequencer": {"N"},
    "u_slice0": {"N"},
    "u_slice1": {"N"},
    "u_slice2": {"FS"},
    "u_slice3": {"FS"},
}

PARTITION_MASTERS = ("deagg_slice", "deagg_resequencer")

PLAIN_SEQUENTIAL = ("DFFASRHQN",)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    # The settings are Tcl, with derived values, so tclsh evaluates them.
    script = ("set ::env(FLOW_DIR) flow; source {%s}; "
              "foreach name [info vars] { if {![array exists $name]} { puts \"$name\\t[set $name]\" } }" % path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}}
    section = None
    record = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+\.?\d*", line)]
            layout["die"] = numbers[:4]
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section in ("COMPONENTS", "PINS", "NETS"):
            record.extend(words)
            if words[-1] == ";":
                add_record(layout, section, record)
                record = []
    return layout


def add_record(layout, section, words):
    name = words[1]
    if section == "COMPONENTS":
        master = words[2]
        place = None
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
        layout["components"][name] = (master, place)
    elif section == "PINS":
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                place = (float(words[at + 2]), float(words[at + 3]))
        layout["pins"][name] = (layer, place)
    else:
        connections = []
        i = 2
        while i < len(words):
            if words[i] == "(":
                connections.append((words[i + 1], words[i + 2]))
                i += 4
            elif words[i] == "+":
                break
            else:
                i += 1
        layout["nets"][name] = connections


def netlist_cells(path):
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|\w[\w.\[\]$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells.append(match.group(1))
    return cells


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    """Items by verdict. A miss whose key has a row in the pending list is
    OPEN, and a row whose item passes fails, because it must go."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = 0

    def item(self, passed, text, key=None):
        row = f"{self.level}_floorplan_{key}" if key else None
        listed = row in self.pending
        if passed and listed:
            print(f"FAIL  {text}, but {row} is listed in the pending list")
            self.failures += 1
        elif passed:
            print("PASS  " + text)
        elif listed:
            print(f"OPEN  {text} (pending: {row})")
        else:
            print("FAIL  " + text)
            self.failures += 1

    def note(self, text):
        print("      " + text)


def read_pending(path):
    """Keys of the pending list's rows that have a reason."""
    keys = set()
    if not os.path.isfile(path):
        return keys
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2 and not words[0].startswith("#") and words[1].strip():
            keys.add(words[0])
    return keys


def unit(layout, value):
    return value / layout["units"]


def box(x, y, size, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def free_core(core, halo, macros):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 0.0
    for name, (master, place, outline) in macros.items():
        grown = (max(core[0], outline[0] - halo), max(core[1], outline[1] - halo),
                 min(core[2], outline[2] + halo), min(core[3], outline[3] + halo))
        if grown[2] > grown[0] and grown[3] > grown[1]:
            blocked += (grown[2] - grown[0]) * (grown[3] - grown[1])
    return core_area, blocked, core_area - blocked


def check_utilization(report, level, settings, layout, sizes, netlist, macros):
    core = [float(v) for v in settings["core_area"].split()]
    halo = float(settings["macro_halo"])
    core_area, blocked, free = free_core(core, halo, macros)

    # Cell area after synthesis, each plain flip-flop counted as its scan twin
    area = 0.0
    for cell in netlist_cells(netlist):
        scan = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", cell)
        if scan in sizes and scan not in ORIENTATIONS and scan not in PARTITION_MASTERS:
            area += sizes[scan][0] * sizes[scan][1]
    utilization = 100.0 * area / free
    report.note(f"core {core_area:.0f} um2, macros and halos {blocked:.0f} um2, "
                f"free {free:.0f} um2, cells after synthesis with scan {area:.0f} um2")

    placed = 0.0
    for master, place in layout["components"].values():
        if master in sizes and master not in ORIENTATIONS and not master.startswith("TAPCELL") \
                and master not in PARTITION_MASTERS:
            placed += sizes[master][0] * sizes[master][1]
    report.note(f"placed cells {placed:.0f} um2, {100.0 * placed / free:.1f}% of the free core")

    if "target_utilization" not in settings:
        report.note(f"utilization {utilization:.1f}% (no target at this level)")
        return

    # The outline moves in steps of the block width grid. The outline one
    # step wider or narrower, with the macros where they stand, must lie no
    # nearer the target than this one.
    target = float(settings["target_utilization"])
    width_step = float(settings["outline_step"])
    nearer = []
    for dx, dy in ((width_step, 0), (-width_step, 0)):
        other = [core[0], core[1], core[2] + dx, core[3] + dy]
        other_utilization = 100.0 * area / free_core(other, halo, macros)[2]
        if abs(other_utilization - target) < abs(utilization - target) - 1e-9:
            nearer.append(f"{other[2] - other[0]:.3f} x {other[3] - other[1]:.3f} um core at "
                          f"{other_utilization:.2f}%")
    report.item(not nearer, key="utilization", text=
                f"utilization {utilization:.2f}% against {target:.0f}%, outline step nearest the target"
                + (f" (nearer: {'; '.join(nearer)})" if nearer else ""))


def check_channels(report, settings, layout, sizes):
    """Plain channels between partitions side by side, at the top."""
    limit = float(settings["channel_limit"])
    blocks = []
    for name, (master, place) in layout["components"].items():
        if master in PARTITION_MASTERS and place is not None:
            x, y, orientation = place
            blocks.append((name, box(unit(layout, x), unit(layout, y), sizes[master], orientation)))
    for name, outline in blocks:
        east = [(other[0] - outline[2], other_name) for other_name, other in blocks
                if other[0] >= outline[2] - 1e-6 and other[1] < outline[3] and outline[1] < other[3]]
        if east:
            gap, neighbour = min(east)
            report.item(gap <= limit + 1e-6,
                        f"channel between {name} and {neighbour} {gap:.3f} um, at most {limit:g} um")


def check_macros(report, level, settings, layout, sizes):
    macros = {}
    for name, (master, place) in layout["components"].items():
        if master in ORIENTATIONS or master in PARTITION_MASTERS:
            if place is None:
                report.item(False, f"macro {name} is not placed")
                continue
            x, y, orientation = place
            outline = box(unit(layout, x), unit(layout, y), sizes[master], orientation)
            macros[name] = (master, place, outline)
            allowed = ORIENTATIONS.get(master) or PARTITION_ORIENTATIONS.get(name.replace("\\", ""), set())
            report.item(orientation in allowed,
                        f"macro {name} ({master}) orientation {orientation}, allowed {sorted(allowed)}")
    expected = {"deagg_slice": 5, "deagg_resequencer": 4, "deagg_top": 5}[level]
    report.item(len(macros) == expected, f"{len(macros)} macros placed, {expected} planned")
    return macros


def check_halos(report, settings, layout, sizes, macros):
    halo = float(settings["macro_halo"])
    die = [unit(layout, v) for v in layout["die"]]
    intruders = []
    outside = []
    for name, (master, place) in layout["components"].items():
        if name in macros or place is None or master not in sizes:
            continue
        cell = box(unit(layout, place[0]), unit(layout, place[1]), sizes[master], place[2])
        # Edges in um carry floating point rounding; a cell ends on the die's edge.
        if cell[0] < die[0] - 1e-6 or cell[1] < die[1] - 1e-6 or cell[2] > die[2] + 1e-6 \
                or cell[3] > die[3] + 1e-6:
            outside.append(name)
        for macro_name, (macro_master, macro_place, outline) in macros.items():
            # A cell may sit on the halo's outer edge, within rounding.
            keep_out = (outline[0] - halo + 0.01, outline[1] - halo + 0.01,
                        outline[2] + halo - 0.01, outline[3] + halo - 0.01)
            if overlap(cell, keep_out):
                intruders.append(f"{name} in {macro_name}")
                break
    report.item(not intruders, f"no cell within {halo} um of a macro"
                + (f": {len(intruders)} found, such as {intruders[:3]}" if intruders else ""))
    report.item(not outside, "every cell inside the die"
                + (f": {len(outside)} outside, such as {outside[:3]}" if outside else ""))


def pin_edge(layout, position):
    die = layout["die"]
    x, y = position
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def expected_edge(level, pin, settings, layout, position):
    if level == "deagg_slice":
        return "bottom", True
    if level == "deagg_resequencer":
        if pin.startswith("completion"):
            return "left", True
        low = float(settings["spine_bottom"])
        high = float(settings["spine_top"])
        return "right", low <= unit(layout, position[1]) <= high
    if pin.startswith("completion"):
        return "left", True
    if pin.startswith("egress"):
        return "right", True
    return "bottom", True


def check_pins(report, level, settings, layout, top_layer):
    layer_order = [f"M{i}" for i in range(1, 10)]
    wrong_edge = []
    wrong_layer = []
    unplaced = []
    for pin, (layer, position) in layout["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        if position is None:
            unplaced.append(pin)
            continue
        edge, within = expected_edge(level, pin, settings, layout, position)
        if pin_edge(layout, position) != edge or not within:
            wrong_edge.append(pin)
        if layer and layer_order.index(layer) > layer_order.index(top_layer):
            wrong_layer.append(pin)
    report.item(not unplaced, "every pin placed" + (f": {unplaced[:3]}" if unplaced else ""))
    report.item(not wrong_edge, "every pin on its planned edge"
                + (f": {len(wrong_edge)} off, such as {wrong_edge[:3]}" if wrong_edge else ""))
    report.item(not wrong_layer, f"every pin at or below {top_layer}"
                + (f": {wrong_layer[:3]}" if wrong_layer else ""))


# Buffers and inverters followed between one scan flip-flop and the next.
# Placement repair and hold repair together have put nine on one link.
BUFFER_STRING_LIMIT = 32


def check_chains(report, level, layout, limit, planned):
    # Connections by net, and the nets of each instance pin
    net_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    masters = {name: master for name, (master, place) in layout["components"].items()}

    def scan_inputs_on(net, seen=0):
        found = []
        for inst, pin in layout["nets"].get(net, []):
            master = masters.get(inst, "")
            if pin == "SI":
                found.append(inst)
            elif seen < BUFFER_STRING_LIMIT and pin == "A" and re.match(r"(BUF|INV|HB)", master):
                found.extend(scan_inputs_on(net_of.get((inst, "Y")), seen + 1))
        return found

    def reaches_port(net, seen=0):
        ports = []
        for inst, pin in layout["nets"].get(net, []):
            master = masters.get(inst, "")
            if inst == "PIN" and pin.startswith("scan_out"):
                ports.append(pin)
            elif seen < BUFFER_STRING_LIMIT and pin == "A" and re.match(r"(BUF|INV|HB)", master):
                ports.extend(reaches_port(net_of.get((inst, "Y")), seen + 1))
        return ports

    lengths = {}
    chained = set()
    broken = []
    for pin in sorted(layout["pins"]):
        match = re.match(r"scan_in\[(\d+)\]$", pin)
        if not match:
            continue
        heads = scan_inputs_on(net_of.get(("PIN", pin)))
        if not heads:
            continue
        length = 0
        flop = heads[0]
        ends = []
        while flop and flop not in chained:
            chained.add(flop)
            length += 1
            out_net = net_of.get((flop, "QN"))
            ends = reaches_port(out_net)
            following = scan_inputs_on(out_net)
            flop = following[0] if following else None
        expected_end = f"scan_out[{match.group(1)}]"
        if expected_end not in ends:
            broken.append(pin)
        lengths[pin] = length

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = [name for name, master in masters.items()
             if re.match(r"DFF|SDFL|DHL|DLL", master) and not master.startswith(PLAIN_SEQUENTIAL)]
    count = len(lengths)
    longest = max(lengths.values(), default=0)
    report.note(f"{count} chains from this level's scan_in ports, "
                f"{sum(lengths.values())} of {len(scan_flops)} scan flip-flops, longest {longest}")
    report.item(count == planned, f"chain count {count}, package constant {planned}")
    report.item(longest <= limit, f"longest chain {longest} flip-flops, limit {limit}", key="chain_length")
    report.item(scan_flops <= chained, "every scan flip-flop on a chain"
                + (f": {len(scan_flops - chained)} left off" if not scan_flops <= chained else ""))
    report.item(not broken, "every chain ends at the scan_out of its index"
                + (f": {broken[:3]}" if broken else ""))
    report.item(not plain, "no plain flip-flop outside the synchronizers"
                + (f": {len(plain)}, such as {plain[:3]}" if plain else ""))


def check_layers(report, level, settings, limits):
    layer_order = [f"M{i}" for i in range(1, 10)]
    top = limits["routing"]["top_layer"]
    highest = settings["max_routing_layer"]
    report.item(layer_order.index(highest) <= layer_order.index(top),
                f"routing layers {settings['min_routing_layer']} to {highest}, "
                f"the specification's top layer {top}")
    return top


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def package_constant(name):
    text = open("rtl/deagg_pkg.sv").read()
    return int(re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)", text).group(1))


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(CHAIN_CONSTANTS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="def_file", help="layout to check (default: the placed DEF)")
    parser.add_argument("--settings", help="settings file (default: the level's)")
    parser.add_argument("--pending", default="signoff/pending", help="pending list whose rows make a miss OPEN")
    arguments = parser.parse_args()

    level = arguments.level
    build = os.path.join(arguments.build, level)
    settings = read_settings(arguments.settings or f"flow/{level}/settings.tcl")
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, "lef", f"{m}.lef") for m in ORIENTATIONS]
    lefs += glob.glob(os.path.join(arguments.build, "deagg_*", "abstract", "deagg_*.lef")) if level == "deagg_top" else []
    sizes = read_lef_sizes(lefs)
    layout = read_def(arguments.def_file or os.path.join(build, "3_place.def"))

    report = Report(level, read_pending(arguments.pending))
    print(f"Floorplan check of {level}")
    top_layer = check_layers(report, level, settings, limits)
    macros = check_macros(report, level, settings, layout, sizes)
    check_halos(report, settings, layout, sizes, macros)
    check_pins(report, level, settings, layout, top_layer)
    check_utilization(report, level, settings, layout, sizes, os.path.join(build, "1_synth.v"), macros)
    if level == "deagg_top":
        check_channels(report, settings, layout, sizes)
    check_chains(report, level, layout, int(settings["chain_limit"]),
                 package_constant(CHAIN_CONSTANTS[level]))
    print(f"{level}: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
