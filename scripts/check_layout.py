#!/usr/bin/env python3
"""Hold one thurso_rbu database to the layout targets that sign-off does not measure."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_RESULTS = os.path.join(ROOT, "build/flow/results/asap7/thurso_rbu/base")
TCL = os.path.join(ROOT, "scripts", "check_layout.tcl")

SLVT_SHARE = 0.25               # SLVT cells over standard cells, at most
HOLD_AREA_SHARE = 0.08          # hold cells over standard-cell area, under
CLOCK_SLEW = 60.0               # ps at SS on register, clock gate, SRAM and clock tree buffer input pins
B0_HOLD_SLACK = 5.0             # ps at FF, A0 constraints
B0_DATA_SLEW = 90.0             # ps at SS
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"M8", "M9"}
WORST = 10
TIMEOUT = 3 * 3600
SECTIONS = {"cells": ["cells"], "layers": ["layers"],
            "timing": ["parasitics", "clock", "hold", "transition"]}

NAME = r"(\S+)"
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)"
COUNT = r"([0-9]+)"
RECORDS = {
    "cells": re.compile(rf"^(macro|physical|hold_named|standard) {NAME} {NAME} {COUNT} {NUMBER}$"),
    "layers": re.compile(rf"^(?:routed_nets {COUNT}|layer (signal|clock|supply) {NAME} {COUNT} {COUNT} {NAME})$"),
    "parasitics": re.compile(rf"^parasitics (spef {NAME}|global_routing|placement)$"),
    "clock": re.compile(rf"^(?:instances (register|clock_gate|sram|tree) {COUNT}"
                        rf"|pin (register|clock_gate|sram|tree) {NAME} {NUMBER})$"),
    "hold": re.compile(rf"^endpoint {NAME} {NUMBER} {NAME}$"),
    "transition": re.compile(rf"^net {NAME} {NUMBER} {NAME}$"),
}


class ParseError(Exception):
    pass


def parse(text, wanted):
    """Records of the Tcl script's output by section; any stray line is an error."""
    lines = text.splitlines()
    sections = {}
    current = None
    database = None
    done = False
    for number, line in enumerate(lines, 1):
        if done:
            raise ParseError(f"line {number} after 'done': {line!r}")
        if current is None:
            match = re.match(r"^(?:database (\S+)|section (\w+)|(done))$", line)
            if not match:
                raise ParseError(f"line {number} outside a section: {line!r}")
            if match.group(1):
                database = match.group(1)
            elif match.group(2):
                current = match.group(2)
                if current not in RECORDS:
                    raise ParseError(f"line {number}: unknown section {current}")
                if current in sections:
                    raise ParseError(f"line {number}: section {current} twice")
                sections[current] = []
            else:
                done = True
            continue
        if line == f"end {current}":
            current = None
            continue
        match = RECORDS[current].match(line)
        if not match:
            raise ParseError(f"line {number} in section {current} not understood: {line!r}")
        sections[current].append(line.split())
    if current is not None:
        raise ParseError(f"section {current} has no end")
    if not done:
        raise ParseError("the output stops before 'done'")
    if database is None:
        raise ParseError("no database line")
    missing = [name for name in wanted if name not in sections]
    if missing:
        raise ParseError(f"sections missing: {', '.join(missing)}")
    return database, sections


def stage_number(stage):
    match = re.match(r"^([0-9])_", stage)
    if not match:
        raise ParseError(f"stage {stage} has no stage number")
    return int(match.group(1))


def stage_is_routed(stage):
    major = stage_number(stage)
    return major > 5 or (major == 5 and not stage.startswith("5_1_"))


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []
        self.not_run = []

    def say(self, line):
        self.lines.append(line)

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|SRAM|L|R)$", master)
    return match.group(1) if match else None


def check_cells(report, records):
    standard = [(master, int(count), float(area)) for kind, master, _, count, area in records
                if kind in ("standard", "hold_named")]
    named = [(master, int(count), float(area)) for kind, master, _, count, area in records if kind == "hold_named"]
    physical = [(master, kind_class, int(count)) for kind, master, kind_class, count, _ in records if kind == "physical"]
    macros = sum(int(count) for kind, _, _, count, _ in records if kind == "macro")
    cells = sum(count for _, count, _ in standard)
    area = sum(area for _, _, area in standard)
    if not report.check(cells > 0, "cells: the database holds no standard cells"):
        return

    unknown = sorted({master for master, _, _ in standard if flavour(master) is None})
    report.check(not unknown, f"SLVT share: {len(unknown)} masters of no known flavour, e.g. {unknown[:3]}")
    slvt = sum(count for master, count, _ in standard if flavour(master) == "SL")
    share = slvt / cells
    excluded = ", ".join(f"{master} {count}" for master, _, count in physical) or "none"
    report.say(f"SLVT share: {slvt} of {cells} standard cells ({100 * share:.2f}%, target at most"
               f" {100 * SLVT_SHARE:.0f}%), counted by instance. Not counted: the {macros} macros and the physical-only cells"
               f" (taps, fillers and decaps: {excluded}), because they have no logic function and"
               f" take no part in any path's timing.")
    report.check(share <= SLVT_SHARE, f"SLVT share: {100 * share:.2f}% of standard cells is over {100 * SLVT_SHARE:.0f}%")

    delay = [(master, int(count), float(cell_area)) for kind, master, _, count, cell_area in records
             if kind == "standard" and master.startswith("HB")]
    hold_cells = sum(count for _, count, _ in named + delay)
    hold_area = sum(cell_area for _, _, cell_area in named + delay)
    hold_share = hold_area / area
    report.say(f"hold cells: {hold_cells} cells ({sum(count for _, count, _ in named)} named hold*,"
               f" {sum(count for _, count, _ in delay)} other HB delay cells), {hold_area:.2f} um2, which is"
               f" {100 * hold_share:.2f}% of the {area:.2f} um2 of standard cells (target under"
               f" {100 * HOLD_AREA_SHARE:.0f}%). Physical-only cells and macros are not in the total.")
    report.check(hold_share < HOLD_AREA_SHARE,
                 f"hold cells: {100 * hold_share:.2f}% of standard-cell area is not under {100 * HOLD_AREA_SHARE:.0f}%")


