#!/usr/bin/env python3
"""Scripted RTL mutants against the block's bench, each applied to its own copy of rtl/."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_tools import CheckFailed, kit_models, require  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
MUTANTS = ROOT / "tests" / "mutants" / "saturated.toml"
CASES = ROOT / "tests" / "cases" / "mutants"
CLOCK_GATE_MODEL = ROOT / "tests" / "unit" / "sg13g2_slgcp_1.sv"
BUILD_SECONDS = 1800
RUN_SECONDS = 120
FAIL_MARKERS = ("BENCH FAIL", "%Error", "Assertion failed", "assertion failed")
ENTRY_FIELDS = {"name", "file", "original", "replacement", "description", "order"}
FILE_FIELDS = {"order", "mutant", "expect"}
EXPECTED = ("refused", "survived")


class MutantError(Exception):
    pass


# inputs

def load_bench():
    design = json.loads(require(ROOT / "design.json", "design description").read_text())
    bench = design["bench"]
    core = next(clock for clock in design["clocks"] if clock["port"] == "clk_core")
    runs = {}
    for plusarg in bench["plusargs"]:
        runs[plusarg.split("=", 1)[-1]] = plusarg
    return {
        "top": bench["top"],
        "files": design["files"],
        "include": design["inc"],
        "bench_files": bench["files"],
        "bench_include": bench["inc"],
        "runs": runs,
        "period": f"+period_ns={core['period_ns']}",
    }


def run_order(where, order, runs):
    if not isinstance(order, list) or not all(isinstance(run, str) for run in order):
        raise MutantError(f"{where}: order must be a list of run names")
    unknown = [run for run in order if run not in runs]
    if unknown:
        raise MutantError(f"{where}: order names runs that design.json does not have: {', '.join(unknown)}")
    return order + [run for run in runs if run not in order]


def load_mutants(path, runs):
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise MutantError(f"{path}: {error}")
    unknown = set(data) - FILE_FIELDS
    if unknown:
        raise MutantError(f"{path}: unknown keys {', '.join(sorted(unknown))}")
    default_order = data.get("order", [])
    run_order(path, default_order, runs)
    entries = data.get("mutant", [])
    if not entries:
        raise MutantError(f"{path}: no [[mutant]] entries")

    mutants = []
    for entry in entries:
        where = f"{path}: mutant {entry.get('name', len(mutants) + 1)}"
        missing = ENTRY_FIELDS - {"order"} - set(entry)
        if missing or set(entry) - ENTRY_FIELDS:
            raise MutantError(f"{where}: needs exactly the keys name, file, original, replacement, description "
                              "and an optional order")
        if not all(isinstance(entry[key], str) for key in ENTRY_FIELDS - {"order"}):
            raise MutantError(f"{where}: name, file, original, replacement and description must be strings")
        if not re.fullmatch(r"[a-z][a-z0-9_]*", entry["name"]):
            raise MutantError(f"{where}: a name is lower-case letters, digits and underscores")
        file = Path(entry["file"])
        if file.is_absolute() or file.parts[0] != "rtl" or ".." in file.parts:
            raise MutantError(f"{where}: the file must be in rtl/")
        if not entry["original"] or entry["original"] == entry["replacement"]:
            raise MutantError(f"{where}: the original text is empty or the same as the replacement")
        mutants.append({**entry, "order": run_order(where, entry.get("order", default_order), runs),
                        "source": Path(path)})

    expect = data.get("expect")
    if expect is not None and expect not in EXPECTED:
        raise MutantError(f"{path}: expect must be one of {', '.join(EXPECTED)}")
    return mutants, expect


def edit(text, mutant):
    original = mutant["original"]
    first = text.find(original)
    if first < 0:
        raise MutantError(f"the original text does not occur in {mutant['file']}")
    if text.find(original, first + 1) >= 0:
        raise MutantError(f"the original text occurs {text.count(original)} times in {mutant['file']}, "
                          "it must occur exactly once")
    return text[:first] + mutant["replacement"] + text[first + len(original):]


def digest(folder):
    total = hashlib.sha256()
    for path in sorted(Path(folder).rglob("*")):
        if path.is_file():
            total.update(str(path.relative_to(folder)).encode() + b"\0" + path.read_bytes())
    return total.hexdigest()


# tools

def call(command, log, timeout):
    """Runs a command in its own process group with its output in log; None for a time-out."""
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            returncode = None
    return returncode, Path(log).read_text(errors="replace")


def build(bench, source, folder, threads):
    def place(name):
        return source / name if Path(name).parts[0] == "rtl" else ROOT / name

    obj = folder / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    sources = [*kit_models(), CLOCK_GATE_MODEL, *(place(name) for name in bench["files"]),
               *(ROOT / name for name in bench["bench_files"])]
    include = [place(name) for name in bench["include"]] + [ROOT / name for name in bench["bench_include"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "-j", str(threads), "-CFLAGS", "-O1", "--top-module", bench["top"],
               "--Mdir", obj, "-o", "sim"]
    command += [f"-I{path}" for path in include] + sources
    log = folder / "build.log"
    returncode, _ = call(command, log, BUILD_SECONDS)
    if returncode is None:
        raise MutantError(f"build timed out after {BUILD_SECONDS} s, see {log}")
    if returncode != 0 or not (obj / "sim").is_file():
        raise MutantError(f"build failed, see {log}")

    # keep the simulator and drop the 170 MB of generated C++
    binary = folder / "sim"
    (obj / "sim").replace(binary)
    shutil.rmtree(obj)
    return binary


def judge(output, returncode):
    """None for a pass, else the first line that tells why the run failed."""
    # the closing report that Verilator prints after $finish starts with "- "
    lines = [line.strip() for line in output.splitlines()[1:] if line.strip() and not line.startswith("- ")]
    failed = [line for line in lines if any(marker in line for marker in FAIL_MARKERS)]
    if not failed and returncode == 0 and lines and lines[-1] == "BENCH PASS":
        return None
    detail = next((line for line in lines if "ERROR" in line), None) or (failed[0] if failed else None)
    if detail:
        return detail
    if returncode != 0:
        return f"exit code {returncode}"
    return "the last line is not BENCH PASS"


def run_bench(bench, binary, run, folder):
    log = folder / f"{run}.log"
    returncode, output = call([binary, bench["runs"][run], bench["period"]], log, RUN_SECONDS)
    if returncode is None:
        return f"time-out after {RUN_SECONDS} s"
    return judge(output, returncode)


# control and mutants

def control(bench, source, out, cores):
    folder = out / "control"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    start = time.monotonic()
    binary = build(bench, source, folder, cores)
    failures = []
    for run in bench["runs"]:
        reason = run_bench(bench, binary, run, folder)
        if reason:
            failures.append(f"{run}: {reason}")
    return failures, time.monotonic() - start


def evaluate(bench, mutant, source, out, threads):
    folder = out / mutant["name"]
    start = time.monotonic()
    result = {"verdict": "error", "run": "", "tried": 0, "detail": ""}
    try:
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(source / "rtl", folder / "rtl")
        target = folder / mutant["file"]
        target.write_text(edit(target.read_text(), mutant))
        binary = build(bench, folder, folder, threads)
    except (MutantError, CheckFailed, OSError) as error:
        result["detail"] = str(error)
        result["seconds"] = time.monotonic() - start
        return result

    result["verdict"] = "survived"
    for run in mutant["order"]:
        result["tried"] += 1
        reason = run_bench(bench, binary, run, folder)
        if reason:
            result.update(verdict="caught", run=run, detail=reason)
            break
    result["seconds"] = time.monotonic() - start
    return result


def verdict_line(mutant, result):
    name = f"{mutant['name']:20s}"
    if result["verdict"] == "caught":
        return f"{name} caught by {result['run']} (run {result['tried']} of {len(mutant['order'])}), {result['detail']}"
    if result["verdict"] == "survived":
        return f"{name} SURVIVED all {result['tried']} runs"
    if result["verdict"] == "refused":
        return f"{name} REFUSED, {result['detail']}"
    return f"{name} ERROR, {result['detail']}"


def write_table(path, rows):
    columns = ["mutant", "data", "file", "verdict", "run", "runs_tried", "seconds", "detail", "description"]
    lines = ["\t".join(columns)]
    for mutant, result in rows:
        cells = [mutant["name"], str(mutant["source"].relative_to(ROOT) if mutant["source"].is_relative_to(ROOT)
                                     else mutant["source"]),
                 mutant["file"], result["verdict"], result["run"], str(result["tried"]),
                 f"{result.get('seconds', 0.0):.0f}", result["detail"], mutant["description"]]
        lines.append("\t".join(cell.replace("\t", " ").replace("\n", " ") for cell in cells))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", type=Path, action="append",
                        help="data file of mutants, may be repeated (default tests/mutants/saturated.toml, "
                             "none when only --cases is given)")
    parser.add_argument("--cases", action="store_true",
                        help="also run the bad inputs of tests/cases/mutants, each of which must fail as its expect key says")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cores", type=int, default=4, help="cores that the builds may use together")
    parser.add_argument("--jobs", type=int, default=4, help="mutants built and run at once, at most --cores")
    args = parser.parse_args()
    if not 1 <= args.jobs <= args.cores:
        parser.error(f"--jobs must be 1 to {args.cores}, the core budget")
    files = args.mutants or ([] if args.cases else [MUTANTS])
    threads = max(1, args.cores // args.jobs)
    out = args.out.resolve()
    started = time.monotonic()

    # data files and cases
    try:
        bench = load_bench()
        mutants = []
        for path in files:
            mutants += load_mutants(path.resolve(), bench["runs"])[0]
        cases = []
        if args.cases:
            for path in sorted(CASES.glob("*.toml")):
                entries, expect = load_mutants(path, bench["runs"])
                if expect is None:
                    raise MutantError(f"{path}: a case needs an expect key")
                cases += [(entry, expect) for entry in entries]
            if not cases:
                raise MutantError(f"no cases in {CASES}")
        names = [mutant["name"] for mutant in mutants] + [entry["name"] for entry, _ in cases]
        repeated = sorted({name for name in names if names.count(name) > 1})
        if repeated:
            raise MutantError(f"mutant names used twice: {', '.join(repeated)}")
    except (MutantError, CheckFailed, KeyError, StopIteration, json.JSONDecodeError) as error:
        print(f"run_mutants: FAIL {error}")
        return 1

    # every build takes a snapshot of rtl/, which is compared again at the end because others edit rtl/
    source = out / "source"
    shutil.rmtree(source, ignore_errors=True)
    source.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", source / "rtl")
    snapshot = digest(source / "rtl")

    # every edit must apply before anything is built
    refused = []
    for mutant in mutants + [entry for entry, _ in cases]:
        try:
            edit((source / mutant["file"]).read_text(), mutant)
        except (MutantError, OSError) as error:
            refused.append((mutant, {"verdict": "refused", "run": "", "tried": 0, "detail": str(error)}))
    for mutant, result in refused:
        print(("" if mutant in mutants else "case ") + verdict_line(mutant, result))
    if any(mutant in mutants for mutant, _ in refused):
        print("run_mutants: FAIL, an edit does not apply, nothing was built")
        return 1

    # unmutated RTL
    try:
        failures, seconds = control(bench, source, out, args.cores)
    except (MutantError, CheckFailed, OSError) as error:
        failures, seconds = [str(error)], 0.0
    if failures:
        for failure in failures:
            print(f"control              FAIL {failure}")
        print("run_mutants: FAIL, the unmutated RTL does not pass the bench")
        return 1
    print(f"control              every run passes ({len(bench['runs'])} runs, {seconds:.0f} s)")

    # mutants
    refused_names = {mutant["name"] for mutant, _ in refused}
    queue = mutants + [entry for entry, _ in cases if entry["name"] not in refused_names]
    results = {mutant["name"]: result for mutant, result in refused}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(evaluate, bench, mutant, source, out, threads): mutant for mutant in queue}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            results[mutant["name"]] = future.result()
            prefix = "case " if mutant not in mutants else ""
            print(prefix + verdict_line(mutant, results[mutant["name"]]), flush=True)

    rows = [(mutant, results[mutant["name"]]) for mutant in mutants + [entry for entry, _ in cases]]
    write_table(out / "mutants.tsv", rows)

    # verdict
    problems = []
    caught = sum(results[mutant["name"]]["verdict"] == "caught" for mutant in mutants)
    for mutant in mutants:
        if results[mutant["name"]]["verdict"] != "caught":
            problems.append(f"{mutant['name']} {results[mutant['name']]['verdict']}")
    for entry, expect in cases:
        verdict = results[entry["name"]]["verdict"]
        if verdict != expect:
            problems.append(f"case {entry['name']} {verdict}, expected {expect}")
    if cases:
        failed = sum(results[entry["name"]]["verdict"] == expect for entry, expect in cases)
        print(f"cases: {failed} of {len(cases)} bad inputs failed as they must")
    if digest(ROOT / "rtl") != snapshot:
        problems.append("rtl/ changed during the run, so the verdicts hold for the snapshot in "
                        f"{source / 'rtl'} and the run must be repeated")
    minutes = (time.monotonic() - started) / 60
    summary = f"{caught} of {len(mutants)} mutants caught, " if mutants else ""
    summary += f"{minutes:.1f} min, table {out / 'mutants.tsv'}"
    if problems:
        print(f"run_mutants: FAIL, {'; '.join(problems)}; {summary}")
        return 1
    print(f"run_mutants: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
