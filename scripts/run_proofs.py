#!/usr/bin/env python3
"""Runs every proof in formal/ and its reachable copy.

Each formal/NAME.sby has the tasks 'prove' and 'reachable'. The first must end in PASS. The second
makes the logic under proof reachable and must end in FAIL, which shows that the proof can fail.
Anything else, an undecided or crashed run included, fails.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
EXPECT = {"prove": "PASS", "reachable": "FAIL"}


def tasks_of(path):
    text = path.read_text()
    match = re.search(r"^\[tasks\]\s*\n(.*?)(?=^\[)", text, re.S | re.M)
    if not match:
        return []
    return [line.split()[0] for line in match.group(1).splitlines() if line.strip() and not line.strip().startswith("#")]


def run(path, task, work, timeout):
    folder = work / f"{path.stem}_{task}"
    shutil.rmtree(folder, ignore_errors=True)
    command = ["sby", "-f", "-d", str(folder), str(path), task]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=path.parent, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.time() - start
    except OSError as error:
        return f"ERROR ({error})", time.time() - start
    status = folder / "status"
    if status.is_file():
        words = status.read_text().split()
        verdict = words[0] if words else "EMPTY"
    else:
        verdict = "NO_STATUS"
    if result.returncode not in (0, 2) and verdict == "PASS":
        verdict = f"EXIT_{result.returncode}"
    return verdict, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "proofs"))
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--only", nargs="*", help="proof names to run")
    parser.add_argument("--formal", default=str(ROOT / "formal"))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    proofs = sorted(Path(args.formal).glob("*.sby"))
    if args.only:
        proofs = [path for path in proofs if path.stem in args.only]
    if not proofs:
        print("proofs: FAIL, no proof files found")
        return 1

    failed = 0
    for path in proofs:
        tasks = tasks_of(path)
        if sorted(tasks) != sorted(EXPECT):
            print(f"proofs: FAIL {path.stem}: tasks {tasks}, expected prove and reachable")
            failed += 1
            continue
        for task in ("prove", "reachable"):
            verdict, seconds = run(path, task, work, args.timeout)
            ok = verdict == EXPECT[task]
            print(f"proofs: {'ok  ' if ok else 'FAIL'} {path.stem} {task}: {verdict} (expected {EXPECT[task]}), {seconds:.0f} s")
            failed += not ok

    if failed:
        print(f"proofs: FAIL, {failed} of {2 * len(proofs)} runs not as expected")
        return 1
    print(f"proofs: PASS, {len(proofs)} proofs hold and each reachable copy fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
