#!/usr/bin/env python3
"""Copies a good set of hand-off views into one folder per case and spoils each copy in one way."""

import argparse
import os
import re
import subprocess
import sys
from collections import namedtuple
from pathlib import Path

Case = namedtuple("Case", "name item reason edit")


class EditFailed(Exception):
    pass


def writable(folder, view):
    path = folder / view
    text = path.read_text()
    path.unlink()
    return path, text


def substitute(folder, view, pattern, replacement, flags=re.M):
    path, text = writable(folder, view)
    text, count = re.subn(pattern, replacement, text, flags=flags)
    if not count:
        raise EditFailed(f"'{pattern}' is not in {view}")
    path.write_text(text)


def group_end(text, begin):
    depth = 0
    for index in range(text.index("{", begin), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise EditFailed("unbalanced braces")


def drop_group(folder, view, pin, kind=None):
    path, text = writable(folder, view)
    begin = text.find(f'pin("{pin}")')
    if begin < 0:
        raise EditFailed(f"{view} has no pin {pin}")
    if kind:
        found = text.find(f"timing_type : {kind};", begin, group_end(text, begin))
        if found < 0:
            raise EditFailed(f"{pin} has no {kind} arc in {view}")
        begin = text.rindex("timing()", begin, found)
    begin = text.rindex("\n", 0, begin) + 1
    path.write_text(text[:begin] + text[group_end(text, begin) + 1:])


def scale_arc(folder, view, pin, factor):
    path, text = writable(folder, view)
    begin = text.index(f'pin("{pin}")')
    end = group_end(text, begin)

    def scaled(values):
        return re.sub(r"\d+\.\d+", lambda number: f"{float(number[0]) * factor:.5f}", values[0])

    path.write_text(text[:begin] + re.sub(r'values\("[^)]*"\)', scaled, text[begin:end]) + text[end:])


def rename_top(folder, view, name):
    path = folder / view
    source = path.resolve()
    path.unlink()
    script = ("import sys\nimport klayout.db as db\nlayout = db.Layout()\nlayout.read(sys.argv[1])\n"
              "layout.cell('arf').name = sys.argv[3]\nlayout.write(sys.argv[2])\n")
    subprocess.run([os.environ["PYTHON_EXE"], "-c", script, source, path, name], check=True)


def slow_as_fast(folder):
    path, _ = writable(folder, "arf_fast.lib")
    slow = (folder / "arf_slow.lib").read_text()
    if "library (arf_slow)" not in slow:
        raise EditFailed("arf_slow.lib has no library (arf_slow)")
    path.write_text(slow.replace("library (arf_slow)", "library (arf_fast)"))


def lef_pin(name):
    return rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n"


def first_rect_moved(match):
    numbers = [float(value) + 5000 for value in match[2].split()]
    return match[1] + " " + " ".join(f"{value:.3f}" for value in numbers) + " "


CASES = (
    Case("missing_view", "views", "arf_fast.spef not found", lambda folder: (folder / "arf_fast.spef").unlink()),
    Case("empty_view", "views", "empty: arf_shift.sdc", lambda folder: writable(folder, "arf_shift.sdc")[0].touch()),
    Case("lef_pin_removed", "ports", "LEF lacks out_data[5]",
         lambda folder: substitute(folder, "arf.lef", lef_pin("out_data[5]"), "", re.M | re.S)),
    Case("lef_direction", "ports", "LEF turns out_valid",
         lambda folder: substitute(folder, "arf.lef", r"(PIN out_valid\n\s*DIRECTION) OUTPUT", r"\1 INPUT")),
    Case("netlist_port_missing", "ports", "LEF adds stim_strobe",
         lambda folder: substitute(folder, "arf.v", r"^\s*stim_strobe,\n|^\s*input stim_strobe;\n", "")),
    Case("liberty_pin_removed", "ports", "Liberty slow lacks stim_strobe",
         lambda folder: drop_group(folder, "arf_slow.lib", "stim_strobe")),
    Case("lef_size", "lef", "against the GDS box",
         lambda folder: substitute(folder, "arf.lef", r"^(\s*SIZE) \S+", r"\1 2000.000")),
    Case("lef_pin_outside", "lef", "clk_fabric without a routing-layer shape",
         lambda folder: substitute(folder, "arf.lef", r"(PIN clk_fabric\n(?:.*\n)*?\s*RECT)([^;]*)", first_rect_moved)),
    Case("lef_pin_on_cut_layer", "lef", "clk_core without a routing-layer shape",
         lambda folder: substitute(folder, "arf.lef", r"(PIN clk_core\n(?:.*\n)*?\s*LAYER) \w+", r"\1 Via1")),
    Case("lef_no_obs", "lef", "no OBS shapes",
         lambda folder: substitute(folder, "arf.lef", r"^\s*OBS\n.*?^\s*END\n", "", re.M | re.S)),
    Case("lef_class", "lef", "CLASS is CORE",
         lambda folder: substitute(folder, "arf.lef", r"CLASS BLOCK", "CLASS CORE")),
    Case("gds_top_renamed", "lef", "no top cell arf", lambda folder: rename_top(folder, "arf.gds", "arf_core")),
    Case("liberty_syntax", "liberty fast", "syntax error",
         lambda folder: substitute(folder, "arf_fast.lib", r'(pin\("rd_first"\) \{\n)', r"\1      direction input\n")),
    Case("liberty_no_clock", "liberty slow", "clk_fabric is not a clock pin",
         lambda folder: substitute(folder, "arf_slow.lib", r'(pin\("clk_fabric"\) \{\n.*\n)\s*clock : true;\n', r"\1")),
    Case("liberty_output_arc_missing", "liberty fast", "no rising_edge arc from a clock on out_valid",
         lambda folder: drop_group(folder, "arf_fast.lib", "out_valid", "rising_edge")),
    Case("liberty_setup_missing", "liberty slow", "no setup arc from a clock on rd_valid",
         lambda folder: drop_group(folder, "arf_slow.lib", "rd_valid", "setup_rising")),
    Case("liberty_hold_missing", "liberty slow", "no hold arc from a clock on stim_in_data[7]",
         lambda folder: drop_group(folder, "arf_slow.lib", "stim_in_data[7]", "hold_rising")),
    Case("fast_written_slow", "corners", "fast delays are not below the slow ones", slow_as_fast),
    Case("fast_arc_slow", "corners", "are not below the slow ones (out_data[9])",
         lambda folder: scale_arc(folder, "arf_fast.lib", "out_data[9]", 4.0)),
    Case("sdc_stray_port", "sdc", "get_ports rd_strobe matches no port",
         lambda folder: substitute(folder, "arf_func.sdc", r"\Z", "set_false_path -from [get_ports rd_strobe]\n")),
    Case("spef_same", "spef", "parasitics are identical",
         lambda folder: ((folder / "arf_fast.spef").unlink(),
                         (folder / "arf_fast.spef").symlink_to((folder / "arf_slow.spef").resolve()))),
    Case("spef_design", "spef", "names the design arf_core",
         lambda folder: substitute(folder, "arf_slow.spef", r'^\*DESIGN "arf"', '*DESIGN "arf_core"')),
)


def build(case, handoff, folder):
    # views are linked, and an edit replaces its link with a copy
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    for view in handoff.resolve().iterdir():
        if view.is_file():
            (folder / view.name).symlink_to(view)
    case.edit(folder)
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="a good set of views")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    for case in CASES:
        build(case, args.handoff, args.out / case.name)
        print(f"{case.name}: {args.out / case.name}")


if __name__ == "__main__":
    sys.exit(main())
