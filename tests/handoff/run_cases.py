#!/usr/bin/env python3
"""Requires check_handoff to pass on a good set of views and to fail for the stated reason on each spoiled copy."""

import argparse
import subprocess
import sys
from pathlib import Path

from make_cases import CASES, build

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_handoff.py"
NAME = "check-handoff-cases"


def run_check(handoff, out):
    out.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(CHECK), "--handoff", str(handoff), "--out", str(out / "check")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    (out / "check.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    return result.returncode, lines, (lines[-1] if lines else "")


def good(args):
    code, _, verdict = run_check(args.handoff, args.out / "good")
    if code != 0 or not verdict.startswith("check-handoff: PASS"):
        raise AssertionError(f"the good set does not pass (exit {code}): {verdict}")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="a good set of views")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "handoff_cases")
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    args = parser.parse_args()
    args.handoff, args.out = args.handoff.resolve(), args.out.resolve()

    shown = 0
    runs = [("good", good)] + [(case.name, lambda args, case=case: spoiled(case, args))
                               for case in CASES if not args.only or case.name in args.only]
    for name, body in runs:
        try:
            line = body(args)
            shown += 1
            print(f"case {name}: as intended: {line}", flush=True)
        except Exception as error:
            print(f"case {name}: NOT SHOWN: {type(error).__name__}: {error}", flush=True)
    passed = shown == len(runs)
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {shown} of {len(runs)} cases as intended")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
