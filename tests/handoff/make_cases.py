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


def lef_pin_rect(name):
    return rf"(PIN {re.escape(name)}\n(?:.*\n)*?\s*RECT)\s+(\S+) (\S+) (\S+) (\S+)"


def rect_shifted(dx):
    def shifted(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
        return f"{match[1]} {x0 + dx:.3f} {y0:.3f} {x1 + dx:.3f} {y1:.3f}"
    return shifted


def lef_width(folder):
    return float(re.search(r"^\s*SIZE (\S+) BY", (folder / "arf.lef").read_text(), re.M)[1])


def first_value_raised(match):
    return f"{match[1]}{float(match[2]) + 0.010:.3f}"


CASES = (
    Case("missing_view", "views", "arf_fast.spef not found", lambda folder: (folder / "arf_fast.spef").unlink()),
    Case("empty_view", "views", "empty: arf_shift_fast.sdc",
         lambda folder: writable(folder, "arf_shift_fast.sdc")[0].touch()),
    Case("loop_missing", "views", "arf_loop_slow.txt not found",
         lambda folder: (folder / "arf_loop_slow.txt").unlink()),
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
         lambda folder: substitute(folder, "arf_slow.lib", r'(pin\("clk_fabric"\) \{\n(?:.*\n)*?)\s*clock : true;\n',
                                   r"\1")),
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
         lambda folder: substitute(folder, "arf_func_slow.sdc", r"\Z",
                                   "# spoiled\nset_false_path -from [get_ports rd_strobe]\n")),
    Case("sdc_sourced", "sdc", "arf_func_fast.sdc line 1: source is not an SDC command",
         lambda folder: substitute(folder, "arf_func_fast.sdc", r"\A", "source /opt/signoff/sdc.tcl\n")),
    Case("sdc_reference_pin", "sdc", "set_input_delay counts from an inner pin",
         lambda folder: substitute(folder, "arf_shift_slow.sdc", r"^(set_input_delay -clock clk_core -max \S+)",
                                   r"\1 -reference_pin [get_pins {u_blank_seq.real_tick_q[2]_reg/CLK}]")),
    Case("sdc_reason_missing", "sdc", "set_false_path without a reason",
         lambda folder: substitute(folder, "arf_shift_fast.sdc", r"^# no hold requirement.*\n", "")),
    Case("sdc_pin_not_found", "sdc read", "pin 'u_nothing/D' not found",
         lambda folder: substitute(folder, "arf_shift_fast.sdc", r"\Z",
                                   "# spoiled\nset_false_path -to [get_pins u_nothing/D]\n")),
    Case("sdc_clock_not_found", "sdc read", "'clk_nowhere' clock not found",
         lambda folder: substitute(folder, "arf_func_slow.sdc", r"\Z",
                                   "set_input_delay -clock clk_nowhere -max 1.0 [get_ports rd_valid]\n")),
    Case("liberty_supply_as_pin", "supplies", "VDD is not a pg_pin in arf_slow.lib",
         lambda folder: substitute(folder, "arf_slow.lib", r'pg_pin\("VDD"\) \{[^}]*\}',
                                   'pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }')),
    Case("liberty_voltage", "supplies", "VDD at 1.08 V in arf_fast.lib, the kit's fast corner is at 1.32 V",
         lambda folder: substitute(folder, "arf_fast.lib", r"voltage_map \(VDD, [0-9.]+\)", "voltage_map (VDD, 1.08)")),
    Case("liberty_related_missing", "supplies", "out_valid without related_power_pin VDD in arf_fast.lib",
         lambda folder: substitute(folder, "arf_fast.lib",
                                   r'(pin\("out_valid"\) \{\n.*\n)\s*related_power_pin : "VDD";\n', r"\1")),
    Case("lef_top_metal2", "lef layers", "shapes on TopMetal2",
         lambda folder: substitute(folder, "arf.lef", r"(\n  OBS\n)",
                                   r"\1    LAYER TopMetal2 ;\n      RECT 0.000 0.000 100.000 100.000 ;\n")),
    Case("lef_obs_layer_missing", "lef layers", "no OBS on Metal4",
         lambda folder: substitute(folder, "arf.lef", r"^    LAYER Metal4 ;\n(?:      RECT.*\n)+", "")),
    Case("lef_obs_hole", "lef layers", "OBS on Metal1 leaves",
         lambda folder: substitute(folder, "arf.lef", r"(LAYER Metal1 ;\n\s*RECT \S+ \S+ \S+) \S+ ;",
                                   r"\1 1000.000 ;")),
    Case("lef_obs_over_pin", "lef layers", "OBS on Metal3 overlaps the pins",
         lambda folder: substitute(folder, "arf.lef", r"(\n    LAYER Metal3 ;\n)",
                                   r"\1      RECT 0.000 0.000 2295.510 1530.340 ;\n")),
    Case("lef_supply_layer", "lef layers", "supply VSS on Metal5",
         lambda folder: substitute(folder, "arf.lef", r"(PIN VSS\n(?:.*\n)*?\s*LAYER) TopMetal1", r"\1 Metal5")),
    Case("lef_pin_inward", "lef layers", "rd_data[3] not on an edge",
         lambda folder: substitute(folder, "arf.lef", lef_pin_rect("rd_data[3]"), rect_shifted(50.0))),
    Case("lef_pin_layer", "lef layers", "rd_data[4] on Metal2, the west edge takes Metal3",
         lambda folder: substitute(folder, "arf.lef", r"(PIN rd_data\[4\]\n(?:.*\n)*?\s*LAYER) Metal3", r"\1 Metal2")),
    Case("lef_pin_side", "lef layers", "rd_data[5] on the east edge, not the west",
         lambda folder: substitute(folder, "arf.lef", lef_pin_rect("rd_data[5]"),
                                   rect_shifted(lef_width(folder) - 1.0))),
    Case("loop_truncated", "loop", "no path report",
         lambda folder: substitute(folder, "arf_loop_slow.txt", r"^Startpoint:.*", "", re.M | re.S)),
    Case("loop_figure", "loop", "loop_slack_ns 9.999 disagrees with the path's slack",
         lambda folder: substitute(folder, "arf_loop_slow.txt", r"^loop_slack_ns \S+", "loop_slack_ns 9.999")),
    Case("spef_same", "spef", "parasitics are identical",
         lambda folder: ((folder / "arf_fast.spef").unlink(),
                         (folder / "arf_fast.spef").symlink_to((folder / "arf_slow.spef").resolve()))),
    Case("spef_design", "spef", "names the design arf_core",
         lambda folder: substitute(folder, "arf_slow.spef", r'^\*DESIGN "arf"', '*DESIGN "arf_core"')),
)


# spoiled copies of the functional constraints at the slow corner, each of which must make the
# comparison with constraints/ on the final database fail
COMPARISON_CASES = (
    Case("sdc_budget_moved", "check-handoff-sdc", "slacks differ by more than 5 ps",
         lambda folder: substitute(folder, "arf_func_slow.sdc",
                                   r"^(set_input_delay -clock clk_core -max )(\S+)(?= \[get_ports \{rd_)",
                                   first_value_raised)),
    Case("sdc_output_dropped", "check-handoff-sdc", "setup of rd_ready is timed under arf_func.sdc alone",
         lambda folder: substitute(folder, "arf_func_slow.sdc", r"^set_output_delay .*\[get_ports rd_ready\]\n", "")),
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
    for case in CASES + COMPARISON_CASES:
        build(case, args.handoff, args.out / case.name)
        print(f"{case.name}: {args.out / case.name}")


if __name__ == "__main__":
    sys.exit(main())