def check_layers(report, records, stage, allow_unrouted, database):
    routed = int(next(record[1] for record in records if record[0] == "routed_nets"))
    if routed == 0:
        if allow_unrouted and not stage_is_routed(stage):
            report.say(f"routing layers: not run, no routed wires at stage {stage}, which is before routing")
        else:
            report.not_run.append(f"routing layers: no routed wires in {database}")
        return
    uses = [(kind, layer, int(shapes), int(nets), example) for _, kind, layer, shapes, nets, example in
            (record for record in records if record[0] == "layer")]
    for kind, layer, shapes, nets, example in uses:
        allowed = SUPPLY_LAYERS if kind == "supply" else SIGNAL_LAYERS
        report.check(layer in allowed, f"routing layers: {nets} {kind} nets have {shapes} shapes on {layer},"
                                       f" e.g. {example}")
    found = {kind: sorted({layer for use_kind, layer, *_ in uses if use_kind == kind}) for kind in ("signal", "clock", "supply")}
    report.say(f"routing layers: {routed} routed nets; signal on {' '.join(found['signal']) or 'none'},"
               f" clock on {' '.join(found['clock']) or 'none'}, supply on {' '.join(found['supply']) or 'none'}")


def parasitics_of(report, records, stage):
    source = records[0][1]
    text = {"spef": f"SPEF {records[0][2] if len(records[0]) > 2 else ''}",
            "global_routing": "estimated from global routing",
            "placement": "estimated from placement"}[source]
    report.say(f"parasitics: {text.strip()}")
    if source == "placement" and stage_is_routed(stage):
        report.not_run.append(f"timing: stage {stage} is routed but has no SPEF and no global routes,"
                              f" so only placement parasitics were at hand")
        return None
    return text.strip()


def check_clock(report, records):
    counts = {record[1]: int(record[2]) for record in records if record[0] == "instances"}
    pins = [(record[1], record[2], float(record[3])) for record in records if record[0] == "pin"]
    for kind, label in (("register", "register"), ("clock_gate", "clock gate"), ("sram", "SRAM"),
                        ("tree", "clock tree buffer")):
        found = [(slew, name) for pin_kind, name, slew in pins if pin_kind == kind]
        report.check(len(found) == counts.get(kind, 0),
                     f"clock transition: {len(found)} {label} clock pins for {counts.get(kind, 0)} {label} cells")
        if not found:
            report.check(kind != "register", "clock transition: no register clock pins")
            continue
        over = sorted((item for item in found if item[0] > CLOCK_SLEW), reverse=True)
        worst = max(found)
        report.say(f"clock transition at SS: {len(found)} {label} clock pins, worst {worst[0]:.1f} ps at {worst[1]},"
                   f" {len(over)} over the target of {CLOCK_SLEW:.0f} ps")
        report.check(not over, f"clock transition: {len(over)} {label} clock pins over {CLOCK_SLEW:.0f} ps at SS,"
                               f" worst " + ", ".join(f"{name} {slew:.1f} ps" for slew, name in over[:WORST]))


def b0_candidates(report, sections, database, stage, parasitics, commit):
    endpoints = {}
    for _, pin, slack, clock in sections["hold"]:
        slack = float(slack)
        if slack < B0_HOLD_SLACK and (pin not in endpoints or slack < endpoints[pin][0]):
            endpoints[pin] = (slack, clock)
    nets = [(float(slew), net, pin) for _, net, slew, pin in sections["transition"] if float(slew) > B0_DATA_SLEW]
    hold = sorted((slack, pin, clock) for pin, (slack, clock) in endpoints.items())
    nets.sort(reverse=True)
    report.say(f"B0 candidates: {len(hold)} endpoints with hold slack under {B0_HOLD_SLACK:.0f} ps at FF,"
               f" {len(nets)} data nets over {B0_DATA_SLEW:.0f} ps at SS")
    lines = [f"B0 candidates of {database}",
             f"stage {stage}, commit {commit}, parasitics {parasitics}",
             "constraints constraints/func.sdc (A0 figures), clocks propagated",
             "",
             f"endpoints with hold slack under {B0_HOLD_SLACK:.0f} ps at FF: {len(hold)}"]
    lines += [f"  {slack:9.2f} ps  {clock:6}  {pin}" for slack, pin, clock in hold[:WORST]]
    lines += ["", f"data nets with transition over {B0_DATA_SLEW:.0f} ps at SS: {len(nets)}"]
    lines += [f"  {slew:9.1f} ps  {net}  (at {pin})" for slew, net, pin in nets[:WORST]]
    return "\n".join(lines) + "\n"


