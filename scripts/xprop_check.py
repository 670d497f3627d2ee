#!/usr/bin/env python3
"""Four-state Icarus run of arf that fails when a control output is unknown after reset."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xprop" / "arf_xprop_tb.sv"
BENCH_TOP = "arf_xprop_tb"
SRAM_MODELS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)


def fail(message):
    print(f"xprop_check: FAIL: {message}")
    sys.exit(1)


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    reference = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    cells = reference / "sg13g2_stdcell" / "verilog"
    srams = reference / "sg13g2_sram" / "verilog"
    models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    models += [srams / name for name in SRAM_MODELS]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        fail("kit models not found: " + ", ".join(missing))
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL (default rtl/)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "xprop", help="work folder")
    parser.add_argument("--cycles", type=int, default=6000, help="core cycles checked after the first reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    rtl = args.rtl.resolve()
    out = args.out.resolve()
    sources = sorted(rtl.glob("*.sv"))
    if not any(path.stem == "arf" for path in sources):
        fail(f"no arf.sv in {rtl}, so the top cannot be built")
    out.mkdir(parents=True, exist_ok=True)
    image = out / "arf_xprop.vvp"

    # compile
    # icarus cannot evaluate concurrent assertions, so it is told to leave them out. They are checked by the
    # verilator benches, and this run judges only the values on the control outputs.
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", f"-I{rtl}",
                       "-s", BENCH_TOP, "-o", str(image),
                       str(BENCH)] + [str(path) for path in sources] + [str(path) for path in kit_models()]
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (out / "compile.log").write_text(" ".join(compile_command) + "\n" + compiled.stdout + compiled.stderr)
    # the kit cell models draw many "sorry" notes on their specify blocks, which are not ours to fix
    own_messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                    if line.strip() and "/ihp-sg13g2/" not in line]
    own_messages = list(dict.fromkeys(own_messages))
    for line in own_messages:
        print(line)
    print("xprop_check: note: concurrent assertions are not evaluated in this run")
    if compiled.returncode != 0 or not image.is_file():
        fail(f"iverilog rejected the sources (exit {compiled.returncode}), see {out / 'compile.log'}")

    # simulate
    run_command = ["vvp", "-n", str(image), f"+cycles={args.cycles}", f"+seed={args.seed}"]
    try:
        run = subprocess.run(run_command, capture_output=True, text=True, timeout=args.timeout, cwd=out)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    log = run.stdout + run.stderr
    (out / "xprop.log").write_text(" ".join(run_command) + "\n" + log)
    for line in log.splitlines():
        if line.startswith("XPROP") or line.startswith("checked"):
            print(line)

    lines = [line for line in log.splitlines() if line.strip()]
    passed = run.returncode == 0 and "XPROP PASS" in lines and not any("XPROP FAIL" in line for line in lines)
    if not passed:
        fail(f"unknown control output or broken run (vvp exit {run.returncode}), see {out / 'xprop.log'}")
    print("xprop_check: PASS")


if __name__ == "__main__":
    main()
