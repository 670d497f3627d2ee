#!/usr/bin/env python3
"""Scan shift simulation of every chain of the netlist written from a placed or routed database."""

import argparse
import json
import re
from pathlib import Path

from check_spares import read_changes
from check_tools import (ROOT, CheckFailed, cell_models, guarded, netlist_sources, openroad, report, require, run,
                         verilator_binary)

NAME = "check-scan"
BENCH = ROOT / "tests" / "scan" / "arf_scan_tb.sv"
CHAIN_CLOCKS = {"clk_core", "clk_fabric"}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.json written by the flow")
    parser.add_argument("--changes", type=Path, help="change list of a metal-only ECO applied to the database")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    return parser.parse_args()


def compare_with_flow(traced, described):
    """Differences between the chains traced in the database and those the flow wrote down."""
    problems = []
    described = {chain["index"]: chain for chain in described["chains"]}
    found = {chain["index"]: chain for chain in traced["chains"]}
    if sorted(found) != sorted(described):
        problems.append(f"chains {sorted(found)} in the database against {sorted(described)} in the chain file")
    for index, chain in sorted(found.items()):
        if chain["problem"]:
            problems.append(f"chain {index} {chain['problem']}")
            continue
        if chain["scan_out"] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {chain['scan_out'] or 'nothing'}")
        if len(chain["clocks"]) != 1 or chain["clocks"][0] not in CHAIN_CLOCKS:
            problems.append(f"chain {index} is clocked by {' and '.join(chain['clocks'])}")
        if index not in described:
            continue
        if chain["length"] != described[index]["length"]:
            problems.append(f"chain {index} holds {chain['length']} flops, the chain file says "
                            f"{described[index]['length']}")
        elif chain["flops"] != described[index]["flops"]:
            first = next(position for position, pair in enumerate(zip(chain["flops"], described[index]["flops"]))
                         if pair[0] != pair[1])
            problems.append(f"chain {index} differs from the chain file at flop {first}")
        if len(chain["clocks"]) == 1 and chain["clocks"] != [described[index]["clock"]]:
            problems.append(f"chain {index} is on {chain['clocks']}, the chain file says {described[index]['clock']}")
    if traced["unchained"]:
        problems.append(f"scan flops on no chain: {len(traced['unchained'])}, first {traced['unchained'][0]}")
    return problems


def compare_spares(traced, described, taken):
    """Spare flops that the change list takes, each on a chain of its own clock in the place that the chain file
    gives, and the others on none; the position itself is held by the comparison of whole chains."""
    problems = []
    in_database = {flop: chain["index"] for chain in traced["chains"] for flop in chain["flops"]}
    in_file = {flop: chain for chain in described["chains"] for flop in chain["flops"]}
    for spare in traced["spares"]:
        name, clock = spare["name"], spare["clock"]
        if name not in taken:
            if name in in_database:
                problems.append(f"{name} is in chain {in_database[name]}, but the change list does not take it")
            elif name in in_file:
                problems.append(f"{name} is in chain {in_file[name]['index']} of the chain file, but the change "
                                f"list does not take it")
            continue
        if name not in in_file:
            problems.append(f"taken spare flop {name} is in no chain of the chain file")
        elif in_file[name]["clock"] != clock:
            problems.append(f"taken spare flop {name} is clocked by {clock}, but the chain file puts it in chain "
                            f"{in_file[name]['index']} of {in_file[name]['clock']}")
        if name not in in_database:
            problems.append(f"taken spare flop {name} is on no chain in the database")
    return problems


def check():
    args = arguments()
    odb = require(args.odb, "database")
    described = json.loads(require(args.chains, "chain file").read_text())
    changes = read_changes(args.changes) if args.changes else None
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("traced_chains.json", "arf.v"):
        (out / stale).unlink(missing_ok=True)

    # trace and netlist
    openroad(ROOT / "scripts" / "check_scan.tcl", out / "trace.log", args.timeout, args.threads,
             CHECK_ODB=odb.resolve(), CHECK_OUT=out)
    traced = json.loads(require(out / "traced_chains.json", "traced chains").read_text())
    problems = compare_with_flow(traced, described)
    taken = changes.taken & {spare["name"] for spare in traced["spares"]} if changes else set()
    if changes:
        problems += compare_spares(traced, described, taken)
    chains = {chain["index"]: chain for chain in traced["chains"] if not chain["problem"]}
    if len(chains) != 8:
        problems.append(f"{len(chains)} whole chains in the database, 8 expected")
        return report(NAME, False, "; ".join(problems))

    # shift simulation
    models = cell_models(out)
    sources = netlist_sources(require(out / "arf.v", "netlist"), models) + [BENCH]
    binary = verilator_binary("arf_scan_tb", sources, out, args.threads, args.timeout)
    plusargs = [f"+length{index}={chain['length']}" for index, chain in sorted(chains.items())]
    plusargs += [f"+inverted{index}={chain['inverted']}" for index, chain in sorted(chains.items())]
    plusargs += [f"+seed={args.seed}", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    text = run([binary, *plusargs], out / "shift.log", args.timeout)
    if "SCAN FAIL" in text:
        raise CheckFailed(re.search(r"SCAN FAIL.*", text).group(0))
    if "SCAN DONE" not in text:
        raise CheckFailed(f"the shift simulation ended early, see {out / 'shift.log'}")
    measured = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) shift (-?\d+) candidates (\d+) errors (\d+) bits (\d+)",
                             text, re.MULTILINE):
        index, length, shift, candidates, errors, bits = map(int, match.groups())
        measured[index] = shift
        if shift != length or candidates != 1 or errors:
            problems.append(f"chain {index} of {length} flops shifts its pattern out after "
                            f"{shift if shift > 0 else 'no'} cycles ({candidates} candidate shifts, "
                            f"{errors} of {bits} bits wrong)")
    if sorted(measured) != sorted(chains):
        problems.append(f"the simulation reported chains {sorted(measured)}")

    lengths = [chain["length"] for chain in chains.values()]
    exact = sum(measured.get(index) == chain["length"] for index, chain in chains.items())
    figure = (f"{len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
              f"pattern out after exactly the length on {exact} of {len(chains)}")
    if changes:
        figure += f", {len(taken)} spare flops taken by {changes.path.name}"
    if problems:
        return report(NAME, False, figure + ": " + "; ".join(problems))
    return report(NAME, True, figure + ", no chain mixes clk_core and clk_fabric")


if __name__ == "__main__":
    guarded(NAME, check)
