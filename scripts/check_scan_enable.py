#!/usr/bin/env python3
"""Slew, capacitance and fanout of the scan enable network with scan_en free, at both corners; antenna
diodes count as load but not as fanout."""

import argparse
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_tools import ROOT, CheckFailed, guarded, openroad, report, require, require_extracted

NAME = "check-scan-enable"
CORNERS = ("slow", "fast")
SECTIONS = ("max slew", "max capacitance")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "arf_func.sdc")
    parser.add_argument("--spef", action="append", metavar="CORNER=FILE", required=True,
                        help="extracted parasitics of the database at each corner")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "flow" / "arf" / "views")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "scan_enable")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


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
        match = re.fullmatch(r"(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)", line)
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
    nets = {}
    sinks = {}
    repeaters = set()
    for line in text.splitlines():
        if line.startswith("repeater "):
            repeaters.add(line.split()[1])
        elif line.startswith("net "):
            match = re.fullmatch(r"net (\S+) fanout (\d+) level (\d+)", line)
            if not match:
                raise CheckFailed(f"unparsed line '{line}' in {log}")
            nets[match.group(1)] = int(match.group(2))
        elif line.startswith("sink "):
            match = re.fullmatch(r"sink (\S+) slew (-?[0-9.]+)", line)
            if not match:
                raise CheckFailed(f"unparsed line '{line}' in {log}")
            sinks[match.group(1)] = float(match.group(2))
    summary = re.search(r"^repeaters (\d+) levels (\d+)$", text, re.MULTILINE)
    limits = re.search(r"^limits (\S+)$", text, re.MULTILINE)
    fanout_limit = re.search(r"^fanout_limit ([0-9.]+)$", text, re.MULTILINE)
    if not nets or not sinks or not summary or not limits or not fanout_limit:
        raise CheckFailed(f"no scan enable network in {log}")
    if len(repeaters) != int(summary.group(1)):
        raise CheckFailed(f"repeater count and list differ in {log}")
    # slew is reported at the loads, capacitance and fanout at the driver: the port or a repeater
    misses = [item for item in violations(Path(limits.group(1)))
              if item[1] in sinks or item[1].rsplit("/", 1)[0] in repeaters or item[1] == "scan_en"]
    misses += [("max fanout", net, float(fanout_limit.group(1)), fanout) for net, fanout in nets.items()
               if fanout > float(fanout_limit.group(1))]
    return {"nets": nets, "sinks": sinks, "repeaters": int(summary.group(1)), "levels": int(summary.group(2)),
            "misses": misses}


def check():
    args = arguments()
    odb = require(args.odb, "database")
    require(args.sdc, "constraints")
    spefs = {}
    for entry in args.spef:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            raise CheckFailed(f"--spef {entry}: give CORNER=FILE with a corner of {', '.join(CORNERS)}")
        require_extracted(Path(path), odb)
        spefs[corner] = Path(path).resolve()
    if set(spefs) != set(CORNERS):
        raise CheckFailed(f"parasitics needed at {', '.join(CORNERS)}, given {', '.join(spefs) or 'none'}")
    args.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(len(CORNERS)) as pool:
        results = dict(zip(CORNERS, pool.map(lambda corner: measure(args, odb, corner, spefs[corner]), CORNERS)))

    passed = True
    for corner, result in results.items():
        worst_pin, worst = max(result["sinks"].items(), key=lambda item: item[1])
        fanout = max(result["nets"].values())
        print(f"{corner}: {len(result['nets'])} nets, {result['repeaters']} repeaters in {result['levels']} levels, "
              f"largest fanout {fanout}, {len(result['sinks'])} pins, worst slew {worst:.3f} ns at {worst_pin}")
        for section, pin, limit, value in result["misses"]:
            print(f"{corner}: {section} at {pin}: {value} against {limit}")
            passed = False
    slow = results["slow"]
    figure = (f"worst slew {max(slow['sinks'].values()):.3f} ns slow, {max(results['fast']['sinks'].values()):.3f} ns fast, "
              f"largest fanout {max(slow['nets'].values())}, {slow['repeaters']} repeaters, "
              f"{sum(len(result['misses']) for result in results.values())} pins over a limit")
    return report(NAME, passed, figure, ["scan_en free of case analysis, functional constraints otherwise"])


if __name__ == "__main__":
    guarded(NAME, check)
