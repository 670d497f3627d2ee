#!/usr/bin/env python3
"""Insertion delay, skew and slew of the clk_core and clk_fabric trees, one timing session per mode and corner."""

import argparse
import re
import shlex
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_spares import read_changes
from check_tools import ROOT, CheckFailed, guarded, openroad, report, require, require_extracted

NAME = "check-clock-trees"
CLOCKS = ("clk_core", "clk_fabric")
CORNERS = ("slow", "fast")
MEAN_DIFFERENCE_LIMIT_NS = 0.150


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--sdc", action="append", metavar="MODE=FILE",
                        help="constraints of each mode, the functional mode first")
    parser.add_argument("--spef", action="append", metavar="CORNER=FILE",
                        help="parasitics of the database at each corner; else an estimate")
    parser.add_argument("--require-extracted", action="store_true",
                        help="fail rather than estimate when the parasitics are missing or older than the database")
    parser.add_argument("--changes", type=Path,
                        help="change list of a metal-only ECO; the spare registers that it takes are timed")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "flow" / "arf" / "views")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "clock_trees")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def clock_path_slew_limits(sdc):
    """Limits that the SDC sets by set_max_transition -clock_path, by clock; None if it sets none."""
    limits = {}
    text = sdc.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line.startswith("set_max_transition") or "-clock_path" not in line:
            continue
        words = shlex.split(line.replace("[", " [ ").replace("]", " ] "))
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?\d+)?", word)]
        if not values:
            raise CheckFailed(f"{sdc}: no value in '{line}'")
        named = [clock for clock in CLOCKS if clock in words]
        for clock in named or CLOCKS:
            limits[clock] = min(limits.get(clock, float(values[0])), float(values[0]))
    return limits or None


def spef_files(args):
    files = {}
    for entry in args.spef or []:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            raise CheckFailed(f"--spef {entry}: give CORNER=FILE with a corner of {', '.join(CORNERS)}")
        files[corner] = Path(path).resolve()
    return files


