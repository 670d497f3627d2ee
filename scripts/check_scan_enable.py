#!/usr/bin/env python3
"""Slew, capacitance, fanout, depth and settling time of the scan_en and test_mode networks with both ports
free, at both corners, and the planned trees kept by every later stage; antenna diodes count as load but not
as fanout."""

import argparse
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_tools import ROOT, CheckFailed, guarded, openroad, report, require, require_extracted

NAME = "check-scan-enable"
CORNERS = ("slow", "fast")
PORTS = ("scan_en", "test_mode")
ANTENNA = "sg13g2_antennanp"
SECTIONS = ("max slew", "max capacitance")
NUMBER = r"-?[0-9.]+"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "arf_func.sdc")
    parser.add_argument("--spef", action="append", metavar="CORNER=FILE", required=True,
                        help="extracted parasitics of the database at each corner")
    parser.add_argument("--stage", action="append", metavar="NAME=ODB", required=True,
                        help="database of a stage from clock tree synthesis on, in flow order; the first holds "
                             "the planned trees")
    parser.add_argument("--max-levels", type=int,
                        help="deepest level allowed from a port to a pin; scan_tree_levels of the flow by default")
    parser.add_argument("--setup", type=Path, default=ROOT / "flow" / "arf" / "setup.tcl")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "flow" / "arf" / "views")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "scan_enable")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def flow_setting(setup, name):
    match = re.search(rf"^set {name} (\d+)\s*$", require(setup, "flow setup").read_text(), re.MULTILINE)
    if not match:
        raise CheckFailed(f"no {name} in {setup}")
    return int(match.group(1))


def violations(report):
    """Pins that the timer reports over a limit, as (section, pin, limit, value)."""
    found = []
    section = None
    for line in require(report, "limit report").read_text().splitlines():
        line = line.strip()
        if not line or set(line) == {"-"} or line.startswith("Pin "):
            continue
        if line in SECTIONS:
            section = line
            continue
        match = re.fullmatch(rf"(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+\(VIOLATED\)", line)
        if not match or section is None:
            raise CheckFailed(f"unparsed line '{line}' in {report}")
        found.append((section, match.group(1), float(match.group(2)), float(match.group(3))))
    return found


def measure(args, odb, corner, spef):
    log = args.out.resolve() / f"{corner}.log"
    text = openroad(ROOT / "scripts" / "check_scan_enable.tcl", log, args.timeout, args.threads,
                    CHECK_ODB=odb.resolve(), CHECK_SDC=args.sdc.resolve(), CHECK_CORNER=corner,
                    CHECK_SPEF=spef, CHECK_REQUIRE_SPEF=1, CHECK_OUT=args.out.resolve(),
                    VIEWS_DIR=args.views.resolve())
    networks = {port: {"nets": {}, "sinks": {}, "levels": {}, "repeaters": set(), "arrivals": {}} for port in PORTS}
    patterns = {
        "net": rf"net (\S+) (\S+) fanout (\d+) level (\d+)",
        "sink": rf"sink (\S+) (\S+) level (\d+) slew ({NUMBER})",
        "repeater": r"repeater (\S+) (\S+)",
        "load": rf"load (\S+) (\S+) arrival ({NUMBER})",
    }
    for line in text.splitlines():
        kind = line.split(" ", 1)[0]
        if kind not in patterns:
            continue
        match = re.fullmatch(patterns[kind], line)
        if not match or match.group(1) not in networks:
            raise CheckFailed(f"unparsed line '{line}' in {log}")
        network = networks[match.group(1)]
        if kind == "net":
            network["nets"][match.group(2)] = int(match.group(3))
        elif kind == "sink":
            network["sinks"][match.group(2)] = float(match.group(4))
            network["levels"][match.group(2)] = int(match.group(3))
        elif kind == "repeater":
            network["repeaters"].add(match.group(2))
        else:
            network["arrivals"][match.group(2)] = float(match.group(3))
    limits = re.search(r"^limits (\S+)$", text, re.MULTILINE)
    fanout_limit = re.search(r"^fanout_limit ([0-9.]+)$", text, re.MULTILINE)
    if not limits or not fanout_limit:
        raise CheckFailed(f"no limit report in {log}")
    for port, network in networks.items():
        if not network["nets"] or not network["sinks"]:
            raise CheckFailed(f"no {port} network in {log}")
        if not network["arrivals"]:
            raise CheckFailed(f"no arrival measured at a {port} load in {log}")

    # slew is reported at the loads, capacitance and fanout at the driver: the port or a repeater
    misses = violations(Path(limits.group(1)))
    for port, network in networks.items():
        network["misses"] = [item for item in misses if item[1] in network["sinks"] or item[1] == port
                             or item[1].rsplit("/", 1)[0] in network["repeaters"]]
        network["misses"] += [("max fanout", net, float(fanout_limit.group(1)), fanout)
                              for net, fanout in network["nets"].items() if fanout > float(fanout_limit.group(1))]
    return networks


