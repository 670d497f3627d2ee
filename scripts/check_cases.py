#!/usr/bin/env python3
"""Runs each own check on deliberately bad inputs and requires it to fail for the stated reason."""

import argparse
import subprocess
import sys
from collections import namedtuple
from pathlib import Path

from check_tools import ROOT, CheckFailed, openroad, require

Case = namedtuple("Case", "name script base edit arguments reason")

FUNC_SDC = "constraints/arf_func.sdc"
SHIFT_SDC = "constraints/arf_shift.sdc"

# the base is the database that a case starts from, or "missing" for a path that does not exist; {folder} in an
# argument stands for the case's own folder, where an edit can leave a file for the check
CASES = (
    Case("scan_missing_database", "check_scan.py", "missing", None, (), "not found"),
    Case("scan_enable_low", "check_scan.py", "tree", "tests/scan/scan_enable_low.tcl", (),
         "shifts its pattern out after no cycles"),
    Case("scan_mixed_clock", "check_scan.py", "tree", "tests/scan/mixed_clock.tcl", (),
         "clocked by clk_core and clk_fabric"),
    Case("scan_skipped_flop", "check_scan.py", "tree", "tests/scan/skipped_flop.tcl", (), "the chain file says"),
    Case("scan_spare_unlisted", "check_scan.py", "tree", "tests/netlist/spare_flop_stitched.tcl",
         ("--changes", "{folder}/changes.txt"), "is in no chain of the chain file"),
    Case("scan_enable_slew_limit", "check_scan_enable.py", "tree", None,
         ("--sdc", "tests/netlist/scan_enable_slew_limit.sdc"), "pins over a limit"),
    Case("scan_enable_spef_missing", "check_scan_enable.py", "tree", None,
         (), "extracted parasitics required"),
    Case("scan_enable_deep", "check_scan_enable.py", "tree", None, ("--max-levels", "3"),
         "scan_en is deeper than the planned 3 levels"),
    Case("scan_enable_extra_buffer", "check_scan_enable.py", "cts", "tests/netlist/scan_enable_extra_buffer.tcl", (),
         "edited adds 1 cell to scan_en"),
    Case("stim_pin_moved", "check_stim.py", "tree", "tests/netlist/stim_pin_moved.tcl", (),
         "stim_out_data[37] at x"),
    Case("stim_bits_swapped", "check_stim.py", "tree", "tests/netlist/stim_bits_swapped.tcl", (),
         "stim_out_data[5] is not its input"),
    Case("loop_short_period", "check_loop.py", "tree", None, ("--sdc", "tests/netlist/loop_short_period.sdc"),
         "loop_slack_ns -"),
    Case("clock_trees_no_tree", "check_clock_trees.py", "placed", None,
         ("--sdc", f"func={FUNC_SDC}", "--sdc", f"shift={SHIFT_SDC}"), "has no clock tree"),
    Case("clock_trees_fabric_late", "check_clock_trees.py", "tree", "tests/netlist/clock_fabric_late.tcl",
         ("--sdc", f"func={FUNC_SDC}", "--sdc", f"shift={SHIFT_SDC}"), "differ by more than 150 ps"),
    Case("clock_trees_slew_limit", "check_clock_trees.py", "tree", None,
         ("--sdc", "func=tests/netlist/clock_slew_limit.sdc", "--sdc", f"shift={SHIFT_SDC}"), "clock pins over"),
    Case("clock_trees_spare_held", "check_clock_trees.py", "tree", None,
         ("--sdc", f"func={FUNC_SDC}", "--sdc", f"shift={SHIFT_SDC}", "--changes", "tests/netlist/spare_flop_held.txt"),
         "spare_c10_flop_0/CLK held at 0"),
    Case("clock_trees_spef_missing", "check_clock_trees.py", "tree", None,
         ("--sdc", f"func={FUNC_SDC}", "--sdc", f"shift={SHIFT_SDC}", "--spef", "slow=build/checks/no_such.spef",
          "--require-extracted"), "extracted parasitics required"),
    Case("loop_spef_missing", "check_loop.py", "tree", None,
         ("--spef", "build/checks/no_such.spef", "--require-extracted"), "extracted parasitics required"),
    Case("util_wide_die", "check_util.py", "floorplan", "tests/netlist/util_wide_die.tcl", (), "off 3:2"),
    Case("spares_record_missing", "check_spares.py", "tree", None, ("--record", "build/checks/no_such_spares.json"),
         "not found"),
    Case("spares_floating_input", "check_spares.py", "tree", "tests/netlist/spare_floating_input.tcl", (),
         "spare_c05_nand2_0/A is floating"),
    Case("spares_cluster_removed", "check_spares.py", "tree", "tests/netlist/spare_cluster_removed.tcl", (),
         "cluster c12 is missing from the database"),
    Case("spares_moved", "check_spares.py", "tree", "tests/netlist/spare_moved.tcl", (), "spare_c07_inv_0 moved from"),
    Case("spares_supply_open", "check_spares.py", "tree", "tests/netlist/spare_supply_open.tcl", (),
         "spare_c09_tielo_0/VDD has no power connection"),
    Case("spares_changes_unmade", "check_spares.py", "tree", None,
         ("--changes", "tests/netlist/spare_changes_unmade.txt"), "the change list joins it to eco_case_select"),
)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True, help="database with a built clock tree")
    parser.add_argument("--placed", type=Path, required=True, help="database placed without a clock tree")
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--spares", type=Path, help="spares.json written by the flow; beside --odb by default")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "checks" / "cases")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    return parser.parse_args()


