#!/usr/bin/env python3
"""Worst setup slack of the moment loop alone, at the slow corner."""

import argparse
import re
from pathlib import Path

from check_tools import ROOT, CheckFailed, guarded, openroad, report, require, require_extracted

NAME = "check-loop"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "arf_func.sdc")
    parser.add_argument("--spef", type=Path, help="slow-corner parasitics of the database; else an estimate")
    parser.add_argument("--require-extracted", action="store_true",
                        help="fail rather than estimate when the parasitics are missing or older than the database")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "flow" / "arf" / "views")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "loop")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def field(pattern, text, what, log):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise CheckFailed(f"no {what} in {log}")
    return match.group(1)


def check():
    args = arguments()
    odb = require(args.odb, "database")
    sdc = require(args.sdc, "constraints")
    for master in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"):
        require(args.views / f"{master}_slow_1p08V_125C.lib", "SRAM view")
    if args.require_extracted:
        require_extracted(args.spef, odb)
    out = args.out.resolve()
    log = out / "loop.log"
    text = openroad(ROOT / "scripts" / "check_loop.tcl", log, args.timeout, args.threads,
                    CHECK_ODB=odb.resolve(), CHECK_SDC=sdc.resolve(), CHECK_CORNER="slow",
                    CHECK_SPEF=args.spef.resolve() if args.spef else "",
                    CHECK_REQUIRE_SPEF=int(args.require_extracted), VIEWS_DIR=args.views.resolve())

    slack = float(field(r"^loop_slack_ns (-?[0-9.]+)$", text, "loop slack", log))
    registers = int(field(r"^loop_registers (\d+)$", text, "loop register count", log))
    tree = field(r"^clock_tree (\w+)", text, "clock tree state", log)
    parasitics = field(r"^parasitics (.*)$", text, "parasitics source", log)
    path = text[text.index("Startpoint:"):] if "Startpoint:" in text else ""
    if not path or "slack" not in path:
        raise CheckFailed(f"no path report in {log}")

    print(path.rstrip())
    print(f"loop_slack_ns {slack:.3f}")
    notes = [f"parasitics {parasitics}",
             "clocks propagated through the built tree" if tree == "built" else
             "clocks ideal, the database has no clock tree"]
    figure = f"loop_slack_ns {slack:.3f} over {registers} moment registers, slow corner"
    return report(NAME, slack >= 0.0 and registers > 0, figure, notes)


if __name__ == "__main__":
    guarded(NAME, check)
