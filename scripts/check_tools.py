"""Tool runs shared by the project's own sign-off checks."""

import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = (
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)
CLOCK_GATE_MODEL = ROOT / "tests" / "netlist" / "sg13g2_slgcp_1.v"


class CheckFailed(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"{what} {path} not found")
    return path


def environment_path(name):
    value = os.environ.get(name)
    if not value:
        raise CheckFailed(f"{name} is not set")
    return Path(value)


def run(command, log, timeout, env=None):
    """Runs a tool with its output in log and returns that output."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckFailed(f"{command[0]} could not start: {error}")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        raise CheckFailed(f"{Path(command[0]).name} exited with {result.returncode} after "
                          f"{time.monotonic() - started:.0f} s, see {log}")
    return text


def openroad(script, log, timeout, threads, **variables):
    env = dict(os.environ)
    env.update({name: str(value) for name, value in variables.items()})
    text = run(["openroad", "-no_init", "-threads", threads, "-exit", script], log, timeout, env)
    # openroad leaves with 0 after some script errors
    for line in text.splitlines():
        if line.startswith("Error:") or line.startswith("[ERROR"):
            raise CheckFailed(f"openroad reported '{line.strip()}', see {log}")
    return text


def require_extracted(spef, odb):
    """Fails unless the parasitics file exists and is not older than the database."""
    if spef is None or not Path(spef).is_file():
        raise CheckFailed(f"extracted parasitics required: {spef or 'none given'} not found")
    if Path(spef).stat().st_mtime < Path(odb).stat().st_mtime:
        raise CheckFailed(f"extracted parasitics required: {spef} is older than {odb}")


def kit_models():
    pdk = environment_path("PDK_ROOT") / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    return [require(pdk / name, "kit SRAM model") for name in SRAM_MODELS]


def cell_models(out, timeout=300):
    """Verilog models of the standard cells, written by yosys from the slow Liberty."""
    liberty = require(environment_path("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "lib" /
                      "sg13g2_stdcell_slow_1p08V_125C.lib", "cell Liberty")
    models = Path(out) / "sg13g2_cells.v"
    models.unlink(missing_ok=True)
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        Path(out) / "cells.log", timeout)
    return require(models, "cell models")


def verilator_binary(top, sources, folder, threads, timeout):
    folder = Path(folder)
    binary = folder / "obj_dir" / top
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
               "--output-split", "20000", "-j", threads, "-CFLAGS", "-O1",
               "--top-module", top, "--Mdir", folder / "obj_dir", "-o", top]
    command += [require(path, "source") for path in sources]
    run(command, folder / "build.log", timeout)
    return require(binary, "simulator")


def netlist_sources(netlist, models):
    return [CLOCK_GATE_MODEL, models, *kit_models(), netlist]


def report(name, passed, figure, notes=()):
    for note in notes:
        print(f"{name}: note: {note}")
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def guarded(name, body):
    """Runs a check so that a missing input, a crash or a time-out ends in one FAIL line."""
    try:
        code = body()
    except CheckFailed as error:
        code = report(name, False, str(error))
    except Exception as error:
        code = report(name, False, f"the check itself failed: {type(error).__name__}: {error}")
    sys.exit(code)
