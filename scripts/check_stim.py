#!/usr/bin/env python3
"""Stimulus bus latency on the netlist and pin alignment in the database."""

import argparse
import re
from pathlib import Path

from check_tools import (ROOT, CheckFailed, cell_models, guarded, netlist_sources, openroad, report, require, run,
                         verilator_binary)

NAME = "check-stim"
BENCH = ROOT / "tests" / "netlist" / "arf_stim_tb.sv"
LATENCY = 3
BITS = ["stim_valid"] + [f"stim_data[{bit}]" for bit in range(128)]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "stim")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    return parser.parse_args()


def port_names(bit):
    return bit.replace("stim_", "stim_in_"), bit.replace("stim_", "stim_out_")


def pin_problems(table):
    lines = table.read_text().splitlines()
    if not lines or not lines[0].startswith("units\t"):
        raise CheckFailed(f"{table} has no units line")
    units = int(lines[0].split("\t")[1])
    shapes = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[1] == "missing":
            shapes.setdefault(fields[0], [])
            continue
        shapes.setdefault(fields[0], []).append((int(fields[1]), fields[3]))
    problems = []
    aligned = 0
    for bit in BITS:
        source, target = port_names(bit)
        inputs = shapes.get(source, [])
        outputs = shapes.get(target, [])
        if len(inputs) != 1 or len(outputs) != 1:
            problems.append(f"{source} has {len(inputs)} pin shapes and {target} {len(outputs)}")
            continue
        (x_in, edge_in), (x_out, edge_out) = inputs[0], outputs[0]
        if edge_in != "north" or edge_out != "south":
            problems.append(f"{source} is on the {edge_in} edge and {target} on the {edge_out} edge")
        elif x_in != x_out:
            problems.append(f"{target} at x {x_out / units:.3f} um, {source} at {x_in / units:.3f} um")
        else:
            aligned += 1
    return aligned, problems


def check():
    args = arguments()
    odb = require(args.odb, "database")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("stim_pins.tsv", "arf.v"):
        (out / stale).unlink(missing_ok=True)

    # pins and netlist
    openroad(ROOT / "scripts" / "check_stim.tcl", out / "pins.log", args.timeout, args.threads,
             CHECK_ODB=odb.resolve(), CHECK_OUT=out)
    aligned, problems = pin_problems(require(out / "stim_pins.tsv", "pin table"))

    # functional simulation
    models = cell_models(out)
    sources = netlist_sources(require(out / "arf.v", "netlist"), models) + [BENCH]
    binary = verilator_binary("arf_stim_tb", sources, out, args.threads, args.timeout)
    plusargs = [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    text = run([binary, *plusargs], out / "simulation.log", args.timeout)
    if "STIM DONE" not in text:
        raise CheckFailed(f"the simulation ended early, see {out / 'simulation.log'}")
    exact = 0
    results = re.findall(r"^bit (\S+) latency (-?\d+) candidates (\d+) errors (\d+) checked (\d+)", text, re.MULTILINE)
    for name, latency, candidates, errors, checked in results:
        latency, candidates, errors, checked = int(latency), int(candidates), int(errors), int(checked)
        if latency == LATENCY and candidates == 1 and errors == 0 and checked > 0:
            exact += 1
        else:
            found = f"{latency} cycles" if candidates == 1 else f"{candidates} latencies fit"
            problems.append(f"{name} is not its input {LATENCY} cycles earlier ({found}, {errors} of {checked} "
                            f"cycles wrong)")
    if len(results) != len(BITS):
        problems.append(f"the simulation reported {len(results)} bits, {len(BITS)} expected")

    figure = (f"{exact} of {len(BITS)} output bits equal their input exactly {LATENCY} clk_core cycles earlier, "
              f"{aligned} of {len(BITS)} output pins at the x of their input pin")
    if problems:
        shown = problems[:6] + ([f"{len(problems) - 6} more"] if len(problems) > 6 else [])
        return report(NAME, False, figure + ": " + "; ".join(shown))
    return report(NAME, True, figure + ", through core and fabric resets")


if __name__ == "__main__":
    guarded(NAME, check)
