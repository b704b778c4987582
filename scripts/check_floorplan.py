#!/usr/bin/env python3
"""Hold the placed thurso_rbu and its flow settings to the floorplan and scan plan."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "scripts"))
import outline  # noqa: E402

DEFAULT_RESULTS = os.path.join(ROOT, "build/flow/results/asap7/thurso_rbu/base")
DEFAULT_OBJECTS = os.path.join(ROOT, "build/flow/objects/asap7/thurso_rbu/base")

UTILIZATION = (0.51, 0.53)      # cells and macros over the L-shaped core, at floorplan
HALO = 2.0                      # um of keep-out round every macro
CHANNEL = (14.0, 16.0)          # um between the two macros of a pair
TOLERANCE = 0.01                # um
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAINS = 16


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def facts_of(database):
    """Dump a database with flow/scripts/floorplan_facts.tcl and read it back."""
    with tempfile.TemporaryDirectory() as folder:
        out = os.path.join(folder, "facts.json")
        env = dict(os.environ, FACTS_DB=database, FACTS_OUT=out)
        script = os.path.join(ROOT, "flow", "scripts", "floorplan_facts.tcl")
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(out):
            raise SystemExit(f"check_floorplan: could not read {database}:\n{run.stdout}{run.stderr}")
        with open(out) as text:
            return json.load(text)


def make_variables(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def check_settings(report, config):
    """Routing layers and flow settings in the ORFS configuration."""
    settings = make_variables(config)
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    report.check(settings.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
                 f"settings: MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')} is no signal layer")
    report.check(settings.get("SKIP_CTS_REPAIR_TIMING") == "1",
                 "settings: SKIP_CTS_REPAIR_TIMING must be 1 so the SDC is read again after the tree")
    report.check(settings.get("CORNERS", "").split() == ["slow", "fast"],
                 "settings: CORNERS must be slow fast")
    for hook in ("POST_FLOORPLAN_TCL", "POST_GLOBAL_PLACE_TCL", "PDN_TCL"):
        report.check(hook in settings, f"settings: {hook} is not set")
    return settings


def inside(box, outer, tolerance=TOLERANCE):
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(report, facts, shape):
    width, height, notch_x, notch_y, margin = shape
    die, _ = outline.polygons(width, height, notch_x, notch_y, margin)
    expected = sorted(zip(die[0::2], die[1::2]))
    found = sorted({(round(x, 3), round(y, 3)) for x, y in facts["die"]})
    report.check(len(found) == 6 and all(abs(a - b) < TOLERANCE for p, q in zip(expected, found) for a, b in zip(p, q)),
                 f"outline: the die is {found}, not the six-point L {expected}")


def core_l_area(shape):
    width, height, notch_x, notch_y, margin = shape
    return outline.core_area(width, height, notch_x, notch_y, margin)


def check_utilization(report, facts, shape):
    cells = sum(inst["area"] for inst in facts["instances"]
                if not inst["block"] and not inst["master"].startswith("TAPCELL"))
    macros = sum(inst["area"] for inst in facts["instances"] if inst["block"])
    utilization = (cells + macros) / core_l_area(shape)
    report.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization: cells and macros fill {100 * utilization:.1f}% of the L at floorplan,"
                 f" not {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")
    return utilization


def macro_table(facts):
    macros = {}
    for inst in facts["instances"]:
        if not inst["block"]:
            continue
        name = inst["name"]
        for pattern, kind in ((r"^u_port([0-3])\.u_bitmap\.u_macro$", "bitmap"),
                              (r"^u_bank([0-3])\.u_table\.u_macro$", "table"),
                              (r"^u_copy\.u_line_(low|high)\.u_macro$", "line_")):
            match = re.match(pattern, name)
            if match:
                macros[kind + match.group(1)] = inst
    return macros


def check_macros(report, facts, shape):
    width, height, notch_x, notch_y, margin = shape
    macros = macro_table(facts)
    expected = [f"bitmap{i}" for i in range(4)] + [f"table{i}" for i in range(4)] + ["line_low", "line_high"]
    if not report.check(sorted(macros) == sorted(expected), f"macros: found {sorted(macros)}"):
        return
    core_top = height - margin
    core_right = width - margin
    notch_box = [notch_x - margin, notch_y - margin, width, height]
    for key, inst in macros.items():
        box = inst["box"]
        report.check(inst["status"] in ("FIRM", "LOCKED", "COVER"), f"macros: {inst['name']} is {inst['status']}, not fixed")
        report.check(inside(box, [margin, margin, core_right, core_top]) and not overlaps(box, notch_box),
                     f"macros: {inst['name']} at {box} is not inside the L-shaped core")
    for kind, row_edge in (("bitmap", "north"), ("table", "south")):
        for pair in (0, 1):
            left = macros[f"{kind}{2 * pair}"]
            right = macros[f"{kind}{2 * pair + 1}"]
            report.check(left["orient"] == "MY" and right["orient"] == "R0",
                         f"orientation: {kind} pair {pair} is {left['orient']} and {right['orient']}, not MY and R0")
            channel = right["box"][0] - left["box"][2]
            report.check(CHANNEL[0] <= channel <= CHANNEL[1],
                         f"macros: the {kind} pair {pair} channel is {channel:.2f} um wide")
        for index in range(4):
            box = macros[f"{kind}{index}"]["box"]
            if row_edge == "north":
                report.check(abs(box[3] - core_top) < 0.1, f"macros: bitmap {index} is not on the north edge")
            else:
                report.check(abs(box[1] - margin) < 0.1, f"macros: table {index} is not on the south edge")
            report.check(box[2] < notch_x - margin, f"macros: {kind} {index} reaches into the east part")
        xs = [macros[f"{kind}{index}"]["box"][0] for index in range(4)]
        report.check(xs == sorted(xs), f"macros: the {kind} row is not in order 0 to 3 from west to east")
    for half in ("low", "high"):
        inst = macros[f"line_{half}"]
        box = inst["box"]
        report.check(inst["orient"] == "R0", f"orientation: line buffer {half} is {inst['orient']}, not R0 (pins west)")
        report.check(abs(box[2] - core_right) < 0.1, f"macros: line buffer {half} is not against the east edge")
        report.check(box[3] <= notch_y - margin + TOLERANCE, f"macros: line buffer {half} is not below the notch")
    return macros


def check_keepouts(report, facts, macros):
    rows = facts["rows"]
    for inst in macros.values():
        box = inst["box"]
        halo = [box[0] - HALO + TOLERANCE, box[1] - HALO + TOLERANCE,
                box[2] + HALO - TOLERANCE, box[3] + HALO - TOLERANCE]
        near = [row for row in rows if overlaps(row, halo)]
        report.check(not near, f"keep-out: {len(near)} rows inside the {HALO} um halo of {inst['name']}")
    soft = [blockage["box"] for blockage in facts["blockages"] if blockage["soft"]]
    for kind in ("bitmap", "table"):
        for pair in (0, 1):
            left = macros[f"{kind}{2 * pair}"]["box"]
            right = macros[f"{kind}{2 * pair + 1}"]["box"]
            channel = [left[2] + HALO, max(left[1], right[1]), right[0] - HALO, min(left[3], right[3])]
            report.check(any(inside(channel, box, 0.1) for box in soft),
                         f"keep-out: no soft blockage over the {kind} pair {pair} channel")
    partial = [blockage for blockage in facts["blockages"] if 0 < blockage["max_density"] < 100]
    report.check(partial, "keep-out: no density limit at the inner corner")
    return partial


def check_corner(report, partial, shape):
    width, height, notch_x, notch_y, margin = shape
    corner = (notch_x - margin, notch_y - margin)
    report.check(any(box["box"][0] - TOLERANCE <= corner[0] <= box["box"][2] + TOLERANCE
                     and box["box"][1] - TOLERANCE <= corner[1] <= box["box"][3] + TOLERANCE for box in partial),
                 "keep-out: the density limit does not cover the inner corner")


def pin_side(box, shape):
    width, height, notch_x, notch_y, margin = shape
    if box[0] <= TOLERANCE:
        return "west"
    if box[1] <= TOLERANCE:
        return "south"
    if abs(box[3] - notch_y) <= TOLERANCE and box[0] >= notch_x - TOLERANCE:
        return "notch_south"
    if abs(box[2] - notch_x) <= TOLERANCE and box[1] >= notch_y - TOLERANCE:
        return "notch_west"
    return "elsewhere"


def expected_side(name):
    if re.match(r"^core[0-3]_", name):
        return "west", ("M4", "M6")
    if re.match(r"^axi_(ar|r)[a-z]+(\[|$)", name):
        return "notch_south", ("M5", "M7")
    if re.match(r"^axi_(aw|w|b)[a-z]+(\[|$)", name):
        return "notch_west", ("M4", "M6")
    return "south", ("M5", "M7")


def check_pins(report, facts, shape):
    lowest = {}
    highest = {}
    for pin in facts["pins"]:
        name = pin["name"]
        if name in ("VDD", "VSS"):
            report.check(pin["layer"] == "M9", f"pins: supply pin {name} on {pin['layer']}, not M9")
            continue
        side, layers = expected_side(name)
        found = pin_side(pin["box"], shape)
        report.check(found == side, f"pins: {name} is on the {found} edge, not the {side} edge")
        report.check(pin["layer"] in layers, f"pins: {name} is on {pin['layer']}, not {' or '.join(layers)}")
        core = re.match(r"^core([0-3])_", name)
        if core:
            index = int(core.group(1))
            lowest[index] = min(lowest.get(index, 1e9), pin["box"][1])
            highest[index] = max(highest.get(index, -1e9), pin["box"][3])
    for index in range(3):
        if index in lowest and index + 1 in highest:
            report.check(lowest[index] > highest[index + 1],
                         f"pins: core{index} ports are not all north of core{index + 1} ports")


def check_supply(report, facts, macros):
    macro_boxes = [[box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO]
                   for box in (inst["box"] for inst in macros.values())]
    layers = {}
    for wire in facts["supply"]:
        layers.setdefault(wire["layer"], 0)
        layers[wire["layer"]] += 1
        box = wire["box"]
        if wire["layer"] in ("M8", "M9") or max(box[2] - box[0], box[3] - box[1]) < 2.0:
            # straps on the top layers, or the pads of a via stack
            continue
        if wire["layer"] == "M5" and any(inside(wire["box"], box) for box in macro_boxes):
            continue
        report.check(False, f"grid: {wire['net']} strap on {wire['layer']} at {wire['box']} outside the M8 and M9 grid")
    report.check("M8" in layers and "M9" in layers, f"grid: straps found on {sorted(layers)}, not on M8 and M9")


def clock_of(nets, load_net, start, memo):
    """The clock port that reaches a net, through buffers, inverters and clock gates."""
    path = []
    net = start
    clock = None
    for _ in range(64):
        if net in memo:
            clock = memo[net]
            break
        path.append(net)
        drivers = nets.get(net, {}).get("drivers", [])
        if len(drivers) != 1:
            break
        driver = drivers[0]
        if driver.startswith("port:"):
            clock = driver[5:]
            break
        inst, pin = driver.rsplit("/", 1)
        net = load_net.get(f"{inst}/{'CLK' if pin == 'GCLK' else 'A'}")
        if net is None:
            break
    for name in path:
        memo[name] = clock
    return clock


def check_chains(report, facts):
    nets = facts["nets"]
    flops = {inst["name"]: inst for inst in facts["instances"] if inst["master"].startswith("SDF")}
    plain = [inst["name"] for inst in facts["instances"]
             if re.match(r"^(DFF|DHL|DLL|SDFL)", inst["master"])]
    report.check(not plain, f"scan: {len(plain)} registers are no scan flops, e.g. {plain[:3]}")

    load_net = {}
    driver_net = {}
    for name, net in nets.items():
        for load in net["loads"]:
            load_net[load] = name
        for driver in net["drivers"]:
            driver_net[driver] = name
    memo = {}

    def source_of(net):
        """The flop output or input port behind a net, through repair buffers."""
        for _ in range(64):
            drivers = nets.get(net, {}).get("drivers", [])
            if len(drivers) != 1:
                return None
            driver = drivers[0]
            if driver.startswith("port:"):
                return driver
            inst, pin = driver.rsplit("/", 1)
            if inst in flops:
                return inst
            if pin != "Y" or f"{inst}/A" not in load_net:
                return None
            net = load_net[f"{inst}/A"]
        return None

    # scan_en reaches every SE pin
    enable = [name for name, net in nets.items() if "port:scan_en" in net["drivers"]]
    enable_nets = set(enable)
    frontier = list(enable)
    while frontier:
        net = frontier.pop()
        for load in nets[net]["loads"]:
            inst, pin = load.rsplit("/", 1)
            output = driver_net.get(f"{inst}/Y")
            if pin == "A" and output and output not in enable_nets:
                enable_nets.add(output)
                frontier.append(output)
    loose = [name for name, inst in flops.items() if inst["pins"]["SE"] not in enable_nets]
    report.check(not loose, f"scan: {len(loose)} scan enables not driven by scan_en, e.g. {loose[:3]}")

    # Chains from scan_in[i] to scan_out[i]
    following = {}
    for name, inst in flops.items():
        following.setdefault(source_of(inst["pins"]["SI"]), []).append(name)
    lengths = {}
    stitched = set()
    for chain in range(CHAINS):
        ends = [name for name, net in nets.items() if f"port:scan_out[{chain}]" in net["loads"]]
        last = source_of(ends[0]) if len(ends) == 1 else None
        order = []
        current = f"port:scan_in[{chain}]"
        while len(following.get(current, [])) == 1 and current != last:
            current = following[current][0]
            if current in stitched:
                report.check(False, f"scan: {current} is in two chains")
                break
            order.append(current)
            stitched.add(current)
        if not report.check(order and current == last,
                            f"scan: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]"):
            continue
        lengths[chain] = len(order)
        clocks = {clock_of(nets, load_net, flops[flop]["pins"]["CLK"], memo) for flop in order}
        if chain == CHAINS - 1:
            report.check(clocks == {"hclk"}, f"scan: chain 15 holds registers of {sorted(map(str, clocks))}")
        else:
            report.check(clocks == {"clk"}, f"scan: chain {chain} holds registers of {sorted(map(str, clocks))}")
        report.check(not re.search(r"(^|\.)stage1(\\?\[[0-9]+\\?\])?(\$|$)", order[-1]),
                     f"scan: chain {chain} ends on the synchronizer first stage {order[-1]}")
    missing = set(flops) - stitched
    report.check(not missing, f"scan: {len(missing)} scan flops are in no chain, e.g. {sorted(missing)[:3]}")
    hclk = {name for name, inst in flops.items() if clock_of(nets, load_net, inst["pins"]["CLK"], memo) == "hclk"}
    report.check(lengths.get(CHAINS - 1) == len(hclk), "scan: chain 15 does not hold every hclk register")
    shared = [length for chain, length in lengths.items() if chain < CHAINS - 1]
    if shared:
        report.check(max(shared) - min(shared) <= 2,
                     f"scan: clk chains are not balanced, {min(shared)} to {max(shared)} flops")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default=DEFAULT_RESULTS, help="the flow's results folder")
    parser.add_argument("--objects", default=DEFAULT_OBJECTS, help="the flow's objects folder (outline.mk)")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--floorplan", help="floorplan database (default: 2_floorplan.odb in results)")
    parser.add_argument("--placed", help="placed database (default: 3_place.odb in results)")
    parser.add_argument("--settings-only", action="store_true", help="check the flow settings alone")
    args = parser.parse_args()

    report = Report()
    check_settings(report, args.config)
    summary = []
    if not args.settings_only:
        shape_file = os.path.join(args.objects, "outline.mk")
        if not os.path.exists(shape_file):
            raise SystemExit(f"check_floorplan: {shape_file} is missing")
        values = make_variables(shape_file)
        shape = tuple(float(values[key]) for key in ("THURSO_DIE_WIDTH", "THURSO_DIE_HEIGHT",
                                                      "THURSO_NOTCH_X", "THURSO_NOTCH_Y", "THURSO_CORE_MARGIN"))
        floorplan = facts_of(args.floorplan or os.path.join(args.results, "2_floorplan.odb"))
        utilization = check_utilization(report, floorplan, shape)
        placed = facts_of(args.placed or os.path.join(args.results, "3_place.odb"))
        check_outline(report, placed, shape)
        macros = check_macros(report, placed, shape)
        if macros:
            check_corner(report, check_keepouts(report, placed, macros), shape)
            check_supply(report, placed, macros)
        check_pins(report, placed, shape)
        lengths = check_chains(report, placed)
        summary.append(f"die {shape[0]:.2f} x {shape[1]:.2f} um, notch from ({shape[2]:.2f}, {shape[3]:.2f}),"
                       f" utilization {100 * utilization:.1f}% at floorplan")
        summary.append("chains " + " ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items())))
    for line in summary:
        print(line)
    for failure in report.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
