#!/usr/bin/env python3
"""Runs the ECO stage in check-only mode on each change list under tests/cases/eco and requires every bad list to
be refused for its stated reason and the good list to pass."""

import argparse
import os
import subprocess
import sys
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE_DIR = ROOT / "tests" / "cases" / "eco"
NAME = "eco-cases"
VALID = "eco: change list valid"

# the base is the database that a case starts from: the routed one, or the global route beside it
Case = namedtuple("Case", "name changes reason base")

CASES = (
    Case("inverter_pair", "inverter_pair.txt", None, "final.odb"),
    Case("unknown_net", "unknown_net.txt", r"no net u_fit.g_stage\[1\].chanel_q\[0\]", "final.odb"),
    Case("connect_not_spare", "connect_not_spare.txt", r"u_fit.g_stage\[2\].channel_q\[0\]_reg is no spare cell",
         "final.odb"),
    Case("move_output", "move_output.txt", r"u_fit.g_stage\[2\].channel_q\[0\]_reg/Q is no load pin", "final.odb"),
    Case("move_onto_existing_net", "move_onto_existing_net.txt",
         "a load pin moves only onto a new net, not s_axi_wdata[0]", "final.odb"),
    Case("two_drivers", "two_drivers.txt", "eco_pair_middle has a driver already", "final.odb"),
    Case("no_load", "no_load.txt", "new net eco_pair_out gets no load", "final.odb"),
    Case("no_driver", "no_driver.txt", "new net eco_pair_out gets no driver", "final.odb"),
    Case("pin_twice", "pin_twice.txt", "spare_c00_inv_0/A is changed twice", "final.odb"),
    Case("fanout_over_limit", "fanout_over_limit.txt", "eco_fanout gets 9 loads, over the fanout limit of 8",
         "final.odb"),
    Case("no_command", "no_command.txt", "line 6 is no command: connect spare_c00_inv_1/A", "final.odb"),
    Case("net_exists", "net_exists.txt", "net s_axi_wdata[0] exists already", "final.odb"),
    Case("no_instance", "no_instance.txt", "no instance for spare_c00_inv_9/A", "final.odb"),
    Case("no_pin", "no_pin.txt", "spare_c00_inv_1 has no pin B", "final.odb"),
    Case("move_spare_pin", "move_spare_pin.txt", "spare_c00_inv_1/A is a spare pin, which takes connect", "final.odb"),
    Case("spare_output_driving", "spare_output_driving.txt", "spare_c00_tielo_0/L_LO drives spare_c00_low_",
         "final.odb"),
    Case("spare_output_existing_net", "spare_output_existing_net.txt",
         "a spare output drives only a new net, not s_axi_wdata[0]", "final.odb"),
    Case("supply_pin", "supply_pin.txt", "spare_c00_inv_1/VDD is neither a signal input nor an output", "final.odb"),
    Case("empty", "empty.txt", "holds no change", "final.odb"),
    Case("scan_unchained", "scan_unchained.txt", "spare_c34_flop_0/SCD is driven by no flop of a chain", "final.odb"),
    Case("scan_next_unmoved", "scan_next_unmoved.txt",
         r"u_out_fmt.g_entry\[6\].beat_q\[14\]_reg/SCD still follows u_out_fmt.g_entry\[7\].beat_q\[14\]_reg in chain 5",
         "final.odb"),
    Case("unrouted_base", "inverter_pair.txt", "holds no detailed routes", "11_global_route.odb"),
)


class NotShown(Exception):
    pass


def run_stage(case, args):
    folder = args.out / case.name
    folder.mkdir(parents=True, exist_ok=True)
    database = args.base / case.base
    changes = CASE_DIR / case.changes
    for path in (database, changes):
        if not path.is_file():
            raise NotShown(f"{path} not found")
    env = dict(os.environ)
    env.update(RESULTS_DIR=str(folder / "results"), REPORTS_DIR=str(folder / "reports"), VIEWS_DIR=str(args.views),
               SDC_FILE=env.get("SDC_FILE", "constraints/arf_func.sdc"), NUM_THREADS=str(args.threads),
               ECO_ODB=str(database), ECO_CHANGES=str(changes), ECO_CHECK_ONLY="1")
    log = folder / "eco.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(ROOT / "eco" / "eco.tcl")], cwd=ROOT, env=env,
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise NotShown(f"the stage timed out after {args.timeout} s")
    except OSError as error:
        raise NotShown(f"openroad could not start: {error}")
    log.write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    errors = [line.strip() for line in lines if line.startswith("Error:") or line.startswith("[ERROR")]
    return result.returncode, errors, VALID in lines, log


def good(case, args):
    code, errors, valid, log = run_stage(case, args)
    if code != 0 or errors or not valid:
        raise NotShown(f"the list is not valid (exit {code}): {errors[0] if errors else 'no verdict'}, see {log}")
    return VALID


# openroad can leave with 0 after a script error, so the error line decides
def bad(case, args):
    code, errors, valid, log = run_stage(case, args)
    if valid or not errors:
        raise NotShown(f"the stage did not refuse the list (exit {code}), see {log}")
    if case.reason not in errors[0]:
        raise NotShown(f"the stage refused it for another reason: {errors[0]}")
    return errors[0]


def attempt(case, args):
    try:
        verdict = (bad if case.reason else good)(case, args)
        return True, f"case {case.name}: as intended: {verdict}"
    except NotShown as error:
        return False, f"case {case.name}: NOT SHOWN: {error}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, default=ROOT / "build" / "flow" / "arf" / "results",
                        help="results folder of a routed flow, with final.odb and spares.json")
    parser.add_argument("--views", type=Path, help="the flow's SRAM Liberty views; beside --base by default")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "eco-cases")
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    parser.add_argument("--jobs", type=int, default=4, help="cases run side by side")
    parser.add_argument("--threads", type=int, default=1, help="threads of each openroad")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each case")
    args = parser.parse_args()
    args.base = args.base.resolve()
    args.views = (args.views or args.base.parent / "views").resolve()
    args.out = args.out.resolve()

    missing = [path for path in (args.base / "final.odb", args.base / "spares.json") if not path.is_file()]
    if not args.views.is_dir():
        missing.append(args.views)
    if missing:
        print(f"{NAME}: FAIL {', '.join(str(path) for path in missing)} not found")
        sys.exit(1)

    cases = [case for case in CASES if not args.only or case.name in args.only]
    shown = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for passed, line in pool.map(lambda case: attempt(case, args), cases):
            shown += passed
            print(line, flush=True)
    passed = shown == len(cases) and cases
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {shown} of {len(cases)}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
