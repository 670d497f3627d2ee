#!/usr/bin/env python3
"""Builds and runs the unit testbenches in Verilator."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNIT = ROOT / "tests" / "unit"
PASS_LINE = "BENCH PASS"
RUN_SECONDS = 300
REFERENCE_PREFIX = "ref_"

SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return [Path(name).name for name in design["files"]]


BENCHES = {
    "ring_writer_wrap": {
        "top": "ring_writer_wrap_tb",
        "rtl": ["arf_clock_gate.sv", "arf_ring_writer.sv"],
        "sram": False,
        "runs": [[]],
    },
    "fit_two": {
        "top": "fit_two_tb",
        "rtl": None,
        "sram": True,
        "runs": [["+case=workload"], ["+case=close_strobes"]],
    },
    # one moment store read per burst, at the burst's channel
    "prefetch_reads": {
        "top": "prefetch_reads_tb",
        "rtl": None,
        "sram": True,
        "runs": [["+case=workload"], ["+case=close_strobes"]],
    },
    # register file defaults after a minimum fabric reset, against every overlap of a core reset
    "clear_release": {
        "top": "clear_release_tb",
        "rtl": None,
        "sram": True,
        "runs": [[]],
    },
    # the block's bench from a random power-up state, three seeds; assertions judge nothing before reset
    "random_start": {
        "top": "arf_tb",
        "source": ROOT / "tb" / "arf_tb.sv",
        "rtl": None,
        "sram": True,
        "flags": ["--x-initial", "unique", "--x-assign", "unique"],
        "runs": [["+verilator+rand+reset+2", f"+verilator+seed+{seed}", "+test=both_resets", "+period_ns=8.138"]
                 for seed in (1, 2, 3)],
    },
    # the clock-gated RTL against the ungated RTL of revision 2, compared at every output in every cycle
    "gated_equal": {
        "top": "gated_equal_tb",
        "rtl": None,
        "sram": True,
        "reference": "afe0a6c",
        "plusargs": ["+verilator+rand+reset+0"],
        "runs": [[f"+seed={seed}"] for seed in (1, 2, 3, 4, 5)]
                + [[f"+case={name}"] for name in ("fabric_reset_idle", "w1c_idle", "strobe_idle",
                                                   "core_reset_burst", "gates_open_in_test", "idle_quiet")],
        # runs whose recorded stream is also held to the bit-exact model
        "model": ["+case=strobe_idle", "+case=core_reset_burst"],
    },
    # a read pending beside a write is taken after it, also while the write waits for the previous response
    "axi_order": {
        "top": "axi_order_tb",
        "rtl": None,
        "sram": True,
        "runs": [[]],
    },
    # scan shift entered from a busy and an idle block judges no functional state, and both resets restore function
    "shift_entry": {
        "top": "shift_entry_tb",
        "rtl": None,
        "sram": True,
        "flags": ["--assert"],
        "runs": [["+case=busy"], ["+case=idle"]],
        "model": ["+case=busy", "+case=idle"],
    },
}


def sram_models():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise RuntimeError("PDK_ROOT is not set, the kit SRAM models can't be found")
    folder = Path(kit) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [folder / name for name in SRAM_MODELS]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        raise RuntimeError("missing kit SRAM models: " + ", ".join(missing))
    return models


def git(*arguments):
    try:
        result = subprocess.run(["git"] + list(arguments), cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        raise RuntimeError(f"git can't be run: {error}")
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def reference_sources(commit, folder):
    # every module and include of the old rtl/ gets the prefix, so that both designs link into one bench
    folder.mkdir(parents=True, exist_ok=True)
    paths = git("ls-tree", "--name-only", f"{commit}^{{commit}}", "rtl/").split()
    if not paths:
        raise RuntimeError(f"commit {commit} has no rtl/")
    texts = {Path(path).name: git("show", f"{commit}:{path}") for path in paths}

    modules = sorted({name for text in texts.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    module_pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    includes = [name for name in texts if name.endswith(".svh")]
    sources = []
    for name, text in texts.items():
        text = module_pattern.sub(REFERENCE_PREFIX + r"\1", text)
        for include in includes:
            text = text.replace(f'"{include}"', f'"{REFERENCE_PREFIX}{include}"')
        path = folder / (REFERENCE_PREFIX + name)
        path.write_text(text)
        if name.endswith(".sv"):
            sources.append(path)
    return sources


def build(name, bench, rtl, work, threads):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    sources = [rtl / file for file in (bench["rtl"] or design_files())]
    includes = [f"-I{rtl}"]
    if "reference" in bench:
        reference = folder / "reference"
        sources += reference_sources(bench["reference"], reference)
        includes.append(f"-I{reference}")
    if bench["sram"]:
        sources += sram_models()
    sources += [UNIT / "sg13g2_slgcp_1.sv", bench.get("source", UNIT / f"{bench['top']}.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "-j", str(threads), "--top-module", bench["top"]] + includes + ["--Mdir", str(folder / "obj_dir"),
               "-o", bench["top"]] + bench.get("flags", [])
    command += [str(path) for path in sources]
    log = folder / "build.log"
    binary = folder / "obj_dir" / bench["top"]
    binary.unlink(missing_ok=True)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            handle.write(f"{error}\n")
            return None, log
    if result.returncode != 0 or not binary.is_file():
        return None, log
    return binary, log


def judge(output, returncode):
    # the closing report that Verilator prints after $finish starts with "- "
    lines = [line.strip() for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    if returncode != 0:
        return f"exit code {returncode}"
    if not lines or lines[-1] != PASS_LINE:
        return "no pass line at the end"
    for line in lines:
        if "BENCH FAIL" in line or "ERROR" in line or "%Error" in line or "Assertion failed" in line:
            return line
    return None


def run(binary, plusargs, log):
    command = [str(binary)] + plusargs
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=RUN_SECONDS)
        output = result.stdout.decode(errors="replace")
        reason = judge(output, result.returncode)
    except subprocess.TimeoutExpired as timeout:
        output = (timeout.stdout or b"").decode(errors="replace")
        reason = f"killed after {RUN_SECONDS} s"
    except OSError as error:
        output = str(error)
        reason = str(error)
    seconds = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + output)
    return reason, seconds


def model_check(stream, log):
    command = [sys.executable, str(UNIT / "stream_check.py"), str(stream)]
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    output = result.stdout.decode(errors="replace")
    with open(log, "a") as handle:
        handle.write(" ".join(command) + "\n" + output)
    lines = output.strip().splitlines()
    if result.returncode != 0 or not lines or not lines[-1].startswith("MODEL PASS"):
        return lines[-1] if lines else f"model check exit code {result.returncode}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", choices=sorted(BENCHES), help="benches to run")
    parser.add_argument("--runs", nargs="*", help="runs whose plusargs contain one of these texts (+case=idle_quiet)")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl/)")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit", help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="Verilator build jobs, at most 4")
    args = parser.parse_args()
    threads = max(1, min(args.threads, 4))
    rtl = args.rtl.resolve()
    work = args.work.resolve()

    passed = 0
    failed = 0
    for name, bench in BENCHES.items():
        if args.only and name not in args.only:
            continue
        runs = [plusargs for plusargs in bench["runs"]
                if not args.runs or any(text in " ".join(plusargs) for text in args.runs)]
        if not runs:
            continue
        start = time.monotonic()
        try:
            binary, build_log = build(name, bench, rtl, work, threads)
            problem = f"build failed, see {build_log}"
        except RuntimeError as error:
            binary, problem = None, str(error)
        if binary is None:
            for plusargs in runs:
                print(f"{name:18s} {' '.join(plusargs):20s} FAIL  {problem}")
                failed += 1
            continue
        print(f"{name:18s} built in {time.monotonic() - start:.1f} s")
        for plusargs in runs:
            label = "_".join(arg.lstrip("+").replace("=", "_") for arg in plusargs) or "run"
            log = work / name / f"{label}.log"
            stream = work / name / f"{label}.stream" if " ".join(plusargs) in bench.get("model", []) else None
            extra = [f"+stream={stream}"] if stream else []
            reason, seconds = run(binary, bench.get("plusargs", []) + plusargs + extra, log)
            if reason is None and stream:
                reason = model_check(stream, log)
            verdict = "PASS" if reason is None else f"FAIL  {reason}, see {log}"
            print(f"{name:18s} {' '.join(plusargs):20s} {seconds:6.1f} s  {verdict}")
            if reason is None:
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