def run_case(case, args):
    folder = (args.out / case.name).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    bases = {"tree": args.odb, "cts": args.odb.parent / "10_cts.odb", "placed": args.placed,
             "floorplan": args.floorplan, "missing": folder / "missing.odb"}
    database = bases[case.base]
    if case.edit:
        source = require(database, "base database")
        database = folder / "case.odb"
        database.unlink(missing_ok=True)
        openroad(ROOT / "scripts" / "check_case.tcl", folder / "edit.log", 900, 1,
                 CASE_ODB=source.resolve(), CASE_EDIT=ROOT / case.edit, CASE_OUT=database)
        require(database, "edited database")
    arguments = [argument.replace("{folder}", str(folder)) for argument in case.arguments]
    command = [sys.executable, ROOT / "scripts" / case.script, "--out", folder / "check", *arguments]
    if case.script == "check_scan.py":
        command += ["--chains", args.chains]
    if case.script == "check_spares.py" and "--record" not in case.arguments:
        command += ["--record", args.spares or args.odb.parent / "spares.json"]
    if case.script == "check_scan_enable.py":
        spefs = {"slow": args.odb.parent / "final_slow.spef", "fast": args.odb.parent / "final_fast.spef"}
        if case.name == "scan_enable_spef_missing":
            spefs["fast"] = folder / "no_such.spef"
        command += [f"--spef={corner}={path}" for corner, path in spefs.items()]
        # an edited copy is walked as a later stage, while the timing keeps the database of the parasitics
        stages = {"10_cts": bases["cts"], "edited" if case.edit else "final": database}
        command += [f"--stage={name}={path}" for name, path in stages.items()]
        database = args.odb
    command += ["--odb", database]
    if case.script != "check_util.py":
        command += ["--threads", str(args.threads)]
    try:
        result = subprocess.run([str(part) for part in command], cwd=ROOT, capture_output=True, text=True,
                                timeout=3600)
    except subprocess.TimeoutExpired:
        raise CheckFailed("the check timed out")
    (folder / "check.log").write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if ": FAIL " in line or ": PASS " in line]
    if result.returncode == 0 or not verdicts or ": FAIL " not in verdicts[-1]:
        raise CheckFailed(f"the check did not fail (exit {result.returncode}), see {folder / 'check.log'}")
    if case.reason not in verdicts[-1]:
        raise CheckFailed(f"the check failed for another reason: {verdicts[-1]}")
    return verdicts[-1]


def main():
    args = arguments()
    cases = [case for case in CASES if not args.only or case.name in args.only]
    shown = 0
    for case in cases:
        try:
            verdict = run_case(case, args)
            shown += 1
            print(f"case {case.name}: fails as intended: {verdict}")
        except CheckFailed as error:
            print(f"case {case.name}: NOT SHOWN: {error}")
    passed = shown == len(cases) and cases
    print(f"check-cases: {'PASS' if passed else 'FAIL'} {shown} of {len(cases)} bad inputs failed their check")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