def session(args, odb, mode, sdc, corner, taken):
    out = (args.out / f"{mode}_{corner}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "clock_slew.tsv").unlink(missing_ok=True)
    log = out / "clock_trees.log"
    text = openroad(ROOT / "scripts" / "check_clock_trees.tcl", log, args.timeout, max(1, args.threads // 2),
                    CHECK_ODB=odb.resolve(), CHECK_SDC=sdc.resolve(), CHECK_CORNER=corner,
                    CHECK_SPEF=spef_files(args).get(corner, ""), CHECK_REQUIRE_SPEF=int(args.require_extracted),
                    CHECK_OUT=out, CHECK_TAKEN_SPARES=" ".join(sorted(taken)),
                    VIEWS_DIR=args.views.resolve())
    result = {"mode": mode, "corner": corner, "log": log, "insertion": {}, "network": {}}
    for match in re.finditer(r"^clock_network (\S+) tree_pins (\d+) sinks (\d+) largest_fanout (\d+)", text, re.M):
        result["network"][match.group(1)] = int(match.group(4))
    tree = re.search(r"^clock_tree (\w+) fanout_limit (\d+)", text, re.M)
    parasitics = re.search(r"^parasitics (.*)$", text, re.M)
    if not tree or not parasitics:
        raise CheckFailed(f"{mode} {corner}: no clock tree state or parasitics source in {log}")
    result["tree"] = tree.group(1)
    result["fanout_limit"] = int(tree.group(2))
    result["parasitics"] = parasitics.group(1)
    if result["tree"] != "built":
        return result
    if "clock_trees measured" not in text:
        raise CheckFailed(f"{mode} {corner}: the measurement did not finish, see {log}")
    result["missing"] = re.findall(r"^no_arrival \S+ (\S+) constant (\S+)", text, re.M)
    result["taken"] = [(pin, float(arrival)) for pin, arrival in
                       re.findall(r"^taken_spare \S+ (\S+) arrival (\S+)", text, re.M)]
    pattern = r"^insertion (\S+) clock \S+ sinks (\d+) min (\S+) mean (\S+) max (\S+) other_loads \d+ first (\S+) last (\S+)"
    for match in re.finditer(pattern, text, re.M):
        port, sinks, low, mean, high, first, last = match.groups()
        result["insertion"][port] = (int(sinks), float(low), float(mean), float(high), first, last)
    result["slews"] = {}
    for line in require(out / "clock_slew.tsv", "slew table").read_text().splitlines():
        port, pin, slew = line.split("\t")
        result["slews"].setdefault(port, []).append((float(slew), pin))
    return result


def check():
    args = arguments()
    odb = require(args.odb, "database")
    modes = {}
    for entry in args.sdc or []:
        mode, _, path = entry.partition("=")
        modes[mode] = require(path, f"{mode} constraints")
    if not modes:
        raise CheckFailed("no constraints given")
    for master in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
        for view in ("slow_1p08V_125C", "fast_1p32V_m55C"):
            require(args.views / f"{master}_{view}.lib", "SRAM view")
    if args.require_extracted:
        for corner in CORNERS:
            require_extracted(spef_files(args).get(corner), odb)
    main_mode = next(iter(modes))
    limits = {mode: clock_path_slew_limits(sdc) for mode, sdc in modes.items()}
    runs = [(mode, corner) for mode in modes for corner in CORNERS if mode == main_mode or limits[mode]]
    taken = read_changes(args.changes).taken if args.changes else set()
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda run: session(args, odb, run[0], modes[run[0]], run[1], taken), runs))

    notes = sorted({f"parasitics {result['parasitics']}" for result in results})
    unbuilt = [result for result in results if result["tree"] != "built"]
    if unbuilt:
        fanouts = ", ".join(f"{port} {fanout}" for port, fanout in unbuilt[0]["network"].items())
        return report(NAME, False, f"{odb} has no clock tree: the largest clock net fanout is {fanouts} "
                                   f"(a built tree keeps every clock net at {unbuilt[0]['fanout_limit']} or less)",
                      notes)

    problems = []
    by_run = {(result["mode"], result["corner"]): result for result in results}
    for result in results:
        if result["missing"]:
            pin, constant = result["missing"][0]
            held = f" held at {constant}" if constant in ("0", "1") else ""
            problems.append(f"{result['mode']} {result['corner']}: {len(result['missing'])} clock pins without a "
                            f"propagated arrival, first {pin}{held}")
        if result["mode"] != main_mode:
            continue
        if args.changes:
            arrivals = " ".join(f"{pin} {arrival:.3f}" for pin, arrival in result["taken"]) or "none"
            print(f"{NAME}: {result['corner']:4} taken spare registers timed: {arrivals} ns")
        for port in CLOCKS:
            if port not in result["insertion"]:
                problems.append(f"{result['corner']}: no insertion measured for {port}")
                continue
            sinks, low, mean, high, first, last = result["insertion"][port]
            print(f"{NAME}: {result['corner']:4} {port:10} insertion min {low:.3f} mean {mean:.3f} max {high:.3f} ns, "
                  f"skew {high - low:.3f} ns over {sinks} register and macro clock pins, first {first}, last {last}")

    differences = {}
    for corner in CORNERS:
        insertion = by_run[(main_mode, corner)]["insertion"]
        if all(port in insertion for port in CLOCKS):
            differences[corner] = abs(insertion["clk_core"][2] - insertion["clk_fabric"][2])
            print(f"{NAME}: {corner:4} mean insertion difference {differences[corner] * 1000:.0f} ps")
    if "slow" in differences and differences["slow"] > MEAN_DIFFERENCE_LIMIT_NS:
        problems.append(f"the trees differ by more than {MEAN_DIFFERENCE_LIMIT_NS * 1000:.0f} ps at the slow corner")

    for mode, mode_limits in limits.items():
        if not mode_limits:
            notes.append(f"the {mode} constraints set no clock-path max transition, so clock slew is not judged "
                         f"in {mode} mode")
            continue
        for corner in CORNERS:
            for port, slews in by_run[(mode, corner)]["slews"].items():
                if port not in mode_limits:
                    continue
                limit = mode_limits[port]
                slew, pin = max(slews)
                over = sum(value > limit for value, _ in slews)
                print(f"{NAME}: {mode} {corner} {port} worst clock slew {slew * 1000:.0f} ps at {pin}, "
                      f"{over} of {len(slews)} tree pins over {limit * 1000:.0f} ps")
                if over:
                    problems.append(f"{mode} {corner} {port}: {over} clock pins over {limit * 1000:.0f} ps, "
                                    f"worst {slew * 1000:.0f} ps at {pin}")

    figure = "mean insertion difference " + ", ".join(f"{differences[corner] * 1000:.0f} ps at {corner}"
                                                      for corner in differences)
    figure += f" (limit {MEAN_DIFFERENCE_LIMIT_NS * 1000:.0f} ps at slow)"
    if problems:
        return report(NAME, False, f"{figure}: " + "; ".join(problems), notes)
    return report(NAME, True, figure, notes)


if __name__ == "__main__":
    guarded(NAME, check)