def run_tcl(args, facts, log, sections):
    env = dict(os.environ, LAYOUT_DB=args.database, LAYOUT_OUT=facts, LAYOUT_SECTIONS=" ".join(sections),
               LAYOUT_SDC=args.sdc, LAYOUT_SPEF=args.spef or "",
               LAYOUT_HOLD_FLOOR=str(B0_HOLD_SLACK), LAYOUT_SLEW_FLOOR=str(B0_DATA_SLEW))
    # The flow's setting that leaves scan_en unconstrained; sign-off times
    # func with scan_en held at 0, and so do we.
    env.pop("THURSO_SCAN_FREE", None)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), TCL]
    with open(log, "w") as output:
        try:
            run = subprocess.run(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT,
                                 timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            raise ParseError(f"openroad took more than {TIMEOUT} s, see {log}")
    with open(log) as text:
        errors = [line.strip() for line in text if line.startswith("[ERROR") or line.startswith("Error")]
    if run.returncode != 0 or errors:
        raise ParseError(f"openroad ended with status {run.returncode} {errors[:3]}, see {log}")


def commit_of():
    run = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True)
    commit = run.stdout.strip() or "unknown"
    return commit + (" with local changes" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default=DEFAULT_RESULTS, help="the flow's results folder")
    parser.add_argument("--stage", default="6_final", help="database stage, e.g. 3_place or 6_final")
    parser.add_argument("--database", help="database (default: STAGE.odb in results)")
    parser.add_argument("--spef", help="parasitics (default: STAGE.spef in results, if the flow wrote one)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--out", help="output folder (default: build/layout_checks/VARIANT/STAGE)")
    parser.add_argument("--only", default="cells,layers,timing", help="sections: cells, layers, timing")
    parser.add_argument("--allow-unrouted", action="store_true",
                        help="before routing, accept a database without routed wires")
    parser.add_argument("--facts", help="judge this output of check_layout.tcl instead of running it")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    args.database = args.database or os.path.join(args.results, f"{args.stage}.odb")
    if args.spef is None:
        spef = os.path.join(args.results, f"{args.stage}.spef")
        args.spef = spef if os.path.exists(spef) else ""
    out = args.out or os.path.join(ROOT, "build", "layout_checks",
                                   os.path.basename(os.path.normpath(args.results)), args.stage)
    os.makedirs(out, exist_ok=True)
    groups = [group.strip() for group in args.only.split(",") if group.strip()]
    unknown = [group for group in groups if group not in SECTIONS]
    if unknown or not groups:
        parser.error(f"--only takes cells, layers and timing, not {unknown}")
    wanted = [section for group in groups for section in SECTIONS[group]]

    report = Report()
    try:
        facts = args.facts
        if facts is None:
            if not os.path.exists(args.database):
                raise ParseError(f"{args.database} is missing")
            facts = os.path.join(out, "facts.txt")
            run_tcl(args, facts, os.path.join(out, "openroad.log"), groups)
        with open(facts) as text:
            database, sections = parse(text.read(), wanted)
        report.say(f"database {database}, stage {args.stage}")
        if "cells" in sections:
            check_cells(report, sections["cells"])
        if "layers" in sections:
            check_layers(report, sections["layers"], args.stage, args.allow_unrouted, database)
        if "parasitics" in sections:
            parasitics = parasitics_of(report, sections["parasitics"], args.stage)
            if stage_number(args.stage) < 4:
                report.say(f"timing: stage {args.stage} is before the clock tree, so the clock pins see"
                           f" unbuffered clock nets and hold is timed on them")
            if parasitics:
                check_clock(report, sections["clock"])
                rpt = b0_candidates(report, sections, database, args.stage, parasitics, commit_of())
                with open(os.path.join(out, "b0_candidates.rpt"), "w") as text:
                    text.write(rpt)
                report.say(f"B0 candidate report: {os.path.join(out, 'b0_candidates.rpt')}")
    except (ParseError, OSError, StopIteration, IndexError, KeyError, ValueError) as error:
        report.not_run.append(f"check_layout could not read its figures: {error}")

    lines = report.lines + [f"FAIL {failure}" for failure in report.failures] \
        + [f"NOT RUN {item}" for item in report.not_run]
    verdict = "FAIL" if report.failures or report.not_run else "PASS"
    lines.append(f"check_layout: {verdict} ({len(report.failures)} failures, {len(report.not_run)} not run)")
    with open(os.path.join(out, "summary.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
