#!/usr/bin/env python3
"""Port slacks under the hand-off constraints against those under constraints/, on the final database."""

import argparse
import math
import re
from pathlib import Path

from check_tools import ROOT, CheckFailed, guarded, openroad, report, require, require_extracted

NAME = "check-handoff-sdc"
TOLERANCE_NS = 0.005


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True, help="parasitics of the database at the corner")
    parser.add_argument("--corner", choices=("slow", "fast"), default="slow")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "arf_func.sdc")
    parser.add_argument("--handoff-sdc", type=Path, required=True, help="the resolved constraints of the same mode")
    parser.add_argument("--views", type=Path, default=ROOT / "build" / "flow" / "arf" / "views")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "handoff_sdc")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def slacks(args, sdc, label):
    log = args.out / f"{label}.log"
    text = openroad(ROOT / "scripts" / "check_handoff_sdc.tcl", log, args.timeout, args.threads,
                    CHECK_ODB=args.odb.resolve(), CHECK_SDC=sdc.resolve(), CHECK_CORNER=args.corner,
                    CHECK_SPEF=args.spef.resolve(), VIEWS_DIR=args.views.resolve())
    found = {}
    for name, late, early in re.findall(r"^port (\S+) (\S+) (\S+)$", text, re.M):
        found[("setup", name)] = number(late)
        found[("hold", name)] = number(early)
    for side, value in re.findall(r"^worst (max|min) (\S+)$", text, re.M):
        found[("setup" if side == "max" else "hold", "all endpoints")] = number(value)
    if not any(key[1] != "all endpoints" for key in found):
        raise CheckFailed(f"no port slack in {log}")
    return found


def check():
    args = arguments()
    odb = require(args.odb, "database")
    require(args.sdc, "constraints")
    require(args.handoff_sdc, "hand-off constraints")
    require_extracted(args.spef, odb)
    args.out = args.out.resolve()
    reference = slacks(args, args.sdc, "reference")
    handoff = slacks(args, args.handoff_sdc, "handoff")

    problems, differences = [], []
    for key in sorted(set(reference) | set(handoff)):
        ours, theirs = reference.get(key), handoff.get(key)
        if key not in reference or key not in handoff:
            problems.append(f"{key[1]} is missing under {'the hand-off file' if key not in handoff else args.sdc.name}")
        elif (ours is None) != (theirs is None):
            timed = args.sdc.name if ours is not None else args.handoff_sdc.name
            problems.append(f"{key[0]} of {key[1]} is timed under {timed} alone")
        elif ours is not None:
            differences.append((abs(ours - theirs), key, ours, theirs))
    differences.sort(reverse=True)
    for difference, (side, name), ours, theirs in differences[:5]:
        print(f"{side} {name}: {ours:.4f} ns under {args.sdc.name}, {theirs:.4f} ns under {args.handoff_sdc.name}")
    over = [item for item in differences if item[0] > TOLERANCE_NS]
    if over:
        problems.append(f"{len(over)} slacks differ by more than {TOLERANCE_NS * 1000:.0f} ps")
    ports = len({key[1] for key in reference} - {"all endpoints"})
    timed = sum(1 for item in differences if item[1][1] != "all endpoints")
    if not differences:
        problems.append("no slack is timed under both files")
    worst = differences[0] if differences else (0.0, ("", ""), 0, 0)
    figure = (f"{args.handoff_sdc.name} against {args.sdc.name}: worst difference {worst[0] * 1000:.2f} ps "
              f"({worst[1][0]} {worst[1][1]}) over {timed} port slacks of {ports} ports and the worst setup and hold "
              f"slack, {args.corner} corner")
    if problems:
        figure += ": " + ", ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
    return report(NAME, not problems, figure)


if __name__ == "__main__":
    guarded(NAME, check)
