#!/usr/bin/env python3
"""Builds and runs the unit testbenches in Verilator."""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
UNIT = ROOT / "tests" / "unit"
PASS_LINE = "BENCH PASS"
RUN_SECONDS = 300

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


def build(name, bench, rtl, work, threads):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    sources = [rtl / file for file in (bench["rtl"] or design_files())]
    if bench["sram"]:
        sources += sram_models()
    sources += [UNIT / "sg13g2_slgcp_1.sv", bench.get("source", UNIT / f"{bench['top']}.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "-j", str(threads), "--top-module", bench["top"], f"-I{rtl}", "--Mdir", str(folder / "obj_dir"),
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", choices=sorted(BENCHES), help="benches to run")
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
        start = time.monotonic()
        try:
            binary, build_log = build(name, bench, rtl, work, threads)
            problem = f"build failed, see {build_log}"
        except RuntimeError as error:
            binary, problem = None, str(error)
        if binary is None:
            for plusargs in bench["runs"]:
                print(f"{name:18s} {' '.join(plusargs):20s} FAIL  {problem}")
                failed += 1
            continue
        print(f"{name:18s} built in {time.monotonic() - start:.1f} s")
        for plusargs in bench["runs"]:
            label = "_".join(arg.lstrip("+").replace("=", "_") for arg in plusargs) or "run"
            log = work / name / f"{label}.log"
            reason, seconds = run(binary, plusargs, log)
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
