#!/usr/bin/env python3
"""Requires check_handoff to pass on a good set of views and to fail for the stated reason on each spoiled copy."""

import argparse
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from make_cases import CASES, COMPARISON_CASES, build

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_handoff.py"
COMPARISON = ROOT / "scripts" / "check_handoff_sdc.py"
NAME = "check-handoff-cases"


def run(command, out, name):
    out.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True, timeout=3600)
    (out / f"{name}.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    return result.returncode, lines, (lines[-1] if lines else "")


def run_check(handoff, out):
    return run([sys.executable, CHECK, "--handoff", handoff, "--out", out / "check"], out, "check")


# one thread for each comparison, since the cases run side by side
def run_comparison(args, sdc, out):
    return run([sys.executable, COMPARISON, "--odb", args.odb, "--spef", args.spef, "--views", args.views,
                "--handoff-sdc", sdc, "--threads", 1, "--out", out / "comparison"], out, "comparison")


def good(args):
    code, _, verdict = run_check(args.handoff, args.out / "good")
    if code != 0 or not verdict.startswith("check-handoff: PASS"):
        raise AssertionError(f"the good set does not pass (exit {code}): {verdict}")
    return verdict


def good_comparison(args):
    code, _, verdict = run_comparison(args, args.handoff / "arf_func_slow.sdc", args.out / "good")
    if code != 0 or not verdict.startswith("check-handoff-sdc: PASS"):
        raise AssertionError(f"the good constraints do not pass the comparison (exit {code}): {verdict}")
    return verdict


def spoiled(case, args):
    folder = args.out / case.name
    build(case, args.handoff, folder / "views")
    code, lines, verdict = run_check(folder / "views", folder)
    if code != 1 or not verdict.startswith("check-handoff: FAIL"):
        raise AssertionError(f"the check did not fail (exit {code}), see {folder / 'check.log'}")
    failures = [line for line in lines if line.startswith(f"{case.item}: FAIL")]
    if not failures:
        raise AssertionError(f"the item {case.item} did not fail: {verdict}")
    if case.reason not in failures[0]:
        raise AssertionError(f"the item {case.item} failed for another reason: {failures[0]}")
    return failures[0]


def compared(case, args):
    folder = args.out / case.name
    build(case, args.handoff, folder / "views")
    code, _, verdict = run_comparison(args, folder / "views" / "arf_func_slow.sdc", folder)
    if code != 1 or not verdict.startswith(f"{case.item}: FAIL"):
        raise AssertionError(f"the comparison did not fail (exit {code}), see {folder / 'comparison.log'}")
    if case.reason not in verdict:
        raise AssertionError(f"the comparison failed for another reason: {verdict}")
    return verdict


def attempt(name, body, args):
    try:
        return True, f"case {name}: as intended: {body(args)}"
    except Exception as error:
        return False, f"case {name}: NOT SHOWN: {type(error).__name__}: {error}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="a good set of views")
    parser.add_argument("--odb", type=Path, required=True, help="the final database that the views come from")
    parser.add_argument("--spef", type=Path, required=True, help="its slow-corner parasitics")
    parser.add_argument("--views", type=Path, required=True, help="the flow's SRAM Liberty views")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "handoff_cases")
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    parser.add_argument("--jobs", type=int, default=4, help="cases checked side by side")
    args = parser.parse_args()
    for name in ("handoff", "odb", "spef", "views", "out"):
        setattr(args, name, getattr(args, name).resolve())

    runs = [("good", good), ("good comparison", good_comparison)]
    runs += [(case.name, lambda args, case=case: spoiled(case, args))
             for case in CASES if not args.only or case.name in args.only]
    runs += [(case.name, lambda args, case=case: compared(case, args))
             for case in COMPARISON_CASES if not args.only or case.name in args.only]
    shown = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for passed, line in pool.map(lambda item: attempt(*item, args), runs):
            shown += passed
            print(line, flush=True)
    passed = shown == len(runs)
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {shown} of {len(runs)} cases as intended")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
