#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# TARGETS
# Starting utilization and channel limit are the specification's, the halo
# and pin layers the floorplan's.
STARTING_UTILIZATION = {"txg_slice": 50.0, "txg_combine": 52.0}
UTILIZATION_BELOW = 1.5
UTILIZATION_ABOVE = 0.5
CHANNEL_LIMIT = 12.0
CHAIN_LIMIT = 400
HALO = 1.08
PIN_LAYERS = {"txg_slice": {"M4", "M5"}, "txg_combine": {"M4", "M5"}, "txg_top": {"M6", "M7"}}
TOP_LAYER = {"txg_slice": "M5", "txg_combine": "M5", "txg_top": "M7"}
SUPPLY_TOP_LAYER = {"txg_slice": "M5", "txg_combine": "M5", "txg_top": "M9"}
PARTITION_PLACES = {
    "u_slice0": ("N", "west", "north"),
    "u_slice1": ("FN", "east", "north"),
    "u_slice2": ("FS", "west", "south"),
    "u_slice3": ("S", "east", "south"),
}


class Design:
    """The parts of a DEF that the floorplan checks need, in microns."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y = int(x) / self.dbu, int(y) / self.dbu
            self.rows.append((x, y, x + int(count) * int(step) / self.dbu))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3))
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        for statement in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            use = re.search(r"\+ USE (\S+)", statement)
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            location = None
            if place:
                location = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
            self.pins[name] = (use.group(1) if use else "SIGNAL", layers, location)
        self.regions = {}
        for statement in self.section(text, "REGIONS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            coordinates = [int(value) / self.dbu for value in re.findall(r"-?\d+", statement.split(name, 1)[1])]
            self.regions[name] = tuple(coordinates[:4])
        self.groups = {}
        for statement in self.section(text, "GROUPS"):
            words = statement.split()
            region = re.search(r"\+ REGION (\S+)", statement)
            members = [word for word in words[2:] if word != "+"]
            if region:
                members = members[: members.index("REGION")]
            self.groups[words[1]] = (members, region.group(1) if region else None)
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", "\n".join(self.section(text, "SPECIALNETS"))))
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def placed_box(design, sizes, name):
    master, location = design.components[name]
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def to_top(location, box, orientation, outline):
    x, y = location
    width, height = outline
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return (box[0] + x, box[1] + y)


class Report:
    def __init__(self):
        self.failures = 0

    def figure(self, name, value, passed, limit=""):
        print("%-44s %-28s %s%s" % (name, value, "pass" if passed else "FAIL", "  (%s)" % limit if limit else ""))
        if not passed:
            self.failures += 1


def edge_of(design, location):
    x, y = location
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def settings(report, level):
    settings_text = (ROOT / "flow/pnr/settings.tcl").read_text()
    floorplan_text = (ROOT / "flow/pnr/floorplan.tcl").read_text()
    layers = re.search(r"set routing_layers \[dict create ([^\]]*)\]", settings_text)
    layer_map = dict(zip(layers.group(1).split()[::2], layers.group(1).split()[1::2])) if layers else {}
    top = layer_map.get(level, "none").split("-")[-1]
    report.figure("flow routing layers", layer_map.get(level, "none"), top == TOP_LAYER[level], "up to %s" % TOP_LAYER[level])
    if level in STARTING_UTILIZATION:
        match = re.search(r"%s \{\s*set utilization ([\d.]+)" % level, floorplan_text)
        value = 100 * float(match.group(1)) if match else None
        report.figure("flow starting utilization", "%s%%" % value, value == STARTING_UTILIZATION[level],
                      "%.0f%%" % STARTING_UTILIZATION[level])
    else:
        width = re.search(r"set channel_width ([\d.]+)", settings_text)
        limit = re.search(r"set channel_limit ([\d.]+)", settings_text)
        planned = float(width.group(1)) if width else None
        report.figure("flow channel width", "%s um" % planned, planned is not None and planned <= CHANNEL_LIMIT,
                      "<= %.0f um" % CHANNEL_LIMIT)
        report.figure("flow channel limit", "%s um" % (limit.group(1) if limit else None),
                      limit is not None and float(limit.group(1)) == CHANNEL_LIMIT, "%.0f um" % CHANNEL_LIMIT)


def utilization(report, level, design, floorplan, sizes):
    def area(components, with_taps):
        cells = macros = 0.0
        for master, _ in components.values():
            width, height = sizes[master]
            if width * height > 100:
                macros += width * height
            elif with_taps or not master.startswith("TAPCELL"):
                cells += width * height
        return cells, macros

    def core(rows):
        if not rows:
            return 0.0
        width = max(row[2] for row in rows) - min(row[0] for row in rows)
        height = max(row[1] for row in rows) - min(row[1] for row in rows) + 0.27
        return width * height

    if level in STARTING_UTILIZATION:
        cells, macros = area(floorplan.components, False)
        core_area = core(floorplan.rows)
        value = 100 * (cells + macros) / core_area
        target = STARTING_UTILIZATION[level]
        report.figure("starting utilization", "%.1f%%" % value,
                      target - UTILIZATION_BELOW <= value <= target + UTILIZATION_ABOVE,
                      "%.0f%% -%.1f/+%.1f" % (target, UTILIZATION_BELOW, UTILIZATION_ABOVE))
    cells, macros = area(design.components, True)
    x0, y0, x1, y1 = design.die
    print("%-44s %.1f%% of the core, %.1f um2 cells and taps, %.1f um2 macros" % (
        "placed utilization", 100 * (cells + macros) / core(floorplan.rows), cells, macros))


def macros_of(design, sizes):
    return sorted(name for name, (master, _) in design.components.items()
                  if sizes[master][0] * sizes[master][1] > 100)


def keep_outs(report, design, sizes):
    blocks = [placed_box(design, sizes, name) for name in macros_of(design, sizes)]
    halos = [(x0 - HALO + 0.001, y0 - HALO + 0.001, x1 + HALO - 0.001, y1 + HALO - 0.001) for x0, y0, x1, y1 in blocks]
    intruders = 0
    for name, (master, location) in design.components.items():
        if sizes[master][0] * sizes[master][1] > 100 or location is None:
            continue
        cell = placed_box(design, sizes, name)
        if any(overlap(cell, halo) for halo in halos):
            intruders += 1
    report.figure("cells inside macro halos", intruders, intruders == 0, "%.2f um halo" % HALO)


def pin_layers(report, level, design):
    wrong = sorted(name for name, (use, layers, _) in design.pins.items()
                   if use not in ("POWER", "GROUND") and not set(layers) <= PIN_LAYERS[level])
    report.figure("signal pins off %s" % "/".join(sorted(PIN_LAYERS[level])), len(wrong), not wrong,
                  ", ".join(wrong[:3]))
    supply = set()
    for use, layers, _ in design.pins.values():
        if use in ("POWER", "GROUND"):
            supply |= set(layers)
    used = supply | design.supply_layers
    highest = max(used, key=lambda layer: int(layer[1:])) if used else "none"
    report.figure("highest supply layer", highest,
                  used and int(highest[1:]) <= int(SUPPLY_TOP_LAYER[level][1:]), "%s at most" % SUPPLY_TOP_LAYER[level])


def pin_sides(report, level, design):
    x0, y0, x1, y1 = design.die
    width = x1 - x0
    wrong = []

    def expect(pattern, side, low=None, high=None, axis=0):
        matched = 0
        for name, (use, _, location) in design.pins.items():
            if use in ("POWER", "GROUND") or not re.fullmatch(pattern, name):
                continue
            matched += 1
            if location is None or edge_of(design, location) != side:
                wrong.append(name)
            elif low is not None and not low <= location[axis] <= high:
                wrong.append(name)
        if matched == 0:
            wrong.append("no port matches %s" % pattern)

    if level == "txg_slice":
        middle = width / 2
        expect(r"bc_.*", "south", x0, middle)
        expect(r"(rr|pc|rq)_.*", "south", middle, x1)
        expect(r"clk", "south", middle - 1.0, middle + 1.0)
        expect(r"rst_n|scan_.*", "south")
    elif level == "txg_combine":
        for copy, side in enumerate(("north", "north", "south", "south")):
            expect(r"(pc|rq|rr)%d_.*" % copy, side)
        expect(r"ob_.*", "east")
        expect(r"(jf|tw|lf|tf)_.*|seg_retire|busy", "west")
        expect(r"clk", "north")
    else:
        combine = placed_box(design, design.sizes, "u_combine")
        middle = width / 2
        expect(r"rd_.*", "west", combine[1], combine[3], 1)
        expect(r"tx_.*", "east", combine[1], combine[3], 1)
        expect(r"(desc|cr|apb)_.*|pclk|presetn|rst_n|scan_out.*", "north")
        expect(r"clk", "north", middle - 0.5, middle + 0.5)
        expect(r"scan_in.*|scan_en", "south")
    report.figure("pins off their planned side", len(wrong), not wrong, ", ".join(wrong[:3]))


def register_file_pairs(report, level, design, sizes):
    master = "fakeregfile_128x64" if level == "txg_slice" else "fakeregfile_64x64"
    count = 8 if level == "txg_slice" else 4
    # Pairs are neighbours in order of rows, then of columns.
    names = sorted((name for name, (cell, _) in design.components.items() if cell == master),
                   key=lambda name: (design.components[name][1][1], design.components[name][1][0]))
    report.figure("%s count" % master, len(names), len(names) == count, "%d" % count)
    faults = []
    for left, right in zip(names[::2], names[1::2]):
        left_box = placed_box(design, sizes, left)
        right_box = placed_box(design, sizes, right)
        if design.components[left][1][2] != "FN" or design.components[right][1][2] != "N":
            faults.append("%s %s not MY then R0" % (left, right))
        if left_box[1] != right_box[1] or right_box[0] - left_box[2] <= 0:
            faults.append("%s %s not side by side" % (left, right))
    x0, y0, x1, y1 = design.die
    for name in names:
        box = placed_box(design, sizes, name)
        if level == "txg_slice" and y1 - box[3] > 2.0:
            faults.append("%s off the outer edge" % name)
        if level == "txg_combine" and box[2] > (x0 + x1) / 2:
            faults.append("%s off the west half" % name)
    report.figure("mirrored pairs facing their channel", len(faults), not faults, "; ".join(faults[:2]))


def partitions(report, design, sizes, build):
    x0, y0, x1, y1 = design.die
    report.figure("top die", "%.3f x %.3f um" % (x1 - x0, y1 - y0), abs((x1 - x0) - (y1 - y0)) < 0.001, "square")
    boxes = {}
    for name, (orientation, side, half) in PARTITION_PLACES.items():
        box = placed_box(design, sizes, name)
        boxes[name] = box
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        actual = design.components[name][1][2]
        quadrant = ("west" if centre[0] < (x0 + x1) / 2 else "east", "south" if centre[1] < (y0 + y1) / 2 else "north")
        report.figure("%s place" % name, "%s %s %s" % (actual, *quadrant),
                      actual == orientation and quadrant == (side, half), "%s %s %s" % (orientation, side, half))
    combine = placed_box(design, sizes, "u_combine")
    boxes["u_combine"] = combine
    offset = max(abs((combine[0] + combine[2]) - (x0 + x1)) / 2, abs((combine[1] + combine[3]) - (y0 + y1)) / 2)
    report.figure("u_combine place", "%s, %.2f um off centre" % (design.components["u_combine"][1][2], offset),
                  design.components["u_combine"][1][2] == "N" and offset < 1.0, "N at the centre")

    # Channels between facing partitions
    channels = {
        "north slices": boxes["u_slice1"][0] - boxes["u_slice0"][2],
        "south slices": boxes["u_slice3"][0] - boxes["u_slice2"][2],
        "north slices to band": min(boxes["u_slice0"][1], boxes["u_slice1"][1]) - combine[3],
        "band to south slices": combine[1] - max(boxes["u_slice2"][3], boxes["u_slice3"][3]),
    }
    for name, gap in channels.items():
        report.figure("channel %s" % name, "%.3f um" % gap, 0 < gap <= CHANNEL_LIMIT, "<= %.0f um" % CHANNEL_LIMIT)

    # Slice ports straight across from the combine's
    slice_design = Design(build / "txg_slice" / "3_place.def")
    combine_design = Design(build / "txg_combine" / "3_place.def")
    slice_outline = (slice_design.die[2], slice_design.die[3])
    combine_outline = (combine_design.die[2], combine_design.die[3])
    worst = 0.0
    missing = 0
    for copy in range(4):
        name = "u_slice%d" % copy
        orientation = design.components[name][1][2]
        for port, (use, _, location) in slice_design.pins.items():
            partner = re.sub(r"^(pc|rq|rr)_", r"\g<1>%d_" % copy, port)
            if partner == port:
                continue
            if partner not in combine_design.pins:
                missing += 1
                continue
            here = to_top(location, boxes[name], orientation, slice_outline)
            there = to_top(combine_design.pins[partner][2], combine, "N", combine_outline)
            worst = max(worst, abs(here[0] - there[0]))
    report.figure("slice pins across from the combine", "%.3f um worst offset" % worst,
                  worst <= 0.05 and missing == 0, "0.05 um, %d ports unmatched" % missing)

    # Fences
    outside = 0
    members = 0
    for group, (instances, region) in sorted(design.groups.items()):
        fence = design.regions[region]
        area = 0.0
        for instance in instances:
            members += 1
            box = placed_box(design, sizes, instance)
            area += (box[2] - box[0]) * (box[3] - box[1])
            if box[0] < fence[0] - 0.001 or box[1] < fence[1] - 0.001 or box[2] > fence[2] + 0.001 or box[3] > fence[3] + 0.001:
                outside += 1
        print("%-44s %.1f%% of %.1f um2" % ("%s fence utilization" % group, 100 * area / (
            (fence[2] - fence[0]) * (fence[3] - fence[1])), (fence[2] - fence[0]) * (fence[3] - fence[1])))
    report.figure("fenced cells outside their fence", "%d of %d" % (outside, members),
                  outside == 0 and members > 0 and len(design.groups) == 2, "west and east band parts")


def scan_chains(report, design, require):
    pins = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pins[(instance, pin)] = net

    def downstream(net):
        """Nets reached from a net through buffers and inverters, and the scan inputs on them."""
        reached = set()
        inputs = []
        frontier = [net]
        while frontier:
            net = frontier.pop()
            if net is None or net in reached:
                continue
            reached.add(net)
            for instance, pin in design.nets.get(net, []):
                master = design.components.get(instance, ("", None))[0]
                if pin == "SI" and master.startswith("SDFH"):
                    inputs.append(instance)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    frontier.append(pins.get((instance, "Y")))
        return reached, inputs

    flops = [name for name, (master, _) in design.components.items() if master.startswith("SDFH")]
    enable_tree, _ = downstream(pins.get(("PIN", "scan_en")))
    waiting = [flop for flop in flops if pins.get((flop, "SI")) in enable_tree]
    if len(waiting) == len(flops):
        report.figure("scan chains", "not stitched, %d flops" % len(flops), not require, "%d flops at most" % CHAIN_LIMIT)
        return

    # Each flop's QN leads, through buffers and inverters, to the next SI.
    following = {}
    for flop in flops:
        _, inputs = downstream(pins.get((flop, "QN")))
        if inputs:
            following[flop] = inputs[0]
    leading = set(following.values())
    lengths = []
    for start in (flop for flop in flops if flop not in leading):
        length = 1
        flop = start
        while flop in following and length <= len(flops):
            flop = following[flop]
            length += 1
        lengths.append(length)
    longest = max(lengths) if lengths else 0
    report.figure("scan chains", "%d chains, longest %d, %d flops unstitched" % (len(lengths), longest, len(waiting)),
                  0 < longest <= CHAIN_LIMIT and not waiting, "%d flops at most" % CHAIN_LIMIT)


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed level to the floorplan and scan targets of the specification.")
    parser.add_argument("level", choices=["txg_slice", "txg_combine", "txg_top"])
    parser.add_argument("--build", default="build", help="folder holding one folder per level")
    parser.add_argument("--def", dest="placed", help="placed DEF to check (default: BUILD/LEVEL/3_place.def)")
    parser.add_argument("--require-chains", action="store_true", help="fail while the scan chains are unstitched")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    placed = Path(arguments.placed or build / arguments.level / "3_place.def")
    floorplan = build / arguments.level / "2_1_floorplan.def"
    lefs = [KIT / "lef" / name for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
    if arguments.level == "txg_top":
        lefs += [build / name / ("%s.lef" % name) for name in ("txg_slice", "txg_combine")]
    for path in [placed, floorplan] + lefs:
        if not path.exists():
            print("check_floorplan: %s is missing, so the check cannot run" % path)
            return 1

    sizes = lef_sizes(lefs)
    design = Design(placed)
    design.sizes = sizes
    print("%s: %s" % (arguments.level, placed))
    report = Report()
    settings(report, arguments.level)
    utilization(report, arguments.level, design, Design(floorplan), sizes)
    keep_outs(report, design, sizes)
    pin_layers(report, arguments.level, design)
    pin_sides(report, arguments.level, design)
    if arguments.level == "txg_top":
        partitions(report, design, sizes, build)
    else:
        register_file_pairs(report, arguments.level, design, sizes)
    scan_chains(report, design, arguments.require_chains)
    if report.failures:
        print("check_floorplan: %d targets missed" % report.failures)
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