def stage_cells(args, stage, odb):
    """Repeaters and diodes on each port's network in a stage database, by name, and the count of other loads."""
    log = args.out.resolve() / f"stage_{stage}.log"
    text = openroad(ROOT / "scripts" / "check_scan_enable.tcl", log, args.timeout, 1, CHECK_STAGE_ODB=odb.resolve())
    found = {port: {"cells": {}, "loads": None} for port in PORTS}
    for line in text.splitlines():
        if line.startswith("cell "):
            match = re.fullmatch(r"cell (\S+) (\S+) (\S+)", line)
            if not match or match.group(1) not in found:
                raise CheckFailed(f"unparsed line '{line}' in {log}")
            found[match.group(1)]["cells"][match.group(2)] = match.group(3)
        elif line.startswith("loads "):
            match = re.fullmatch(r"loads (\S+) (\d+)", line)
            if not match or match.group(1) not in found:
                raise CheckFailed(f"unparsed line '{line}' in {log}")
            found[match.group(1)]["loads"] = int(match.group(2))
    for port, cells in found.items():
        if cells["loads"] is None:
            raise CheckFailed(f"no {port} network in {log}")
    return found


def planned_cells(first, port):
    """The port's tree buffers in the first stage, or all its cells there where the flow built no tree."""
    cells = first[port]["cells"]
    tree = {name: master for name, master in cells.items() if re.fullmatch(rf"{port}_tree_\d+", name)}
    return tree or dict(cells)


