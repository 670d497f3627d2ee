#!/usr/bin/env python3
"""Core utilization and die aspect of the floorplan database."""

import argparse
import re
from pathlib import Path

from check_tools import ROOT, CheckFailed, guarded, openroad, report, require

NAME = "check-util"
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True, help="the database written by the floorplan step")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "util")
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def numbers(pattern, text, log):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise CheckFailed(f"'{pattern}' not found in {log}")
    return [float(value) for value in match.groups()]


def check():
    args = arguments()
    odb = require(args.odb, "database")
    log = args.out.resolve() / "util.log"
    text = openroad(ROOT / "scripts" / "check_util.tcl", log, args.timeout, 1, CHECK_ODB=odb.resolve())
    die_width, die_height = numbers(r"^die_um (\S+) (\S+)$", text, log)
    core_width, core_height = numbers(r"^core_um (\S+) (\S+)$", text, log)
    cells, cell_area = numbers(r"^cells (\d+) (\S+)$", text, log)
    macros, macro_area = numbers(r"^macros (\d+) (\S+)$", text, log)
    (rows,) = numbers(r"^rows (\d+)$", text, log)
    if not rows or core_width <= 0 or core_height <= 0 or die_height <= 0:
        raise CheckFailed(f"{odb} has no floorplan: die {die_width} x {die_height} um, {rows:.0f} rows")

    utilization = (cell_area + macro_area) / (core_width * core_height)
    aspect = die_width / die_height
    problems = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"utilization is off {UTILIZATION:.0%} by more than one point")
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        problems.append(f"the die is off 3:2 by more than {ASPECT_TOLERANCE:.0%}")
    figure = (f"utilization {utilization:.2%} ({cell_area:.0f} um2 in {cells:.0f} cells and {macro_area:.0f} um2 in "
              f"{macros:.0f} macros on a {core_width:.2f} x {core_height:.2f} um core), die {die_width:.2f} x "
              f"{die_height:.2f} um, aspect {aspect:.4f}")
    if problems:
        return report(NAME, False, figure + ": " + "; ".join(problems))
    return report(NAME, True, figure)


if __name__ == "__main__":
    guarded(NAME, check)