def compare_stages(stages):
    """Cells that each stage adds to, resizes in or removes from the planned networks of the first stage."""
    first = next(iter(stages.values()))
    changes = {}
    for stage, found in stages.items():
        for port in PORTS:
            planned = planned_cells(first, port)
            cells = found[port]["cells"]
            changes[stage, port] = {
                "planned": sorted(name for name in cells if name in planned),
                # the router's antenna repair may put a diode on a planned net; it loads the net, which
                # the slew and settling figures hold, but changes no repeater
                "added": sorted(name for name in cells if name not in planned and cells[name] != ANTENNA),
                "diodes": sorted(name for name in cells if name not in planned and cells[name] == ANTENNA),
                "resized": sorted(name for name in cells if name in planned and cells[name] != planned[name]),
                "removed": sorted(name for name in planned if name not in cells),
                "loads": found[port]["loads"],
                "cells": cells,
            }
    return changes


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def check():
    args = arguments()
    odb = require(args.odb, "database")
    require(args.sdc, "constraints")
    max_levels = args.max_levels if args.max_levels is not None else flow_setting(args.setup, "scan_tree_levels")
    tree_loads = flow_setting(args.setup, "scan_tree_loads")
    spefs = {}
    for entry in args.spef:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            raise CheckFailed(f"--spef {entry}: give CORNER=FILE with a corner of {', '.join(CORNERS)}")
        require_extracted(Path(path), odb)
        spefs[corner] = Path(path).resolve()
    if set(spefs) != set(CORNERS):
        raise CheckFailed(f"parasitics needed at {', '.join(CORNERS)}, given {', '.join(spefs) or 'none'}")
    stage_databases = {}
    for entry in args.stage:
        stage, _, path = entry.partition("=")
        if not stage or not path or stage in stage_databases:
            raise CheckFailed(f"--stage {entry}: give NAME=ODB, once for each stage")
        stage_databases[stage] = require(path, f"{stage} database")
    args.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(len(CORNERS) + len(stage_databases)) as pool:
        timing = {corner: pool.submit(measure, args, odb, corner, spefs[corner]) for corner in CORNERS}
        walks = {stage: pool.submit(stage_cells, args, stage, path) for stage, path in stage_databases.items()}
        results = {corner: future.result() for corner, future in timing.items()}
        stages = {stage: future.result() for stage, future in walks.items()}

    passed = True
    failures = []
    for corner, networks in results.items():
        for port, network in networks.items():
            worst_pin, worst = max(network["sinks"].items(), key=lambda item: item[1])
            print(f"{corner} {port}: {len(network['nets'])} nets, {len(network['repeaters'])} repeaters in "
                  f"{max(network['levels'].values()) + 1} levels, largest fanout {max(network['nets'].values())}, "
                  f"{len(network['sinks'])} pins, worst slew {worst:.3f} ns at {worst_pin}")
            for section, pin, limit, value in network["misses"]:
                print(f"{corner} {port}: {section} at {pin}: {value} against {limit}")
                passed = False

    # a pin behind k repeaters is at level k + 1, so a port that drives its pins directly has one level
    levels = {}
    for port, network in results["slow"].items():
        deepest = max(network["levels"], key=lambda pin: (network["levels"][pin], pin in network["arrivals"]))
        levels[port] = network["levels"][deepest] + 1
        print(f"{port} levels {levels[port]} from the port to {deepest}, planned at most {max_levels}")
        if levels[port] > max_levels:
            failures.append(f"{port} is deeper than the planned {max_levels} levels")

    # the settling time that the test controller must allow after it switches a port
    settle = {}
    for port in PORTS:
        for corner, networks in results.items():
            pin, arrival = max(networks[port]["arrivals"].items(), key=lambda item: item[1])
            settle[port, corner] = arrival
            print(f"{port} latest arrival {corner} {arrival:.3f} ns at {pin}")

    changes = compare_stages(stages)
    # the flow leaves a port of few loads on its repaired net, which then stands as planned
    first = next(iter(stages))
    notes = ["scan_en and test_mode free of case analysis, functional constraints otherwise"]
    # a port without a planned tree keeps its repaired net, whose later additions are reported, not judged
    untreed = set()
    for port in PORTS:
        if any(re.fullmatch(rf"{port}_tree_\d+", name) for name in stages[first][port]["cells"]):
            continue
        untreed.add(port)
        loads = stages[first][port]["loads"]
        notes.append(f"{port} has no planned tree in {first} ({loads} loads), so additions to its "
                     f"{len(changes[first, port]['planned'])} repaired cells are reported only")
        if loads > tree_loads:
            failures.append(f"no planned {port} tree in {first} for {loads} loads")
    for stage in stages:
        print(f"stage {stage}")
        print(f"  {'port':<10} {'planned':>8} {'added':>6} {'resized':>8} {'removed':>8} {'loads':>7}")
        for port in PORTS:
            change = changes[stage, port]
            print(f"  {port:<10} {len(change['planned']):>8} {len(change['added']):>6} {len(change['resized']):>8} "
                  f"{len(change['removed']):>8} {change['loads']:>7}")
        for port in PORTS:
            change = changes[stage, port]
            for kind in ("added", "resized", "removed"):
                if not change[kind]:
                    continue
                shown = ", ".join(f"{name} ({change['cells'].get(name, 'gone')})" for name in change[kind][:4])
                more = f" and {len(change[kind]) - 4} more" if len(change[kind]) > 4 else ""
                print(f"  {port} {kind}: {shown}{more}")
            if port in untreed:
                if change["added"] or change["resized"] or change["removed"]:
                    notes.append(f"{stage} changes {port}'s repaired net: {len(change['added'])} added, "
                                 f"{len(change['resized'])} resized, {len(change['removed'])} removed")
                continue
            if change["diodes"]:
                notes.append(f"{stage} has {plural(len(change['diodes']), 'antenna diode')} on {port}'s planned tree")
            if change["added"]:
                failures.append(f"{stage} adds {plural(len(change['added']), 'cell')} to {port}")
            if change["resized"]:
                failures.append(f"{stage} resizes {plural(len(change['resized']), 'buffer')} of {port}")
            if change["removed"]:
                failures.append(f"{stage} removes {plural(len(change['removed']), 'buffer')} of {port}")

    slow = results["slow"]["scan_en"]
    fast = results["fast"]["scan_en"]
    test_mode = results["slow"]["test_mode"]
    misses = sum(len(network["misses"]) for networks in results.values() for network in networks.values())
    figure = (f"worst slew {max(slow['sinks'].values()):.3f} ns slow, {max(fast['sinks'].values()):.3f} ns fast, "
              f"largest fanout {max(slow['nets'].values())}, {len(slow['repeaters'])} repeaters, "
              f"test_mode worst slew {max(test_mode['sinks'].values()):.3f} ns slow, {misses} pins over a limit, "
              f"scan_en {levels['scan_en']} levels and test_mode {levels['test_mode']} against at most {max_levels}, "
              f"scan_en settles in {settle['scan_en', 'slow']:.3f} ns slow")
    if failures:
        figure += ", " + ", ".join(failures)
    notes.append(f"stages {', '.join(stages)} against the planned networks of {first}")
    return report(NAME, passed and not failures, figure, notes)


if __name__ == "__main__":
    guarded(NAME, check)
